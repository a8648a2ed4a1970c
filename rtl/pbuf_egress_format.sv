// Header insertion, realignment and ECRC check of one egress
//
// Each output beat takes the header (sop beat) or the last three or four DWs of the previous
// payload beat, then the first DWs of the current one, so the tail of every payload beat is kept
// for the next. EP is merged into the header, the digest goes after the payload, and DWs past the
// end are sent as zeros. The ECRC takes every output beat whole as eight DWs, with EP and Type
// bit 0 forced to 1 and the digest complemented. Since the digest's complement is the CRC register
// in data order, the residue after the eop beat is then zero exactly when the digest matches,
// wherever the digest lies, so no beat needs realigning.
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
  output logic                 beat_ready,

  // Context of the TLP
  input  logic [127:0]         header,
  input  logic [31:0]          digest,
  input  logic                 four_dw,
  input  logic                 poisoned,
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
  logic tail_poison;
  logic error_seen;

  logic [DWS-1:0] zero_dws;
  logic [DWS-1:0] digest_dws;
  logic [DWS-1:0][31:0] payload;
  logic [3:0][31:0] header_words;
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

  // Header with EP merged
  always_comb begin
    header_words = header;
    header_words[0][DW0_EP] = header[DW0_EP] | poisoned;
  end

  assign payload = beat_data;

  // DWs past the end of the eop beat, and the digest's place
  always_comb begin
    for (int k = 0; k < DWS; k++) begin
      zero_dws[k] = beat_eop && 3'(k) > beat_end_dw;
      digest_dws[k] = beat_eop && beat_digest && 3'(k) == beat_end_dw;
    end
  end

  // Output beat
  always_comb begin
    for (int k = 0; k < DWS; k++) begin
      if (k < 3 || (k == 3 && four_dw)) begin
        if (beat_sop)
          assembled[k] = header_words[k];
        else if (four_dw)
          assembled[k] = tail[k];
        else
          assembled[k] = tail[k + 1];
      end else if (four_dw) begin
        assembled[k] = payload[k - 4];
      end else begin
        assembled[k] = payload[k - 3];
      end
      if (digest_dws[k])
        assembled[k] = digest;
      if (zero_dws[k])
        assembled[k] = '0;
    end
  end

  // ECRC view of the beat: forced header bits, digest complemented
  always_comb begin
    checked = assembled;
    if (beat_sop) begin
      checked[0][DW0_EP] = 1'b1;
      checked[0][DW0_TYPE] = 1'b1;
    end
    for (int k = 0; k < DWS; k++)
      if (digest_dws[k])
        checked[k] = ~digest;
  end

  // The stage moves whenever the output can take a beat, and the decoded beat follows it
  assign stage_move = stage_valid && send_ready;
  assign beat_ready = !stage_valid || send_ready;
  assign beat_move = beat_valid && beat_ready;

  pbuf_ecrc u_ecrc (
    .clock        (clock),
    .beat_valid   (beat_move),
    .beat_first   (beat_sop),
    .beat_data    (checked),
    .advance      (stage_move),
    .residue_zero (residue_zero)
  );

  // Errors in the payload's words, poison
  assign corrected = beat_read && |(beat_corrected & beat_words);
  assign uncorrectable = beat_read && |(beat_uncorrectable & beat_words);
  assign nullify = beat_eop && (error_seen || uncorrectable);
  assign invert = (beat_read && beat_poison) || (beat_tail && tail_poison);

  always_ff @(posedge clock) begin
    if (beat_move && beat_read) begin
      tail <= payload[DWS-1:DWS-4];
      tail_poison <= beat_poison;
    end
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
