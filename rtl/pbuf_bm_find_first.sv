// Lowest set bit of a wide vector, found in each group of 32 and then across the groups
module pbuf_bm_find_first #(
  parameter int GROUPS = 8
) (
  input  logic [GROUPS*32-1:0]          bits,
  output logic                          found,
  output logic [GROUPS*32-1:0]          first,
  output logic [$clog2(GROUPS*32)-1:0]  index
);

  localparam int GROUP_W = $clog2(GROUPS*32) - 5;

  logic [GROUPS-1:0][31:0] group_bits;
  logic [GROUPS-1:0][31:0] lowest;
  logic [GROUPS-1:0][4:0] lowest_index;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;
  logic [GROUP_W-1:0] group_index;
  logic [4:0] bit_index;
  logic seen_bit;
  logic seen_group;

  // Inside each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_bits[g] = bits[32*g +: 32];
      group_any[g] = |group_bits[g];
      seen_bit = 1'b0;
      lowest_index[g] = '0;
      for (int b = 0; b < 32; b++) begin
        lowest[g][b] = group_bits[g][b] & !seen_bit;
        seen_bit = seen_bit | group_bits[g][b];
        lowest_index[g] = lowest_index[g] | (lowest[g][b] ? 5'(b) : 5'd0);
      end
    end
  end

  // Across the groups
  always_comb begin
    seen_group = 1'b0;
    group_index = '0;
    bit_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] & !seen_group;
      seen_group = seen_group | group_any[g];
      group_index = group_index | (group_first[g] ? GROUP_W'(g) : '0);
      bit_index = bit_index | (group_first[g] ? lowest_index[g] : 5'd0);
      first[32*g +: 32] = group_first[g] ? lowest[g] : 32'd0;
    end
  end

  assign found = |group_any;
  assign index = {group_index, bit_index};

endmodule
