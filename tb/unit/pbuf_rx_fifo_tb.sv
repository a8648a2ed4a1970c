// Unit testbench of the ingress FIFO
module pbuf_rx_fifo_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int PHASES = 36;
  localparam logic [7:0] MARK_EXPECTED = 8'hA5;
  localparam logic [7:0] MARK_IGNORED = 8'h5A;

  typedef struct {
    int epoch;
    int sequence_number;
    logic [271:0] word;
  } beat_t;

  logic rx_clock = 1'b0;
  logic core_clock = 1'b0;
  int rx_half_period;
  int core_half_period = 333;

  logic rx_rst_n;
  logic core_rst_n;
  logic [255:0] rx_data;
  logic [15:0] rx_frame;
  logic reset;
  logic channel_reset;
  logic flush;
  logic core_ready;
  logic out_valid;
  logic [271:0] out_word;
  logic out_pop;
  logic [5:0] level;
  logic accepting;

  logic extra_flush;
  int valid_percent;
  int pop_percent;
  int epoch;
  int sequence_number;
  bit send_first;
  bit link_up;
  int ignored_window;
  beat_t expected[$];
  int errors;
  int delivered;
  int lost_words;
  int ignored_sent;
  int resets_done;
  int longest_wait;
  int delivered_at_lost;

  always #(rx_half_period) rx_clock = !rx_clock;
  always #(core_half_period) core_clock = !core_clock;

  // Core side of the channel, as the ingress drives it
  pbuf_reset_sync u_core_reset (
    .clock   (core_clock),
    .reset_n (core_rst_n),
    .reset   (reset)
  );

  pbuf_reset_sync u_channel_reset (
    .clock   (core_clock),
    .reset_n (rx_rst_n & core_rst_n),
    .reset   (channel_reset)
  );

  always_ff @(posedge core_clock) begin
    flush <= reset | channel_reset | extra_flush;
    core_ready <= !flush && !(reset | channel_reset | extra_flush);
  end

  pbuf_rx_fifo dut (
    .rx_clock   (rx_clock),
    .rx_rst_n   (rx_rst_n),
    .core_rst_n (core_rst_n),
    .rx_data    (rx_data),
    .rx_frame   (rx_frame),
    .core_clock (core_clock),
    .reset      (reset),
    .flush      (flush),
    .core_ready (core_ready),
    .out_valid  (out_valid),
    .out_word   (out_word),
    .out_pop    (out_pop),
    .level      (level),
    .accepting  (accepting)
  );

  // Beats on the forwarded clock. A beat is expected back only when sent while the core side
  // reports the write side accepting; beats sent while a reset has surely reached the write side
  // must never come out.
  always @(posedge rx_clock) begin
    logic [15:0] frame;
    logic [255:0] data;
    bit send;
    bit accepted;

    frame = 16'($urandom);
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    accepted = link_up && accepting && rx_rst_n && core_rst_n && !extra_flush;
    send = accepted && (send_first || $urandom_range(99) < valid_percent);

    if (!rx_rst_n || !core_rst_n || extra_flush)
      ignored_window = ignored_window + 1;
    else
      ignored_window = 0;

    if (send) begin
      beat_t beat;
      frame[0] = 1'b1;
      data[71:0] = {MARK_EXPECTED, 32'(epoch), 32'(sequence_number)};
      beat.epoch = epoch;
      beat.sequence_number = sequence_number;
      beat.word = {1'b0, frame[3], frame[2], frame[1], frame[15:12], frame[11:9], frame[8:7], frame[6:4], data};
      expected.push_back(beat);
      sequence_number = sequence_number + 1;
      send_first = 1'b0;
    end else if (ignored_window > 6 && $urandom_range(1) == 1) begin
      frame[0] = 1'b1;
      data[71:64] = MARK_IGNORED;
      ignored_sent = ignored_sent + 1;
    end else begin
      frame[0] = 1'b0;
    end

    rx_frame <= frame;
    rx_data <= data;
  end

  // Reader and scoreboard on core_clk
  always @(posedge core_clock) begin
    if (out_valid && out_pop && !flush && !reset)
      check_word(out_word);
    out_pop <= $urandom_range(99) < pop_percent;
  end

  task automatic check_word(input logic [271:0] word);
    int word_epoch;
    int word_sequence;
    int skipped;

    word_epoch = int'(word[63:32]);
    word_sequence = int'(word[31:0]);
    delivered = delivered + 1;
    skipped = 0;

    if (word[71:64] != MARK_EXPECTED) begin
      $error("word not sent while accepting came out: mark %h", word[71:64]);
      errors = errors + 1;
      return;
    end

    while (expected.size() > 0 && expected[0].epoch < word_epoch)
      void'(expected.pop_front());

    while (expected.size() > 0 && expected[0].epoch == word_epoch
           && expected[0].sequence_number < word_sequence) begin
      void'(expected.pop_front());
      skipped = skipped + 1;
    end

    if (expected.size() == 0 || expected[0].epoch != word_epoch
        || expected[0].sequence_number != word_sequence) begin
      $error("word %0d of epoch %0d out of order or repeated", word_sequence, word_epoch);
      errors = errors + 1;
      return;
    end

    if (word[270:0] != expected[0].word[270:0]) begin
      $error("word %0d of epoch %0d has wrong contents", word_sequence, word_epoch);
      errors = errors + 1;
    end

    if (word[271] != (skipped > 0)) begin
      $error("lost is %b after %0d dropped beats (word %0d of epoch %0d)", word[271], skipped,
             word_sequence, word_epoch);
      errors = errors + 1;
    end

    if (word[271]) begin
      lost_words = lost_words + 1;
      delivered_at_lost = delivered;
    end
    void'(expected.pop_front());
  endtask

  // Level and one word per cycle
  logic previous_valid;
  logic previous_taken;
  logic [5:0] previous_level;
  logic previous_stop;

  always @(posedge core_clock) begin
    if (!$isunknown(level) && level > 6'd32) begin
      $error("level %0d above 32", level);
      errors = errors + 1;
    end

    if (level == 6'd0 && out_valid === 1'b1) begin
      $error("head word shown at level 0");
      errors = errors + 1;
    end

    if (!previous_stop && !flush && !reset && out_valid !== 1'b1
        && (previous_taken ? previous_level >= 6'd2 : !previous_valid && previous_level >= 6'd1)) begin
      $error("no head word although %0d words were in the FIFO", previous_level);
      errors = errors + 1;
    end

    previous_valid <= out_valid;
    previous_taken <= out_valid && out_pop && !flush && !reset;
    previous_level <= level;
    previous_stop <= flush || reset || $isunknown(level);
  end

  task automatic wait_accepting(input string what);
    int waited;
    waited = 0;
    while (accepting !== 1'b0) begin
      @(posedge core_clock);
      waited = waited + 1;
      if (waited > 50) begin
        $error("write side still accepting 50 cycles after %s", what);
        errors = errors + 1;
        return;
      end
    end
    while (accepting !== 1'b1) begin
      @(posedge core_clock);
      waited = waited + 1;
      if (waited > 400) begin
        $error("write side not accepting 400 cycles after %s", what);
        errors = errors + 1;
        return;
      end
    end
    if (waited > longest_wait)
      longest_wait = waited;
    link_up = 1'b1;
    send_first = 1'b1;
  endtask

  task automatic pulse_reset(input int which, input int width);
    link_up = 1'b0;
    epoch = epoch + 1;
    sequence_number = 0;
    if (which == 0)
      rx_rst_n = 1'b0;
    else
      core_rst_n = 1'b0;
    #(width);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    resets_done = resets_done + 1;
    wait_accepting(which == 0 ? "a channel reset" : "a core reset");
  endtask

  task automatic overflow_check();
    int delivered_start;
    int lost_before;

    // Empty the FIFO, then send 48 beats with the reader held
    valid_percent = 0;
    pop_percent = 100;
    repeat (80) @(posedge core_clock);
    delivered_start = delivered;
    lost_before = lost_words;
    pop_percent = 0;
    valid_percent = 100;
    repeat (48) @(posedge rx_clock);
    valid_percent = 0;
    repeat (20) @(posedge rx_clock);
    if (level !== 6'd32) begin
      $error("level %0d after filling the FIFO, 32 expected", level);
      errors = errors + 1;
    end
    valid_percent = 100;
    pop_percent = 100;
    repeat (60) @(posedge rx_clock);
    valid_percent = 0;
    repeat (120) @(posedge core_clock);
    if (lost_words - lost_before != 1 || expected.size() != 0) begin
      $error("overflow: %0d lost words, %0d beats missing", lost_words - lost_before,
             expected.size());
      errors = errors + 1;
    end else if (delivered_at_lost - 1 - delivered_start != 32) begin
      $error("overflow: %0d words delivered_start the lost flag, 32 expected", delivered_at_lost - 1 - delivered_start);
      errors = errors + 1;
    end
    if (delivered - delivered_start < 32 + 50) begin
      $error("overflow: only %0d words delivered", delivered - delivered_start);
      errors = errors + 1;
    end
  endtask

  initial begin
    errors = 0;
    delivered = 0;
    lost_words = 0;
    ignored_sent = 0;
    resets_done = 0;
    longest_wait = 0;
    epoch = 0;
    sequence_number = 0;
    send_first = 1'b0;
    link_up = 1'b0;
    ignored_window = 0;
    extra_flush = 1'b0;
    valid_percent = 0;
    pop_percent = 100;
    out_pop = 1'b0;
    previous_stop = 1'b1;
    rx_half_period = 470 + $urandom_range(60);

    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(20000 + $urandom_range(1000));
    core_rst_n = 1'b1;
    #($urandom_range(3000));
    rx_rst_n = 1'b1;
    wait_accepting("power-up");

    overflow_check();

    for (int phase = 0; phase < PHASES; phase++) begin
      int kind;
      kind = $urandom_range(5);
      valid_percent = (kind == 0) ? 100 : 30 + $urandom_range(70);
      pop_percent = (kind == 1) ? $urandom_range(30) : 40 + $urandom_range(60);
      repeat (100 + $urandom_range(300)) @(posedge rx_clock);

      case (kind)
        2: pulse_reset(0, $urandom_range(1) == 1 ? 20 + $urandom_range(600) : 20 + $urandom_range(30000));
        3: pulse_reset(1, $urandom_range(1) == 1 ? 20 + $urandom_range(600) : 20 + $urandom_range(30000));
        4: begin
          link_up = 1'b0;
          epoch = epoch + 1;
          sequence_number = 0;
          @(negedge core_clock);
          extra_flush = 1'b1;
          repeat (1 + $urandom_range(20)) @(negedge core_clock);
          extra_flush = 1'b0;
          resets_done = resets_done + 1;
          wait_accepting("a flush");
        end
        default: ;
      endcase
    end

    // Drain, with a few beats first so that beats dropped at the end are flagged by a lost word
    valid_percent = 20;
    pop_percent = 100;
    repeat (200) @(posedge rx_clock);
    valid_percent = 0;
    repeat (200) @(posedge core_clock);
    if (expected.size() != 0) begin
      $error("%0d beats sent while accepting never came out", expected.size());
      errors = errors + 1;
    end
    if (delivered < 2000 || ignored_sent == 0) begin
      $error("too little traffic: %0d words delivered, %0d ignored beats sent", delivered,
             ignored_sent);
      errors = errors + 1;
    end

    $display("pbuf_rx_fifo_tb: %0d words, %0d lost flags, %0d resets and flushes, %0d ignored beats, longest wait %0d cycles",
             delivered, lost_words, resets_done, ignored_sent, longest_wait);
    if (errors == 0)
      $display("PASS pbuf_rx_fifo_tb");
    else
      $display("FAIL pbuf_rx_fifo_tb: %0d errors", errors);
    $finish;
  end

endmodule
