// Divides core_clk by two for cfg_clk and marks the core cycles that end on a cfg_clk rising
// edge. The divider stops, with cfg_clk low, only while both reset pins are asserted, so either
// reset alone leaves cfg_clk running. In test mode cfg_clk is core_clk.
module pbuf_clock_div (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_phase,
  output logic cfg_phase_core
);

  logic [1:0] resets_released;
  logic hold;
  logic divided_clock;
  logic buffered_clock;

  // Reset pins into core_clk
  pbuf_sync #(.WIDTH(2)) u_reset_sync (
    .clock    (core_clk),
    .data_in  ({core_rst_n, cfg_rst_n}),
    .data_out (resets_released)
  );

  assign hold = resets_released == 2'b00;

  // Phase flops on the balanced core tree
  always_ff @(posedge core_clk) begin
    cfg_phase_core <= hold | !cfg_phase_core;
    cfg_phase <= hold | !cfg_phase_core;
  end

  // The divider flop takes its clock from an early tap of the core tree, so that cfg_clk
  // lands on the core mean arrival. It follows the phase flop, which keeps all three in step.
  // It is a kit cell because it always holds the complement of cfg_phase, and synthesis would
  // otherwise drive cfg_clk from the cfg_phase flop on the balanced tree.
  DFFHQNx1_ASAP7_75t_R u_divider (
    .CLK (core_clk),
    .D   (hold | !cfg_phase_core),
    .QN  (divided_clock)
  );

  // The buffer output is the fixed pin on which the constraints define cfg_clk. The test
  // multiplexer is an AND-OR cell because the kit has no multiplexer cell.
  BUFx4_ASAP7_75t_R u_cfg_clock_root (
    .A (divided_clock),
    .Y (buffered_clock)
  );

  AO22x2_ASAP7_75t_R u_cfg_clock_test_mux (
    .A1 (buffered_clock),
    .A2 (!test_mode),
    .B1 (core_clk),
    .B2 (test_mode),
    .Y  (cfg_clk)
  );

endmodule
