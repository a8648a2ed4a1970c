// Scan flush of a stitched netlist, with each chain's length and inversion traced from it
`timescale 1ns/1ps
module scan_flush_tb;
  import scan_chains_pkg::*;

  localparam real HALF_PERIOD = 2.5;

  `include "pbuf_gate_ports.svh"

  nanded_pbuf dut (.*);

  bit   stream [CHAINS][CYCLES];
  int   first_mismatch [CHAINS];
  int   mismatches [CHAINS];
  logic seen;
  logic expected;
  int   failed;

  // Pattern
  // Runs of 0011 alone would pass a chain two flops off with its inversion wrong, or four flops
  // off; marker bits flipped at ever wider gaps make every shift of the stream differ.
  function automatic bit pattern_bit(int position);
    int marker;
    int gap;
    marker = 5;
    gap = 7;
    while (marker < position) begin
      marker += gap;
      gap++;
    end
    return ((position >> 1) & 1) ^ (marker == position);
  endfunction

  // Each chain takes the pattern at its own phase, so that a chain fed from another one differs.
  initial begin
    for (int k = 0; k < CHAINS; k++)
      for (int t = 0; t < CYCLES; t++)
        stream[k][t] = pattern_bit(t + 53 * k);
  end

  // Shift mode
  initial begin
    drive_idle();
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx0_rst_n = 1'b0;
    rx1_rst_n = 1'b0;
    rx2_rst_n = 1'b0;
    rx3_rst_n = 1'b0;
    core_clk = 1'b0;
    rx_fclk0 = 1'b0;
    rx_fclk1 = 1'b0;
    rx_fclk2 = 1'b0;
    rx_fclk3 = 1'b0;
    for (int k = 0; k < CHAINS; k++) begin
      first_mismatch[k] = -1;
      mismatches[k] = 0;
    end

    // Shift, comparing each scan_out before the edge
    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = stream[k][t];
      #(HALF_PERIOD);

      for (int k = 0; k < CHAINS; k++) begin
        if (t < LENGTH[k])
          continue;
        seen = scan_out[k];
        expected = stream[k][t - LENGTH[k]] ^ INVERTED[k];
        if (seen !== expected) begin
          if (first_mismatch[k] < 0) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", k, t, seen, expected);
            first_mismatch[k] = t;
          end
          mismatches[k]++;
        end
      end

      core_clk = 1'b1;
      rx_fclk0 = 1'b1;
      rx_fclk1 = 1'b1;
      rx_fclk2 = 1'b1;
      rx_fclk3 = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      rx_fclk0 = 1'b0;
      rx_fclk1 = 1'b0;
      rx_fclk2 = 1'b0;
      rx_fclk3 = 1'b0;
    end

    // Report
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0) begin
        $display("CHAIN %0d LENGTH %0d INVERTED %0d PASS", k, LENGTH[k], INVERTED[k]);
      end else begin
        $display("CHAIN %0d LENGTH %0d INVERTED %0d FAIL %0d mismatches, first at cycle %0d",
                 k, LENGTH[k], INVERTED[k], mismatches[k], first_mismatch[k]);
        failed++;
      end
    end
    if (failed != 0)
      $error("SCAN FLUSH FAIL: %0d chains", failed);
    else
      $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
