// Ready arbiter unit test: the arbiter and a faulty copy under the same traffic
module pbuf_bm_ready_arbiter_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam int LANES = 2;
  localparam int PHASE_CYCLES = 4000;
  // Rotating priority serves a waiting sender before any other sender gets a second turn
  localparam int WAIT_LIMIT = 2 * PORTS;

  logic clock = 1'b0;
  logic reset;

  always #500 clock = !clock;

  int cycle;
  int errors [LANES];
  int waiting_choices;
  int open_choices;
  string first_fault;

  // Traffic of the running phase, the same for both lanes
  int start_percent [PORTS];
  int allow_percent;
  int phase_items;

  task automatic fail(input int lane, input string message);
    errors[lane]++;
    if (lane == 0 && errors[lane] <= 20)
      $error("cycle %0d: %s", cycle, message);
    if (lane == 1 && errors[lane] == 1)
      first_fault = $sformatf("cycle %0d: %s", cycle, message);
  endtask

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  always @(posedge clock)
    cycle++;

  // Lane 0 holds the arbiter, which must keep every rule; lane 1 a copy with a fault from
  // tests/cases/arbiter_fault, which the rules must catch
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [PORTS-1:0] valid;
    logic allow;
    logic [PORTS-1:0] ready;

    if (lane == 0) begin : g_arbiter
      pbuf_bm_ready_arbiter #(
        .PORTS (PORTS)
      ) dut (
        .clock (clock),
        .reset (reset),
        .valid (valid),
        .allow (allow),
        .ready (ready)
      );
    end else begin : g_fault
      pbuf_bm_ready_arbiter_unfair #(
        .PORTS (PORTS)
      ) dut (
        .clock (clock),
        .reset (reset),
        .valid (valid),
        .allow (allow),
        .ready (ready)
      );
    end

    // Rules, checked on the ready of each cycle against the cycle in which it was chosen. Ready is
    // chosen from the valid bits seen a cycle earlier still. A sender that holds an item and has
    // had no ready since goes first, and one that has just had a ready is tried only when nobody
    // is left waiting.
    logic [PORTS-1:0] valid_1;
    logic [PORTS-1:0] valid_2;
    logic [PORTS-1:0] ready_1;
    logic [PORTS-1:0] ready_2;
    logic allow_1;
    int known_cycles;

    always @(posedge clock) begin
      logic [PORTS-1:0] seen;
      logic [PORTS-1:0] waiting;
      if (reset) begin
        known_cycles = 0;
      end else if (known_cycles >= 2) begin
        seen = valid_2;
        waiting = valid_2 & ~ready_2 & ~ready_1;
        if ($isunknown(ready)) begin
          fail(lane, "ready is unknown");
        end else begin
          if (!$onehot0(ready))
            fail(lane, $sformatf("ready %b to more than one sender", ready));
          if (!allow_1 && ready != '0)
            fail(lane, $sformatf("ready %b chosen in a cycle without allow", ready));
          if ((ready & ~seen) != '0)
            fail(lane, $sformatf("ready %b to a sender whose valid was not seen (%b)", ready, seen));
          if (allow_1 && waiting != '0) begin
            if (lane == 0)
              waiting_choices++;
            if ((ready & waiting) == '0)
              fail(lane, $sformatf("ready %b while sender(s) %b held items with no ready since", ready,
                                   waiting));
          end else if (allow_1 && seen != '0) begin
            if (lane == 0)
              open_choices++;
            if (ready == '0)
              fail(lane, $sformatf("no ready while sender(s) %b had items and nobody was waiting", seen));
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
    int moved [PORTS];
    int waited [PORTS];
    int phase_seen;

    always @(posedge clock) begin
      if (phase_seen != phase_items) begin
        phase_seen = phase_items;
        for (int k = 0; k < PORTS; k++)
          items[k] = start_percent[k] > 0 ? PHASE_CYCLES : 0;
      end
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
              fail(lane, $sformatf("sender %0d held its item for %0d allowed cycles", k, waited[k]));
          end else begin
            valid[k] <= items[k] > 0 && chance(start_percent[k]);
          end
        end
        allow <= chance(allow_percent);
      end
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
    phase_items++;
    moved_at_start = g_lane[0].moved;
    repeat (PHASE_CYCLES) @(posedge clock);
    $display("%s: items moved %0d %0d %0d %0d", name, g_lane[0].moved[0] - moved_at_start[0],
             g_lane[0].moved[1] - moved_at_start[1], g_lane[0].moved[2] - moved_at_start[2],
             g_lane[0].moved[3] - moved_at_start[3]);
  endtask

  initial begin
    int lone;
    reset = 1'b1;
    repeat (4) @(posedge clock);
    reset <= 1'b0;

    // A lone sender moves one item a cycle
    lone = g_lane[0].moved[2];
    run_phase("lone sender", 100, 0, 0, 100, 0);
    if (g_lane[0].moved[2] - lone < PHASE_CYCLES - 10)
      fail(0, $sformatf("a lone sender moved %0d items in %0d cycles", g_lane[0].moved[2] - lone, PHASE_CYCLES));

    run_phase("all busy", 100, 100, 100, 100, 100);
    run_phase("three busy", 100, 100, 100, 0, 100);
    run_phase("random gaps", 100, 60, 80, 40, 70);
    run_phase("allow pausing", 70, 90, 100, 50, 80);
    run_phase("sparse", 85, 20, 30, 10, 25);

    // Reset in mid-traffic, then traffic from the first cycle after it
    reset <= 1'b1;
    repeat (3) @(posedge clock);
    if (g_lane[0].ready !== '0)
      fail(0, $sformatf("ready %b in reset", g_lane[0].ready));
    reset <= 1'b0;
    run_phase("after reset", 90, 100, 70, 100, 60);

    $display("%0d cycles: %0d choices with a sender waiting, %0d with items and nobody waiting", cycle,
             waiting_choices, open_choices);
    if (waiting_choices < 1000 || open_choices < 1000)
      fail(0, "too few choices of either kind");
    if (errors[1] == 0)
      fail(0, "the rules did not catch the faulty arbiter of tests/cases/arbiter_fault");
    else
      $display("faulty arbiter caught %0d times, first at %s", errors[1], first_fault);
    if (errors[0] == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors[0]);
    end
    $finish;
  end

endmodule
