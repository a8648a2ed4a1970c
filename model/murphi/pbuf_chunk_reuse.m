-- Bank slots, in-order queueing and chunk reuse, cycle by cycle.
-- Two ingress channels write one-chunk TLPs beat by beat into their slots at two banks, and one
-- egress reads stored TLPs through its own slots. Each bank grants one valid slot per cycle or
-- none (the other requesters are abstracted away), and a requester sees wr_done or rd_done the
-- cycle after the grant and may load that slot again the cycle after that. A TLP is either stored
-- or cut after its first beat (a malformed TLP or a channel reset; a drop at eop only has more
-- beats), and every chunk goes back to the free list to be taken by the next TLP of either channel.

const
  INGRESSES: 2;
  BANKS: 2;
  CHUNKS: 3;
  RETIRING: 2;            -- TLPs of a channel whose writes are still waiting
  STORED: 2;              -- TLPs stored and not yet taken by the egress

  -- With the rule below checked, the faults stop at the free that breaks it; without it, they run
  -- on to the wrong data that they cause.
  CHECK_FREE_RULE: true;

  -- The liveness search takes too long at three chunks, so that run checks safety alone.
  CHECK_LIVENESS: true;

  -- Faults that the model must find when switched on
  FREE_AT_DROP: false;        -- free a dropped TLP's chunk before its writes are granted
  QUEUE_ON_OWN_WRITES: false; -- queue a TLP once its own writes are granted, ahead of older ones
  FREE_ON_LAST_BEAT: false;   -- free a read chunk once the read of its last beat is granted

type
  ingress_t: 0..INGRESSES-1;
  bank_t: 0..BANKS-1;
  chunk_t: 0..CHUNKS-1;
  beat_t: 0..1;
  sequence_t: 0..3;

  -- Requester 0 and 1 are the ingress channels, 2 is the egress.
  requester_t: 0..INGRESSES;

  outcome_t: enum { STORE, CUT };

  -- A slot stays loaded after its grant until its owner has seen the done flag.
  slot_t: record
    valid: boolean;         -- loaded and not yet granted
    chunk: chunk_t;
    channel: ingress_t;     -- of the TLP that owns the access
    sequence: sequence_t;
  end;

  -- Which TLP's data a beat holds
  writer_t: record
    channel: ingress_t;
    sequence: sequence_t;
  end;

  tlp_t: record
    chunk: chunk_t;
    outcome: outcome_t;
    sequence: sequence_t;
    next_beat: 0..2;
    waiting: 0..2;          -- writes deposited and not yet seen done
  end;

  stored_t: record
    chunk: chunk_t;
    channel: ingress_t;
    sequence: sequence_t;
  end;

var
  allocated: array [chunk_t] of boolean;
  written: array [bank_t] of array [chunk_t] of writer_t;

  slots: array [bank_t] of array [requester_t] of slot_t;
  done: array [bank_t] of array [requester_t] of boolean;   -- wr_done and rd_done registers
  busy: array [requester_t] of array [bank_t] of boolean;   -- each requester's view of its slots

  -- A channel's TLPs in arrival order: the one being written last
  tlps: array [ingress_t] of array [0..RETIRING-1] of tlp_t;
  tlp_count: array [ingress_t] of 0..RETIRING;
  writing: array [ingress_t] of boolean;
  next_sequence: array [ingress_t] of sequence_t;
  next_record: array [ingress_t] of sequence_t;

  stored: array [0..STORED-1] of stored_t;
  stored_count: 0..STORED;

  reading: boolean;
  read: stored_t;
  read_next_beat: 0..2;
  reads_waiting: 0..3;
  last_beat_granted: boolean;

-- Beat b of chunk c lies in bank (b + c) mod BANKS, at row c.
function bank_of(c: chunk_t; b: beat_t): bank_t;
begin
  return (b + c) % BANKS;
end;

function beats_of(outcome: outcome_t): 1..2;
begin
  return outcome = CUT ? 1 : 2;
end;

function lowest_free(): 0..CHUNKS;
begin
  for c: chunk_t do
    if !allocated[c] then
      return c;
    end;
  end;
  return CHUNKS;
end;

function free_count(): 0..CHUNKS;
var count: 0..CHUNKS;
begin
  count := 0;
  for c: chunk_t do
    if !allocated[c] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A chunk goes back only when no write or read on it still waits for its grant.
procedure free_chunk(c: chunk_t);
begin
  assert allocated[c] "chunk freed twice";
  for bank: bank_t do
    for r: requester_t do
      assert !CHECK_FREE_RULE | !(slots[bank][r].valid & slots[bank][r].chunk = c)
        "chunk freed while an access to it waits in a bank slot";
    end;
    if CHECK_FREE_RULE then
      undefine written[bank][c];
    end;
  end;
  allocated[c] := false;
