-- Credits and ordering of the payload buffer, message by message.
-- Two ingress channels send posted and non-posted TLPs to one egress. The link partner spends
-- credits, the link layer may abort a TLP on channel 0 (go-back-N replay on the same credits), the
-- ingress stores or drops it, and the egress picks between its two queues under np_stall and sends
-- to a port that holds non-posted TLPs until a posted one gets through. Channel 0 can be reset
-- once, and a header error or a lost word can halt it until that reset.
-- A TLP is charged at its close, and only when it is stored or dropped with its credits returned.
-- An aborted TLP, or one cut by a reset or halt, is never charged and sends a record only to free
-- the chunks that it holds.
-- The whole state space is too large to search in one run, so each run switches parts of the
-- behaviour off (see the parts below).

const
  CHANNELS: 2;
  SLOTS: 3;               -- TLPs of one channel alive at once: its header allotment
  RECORDS: 2;             -- ingress to buffer manager records per channel
  QUEUE: 6;               -- TLPs queued at the egress
  PIPE: 2;                -- TLPs taken by the egress and not yet sent
  NP_COMMIT: 1;           -- non-posted TLPs taken and not yet sent, at most
  PORT_NP: 2;             -- non-posted TLPs the port can hold, one more than NP_COMMIT
  NP_ALLOTMENT: 1;        -- non-posted headers of channel 0
  HEADER_SPACE: 5;
  CHUNK_SPACE: 6;
  RESET_CHANNEL: 0;       -- the channel that is reset, halted or sees aborts

  -- Parts of the behaviour
  RESETS: true;           -- reset and halt of channel 0
  ABORTS: true;           -- aborts and replays on channel 0
  TWO_CHUNK_TLPS: true;   -- posted TLPs of two chunks, which three chunk credits do not pair
  PORT_STALLS: true;      -- np_stall and a port of limited room, else a port that takes all
  STALL_DELAY: true;      -- the egress sees np_stall late, else at once
  CLOSE_RECORDS: true;    -- store and returning drop records wait in the record queue, else the
                          -- buffer manager takes them at the close

  -- Rules and assumptions; each one switched the other way is a fault that the model must find
  FLUSH_AFTER_RECORDS: true;    -- the flush reaches the buffer manager behind the channel's records
  RESET_OUTLASTS_ENTRY: true;   -- the reset pin stays low until the core side is in reset
  ABORT_RETURNS: false;         -- an aborted TLP returns no credits
  CHARGE_ABORTED: false;        -- and is never charged
  IGNORE_NP_STALL: false;       -- the egress takes a non-posted TLP only with np_stall low
  IGNORE_NP_LIMIT: false;       -- and only while fewer than NP_COMMIT are taken and not yet sent
  SHORT_STALL_DELAY: true;      -- it sees np_stall before a TLP taken after the change is sent
  NP_IGNORES_AGE: false;        -- and only when it is older than the posted head
  PORT_KEEPS_STALL: false;      -- the port drops np_stall once a posted TLP got through

type
  channel_t: 0..CHANNELS-1;
  index_t: 0..SLOTS-1;
  class_t: enum { POSTED, NONPOSTED };
  kind_t: enum { HEADER, CHUNK };
  credit_t: 0..7;               -- wider than any allotment, so that an over-grant shows as such
  count_t: 0..8;
  credits_t: array [class_t] of array [kind_t] of credit_t;
  counts_t: array [class_t] of array [kind_t] of count_t;

  location_t: enum {
    WIRE,          -- sent, in the link or the FIFO
    INGRESS,       -- sop taken, eop not yet
    CLOSED,        -- stored or dropped with return, its record on its way to the buffer manager
    QUEUED,        -- in an egress queue
    TAKEN,         -- taken by the egress, reads not yet done
    READ,          -- space freed and charge returned, not yet at the port
    REPLAY,        -- aborted, waiting in the partner's replay buffer
    LOST           -- discarded by a halted channel
  };

  -- A channel's TLPs are kept oldest first, so the index is the age.
  tlp_t: record
    class: class_t;
    chunks: 0..2;
    location: location_t;
  end;

  -- A store record stands for the charge and the store record that follows it. A returning drop
  -- is charged and returned by one record. An aborted or cut TLP's record only frees its chunks.
  record_kind_t: enum { STORE, DROP_RETURN, DROP_ABORT, DROP_CUT, FLUSH };
  record_t: record
    kind: record_kind_t;
    class: class_t;
    chunks: 0..2;
  end;

  reference_t: record
    channel: channel_t;
    index: index_t;
  end;

  block_state_t: enum { RUNNING, IN_RESET, RELEASED };

