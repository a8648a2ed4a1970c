// ECRC residue of one TLP over whole eight-DW beats
//
// The first stage folds a beat into a 32-bit contribution with one fixed XOR matrix. The second
// stage adds the contribution to the residue once the beat is taken from there, so the residue is
// held across stalls and chunk bounds. The register holds the residue already advanced by eight
// DWs, the advance being worked out in the update, so that the check sees no XOR tree. A digest DW
// fed in complemented leaves a zero residue exactly when it matches, and zero DWs after it keep
// the residue at zero, so the check is one compare of the contribution with that register. A DW
// can also be fed complemented by its flag, which adds the fixed contribution of a DW of ones at
// that place after the XOR matrix, so the flag stays off the data's select.
module pbuf_ecrc
  import pbuf_pkg::*;
(
  input  logic                 clock,

  input  logic                 beat_valid,
  input  logic                 beat_first,
  input  logic [DATA_W-1:0]    beat_data,
  input  logic [DATA_W/32-1:0] beat_complement,

  input  logic                 advance,
  output logic                 residue_zero
);

  localparam int DWS = DATA_W / 32;

  // Contribution of each beat bit, the beat entering from DW0 with a zero register
  function automatic logic [31:0][DATA_W-1:0] contribution_rows();
    logic [31:0][DATA_W-1:0] rows;
    logic [DWS-1:0][31:0] block;
    logic [31:0] crc;
    for (int j = 0; j < DATA_W; j++) begin
      block = '0;
      block[j / 32][j % 32] = 1'b1;
      crc = '0;
      for (int k = 0; k < DWS; k++)
        crc = ecrc_step(crc, block[k]);
      for (int i = 0; i < 32; i++)
        rows[i][j] = crc[i];
    end
    return rows;
  endfunction

  // Contribution of a DW of ones at each place
  function automatic logic [DWS-1:0][31:0] complement_rows();
    logic [DWS-1:0][31:0] rows;
    logic [31:0] crc;
    for (int place = 0; place < DWS; place++) begin
      crc = '0;
      for (int k = 0; k < DWS; k++)
        crc = ecrc_step(crc, k == place ? 32'hFFFF_FFFF : 32'h0);
      rows[place] = crc;
    end
    return rows;
  endfunction

  // Register advanced by one beat of zero DWs
  function automatic logic [31:0][31:0] advance_rows();
    logic [31:0][31:0] rows;
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc = 32'(1) << j;
      for (int k = 0; k < DWS; k++)
        crc = ecrc_step(crc, 32'h0);
      for (int i = 0; i < 32; i++)
        rows[i][j] = crc[i];
    end
    return rows;
  endfunction

  function automatic logic [31:0] start_advanced();
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < DWS; k++)
      crc = ecrc_step(crc, 32'h0);
    return crc;
  endfunction

  localparam logic [31:0][DATA_W-1:0] CONTRIBUTION = contribution_rows();
  localparam logic [DWS-1:0][31:0] COMPLEMENT = complement_rows();
  localparam logic [31:0][31:0] ADVANCE = advance_rows();
  localparam logic [31:0] START = start_advanced();

  logic [31:0] contribution;
  logic contribution_first;
  logic [31:0] contribution_value;

  logic [31:0] advanced;
  logic [31:0] residue_next;
  logic [31:0] advanced_next;

  always_comb begin
    for (int i = 0; i < 32; i++)
      contribution[i] = ^(beat_data & CONTRIBUTION[i]);
    for (int k = 0; k < DWS; k++)
      if (beat_complement[k])
        contribution = contribution ^ COMPLEMENT[k];
  end

  always_ff @(posedge clock) begin
    if (beat_valid) begin
      contribution_first <= beat_first;
      contribution_value <= contribution;
    end
  end

  // Residue update; a TLP's first beat starts from all ones, whose advance is a constant
  assign residue_next = (contribution_first ? START : advanced) ^ contribution_value;

  always_comb begin
    for (int i = 0; i < 32; i++)
      advanced_next[i] = ^(residue_next & ADVANCE[i]);
  end

  always_ff @(posedge clock) begin
    if (advance)
      advanced <= advanced_next;
  end

  // Zero residue, with the start choice after the compares
  assign residue_zero = contribution_first ? contribution_value == START
                                           : contribution_value == advanced;

endmodule
