// Unit testbench of the reset synchronizer and the two-flop synchronizer
module pbuf_reset_sync_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int HALF_PERIOD = 500;

  logic clock = 1'b0;
  logic reset_n;
  logic reset;
  logic early_reset;
  logic [1:0] early_history;
  logic [3:0] data_in;
  logic [3:0] data_out;
  logic [3:0] history [2];

  int errors;
  int pulses;

  always #(HALF_PERIOD) clock = !clock;

  pbuf_reset_sync dut (
    .clock       (clock),
    .reset_n     (reset_n),
    .reset       (reset),
    .early_reset (early_reset)
  );

  pbuf_sync #(.WIDTH(4)) dut_sync (
    .clock    (clock),
    .data_in  (data_in),
    .data_out (data_out)
  );

  // Early reset: set by the pin without a clock edge
  always @(negedge reset_n) begin
    #1;
    if (early_reset !== 1'b1) begin
      $error("early reset not asserted at once by the pin");
      errors = errors + 1;
    end
  end

  // Reset follows the early reset two edges later, in both directions
  always @(posedge clock) begin
    #1;
    if (!$isunknown(early_history[1]) && reset !== early_history[1]) begin
      $error("reset %b, the early reset of two edges before was %b", reset, early_history[1]);
      errors = errors + 1;
    end
  end

  always @(posedge clock) begin
    early_history[1] <= early_history[0];
    early_history[0] <= early_reset;
  end

  // Synchronizer: data out two edges after data in
  always @(posedge clock) begin
    if (!$isunknown(history[1]) && data_out !== history[1]) begin
      $error("synchronizer gave %h, %h expected", data_out, history[1]);
      errors = errors + 1;
    end
    history[1] = history[0];
    history[0] = data_in;
    data_in <= 4'($urandom);
  end

  initial begin
    errors = 0;
    pulses = 0;
    history[0] = 'x;
    history[1] = 'x;
    early_history = 'x;
    reset_n = 1'b0;
    #(3 * HALF_PERIOD + 7);
    reset_n = 1'b1;
    repeat (6) @(posedge clock);

    for (int round = 0; round < 200; round++) begin
      int width;
      int offset;

      // Pin edges away from the clock edges, so that the expected edge count is defined
      do
        offset = $urandom_range(2 * HALF_PERIOD - 1);
      while (offset % HALF_PERIOD < 50 || offset % HALF_PERIOD > HALF_PERIOD - 50);
      width = ($urandom_range(2) == 0) ? 20 + $urandom_range(400) : 20 + $urandom_range(6000);
      if (width < 2 * HALF_PERIOD)
        pulses = pulses + 1;

      @(posedge clock);
      #(offset);
      reset_n = 1'b0;
      fork
        begin
          #(width);
          reset_n = 1'b1;
        end
        begin
          @(posedge clock);
          #1;
          if (reset !== 1'b0) begin
            $error("reset entered at the first edge after the pin fell");
            errors = errors + 1;
          end
          @(posedge clock);
          #1;
          if (reset !== 1'b1) begin
            $error("reset not entered at the second edge after the pin fell (%0d ps low)", width);
            errors = errors + 1;
          end
        end
      join
      wait (reset_n === 1'b1);

      repeat (5) @(posedge clock);
      #1;
      if (reset !== 1'b0) begin
        $error("reset still asserted five edges after the pin rose");
        errors = errors + 1;
      end
      repeat ($urandom_range(4)) @(posedge clock);
    end

    $display("pbuf_reset_sync_tb: 200 resets, %0d short pulses", pulses);
    if (errors == 0)
      $display("PASS pbuf_reset_sync_tb");
    else
      $display("FAIL pbuf_reset_sync_tb: %0d errors", errors);
    $finish;
  end

endmodule