var
  partner_credits: array [channel_t] of credits_t;
  partner_in_reset: array [channel_t] of boolean;
  resets_left: array [channel_t] of 0..1;
  reset_on_its_way: array [channel_t] of boolean;   -- pin asserted, core side not yet in reset

  tlps: array [channel_t] of array [index_t] of tlp_t;
  tlp_count: array [channel_t] of 0..SLOTS;

  halted: array [channel_t] of boolean;
  block_state: array [channel_t] of block_state_t;
  records: array [channel_t] of array [0..RECORDS-1] of record_t;
  record_count: array [channel_t] of 0..RECORDS;

  outstanding: array [channel_t] of counts_t;
  held: array [channel_t] of counts_t;
  free_headers: 0..HEADER_SPACE;
  free_chunks: 0..CHUNK_SPACE;

  queue: array [0..QUEUE-1] of reference_t;
  queue_count: 0..QUEUE;
  pipe: array [0..PIPE-1] of reference_t;
  pipe_count: 0..PIPE;
  taken_unseen: array [0..PIPE-1] of boolean;   -- taken before the egress saw the last change

  np_stall: boolean;
  np_stall_seen: boolean;       -- np_stall as the egress last sampled it
  posted_since_stall: boolean;
  port_np: 0..PORT_NP;

-- Allotments and charges

-- Channel 0 may hold two posted TLPs, which three chunk credits do not always cover, and channel 1
-- one of each class.
function allotment(c: channel_t; class: class_t; kind: kind_t): credit_t;
begin
  if class = NONPOSTED & kind = HEADER & c = 0 then
    return NP_ALLOTMENT;
  elsif class = NONPOSTED | c != 0 then
    return 1;
  elsif kind = HEADER then
    return 2;
  else
    return 3;
  end;
end;

function charge(class: class_t; chunks: 0..2; kind: kind_t): 0..2;
begin
  if kind = HEADER then
    return 1;
  else
    return chunks;
  end;
end;

-- TLP lists

function oldest_at(c: channel_t; location: location_t): 0..SLOTS;
begin
  for i := 0 to SLOTS-1 do
    if i < tlp_count[c] then
      if tlps[c][i].location = location then
        return i;
      end;
    end;
  end;
  return SLOTS;
end;

-- Credits spent by the partner and not yet back: every TLP but those already read
function charged_by_tlps(c: channel_t; class: class_t; kind: kind_t): count_t;
var total: count_t;
begin
  total := 0;
  for i := 0 to SLOTS-1 do
    if i < tlp_count[c] then
      if tlps[c][i].class = class & tlps[c][i].location != READ then
        total := total + charge(class, tlps[c][i].chunks, kind);
      end;
    end;
  end;
  return total;
end;

procedure shift_reference(var reference: reference_t; c: channel_t; removed: index_t);
begin
  if reference.channel = c & reference.index > removed then
    reference.index := reference.index - 1;
  end;
end;

procedure remove_tlp(c: channel_t; removed: index_t);
begin
  for i := 0 to SLOTS-2 do
    if i >= removed & i + 1 < tlp_count[c] then
      tlps[c][i] := tlps[c][i+1];
    end;
  end;
  undefine tlps[c][tlp_count[c]-1];
  tlp_count[c] := tlp_count[c] - 1;

  for i := 0 to QUEUE-1 do
    if i < queue_count then
      shift_reference(queue[i], c, removed);
    end;
  end;
  for i := 0 to PIPE-1 do
    if i < pipe_count then
      shift_reference(pipe[i], c, removed);
    end;
  end;
end;

-- Buffer manager bookkeeping

procedure push_record(c: channel_t; kind: record_kind_t; i: index_t);
begin
  assert record_count[c] < RECORDS "record queue overflow";
  records[c][record_count[c]].kind := kind;
  records[c][record_count[c]].class := tlps[c][i].class;
  records[c][record_count[c]].chunks := tlps[c][i].chunks;
  record_count[c] := record_count[c] + 1;
end;

procedure pop_record(c: channel_t; index: 0..RECORDS-1);
begin
  for i := 0 to RECORDS-2 do
    if i >= index then
      records[c][i] := records[c][i+1];
    end;
  end;
  undefine records[c][RECORDS-1];
  record_count[c] := record_count[c] - 1;
