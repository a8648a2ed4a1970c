// ECRC residue unit test against the DW-serial reference
module pbuf_ecrc_tb;
  import pbuf_pkg::*;

  localparam int DWS = DATA_W / 32;

  typedef struct {
    bit first;
    logic [3:0] dws;
    logic [DATA_W-1:0] data;
    logic [31:0] residue;
  } beat_item;

  logic clock;
  logic reset;
  logic beat_valid;
  logic beat_first;
  logic [3:0] beat_dws;
  logic [DATA_W-1:0] beat_data;
  logic advance;
  logic [31:0] residue_next;

  beat_item offered[$];
  logic [31:0] expected[$];
  bit held;
  int gap_percent;
  int take_percent;
  int failures;
  int checks;
  int streams;

  pbuf_ecrc dut (
    .clock        (clock),
    .reset        (reset),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_dws     (beat_dws),
    .beat_data    (beat_data),
    .advance      (advance),
    .residue_next (residue_next)
  );

  initial begin
    clock = 1'b0;
    forever #1 clock = !clock;
  end

  function automatic logic [DATA_W-1:0] random_beat();
    logic [DATA_W-1:0] beat;
    for (int k = 0; k < DWS; k++)
      beat[32 * k +: 32] = $urandom;
    return beat;
  endfunction

  // Residue check when the held beat is taken; a new beat enters only when the held one is taken
  always @(posedge clock) begin
    if (reset) begin
      held <= 1'b0;
      beat_valid <= 1'b0;
      advance <= 1'b0;
    end else begin
      bit held_next;
      bit take_next;
      if (advance) begin
        checks++;
        if (expected.size() == 0) begin
          failures++;
          $display("FAIL residue with no beat expected");
        end else begin
          if (residue_next !== expected[0]) begin
            failures++;
            if (failures <= 20)
              $display("FAIL check %0d: residue %h, expected %h", checks, residue_next, expected[0]);
          end
          void'(expected.pop_front());
        end
      end
      held_next = beat_valid || (held && !advance);
      held <= held_next;
      take_next = held_next && $urandom_range(0, 99) < take_percent;
      advance <= take_next;
      beat_valid <= 1'b0;
      beat_data <= random_beat();
      beat_dws <= 4'($urandom_range(0, 8));
      beat_first <= 1'($urandom);
      if ((!held_next || take_next) && offered.size() != 0 && $urandom_range(0, 99) >= gap_percent) begin
        beat_item item;
        item = offered.pop_front();
        beat_valid <= 1'b1;
        beat_first <= item.first;
        beat_dws <= item.dws;
        beat_data <= item.data;
        expected.push_back(item.residue);
      end
    end
  end

  // One DW stream in beats of random size, junk above the covered DWs
  task automatic stream(input int length);
    logic [31:0] words[$];
    logic [31:0] crc;
    beat_item item;
    int index;
    int count;
    bit first;

    for (int k = 0; k < length; k++)
      words.push_back($urandom);
    crc = 32'hFFFF_FFFF;
    index = 0;
    first = 1'b1;
    while (first || index < length) begin
      if ($urandom_range(0, 9) == 0)
        count = 0;
      else
        count = $urandom_range(1, DWS);
      if (count > length - index)
        count = length - index;
      item.data = random_beat();
      for (int k = 0; k < count; k++) begin
        item.data[32 * k +: 32] = words[index + k];
        crc = ecrc_step(crc, words[index + k]);
      end
      item.first = first;
      item.dws = 4'(count);
      item.residue = crc;
      offered.push_back(item);
      index += count;
      first = 1'b0;
    end
    streams++;
  endtask

  task automatic drain();
    while (offered.size() != 0 || expected.size() != 0)
      @(posedge clock);
  endtask

  initial begin
    failures = 0;
    checks = 0;
    streams = 0;
    gap_percent = 0;
    take_percent = 100;
    reset = 1'b1;
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_dws = '0;
    beat_data = '0;
    advance = 1'b0;
    repeat (4) @(posedge clock);
    reset <= 1'b0;

    // Full beats, then every size, then random sizes back to back
    stream(64);
    for (int size = 0; size <= DWS; size++)
      stream(size);
    for (int t = 0; t < 400; t++)
      stream($urandom_range(0, 40));
    drain();

    // Gaps before beats and beats held before they are taken
    gap_percent = 30;
    take_percent = 60;
    for (int t = 0; t < 400; t++)
      stream($urandom_range(0, 300));
    for (int t = 0; t < 40; t++)
      stream(1029);
    drain();
    repeat (4) @(posedge clock);

    $display("pbuf_ecrc_tb: %0d streams, %0d residues checked, %0d failures", streams, checks,
             failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("pbuf_ecrc_tb: %0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("FAIL watchdog: %0d beats offered, %0d residues not checked", offered.size(),
             expected.size());
    $error("pbuf_ecrc_tb: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
