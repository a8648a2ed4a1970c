// ECRC residue unit test against the DW-serial reference
module pbuf_ecrc_tb;
  import pbuf_pkg::*;

  localparam int DWS = DATA_W / 32;

  logic clock;
  logic reset;
  logic beat_valid;
  logic beat_first;
  logic [3:0] beat_dws;
  logic [DATA_W-1:0] beat_data;
  logic [31:0] residue_next;

  logic shadow_valid;
  logic [31:0] expected[$];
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

  // Residue check, one beat after the beat entered
  always @(posedge clock) begin
    shadow_valid <= !reset && beat_valid;
    if (shadow_valid) begin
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
  end

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clock);
      beat_valid <= 1'b0;
      beat_data <= random_beat();
      beat_dws <= 4'($urandom_range(0, 8));
      beat_first <= 1'($urandom);
    end
  endtask

  // One DW stream in beats of random size, with random stalls, junk above the covered DWs
  task automatic stream(input int length, input int stall_percent);
    logic [31:0] words[$];
    logic [31:0] crc;
    logic [DATA_W-1:0] beat;
    int index;
    int count;
    bit first;

    for (int k = 0; k < length; k++)
      words.push_back($urandom);
    crc = 32'hFFFF_FFFF;
    index = 0;
    first = 1'b1;
    while (first || index < length) begin
      if ($urandom_range(0, 99) < stall_percent)
        idle($urandom_range(1, 3));
      if ($urandom_range(0, 9) == 0)
        count = 0;
      else
        count = $urandom_range(1, DWS);
      if (count > length - index)
        count = length - index;
      beat = random_beat();
      for (int k = 0; k < count; k++) begin
        beat[32 * k +: 32] = words[index + k];
        crc = ecrc_step(crc, words[index + k]);
      end
      expected.push_back(crc);
      @(posedge clock);
      beat_valid <= 1'b1;
      beat_first <= first;
      beat_dws <= 4'(count);
      beat_data <= beat;
      index += count;
      first = 1'b0;
    end
    streams++;
  endtask

  initial begin
    failures = 0;
    checks = 0;
    streams = 0;
    shadow_valid = 1'b0;
    reset = 1'b1;
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_dws = '0;
    beat_data = '0;
    repeat (4) @(posedge clock);
    reset <= 1'b0;

    // Full beats, then every size, then random sizes and stalls back to back
    stream(64, 0);
    for (int size = 0; size <= DWS; size++)
      stream(size, 0);
    for (int t = 0; t < 400; t++)
      stream($urandom_range(0, 40), 0);
    for (int t = 0; t < 400; t++)
      stream($urandom_range(0, 300), 30);
    for (int t = 0; t < 40; t++)
      stream(1029, 10);
    idle(4);

    if (expected.size() != 0) begin
      failures++;
      $display("FAIL %0d residues never checked", expected.size());
    end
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

endmodule