end;

procedure take_space(chunks: 0..2);
begin
  free_headers := free_headers - 1;
  free_chunks := free_chunks - chunks;
end;

procedure free_space(headers: 0..1; chunks: 0..2);
begin
  free_headers := free_headers + headers;
  free_chunks := free_chunks + chunks;
end;

procedure add_charge(c: channel_t; class: class_t; chunks: 0..2);
begin
  for kind: kind_t do
    held[c][class][kind] := held[c][class][kind] + charge(class, chunks, kind);
  end;
end;

procedure remove_charge(c: channel_t; class: class_t; chunks: 0..2);
begin
  for kind: kind_t do
    held[c][class][kind] := held[c][class][kind] - charge(class, chunks, kind);
  end;
end;

-- Grants go out at once, up to the allotment; while the partner is in reset it ignores them.
procedure grant(c: channel_t);
begin
  if block_state[c] = RUNNING then
    for class: class_t do
      for kind: kind_t do
        if outstanding[c][class][kind] < allotment(c, class, kind) then
          if !partner_in_reset[c] then
            partner_credits[c][class][kind] := partner_credits[c][class][kind] + allotment(c, class, kind) - outstanding[c][class][kind];
          end;
          outstanding[c][class][kind] := allotment(c, class, kind);
        end;
      end;
    end;
  end;
end;

procedure give_back(c: channel_t; class: class_t; chunks: 0..2);
begin
  for kind: kind_t do
    outstanding[c][class][kind] := outstanding[c][class][kind] - charge(class, chunks, kind);
  end;
  grant(c);
end;

procedure take_record(c: channel_t; r: record_t);
var i: 0..SLOTS;
begin
  switch r.kind
  case STORE:
    i := oldest_at(c, CLOSED);
    assert i != SLOTS & tlps[c][i].class = r.class & tlps[c][i].chunks = r.chunks "store record of no closed TLP";
    assert queue_count < QUEUE "egress queue overflow";
    add_charge(c, r.class, r.chunks);
    queue[queue_count].channel := c;
    queue[queue_count].index := i;
    queue_count := queue_count + 1;
    tlps[c][i].location := QUEUED;
  case DROP_RETURN:
    i := oldest_at(c, CLOSED);
    assert i != SLOTS & tlps[c][i].class = r.class & tlps[c][i].chunks = r.chunks "drop record of no closed TLP";
    free_space(1, r.chunks);
    remove_tlp(c, i);
    give_back(c, r.class, r.chunks);
  case DROP_ABORT:
    free_space(0, r.chunks);
    if CHARGE_ABORTED then
      add_charge(c, r.class, r.chunks);
    end;
    if ABORT_RETURNS then
      give_back(c, r.class, r.chunks);
    end;
  case DROP_CUT:
    free_space(0, r.chunks);
  case FLUSH:
    assert block_state[c] = RELEASED "flush of a channel that is not being flushed";
    outstanding[c] := held[c];
    block_state[c] := RUNNING;
    grant(c);
  end;
end;

procedure close_record(c: channel_t; kind: record_kind_t; i: index_t);
var r: record_t;
begin
  if CLOSE_RECORDS then
    push_record(c, kind, i);
  else
    r.kind := kind;
    r.class := tlps[c][i].class;
    r.chunks := tlps[c][i].chunks;
    take_record(c, r);
  end;
end;

-- Egress queue selection

function class_of(reference: reference_t): class_t;
begin
  return tlps[reference.channel][reference.index].class;
end;

function first_in_queue(class: class_t): 0..QUEUE;
begin
  for i := 0 to QUEUE-1 do
    if i < queue_count then
      if class_of(queue[i]) = class then
        return i;
      end;
    end;
  end;
  return QUEUE;
end;

function np_taken(): 0..PIPE;
var count: 0..PIPE;
begin
  count := 0;
  for i := 0 to PIPE-1 do
    if i < pipe_count then
      if class_of(pipe[i]) = NONPOSTED then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function selected(): 0..QUEUE;
