// TLP records of one ingress channel and the list of chunks that they own
//
// Chunks are listed in the order the realignment stage uses them. An ended TLP's record joins a
// two-entry queue whose head is the record output register; when the TLP's end passes the write
// bus, the record notes which bank slots still hold its writes. A stored TLP's chunks then leave as
// link entries, a dropped TLP's are freed once its writes are granted, and the record is offered
// when its writes are granted and every link entry or free was taken. The ready inputs cross the
// outline, so each drives only its valid flop and a flop that notes the transfer for the next cycle.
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
  output logic [$clog2(MAX_TLP_CHUNKS + 1)-1:0] list_count,

  // Record of a TLP that ends at the realignment stage
  input  logic                                  push_valid,
  input  logic                                  push_store,
  input  logic                                  push_return,
  input  logic [1:0]                            push_class,
  input  logic [4:0]                            push_chunks,
  input  logic [CHANNEL_W-1:0]                  push_dest,
  input  logic [127:0]                          push_header,
  input  logic [CHUNK_W-1:0]                    push_first_chunk,
  input  logic [10:0]                           push_payload,
  input  logic                                  push_header4,
  input  logic                                  push_digest_present,
  input  logic                                  push_poisoned,
  input  logic [2:0]                            push_user,
  input  logic [31:0]                           push_digest,
  input  logic [4:0]                            push_entries,
  output logic                                  push_room,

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

  localparam int LIST_W = $clog2(MAX_TLP_CHUNKS);
  localparam int COUNT_W = $clog2(MAX_TLP_CHUNKS + 1);

  typedef struct packed {
    logic                 store;
    logic                 give_back;
    logic [1:0]           credit_class;
    logic [4:0]           chunks;
    logic [CHANNEL_W-1:0] dest;
    logic [127:0]         header;
    logic [CHUNK_W-1:0]   first_chunk;
    logic [10:0]          payload;
    logic                 header4;
    logic                 digest_present;
    logic                 poisoned;
    logic [2:0]           user;
    logic [31:0]          digest;
  } record_t;

  // Chunk list
  logic [CHUNK_W-1:0] list_chunk [MAX_TLP_CHUNKS];
  logic [MAX_TLP_CHUNKS-1:0] list_poisoned;
  logic [LIST_W-1:0] list_head;
  logic [LIST_W-1:0] list_tail;
  logic [LIST_W-1:0] list_second;
  logic [LIST_W-1:0] list_youngest;

  // Record queue, entry 0 oldest
  record_t entry [2];
  logic [1:0] occupied;
  logic [1:0] closed;
  logic [NUM_BANKS-1:0] busy_mask [2];
  logic [4:0] emit_left [2];
  logic [4:0] ack_left [2];

  logic [1:0] closed_update;
  logic [NUM_BANKS-1:0] mask_update [2];
  logic [4:0] emit_update [2];
  logic [4:0] ack_update [2];

  logic accept;
  logic [1:0] occupied_shift;
  record_t entry_shift;
  logic [1:0] closed_shift;
  logic [NUM_BANKS-1:0] mask_shift [2];
  logic [4:0] emit_shift [2];
  logic [4:0] ack_shift [2];
  logic [1:0] push_at;
  record_t pushed;

  logic [1:0] occupied_next;
  logic [1:0] closed_next;
  logic [NUM_BANKS-1:0] mask_next [2];
  logic [4:0] emit_next [2];
  logic [4:0] ack_next [2];

  logic close_index;
  logic walk_index;
  logic walk_wanted;
  logic walk_to_link;
  logic walk_go;
  logic link_taken;
  logic link_owner;
  logic free_taken;
  logic free_owner;
  logic present;

  // Chunk list
  assign list_second = list_head + LIST_W'(1);
  assign list_youngest = list_tail - LIST_W'(1);

  always_ff @(posedge clock) begin
    if (list_push) begin
      list_chunk[list_tail] <= list_push_chunk;
      list_poisoned[list_tail] <= list_push_poison;
    end
    if (list_mark_poison)
      list_poisoned[list_youngest] <= 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      list_head <= '0;
      list_tail <= '0;
      list_count <= '0;
    end else begin
      if (list_push)
        list_tail <= list_tail + LIST_W'(1);
      if (walk_go)
        list_head <= list_second;
      list_count <= list_count + COUNT_W'(list_push) - COUNT_W'(walk_go);
    end
  end

  // Walk of the oldest record with chunks left
  assign walk_index = occupied[0] && emit_left[0] != '0 ? 1'b0 : 1'b1;
  assign walk_to_link = entry[walk_index].store;
  assign walk_wanted = occupied[walk_index] && emit_left[walk_index] != '0 && closed[walk_index]
                       && (entry[walk_index].store || busy_mask[walk_index] == '0);
  assign walk_go = walk_wanted && (walk_to_link ? !link_valid : !free_valid);

  always_ff @(posedge clock) begin
    if (reset) begin
      link_valid <= 1'b0;
      free_valid <= 1'b0;
      link_taken <= 1'b0;
      free_taken <= 1'b0;
    end else begin
      link_valid <= link_valid ? !link_ready : walk_go && walk_to_link;
      free_valid <= free_valid ? !free_ready : walk_go && !walk_to_link;
      link_taken <= link_valid && link_ready;
      free_taken <= free_valid && free_ready;
    end
  end

  always_ff @(posedge clock) begin
    if (walk_go && walk_to_link) begin
      link_chunk <= list_chunk[list_head];
      link_next <= list_chunk[list_second];
      link_poison <= list_poisoned[list_head];
      link_last <= emit_left[walk_index] == 5'd1;
    end
    if (walk_go && !walk_to_link)
      free_chunk <= list_chunk[list_head];
  end

  // Transfers taken in the previous cycle, charged to the oldest record of their kind still waiting
  assign link_owner = occupied[0] && entry[0].store && ack_left[0] != '0 ? 1'b0 : 1'b1;
  assign free_owner = occupied[0] && !entry[0].store && ack_left[0] != '0 ? 1'b0 : 1'b1;

  // The record whose end passes the write bus
  assign close_index = occupied[0] && !closed[0] ? 1'b0 : 1'b1;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      closed_update[e] = closed[e];
      mask_update[e] = busy_mask[e] & ~bank_done;
      if (bus_close && close_index == 1'(e)) begin
        closed_update[e] = 1'b1;
        mask_update[e] = bus_busy;
      end
      emit_update[e] = emit_left[e] - 5'(walk_go && walk_index == 1'(e));
      ack_update[e] = ack_left[e] - 5'((link_taken && link_owner == 1'(e)) || (free_taken && free_owner == 1'(e)));
    end
  end

  // The head taken in the previous cycle leaves, then the pushed record takes the first free entry
  always_ff @(posedge clock) begin
    if (reset)
      accept <= 1'b0;
    else
      accept <= tlp_valid && tlp_ready;
  end

  always_comb begin
    occupied_shift = accept ? {1'b0, occupied[1]} : occupied;
    entry_shift = accept ? entry[1] : entry[0];
    closed_shift = accept ? {1'b0, closed_update[1]} : closed_update;
    mask_shift[0] = accept ? mask_update[1] : mask_update[0];
    mask_shift[1] = mask_update[1];
    emit_shift[0] = accept ? emit_update[1] : emit_update[0];
    emit_shift[1] = emit_update[1];
    ack_shift[0] = accept ? ack_update[1] : ack_update[0];
    ack_shift[1] = ack_update[1];
  end

  assign push_at[0] = push_valid && !occupied_shift[0];
  assign push_at[1] = push_valid && occupied_shift[0];

  assign pushed = '{
    store: push_store,
    give_back: push_return,
    credit_class: push_class,
    chunks: push_chunks,
    dest: push_dest,
    header: push_header,
    first_chunk: push_first_chunk,
    payload: push_payload,
    header4: push_header4,
    digest_present: push_digest_present,
    poisoned: push_poisoned,
    user: push_user,
    digest: push_digest
  };

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      occupied_next[e] = occupied_shift[e] | push_at[e];
      closed_next[e] = push_at[e] ? 1'b0 : closed_shift[e];
      mask_next[e] = push_at[e] ? '0 : mask_shift[e];
      emit_next[e] = push_at[e] ? push_entries : emit_shift[e];
      ack_next[e] = push_at[e] ? push_entries : ack_shift[e];
    end
  end

  assign push_room = !occupied[1] || accept;
  // A record pushed in this cycle has not passed the write bus yet, so the push never matters here
  assign present = occupied_shift[0] && closed_shift[0] && mask_shift[0] == '0 && ack_shift[0] == '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      occupied <= '0;
      closed <= '0;
      tlp_valid <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        busy_mask[e] <= '0;
        emit_left[e] <= '0;
        ack_left[e] <= '0;
      end
    end else begin
      occupied <= occupied_next;
      closed <= closed_next;
      tlp_valid <= tlp_valid ? !tlp_ready : present;
      for (int e = 0; e < 2; e++) begin
        busy_mask[e] <= mask_next[e];
        emit_left[e] <= emit_next[e];
        ack_left[e] <= ack_next[e];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (push_at[0])
      entry[0] <= pushed;
    else if (accept)
      entry[0] <= entry_shift;
    if (push_at[1])
      entry[1] <= pushed;
  end

  // Record output
  assign tlp_store = entry[0].store;
  assign tlp_return = entry[0].give_back;
  assign tlp_class = entry[0].credit_class;
  assign tlp_chunks = entry[0].chunks;
  assign tlp_dest = entry[0].dest;
  assign tlp_header = entry[0].header;
  assign tlp_meta = {entry[0].digest, 4'd0, entry[0].user, CHANNEL_W'(CHANNEL), entry[0].poisoned,
                     entry[0].digest_present, entry[0].header4, entry[0].payload,
                     9'(entry[0].first_chunk)};

  assign idle = !occupied[0] && list_count == '0 && !link_valid && !free_valid;

endmodule
