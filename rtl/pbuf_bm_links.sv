// Link RAM: one 16-bit entry per chunk, four to a row, with a two-entry queue of reads
//
// A read that meets the write of its row in one cycle waits for the next cycle, since the
// register file gives an undefined row then. Answers come two cycles after the read leaves the
// queue, in the order the reads arrived.
module pbuf_bm_links
  import pbuf_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic                          write_valid,
  input  logic [CHUNK_W-1:0]            write_chunk,
  input  logic [CHUNK_W-1:0]            write_next,
  input  logic                          write_poison,
  input  logic                          write_last,

  input  logic                          request_valid,
  input  logic [CHANNEL_W-1:0]          request_egress,
  input  logic [CHUNK_W-1:0]            request_chunk,
  input  logic                          granted,
  output logic                          room,

  output logic [NUM_CHANNELS-1:0]       answer_valid,
  output logic [CHUNK_W-1:0]            answer_next,
  output logic                          answer_poison,
  output logic                          answer_last
);

  localparam int ENTRY_POISON = 9;
  localparam int ENTRY_LAST = 10;

  logic request_head_valid;
  logic [CHANNEL_W-1:0] request_head_egress;
  logic [CHUNK_W-1:0] request_head_chunk;
  logic [6:0] write_row;
  logic [6:0] read_row;
  logic collide;
  logic issue;
  logic [15:0] write_entry;
  logic [63:0] write_mask;
  logic [63:0] row_data;
  logic issued;
  logic [CHANNEL_W-1:0] issued_egress;
  logic [1:0] issued_lane;
  logic [15:0] issued_entry;

  // Read queue
  pbuf_bm_small_fifo #(
    .WIDTH (CHANNEL_W + CHUNK_W)
  ) u_requests (
    .clock      (clock),
    .reset      (reset),
    .push       (request_valid),
    .push_data  ({request_egress, request_chunk}),
    .granted    (granted),
    .room       (room),
    .head_valid (request_head_valid),
    .head_data  ({request_head_egress, request_head_chunk}),
    .pop        (issue)
  );

  assign write_row = 7'(write_chunk >> 2);
  assign read_row = 7'(request_head_chunk >> 2);
  assign collide = write_valid && write_row == read_row;
  assign issue = request_head_valid && !collide;

  // RAM
  assign write_entry = 16'({write_last, write_poison, 9'(write_next)});
  assign write_mask = 64'(16'hFFFF) << (16 * write_chunk[1:0]);

  pbuf_rf_128x64 u_link_ram (
    .clock         (clock),
    .write_enable  (write_valid),
    .write_address (write_row),
    .write_mask    (write_mask),
    .write_data    ({4{write_entry}}),
    .read_enable   (issue),
    .read_address  (read_row),
    .read_data     (row_data)
  );

  // Answers
  always_ff @(posedge clock) begin
    if (reset)
      issued <= 1'b0;
    else
      issued <= issue;
  end

  always_ff @(posedge clock) begin
    issued_egress <= request_head_egress;
    issued_lane <= request_head_chunk[1:0];
  end

  assign issued_entry = row_data[16*issued_lane +: 16];

  always_ff @(posedge clock) begin
    if (reset)
      answer_valid <= '0;
    else
      answer_valid <= issued ? NUM_CHANNELS'(1) << issued_egress : '0;
  end

  always_ff @(posedge clock) begin
    answer_next <= issued_entry[CHUNK_W-1:0];
    answer_poison <= issued_entry[ENTRY_POISON];
    answer_last <= issued_entry[ENTRY_LAST];
  end

  read_meets_write: assert property (@(posedge clock) disable iff (reset !== 1'b0)
    !(issue && write_valid && read_row == write_row));

endmodule