var posted_head: 0..QUEUE; np_head: 0..QUEUE;
begin
  posted_head := first_in_queue(POSTED);
  np_head := first_in_queue(NONPOSTED);
  if (np_head < posted_head | (NP_IGNORES_AGE & np_head != QUEUE))
     & (!(STALL_DELAY ? np_stall_seen : np_stall) | IGNORE_NP_STALL) & (np_taken() < NP_COMMIT | IGNORE_NP_LIMIT) then
    return np_head;
  end;
  return posted_head;
end;

-- Order at the port: every older TLP of the pair still on its way must be non-posted, and only a
-- posted TLP may pass it.
procedure check_order(c: channel_t; sent: index_t);
begin
  for i := 0 to SLOTS-1 do
    if i < sent then
      if tlps[c][i].location != LOST then
        assert tlps[c][i].class = NONPOSTED "posted TLP passed by a younger TLP of its pair";
        assert tlps[c][sent].class = POSTED "non-posted TLP passed an older TLP of its pair";
      end;
    end;
  end;
end;

-- Initial state

startstate "reset"
begin
  for c: channel_t do
    for class: class_t do
      for kind: kind_t do
        partner_credits[c][class][kind] := allotment(c, class, kind);
        outstanding[c][class][kind] := allotment(c, class, kind);
        held[c][class][kind] := 0;
      end;
    end;
    partner_in_reset[c] := false;
    resets_left[c] := (RESETS & c = RESET_CHANNEL) ? 1 : 0;
    reset_on_its_way[c] := false;
    undefine tlps[c];
    tlp_count[c] := 0;
    halted[c] := false;
    block_state[c] := RUNNING;
    undefine records[c];
    record_count[c] := 0;
  end;
  free_headers := HEADER_SPACE;
  free_chunks := CHUNK_SPACE;
  undefine queue;
  queue_count := 0;
  undefine pipe;
  undefine taken_unseen;
  pipe_count := 0;
  np_stall := false;
  np_stall_seen := false;
  posted_since_stall := false;
  port_np := 0;
end;

-- Link partner

ruleset c: channel_t; class: class_t; chunks: 0..2 do
  rule "partner sends a new TLP"
    !partner_in_reset[c] & tlp_count[c] < SLOTS & oldest_at(c, REPLAY) = SLOTS
    & (class = POSTED ? (chunks = 1 | TWO_CHUNK_TLPS & chunks = 2) : chunks = 0)
    & forall kind: kind_t do partner_credits[c][class][kind] >= charge(class, chunks, kind) end
  ==>
  begin
    for kind: kind_t do
      partner_credits[c][class][kind] := partner_credits[c][class][kind] - charge(class, chunks, kind);
    end;
    tlps[c][tlp_count[c]].class := class;
    tlps[c][tlp_count[c]].chunks := chunks;
    tlps[c][tlp_count[c]].location := WIRE;
    tlp_count[c] := tlp_count[c] + 1;
  end;
end;

ruleset c: channel_t do
  rule "partner replays the oldest aborted TLP"
    !partner_in_reset[c] & oldest_at(c, REPLAY) != SLOTS
  ==>
  begin
    tlps[c][oldest_at(c, REPLAY)].location := WIRE;
  end;
end;

-- Ingress

