// One egress channel: queue pop, chain walk, bank reads, reorder, decode, header insertion, ECRC
// check and the output skid buffer
//
// A popped TLP is walked through the link RAM, its beats are read from the banks in order with one
// read in flight per bank, and they come back into one landing register per bank. From the grant
// the beat takes seven cycles to the pins: landing (G+3), select and decode (G+4), header
// insertion and ECRC contribution (G+5), residue update and output register (G+6). The unit runs
// on its own gated clock, except for the pop side, which must follow the buffer manager and
// np_stall at any time.
module pbuf_egress
  import pbuf_pkg::*;
#(
  parameter int EGRESS = 0
) (
  input  logic                                clock,
  input  logic                                reset,
  input  logic                                scan_enable,

  // Configuration and events
  input  logic [2:0]                          mps,
  output logic [4:0]                          out_event,

  // Pins
  output logic [DATA_W-1:0]                   eg_data,
  output logic [FRAME_W-1:0]                  eg_frame,
  output logic                                eg_valid,
  input  logic                                eg_ready,
  input  logic                                eg_np_stall,

  // Buffer manager: queue pop
  output logic                                pop_request,
  output logic                                pop_np_allowed,
  input  logic                                pop_valid,
  input  logic [127:0]                        pop_header,
  input  logic [63:0]                         pop_meta,
  input  logic                                pop_np,

  // Buffer manager: link reads
  output logic                                lrd_valid,
  output logic [CHUNK_W-1:0]                  lrd_chunk,
  input  logic                                lrd_ready,
  input  logic                                lrd_resp_valid,
  input  logic [CHUNK_W-1:0]                  lrd_next,
  input  logic                                lrd_poison,
  input  logic                                lrd_last,

  // Buffer manager: frees and charge returns
  output logic                                free_valid,
  output logic [CHUNK_W-1:0]                  free_chunk,
  input  logic                                free_ready,
  output logic                                done_valid,
  output logic [CHANNEL_W-1:0]                done_src,
  output logic [1:0]                          done_class,
  output logic [4:0]                          done_chunks,
  input  logic                                done_ready,

  // Banks
  output logic                                rd_valid,
  output logic [NUM_BANKS-1:0]                rd_bank_select,
  output logic [ROW_W-1:0]                    rd_row,
  input  logic [NUM_BANKS-1:0]                rd_done,
  input  logic [NUM_BANKS-1:0]                out_valid,
  input  logic [NUM_BANKS-1:0][CHANNEL_W-1:0] out_egress,
  input  logic [NUM_BANKS-1:0][DATA_W-1:0]    out_data,
  input  logic [NUM_BANKS-1:0][CHECK_W-1:0]   out_check
);

  logic gated_clock;
  logic clock_enable;

  logic walk_valid;
  logic [CHUNK_W-1:0] walk_first;
  logic [4:0] walk_chunks;
  logic walk_drop;
  logic [CHANNEL_W-1:0] walk_src;
  logic [1:0] walk_class;
  logic walk_take;

  logic [7:0] tlp_final_beat;
  logic [7:0] tlp_last_beat;
  logic [2:0] tlp_end_dw;
  logic tlp_digest_present;
  logic [3:0] tlp_last_words;
  logic tlp_four_dw;
  logic tlp_issued;

  logic [127:0] next_header;
  logic next_four_dw;
  logic [31:0] format_digest;
  logic [CHANNEL_W-1:0] format_src;
  logic [2:0] format_user;
  logic format_np;
  logic tlp_formatted;

  logic item_valid;
  logic [CHUNK_W-1:0] item_chunk;
  logic item_has_chunk;
  logic item_poison;
  logic item_last;
  logic item_drop;
  logic [CHANNEL_W-1:0] item_src;
  logic [1:0] item_class;
  logic [4:0] item_charge;
  logic item_take;

  logic slot_push;
  logic slot_read;
  logic [BANK_W-1:0] slot_bank;
  logic slot_sop;
  logic slot_eop;
  logic slot_poison;
  logic slot_tail;
  logic [3:0] slot_words;
  logic [2:0] slot_end_dw;
  logic slot_digest;
  logic slot_four_dw;
  logic slot_room;

  logic open;
  logic [CHUNK_W-1:0] open_chunk;
  logic open_has_chunk;
  logic open_closed;
  logic open_last;
  logic [CHANNEL_W-1:0] open_src;
  logic [1:0] open_class;
  logic [4:0] open_charge;
  logic open_room;
  logic close;
  logic [NUM_BANKS-1:0] read_issued;
  logic [NUM_BANKS-1:0] granted;
  logic [NUM_BANKS-1:0] consumed;

  logic beat_valid;
  logic beat_read;
  logic [DATA_W-1:0] beat_data;
  logic [DATA_W/64-1:0] beat_corrected;
  logic [DATA_W/64-1:0] beat_uncorrectable;
  logic [DATA_W/64-1:0] beat_words;
  logic beat_sop;
  logic beat_eop;
  logic beat_poison;
  logic beat_tail;
  logic [2:0] beat_end_dw;
  logic beat_digest;
  logic [1:0][3:0] beat_tail_four;
  logic [1:0][2:0] beat_tail_three;
  logic [1:0][3:0] beat_payload_four;
  logic [1:0][4:0] beat_payload_three;
  logic [1:0][DATA_W/32-1:0] beat_digest_dws;

  logic send_valid;
  logic [DATA_W-1:0] send_data;
  logic [FRAME_W-1:0] send_frame;
  logic send_np;
  logic send_ready;
  logic beat_ready;

  logic sent;
  logic np_sent;
  logic mps_drop;
  logic corrected_event;
  logic nullified_event;
  logic ecrc_event;

  logic pop_busy;
  logic walk_busy;
  logic issue_busy;
  logic release_busy;
  logic land_busy;
  logic format_busy;
  logic output_busy;

  // Clock gate, enabled a cycle ahead while anything is in flight or a pop arrives
  always_ff @(posedge clock) begin
    if (reset)
      clock_enable <= 1'b1;
    else
      clock_enable <= pop_valid | pop_busy | walk_busy | issue_busy | release_busy | land_busy
                      | format_busy | output_busy;
  end

  pbuf_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (clock_enable | reset),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  pbuf_egress_pop u_pop (
    .clock                 (clock),
    .gated_clock           (gated_clock),
    .reset                 (reset),
    .mps                   (mps),
    .np_stall              (eg_np_stall),
    .pop_request           (pop_request),
    .pop_np_allowed        (pop_np_allowed),
    .pop_valid             (pop_valid),
    .pop_header            (pop_header),
    .pop_meta              (pop_meta),
    .pop_np                (pop_np),
    .walk_valid            (walk_valid),
    .walk_first            (walk_first),
    .walk_chunks           (walk_chunks),
    .walk_drop             (walk_drop),
    .walk_src              (walk_src),
    .walk_class            (walk_class),
    .walk_take             (walk_take),
    .issue_final_beat      (tlp_final_beat),
    .issue_last_beat       (tlp_last_beat),
    .issue_end_dw          (tlp_end_dw),
    .issue_digest_present  (tlp_digest_present),
    .issue_last_words      (tlp_last_words),
    .issue_four_dw         (tlp_four_dw),
    .issue_done            (tlp_issued),
    .next_header           (next_header),
    .next_four_dw          (next_four_dw),
    .format_digest         (format_digest),
    .format_src            (format_src),
    .format_user           (format_user),
    .format_np             (format_np),
    .format_done           (tlp_formatted),
    .np_sent               (np_sent),
    .mps_drop              (mps_drop),
    .busy                  (pop_busy)
  );

  pbuf_egress_walk u_walk (
    .clock          (gated_clock),
    .reset          (reset),
    .walk_valid     (walk_valid),
    .walk_first     (walk_first),
    .walk_chunks    (walk_chunks),
    .walk_drop      (walk_drop),
    .walk_src       (walk_src),
    .walk_class     (walk_class),
    .walk_take      (walk_take),
    .lrd_valid      (lrd_valid),
    .lrd_chunk      (lrd_chunk),
    .lrd_ready      (lrd_ready),
    .lrd_resp_valid (lrd_resp_valid),
    .lrd_next       (lrd_next),
    .lrd_poison     (lrd_poison),
    .lrd_last       (lrd_last),
    .item_valid     (item_valid),
    .item_chunk     (item_chunk),
    .item_has_chunk (item_has_chunk),
    .item_poison    (item_poison),
    .item_last      (item_last),
    .item_drop      (item_drop),
    .item_src       (item_src),
    .item_class     (item_class),
    .item_charge    (item_charge),
    .item_take      (item_take),
    .busy           (walk_busy)
  );

  pbuf_egress_issue u_issue (
    .clock          (gated_clock),
    .reset          (reset),
    .item_valid     (item_valid),
    .item_chunk     (item_chunk),
    .item_has_chunk (item_has_chunk),
    .item_poison    (item_poison),
    .item_last      (item_last),
    .item_drop      (item_drop),
    .item_src       (item_src),
    .item_class     (item_class),
    .item_charge    (item_charge),
    .item_take      (item_take),
    .tlp_final_beat (tlp_final_beat),
    .tlp_last_beat  (tlp_last_beat),
    .tlp_end_dw     (tlp_end_dw),
    .tlp_digest_present (tlp_digest_present),
    .tlp_last_words (tlp_last_words),
    .tlp_four_dw    (tlp_four_dw),
    .tlp_issued     (tlp_issued),
    .rd_valid       (rd_valid),
    .rd_bank_select (rd_bank_select),
    .rd_row         (rd_row),
    .consumed       (consumed),
    .slot_push      (slot_push),
    .slot_read      (slot_read),
    .slot_bank      (slot_bank),
    .slot_sop       (slot_sop),
    .slot_eop       (slot_eop),
    .slot_poison    (slot_poison),
    .slot_tail      (slot_tail),
    .slot_words     (slot_words),
    .slot_end_dw    (slot_end_dw),
    .slot_digest    (slot_digest),
    .slot_four_dw   (slot_four_dw),
    .slot_room      (slot_room),
    .open           (open),
    .open_chunk     (open_chunk),
    .open_has_chunk (open_has_chunk),
    .open_closed    (open_closed),
    .open_last      (open_last),
    .open_src       (open_src),
    .open_class     (open_class),
    .open_charge    (open_charge),
    .open_room      (open_room),
    .close          (close),
    .read_issued    (read_issued),
    .busy           (issue_busy)
  );

  pbuf_egress_release u_release (
    .clock          (gated_clock),
    .reset          (reset),
    .open           (open),
    .open_chunk     (open_chunk),
    .open_has_chunk (open_has_chunk),
    .open_closed    (open_closed),
    .open_last      (open_last),
    .open_src       (open_src),
    .open_class     (open_class),
    .open_charge    (open_charge),
    .open_room      (open_room),
    .close          (close),
    .read_issued    (read_issued),
    .granted        (granted),
    .free_valid     (free_valid),
    .free_chunk     (free_chunk),
    .free_ready     (free_ready),
    .done_valid     (done_valid),
    .done_src       (done_src),
    .done_class     (done_class),
    .done_chunks    (done_chunks),
    .done_ready     (done_ready),
    .busy           (release_busy)
  );

  pbuf_egress_land #(
    .EGRESS (EGRESS)
  ) u_land (
    .clock              (gated_clock),
    .reset              (reset),
    .rd_done            (rd_done),
    .out_valid          (out_valid),
    .out_egress         (out_egress),
    .out_data           (out_data),
    .out_check          (out_check),
    .granted            (granted),
    .consumed           (consumed),
    .slot_push          (slot_push),
    .slot_read          (slot_read),
    .slot_bank          (slot_bank),
    .slot_sop           (slot_sop),
    .slot_eop           (slot_eop),
    .slot_poison        (slot_poison),
    .slot_tail          (slot_tail),
    .slot_words         (slot_words),
    .slot_end_dw        (slot_end_dw),
    .slot_digest        (slot_digest),
    .slot_four_dw       (slot_four_dw),
    .slot_room          (slot_room),
    .beat_valid         (beat_valid),
    .beat_read          (beat_read),
    .beat_data          (beat_data),
    .beat_corrected     (beat_corrected),
    .beat_uncorrectable (beat_uncorrectable),
    .beat_words         (beat_words),
    .beat_sop           (beat_sop),
    .beat_eop           (beat_eop),
    .beat_poison        (beat_poison),
    .beat_tail          (beat_tail),
    .beat_end_dw        (beat_end_dw),
    .beat_digest        (beat_digest),
    .beat_tail_four     (beat_tail_four),
    .beat_tail_three    (beat_tail_three),
    .beat_payload_four  (beat_payload_four),
    .beat_payload_three (beat_payload_three),
    .beat_digest_dws    (beat_digest_dws),
    .beat_ready         (beat_ready),
    .busy               (land_busy)
  );

  pbuf_egress_format u_format (
    .clock              (gated_clock),
    .reset              (reset),
    .beat_valid         (beat_valid),
    .beat_read          (beat_read),
    .beat_data          (beat_data),
    .beat_corrected     (beat_corrected),
    .beat_uncorrectable (beat_uncorrectable),
    .beat_words         (beat_words),
    .beat_sop           (beat_sop),
    .beat_eop           (beat_eop),
    .beat_poison        (beat_poison),
    .beat_tail          (beat_tail),
    .beat_end_dw        (beat_end_dw),
    .beat_digest        (beat_digest),
    .beat_tail_four     (beat_tail_four),
    .beat_tail_three    (beat_tail_three),
    .beat_payload_four  (beat_payload_four),
    .beat_payload_three (beat_payload_three),
    .beat_digest_dws    (beat_digest_dws),
    .beat_ready         (beat_ready),
    .next_header        (next_header),
    .next_four_dw       (next_four_dw),
    .digest             (format_digest),
    .src                (format_src),
    .user               (format_user),
    .np                 (format_np),
    .tlp_formatted      (tlp_formatted),
    .send_valid         (send_valid),
    .send_data          (send_data),
    .send_frame         (send_frame),
    .send_np            (send_np),
    .send_ready         (send_ready),
    .corrected_event    (corrected_event),
    .nullified_event    (nullified_event),
    .ecrc_event         (ecrc_event),
    .busy               (format_busy)
  );

  pbuf_egress_output u_output (
    .clock         (gated_clock),
    .reset         (reset),
    .send_valid    (send_valid),
    .send_data     (send_data),
    .send_frame    (send_frame),
    .send_np       (send_np),
    .send_ready    (send_ready),
    .eg_valid      (eg_valid),
    .eg_data       (eg_data),
    .eg_frame      (eg_frame),
    .eg_ready      (eg_ready),
    .sent          (sent),
    .np_sent       (np_sent),
    .busy          (output_busy)
  );

  // Events: sent, MPS drop, corrected beat, nullified, ECRC error
  always_ff @(posedge gated_clock) begin
    if (reset)
      out_event <= '0;
    else
      out_event <= {ecrc_event, nullified_event, corrected_event, mps_drop, sent};
  end

endmodule