end;

procedure remove_tlp(i: ingress_t; index: 0..RETIRING-1);
begin
  for k := 0 to RETIRING-2 do
    if k >= index then
      tlps[i][k] := tlps[i][k+1];
    end;
  end;
  undefine tlps[i][RETIRING-1];
  tlp_count[i] := tlp_count[i] - 1;
end;

-- Choices of one cycle: the grant at each bank (a requester, or INGRESSES+1 for none) and what
-- each ingress does (0 wait for its FIFO, 1 write its next beat, 2 and 3 take a chunk for a TLP
-- that will be stored or cut after its first beat). The egress goes ahead whenever it can, since
-- the grants already delay it at will.

function grant_possible(b: bank_t; g: 0..INGRESSES+1): boolean;
begin
  return g = INGRESSES+1 | slots[b][g].valid;
end;

function ingress_possible(i: ingress_t; action: 0..3): boolean;
var t: tlp_t;
begin
  if action = 0 then
    return true;
  elsif action = 1 then
    if !writing[i] then
      return false;
    end;
    t := tlps[i][tlp_count[i]-1];
    return t.next_beat < beats_of(t.outcome) & !busy[i][bank_of(t.chunk, t.next_beat)];
  else
    return !writing[i] & tlp_count[i] < RETIRING;
  end;
end;

function chunks_enough(a0: 0..3; a1: 0..3): boolean;
begin
  return ((a0 >= 2) ? 1 : 0) + ((a1 >= 2) ? 1 : 0) <= free_count();
end;

function egress_can_go(): boolean;
begin
  if !reading then
    return stored_count > 0;
  end;
  return read_next_beat < 2 & !busy[INGRESSES][bank_of(read.chunk, read_next_beat)];
end;

procedure cycle(g0: 0..INGRESSES+1; g1: 0..INGRESSES+1; a0: 0..3; a1: 0..3);
var
  go: boolean;
  grants: array [bank_t] of 0..INGRESSES+1;
  actions: array [ingress_t] of 0..3;
  t: tlp_t;
  c: chunk_t;
  b: bank_t;
  k: 0..RETIRING;