-- The sop takes the header and the chunks that the TLP will fill, which the ingress takes from its
-- sop step on, but charges nothing yet. A sop never waits for a record entry.
ruleset c: channel_t do
  rule "ingress takes a sop"
    block_state[c] = RUNNING & !halted[c] & oldest_at(c, WIRE) != SLOTS & oldest_at(c, INGRESS) = SLOTS
    & free_headers >= 1 & free_chunks >= tlps[c][oldest_at(c, WIRE)].chunks
  ==>
  var i: index_t;
  begin
    i := oldest_at(c, WIRE);
    tlps[c][i].location := INGRESS;
    take_space(tlps[c][i].chunks);
  end;

  rule "ingress halts on a header error"
    block_state[c] = RUNNING & !halted[c] & resets_left[c] > 0
    & oldest_at(c, WIRE) != SLOTS & oldest_at(c, INGRESS) = SLOTS
  ==>
  begin
    tlps[c][oldest_at(c, WIRE)].location := LOST;
    halted[c] := true;
  end;

  -- A lost word cuts the open TLP, which returns nothing
  rule "ingress halts on a lost word"
    block_state[c] = RUNNING & !halted[c] & resets_left[c] > 0 & oldest_at(c, INGRESS) != SLOTS
    & (tlps[c][oldest_at(c, INGRESS)].chunks = 0 | record_count[c] < RECORDS)
  ==>
  var i: index_t;
  begin
    i := oldest_at(c, INGRESS);
    free_space(1, 0);
    if tlps[c][i].chunks != 0 then
      push_record(c, DROP_CUT, i);
    end;
    tlps[c][i].location := LOST;
    halted[c] := true;
  end;

  rule "halted channel discards a TLP"
    block_state[c] = RUNNING & halted[c] & oldest_at(c, WIRE) != SLOTS
  ==>
  begin
    tlps[c][oldest_at(c, WIRE)].location := LOST;
  end;

  -- A close that leaves a record waits for a free entry
  rule "ingress stores at eop"
    block_state[c] = RUNNING & oldest_at(c, INGRESS) != SLOTS & (record_count[c] < RECORDS | !CLOSE_RECORDS)
  ==>
  var i: index_t;
  begin
    i := oldest_at(c, INGRESS);
    tlps[c][i].location := CLOSED;
    close_record(c, STORE, i);
  end;

  rule "ingress drops a malformed TLP at eop"
    block_state[c] = RUNNING & oldest_at(c, INGRESS) != SLOTS & (record_count[c] < RECORDS | !CLOSE_RECORDS)
  ==>
  var i: index_t;
  begin
    i := oldest_at(c, INGRESS);
    tlps[c][i].location := CLOSED;
    close_record(c, DROP_RETURN, i);
  end;

  -- The link layer discards everything behind an aborted TLP and replays it all, in order. The
  -- aborted copy frees its header at once and leaves a record only for its chunks.
  rule "ingress drops an aborted TLP at eop"
    ABORTS & c = RESET_CHANNEL & block_state[c] = RUNNING & oldest_at(c, INGRESS) != SLOTS
    & ((tlps[c][oldest_at(c, INGRESS)].chunks = 0 & !CHARGE_ABORTED) | record_count[c] < RECORDS)
  ==>
  var i: index_t;
  begin
    i := oldest_at(c, INGRESS);
    free_space(1, 0);
    if tlps[c][i].chunks != 0 | CHARGE_ABORTED then
      push_record(c, DROP_ABORT, i);
    end;
    tlps[c][i].location := REPLAY;
    for j := 0 to SLOTS-1 do
      if j < tlp_count[c] then
        if tlps[c][j].location = WIRE then
          tlps[c][j].location := REPLAY;
        end;
      end;
    end;
  end;
end;

-- Buffer manager

ruleset c: channel_t do
  rule "buffer manager takes a record"
    record_count[c] > 0 & (records[c][0].kind != FLUSH | FLUSH_AFTER_RECORDS | record_count[c] = 1)
  ==>
  var r: record_t;
  begin
    r := records[c][0];
    pop_record(c, 0);
    take_record(c, r);
  end;

  -- Only with FLUSH_AFTER_RECORDS off: the flush overtakes the records before it.
  rule "buffer manager takes a flush ahead of other records"
    !FLUSH_AFTER_RECORDS & record_count[c] > 1 & records[c][record_count[c]-1].kind = FLUSH
  ==>
  begin
    undefine records[c][record_count[c]-1];
    record_count[c] := record_count[c] - 1;
    outstanding[c] := held[c];
    block_state[c] := RUNNING;
    grant(c);
  end;
end;

-- Egress

rule "egress takes a TLP"
  pipe_count < PIPE & selected() != QUEUE
==>
var index: 0..QUEUE-1;
begin
  index := selected();
  pipe[pipe_count] := queue[index];
  taken_unseen[pipe_count] := STALL_DELAY & np_stall_seen != np_stall;
  pipe_count := pipe_count + 1;
  tlps[queue[index].channel][queue[index].index].location := TAKEN;
  for i := 0 to QUEUE-2 do
    if i >= index then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[QUEUE-1];
  queue_count := queue_count - 1;
end;

-- Reads finish in the order the TLPs were taken, and the charge comes back before the last beat
-- leaves.
rule "egress finishes the reads of a TLP"
  exists i: 0..PIPE-1 do i < pipe_count & tlps[pipe[i].channel][pipe[i].index].location = TAKEN end
==>
var i: 0..PIPE; c: channel_t; j: index_t;
begin
  i := 0;
  while tlps[pipe[i].channel][pipe[i].index].location != TAKEN do
    i := i + 1;
  end;
  c := pipe[i].channel;
  j := pipe[i].index;
  tlps[c][j].location := READ;
  free_space(1, tlps[c][j].chunks);
  remove_charge(c, tlps[c][j].class, tlps[c][j].chunks);
  give_back(c, tlps[c][j].class, tlps[c][j].chunks);
