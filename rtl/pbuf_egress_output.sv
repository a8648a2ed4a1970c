// Output queue and skid buffer of one egress
//
// The pins are driven by the output register, with a skid register behind it, so eg_ready only
// steers these two and their valid bits. Beats from the formatter go straight to them while the
// skid register is empty, and otherwise wait in a three-entry queue, which is as deep as the
// number of beats the decoder stage may have in flight.
module pbuf_egress_output
  import pbuf_pkg::*;
(
  input  logic               clock,
  input  logic               reset,

  input  logic               send_valid,
  input  logic [DATA_W-1:0]  send_data,
  input  logic [FRAME_W-1:0] send_frame,
  input  logic               send_np,
  output logic               credit_return,

  // Pins
  output logic               eg_valid,
  output logic [DATA_W-1:0]  eg_data,
  output logic [FRAME_W-1:0] eg_frame,
  input  logic               eg_ready,

  output logic               sent,
  output logic               np_sent,
  output logic               busy
);

  localparam int ENTRIES = 3;
  localparam int ENTRY_W = DATA_W + FRAME_W + 1;

  logic [ENTRY_W-1:0] queue [ENTRIES];
  logic [1:0] queue_count;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic from_queue;
  logic [ENTRY_W-1:0] queued;
  logic [ENTRY_W-1:0] entering;
  logic transfer;
  logic enqueue;

  logic skid_valid;
  logic [ENTRY_W-1:0] skid;
  logic eg_np;
  logic departed;
  logic departed_eop;
  logic departed_np;

  function automatic logic [1:0] after(input logic [1:0] index);
    return index == 2'(ENTRIES - 1) ? 2'd0 : index + 2'd1;
  endfunction

  // Into the skid pair while the skid register is empty, queue first
  assign from_queue = queue_count != 2'd0;
  assign transfer = !skid_valid && (from_queue || send_valid);
  assign enqueue = send_valid && (from_queue || skid_valid);
  always_comb begin
    queued = queue[0];
    for (int i = 1; i < ENTRIES; i++)
      if (queue_read == 2'(i))
        queued = queue[i];
  end

  assign entering = from_queue ? queued : {send_np, send_frame, send_data};
  assign credit_return = transfer;

  always_ff @(posedge clock) begin
    if (enqueue)
      queue[queue_write] <= {send_np, send_frame, send_data};
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_count <= queue_count + 2'(enqueue) - 2'(transfer && from_queue);
      if (enqueue)
        queue_write <= after(queue_write);
      if (transfer && from_queue)
        queue_read <= after(queue_read);
    end
  end

  // Skid pair
  always_ff @(posedge clock) begin
    if (reset) begin
      eg_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (transfer) begin
        eg_valid <= 1'b1;
        skid_valid <= eg_valid && !eg_ready;
      end else if (eg_ready) begin
        eg_valid <= skid_valid;
        skid_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (transfer && eg_valid && !eg_ready)
      skid <= entering;
    if (transfer && (!eg_valid || eg_ready))
      {eg_np, eg_data} <= {entering[ENTRY_W-1], entering[DATA_W-1:0]};
    else if (!transfer && eg_ready && skid_valid)
      {eg_np, eg_data} <= {skid[ENTRY_W-1], skid[DATA_W-1:0]};
  end

  // Frame bits are reset, so the pins are known from reset on
  always_ff @(posedge clock) begin
    if (reset)
      eg_frame <= '0;
    else if (transfer && (!eg_valid || eg_ready))
      eg_frame <= entering[DATA_W +: FRAME_W];
    else if (!transfer && eg_ready && skid_valid)
      eg_frame <= skid[DATA_W +: FRAME_W];
  end

  // Departures, a cycle late so that eg_ready stays on the skid pair
  always_ff @(posedge clock) begin
    if (reset)
      departed <= 1'b0;
    else
      departed <= eg_valid & eg_ready;
  end

  always_ff @(posedge clock) begin
    departed_eop <= eg_frame[EF_EOP];
    departed_np <= eg_np;
  end

  assign sent = departed && departed_eop;
  assign np_sent = departed && departed_eop && departed_np;
  assign busy = eg_valid | skid_valid | from_queue | departed;

  // Checks
  assert property (@(posedge clock) disable iff (reset) enqueue |-> queue_count < 2'(ENTRIES));

endmodule
