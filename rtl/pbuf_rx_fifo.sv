// Ingress FIFO of one channel: 32 words of 276 bits in six register files, written on the
// channel's forwarded clock by pbuf_rx_capture and read on core_clk with the head word shown
// ahead. The pointers cross as Gray codes. After a reset or flush the two sides meet in a
// handshake (ready to the write side, cleared back) before any word is written again.
module pbuf_rx_fifo (
  input  logic         rx_clock,
  input  logic         rx_rst_n,
  input  logic         core_rst_n,
  input  logic [255:0] rx_data,
  input  logic [15:0]  rx_frame,
  input  logic         core_clock,
  input  logic         reset,
  input  logic         flush,
  input  logic         core_ready,
  output logic         out_valid,
  output logic [271:0] out_word,
  input  logic         out_pop,
  output logic [5:0]   level,
  output logic         accepting
);

  logic write_enable;
  logic [4:0] write_address;
  logic [275:0] write_word;
  logic [5:0] write_pointer;
  logic cleared;
  logic [5:0] read_pointer;
  logic ready;
  logic [5:0] read_pointer_rx;
  logic ready_rx;
  logic [5:0] write_pointer_core;
  logic cleared_core;
  logic [5:0] write_count;
  logic [5:0] read_count;
  logic [5:0] read_count_next;
  logic [3:0] settle_count;
  logic settled;
  logic stop;
  logic head_available;
  logic next_available;
  logic pop;
  logic read_enable;
  logic [4:0] read_address;
  logic [275:0] read_word;

  // Write side
  pbuf_rx_capture u_capture (
    .clock         (rx_clock),
    .rx_rst_n      (rx_rst_n),
    .core_rst_n    (core_rst_n),
    .rx_data       (rx_data),
    .rx_frame      (rx_frame),
    .read_pointer  (read_pointer_rx),
    .reader_ready  (ready_rx),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_word    (write_word),
    .write_pointer (write_pointer),
    .cleared       (cleared)
  );

  // Storage
  for (genvar k = 0; k < 6; k++) begin : g_bank
    pbuf_rf_32x46 u_rf (
      .write_clock   (rx_clock),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_word[46 * k +: 46]),
      .read_clock    (core_clock),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_word[46 * k +: 46])
    );
  end

  // Crossings
  pbuf_sync #(.WIDTH(7)) u_to_rx (
    .clock    (rx_clock),
    .data_in  ({ready, read_pointer}),
    .data_out ({ready_rx, read_pointer_rx})
  );

  pbuf_sync #(.WIDTH(7)) u_to_core (
    .clock    (core_clock),
    .data_in  ({cleared, write_pointer}),
    .data_out ({cleared_core, write_pointer_core})
  );

  // Handshake with the write side. Until the write side has seen ready low it may still start
  // accepting and drop cleared, and that change needs a few more cycles to arrive here. So once
  // reset and flush are over, cleared is ignored for 15 core cycles, which covers three rx_fclk
  // cycles and three core cycles of synchronizer delay with margin.
  assign stop = reset | flush;
  assign settled = settle_count == 4'd15;

  always_ff @(posedge core_clock) begin
    if (stop || ready)
      settle_count <= '0;
    else if (!settled)
      settle_count <= settle_count + 4'd1;
  end

  always_ff @(posedge core_clock) begin
    if (stop)
      ready <= 1'b0;
    else if (settled && cleared_core && core_ready)
      ready <= 1'b1;
  end

  always_ff @(posedge core_clock) begin
    accepting <= ready && !stop && !cleared_core;
  end

  // Read side. The register file's output holds the head word; a pop reads the next word in the
  // same edge, so a word leaves in every cycle while the FIFO is not empty.
  always_comb begin
    for (int i = 0; i < 6; i++)
      write_count[i] = ^(write_pointer_core >> i);
  end

  assign read_count_next = read_count + 6'd1;
  assign head_available = read_count != write_count;
  assign next_available = read_count_next != write_count;
  assign pop = out_pop & out_valid;
  assign read_enable = ready & !stop & (pop ? next_available : !out_valid & head_available);
  assign read_address = pop ? read_count_next[4:0] : read_count[4:0];

  always_ff @(posedge core_clock) begin
    if (stop || !ready) begin
      read_count <= '0;
      read_pointer <= '0;
      out_valid <= 1'b0;
    end else begin
      if (pop) begin
        read_count <= read_count_next;
        read_pointer <= read_count_next ^ (read_count_next >> 1);
      end
      if (pop || !out_valid)
        out_valid <= read_enable;
    end
  end

  assign out_word = read_word[271:0];
  assign level = ready ? write_count - read_count : '0;

  spare_bits_zero: assert property (@(posedge core_clock) out_valid |-> read_word[275:272] == '0)
    else $error("pbuf_rx_fifo: spare bits of the head word are not zero");

endmodule