end;

rule "egress sends a TLP to the port"
  pipe_count > 0 & tlps[pipe[0].channel][pipe[0].index].location = READ
  & (!taken_unseen[0] | np_stall_seen = np_stall | !SHORT_STALL_DELAY)
  & (class_of(pipe[0]) = POSTED | port_np < PORT_NP | !PORT_STALLS)
==>
var c: channel_t; j: index_t;
begin
  c := pipe[0].channel;
  j := pipe[0].index;
  check_order(c, j);
  if tlps[c][j].class = POSTED then
    if np_stall then
      posted_since_stall := true;
    end;
  elsif PORT_STALLS then
    port_np := port_np + 1;
    if PORT_NP - port_np <= NP_COMMIT & !np_stall then
      np_stall := true;
      posted_since_stall := false;
    end;
  end;
  for i := 0 to PIPE-2 do
    pipe[i] := pipe[i+1];
    if i + 1 < pipe_count then
      taken_unseen[i] := taken_unseen[i+1];
    end;
  end;
  undefine pipe[PIPE-1];
  undefine taken_unseen[PIPE-1];
  pipe_count := pipe_count - 1;
  remove_tlp(c, j);
end;

-- The egress sees np_stall some time after the port changes it, but before a TLP that it took in
-- the meantime is sent, since that delay is shorter than the time from a pop to the last beat.
rule "egress samples np_stall"
  STALL_DELAY & np_stall_seen != np_stall
==>
begin
  np_stall_seen := np_stall;
  for i := 0 to PIPE-1 do
    if i < pipe_count then
      taken_unseen[i] := false;
    end;
  end;
end;

-- Port: once np_stall is up, it passes non-posted TLPs on only after a posted one has arrived

rule "port raises np_stall"
  PORT_STALLS & !np_stall
==>
begin
  np_stall := true;
  posted_since_stall := false;
end;

rule "port passes a non-posted TLP on"
  port_np > 0 & (!np_stall | posted_since_stall)
==>
begin
  port_np := port_np - 1;
end;

rule "port drops np_stall"
  !PORT_KEEPS_STALL & np_stall & posted_since_stall & PORT_NP - port_np > NP_COMMIT
==>
begin
  np_stall := false;
  posted_since_stall := false;
end;

-- Channel reset: the pin reaches the partner at once and the core side a little later

ruleset c: channel_t do
  rule "reset pin asserted"
    resets_left[c] > 0 & block_state[c] = RUNNING
  ==>
  begin
    resets_left[c] := 0;
    reset_on_its_way[c] := true;
    partner_in_reset[c] := RESET_OUTLASTS_ENTRY;
    for class: class_t do
      for kind: kind_t do
        partner_credits[c][class][kind] := 0;
      end;
    end;
    for i := SLOTS-1 to 0 by -1 do
      if i < tlp_count[c] then
        if tlps[c][i].location = REPLAY then
          remove_tlp(c, i);
        end;
      end;
    end;
  end;

  rule "core side enters reset"
    reset_on_its_way[c] & (partner_in_reset[c] | !RESET_OUTLASTS_ENTRY)
    & (oldest_at(c, INGRESS) = SLOTS | tlps[c][oldest_at(c, INGRESS)].chunks = 0 | record_count[c] < RECORDS)
  ==>
  var cut: 0..SLOTS;
  begin
    cut := oldest_at(c, INGRESS);
    if cut != SLOTS then
      free_space(1, 0);
      if tlps[c][cut].chunks != 0 then
        push_record(c, DROP_CUT, cut);
      end;
      remove_tlp(c, cut);
    end;
    for i := SLOTS-1 to 0 by -1 do
      if i < tlp_count[c] then
        if tlps[c][i].location = WIRE | tlps[c][i].location = LOST | tlps[c][i].location = REPLAY then
          remove_tlp(c, i);
        end;
      end;
    end;
    halted[c] := false;
    block_state[c] := IN_RESET;
    reset_on_its_way[c] := false;
  end;

  rule "reset pin released"
    partner_in_reset[c] & block_state[c] = IN_RESET
  ==>
  begin
    partner_in_reset[c] := false;
  end;

  rule "core side flushed"
    block_state[c] = IN_RESET & !partner_in_reset[c] & record_count[c] < RECORDS
  ==>
  begin
    records[c][record_count[c]].kind := FLUSH;
    records[c][record_count[c]].class := POSTED;
    records[c][record_count[c]].chunks := 0;
    record_count[c] := record_count[c] + 1;
    block_state[c] := RELEASED;
  end;
