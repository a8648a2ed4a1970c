// Unit testbench of the clock gate
module pbuf_clock_gate_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int HALF_PERIOD = 500;

  logic clock = 1'b0;
  logic enable;
  logic test_enable;
  logic gated_clock;

  int errors;
  int pulses;
  int gated_edges;
  time clock_rise;
  time clock_fall;
  bit expect_pulse;

  always #(HALF_PERIOD) clock = !clock;

  pbuf_clock_gate dut (
    .clock       (clock),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // The enables change at any time, also while the clock is high
  always begin
    #($urandom_range(1400) + 1);
    if ($time % HALF_PERIOD != 0)
      enable = 1'($urandom);
  end

  always begin
    #($urandom_range(9000) + 1);
    if ($time % HALF_PERIOD != 0)
      test_enable = ($urandom_range(3) == 0);
  end

  // A pulse follows the enables as they stand at the rising edge and spans the whole high phase
  always @(posedge clock) begin
    clock_rise = $time;
    expect_pulse = enable | test_enable;
  end

  always @(negedge clock) begin
    clock_fall = $time;
    if (gated_clock !== 1'b0) begin
      $error("gated clock %b after the clock fell", gated_clock);
      errors = errors + 1;
    end
  end

  always @(gated_clock) begin
    if (gated_clock === 1'b1) begin
      gated_edges = gated_edges + 1;
      if ($time != clock_rise || !expect_pulse) begin
        $error("gated clock rose at %0t, not on an enabled clock edge", $time);
        errors = errors + 1;
      end
    end else if (gated_clock === 1'b0 && $time != clock_fall) begin
      $error("gated clock fell at %0t, inside the high phase", $time);
      errors = errors + 1;
    end
  end

  always @(negedge clock) begin
    if (expect_pulse)
      pulses = pulses + 1;
  end

  initial begin
    errors = 0;
    pulses = 0;
    gated_edges = 0;
    expect_pulse = 1'b0;
    enable = 1'b0;
    test_enable = 1'b0;
    repeat (3000) @(posedge clock);
    @(negedge clock);
    #1;

    if (gated_edges != pulses) begin
      $error("%0d gated clock pulses, %0d expected", gated_edges, pulses);
      errors = errors + 1;
    end

    $display("pbuf_clock_gate_tb: %0d pulses in 3000 cycles", gated_edges);
    if (errors == 0)
      $display("PASS pbuf_clock_gate_tb");
    else
      $display("FAIL pbuf_clock_gate_tb: %0d errors", errors);
    $finish;
  end

endmodule
