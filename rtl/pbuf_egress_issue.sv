// Read issue of one egress
//
// Chunk items are turned into beat slots in output order, at most one a cycle: a bank read for
// each payload beat, and a slot without a read for a TLP without payload or for a last beat that
// only holds the end of the payload or the digest. A bank stays busy from its read until the
// landing register has been taken, so each bank has one read of this egress in flight at most.
// Every chunk, and every TLP without payload, opens an entry in the release ring.
module pbuf_egress_issue
  import pbuf_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,

  // Chunk items
  input  logic                 item_valid,
  input  logic [CHUNK_W-1:0]   item_chunk,
  input  logic                 item_has_chunk,
  input  logic                 item_poison,
  input  logic                 item_last,
  input  logic                 item_drop,
  input  logic [CHANNEL_W-1:0] item_src,
  input  logic [1:0]           item_class,
  input  logic [4:0]           item_charge,
  output logic                 item_take,

  // Context of the TLP
  input  logic [7:0]           tlp_final_beat,
  input  logic [7:0]           tlp_last_beat,
  input  logic [2:0]           tlp_end_dw,
  input  logic                 tlp_digest_present,
  input  logic [3:0]           tlp_last_words,
  input  logic                 tlp_four_dw,
  output logic                 tlp_issued,

  // Bank reads
  output logic                 rd_valid,
  output logic [NUM_BANKS-1:0] rd_bank_select,
  output logic [ROW_W-1:0]     rd_row,
  input  logic [NUM_BANKS-1:0] consumed,

  // Beat slots
  output logic                 slot_push,
  output logic                 slot_read,
  output logic [BANK_W-1:0]    slot_bank,
  output logic                 slot_sop,
  output logic                 slot_eop,
  output logic                 slot_poison,
  output logic                 slot_tail,
  output logic [3:0]           slot_words,
  output logic [2:0]           slot_end_dw,
  output logic                 slot_digest,
  output logic                 slot_four_dw,
  input  logic                 slot_room,

  // Release ring
  output logic                 open,
  output logic [CHUNK_W-1:0]   open_chunk,
  output logic                 open_has_chunk,
  output logic                 open_closed,
  output logic                 open_last,
  output logic [CHANNEL_W-1:0] open_src,
  output logic [1:0]           open_class,
  output logic [4:0]           open_charge,
  input  logic                 open_room,
  output logic                 close,
  output logic [NUM_BANKS-1:0] read_issued,

  output logic                 busy
);

  logic current;
  logic [CHUNK_W-1:0] chunk;
  logic has_chunk;
  logic poison;
  logic last;
  logic drop;
  logic [CHANNEL_W-1:0] src;
  logic [1:0] tlp_class;
  logic [4:0] charge;
  logic [2:0] beat;
  logic [BANK_W-1:0] bank;
  logic [ROW_W-1:0] row;
  logic [BANK_W-1:0] column;
  logic flush;
  logic [7:0] tlp_beat;

  logic [NUM_BANKS-1:0] bank_busy;
  logic [NUM_BANKS-1:0] bank_select;
  logic [BANK_W+ROW_W-1:0] item_place;
  logic spill;
  logic last_read;
  logic chunk_end;
  logic needs_flush;
  logic drop_step;
  logic empty_step;
  logic flush_step;
  logic read_step;
  logic finish;
  logic wrap;
  logic [BANK_W:0] bank_advanced;

  always_comb begin
    bank_select = '0;
    bank_select[bank] = 1'b1;
  end

  assign last_read = tlp_beat == tlp_final_beat;
  assign chunk_end = beat == 3'd7 || last_read;
  assign needs_flush = tlp_last_beat != tlp_final_beat;

  // The payload spills into the flush beat unless that beat holds the digest alone
  assign spill = !(tlp_digest_present && tlp_end_dw == 3'd0);

  // One step a cycle
  assign drop_step = current && drop && open_room;
  assign empty_step = current && !drop && !has_chunk && open_room && slot_room;
  assign flush_step = current && flush && slot_room;
  assign read_step = current && !drop && has_chunk && !flush && !(|(bank_busy & bank_select))
                     && slot_room && (beat != 3'd0 || open_room);

  assign finish = drop_step | empty_step | flush_step
                  | (read_step && chunk_end && !(last_read && needs_flush));
  assign tlp_issued = empty_step | flush_step | (read_step && last_read && !needs_flush);
  assign item_take = item_valid && (!current || finish);

  // Beat slot
  assign slot_push = empty_step | flush_step | read_step;
  assign slot_read = read_step;
  assign slot_bank = bank;
  assign slot_sop = empty_step || (read_step && tlp_beat == 8'd0);
  assign slot_eop = empty_step || flush_step || (read_step && tlp_beat == tlp_last_beat);
  assign slot_poison = read_step && poison;
  assign slot_tail = flush_step ? spill : read_step && tlp_beat != 8'd0;
  assign slot_words = last_read ? tlp_last_words : 4'hF;
  assign slot_end_dw = tlp_end_dw;
  assign slot_digest = tlp_digest_present;
  assign slot_four_dw = tlp_four_dw;

  // Release ring entry
  assign open = drop_step | empty_step | (read_step && beat == 3'd0);
  assign open_chunk = chunk;
  assign open_has_chunk = has_chunk;
  assign open_closed = drop_step | empty_step | chunk_end;
  assign open_last = last;
  assign open_src = src;
  assign open_class = tlp_class;
  assign open_charge = charge;
  assign close = read_step && chunk_end && beat != 3'd0;
  assign read_issued = read_step ? bank_select : '0;

  // Place of the next beat: column and row of its index, bank from both
  assign item_place = beat_place(item_chunk, 3'd0);
  assign wrap = column == BANK_W'(NUM_BANKS - 1);
  assign bank_advanced = (BANK_W + 1)'(bank) + (BANK_W + 1)'(1) + (BANK_W + 1)'(wrap);

  always_ff @(posedge clock) begin
    if (reset) begin
      current <= 1'b0;
      flush <= 1'b0;
      tlp_beat <= '0;
    end else begin
      if (item_take)
        current <= 1'b1;
      else if (finish)
        current <= 1'b0;
      if (item_take)
        flush <= 1'b0;
      else if (read_step && last_read && needs_flush)
        flush <= 1'b1;
      if (tlp_issued)
        tlp_beat <= '0;
      else if (read_step)
        tlp_beat <= tlp_beat + 8'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (item_take) begin
      chunk <= item_chunk;
      has_chunk <= item_has_chunk;
      poison <= item_poison;
      last <= item_last;
      drop <= item_drop;
      src <= item_src;
      tlp_class <= item_class;
      charge <= item_charge;
      beat <= '0;
      bank <= item_place[BANK_W+ROW_W-1:ROW_W];
      row <= item_place[ROW_W-1:0];
      column <= BANK_W'((8 * int'(item_chunk)) % NUM_BANKS);
    end else if (read_step) begin
      beat <= beat + 3'd1;
      column <= wrap ? '0 : column + BANK_W'(1);
      row <= row + ROW_W'(wrap);
      if (bank_advanced >= (BANK_W + 1)'(NUM_BANKS))
        bank <= BANK_W'(bank_advanced - (BANK_W + 1)'(NUM_BANKS));
      else
        bank <= BANK_W'(bank_advanced);
    end
  end

  // Bank reads from registers
  always_ff @(posedge clock) begin
    if (reset) begin
      rd_valid <= 1'b0;
      bank_busy <= '0;
    end else begin
      rd_valid <= read_step;
      bank_busy <= (bank_busy & ~consumed) | read_issued;
    end
  end

  always_ff @(posedge clock) begin
    if (read_step) begin
      rd_bank_select <= bank_select;
      rd_row <= row;
    end
  end

  assign busy = current | rd_valid | (|bank_busy);

  // Checks
  assert property (@(posedge clock) disable iff (reset !== 1'b0) read_step |-> beat_place(chunk, beat) == {bank, row});
  assert property (@(posedge clock) disable iff (reset !== 1'b0) |(consumed & ~bank_busy) == 1'b0);

endmodule
