// SEC-DED correction of a beat from its syndromes, Hsiao (72,64) code per 64-bit word
//
// The syndromes come from the bank, which takes them beside the SRAM read. Each word's syndrome is
// compared with every data column at once and a match flips that bit, so the data path is one
// 8-input compare and one XOR. The flags are looked up from the syndrome alone in a table of the 72
// single-error syndromes. A nonzero syndrome outside that table is a multiple-bit error and leaves
// the word as read.
module pbuf_secded_decode
  import pbuf_pkg::*;
(
  input  logic [DATA_W-1:0]  data,
  input  logic [CHECK_W-1:0] syndrome,
  output logic [DATA_W-1:0]  corrected_data,
  output logic [DATA_W/64-1:0] corrected,
  output logic [DATA_W/64-1:0] uncorrectable
);

  localparam int WORDS = DATA_W / 64;

  // Check matrix, the same as in pbuf_secded_encode
  function automatic logic [63:0][7:0] data_columns();
    logic [63:0][7:0] columns;
    int count;
    int ones;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      ones = 0;
      for (int b = 0; b < 8; b++)
        ones = ones + int'(value[b]);
      if (ones == 3) begin
        columns[count] = 8'(value);
        count = count + 1;
      end
    end
    for (int r = 0; r < 8; r++)
      columns[56 + r] = (8'h1f << r) | (8'h1f >> (8 - r));
    return columns;
  endfunction

  // Syndromes of single errors, data and check bits
  function automatic logic [255:0] single_syndromes();
    logic [63:0][7:0] columns;
    logic [255:0] single;
    columns = data_columns();
    single = '0;
    for (int d = 0; d < 64; d++)
      single[columns[d]] = 1'b1;
    for (int r = 0; r < 8; r++)
      single[1 << r] = 1'b1;
    return single;
  endfunction

  localparam logic [63:0][7:0] COLUMN = data_columns();
  localparam logic [255:0] SINGLE = single_syndromes();

  logic [WORDS-1:0][7:0] word_syndrome;
  logic [WORDS-1:0][63:0] data_error;

  assign word_syndrome = syndrome;

  // Error position
  always_comb begin
    for (int w = 0; w < WORDS; w++)
      for (int d = 0; d < 64; d++)
        data_error[w][d] = word_syndrome[w] == COLUMN[d];
  end

  // Correction and flags
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      corrected_data[64 * w +: 64] = data[64 * w +: 64] ^ data_error[w];
      corrected[w] = SINGLE[word_syndrome[w]];
      uncorrectable[w] = |word_syndrome[w] & !SINGLE[word_syndrome[w]];
    end
  end

endmodule
