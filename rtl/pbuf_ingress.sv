// Ingress unit of one channel: FIFO words in, striped payload beats and TLP records out
//
// The FIFO's head word is checked for parity and framing where the FIFO holds it, then realigned so
// that payload DW0 is DW0 of chunk beat 0, given its SEC-DED check bits and deposited into the
// write slot of its bank. The pop comes from a register, and a word popped while the frame stage
// is stalled waits in a skid register. The header and metadata wait in a record until the TLP's
// writes are granted, and records of stored TLPs leave in arrival order. A dropped TLP's chunks are
// freed in the background once its writes are granted, so that the records behind it need not
// wait, and a channel reset drops the TLP in progress in the same way. A dropped TLP that returns
// no credits, such as an aborted copy, keeps its chunks for the channel's next takes instead. A TLP
// whose charge is more than the chunk credits that its link holds takes no chunk and stores
// nothing: it can only be an aborted copy or malformed, and one that arrives whole halts the
// channel. The unit runs on a clock that is gated while it has nothing to do.
module pbuf_ingress
  import pbuf_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         rx_reset,
  input  logic                         scan_enable,

  // FIFO read side
  input  logic                         fifo_valid,
  input  logic [271:0]                 fifo_word,
  output logic                         fifo_pop,
  input  logic [5:0]                   fifo_level,
  input  logic                         fifo_accepting,
  output logic                         flush,
  output logic                         core_ready,

  // Registers
  input  logic [NUM_CHANNELS-1:0][2:0] mps,
  input  logic [3:0]                   ecc_inject,
  output logic                         inject_taken,

  // Bank write bus
  output logic                         wr_valid,
  output logic [NUM_BANKS-1:0]         wr_bank_select,
  output logic [ROW_W-1:0]             wr_row,
  output logic [DATA_W-1:0]            wr_data,
  output logic [CHECK_W-1:0]           wr_check,
  output logic                         wr_urgent,
  input  logic [NUM_BANKS-1:0]         wr_done,

  // Buffer manager
  input  logic                         chunk_valid,
  input  logic [CHUNK_W-1:0]           chunk_id,
  output logic                         chunk_take,
  output logic                         charge_valid,
  output logic [1:0]                   charge_class,
  output logic [4:0]                   charge_chunks,
  output logic                         link_valid,
  output logic [CHUNK_W-1:0]           link_chunk,
  output logic [CHUNK_W-1:0]           link_next,
  output logic                         link_poison,
  output logic                         link_last,
  input  logic                         link_ready,
  output logic                         free_valid,
  output logic [CHUNK_W-1:0]           free_chunk,
  input  logic                         free_ready,
  input  logic [5:0]                   chunk_room,
  output logic                         tlp_valid,
  output logic                         tlp_store,
  output logic                         tlp_return,
  output logic [1:0]                   tlp_class,
  output logic [4:0]                   tlp_chunks,
  output logic [CHANNEL_W-1:0]         tlp_dest,
  output logic [127:0]                 tlp_header,
  output logic [63:0]                  tlp_meta,
  input  logic                         tlp_ready,
  output logic                         flush_done,

  // Events and status
  output logic [5:0]                   in_event,
  output logic                         halted,
  output logic                         accepting
);

  // Half the FIFO: at one beat per rx_fclk cycle the other 16 words last 24 core cycles, time
  // enough for urgent priority at the banks to drain it before the write side fills it.
  localparam int URGENT_LEVEL = 16;

  typedef enum logic [1:0] {
    STATE_RUN,
    STATE_FLUSH,
    STATE_RESTART
  } state_t;

  // Clock gate
  logic gated_clock;
  logic gate_enable;
  logic wake;
  logic working;

  // Entry registers
  logic [NUM_CHANNELS-1:0][2:0] mps_q;
  logic [3:0] inject_q;
  logic [NUM_BANKS-1:0] done_q;
  logic offer_valid;
  logic [CHUNK_W-1:0] offer_id;

  // Reset and flush
  state_t state;
  logic flushing;
  logic pipeline_idle;

  // Entry word: the FIFO's head, or the skid register after a pop that the frame stage did not
  // take. Both carry the parity check results in place of the parity bits.
  logic [271:0] head_word;
  logic [3:0] head_error;
  logic skid_valid;
  logic skid_next;
  logic [271:0] skid_word;
  logic [271:0] word;
  logic word_valid;
  logic [DATA_W-1:0] word_data;
  logic [2:0] word_end_dw;
  logic [CHANNEL_W-1:0] word_dest;
  logic [2:0] word_user;
  logic word_sop;
  logic word_eop;
  logic word_abort;
  logic word_lost;
  logic [3:0] word_error;
  logic word_taken;

  // Frame decisions
  logic token_valid;
  logic token_sop;
  logic token_data;
  logic token_close;
  logic token_store;
  logic token_return;
  logic token_header4;
  logic token_long;

  // Stage B: decoded beat
  logic b_valid;
  logic b_phase;
  logic b_sop;
  logic b_store_data;
  logic b_close;
  logic b_store;
  logic b_return;
  logic b_header4;
  logic b_long;
  logic [7:0][31:0] b_data;
  logic [3:0] b_error;
  logic [2:0] b_end_dw;
  logic [CHANNEL_W-1:0] b_dest;
  logic [2:0] b_user;
  logic b_accept;
  logic b_done;

  // Poison of the TLP in stage B, from the registered parity results
  logic b_word_poison;
  logic b_poisoned;
  logic tlp_poisoned;
  logic poisoned_event;

  // Header of the sop beat in stage B
  logic [2:0] sop_fmt;
  logic [10:0] sop_payload;
  logic [7:0] sop_beats;
  logic [7:0] sop_last_mask;
  logic [4:0] sop_charge;
  logic [1:0] sop_class;
  logic sop_over;
  logic charge_last_valid;
  logic [4:0] charge_last_chunks;
  logic [5:0] room_left;
  logic [6:0] room_left_next;

  // TLP at realignment
  logic tlp_storing;
  logic tlp_over;
  logic b_store_ok;
  logic stored_event;
  logic over_halt;
  logic halt_pending;
  logic [7:0] tlp_remaining;
  logic remaining_one;
  logic remaining_two;
  logic [2:0] tlp_beat;
  logic [7:0] tlp_last_mask;
  logic [4:0] tlp_taken;
  logic [CHUNK_W-1:0] tlp_chunk;

  // Realignment step
  logic sop_step;
  logic sop_done;
  logic emit_body;
  logic emit_drain;
  logic emit;
  logic need_second;
  logic close_now;
  logic close_record;
  logic close_chunks;
  logic close_bus;
  logic new_chunk;
  logic chunk_ready;
  logic [CHUNK_W-1:0] beat_chunk;
  logic [BANK_W-1:0] beat_bank;
  logic [ROW_W-1:0] beat_row;
  logic close_ready;
  logic step_ok;
  logic [4:0][31:0] hold;
  logic [4:0] hold_error;
  logic [7:0] b_dw_error;
  logic [7:0][31:0] beat;
  logic [DATA_W-1:0] beat_bits;
  logic [7:0] beat_error;
  logic [7:0] beat_mask;
  logic beat_poison;

  // Chunk allocation
  logic take_check;
  logic take_decide;
  logic take_wanted;
  logic keep_valid;
  logic [CHUNK_W-1:0] keep_chunk;
  logic keep_take;
  logic keep_room;
  logic close_keep;
  logic allocation_open;
  logic sop_allocation;
  logic got_chunk;
  logic next_valid;
  logic [CHUNK_W-1:0] next_id;
  logic list_push;
  logic [CHUNK_W-1:0] list_push_chunk;
  logic list_push_poison;
  logic list_mark_poison;
  logic list_full;
  logic record_room;
  logic drop_room;
  logic record_idle;

  // Stage C: realigned beat on the write bus
  logic c_valid;
  logic c_beat;
  logic c_close;
  logic c_load;
  logic c_go;
  logic c_accept;
  logic [CHECK_W-1:0] beat_check;
  logic [NUM_BANKS-1:0] beat_select;
  logic beat_free;
  logic held_free;
  logic deposit_next;

  // Write slots
  logic [NUM_BANKS-1:0] busy;
  logic [NUM_BANKS-1:0] busy_after;
  logic bus_close;
  logic inject_wait;
  logic inject_apply;
  logic [1:0] inject_bits;

  // Clock gate, enabled a cycle ahead. The registered enable gives one more edge after the last
  // activity, which ends every output pulse, so no further margin is kept.
  assign wake = reset | rx_reset | fifo_valid | working;

  always_ff @(posedge clock)
    gate_enable <= wake;

  pbuf_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // Entry registers. The frame stage checks a head word in the first cycle after the clock wakes,
  // so MPS is sampled on the free clock to be current then.
  always_ff @(posedge clock)
    mps_q <= mps;

  always_ff @(posedge gated_clock) begin
    inject_q <= ecc_inject;
    offer_id <= chunk_id;
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      done_q <= '0;
      offer_valid <= 1'b0;
      wr_urgent <= 1'b0;
    end else begin
      done_q <= wr_done;
      offer_valid <= chunk_valid;
      wr_urgent <= fifo_level >= 6'(URGENT_LEVEL);
    end
  end

  // Entry word
  assign flushing = rx_reset | state == STATE_FLUSH;

  always_comb begin
    for (int w = 0; w < 4; w++)
      head_error[w] = ^fifo_word[64 * w +: 64] ^ fifo_word[264 + w];
  end

  assign head_word = {fifo_word[271:268], head_error, fifo_word[263:0]};
  assign word = skid_valid ? skid_word : head_word;
  assign word_valid = skid_valid || (fifo_valid && fifo_pop);

  assign word_data = word[255:0];
  assign word_end_dw = word[258:256];
  assign word_dest = word[260:259];
  assign word_user = word[263:261];
  assign word_error = word[267:264];
  assign word_sop = word[268];
  assign word_eop = word[269];
  assign word_abort = word[270];
  assign word_lost = word[271];

  // A popped word that the frame stage does not take waits in the skid register, and a flush
  // empties it with the FIFO
  assign skid_next = word_valid && !word_taken && !flushing;

  always_ff @(posedge gated_clock) begin
    if (reset)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_next;
  end

  // Loaded whenever the skid register is free, so that the pop output drives no load enable
  always_ff @(posedge gated_clock) begin
    if (!skid_valid)
      skid_word <= head_word;
  end

  // The pop steers the FIFO's read address, so it comes straight from a register on the free
  // clock. It is raised when the skid register will be free and the next edge reaches the unit,
  // with or without a word at the FIFO, which ignores a pop while it shows none. Where the gated
  // clock skipped the last edge the skid register was empty, so skid_next can then only hold back
  // a pop, never lose a word.
  always_ff @(posedge clock) begin
    if (reset)
      fifo_pop <= 1'b0;
    else
      fifo_pop <= wake && !skid_next;
  end

  pop_over_held_word: assert property (@(posedge clock) disable iff (reset !== 1'b0)
    fifo_pop |-> !skid_valid)
    else $error("pbuf_ingress: pop while the skid register holds a word");

  pbuf_ingress_frame u_frame (
    .clock          (gated_clock),
    .reset          (reset),
    .flushing       (flushing),
    .rx_reset       (rx_reset),
    .mps            (mps_q),
    .word_valid     (word_valid),
    .word_dw0       (word_data[31:0]),
    .word_error     (word_error[1:0]),
    .word_sop       (word_sop),
    .word_eop       (word_eop),
    .word_abort     (word_abort),
    .word_lost      (word_lost),
    .word_end_dw    (word_end_dw),
    .word_dest      (word_dest),
    .word_taken     (word_taken),
    .token_ready    (b_accept),
    .token_valid    (token_valid),
    .token_sop      (token_sop),
    .token_data     (token_data),
    .token_close    (token_close),
    .token_store    (token_store),
    .token_return   (token_return),
    .token_header4  (token_header4),
    .token_long     (token_long),
    .poisoned_event (poisoned_event),
    .stored_event   (stored_event),
    .over_halt      (over_halt),
    .halted         (halted),
    .halt_pending   (halt_pending),
    .events         (in_event)
  );

  // Stage B
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      b_valid <= 1'b0;
      b_phase <= 1'b0;
    end else if (b_accept) begin
      b_valid <= token_valid;
      b_phase <= 1'b0;
    end else if (step_ok) begin
      b_phase <= 1'b1;
    end
  end

  // Loaded whenever stage B is free, token or not, so that parity reaches no load enable
  always_ff @(posedge gated_clock) begin
    if (b_accept) begin
      b_sop <= token_sop;
      b_store_data <= token_data;
      b_close <= token_close;
      b_store <= token_store;
      b_return <= token_return;
      b_header4 <= token_header4;
      b_long <= token_long;
      b_data <= word_data;
      b_error <= word_error;
      b_end_dw <= word_end_dw;
      b_dest <= word_dest;
      b_user <= word_user;
    end
  end

  // Poison of a stored TLP: a parity error in any word of its beats after the sop beat, or in
  // words 2 and 3 of the sop beat. It is merged here from the registered parity results rather than
  // in the frame stage, to keep the FIFO's late outputs off its OR, and the frame stage counts it
  // when the TLP closes.
  assign b_word_poison = |(b_error & (b_sop ? 4'b1100 : 4'b1111));
  assign b_poisoned = b_store_ok && ((tlp_poisoned && !b_sop) || b_word_poison);

  always_ff @(posedge gated_clock) begin
    if (b_done)
      tlp_poisoned <= (tlp_poisoned && !b_sop) || b_word_poison;
  end

  assign poisoned_event = close_now && step_ok && b_poisoned;
  assign stored_event = close_now && step_ok && b_store_ok;
  assign over_halt = close_now && step_ok && b_store && tlp_over;

  // Header of the sop beat
  assign sop_fmt = b_data[0][DW0_FMT +: 3];
  assign sop_payload = payload_dws(sop_fmt, b_data[0][DW0_LENGTH +: 10]);
  assign sop_beats = 8'((sop_payload + 11'd7) >> 3);
  assign sop_charge = chunk_charge(sop_payload);
  assign sop_class = credit_class(sop_fmt, b_data[0][DW0_TYPE +: 5]);

  // The chunk credits that the link holds. The buffer manager's count includes a charge from the
  // second cycle after the one in which charge_valid reports it, so the charges reported in the
  // two cycles before are taken off here and registered, and the one reported in this cycle at
  // the sop. Two TLPs cannot close in
  // successive cycles, since a sop step lies between them, so one charge of the two is taken off.
  // A TLP whose charge is larger was sent on no credits of its own, so it is an aborted copy,
  // malformed, or beyond the link's credits, and it takes no chunk. The chunks that a channel holds
  // uncharged, those of the TLP in progress and those kept from drops, then stay within its link's
  // credits, and the credits of the other links stay free. These registers run on the free clock,
  // since the gated clock may stop while a charge is a cycle old.
  always_ff @(posedge clock) begin
    if (reset)
      charge_last_valid <= 1'b0;
    else
      charge_last_valid <= charge_valid;
    charge_last_chunks <= charge_chunks;
  end

  assign room_left_next = 7'(chunk_room) - (charge_valid ? 7'(charge_chunks)
                                            : charge_last_valid ? 7'(charge_last_chunks) : 7'd0);

  always_ff @(posedge clock) begin
    if (reset)
      room_left <= '0;
    else
      room_left <= room_left_next[6] ? 6'd0 : room_left_next[5:0];
  end

  assign sop_over = sop_charge != '0
                    && 7'(sop_charge) + (charge_valid ? 7'(charge_chunks) : 7'd0) > 7'(room_left);

  always_comb begin
    for (int k = 0; k < 8; k++)
      sop_last_mask[k] = 3'(k) <= 3'(sop_payload - 11'd1);
  end

  // One step of the realignment stage. A token takes a second step when its TLP opens and ends in
  // the same beat, or when its eop beat still holds a whole stored beat after the first step.
  assign sop_step = b_valid && b_sop && !b_phase;
  assign emit_body = b_valid && !b_phase && b_store_data && !tlp_over && !b_sop && remaining_one;
  assign emit_drain = b_valid && b_phase && b_store_ok && remaining_one;
  assign emit = emit_body || emit_drain;
  assign need_second = b_close && (b_sop || (b_store_ok && (emit_body ? remaining_two : remaining_one)));
  assign close_now = b_valid && b_close && (b_phase || !need_second);

  assign new_chunk = emit && tlp_beat == 3'd0;
  assign chunk_ready = next_valid || got_chunk;
  assign beat_chunk = !new_chunk ? tlp_chunk : next_valid ? next_id : offer_id;
  // An aborted TLP is never charged and leaves no record, and it keeps its chunks for the next
  // takes, so it waits for a drop entry only while kept chunks are being freed. A close that leaves
  // a record waits until the next record has an entry, so that a sop never waits: an aborted copy
  // of a replay uses its replay's credits, which then no longer bound the FIFO.
  assign close_record = b_store_ok || b_return;
  assign close_keep = !b_store_ok && !b_return && !flushing && keep_room;
  assign close_chunks = !b_store_ok && tlp_taken != '0 && !close_keep;
  assign close_bus = close_record || close_chunks;
  assign close_ready = !chunk_take && (!take_check || new_chunk)
                       && (close_chunks ? drop_room : !close_record || record_room);

  assign step_ok = (!(emit || close_now) || c_accept) && (!new_chunk || chunk_ready)
                   && (!close_now || close_ready);
  assign sop_done = sop_step && step_ok;
  assign b_done = b_valid && step_ok && (b_phase || !need_second);
  assign b_accept = !b_valid || b_done;

  // Realignment: a stored beat is the tail of one input beat and the head of the next
  always_comb begin
    for (int k = 0; k < 8; k++)
      b_dw_error[k] = b_error[k / 2];
    for (int k = 0; k < 4; k++) begin
      beat[k] = hold[k];
      beat_error[k] = hold_error[k];
    end
    beat[4] = b_header4 ? b_data[0] : hold[4];
    beat_error[4] = b_header4 ? b_dw_error[0] : hold_error[4];
    for (int k = 5; k < 8; k++) begin
      beat[k] = b_header4 ? b_data[k - 4] : b_data[k - 5];
      beat_error[k] = b_header4 ? b_dw_error[k - 4] : b_dw_error[k - 5];
    end
  end

  always_ff @(posedge gated_clock) begin
    if (b_valid && !b_phase && b_store_data && step_ok) begin
      for (int k = 0; k < 4; k++) begin
        hold[k] <= b_header4 ? b_data[k + 4] : b_data[k + 3];
        hold_error[k] <= b_header4 ? b_dw_error[k + 4] : b_dw_error[k + 3];
      end
      hold[4] <= b_data[7];
      hold_error[4] <= b_dw_error[7];
    end
  end

  assign beat_mask = remaining_two ? 8'hff : tlp_last_mask;
  assign beat_poison = |(beat_error & beat_mask);
  assign {beat_bank, beat_row} = beat_place(beat_chunk, tlp_beat);

  // TLP state. The stage keeps a TLP that the frame stage stores unless its charge was over the
  // link's credits; the frame stage then halts the channel. Where a sop token also closes, the
  // flag is read only in its second step.
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      tlp_storing <= 1'b0;
    end else if (sop_done) begin
      tlp_storing <= b_store_data && !sop_over;
    end else if (close_now && step_ok) begin
      tlp_storing <= 1'b0;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (sop_done)
      tlp_over <= sop_over;
  end

  assign b_store_ok = b_store && !tlp_over;

  always_ff @(posedge gated_clock) begin
    if (sop_done)
      tlp_last_mask <= sop_last_mask;
  end

  // Stored beats still to come, with flags for one and two left so that no compare sits in a stall
  always_ff @(posedge gated_clock) begin
    if (sop_done) begin
      tlp_remaining <= sop_beats;
      remaining_one <= sop_beats != '0;
      remaining_two <= sop_beats > 8'd1;
      tlp_beat <= '0;
    end else if (step_ok) begin
      if (emit) begin
        tlp_remaining <= tlp_remaining - 8'd1;
        remaining_one <= remaining_two;
        remaining_two <= tlp_remaining > 8'd2;
        tlp_beat <= tlp_beat + 3'd1;
      end
      if (new_chunk)
        tlp_chunk <= beat_chunk;
    end
  end

  // The charge is loaded at sop, where it bounds the chunks that the TLP takes, and reported at the
  // close of a TLP that leaves a record. The register still holds it then, since the next sop
  // comes a step later at the earliest.
  always_ff @(posedge gated_clock) begin
    if (reset)
      charge_valid <= 1'b0;
    else
      charge_valid <= close_now && step_ok && close_record;
  end

  always_ff @(posedge gated_clock) begin
    if (sop_done) begin
      charge_class <= sop_class;
      charge_chunks <= sop_charge;
    end
  end

  // Chunk allocation, from the sop step on, at most one chunk ahead of use and never past the charge.
  // The offer is seen through an entry register, so a take is confirmed by the offer as it stood in
  // the take cycle. A TLP of three beats or more makes its first take in the sop step itself,
  // because one that waited a further cycle for its chunk would fall behind the link, with nothing
  // to bound the FIFO where it is aborted and replayed. A two-beat TLP waits that cycle, so that its
  // eop, when aborted, can arrive first and the TLP takes no chunk.
  // A chunk kept from a drop is taken ahead of the offer and is the next one a cycle later. Aborted
  // copies then reuse their own chunks at line rate, where the round trip through the free list
  // would let the FIFO fill whenever no other chunk is free.
  assign allocation_open = tlp_storing && !(b_valid && b_close && !b_store) && tlp_taken < charge_chunks;
  assign sop_allocation = sop_step && b_store_data && b_long && !sop_over;
  assign take_wanted = (allocation_open || sop_allocation) && !next_valid && !chunk_take && !take_check
                       && !list_full;
  assign take_decide = take_wanted && offer_valid && !keep_valid;
  assign keep_take = take_wanted && keep_valid;
  assign got_chunk = take_check && offer_valid;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      chunk_take <= 1'b0;
      take_check <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      chunk_take <= take_decide;
      take_check <= chunk_take;
      if (step_ok && (new_chunk || close_now))
        next_valid <= 1'b0;
      else if (got_chunk || keep_take)
        next_valid <= 1'b1;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (got_chunk)
      next_id <= offer_id;
    else if (keep_take)
      next_id <= keep_chunk;
  end

  always_ff @(posedge gated_clock) begin
    if (sop_done)
      tlp_taken <= 5'(keep_take);
    else if (got_chunk || keep_take)
      tlp_taken <= tlp_taken + 5'd1;
  end

  keep_take_at_close: assert property (@(posedge gated_clock) disable iff (reset !== 1'b0)
    keep_take |-> !(close_now && step_ok))
    else $error("pbuf_ingress: a kept chunk taken as the TLP closes");

  // A dropped TLP hands its spare chunk to the list, to be freed or kept with the others. Every
  // chunk taken is in the list or held as the next one, so the list holds tlp_taken less next_valid
  // of them.
  assign list_push = step_ok && (new_chunk || (close_now && next_valid));
  assign list_push_chunk = new_chunk ? beat_chunk : next_id;
  assign list_push_poison = new_chunk && beat_poison;
  assign list_mark_poison = step_ok && emit && !new_chunk && beat_poison;

  pbuf_ingress_record #(
    .CHANNEL (CHANNEL)
  ) u_record (
    .clock               (gated_clock),
    .reset               (reset),
    .flushing            (flushing),
    .list_push           (list_push),
    .list_push_chunk     (list_push_chunk),
    .list_push_poison    (list_push_poison),
    .list_mark_poison    (list_mark_poison),
    .list_full           (list_full),
    .keep_valid          (keep_valid),
    .keep_chunk          (keep_chunk),
    .keep_take           (keep_take),
    .keep_room           (keep_room),
    .open_valid          (sop_done),
    .open_class          (sop_class),
    .open_chunks         (sop_charge),
    .open_dest           (b_dest),
    .open_header         ({b_data[3] & {32{b_header4}}, b_data[2], b_data[1], b_data[0]}),
    .open_payload        (sop_payload),
    .open_user           (b_user),
    .open_room           (record_room),
    .first_valid         (step_ok && new_chunk && tlp_taken == 5'(next_valid)),
    .first_chunk         (beat_chunk),
    .closing             (close_now),
    .close_valid         (close_now && step_ok),
    .close_store         (b_store_ok),
    .close_return        (b_return),
    .close_keep          (close_keep),
    .close_poisoned      (b_poisoned),
    .close_digest        (b_data[b_end_dw]),
    .close_entries       (tlp_taken + 5'(got_chunk)),
    .close_class         (charge_class),
    .close_chunks        (charge_chunks),
    .drop_room           (drop_room),
    .bus_close           (bus_close),
    .bus_busy            (busy_after & ~wr_done),
    .bank_done           (wr_done),
    .link_valid          (link_valid),
    .link_chunk          (link_chunk),
    .link_next           (link_next),
    .link_poison         (link_poison),
    .link_last           (link_last),
    .link_ready          (link_ready),
    .free_valid          (free_valid),
    .free_chunk          (free_chunk),
    .free_ready          (free_ready),
    .tlp_valid           (tlp_valid),
    .tlp_store           (tlp_store),
    .tlp_return          (tlp_return),
    .tlp_class           (tlp_class),
    .tlp_chunks          (tlp_chunks),
    .tlp_dest            (tlp_dest),
    .tlp_header          (tlp_header),
    .tlp_meta            (tlp_meta),
    .tlp_ready           (tlp_ready),
    .idle                (record_idle)
  );

  // Stage C holds the realigned beat on the write bus. A beat is deposited in the cycle in which
  // wr_valid is high, and wr_valid is registered from whether the slot of the beat's bank is free
  // after the edge, so that the stall starts at a flop. A done pulse therefore frees its slot for
  // the write bus a cycle after it is registered here.
  // A TLP's end goes down the bus only where a record or a drop entry waits for it.
  assign c_load = b_valid && step_ok && (emit || (close_now && close_bus));
  assign c_go = !c_beat || wr_valid;
  assign c_accept = !c_valid || c_go;

  assign beat_bits = beat;
  assign beat_select = NUM_BANKS'(1) << beat_bank;
  assign beat_free = (busy_after & beat_select) == '0;
  assign held_free = (busy_after & wr_bank_select) == '0;

  // Both candidates are looked up before the late step decision picks one
  assign deposit_next = c_accept ? c_load && emit && beat_free : held_free;

  pbuf_secded_encode u_encode (
    .data  (beat_bits),
    .check (beat_check)
  );

  // A slot is busy from its deposit until its done pulse has been registered here. The records
  // take the done pulse as it arrives instead: a record's mask sits two gates behind the bank's
  // done flop, and a done in the cycle of the snapshot is for the slot's previous write.
  assign bus_close = c_valid && c_close && c_go;
  assign busy_after = (busy & ~done_q) | (wr_valid ? wr_bank_select : '0);

  assign inject_apply = deposit_next && !inject_wait && inject_q[1:0] != 2'b00
                        && inject_q[3:2] == CHANNEL_W'(CHANNEL);
  assign inject_bits = {inject_apply && inject_q[1], inject_apply};

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      c_valid <= 1'b0;
      wr_valid <= 1'b0;
      busy <= '0;
      inject_taken <= 1'b0;
      inject_wait <= 1'b0;
    end else begin
      if (c_accept)
        c_valid <= c_load;
      wr_valid <= deposit_next;
      busy <= busy_after;
      inject_taken <= inject_apply;
      inject_wait <= inject_apply || (inject_wait && inject_q[1:0] != 2'b00);
    end
  end

  // Loaded whenever stage C is free; c_valid tells whether the content counts
  always_ff @(posedge gated_clock) begin
    if (c_accept) begin
      c_beat <= emit;
      c_close <= close_now;
      wr_bank_select <= beat_select;
      wr_row <= beat_row;
      wr_data[DATA_W-1:2] <= beat_bits[DATA_W-1:2];
      wr_check <= beat_check;
    end
  end

  // The armed error inverts data bits on the edge that raises wr_valid, after their check bits
  always_ff @(posedge gated_clock)
    wr_data[1:0] <= (c_accept ? beat_bits[1:0] : wr_data[1:0]) ^ inject_bits;

  // Reset and flush
  // A storing TLP, with its spare chunk, its take in flight and its busy slots, owns an open record.
  // A drop that keeps its chunks owns none, so its busy slots are waited for here, where a gated
  // clock would miss their done pulses.
  assign pipeline_idle = !skid_valid && !b_valid && !c_valid && busy == '0 && record_idle;

  // Credits restart only once the write side takes beats again, so that no beat sent on the first
  // grant can meet a write side that is still clearing its pointer.
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      state <= STATE_FLUSH;
      core_ready <= 1'b0;
    end else begin
      case (state)
        STATE_RUN: begin
          if (rx_reset) begin
            state <= STATE_FLUSH;
            core_ready <= 1'b0;
          end
        end
        // The frame stage ends the TLP in progress on the edge at which stage B is free, so an
        // idle pipeline has no TLP open
        STATE_FLUSH: begin
          if (!rx_reset && pipeline_idle) begin
            state <= STATE_RESTART;
            core_ready <= 1'b1;
          end
        end
        default: begin
          if (rx_reset) begin
            state <= STATE_FLUSH;
            core_ready <= 1'b0;
          end else if (fifo_accepting) begin
            state <= STATE_RUN;
          end
        end
      endcase
    end
  end

  // A halted channel returns no credits until its reset
  assign flush_done = state == STATE_RUN && !halted;

  assign flush = flushing;
  assign accepting = core_ready && !halted;

  // A TLP waiting for its next beat needs no clock: the beat wakes the unit. An applied error waits
  // here until the register block has cleared it, however long that takes, and a halt for a TLP
  // beyond the credits until the frame stage has applied it.
  assign working = !pipeline_idle || inject_wait || halt_pending || state != STATE_RUN;

endmodule
