// TLP records of one ingress channel and the list of chunks that they own
//
// A record is opened at its TLP's sop in the youngest free entry of a three-entry queue, whose
// oldest entry is the record output register, and is closed when the TLP ends at the realignment
// stage. When the TLP's end passes the write bus, the record notes which bank slots still hold its
// writes. Every chunk leaves as a link entry as soon as the chunk after it is in the list, so a TLP
// has only its last link entry left when it ends. A stored TLP's chunks are then released from the
// list, a dropped TLP's are freed once its writes are granted, and the record is offered when its
// writes are granted and its link entries and frees were taken. Class, charge and payload length
// follow from the header, so only the oldest entry holds them, loaded as a record moves into it.
// The ready inputs cross the outline, so each drives only its valid flop and a flop that notes the
// transfer for the next cycle.
module pbuf_ingress_record
  import pbuf_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                                  clock,
  input  logic                                  reset,

  // Chunk list
  input  logic                                  list_push,
  input  logic [CHUNK_W-1:0]                    list_push_chunk,
  input  logic                                  list_push_poison,
  input  logic                                  list_mark_poison,
  output logic                                  list_full,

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
  input  logic                                  close_valid,
  input  logic                                  close_store,
  input  logic                                  close_return,
  input  logic                                  close_poisoned,
  input  logic [31:0]                           close_digest,
  input  logic [4:0]                            close_entries,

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

  localparam int SLOTS = 3;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int LIST_W = $clog2(MAX_TLP_CHUNKS);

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

  // Chunk list, with a wrap bit on each pointer to tell full from empty
  logic [CHUNK_W-1:0] list_chunk [MAX_TLP_CHUNKS];
  logic [MAX_TLP_CHUNKS-1:0] list_poisoned;
  logic [MAX_TLP_CHUNKS-1:0] list_last;
  logic [LIST_W:0] list_head;
  logic [LIST_W:0] list_tail;
  logic [LIST_W-1:0] list_youngest;
  logic list_mark_last;

  // Link walk, between the release pointer and the tail
  logic [LIST_W:0] link_head;
  logic [LIST_W:0] link_after;
  logic [LIST_W:0] link_done;
  logic [LIST_W:0] linked;
  logic link_go;

  // Record queue, entry 0 oldest
  record_t entry [SLOTS];
  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0] building;
  logic [SLOTS-1:0] closed;
  logic [NUM_BANKS-1:0] busy_mask [SLOTS];
  logic [4:0] emit_left [SLOTS];
  logic [SLOTS-1:0] last_out;

  // Fields of the oldest entry that follow from its header
  logic [1:0] head_class;
  logic [4:0] head_chunks;
  logic [10:0] head_payload;
  logic [10:0] next_payload;

  record_t entry_update [SLOTS];
  logic [SLOTS-1:0] building_update;
  logic [SLOTS-1:0] closed_update;
  logic [NUM_BANKS-1:0] mask_update [SLOTS];
  logic [4:0] emit_update [SLOTS];
  logic [SLOTS-1:0] last_update;

  logic accept;
  record_t entry_shift [SLOTS];
  logic [SLOTS-1:0] occupied_shift;
  logic [SLOTS-1:0] building_shift;
  logic [SLOTS-1:0] closed_shift;
  logic [NUM_BANKS-1:0] mask_shift [SLOTS];
  logic [4:0] emit_shift [SLOTS];
  logic [SLOTS-1:0] last_shift;
  logic [SLOTS-1:0] older_occupied;
  logic [SLOTS-1:0] open_at;
  record_t opened;

  logic [SLOT_W-1:0] close_index;
  logic [SLOT_W-1:0] walk_index;
  logic walk_last;
  logic release_store;
  logic free_go;
  logic link_taken;
  logic free_taken;
  logic [SLOTS-1:0] free_owner;
  logic present;

  function automatic logic [SLOT_W-1:0] first_set(input logic [SLOTS-1:0] bits);
    for (int e = 0; e < SLOTS; e++)
      if (bits[e])
        return SLOT_W'(e);
    return SLOT_W'(SLOTS - 1);
  endfunction

  // Chunk list. A TLP's last chunk is the one pushed as its record closes, or else the youngest.
  assign list_youngest = list_tail[LIST_W-1:0] - LIST_W'(1);
  assign list_full = list_tail == (list_head ^ {1'b1, LIST_W'(0)});
  assign list_mark_last = close_valid && !list_push && close_entries != '0;

  always_ff @(posedge clock) begin
    if (list_push) begin
      list_chunk[list_tail[LIST_W-1:0]] <= list_push_chunk;
      list_poisoned[list_tail[LIST_W-1:0]] <= list_push_poison;
      list_last[list_tail[LIST_W-1:0]] <= close_valid;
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
      if (release_store)
        list_head <= list_head + (LIST_W + 1)'(emit_left[walk_index]);
      else if (free_go)
        list_head <= list_head + (LIST_W + 1)'(1);
    end
  end

  // Link walk. An entry's poison and successor are known once a younger entry follows it or it is
  // marked last. A long TLP would otherwise hold its record for all its link entries after its end,
  // while the TLPs behind it fill the queue and the FIFO fills at line rate. Entries of a TLP that
  // is dropped later are linked too, which is harmless because each is freed after its entry.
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

  // Release of the oldest record with chunks left. A stored TLP's chunks go together once all their
  // link entries are taken. A dropped TLP's are freed one by one after its grants, each only after
  // its link entry was taken, so that no late link entry reaches a chunk that is in use again.
  always_comb begin
    logic [SLOTS-1:0] left;
    for (int e = 0; e < SLOTS; e++)
      left[e] = occupied[e] && emit_left[e] != '0;
    walk_index = first_set(left);
  end

  assign linked = link_done + (LIST_W + 1)'(link_taken) - list_head;
  assign walk_last = emit_left[walk_index] == 5'd1;
  assign release_store = occupied[walk_index] && emit_left[walk_index] != '0 && entry[walk_index].store
                         && linked >= (LIST_W + 1)'(emit_left[walk_index]);
  assign free_go = occupied[walk_index] && emit_left[walk_index] != '0 && !entry[walk_index].store
                   && closed[walk_index] && busy_mask[walk_index] == '0 && linked != '0 && !free_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      link_valid <= 1'b0;
      free_valid <= 1'b0;
      link_taken <= 1'b0;
      free_taken <= 1'b0;
    end else begin
      link_valid <= link_valid ? !link_ready : link_go;
      free_valid <= free_valid ? !free_ready : free_go;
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
    if (free_go)
      free_chunk <= list_chunk[list_head[LIST_W-1:0]];
  end

  // One free is in flight at a time, and the next free comes no earlier than the cycle in which the
  // previous one is noted as taken. So a noted free is the last one of the oldest record whose last
  // free is out, if there is such a record.
  assign free_owner = last_out & ~(last_out - SLOTS'(1));

  // The record whose end passes the write bus: the oldest not yet there. A record still being
  // built is younger than it.
  always_comb begin
    logic [SLOTS-1:0] open_records;
    for (int e = 0; e < SLOTS; e++)
      open_records[e] = occupied[e] && !closed[e];
    close_index = first_set(open_records);
  end

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      entry_update[e] = entry[e];
      building_update[e] = building[e];
      closed_update[e] = closed[e];
      mask_update[e] = busy_mask[e] & ~bank_done;
      emit_update[e] = emit_left[e] - 5'(free_go && walk_index == SLOT_W'(e));
      if (release_store && walk_index == SLOT_W'(e))
        emit_update[e] = '0;
      last_update[e] = last_out[e] && !(free_taken && free_owner[e]);
      if (free_go && walk_last && walk_index == SLOT_W'(e))
        last_update[e] = 1'b1;
      if (bus_close && close_index == SLOT_W'(e)) begin
        closed_update[e] = 1'b1;
        mask_update[e] = bus_busy;
      end
      if (building[e] && first_valid)
        entry_update[e].first_chunk = first_chunk;
      if (building[e] && close_valid) begin
        building_update[e] = 1'b0;
        entry_update[e].store = close_store;
        entry_update[e].give_back = close_return;
        entry_update[e].poisoned = close_poisoned;
        entry_update[e].digest = entry[e].header[DW0_TD] ? close_digest : 32'd0;
        emit_update[e] = close_entries;
      end
    end
  end

  // The head taken in the previous cycle leaves, then a new record opens in the first free entry
  always_ff @(posedge clock) begin
    if (reset)
      accept <= 1'b0;
    else
      accept <= tlp_valid && tlp_ready;
  end

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      if (accept && e < SLOTS - 1) begin
        entry_shift[e] = entry_update[e + 1];
        occupied_shift[e] = occupied[e + 1];
        building_shift[e] = building_update[e + 1];
        closed_shift[e] = closed_update[e + 1];
        mask_shift[e] = mask_update[e + 1];
        emit_shift[e] = emit_update[e + 1];
        last_shift[e] = last_update[e + 1];
      end else begin
        entry_shift[e] = entry_update[e];
        occupied_shift[e] = occupied[e] && !(accept && e == SLOTS - 1);
        building_shift[e] = building_update[e];
        closed_shift[e] = closed_update[e];
        mask_shift[e] = mask_update[e];
        emit_shift[e] = emit_update[e];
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

  assign open_room = !occupied[SLOTS-1] || accept;

  // A record still open or only now closed has not passed the write bus, so it is never presented
  assign present = occupied_shift[0] && closed_shift[0] && mask_shift[0] == '0
                   && emit_shift[0] == '0 && !last_shift[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      occupied <= '0;
      building <= '0;
      closed <= '0;
      tlp_valid <= 1'b0;
      last_out <= '0;
      for (int e = 0; e < SLOTS; e++) begin
        busy_mask[e] <= '0;
        emit_left[e] <= '0;
      end
    end else begin
      occupied <= occupied_shift | open_at;
      building <= building_shift | open_at;
      closed <= closed_shift & ~open_at;
      tlp_valid <= tlp_valid ? !tlp_ready : present;
      last_out <= last_shift & ~open_at;
      for (int e = 0; e < SLOTS; e++) begin
        busy_mask[e] <= open_at[e] ? '0 : mask_shift[e];
        emit_left[e] <= open_at[e] ? '0 : emit_shift[e];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int e = 0; e < SLOTS; e++)
      entry[e] <= open_at[e] ? opened : entry_shift[e];
  end

  // Derived fields of the oldest entry
  assign next_payload = payload_dws(entry[1].header[DW0_FMT +: 3],
                                    entry[1].header[DW0_LENGTH +: 10]);

  always_ff @(posedge clock) begin
    if (open_at[0]) begin
      head_class <= open_class;
      head_chunks <= open_chunks;
      head_payload <= open_payload;
    end else if (accept) begin
      head_class <= credit_class(entry[1].header[DW0_FMT +: 3], entry[1].header[DW0_TYPE +: 5]);
      head_chunks <= chunk_charge(next_payload);
      head_payload <= next_payload;
    end
  end

  // Record output
  assign tlp_store = entry[0].store;
  assign tlp_return = entry[0].give_back;
  assign tlp_class = head_class;
  assign tlp_chunks = head_chunks;
  assign tlp_dest = entry[0].dest;
  assign tlp_header = entry[0].header;
  assign tlp_meta = {entry[0].digest, 4'd0, entry[0].user, CHANNEL_W'(CHANNEL), entry[0].poisoned,
                     entry[0].header[DW0_TD], entry[0].header[DW0_FMT], head_payload,
                     9'(entry[0].first_chunk)};

  assign idle = !occupied[0] && list_head == list_tail && !link_valid && !free_valid;

endmodule
