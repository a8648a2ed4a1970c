// ECRC residue of one TLP, taking 0 to 8 DWs per cycle
//
// The first stage folds the covered DWs of a beat into a 32-bit contribution. The DWs are moved to
// the end of an eight-DW block with zeros in front, so the contribution is one fixed XOR matrix.
// The second stage advances the residue by as many DWs as the beat covered and adds the
// contribution, once the beat is taken from there. The residue only moves on a beat, so it is held
// across stalls and chunk bounds.
module pbuf_ecrc
  import pbuf_pkg::*;
(
  input  logic              clock,
  input  logic              reset,

  input  logic              beat_valid,
  input  logic              beat_first,
  input  logic [3:0]        beat_dws,
  input  logic [DATA_W-1:0] beat_data,

  input  logic              advance,
  output logic [31:0]       residue_next
);

  localparam int DWS = DATA_W / 32;

  // Contribution of each block bit, the block entering from DW0 with a zero register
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

  // Register advanced by n zero DWs
  function automatic logic [DWS:0][31:0][31:0] advance_rows();
    logic [DWS:0][31:0][31:0] rows;
    logic [31:0] crc;
    for (int n = 0; n <= DWS; n++) begin
      for (int j = 0; j < 32; j++) begin
        crc = 32'(1) << j;
        for (int k = 0; k < n; k++)
          crc = ecrc_step(crc, 32'h0);
        for (int i = 0; i < 32; i++)
          rows[n][i][j] = crc[i];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][DATA_W-1:0] CONTRIBUTION = contribution_rows();
  localparam logic [DWS:0][31:0][31:0] ADVANCE = advance_rows();

  logic [DATA_W-1:0] aligned;
  logic [31:0] contribution;

  logic contribution_first;
  logic [3:0] contribution_dws;
  logic [31:0] contribution_value;

  logic [31:0] residue;
  logic [31:0] base;
  logic [DWS:0][31:0] advanced;

  // Covered DWs to the end of the block
  assign aligned = beat_data << (32 * (DWS - int'(beat_dws)));

  always_comb begin
    for (int i = 0; i < 32; i++)
      contribution[i] = ^(aligned & CONTRIBUTION[i]);
  end

  always_ff @(posedge clock) begin
    if (beat_valid) begin
      contribution_first <= beat_first;
      contribution_dws <= beat_dws;
      contribution_value <= contribution;
    end
  end

  // Residue update
  assign base = contribution_first ? 32'hFFFF_FFFF : residue;

  always_comb begin
    for (int n = 0; n <= DWS; n++)
      for (int i = 0; i < 32; i++)
        advanced[n][i] = ^(base & ADVANCE[n][i]);
  end

  always_comb begin
    residue_next = contribution_value;
    for (int n = 0; n <= DWS; n++)
      if (int'(contribution_dws) == n)
        residue_next = advanced[n] ^ contribution_value;
  end

  always_ff @(posedge clock) begin
    if (reset)
      residue <= 32'hFFFF_FFFF;
    else if (advance)
      residue <= residue_next;
  end

endmodule
