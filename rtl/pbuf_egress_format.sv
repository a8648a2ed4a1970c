// Header insertion, realignment and ECRC check of one egress
//
// Each output beat takes the header (sop beat) or the last three or four DWs of the previous
// payload beat, then the first DWs of the current one, so the tail of every payload beat is kept
// for the next. Between TLPs the tail register holds the next header, with EP merged, in the
// places of a tail, so the sop beat needs no select of its own. The digest goes after the payload,
// and DWs past the end are sent as zeros; the landing stage has worked out each DW's source. The
// ECRC takes every output beat whole as eight DWs, with EP and Type bit 0 forced to 1 and the
// digest complemented. Since the digest's complement is the CRC register in data order, the
// residue after the eop beat is then zero exactly when the digest matches, wherever the digest
// lies, so no beat needs realigning.
module pbuf_egress_format
  import pbuf_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,

  // Decoded beat
  input  logic                 beat_valid,
  input  logic                 beat_read,
  input  logic [DATA_W-1:0]    beat_data,
  input  logic [DATA_W/64-1:0] beat_corrected,
  input  logic [DATA_W/64-1:0] beat_uncorrectable,
  input  logic [DATA_W/64-1:0] beat_words,
  input  logic                 beat_sop,
  input  logic                 beat_eop,
  input  logic                 beat_poison,
  input  logic                 beat_tail,
  input  logic [2:0]           beat_end_dw,
  input  logic                 beat_digest,
  input  logic [1:0][3:0]      beat_tail_four,
  input  logic [1:0][2:0]      beat_tail_three,
  input  logic [1:0][3:0]      beat_payload_four,
  input  logic [1:0][4:0]      beat_payload_three,
  input  logic [1:0][DATA_W/32-1:0] beat_digest_dws,
  output logic                 beat_ready,

  // Context of the TLP, and the header of the TLP that the next beat to be taken belongs to
  input  logic [127:0]         next_header,
  input  logic                 next_four_dw,
  input  logic [31:0]          digest,
  input  logic [CHANNEL_W-1:0] src,
  input  logic [2:0]           user,
  input  logic                 np,
  output logic                 tlp_formatted,

  // Output beat
  output logic                 send_valid,
  output logic [DATA_W-1:0]    send_data,
  output logic [FRAME_W-1:0]   send_frame,
  output logic                 send_np,
  input  logic                 send_ready,

  output logic                 corrected_event,
  output logic                 nullified_event,
  output logic                 ecrc_event,
  output logic                 busy
);

  localparam int DWS = DATA_W / 32;
  localparam int WORDS = DATA_W / 64;

  logic [3:0][31:0] tail;
  logic [3:0][31:0] header_tail;
  logic between;
  logic between_next;
  logic tail_poison;
  logic error_seen;

  logic [DWS-1:0][31:0] payload;
  logic [DWS-1:0][31:0] assembled;
  logic [DWS-1:0][31:0] checked;
  logic corrected;
  logic uncorrectable;
  logic nullify;
  logic invert;

  logic beat_move;
  logic stage_move;

  logic stage_valid;
  logic [DATA_W-1:0] stage_data;
  logic stage_sop;
  logic stage_eop;
  logic [2:0] stage_end_dw;
  logic [CHANNEL_W-1:0] stage_src;
  logic [2:0] stage_user;
  logic stage_nullify;
  logic stage_invert;
  logic stage_np;
  logic stage_check;

  logic residue_zero;
  logic ecrc_error;
  logic [WORDS-1:0] parity;

  assign payload = beat_data;

  // Output beat, an AND-OR of registered sources under registered one-hot controls, one copy of
  // the controls for each half of a DW
  always_comb begin
    for (int k = 0; k < DWS; k++) begin
      for (int half = 0; half < 2; half++) begin
        logic [15:0] part;
        part = {16{beat_digest_dws[half][k]}} & digest[16 * half +: 16];
        if (k < 4)
          part = part | ({16{beat_tail_four[half][k]}} & tail[k][16 * half +: 16]);
        if (k < 3)
          part = part | ({16{beat_tail_three[half][k]}} & tail[k + 1][16 * half +: 16]);
        if (k >= 4)
          part = part | ({16{beat_payload_four[half][k - 4]}} & payload[k - 4][16 * half +: 16]);
        if (k >= 3)
          part = part | ({16{beat_payload_three[half][k - 3]}} & payload[k - 3][16 * half +: 16]);
        assembled[k][16 * half +: 16] = part;
      end
    end
  end

  // ECRC view of the beat: forced header bits, and the digest complemented by the ECRC itself
  always_comb begin
    checked = assembled;
    checked[0][DW0_EP] = assembled[0][DW0_EP] | beat_sop;
    checked[0][DW0_TYPE] = assembled[0][DW0_TYPE] | beat_sop;
  end

  // The stage moves whenever the output can take a beat, and the decoded beat follows it
  assign stage_move = stage_valid && send_ready;
  assign beat_ready = !stage_valid || send_ready;
  assign beat_move = beat_valid && beat_ready;

  pbuf_ecrc u_ecrc (
    .clock           (clock),
    .beat_valid      (beat_move),
    .beat_first      (beat_sop),
    .beat_data       (checked),
    .beat_complement (beat_digest_dws[0]),
    .advance         (stage_move),
    .residue_zero    (residue_zero)
  );

  // Errors in the payload's words, poison
  assign corrected = beat_read && |(beat_corrected & beat_words);
  assign uncorrectable = beat_read && |(beat_uncorrectable & beat_words);
  assign nullify = beat_eop && (error_seen || uncorrectable);
  assign invert = (beat_read && beat_poison) || (beat_tail && tail_poison);

  // Tail of each payload beat, or from a TLP's end to its sop beat the header in the tail's places
  // for its size
  assign between_next = beat_move ? beat_eop : between;

  always_comb begin
    header_tail = next_header;
    if (!next_four_dw)
      header_tail = {next_header[95:0], 32'h0};
  end

  always_ff @(posedge clock) begin
    if (reset)
      between <= 1'b1;
    else
      between <= between_next;
  end

  always_ff @(posedge clock) begin
    if (between_next)
      tail <= header_tail;
    else if (beat_move && beat_read)
      tail <= payload[DWS-1:DWS-4];
  end

  always_ff @(posedge clock) begin
    if (beat_move && beat_read)
      tail_poison <= beat_poison;
  end

  always_ff @(posedge clock) begin
    if (reset)
      error_seen <= 1'b0;
    else if (beat_move)
      error_seen <= !beat_eop && (error_seen || uncorrectable);
  end

  assign tlp_formatted = beat_move && beat_eop;
  assign corrected_event = beat_move && corrected;

  always_ff @(posedge clock) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= beat_move || (stage_valid && !send_ready);
  end

  always_ff @(posedge clock) begin
    if (beat_move) begin
      stage_data <= assembled;
      stage_sop <= beat_sop;
      stage_eop <= beat_eop;
      stage_end_dw <= beat_eop ? beat_end_dw : '0;
      stage_src <= src;
      stage_user <= beat_sop ? user : '0;
      stage_nullify <= nullify;
      stage_invert <= invert;
      stage_np <= np;
      stage_check <= beat_eop && beat_digest && !nullify;
    end
  end

  // Residue check and parity
  assign ecrc_error = stage_check && !residue_zero;

  always_comb begin
    for (int w = 0; w < WORDS; w++)
      parity[w] = ^stage_data[64 * w +: 64] ^ stage_invert;
  end

  always_comb begin
    send_frame = '0;
    send_frame[EF_SOP] = stage_sop;
    send_frame[EF_EOP] = stage_eop;
    send_frame[EF_NULLIFY] = stage_nullify;
    send_frame[EF_ECRC_ERR] = ecrc_error;
    send_frame[EF_END_DW +: 3] = stage_end_dw;
    send_frame[EF_SRC +: CHANNEL_W] = stage_src;
    send_frame[EF_USER +: 3] = stage_user;
    send_frame[EF_PAR +: WORDS] = parity;
  end

  assign send_valid = stage_valid;
  assign send_data = stage_data;
  assign send_np = stage_np;

  assign nullified_event = stage_move && stage_eop && stage_nullify;
  assign ecrc_event = stage_move && ecrc_error;
  assign busy = stage_valid;

endmodule
