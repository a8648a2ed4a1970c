// Reset synchronizer
module pbuf_reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset,
  output logic early_reset
);

  logic [1:0] release_stage;
  logic assert_stage;

  // The pin clears the first two flops at once, so a reset pulse shorter than a cycle is
  // still seen. The two plain flops behind them give both edges of the output a timed path.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  always_ff @(posedge clock) begin
    assert_stage <= !release_stage[1];
    reset <= assert_stage;
  end

  // Asserted by the pin without a clock edge and released two edges ahead of reset. It may only
  // mask outputs at the ports, since its assertion has no timed path into any flop.
  assign early_reset = !release_stage[1];

endmodule
