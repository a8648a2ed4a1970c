// Chunk chain walk of one egress
//
// Each TLP's chain is followed through the link RAM, one read at a time since the next chunk is
// only known from the answer. Every answered chunk becomes an item for the read issue, with its
// poison bit. A read is sent only when the item queue has room for its answer, because answers
// cannot be held back.
module pbuf_egress_walk
  import pbuf_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,

  // Walk queue
  input  logic                 walk_valid,
  input  logic [CHUNK_W-1:0]   walk_first,
  input  logic [4:0]           walk_chunks,
  input  logic                 walk_drop,
  input  logic [CHANNEL_W-1:0] walk_src,
  input  logic [1:0]           walk_class,
  output logic                 walk_take,

  // Link reads
  output logic                 lrd_valid,
  output logic [CHUNK_W-1:0]   lrd_chunk,
  input  logic                 lrd_ready,
  input  logic                 lrd_resp_valid,
  input  logic [CHUNK_W-1:0]   lrd_next,
  input  logic                 lrd_poison,
  input  logic                 lrd_last,

  // Chunk items
  output logic                 item_valid,
  output logic [CHUNK_W-1:0]   item_chunk,
  output logic                 item_has_chunk,
  output logic                 item_poison,
  output logic                 item_last,
  output logic                 item_drop,
  output logic [CHANNEL_W-1:0] item_src,
  output logic [1:0]           item_class,
  output logic [4:0]           item_charge,
  input  logic                 item_take,

  output logic                 busy
);

  localparam int ITEMS = 2;

  logic active;
  logic waiting;
  logic [4:0] remaining;
  logic [CHUNK_W-1:0] next_chunk;
  logic tlp_drop;
  logic [CHANNEL_W-1:0] tlp_src;
  logic [1:0] tlp_class;
  logic [4:0] tlp_charge;

  logic answer_valid;
  logic [CHUNK_W-1:0] answer_next;
  logic answer_poison;
  logic answer_last;

  logic start;
  logic start_empty;
  logic launch;
  logic [CHUNK_W-1:0] launch_chunk;
  logic push;

  logic [1:0] item_count;
  logic [1:0] item_count_next;
  logic item_write;
  logic item_read;
  logic [CHUNK_W-1:0] entry_chunk [ITEMS];
  logic [ITEMS-1:0] entry_has_chunk;
  logic [ITEMS-1:0] entry_poison;
  logic [ITEMS-1:0] entry_last;
  logic [ITEMS-1:0] entry_drop;
  logic [CHANNEL_W-1:0] entry_src [ITEMS];
  logic [1:0] entry_class [ITEMS];
  logic [4:0] entry_charge [ITEMS];

  // Answers land in registers first
  always_ff @(posedge clock) begin
    if (reset)
      answer_valid <= 1'b0;
    else
      answer_valid <= lrd_resp_valid;
  end

  always_ff @(posedge clock) begin
    answer_next <= lrd_next;
    answer_poison <= lrd_poison;
    answer_last <= lrd_last;
  end

  // Start of a TLP; one without payload goes straight to an item
  assign start = !active && walk_valid && (walk_chunks != 5'd0 || item_count < 2'(ITEMS));
  assign start_empty = start && walk_chunks == 5'd0;
  assign walk_take = start;

  // Next read, once the last answer is in and its item has room. Room is judged without this
  // cycle's take, which keeps the read issue's decision out of the path to the link read.
  assign launch_chunk = answer_valid ? answer_next : next_chunk;
  assign launch = active && (!waiting || answer_valid) && remaining != 5'd0
                  && item_count + 2'(answer_valid) < 2'(ITEMS);

  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      waiting <= 1'b0;
      lrd_valid <= 1'b0;
    end else begin
      if (start && !start_empty)
        active <= 1'b1;
      else if (answer_valid && remaining == 5'd0)
        active <= 1'b0;
      if (launch)
        waiting <= 1'b1;
      else if (answer_valid)
        waiting <= 1'b0;
      lrd_valid <= launch | (lrd_valid & !lrd_ready);
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      next_chunk <= walk_first;
      remaining <= walk_chunks;
      tlp_drop <= walk_drop;
      tlp_src <= walk_src;
      tlp_class <= walk_class;
      tlp_charge <= walk_chunks;
    end else begin
      if (answer_valid)
        next_chunk <= answer_next;
      if (launch)
        remaining <= remaining - 5'd1;
    end
    if (launch)
      lrd_chunk <= launch_chunk;
  end

  // Items; the chunk of the last read is still in its request register
  assign push = answer_valid | start_empty;
  assign item_count_next = item_count + 2'(push) - 2'(item_take);

  always_ff @(posedge clock) begin
    if (push) begin
      entry_chunk[item_write] <= lrd_chunk;
      entry_has_chunk[item_write] <= answer_valid;
      entry_poison[item_write] <= answer_poison;
      entry_last[item_write] <= start_empty || remaining == 5'd0;
      entry_drop[item_write] <= !start_empty && tlp_drop;
      entry_src[item_write] <= start_empty ? walk_src : tlp_src;
      entry_class[item_write] <= start_empty ? walk_class : tlp_class;
      entry_charge[item_write] <= start_empty ? 5'd0 : tlp_charge;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      item_count <= '0;
      item_write <= '0;
      item_read <= '0;
    end else begin
      item_count <= item_count_next;
      item_write <= item_write ^ push;
      item_read <= item_read ^ item_take;
    end
  end

  assign item_valid = item_count != 2'd0;
  assign item_chunk = entry_chunk[item_read];
  assign item_has_chunk = entry_has_chunk[item_read];
  assign item_poison = entry_poison[item_read];
  assign item_last = entry_last[item_read];
  assign item_drop = entry_drop[item_read];
  assign item_src = entry_src[item_read];
  assign item_class = entry_class[item_read];
  assign item_charge = entry_charge[item_read];

  assign busy = active | waiting | lrd_valid | answer_valid | (item_count != 2'd0);

  // Checks
  assert property (@(posedge clock) disable iff (reset !== 1'b0) lrd_resp_valid |-> waiting);
  assert property (@(posedge clock) disable iff (reset !== 1'b0) answer_valid |-> answer_last == (remaining == 5'd0));
  assert property (@(posedge clock) disable iff (reset !== 1'b0) answer_valid |-> !start_empty);

endmodule
