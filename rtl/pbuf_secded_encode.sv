// SEC-DED check bits of a beat, Hsiao (72,64) code per 64-bit word
module pbuf_secded_encode
  import pbuf_pkg::*;
(
  input  logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] check
);

  localparam int WORDS = DATA_W / 64;

  // Columns of the check matrix for data bits 0 to 63: the 56 columns of weight 3 in ascending
  // order, then the eight rotations of 8'h1f. Every row then holds 26 ones.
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

  function automatic logic [7:0][63:0] row_masks();
    logic [63:0][7:0] columns;
    logic [7:0][63:0] masks;
    columns = data_columns();
    for (int r = 0; r < 8; r++)
      for (int d = 0; d < 64; d++)
        masks[r][d] = columns[d][r];
    return masks;
  endfunction

  localparam logic [7:0][63:0] ROW_MASK = row_masks();

  always_comb begin
    for (int w = 0; w < WORDS; w++)
      for (int r = 0; r < 8; r++)
        check[8 * w + r] = ^(data[64 * w +: 64] & ROW_MASK[r]);
  end

endmodule
