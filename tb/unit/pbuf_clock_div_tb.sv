// Unit testbench of the cfg_clk divider
module pbuf_clock_div_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int HALF_PERIOD = 333;

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;
  logic test_mode;
  logic cfg_clk;
  logic cfg_phase;
  logic cfg_phase_core;

  int errors;
  int cfg_edges;
  int checked_cycles;
  time last_core_edge;
  bit cfg_rose;
  int both_low_age;

  logic previous_cfg_phase;
  logic previous_cfg_clk;
  bit previous_valid;

  always #(HALF_PERIOD) core_clk = !core_clk;

  pbuf_clock_div dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .cfg_clk        (cfg_clk),
    .cfg_phase      (cfg_phase),
    .cfg_phase_core (cfg_phase_core)
  );

  always @(posedge core_clk)
    last_core_edge = $time;

  // In functional mode every cfg_clk edge must be a core_clk rising edge
  always @(cfg_clk) begin
    if (test_mode === 1'b0 && $time != last_core_edge) begin
      $error("cfg_clk changed at %0t, off a core_clk rising edge", $time);
      errors = errors + 1;
    end
    if (cfg_clk === 1'b1) begin
      cfg_edges = cfg_edges + 1;
      cfg_rose = 1'b1;
    end
  end

  // Mid-cycle checks: cfg_phase marks exactly the core cycles that end on a cfg_clk rising edge
  always @(negedge core_clk) begin
    if (!core_rst_n && !cfg_rst_n)
      both_low_age = 0;
    else
      both_low_age = both_low_age + 1;

    if (test_mode === 1'b0) begin
      if (cfg_phase !== cfg_phase_core) begin
        $error("cfg_phase %b and its core copy %b differ", cfg_phase, cfg_phase_core);
        errors = errors + 1;
      end

      if (previous_valid) begin
        if (cfg_rose && previous_cfg_phase !== 1'b1) begin
          $error("cfg_clk rose at the end of a cycle without cfg_phase");
          errors = errors + 1;
        end
        if (!cfg_rose && previous_cfg_phase === 1'b1 && both_low_age > 4) begin
          $error("cfg_phase was high in a cycle that did not end on a cfg_clk rising edge");
          errors = errors + 1;
        end
        if (both_low_age > 4 && cfg_clk === previous_cfg_clk) begin
          $error("cfg_clk did not toggle with only one reset asserted");
          errors = errors + 1;
        end
        if (both_low_age == 0 && $isunknown(cfg_clk)) begin
          $error("cfg_clk unknown while held");
          errors = errors + 1;
        end
        checked_cycles = checked_cycles + 1;
      end
      previous_valid = !$isunknown({cfg_clk, cfg_phase});
    end

    previous_cfg_phase = cfg_phase;
    previous_cfg_clk = cfg_clk;
    cfg_rose = 1'b0;
  end

  task automatic expect_held(input int cycles);
    int edges;
    repeat (4) @(negedge core_clk);
    edges = cfg_edges;
    repeat (cycles) @(negedge core_clk);
    if (cfg_edges != edges || cfg_clk !== 1'b0) begin
      $error("cfg_clk not held low while both resets are asserted");
      errors = errors + 1;
    end
  endtask

  task automatic expect_running(input int cycles);
    int edges;
    repeat (4) @(negedge core_clk);
    edges = cfg_edges;
    repeat (2 * cycles) @(negedge core_clk);
    if (cfg_edges - edges != cycles) begin
      $error("%0d cfg_clk edges in %0d core cycles", cfg_edges - edges, 2 * cycles);
      errors = errors + 1;
    end
  endtask

  initial begin
    errors = 0;
    cfg_edges = 0;
    checked_cycles = 0;
    cfg_rose = 1'b0;
    both_low_age = 0;
    previous_valid = 1'b0;
    test_mode = 1'b0;

    // Power-up
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    expect_held(10);

    // Either reset alone keeps cfg_clk running
    #($urandom_range(600) + 17);
    cfg_rst_n = 1'b1;
    expect_running(20);
    #($urandom_range(600) + 17);
    core_rst_n = 1'b1;
    expect_running(20);

    for (int round = 0; round < 20; round++) begin
      #($urandom_range(2000) + 17);
      case ($urandom_range(2))
        0: core_rst_n = 1'b0;
        1: cfg_rst_n = 1'b0;
        default: begin
          core_rst_n = 1'b0;
          #($urandom_range(1500) + 17);
          cfg_rst_n = 1'b0;
        end
      endcase

      if (!core_rst_n && !cfg_rst_n)
        expect_held(5 + $urandom_range(10));
      else
        expect_running(5 + $urandom_range(10));

      #($urandom_range(600) + 17);
      core_rst_n = 1'b1;
      #($urandom_range(600) + 17);
      cfg_rst_n = 1'b1;
      expect_running(10);
    end

    // Test mode: cfg_clk is core_clk
    @(negedge core_clk);
    test_mode = 1'b1;
    repeat (20) begin
      #(HALF_PERIOD / 2);
      if (cfg_clk !== core_clk) begin
        $error("cfg_clk %b differs from core_clk %b in test mode", cfg_clk, core_clk);
        errors = errors + 1;
      end
    end

    if (checked_cycles < 500) begin
      $error("only %0d cycles checked", checked_cycles);
      errors = errors + 1;
    end

    $display("pbuf_clock_div_tb: %0d cycles checked, %0d cfg_clk edges", checked_cycles, cfg_edges);
    if (errors == 0)
      $display("PASS pbuf_clock_div_tb");
    else
      $display("FAIL pbuf_clock_div_tb: %0d errors", errors);
    $finish;
  end

endmodule