end;

-- Properties

function space_held(kind: kind_t): 0..16;
var total: 0..16;
begin
  total := 0;
  for c: channel_t do
    for class: class_t do
      total := total + held[c][class][kind];
    end;
  end;
  return total;
end;

-- Space of TLPs that are open or whose record is on its way, and chunks of dropped copies
function space_not_charged(kind: kind_t): 0..16;
var total: 0..16;
begin
  total := 0;
  for c: channel_t do
    for i := 0 to SLOTS-1 do
      if i < tlp_count[c] then
        if tlps[c][i].location = INGRESS | tlps[c][i].location = CLOSED then
          total := total + charge(tlps[c][i].class, tlps[c][i].chunks, kind);
        end;
      end;
    end;
    for i := 0 to RECORDS-1 do
      if i < record_count[c] & kind = CHUNK then
        if records[c][i].kind = DROP_ABORT | records[c][i].kind = DROP_CUT then
          total := total + records[c][i].chunks;
        end;
      end;
    end;
  end;
  return total;
end;

function charged_when_stored(c: channel_t; class: class_t; kind: kind_t): count_t;
var total: count_t;
begin
  total := 0;
  for i := 0 to SLOTS-1 do
    if i < tlp_count[c] then
      if tlps[c][i].class = class & (tlps[c][i].location = QUEUED | tlps[c][i].location = TAKEN) then
        total := total + charge(class, tlps[c][i].chunks, kind);
      end;
    end;
  end;
  return total;
end;

function space_on_its_way_back(): boolean;
begin
  return exists c: channel_t do exists i: 0..RECORDS-1 do
    i < record_count[c] & (records[c][i].kind = DROP_ABORT | records[c][i].kind = DROP_CUT)
  end end;
end;

function short_of_space(c: channel_t): boolean;
var i: 0..SLOTS;
begin
  i := oldest_at(c, WIRE);
  if block_state[c] != RUNNING | halted[c] | i = SLOTS | oldest_at(c, INGRESS) != SLOTS then
    return false;
  end;
  return free_headers < 1 | free_chunks < tlps[c][i].chunks;
end;

invariant "partner never holds more than its allotment"
  forall c: channel_t do forall class: class_t do forall kind: kind_t do
    partner_credits[c][class][kind] + charged_by_tlps(c, class, kind) <= allotment(c, class, kind)
  end end end;

invariant "every outstanding credit is with the partner or held by a TLP"
  forall c: channel_t do forall class: class_t do forall kind: kind_t do
    block_state[c] = RUNNING & !partner_in_reset[c] & !reset_on_its_way[c] ->
      outstanding[c][class][kind] = partner_credits[c][class][kind] + charged_by_tlps(c, class, kind)
  end end end;

invariant "the block holds charged exactly its stored TLPs"
  forall c: channel_t do forall class: class_t do forall kind: kind_t do
    held[c][class][kind] = charged_when_stored(c, class, kind)
  end end end;

-- Charges count at the close, so open TLPs, closed ones whose record is on its way and the chunks
-- of dropped copies use space that is not charged.
invariant "space in use is what the block holds charged or has not yet charged"
  HEADER_SPACE - free_headers = space_held(HEADER) + space_not_charged(HEADER)
  & CHUNK_SPACE - free_chunks = space_held(CHUNK) + space_not_charged(CHUNK);

invariant "space runs short only while a dropped copy is being freed"
  forall c: channel_t do short_of_space(c) -> space_on_its_way_back() end;

invariant "np_stall is up whenever the port could take at most its commitment"
  PORT_STALLS & PORT_NP - port_np <= NP_COMMIT -> np_stall;

liveness "every TLP leaves and every credit comes back"
  port_np = 0 & forall c: channel_t do
    tlp_count[c] = 0 & record_count[c] = 0 & block_state[c] = RUNNING & !partner_in_reset[c]
    & forall class: class_t do forall kind: kind_t do
        partner_credits[c][class][kind] = allotment(c, class, kind)
      end end
  end;
