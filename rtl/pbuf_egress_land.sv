// Landing registers, reorder and SEC-DED decode of one egress
//
// Each bank's read beat for this egress lands in that bank's own register two cycles after its
// grant is reported, so the crossbar wire ends on a register whose enable is local. The beat
// slots wait in issue order, and the head slot takes the landing register of its bank, which puts
// the beats back in order, then is corrected from the syndromes that the bank sent with it. While
// the decoded beat cannot move on, the head waits and its landing register holds the beat, so the
// bank takes no new read.
module pbuf_egress_land
  import pbuf_pkg::*;
#(
  parameter int EGRESS = 0
) (
  input  logic                                 clock,
  input  logic                                 reset,

  // Banks
  input  logic [NUM_BANKS-1:0]                 rd_done,
  input  logic [NUM_BANKS-1:0]                 out_valid,
  input  logic [NUM_BANKS-1:0][CHANNEL_W-1:0]  out_egress,
  input  logic [NUM_BANKS-1:0][DATA_W-1:0]     out_data,
  input  logic [NUM_BANKS-1:0][CHECK_W-1:0]    out_check,
  output logic [NUM_BANKS-1:0]                 granted,
  output logic [NUM_BANKS-1:0]                 consumed,

  // Beat slots
  input  logic                                 slot_push,
  input  logic                                 slot_read,
  input  logic [BANK_W-1:0]                    slot_bank,
  input  logic                                 slot_sop,
  input  logic                                 slot_eop,
  input  logic                                 slot_poison,
  input  logic                                 slot_tail,
  input  logic [3:0]                           slot_words,
  input  logic [2:0]                           slot_end_dw,
  input  logic                                 slot_digest,
  input  logic                                 slot_four_dw,
  output logic                                 slot_room,

  // Decoded beat
  output logic                                 beat_valid,
  output logic                                 beat_read,
  output logic [DATA_W-1:0]                    beat_data,
  output logic [DATA_W/64-1:0]                 beat_corrected,
  output logic [DATA_W/64-1:0]                 beat_uncorrectable,
  output logic [DATA_W/64-1:0]                 beat_words,
  output logic                                 beat_sop,
  output logic                                 beat_eop,
  output logic                                 beat_poison,
  output logic                                 beat_tail,
  output logic [2:0]                           beat_end_dw,
  output logic                                 beat_digest,
  input  logic                                 beat_ready,

  // Source of each DW of the output beat: tail (the header in a sop beat) after a four- or
  // three-DW header, payload behind a four- or three-DW header, or digest; none past the end. Each
  // control is kept twice, one for each half of its DW.
  output logic [1:0][3:0]                      beat_tail_four,
  output logic [1:0][2:0]                      beat_tail_three,
  output logic [1:0][3:0]                      beat_payload_four,
  output logic [1:0][4:0]                      beat_payload_three,
  output logic [1:0][DATA_W/32-1:0]            beat_digest_dws,

  output logic                                 busy
);

  localparam int SLOTS = 8;
  localparam int FIELD_W = 14;
  localparam int SLOT_W = FIELD_W + BANK_W;
  localparam int WORDS = DATA_W / 64;
  localparam int DWS = DATA_W / 32;

  logic [NUM_BANKS-1:0] arrival;
  logic [NUM_BANKS-1:0] matching;
  logic [NUM_BANKS-1:0] landing_valid;
  logic [NUM_BANKS-1:0] landing_next;
  logic [NUM_BANKS-1:0][DATA_W-1:0] landing_data;
  logic [NUM_BANKS-1:0][CHECK_W-1:0] landing_syndrome;

  logic [SLOT_W-1:0] incoming;
  logic [SLOT_W-1:0] slot_entry [SLOTS];
  logic [3:0] slot_used;
  logic slots_empty;
  logic head_open;
  logic [3:0] slot_write;
  logic [3:0] slot_read_index;
  logic head_valid;
  logic head_landed;
  logic [FIELD_W-1:0] head;
  logic [SLOT_W-1:0] head_next;
  logic [NUM_BANKS-1:0] head_next_bank;
  logic head_next_landed;
  logic load_head;

  logic head_read;
  logic [NUM_BANKS-1:0] head_bank;
  logic head_sop;
  logic head_eop;
  logic head_poison;
  logic head_tail;
  logic [3:0] head_words;
  logic [2:0] head_end_dw;
  logic head_digest;
  logic head_four_dw;
  logic [DWS-1:0] head_kept;
  logic [DWS-1:0] head_digest_dws;

  logic beat_open;
  logic consume;
  logic [DATA_W-1:0] selected_data;
  logic [CHECK_W-1:0] selected_syndrome;
  logic [DATA_W-1:0] corrected_data;
  logic [WORDS-1:0] corrected;
  logic [WORDS-1:0] uncorrectable;

  // Grant reports, then the landing enable two cycles after the grant
  always_ff @(posedge clock) begin
    if (reset) begin
      granted <= '0;
      arrival <= '0;
    end else begin
      granted <= rd_done;
      arrival <= granted;
    end
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (arrival[b]) begin
        landing_data[b] <= out_data[b];
        landing_syndrome[b] <= out_check[b];
      end
    end
  end

  // A beat lands exactly two cycles after its grant report, as the checks below hold
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++)
      matching[b] = out_valid[b] && out_egress[b] == CHANNEL_W'(EGRESS);
  end

  assign landing_next = landing_valid | arrival;

  always_ff @(posedge clock) begin
    if (reset)
      landing_valid <= '0;
    else
      landing_valid <= landing_next & ~consumed;
  end

  // Slot queue with the head in a register of its own, which holds its bank one-hot for the select
  assign incoming = {slot_four_dw, slot_digest, slot_end_dw, slot_words, slot_tail, slot_poison,
                     slot_eop, slot_sop, slot_read, slot_bank};

  assign {head_four_dw, head_digest, head_end_dw, head_words, head_tail, head_poison, head_eop,
          head_sop, head_read} = head;

  // Queue pointers with a wrap bit, so the late take only steps the read pointer
  assign slot_used = slot_write - slot_read_index;
  assign slot_room = slot_used != 4'(SLOTS);
  assign slots_empty = slot_write == slot_read_index;
  assign head_open = !head_valid || consume;
  assign load_head = head_open && !slots_empty;

  // Whether the head's beat has landed is kept in a register, so the take waits on no select. A
  // new head's bank was not taken this cycle, since a bank is read again only after its take.
  // Slots always pass through the queue, which costs no latency since a read is granted two cycles
  // after its slot is written at the earliest.
  assign head_next = slot_entry[slot_read_index[2:0]];

  always_comb begin
    head_next_bank = '0;
    head_next_bank[head_next[BANK_W-1:0]] = head_next[BANK_W];
  end

  assign head_next_landed = !head_next[BANK_W] || |(head_next_bank & landing_next);

  always_ff @(posedge clock) begin
    if (slot_push)
      slot_entry[slot_write[2:0]] <= incoming;
    if (load_head) begin
      head <= head_next[SLOT_W-1:BANK_W];
      head_bank <= head_next_bank;
    end
  end

  always_ff @(posedge clock) begin
    if (load_head)
      head_landed <= head_next_landed;
    else
      head_landed <= head_landed | (|(head_bank & arrival));
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid <= 1'b0;
      slot_write <= '0;
      slot_read_index <= '0;
    end else begin
      head_valid <= load_head | (head_valid & !consume);
      slot_write <= slot_write + 4'(slot_push);
      slot_read_index <= slot_read_index + 4'(load_head);
    end
  end

  // Take the head when its beat has landed and the decoded beat register is free or moving on
  assign beat_open = !beat_valid || beat_ready;
  assign consume = head_valid && head_landed && beat_open;
  assign consumed = consume && head_read ? head_bank : '0;

  // Select and correct
  always_comb begin
    selected_data = '0;
    selected_syndrome = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      selected_data = selected_data | ({DATA_W{head_bank[b]}} & landing_data[b]);
      selected_syndrome = selected_syndrome | ({CHECK_W{head_bank[b]}} & landing_syndrome[b]);
    end
  end

  pbuf_secded_decode u_decode (
    .data           (selected_data),
    .syndrome       (selected_syndrome),
    .corrected_data (corrected_data),
    .corrected      (corrected),
    .uncorrectable  (uncorrectable)
  );

  // DWs of the output beat that stay, and the digest's place. The insertion select is worked out
  // here from the head slot, so that its controls leave registers with no decode ahead of the
  // ECRC's XOR tree. Two copies of each control halve the load of its register.
  always_comb begin
    for (int k = 0; k < DWS; k++) begin
      head_kept[k] = !head_eop || 3'(k) < head_end_dw || (3'(k) == head_end_dw && !head_digest);
      head_digest_dws[k] = head_eop && head_digest && 3'(k) == head_end_dw;
    end
  end

  always_ff @(posedge clock) begin
    if (beat_open) begin
      for (int half = 0; half < 2; half++) begin
        for (int k = 0; k < 4; k++) begin
          beat_tail_four[half][k] <= head_kept[k] && head_four_dw;
          beat_payload_four[half][k] <= head_kept[k + 4] && head_four_dw;
        end
        for (int k = 0; k < 3; k++)
          beat_tail_three[half][k] <= head_kept[k] && !head_four_dw;
        for (int k = 0; k < 5; k++)
          beat_payload_three[half][k] <= head_kept[k + 3] && !head_four_dw;
        beat_digest_dws[half] <= head_digest_dws;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= consume || (beat_valid && !beat_ready);
  end

  // The decoded beat register loads whenever it is free, taken or not, which keeps the take off its
  // enables. The flags are masked by the payload's words in the next stage.
  always_ff @(posedge clock) begin
    if (beat_open) begin
      beat_data <= corrected_data;
      beat_corrected <= corrected;
      beat_uncorrectable <= uncorrectable;
      beat_read <= head_read;
      beat_words <= head_words;
      beat_sop <= head_sop;
      beat_eop <= head_eop;
      beat_poison <= head_poison;
      beat_tail <= head_tail;
      beat_end_dw <= head_end_dw;
      beat_digest <= head_digest;
    end
  end

  assign busy = head_valid | !slots_empty | (|granted) | (|arrival) | (|landing_valid)
                | beat_valid;

  // Checks
  assert property (@(posedge clock) disable iff (reset !== 1'b0) arrival == matching);
  assert property (@(posedge clock) disable iff (reset !== 1'b0)
                   head_valid |-> head_landed == (!head_read || |(head_bank & landing_valid)));
  assert property (@(posedge clock) disable iff (reset !== 1'b0) |(arrival & landing_valid) == 1'b0);
  assert property (@(posedge clock) disable iff (reset !== 1'b0) slot_push |-> slot_room);

endmodule