begin
  go := egress_can_go();
  grants[0] := g0;
  grants[1] := g1;
  actions[0] := a0;
  actions[1] := a1;

  -- Banks grant; the SRAM access of a grant follows in the next cycle, before any later grant
  -- of the same bank.
  for bank: bank_t do
    if grants[bank] <= INGRESSES then
      c := slots[bank][grants[bank]].chunk;
      slots[bank][grants[bank]].valid := false;
      assert !CHECK_FREE_RULE | allocated[c] "bank access to a free chunk";
      if grants[bank] < INGRESSES then
        written[bank][c].channel := grants[bank];
        written[bank][c].sequence := slots[bank][grants[bank]].sequence;
      else
        assert !isundefined(written[bank][c].channel) "read of a beat that was never written";
        assert written[bank][c].channel = slots[bank][grants[bank]].channel
          & written[bank][c].sequence = slots[bank][grants[bank]].sequence
          "read returns a beat written by another TLP";
        if read_next_beat = 2 & bank = bank_of(read.chunk, 1) then
          last_beat_granted := true;
        end;
      end;
    end;
  end;

  -- Requesters see the done flags of last cycle's grants and count their writes and reads.
  for i: ingress_t do
    for bank: bank_t do
      if done[bank][i] then
        busy[i][bank] := false;
        k := RETIRING;
        for n := 0 to RETIRING-1 do
          if n < tlp_count[i] then
            if tlps[i][n].sequence = slots[bank][i].sequence then
              k := n;
            end;
          end;
        end;
        assert k != RETIRING "write done for no TLP";
        tlps[i][k].waiting := tlps[i][k].waiting - 1;
        undefine slots[bank][i].chunk;
        undefine slots[bank][i].channel;
        undefine slots[bank][i].sequence;
      end;
    end;
  end;
  for bank: bank_t do
    if done[bank][INGRESSES] then
      busy[INGRESSES][bank] := false;
      reads_waiting := reads_waiting - 1;
      undefine slots[bank][INGRESSES].chunk;
      undefine slots[bank][INGRESSES].channel;
      undefine slots[bank][INGRESSES].sequence;
    end;
  end;

  -- Done flags for this cycle's grants; the slot stays loaded until its owner sees them.
  for bank: bank_t do
    for r: requester_t do
      done[bank][r] := grants[bank] = r;
    end;
  end;

  -- Ingress channels take chunks offered at the start of the cycle, so a chunk freed in this
  -- cycle is offered in the next.
  for i: ingress_t do
    if actions[i] >= 2 then
      c := lowest_free();
      allocated[c] := true;
      tlps[i][tlp_count[i]].chunk := c;
      tlps[i][tlp_count[i]].outcome := (actions[i] = 2) ? STORE : CUT;
      tlps[i][tlp_count[i]].sequence := next_sequence[i];
      tlps[i][tlp_count[i]].next_beat := 0;
      tlps[i][tlp_count[i]].waiting := 0;
      tlp_count[i] := tlp_count[i] + 1;
      next_sequence[i] := (next_sequence[i] + 1) % 4;
      writing[i] := true;
    end;
  end;

  for i: ingress_t do
    if actions[i] = 1 then
      t := tlps[i][tlp_count[i]-1];
      b := bank_of(t.chunk, t.next_beat);
      slots[b][i].valid := true;
      slots[b][i].chunk := t.chunk;
      slots[b][i].channel := i;
      slots[b][i].sequence := t.sequence;
      busy[i][b] := true;
      tlps[i][tlp_count[i]-1].next_beat := t.next_beat + 1;
      tlps[i][tlp_count[i]-1].waiting := t.waiting + 1;
      if t.next_beat + 1 = beats_of(t.outcome) then
        writing[i] := false;
        if FREE_AT_DROP & t.outcome != STORE then
          free_chunk(t.chunk);
        end;
      end;
    end;
  end;

  -- Records leave in arrival order, each once its writes and those of all older TLPs are granted.
  for i: ingress_t do
    k := RETIRING;
    for n := RETIRING-1 to 0 by -1 do
      if n < tlp_count[i] then
        if (n < tlp_count[i]-1 | !writing[i]) & tlps[i][n].waiting = 0 then
          if n = 0 | QUEUE_ON_OWN_WRITES then
            k := n;
          end;
        end;
      end;
    end;
    if k != RETIRING then
      t := tlps[i][k];
      assert t.sequence = next_record[i] "TLP queued ahead of an older TLP of its channel";
      next_record[i] := (next_record[i] + 1) % 4;
      if t.outcome = STORE then
        assert stored_count < STORED "store queue overflow";
        stored[stored_count].chunk := t.chunk;
        stored[stored_count].channel := i;
        stored[stored_count].sequence := t.sequence;
        stored_count := stored_count + 1;
      elsif !FREE_AT_DROP then
        free_chunk(t.chunk);
      end;
      remove_tlp(i, k);
    end;
  end;

  -- Egress: takes the oldest stored TLP and reads its two beats in order.
  if go then
    if !reading then
      read := stored[0];
      for n := 0 to STORED-2 do
        stored[n] := stored[n+1];
      end;
      undefine stored[STORED-1];
      stored_count := stored_count - 1;
      reading := true;
      read_next_beat := 0;
      last_beat_granted := false;
    else
      b := bank_of(read.chunk, read_next_beat);
      slots[b][INGRESSES].valid := true;
      slots[b][INGRESSES].chunk := read.chunk;
      slots[b][INGRESSES].channel := read.channel;
      slots[b][INGRESSES].sequence := read.sequence;
      busy[INGRESSES][b] := true;
      read_next_beat := read_next_beat + 1;
      reads_waiting := reads_waiting + 1;
    end;
  end;

  if reading & read_next_beat = 2 & (reads_waiting = 0 | FREE_ON_LAST_BEAT & last_beat_granted) then
    free_chunk(read.chunk);
    reading := false;
    undefine read;
    read_next_beat := 0;
    last_beat_granted := false;
  end;
end;

startstate "reset"
begin
  for c: chunk_t do
    allocated[c] := false;
  end;
  for bank: bank_t do
    for c: chunk_t do
      undefine written[bank][c];
    end;
    for r: requester_t do
      undefine slots[bank][r].chunk;
      undefine slots[bank][r].channel;
      undefine slots[bank][r].sequence;
      slots[bank][r].valid := false;
      done[bank][r] := false;
      busy[r][bank] := false;
    end;
  end;
  for i: ingress_t do
    undefine tlps[i];
    tlp_count[i] := 0;
    writing[i] := false;
    next_sequence[i] := 0;
    next_record[i] := 0;
  end;
  undefine stored;
  stored_count := 0;
  reading := false;
  undefine read;
  read_next_beat := 0;
  reads_waiting := 0;
  last_beat_granted := false;
end;

ruleset g0: 0..INGRESSES+1; g1: 0..INGRESSES+1; a0: 0..3; a1: 0..3 do
  rule "cycle"
    grant_possible(0, g0) & grant_possible(1, g1) & ingress_possible(0, a0) & ingress_possible(1, a1)
    & chunks_enough(a0, a1)
  ==>
  begin
    cycle(g0, g1, a0, a1);
  end;
end;

liveness "every chunk comes back"
  !CHECK_LIVENESS | forall c: chunk_t do !allocated[c] end;
