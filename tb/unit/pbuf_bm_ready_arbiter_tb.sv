// Unit testbench of the buffer manager's ready arbiter, against the rules of its operation. Ready
// for a cycle is chosen in the cycle before, from the valid bits seen a cycle earlier still. A
// sender that holds an item and has had no ready since its valid was seen goes first, and a sender
// that has just had a ready is tried only when nobody is left waiting.
module pbuf_bm_ready_arbiter_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam int PHASE_CYCLES = 4000;
  // Rotating priority serves a waiting sender before any other sender gets a second turn
  localparam int WAIT_LIMIT = 2 * PORTS;

  logic clock = 1'b0;
  logic reset;
  logic [PORTS-1:0] valid;
  logic allow;
  logic [PORTS-1:0] ready;

  always #500 clock = !clock;

  pbuf_bm_ready_arbiter #(
    .PORTS (PORTS)
  ) dut (
    .clock (clock),
    .reset (reset),
    .valid (valid),
    .allow (allow),
    .ready (ready)
  );

  int cycle;
  int errors;
  int waiting_choices;
  int open_choices;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $error("cycle %0d: %s", cycle, message);
  endtask

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // Rules, checked on the ready of each cycle against the cycle in which it was chosen
  logic [PORTS-1:0] valid_1;
  logic [PORTS-1:0] valid_2;
  logic [PORTS-1:0] ready_1;
  logic [PORTS-1:0] ready_2;
  logic allow_1;
  int known_cycles;

  always @(posedge clock) begin
    logic [PORTS-1:0] seen;
    logic [PORTS-1:0] waiting;
    cycle++;
    if (reset) begin
      known_cycles = 0;
    end else if (known_cycles >= 2) begin
      seen = valid_2;
      waiting = valid_2 & ~ready_2 & ~ready_1;
      if ($isunknown(ready)) begin
        fail("ready is unknown");
      end else begin
        if (!$onehot0(ready))
          fail($sformatf("ready %b to more than one sender", ready));
        if (!allow_1 && ready != '0)
          fail($sformatf("ready %b chosen in a cycle without allow", ready));
        if ((ready & ~seen) != '0)
          fail($sformatf("ready %b to a sender whose valid was not seen (%b)", ready, seen));
        if (allow_1 && waiting != '0) begin
          waiting_choices++;
          if ((ready & waiting) == '0)
            fail($sformatf("ready %b while sender(s) %b held items with no ready since", ready, waiting));
        end else if (allow_1 && seen != '0) begin
          open_choices++;
          if (ready == '0)
            fail($sformatf("no ready while sender(s) %b had items and nobody was waiting", seen));
        end
      end
    end
    known_cycles++;
    valid_2 = valid_1;
    valid_1 = valid;
    ready_2 = ready_1;
    ready_1 = ready;
    allow_1 = allow;
  end

  // Senders hold an item until it moves, and may offer the next one at once
  int items [PORTS];
  int start_percent [PORTS];
  int allow_percent;
  int moved [PORTS];
  int waited [PORTS];

  always @(posedge clock) begin
    if (reset) begin
      valid <= '0;
      allow <= 1'b0;
      for (int k = 0; k < PORTS; k++)
        waited[k] = 0;
    end else begin
      for (int k = 0; k < PORTS; k++) begin
        if (valid[k] && ready[k]) begin
          moved[k]++;
          items[k]--;
          waited[k] = 0;
          valid[k] <= items[k] > 0 && chance(start_percent[k]);
        end else if (valid[k]) begin
          if (allow)
            waited[k]++;
          if (waited[k] == WAIT_LIMIT + 1)
            fail($sformatf("sender %0d held its item for %0d allowed cycles", k, waited[k]));
        end else begin
          valid[k] <= items[k] > 0 && chance(start_percent[k]);
        end
      end
      allow <= chance(allow_percent);
    end
  end

  task automatic run_phase(input string name, input int allow_rate, input int rate0, input int rate1,
                           input int rate2, input int rate3);
    int moved_at_start [PORTS];
    allow_percent = allow_rate;
    start_percent[0] = rate0;
    start_percent[1] = rate1;
    start_percent[2] = rate2;
    start_percent[3] = rate3;
    for (int k = 0; k < PORTS; k++) begin
      items[k] = start_percent[k] > 0 ? PHASE_CYCLES : 0;
      moved_at_start[k] = moved[k];
    end
    repeat (PHASE_CYCLES) @(posedge clock);
    $display("%s: items moved %0d %0d %0d %0d", name, moved[0] - moved_at_start[0], moved[1] - moved_at_start[1],
             moved[2] - moved_at_start[2], moved[3] - moved_at_start[3]);
  endtask

  initial begin
    int lone;
    reset = 1'b1;
    repeat (4) @(posedge clock);
    reset <= 1'b0;

    // A lone sender moves one item a cycle
    lone = moved[2];
    run_phase("lone sender", 100, 0, 0, 100, 0);
    if (moved[2] - lone < PHASE_CYCLES - 10)
      fail($sformatf("a lone sender moved %0d items in %0d cycles", moved[2] - lone, PHASE_CYCLES));

    run_phase("all busy", 100, 100, 100, 100, 100);
    run_phase("three busy", 100, 100, 100, 0, 100);
    run_phase("random gaps", 100, 60, 80, 40, 70);
    run_phase("allow pausing", 70, 90, 100, 50, 80);
    run_phase("sparse", 85, 20, 30, 10, 25);

    // Reset in mid-traffic, then traffic from the first cycle after it
    reset <= 1'b1;
    repeat (3) @(posedge clock);
    if (ready !== '0)
      fail($sformatf("ready %b in reset", ready));
    reset <= 1'b0;
    run_phase("after reset", 90, 100, 70, 100, 60);

    $display("%0d cycles: %0d choices with a sender waiting, %0d with items and nobody waiting", cycle,
             waiting_choices, open_choices);
    if (waiting_choices < 1000 || open_choices < 1000)
      fail("too few choices of either kind");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
