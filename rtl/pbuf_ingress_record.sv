// TLP records of one ingress channel and the list of chunks that they own
//
// A record is opened at its TLP's sop in a four-entry queue, whose oldest entry is the record
// output register, and is closed when the TLP ends at the realignment stage. Every chunk leaves as
// a link entry once the chunk after it is in the list, and a stored TLP's record is offered once
// its writes are granted and its last link entry was taken. A dropped TLP leaves the queue at its
// close, unless it returns its credits and holds no chunk. One with chunks moves to a drop queue,
// its chunks are freed in the background as the release pointer of the list reaches them, and a
// drop record follows its last free only where the credits come back, so that neither the records
// behind it nor an aborted TLP wait. A drop that returns no credits instead keeps its chunks in the
// list for the channel's next takes. The ready inputs cross the outline, so each drives only its
// valid flop and a flop that notes the transfer for the next cycle.
module pbuf_ingress_record
  import pbuf_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                                  clock,
  input  logic                                  reset,
  input  logic                                  flushing,

  // Chunk list
  input  logic                                  list_push,
  input  logic [CHUNK_W-1:0]                    list_push_chunk,
  input  logic                                  list_push_poison,
  input  logic                                  list_mark_poison,
  output logic                                  list_full,

  // Chunks kept from drops that return no credits
  output logic                                  keep_valid,
  output logic [CHUNK_W-1:0]                    keep_chunk,
  input  logic                                  keep_take,
  output logic                                  keep_room,

  // Record of the TLP at the realignment stage: opened at its sop, closed at its end
  input  logic                                  open_valid,
  input  logic [1:0]                            open_class,
  input  logic [4:0]                            open_chunks,
  input  logic [CHANNEL_W-1:0]                  open_dest,
  input  logic [127:0]                          open_header,
  input  logic [10:0]                           open_payload,
  input  logic [2:0]                            open_user,
  output logic                                  open_room,
  input  logic                                  first_valid,
  input  logic [CHUNK_W-1:0]                    first_chunk,
  input  logic                                  closing,
  input  logic                                  close_valid,
  input  logic                                  close_store,
  input  logic                                  close_return,
  input  logic                                  close_keep,
  input  logic                                  close_poisoned,
  input  logic [31:0]                           close_digest,
  input  logic [4:0]                            close_entries,
  input  logic [1:0]                            close_class,
  input  logic [4:0]                            close_chunks,
  output logic                                  drop_room,

  // End of a TLP on the write bus, with the slots busy after that edge
  input  logic                                  bus_close,
  input  logic [NUM_BANKS-1:0]                  bus_busy,
  input  logic [NUM_BANKS-1:0]                  bank_done,

  // Buffer manager
  output logic                                  link_valid,
  output logic [CHUNK_W-1:0]                    link_chunk,
  output logic [CHUNK_W-1:0]                    link_next,
  output logic                                  link_poison,
  output logic                                  link_last,
  input  logic                                  link_ready,
  output logic                                  free_valid,
  output logic [CHUNK_W-1:0]                    free_chunk,
  input  logic                                  free_ready,
  output logic                                  tlp_valid,
  output logic                                  tlp_store,
  output logic                                  tlp_return,
  output logic [1:0]                            tlp_class,
  output logic [4:0]                            tlp_chunks,
  output logic [CHANNEL_W-1:0]                  tlp_dest,
  output logic [127:0]                          tlp_header,
  output logic [63:0]                           tlp_meta,
  input  logic                                  tlp_ready,

  output logic                                  idle
);

  // Three closed records and the one being built. A record-bearing TLP closes only when an entry
  // stays free for the next sop, so a sop never waits.
  localparam int SLOTS = 4;
  localparam int SLOT_W = $clog2(SLOTS);
  // A dropped 4 KB TLP holds its drop entry for up to about 46 cycles after its close (16 frees at
  // two to three cycles each, then its record if any). Drops with chunks behind it close at most
  // every three cycles (two beats at two beats per three cycles), so 15 more can close in that time.
  localparam int DROPS = 16;
  localparam int DROP_W = $clog2(DROPS);
  // Two TLPs' worth of list entries, so that the TLP behind a dropped 4 KB TLP never waits for its
  // frees to get list entries
  localparam int LIST_DEPTH = 2 * MAX_TLP_CHUNKS;
  localparam int LIST_W = $clog2(LIST_DEPTH);
  localparam int FREE_SLOTS = 3;

  typedef struct packed {
    logic                 store;
    logic                 give_back;
    logic [CHANNEL_W-1:0] dest;
    logic [127:0]         header;
    logic [CHUNK_W-1:0]   first_chunk;
    logic                 poisoned;
    logic [2:0]           user;
    logic [31:0]          digest;
  } record_t;

  typedef struct packed {
    logic                 give_back;
    logic [1:0]           credit_class;
    logic [4:0]           charge;
  } drop_t;

  // Chunk list, with a wrap bit on each pointer to tell full from empty. Entries from the release
  // pointer to the tail are in use: not yet linked, of the open TLP, or of a drop not yet freed.
  logic [CHUNK_W-1:0] list_chunk [LIST_DEPTH];
  logic [LIST_DEPTH-1:0] list_poisoned;
  logic [LIST_DEPTH-1:0] list_last;
  logic [LIST_W:0] list_head;
  logic [LIST_W:0] list_tail;
  logic [LIST_W-1:0] list_youngest;
  logic list_mark_last;
  logic [LIST_W:0] close_last;
  logic [LIST_W:0] open_first;

  // Link walk, between the release pointer and the tail
  logic [LIST_W:0] link_head;
  logic [LIST_W:0] link_after;
  logic [LIST_W:0] link_done;
  logic link_go;
  logic link_taken;
  logic [SLOTS-1:0] link_end;

  // Release of the list
  logic open_building;
  logic head_decided;
  logic head_linked;
  logic head_dropped;
  logic head_ready;
  logic release_store;
  logic free_push;
  logic free_taken;

  // Kept chunks, in the entries from keep_head to keep_end. Entries before keep_head that a take
  // has moved on from leave like those of a stored TLP.
  logic [LIST_W:0] keep_head;
  logic [LIST_W:0] keep_end;
  logic [LIST_W:0] keep_head_next;
  logic [LIST_W:0] keep_end_next;
  logic keep_any;
  logic keep_freeing;
  logic [NUM_BANKS-1:0] keep_mask;
  logic keep_close;
  logic keep_dissolve;
  logic head_kept;
  logic keep_free;
  logic queue_push;
  logic list_settled;

  // Free queue, entry 0 on the free outputs. A chunk of a drop waits here for its transfer, so
  // that its list entry serves the TLPs behind it at once.
  logic [CHUNK_W-1:0] free_queue [FREE_SLOTS];
  logic [FREE_SLOTS-1:0] free_queue_last;
  logic [FREE_SLOTS-1:0] free_occupied;
  logic [FREE_SLOTS-1:0] free_occupied_shift;
  logic [FREE_SLOTS-1:0] free_push_at;
  logic free_room;
  logic free_last_taken;

  // Record queue, entry 0 oldest
  record_t entry [SLOTS];
  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0] building;
  logic [SLOTS-1:0] closed;
  logic [NUM_BANKS-1:0] busy_mask [SLOTS];
  logic [SLOTS-1:0] linking;
  logic [LIST_W:0] last_entry [SLOTS];

  // Fields of the oldest entry that follow from its header
  logic [1:0] head_class;
  logic [4:0] head_chunks;
  logic [10:0] head_payload;
  logic [10:0] next_payload;

  record_t entry_update [SLOTS];
  logic [SLOTS-1:0] building_update;
  logic [SLOTS-1:0] closed_update;
  logic [NUM_BANKS-1:0] mask_update [SLOTS];
  logic [SLOTS-1:0] linking_update;
  logic [LIST_W:0] last_update [SLOTS];

  logic accept;
  logic sending_drop;
  logic accept_record;
  logic accept_drop;
  record_t entry_shift [SLOTS];
  logic [SLOTS-1:0] occupied_shift;
  logic [SLOTS-1:0] closing_shift;
  logic [SLOTS-1:0] building_shift;
  logic [SLOTS-1:0] closed_shift;
  logic [NUM_BANKS-1:0] mask_shift [SLOTS];
  logic [SLOTS-1:0] linking_shift;
  logic [LIST_W:0] last_shift [SLOTS];
  logic [SLOTS-1:0] older_occupied;
  logic [SLOTS-1:0] open_at;
  record_t opened;

  logic [SLOT_W-1:0] close_index;
  logic leave_queue;
  logic present_record;

  // Drop queue, entry 0 oldest. A drop has passed once its end went over the write bus, is issued
  // once its last chunk joined the free queue, and is out while that chunk waits there.
  drop_t drop [DROPS];
  logic [DROPS-1:0] drop_occupied;
  logic [DROPS-1:0] drop_passed;
  logic [DROPS-1:0] drop_issued;
  logic [DROPS-1:0] drop_out;
  logic [NUM_BANKS-1:0] drop_mask [DROPS];
  logic [LIST_W:0] drop_first [DROPS];

  logic [DROPS-1:0] drop_passed_update;
  logic [DROPS-1:0] drop_issued_update;
  logic [DROPS-1:0] drop_out_update;
  logic [NUM_BANKS-1:0] drop_mask_update [DROPS];
  logic [LIST_W:0] drop_first_update [DROPS];

  drop_t drop_shift [DROPS];
  logic [DROPS-1:0] drop_occupied_shift;
  logic [DROPS-1:0] drop_passed_shift;
  logic [DROPS-1:0] drop_issued_shift;
  logic [DROPS-1:0] drop_out_shift;
  logic [NUM_BANKS-1:0] drop_mask_shift [DROPS];
  logic [LIST_W:0] drop_first_shift [DROPS];
  logic [DROPS-1:0] drop_next;

  logic [DROP_W-1:0] free_index;
  logic [DROP_W-1:0] out_owner;
  logic bus_to_drop;
  logic to_drop;
  logic leave_drop;
  logic retire_drop;
  logic present_drop;

  function automatic logic [SLOT_W-1:0] first_set(input logic [SLOTS-1:0] bits);
    for (int e = 0; e < SLOTS; e++)
      if (bits[e])
        return SLOT_W'(e);
    return SLOT_W'(SLOTS - 1);
  endfunction

  function automatic logic [DROP_W-1:0] first_drop(input logic [DROPS-1:0] bits);
    for (int d = 0; d < DROPS; d++)
      if (bits[d])
        return DROP_W'(d);
    return DROP_W'(DROPS - 1);
  endfunction

  // Chunk list. A TLP's last chunk is the one pushed as its record closes, or else the youngest.
  assign list_youngest = list_tail[LIST_W-1:0] - LIST_W'(1);
  assign list_full = list_tail == (list_head ^ {1'b1, LIST_W'(0)});
  assign list_mark_last = close_valid && !list_push && close_entries != '0;

  // The closing TLP's chunks run from where it opened, one entry for each chunk taken
  assign close_last = open_first + (LIST_W + 1)'(close_entries) - (LIST_W + 1)'(1);

  // The free entry at the tail is written in every cycle, so that the step decision reaches only the
  // tail. Nothing reads it before it is pushed.
  always_ff @(posedge clock) begin
    if (!list_full) begin
      list_chunk[list_tail[LIST_W-1:0]] <= list_push_chunk;
      list_poisoned[list_tail[LIST_W-1:0]] <= list_push_poison;
      list_last[list_tail[LIST_W-1:0]] <= closing;
    end
    if (list_mark_poison)
      list_poisoned[list_youngest] <= 1'b1;
    if (list_mark_last)
      list_last[list_youngest] <= 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      list_head <= '0;
      list_tail <= '0;
    end else begin
      if (list_push)
        list_tail <= list_tail + (LIST_W + 1)'(1);
      if (release_store || queue_push)
        list_head <= list_head + (LIST_W + 1)'(1);
    end
  end

  // No chunk is pushed in the sop step, so the open TLP's chunks start at the tail as it opens
  always_ff @(posedge clock) begin
    if (open_valid)
      open_first <= list_tail;
  end

  // Link walk. An entry's poison and successor are known once a younger entry follows it or it is
  // marked last. A long TLP would otherwise hold its record for all its link entries after its end,
  // while the TLPs behind it fill the queue and the FIFO fills at line rate. Entries of a TLP that
  // is dropped later are linked too, which is harmless because each is freed after its entry, or
  // kept and taken again by this channel, whose new entry for it follows in the list.
  assign link_after = link_head + (LIST_W + 1)'(1);
  assign link_go = link_head != list_tail && (list_last[link_head[LIST_W-1:0]] || link_after != list_tail)
                   && !link_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      link_head <= '0;
      link_done <= '0;
    end else begin
      if (link_go)
        link_head <= link_after;
      if (link_taken)
        link_done <= link_done + (LIST_W + 1)'(1);
    end
  end

  // Release, one entry a cycle. An entry is released once its link entry was taken and its TLP has
  // closed: a stored TLP's entry simply leaves, a dropped TLP's is freed once its writes are
  // granted, and a kept one waits until it is taken again or freed. The open TLP's entries wait,
  // because it may still be dropped. Each free comes after its chunk's link entry, so that no late
  // link entry reaches a chunk that is in use again.
  assign open_building = |building;
  assign free_index = first_drop(drop_occupied & ~drop_issued);
  assign out_owner = first_drop(drop_out);
  assign head_decided = !(open_building && list_head == open_first);
  assign head_linked = list_head != link_done || link_taken;
  assign head_dropped = drop_occupied[free_index] && !drop_issued[free_index]
                        && drop_first[free_index] == list_head;
  assign head_ready = list_head != list_tail && head_decided && head_linked;
  assign head_kept = keep_any && list_head == keep_head;
  assign release_store = head_ready && !head_dropped && !head_kept;
  assign free_push = head_ready && head_dropped && drop_passed[free_index] && drop_mask[free_index] == '0
                     && free_room;
  assign keep_free = head_ready && head_kept && keep_freeing && keep_mask == '0 && free_room;
  assign queue_push = free_push || keep_free;

  // Kept chunks. A drop that returns no credits keeps its chunks where its entries follow the
  // kept ones, which they do unless a TLP with chunks closed in between. Such a close, or a flush,
  // frees the rest instead, so that the entries behind never wait for a take. The channel's own
  // writes to a bank keep their order in its slot there, and its link entries in the list, so a
  // kept chunk is taken again at once. One that is freed waits, like a drop's, for the writes that
  // were busy when the freeing began, since every write to it came before that.
  assign keep_close = close_valid && close_keep && close_entries != '0;
  assign keep_dissolve = keep_any && (flushing || (close_valid && close_entries != '0 && !close_keep));

  always_comb begin
    keep_head_next = keep_head;
    keep_end_next = keep_end;
    if (keep_take || keep_free)
      keep_head_next = keep_head + (LIST_W + 1)'(1);
    if (keep_close) begin
      if (!keep_any)
        keep_head_next = open_first;
      keep_end_next = list_tail + (LIST_W + 1)'(list_push);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      keep_head <= '0;
      keep_end <= '0;
      keep_any <= 1'b0;
      keep_freeing <= 1'b0;
    end else begin
      keep_head <= keep_head_next;
      keep_end <= keep_end_next;
      keep_any <= keep_head_next != keep_end_next;
      keep_freeing <= (keep_freeing || keep_dissolve) && keep_head_next != keep_end_next;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      keep_mask <= '0;
    else if (keep_dissolve && !keep_freeing)
      keep_mask <= bus_busy;
    else
      keep_mask <= keep_mask & ~bank_done;
  end

  assign keep_valid = keep_any && !keep_freeing;
  assign keep_chunk = list_chunk[keep_head[LIST_W-1:0]];
  assign keep_room = !keep_freeing;

  keep_apart: assert property (@(posedge clock) disable iff (reset !== 1'b0)
    keep_close && keep_any |-> keep_end == open_first && !keep_take)
    else $error("pbuf_ingress_record: kept chunks that do not precede the dropped TLP's own");

  always_ff @(posedge clock) begin
    if (reset) begin
      link_valid <= 1'b0;
      free_valid <= 1'b0;
      link_taken <= 1'b0;
      free_taken <= 1'b0;
    end else begin
      link_valid <= link_valid ? !link_ready : link_go;
      free_valid <= free_valid ? !free_ready : free_occupied_shift[0] || free_push_at[0];
      link_taken <= link_valid && link_ready;
      free_taken <= free_valid && free_ready;
    end
  end

  always_ff @(posedge clock) begin
    if (link_go) begin
      link_chunk <= list_chunk[link_head[LIST_W-1:0]];
      link_next <= list_chunk[link_after[LIST_W-1:0]];
      link_poison <= list_poisoned[link_head[LIST_W-1:0]];
      link_last <= list_last[link_head[LIST_W-1:0]];
    end
  end

  // Free queue. The entry taken in the previous cycle leaves, then a released chunk joins.
  assign free_room = !free_occupied[FREE_SLOTS-1] || free_taken;
  assign free_last_taken = free_taken && free_queue_last[0];

  always_comb begin
    for (int f = 0; f < FREE_SLOTS; f++) begin
      if (free_taken && f < FREE_SLOTS - 1)
        free_occupied_shift[f] = free_occupied[f + 1];
      else
        free_occupied_shift[f] = free_occupied[f] && !(free_taken && f == FREE_SLOTS - 1);
    end
  end

  assign free_push_at = {FREE_SLOTS{queue_push}} & ~free_occupied_shift
                        & {free_occupied_shift[FREE_SLOTS-2:0], 1'b1};

  always_ff @(posedge clock) begin
    if (reset)
      free_occupied <= '0;
    else
      free_occupied <= free_occupied_shift | free_push_at;
  end

  always_ff @(posedge clock) begin
    for (int f = 0; f < FREE_SLOTS; f++) begin
      if (free_push_at[f]) begin
        free_queue[f] <= list_chunk[list_head[LIST_W-1:0]];
        free_queue_last[f] <= free_push && list_last[list_head[LIST_W-1:0]];
      end else if (free_taken && f < FREE_SLOTS - 1) begin
        free_queue[f] <= free_queue[f + 1];
        free_queue_last[f] <= free_queue_last[f + 1];
      end
    end
  end

  assign free_chunk = free_queue[0];

  // The link entry noted as taken is still in the link registers, and link_done is its place. A
  // last one that is not the end of the oldest record still linking belongs to a drop. Every entry
  // compares its own end, and the oldest one linking is picked after the compare, because a select
  // ahead of it made this the longest path into the record output.
  always_comb begin
    logic older_linking;
    older_linking = 1'b0;
    for (int e = 0; e < SLOTS; e++) begin
      link_end[e] = link_taken && link_last && occupied[e] && linking[e] && !older_linking
                    && last_entry[e] == link_done;
      older_linking = older_linking || (occupied[e] && linking[e]);
    end
  end

  // The record whose end passes the write bus: a drop not yet passed, which closed last, or else
  // the oldest record not yet there. A record still being built is younger than it.
  assign bus_to_drop = |(drop_occupied & ~drop_passed);

  always_comb begin
    logic [SLOTS-1:0] open_records;
    for (int e = 0; e < SLOTS; e++)
      open_records[e] = occupied[e] && !closed[e];
    close_index = first_set(open_records);
  end

  // A dropped TLP leaves the record queue as it closes, for the drop queue if it holds chunks
  assign leave_queue = close_valid && !close_store && (!close_return || close_entries != '0);
  assign to_drop = close_valid && !close_store && close_entries != '0 && !close_keep;

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      entry_update[e] = entry[e];
      building_update[e] = building[e];
      closed_update[e] = closed[e];
      mask_update[e] = busy_mask[e] & ~bank_done;
      linking_update[e] = linking[e] && !link_end[e];
      last_update[e] = last_entry[e];
      if (bus_close && !bus_to_drop && close_index == SLOT_W'(e)) begin
        closed_update[e] = 1'b1;
        mask_update[e] = bus_busy;
      end
      if (building[e] && first_valid)
        entry_update[e].first_chunk = first_chunk;
      // The outcome is loaded in every cycle of a record being built and holds from its close
      if (building[e]) begin
        entry_update[e].store = close_store;
        entry_update[e].give_back = close_return;
        entry_update[e].poisoned = close_poisoned;
        entry_update[e].digest = entry[e].header[DW0_TD] ? close_digest : 32'd0;
        last_update[e] = close_last;
      end
      if (building[e] && close_valid) begin
        building_update[e] = 1'b0;
        linking_update[e] = close_store && close_entries != '0;
      end
    end
  end

  // The head taken in the previous cycle leaves its queue, then a new record opens in the first
  // free entry
  always_ff @(posedge clock) begin
    if (reset)
      accept <= 1'b0;
    else
      accept <= tlp_valid && tlp_ready;
  end

  assign accept_record = accept && !sending_drop;
  assign accept_drop = accept && sending_drop;

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      if (accept_record && e < SLOTS - 1) begin
        entry_shift[e] = entry_update[e + 1];
        occupied_shift[e] = occupied[e + 1];
        closing_shift[e] = building[e + 1];
        building_shift[e] = building_update[e + 1];
        closed_shift[e] = closed_update[e + 1];
        mask_shift[e] = mask_update[e + 1];
        linking_shift[e] = linking_update[e + 1];
        last_shift[e] = last_update[e + 1];
      end else begin
        entry_shift[e] = entry_update[e];
        occupied_shift[e] = occupied[e] && !(accept_record && e == SLOTS - 1);
        closing_shift[e] = building[e];
        building_shift[e] = building_update[e] && occupied_shift[e];
        closed_shift[e] = closed_update[e];
        mask_shift[e] = mask_update[e];
        linking_shift[e] = linking_update[e];
        last_shift[e] = last_update[e];
      end
    end
  end

  assign older_occupied = {occupied_shift[SLOTS-2:0], 1'b1};
  assign open_at = {SLOTS{open_valid}} & ~occupied_shift & older_occupied;

  assign opened = '{
    store: 1'b0,
    give_back: 1'b0,
    dest: open_dest,
    header: open_header,
    first_chunk: '0,
    poisoned: 1'b0,
    user: open_user,
    digest: '0
  };

  assign open_room = !occupied[SLOTS-1] || accept_record;

  open_without_room: assert property (@(posedge clock) disable iff (reset !== 1'b0)
    open_valid |-> open_room)
    else $error("pbuf_ingress_record: a record opened with the queue full");

  // A record still open or only now closed has not passed the write bus, so it is never presented
  assign present_record = occupied_shift[0] && closed_shift[0] && mask_shift[0] == '0 && !linking_shift[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      occupied <= '0;
      building <= '0;
      closed <= '0;
      linking <= '0;
      for (int e = 0; e < SLOTS; e++)
        busy_mask[e] <= '0;
    end else begin
      occupied <= (occupied_shift & ~({SLOTS{leave_queue}} & closing_shift)) | open_at;
      building <= building_shift | open_at;
      closed <= closed_shift & ~open_at;
      linking <= linking_shift & ~open_at;
      for (int e = 0; e < SLOTS; e++)
        busy_mask[e] <= open_at[e] ? '0 : mask_shift[e];
    end
  end

  always_ff @(posedge clock) begin
    for (int e = 0; e < SLOTS; e++) begin
      entry[e] <= open_at[e] ? opened : entry_shift[e];
      last_entry[e] <= last_shift[e];
    end
  end

  // Drop queue. A drop closes only with room here, so it never waits for an entry.
  assign drop_room = !drop_occupied[DROPS-1] || leave_drop;

  always_comb begin
    for (int d = 0; d < DROPS; d++) begin
      drop_passed_update[d] = drop_passed[d];
      drop_mask_update[d] = drop_mask[d] & ~bank_done;
      drop_first_update[d] = drop_first[d];
      drop_issued_update[d] = drop_issued[d];
      drop_out_update[d] = drop_out[d] && !(free_last_taken && out_owner == DROP_W'(d));
      if (bus_close && drop_occupied[d] && !drop_passed[d]) begin
        drop_passed_update[d] = 1'b1;
        drop_mask_update[d] = bus_busy;
      end
      if (free_push && free_index == DROP_W'(d)) begin
        drop_first_update[d] = list_head + (LIST_W + 1)'(1);
        if (list_last[list_head[LIST_W-1:0]]) begin
          drop_issued_update[d] = 1'b1;
          drop_out_update[d] = 1'b1;
        end
      end
    end
  end

  // The oldest drop leaves once its record is taken, or, without a record, once it is issued and its
  // last free was taken
  assign leave_drop = accept_drop || retire_drop;

  always_comb begin
    for (int d = 0; d < DROPS; d++) begin
      if (leave_drop && d < DROPS - 1) begin
        drop_shift[d] = drop[d + 1];
        drop_occupied_shift[d] = drop_occupied[d + 1];
        drop_passed_shift[d] = drop_passed_update[d + 1];
        drop_issued_shift[d] = drop_issued_update[d + 1];
        drop_out_shift[d] = drop_out_update[d + 1];
        drop_mask_shift[d] = drop_mask_update[d + 1];
        drop_first_shift[d] = drop_first_update[d + 1];
      end else begin
        drop_shift[d] = drop[d];
        drop_occupied_shift[d] = drop_occupied[d] && !(leave_drop && d == DROPS - 1);
        drop_passed_shift[d] = drop_passed_update[d];
        drop_issued_shift[d] = drop_issued_update[d];
        drop_out_shift[d] = drop_out_update[d];
        drop_mask_shift[d] = drop_mask_update[d];
        drop_first_shift[d] = drop_first_update[d];
      end
    end
  end

  assign drop_next = ~drop_occupied_shift & {drop_occupied_shift[DROPS-2:0], 1'b1};

  assign present_drop = drop_occupied_shift[0] && drop_issued_shift[0] && !drop_out_shift[0]
                        && drop_shift[0].give_back;

  always_ff @(posedge clock) begin
    if (reset)
      retire_drop <= 1'b0;
    else
      retire_drop <= drop_occupied_shift[0] && drop_issued_shift[0] && !drop_out_shift[0]
                     && !drop_shift[0].give_back;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      drop_occupied <= '0;
      drop_passed <= '0;
      drop_issued <= '0;
      drop_out <= '0;
      for (int d = 0; d < DROPS; d++)
        drop_mask[d] <= '0;
    end else begin
      drop_occupied <= drop_occupied_shift | ({DROPS{to_drop}} & drop_next);
      drop_passed <= drop_passed_shift & drop_occupied_shift;
      drop_issued <= drop_issued_shift & drop_occupied_shift;
      drop_out <= drop_out_shift & drop_occupied_shift;
      for (int d = 0; d < DROPS; d++)
        drop_mask[d] <= drop_occupied_shift[d] ? drop_mask_shift[d] : '0;
    end
  end

  // The next free entry is loaded every cycle, so that the step decision reaches only the occupied bit
  always_ff @(posedge clock) begin
    for (int d = 0; d < DROPS; d++) begin
      drop[d] <= drop_next[d] ? '{give_back: close_return, credit_class: close_class, charge: close_chunks}
                              : drop_shift[d];
      drop_first[d] <= drop_next[d] ? open_first : drop_first_shift[d];
    end
  end

  // Class, charge and payload length follow from the header, so only the oldest entry holds them,
  // loaded as a record moves into it
  assign next_payload = payload_dws(entry[1].header[DW0_FMT +: 3],
                                    entry[1].header[DW0_LENGTH +: 10]);

  always_ff @(posedge clock) begin
    if (open_at[0]) begin
      head_class <= open_class;
      head_chunks <= open_chunks;
      head_payload <= open_payload;
    end else if (accept_record) begin
      head_class <= credit_class(entry[1].header[DW0_FMT +: 3], entry[1].header[DW0_TYPE +: 5]);
      head_chunks <= chunk_charge(next_payload);
      head_payload <= next_payload;
    end
  end

  // Record output. A drop record goes ahead of a waiting record. Drops wait for their frees, so
  // they cannot keep the records waiting for long.
  always_ff @(posedge clock) begin
    if (reset) begin
      tlp_valid <= 1'b0;
      sending_drop <= 1'b0;
    end else begin
      tlp_valid <= tlp_valid ? !tlp_ready : present_drop || present_record;
      if (!tlp_valid)
        sending_drop <= present_drop;
    end
  end

  drop_record_returns: assert property (@(posedge clock) disable iff (reset !== 1'b0)
    tlp_valid && !tlp_store |-> tlp_return)
    else $error("pbuf_ingress_record: a drop record that returns nothing");

  // The header, destination and metadata of a drop record carry no meaning
  assign tlp_store = entry[0].store && !sending_drop;
  assign tlp_return = sending_drop ? drop[0].give_back : entry[0].give_back;
  assign tlp_class = sending_drop ? drop[0].credit_class : head_class;
  assign tlp_chunks = sending_drop ? drop[0].charge : head_chunks;
  assign tlp_dest = entry[0].dest;
  assign tlp_header = entry[0].header;
  assign tlp_meta = {entry[0].digest, 4'd0, entry[0].user, CHANNEL_W'(CHANNEL), entry[0].poisoned,
                     entry[0].header[DW0_TD], entry[0].header[DW0_FMT], head_payload,
                     9'(entry[0].first_chunk)};

  // Kept chunks may stay while the clock is gated, but not through a flush
  assign list_settled = list_head == list_tail
                        || (keep_valid && !flushing && list_head == keep_head && keep_end == list_tail
                            && link_head == list_tail);
  assign idle = !occupied[0] && !drop_occupied[0] && list_settled && !link_valid && free_occupied == '0;

endmodule
