// Chunk chain walk of one egress
//
// Each TLP's chain is followed through the link RAM. Within a TLP the reads go one at a time, since
// the next chunk is only known from the answer, but the next TLP starts as soon as the last read of
// the one before has been sent, so several reads can be in flight. Every read claims its item entry
// when it is sent, because answers cannot be held back, and the answers, which come in request
// order, fill those entries in turn. Items leave in TLP order for the read issue.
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

  localparam int ITEMS = 4;
  localparam int INDEX_W = $clog2(ITEMS);

  // TLP with reads left to send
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

  logic room;
  logic resolved;
  logic launch_first;
  logic launch_next;
  logic launch;
  logic launch_last;
  logic [CHUNK_W-1:0] launch_chunk;
  logic start_empty;
  logic allocate;

  // Request register and its spare
  logic hold;
  logic spare_valid;
  logic [CHUNK_W-1:0] spare_chunk;

  // Reads in flight, as the item entries that their answers fill
  logic [2:0] outstanding;
  logic [INDEX_W-1:0] flight_index [ITEMS];
  logic [INDEX_W-1:0] flight_write;
  logic [INDEX_W-1:0] flight_read;
  logic [INDEX_W-1:0] answer_index;

  // Item entries
  logic [2:0] item_count;
  logic [INDEX_W-1:0] item_write;
  logic [INDEX_W-1:0] item_read;
  logic [ITEMS-1:0] entry_complete;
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

  // Room is judged without this cycle's take, which keeps the read issue's decision out of the
  // path to the link read. A waiting TLP's read is the newest in flight, so its answer is the one
  // that leaves no other read outstanding.
  assign room = item_count < 3'(ITEMS);
  assign resolved = waiting && answer_valid && outstanding == 3'd1;

  // Next read: the first chunk of a new TLP, or the next chunk of the current one
  assign launch_first = !active && walk_valid && walk_chunks != 5'd0 && room && !spare_valid;
  assign launch_next = active && (!waiting || resolved) && room && !spare_valid;
  assign launch = launch_first | launch_next;
  assign launch_last = active ? remaining == 5'd1 : walk_chunks == 5'd1;

  always_comb begin
    if (!active)
      launch_chunk = walk_first;
    else if (waiting)
      launch_chunk = answer_next;
    else
      launch_chunk = next_chunk;
  end

  // A TLP without payload goes straight to a complete item
  assign start_empty = !active && walk_valid && walk_chunks == 5'd0 && room;
  assign walk_take = launch_first | start_empty;
  assign allocate = launch | start_empty;

  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (launch) begin
        active <= !launch_last;
        waiting <= !launch_last;
      end else if (resolved) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (launch_first) begin
      remaining <= walk_chunks - 5'd1;
      tlp_drop <= walk_drop;
      tlp_src <= walk_src;
      tlp_class <= walk_class;
      tlp_charge <= walk_chunks;
    end else if (launch_next) begin
      remaining <= remaining - 5'd1;
    end
    if (answer_valid)
      next_chunk <= answer_next;
  end

  // Link request register with a spare behind it, so that a read can be sent while the one
  // before still waits for its ready
  assign hold = lrd_valid && !lrd_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      lrd_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      lrd_valid <= hold | spare_valid | launch;
      spare_valid <= hold & (spare_valid | launch);
    end
  end

  always_ff @(posedge clock) begin
    if (!hold)
      lrd_chunk <= spare_valid ? spare_chunk : launch_chunk;
    if (!spare_valid)
      spare_chunk <= launch_chunk;
  end

  // Reads in flight
  always_ff @(posedge clock) begin
    if (reset) begin
      outstanding <= '0;
      flight_write <= '0;
      flight_read <= '0;
    end else begin
      outstanding <= outstanding + 3'(launch) - 3'(answer_valid);
      flight_write <= flight_write + INDEX_W'(launch);
      flight_read <= flight_read + INDEX_W'(answer_valid);
    end
  end

  always_ff @(posedge clock) begin
    if (launch)
      flight_index[flight_write] <= item_write;
  end

  assign answer_index = flight_index[flight_read];

  // Item entries: claimed in walk order, completed by their answers
  always_ff @(posedge clock) begin
    if (allocate) begin
      entry_chunk[item_write] <= launch_chunk;
      entry_has_chunk[item_write] <= launch;
      entry_last[item_write] <= start_empty || launch_last;
      entry_drop[item_write] <= launch_next ? tlp_drop : launch_first && walk_drop;
      entry_src[item_write] <= launch_next ? tlp_src : walk_src;
      entry_class[item_write] <= launch_next ? tlp_class : walk_class;
      entry_charge[item_write] <= launch_next ? tlp_charge : launch_first ? walk_chunks : 5'd0;
    end
    if (answer_valid)
      entry_poison[answer_index] <= answer_poison;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_complete <= '0;
    end else begin
      if (allocate)
        entry_complete[item_write] <= start_empty;
      if (answer_valid)
        entry_complete[answer_index] <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      item_count <= '0;
      item_write <= '0;
      item_read <= '0;
    end else begin
      item_count <= item_count + 3'(allocate) - 3'(item_take);
      item_write <= item_write + INDEX_W'(allocate);
      item_read <= item_read + INDEX_W'(item_take);
    end
  end

  assign item_valid = item_count != 3'd0 && entry_complete[item_read];
  assign item_chunk = entry_chunk[item_read];
  assign item_has_chunk = entry_has_chunk[item_read];
  assign item_poison = entry_poison[item_read];
  assign item_last = entry_last[item_read];
  assign item_drop = entry_drop[item_read];
  assign item_src = entry_src[item_read];
  assign item_class = entry_class[item_read];
  assign item_charge = entry_charge[item_read];

  assign busy = active | (item_count != 3'd0);

  // Checks
  assert property (@(posedge clock) disable iff (reset !== 1'b0) lrd_resp_valid |-> outstanding != 3'd0);
  assert property (@(posedge clock) disable iff (reset !== 1'b0) answer_valid |-> answer_last == entry_last[answer_index]);
  assert property (@(posedge clock) disable iff (reset !== 1'b0) answer_valid |-> !entry_complete[answer_index]);
  assert property (@(posedge clock) disable iff (reset !== 1'b0) allocate |-> item_count < 3'(ITEMS));
  assert property (@(posedge clock) disable iff (reset !== 1'b0) outstanding <= item_count);

endmodule
