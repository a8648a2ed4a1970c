// Output register and skid buffer of one egress
//
// The pins are driven by the output register, with a skid register behind it, so eg_ready only
// steers these two and their valid bits. The formatter may pass a beat whenever the skid register
// is empty, a registered state, so the one beat that is passed in a cycle in which the pins do not
// take the output register lands in the skid register, and the formatter holds from then on.
module pbuf_egress_output
  import pbuf_pkg::*;
(
  input  logic               clock,
  input  logic               reset,

  input  logic               send_valid,
  input  logic [DATA_W-1:0]  send_data,
  input  logic [FRAME_W-1:0] send_frame,
  input  logic               send_np,
  output logic               send_ready,

  // Pins
  output logic               eg_valid,
  output logic [DATA_W-1:0]  eg_data,
  output logic [FRAME_W-1:0] eg_frame,
  input  logic               eg_ready,

  output logic               sent,
  output logic               np_sent,
  output logic               busy
);

  logic skid_valid;
  logic [DATA_W-1:0] skid_data;
  logic [FRAME_W-1:0] skid_frame;
  logic skid_np;
  logic transfer;
  logic output_load;
  logic eg_np;
  logic departed;
  logic departed_eop;
  logic departed_np;

  assign send_ready = !skid_valid;
  assign transfer = send_valid && !skid_valid;
  assign output_load = (!eg_valid || eg_ready) && (skid_valid || transfer);

  always_ff @(posedge clock) begin
    if (reset) begin
      eg_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!eg_valid || eg_ready)
        eg_valid <= skid_valid || transfer;
      if (skid_valid)
        skid_valid <= !eg_ready;
      else
        skid_valid <= transfer && eg_valid && !eg_ready;
    end
  end

  // The skid register follows the formatter while it is empty, which keeps eg_ready off its enable
  always_ff @(posedge clock) begin
    if (!skid_valid) begin
      skid_data <= send_data;
      skid_frame <= send_frame;
      skid_np <= send_np;
    end
  end

  always_ff @(posedge clock) begin
    if (output_load) begin
      eg_data <= skid_valid ? skid_data : send_data;
      eg_np <= skid_valid ? skid_np : send_np;
    end
  end

  // Frame bits are reset, so the pins are known from reset on
  always_ff @(posedge clock) begin
    if (reset)
      eg_frame <= '0;
    else if (output_load)
      eg_frame <= skid_valid ? skid_frame : send_frame;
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
  assign busy = eg_valid | skid_valid | departed;

  // Checks
  assert property (@(posedge clock) disable iff (reset !== 1'b0) skid_valid |-> eg_valid);

endmodule
