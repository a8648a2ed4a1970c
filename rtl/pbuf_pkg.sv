// Sizes, field positions and shared functions of the payload buffer
package pbuf_pkg;

  // Sizing
  parameter int NUM_BANKS = 8;
  parameter int NUM_CHANNELS = 4;
  parameter int BANK_ROWS = 256;
  parameter int NUM_CHUNKS = 32 * NUM_BANKS;
  parameter int NUM_HEADERS = 128;
  parameter int BEATS_PER_CHUNK = 8;
  parameter int MAX_TLP_CHUNKS = 16;

  parameter int BANK_W = $clog2(NUM_BANKS);
  parameter int ROW_W = $clog2(BANK_ROWS);
  parameter int CHUNK_W = $clog2(NUM_CHUNKS);
  parameter int HEADER_W = $clog2(NUM_HEADERS);
  parameter int CHANNEL_W = 2;

  // Data path widths
  parameter int DATA_W = 256;
  parameter int CHECK_W = 32;
  parameter int FRAME_W = 16;

  // Ingress frame bits
  parameter int IF_VALID = 0;
  parameter int IF_SOP = 1;
  parameter int IF_EOP = 2;
  parameter int IF_ABORT = 3;
  parameter int IF_END_DW = 4;
  parameter int IF_DEST = 7;
  parameter int IF_USER = 9;
  parameter int IF_PAR = 12;

  // Egress frame bits
  parameter int EF_SOP = 0;
  parameter int EF_EOP = 1;
  parameter int EF_NULLIFY = 2;
  parameter int EF_ECRC_ERR = 3;
  parameter int EF_END_DW = 4;
  parameter int EF_SRC = 7;
  parameter int EF_USER = 9;
  parameter int EF_PAR = 12;

  // Credit classes
  parameter int CLASS_POSTED = 0;
  parameter int CLASS_NONPOSTED = 1;
  parameter int CLASS_COMPLETION = 2;

  // Header DW0 fields (PCIe byte 0 in bits 31:24)
  parameter int DW0_FMT = 29;
  parameter int DW0_TYPE = 24;
  parameter int DW0_TD = 15;
  parameter int DW0_EP = 14;
  parameter int DW0_LENGTH = 0;

  // Credit class of a header from its Fmt and Type fields
  // Fmt bits 2 and 0 do not change the class
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] credit_class(input logic [2:0] fmt, input logic [4:0] tlp_type);
    if (tlp_type[4:3] == 2'b10)
      return 2'(CLASS_POSTED);
    if (tlp_type == 5'b00000 && fmt[1])
      return 2'(CLASS_POSTED);
    if (tlp_type == 5'b01010 || tlp_type == 5'b01011)
      return 2'(CLASS_COMPLETION);
    return 2'(CLASS_NONPOSTED);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Payload length in DWs, 0 for a TLP without data
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [10:0] payload_dws(input logic [2:0] fmt, input logic [9:0] length);
    if (!fmt[1])
      return 11'd0;
    if (length == 10'd0)
      return 11'd1024;
    return {1'b0, length};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Chunks charged for a payload of the given DW count
  function automatic logic [4:0] chunk_charge(input logic [10:0] dws);
    return 5'((dws + 11'd63) >> 6);
  endfunction

  // Max payload size in DWs from its register encoding
  function automatic logic [10:0] mps_dws(input logic [2:0] encoding);
    case (encoding)
      3'd0: return 11'd32;
      3'd1: return 11'd64;
      3'd2: return 11'd128;
      3'd3: return 11'd256;
      3'd4: return 11'd512;
      default: return 11'd1024;
    endcase
  endfunction

  // Bank and row of beat b of chunk c
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [BANK_W+ROW_W-1:0] beat_place(input logic [CHUNK_W-1:0] chunk, input logic [2:0] beat);
    int unsigned index;
    int unsigned row;
    int unsigned bank;
    index = 8 * int'(chunk) + int'(beat);
    row = index / NUM_BANKS;
    bank = (index + row) % NUM_BANKS;
    return {BANK_W'(bank), ROW_W'(row)};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // One DW step of the ECRC register: bytes 31:24 first, bit 0 of each byte first
  function automatic logic [31:0] ecrc_step(input logic [31:0] crc, input logic [31:0] dw);
    logic [31:0] next;
    logic feedback;
    next = crc;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = next[31] ^ dw[31 - 8 * byte_index - 7 + bit_index];
        next = {next[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
      end
    end
    return next;
  endfunction

  // Digest DW from the final ECRC register
  function automatic logic [31:0] ecrc_digest(input logic [31:0] crc);
    logic [31:0] digest;
    for (int byte_index = 0; byte_index < 4; byte_index++)
      for (int bit_index = 0; bit_index < 8; bit_index++)
        digest[31 - 8 * byte_index - bit_index] = ~crc[31 - 8 * byte_index - 7 + bit_index];
    return digest;
  endfunction

endpackage
