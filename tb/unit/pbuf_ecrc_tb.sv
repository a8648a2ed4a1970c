// ECRC residue unit test against the DW-serial reference
module pbuf_ecrc_tb;
  import pbuf_pkg::*;

  localparam int DWS = DATA_W / 32;

  typedef struct {
    bit first;
    logic [DATA_W-1:0] data;
    logic [DWS-1:0] complement;
    bit zero;
  } beat_item;

  logic clock;
  logic beat_valid;
  logic beat_first;
  logic [DATA_W-1:0] beat_data;
  logic [DWS-1:0] beat_complement;
  logic advance;
  logic residue_zero;

  beat_item offered[$];
  bit expected[$];
  bit held;
  bit started;
  int gap_percent;
  int take_percent;
  int wrong_percent;
  int failures;
  int checks;
  int zero_checks;
  int streams;
  int complement_percent;
  int complemented_dws;

  pbuf_ecrc dut (
    .clock           (clock),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_data       (beat_data),
    .beat_complement (beat_complement),
    .advance         (advance),
    .residue_zero    (residue_zero)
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

  // Zero check when the held beat is taken; a new beat enters only when the held one is taken
  always @(posedge clock) begin
    if (!started) begin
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
          if (residue_zero !== expected[0]) begin
            failures++;
            if (failures <= 20)
              $display("FAIL check %0d: zero residue %b, expected %b", checks, residue_zero,
                       expected[0]);
          end
          zero_checks += int'(expected[0]);
          void'(expected.pop_front());
        end
      end
      held_next = beat_valid || (held && !advance);
      held <= held_next;
      take_next = held_next && $urandom_range(0, 99) < take_percent;
      advance <= take_next;
      beat_valid <= 1'b0;
      beat_data <= random_beat();
      beat_first <= 1'($urandom);
      beat_complement <= DWS'($urandom);
      if ((!held_next || take_next) && offered.size() != 0 && $urandom_range(0, 99) >= gap_percent) begin
        beat_item item;
        item = offered.pop_front();
        beat_valid <= 1'b1;
        beat_first <= item.first;
        beat_data <= item.data;
        beat_complement <= item.complement;
        complemented_dws += $countones(item.complement);
        expected.push_back(item.zero);
      end
    end
  end

  // One TLP's DWs with its digest complemented, right or wrong, then zeros to the end of the beat;
  // the residue is zero after a beat exactly when the serial register is. Some DWs go in
  // complemented with their flag set, which must come to the same.
  task automatic stream(input int length);
    logic [31:0] words[$];
    logic [31:0] crc;
    logic [31:0] digest;
    beat_item item;

    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < length; k++) begin
      words.push_back($urandom);
      crc = ecrc_step(crc, words[k]);
    end
    digest = ecrc_digest(crc);
    if ($urandom_range(0, 99) < wrong_percent)
      digest ^= 32'h1 << $urandom_range(0, 31);
    words.push_back(~digest);
    while (words.size() % DWS != 0)
      words.push_back(32'h0);

    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < words.size() / DWS; b++) begin
      item.first = b == 0;
      for (int k = 0; k < DWS; k++) begin
        item.complement[k] = $urandom_range(0, 99) < complement_percent;
        item.data[32 * k +: 32] = words[DWS * b + k] ^ {32{item.complement[k]}};
        crc = ecrc_step(crc, words[DWS * b + k]);
      end
      item.zero = crc == 32'h0;
      offered.push_back(item);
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
    zero_checks = 0;
    streams = 0;
    complemented_dws = 0;
    complement_percent = 0;
    gap_percent = 0;
    take_percent = 100;
    wrong_percent = 30;
    started = 1'b0;
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_data = '0;
    beat_complement = '0;
    advance = 1'b0;
    repeat (4) @(posedge clock);
    started <= 1'b1;

    // Every digest place in one and two beats, then random lengths back to back
    for (int length = 0; length < 2 * DWS; length++)
      stream(length);
    for (int t = 0; t < 400; t++)
      stream($urandom_range(3, 40));
    drain();

    // Complemented DWs with their flags
    complement_percent = 20;
    for (int length = 0; length < 2 * DWS; length++)
      stream(length);
    for (int t = 0; t < 400; t++)
      stream($urandom_range(3, 40));
    drain();

    // Gaps before beats and beats held before they are taken
    gap_percent = 30;
    take_percent = 60;
    for (int t = 0; t < 400; t++)
      stream($urandom_range(3, 300));
    for (int t = 0; t < 40; t++)
      stream(1029);
    drain();
    repeat (4) @(posedge clock);

    $display("pbuf_ecrc_tb: %0d streams, %0d residues checked, %0d of them zero", streams, checks,
             zero_checks);
    $display("pbuf_ecrc_tb: %0d DWs complemented", complemented_dws);
    $display("pbuf_ecrc_tb: %0d failures", failures);
    if (complemented_dws == 0) begin
      failures++;
      $display("FAIL no DW was fed complemented");
    end
    if (zero_checks == 0 || zero_checks == checks) begin
      failures++;
      $display("FAIL zero and nonzero residues were not both checked");
    end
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
