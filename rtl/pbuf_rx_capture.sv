// Write side of an ingress FIFO on the channel's forwarded clock. Every beat is registered in
// plain capture flops at the pins, and a valid beat is written at the write pointer while the
// channel accepts and the FIFO is not full by this side's view of the read pointer. A beat
// dropped on a full FIFO sets lost in the next word written.
module pbuf_rx_capture
  import pbuf_pkg::*;
(
  input  logic         clock,
  input  logic         rx_rst_n,
  input  logic         core_rst_n,
  input  logic [255:0] rx_data,
  input  logic [15:0]  rx_frame,
  input  logic [5:0]   read_pointer,
  input  logic         reader_ready,
  output logic         write_enable,
  output logic [4:0]   write_address,
  output logic [275:0] write_word,
  output logic [5:0]   write_pointer,
  output logic         cleared
);

  logic channel_reset_n;
  logic reset;
  logic [255:0] capture_data;
  logic [15:0] capture_frame;
  logic [5:0] write_count;
  logic [5:0] read_count;
  logic full;
  logic accepting;
  logic lost;

  // Channel reset, also taken by a core reset
  assign channel_reset_n = rx_rst_n & core_rst_n;

  /* verilator lint_off PINCONNECTEMPTY */
  pbuf_reset_sync u_reset_sync (
    .clock       (clock),
    .reset_n     (channel_reset_n),
    .reset       (reset),
    .early_reset ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Capture flops, no reset or enable in front of them
  always_ff @(posedge clock) begin
    capture_data <= rx_data;
    capture_frame <= rx_frame;
  end

  // Full by the synchronized read pointer
  always_comb begin
    for (int i = 0; i < 6; i++)
      read_count[i] = ^(read_pointer >> i);
  end

  assign full = (write_count ^ read_count) == 6'b100000;
  assign write_enable = accepting & capture_frame[IF_VALID] & !full;
  assign write_address = write_count[4:0];

  // The pointer is zeroed only while the core side is seen not ready, which it is from the
  // start of its flush on, so a zeroed pointer never reaches a read side that still pops.
  // cleared tells the core side that the pointer has been zero for a cycle and nothing is
  // accepted. It stays up through this side's own reset, so a reset that outlasts the flush
  // holds acceptance back without a second handshake.
  always_ff @(posedge clock) begin
    if (!reader_ready) begin
      write_count <= '0;
      write_pointer <= '0;
    end else if (write_enable) begin
      write_count <= write_count + 6'd1;
      write_pointer <= (write_count + 6'd1) ^ ((write_count + 6'd1) >> 1);
    end
    cleared <= (!reader_ready || (reset && !accepting)) && write_count == '0;
  end

  // Accept once out of reset and after a full ready handshake with the core side
  always_ff @(posedge clock) begin
    accepting <= !reset && reader_ready && (accepting || cleared);
  end

  always_ff @(posedge clock) begin
    if (reset || !reader_ready)
      lost <= 1'b0;
    else if (accepting && capture_frame[IF_VALID] && full)
      lost <= 1'b1;
    else if (write_enable)
      lost <= 1'b0;
  end

  // FIFO word
  assign write_word = {
    4'b0000,
    lost,
    capture_frame[IF_ABORT],
    capture_frame[IF_EOP],
    capture_frame[IF_SOP],
    capture_frame[IF_PAR +: 4],
    capture_frame[IF_USER +: 3],
    capture_frame[IF_DEST +: 2],
    capture_frame[IF_END_DW +: 3],
    capture_data
  };

endmodule
