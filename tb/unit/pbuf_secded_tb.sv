// SEC-DED encoder, syndrome and correction unit test
module pbuf_secded_tb;
  import pbuf_pkg::*;

  localparam int WORDS = DATA_W / 64;
  localparam int POSITIONS = 72;

  logic [DATA_W-1:0] data;
  logic [CHECK_W-1:0] check;
  logic [DATA_W-1:0] read_data;
  logic [CHECK_W-1:0] read_check;
  logic [CHECK_W-1:0] syndrome;
  logic [CHECK_W-1:0] expect_syndrome;
  logic [DATA_W-1:0] corrected_data;
  logic [WORDS-1:0] corrected;
  logic [WORDS-1:0] uncorrectable;
  logic [CHECK_W-1:0] given_syndrome;
  logic [DATA_W-1:0] given_corrected_data;
  logic [WORDS-1:0] given_corrected;
  logic [WORDS-1:0] given_uncorrectable;

  logic [POSITIONS-1:0][7:0] columns;
  int failures;
  int evaluations;

  pbuf_secded_encode u_encode (
    .data  (data),
    .check (check)
  );

  pbuf_secded_syndrome u_syndrome (
    .data     (read_data),
    .check    (read_check),
    .syndrome (syndrome)
  );

  pbuf_secded_decode u_decode (
    .data           (read_data),
    .syndrome       (syndrome),
    .corrected_data (corrected_data),
    .corrected      (corrected),
    .uncorrectable  (uncorrectable)
  );

  // Correction alone, from any syndrome
  pbuf_secded_decode u_decode_given (
    .data           (read_data),
    .syndrome       (given_syndrome),
    .corrected_data (given_corrected_data),
    .corrected      (given_corrected),
    .uncorrectable  (given_uncorrectable)
  );

  function automatic logic [DATA_W-1:0] random_beat();
    logic [DATA_W-1:0] beat;
    for (int k = 0; k < DATA_W / 32; k++)
      beat[32 * k +: 32] = $urandom;
    return beat;
  endfunction

  // Position 0 to 63 is a data bit of the word, 64 to 71 a check bit. Each flip adds its column to
  // the expected syndrome.
  task automatic flip(input int word, input int position);
    expect_syndrome[8 * word +: 8] ^= columns[position];
    if (position < 64)
      read_data[64 * word + position] = !read_data[64 * word + position];
    else
      read_check[8 * word + position - 64] = !read_check[8 * word + position - 64];
  endtask

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %s", message);
  endtask

  // Decoder result against the written beat, given the words expected to be flagged
  task automatic expect_result(input logic [WORDS-1:0] expect_corrected,
                               input logic [WORDS-1:0] expect_uncorrectable,
                               input string label);
    #1;
    evaluations++;
    if (syndrome !== expect_syndrome)
      fail($sformatf("%s: syndrome %h, expected %h", label, syndrome, expect_syndrome));
    if (corrected !== expect_corrected || uncorrectable !== expect_uncorrectable)
      fail($sformatf("%s: corrected %b uncorrectable %b, expected %b %b", label, corrected,
                     uncorrectable, expect_corrected, expect_uncorrectable));
    for (int w = 0; w < WORDS; w++) begin
      if (expect_uncorrectable[w]) begin
        if (corrected_data[64 * w +: 64] !== read_data[64 * w +: 64])
          fail($sformatf("%s: word %0d changed although uncorrectable", label, w));
      end else if (corrected_data[64 * w +: 64] !== data[64 * w +: 64]) begin
        fail($sformatf("%s: word %0d data %h, expected %h", label, w,
                       corrected_data[64 * w +: 64], data[64 * w +: 64]));
      end
    end
  endtask

  task automatic load(input logic [DATA_W-1:0] beat);
    data = beat;
    #1;
    read_data = data;
    read_check = check;
    expect_syndrome = '0;
  endtask

  // Check matrix read back from the encoder, one data bit at a time
  task automatic check_matrix();
    int row_weight [8];
    int weight;
    for (int r = 0; r < 8; r++)
      row_weight[r] = 0;

    for (int w = 0; w < WORDS; w++) begin
      for (int d = 0; d < 64; d++) begin
        data = '0;
        data[64 * w + d] = 1'b1;
        #1;
        if (w == 0)
          columns[d] = check[7:0];
        else if (check[8 * w +: 8] !== columns[d])
          fail($sformatf("word %0d bit %0d column %b differs from word 0", w, d, check[8 * w +: 8]));
        for (int other = 0; other < WORDS; other++)
          if (other != w && check[8 * other +: 8] !== 8'h00)
            fail($sformatf("word %0d bit %0d reaches the check bits of word %0d", w, d, other));
      end
    end

    for (int d = 0; d < 64; d++) begin
      weight = $countones(columns[d]);
      if (weight % 2 == 0 || weight == 1)
        fail($sformatf("column %0d %b has weight %0d", d, columns[d], weight));
      for (int e = 0; e < d; e++)
        if (columns[e] == columns[d])
          fail($sformatf("columns %0d and %0d are both %b", e, d, columns[d]));
      for (int r = 0; r < 8; r++)
        row_weight[r] += int'(columns[d][r]);
    end
    for (int r = 0; r < 8; r++)
      if (row_weight[r] != 26)
        fail($sformatf("row %0d holds %0d ones, expected 26", r, row_weight[r]));

    for (int r = 0; r < 8; r++)
      columns[64 + r] = 8'(1 << r);
  endtask

  // Linearity, so that the columns above describe every code word
  task automatic check_linear(input int trials);
    logic [DATA_W-1:0] first;
    logic [DATA_W-1:0] second;
    logic [CHECK_W-1:0] first_check;
    logic [CHECK_W-1:0] second_check;
    for (int t = 0; t < trials; t++) begin
      first = random_beat();
      second = random_beat();
      data = first;
      #1;
      first_check = check;
      data = second;
      #1;
      second_check = check;
      data = first ^ second;
      #1;
      if (check !== (first_check ^ second_check))
        fail("encoder is not linear");
    end
  endtask

  task automatic check_single(input logic [DATA_W-1:0] beat);
    load(beat);
    expect_result('0, '0, "no error");
    for (int w = 0; w < WORDS; w++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        load(beat);
        flip(w, p);
        expect_result(WORDS'(1) << w, '0, $sformatf("single error word %0d position %0d", w, p));
      end
    end
  endtask

  task automatic check_double(input logic [DATA_W-1:0] beat);
    for (int w = 0; w < WORDS; w++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        for (int q = p + 1; q < POSITIONS; q++) begin
          load(beat);
          flip(w, p);
          flip(w, q);
          expect_result('0, WORDS'(1) << w, $sformatf("double error word %0d positions %0d %0d", w, p, q));
        end
      end
    end
  endtask

  function automatic logic is_column(input logic [7:0] syndrome);
    for (int p = 0; p < POSITIONS; p++)
      if (columns[p] == syndrome)
        return 1'b1;
    return 1'b0;
  endfunction

  // Every syndrome value in each word: zero leaves the word, a column flips its bit, any other value
  // flags the word and leaves it as read
  task automatic check_every_syndrome(input logic [DATA_W-1:0] beat);
    logic [DATA_W-1:0] expect_data;
    int position;
    read_data = beat;
    for (int w = 0; w < WORDS; w++) begin
      for (int value = 0; value < 256; value++) begin
        given_syndrome = '0;
        given_syndrome[8 * w +: 8] = 8'(value);
        position = -1;
        for (int p = 0; p < POSITIONS; p++)
          if (columns[p] == 8'(value))
            position = p;
        expect_data = beat;
        if (position >= 0 && position < 64)
          expect_data[64 * w + position] = !beat[64 * w + position];
        #1;
        evaluations++;
        if (given_corrected !== (position >= 0 ? WORDS'(1) << w : WORDS'(0))
            || given_uncorrectable !== (value != 0 && position < 0 ? WORDS'(1) << w : WORDS'(0)))
          fail($sformatf("syndrome %h in word %0d: corrected %b uncorrectable %b", value, w,
                         given_corrected, given_uncorrectable));
        if (given_corrected_data !== expect_data)
          fail($sformatf("syndrome %h in word %0d: data %h, expected %h", value, w,
                         given_corrected_data, expect_data));
      end
    end
  endtask

  // Three errors whose syndrome is no column must be flagged, not passed as clean
  task automatic check_triple(input int trials);
    int word;
    int position [3];
    int flagged;
    flagged = 0;
    for (int t = 0; t < trials; t++) begin
      load(random_beat());
      word = $urandom_range(WORDS - 1);
      position[0] = $urandom_range(POSITIONS - 1);
      position[1] = (position[0] + 1 + $urandom_range(POSITIONS - 2)) % POSITIONS;
      do
        position[2] = $urandom_range(POSITIONS - 1);
      while (position[2] == position[0] || position[2] == position[1]);
      if (!is_column(columns[position[0]] ^ columns[position[1]] ^ columns[position[2]])) begin
        for (int k = 0; k < 3; k++)
          flip(word, position[k]);
        expect_result('0, WORDS'(1) << word, $sformatf("triple error word %0d positions %0d %0d %0d",
                                                     word, position[0], position[1], position[2]));
        flagged++;
      end
    end
    if (flagged < trials / 4)
      fail($sformatf("only %0d of %0d triple errors were detectable", flagged, trials));
  endtask

  // Zero, one or two errors in each word of one beat
  task automatic check_mixed(input int trials);
    logic [WORDS-1:0] expect_corrected;
    logic [WORDS-1:0] expect_uncorrectable;
    int count;
    int first;
    int second;
    for (int t = 0; t < trials; t++) begin
      load(random_beat());
      expect_corrected = '0;
      expect_uncorrectable = '0;
      for (int w = 0; w < WORDS; w++) begin
        count = $urandom_range(2);
        first = $urandom_range(POSITIONS - 1);
        second = (first + 1 + $urandom_range(POSITIONS - 2)) % POSITIONS;
        if (count >= 1)
          flip(w, first);
        if (count == 2)
          flip(w, second);
        expect_corrected[w] = count == 1;
        expect_uncorrectable[w] = count == 2;
      end
      expect_result(expect_corrected, expect_uncorrectable, $sformatf("mixed trial %0d", t));
    end
  endtask

  initial begin
    failures = 0;
    evaluations = 0;

    check_matrix();
    check_linear(200);

    check_every_syndrome('0);
    check_every_syndrome(random_beat());

    check_single('0);
    check_single('1);
    for (int t = 0; t < 6; t++)
      check_single(random_beat());

    check_double('0);
    check_double(random_beat());
    check_double(random_beat());

    check_mixed(2000);
    check_triple(2000);

    $display("pbuf_secded_tb: %0d decoder evaluations, %0d failures", evaluations, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("pbuf_secded_tb: %0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
