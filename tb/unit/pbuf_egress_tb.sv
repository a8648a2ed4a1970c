// Egress unit test: buffer manager, link RAM and banks as models, every TLP checked beat by beat
module pbuf_egress_tb;
  import pbuf_pkg::*;

  localparam int EGRESS = 2;
  localparam int DWS = DATA_W / 32;
  localparam int WORDS = DATA_W / 64;
  localparam int LATENCY = 7;
  localparam int QUEUED_LIMIT = 12;

  class tlp_record;
    int id;
    logic [31:0] header [4];
    bit four_dw;
    bit digest_present;
    bit poisoned;
    bit np;
    logic [1:0] tlp_class;
    logic [CHANNEL_W-1:0] src;
    logic [2:0] user;
    int payload_length;
    logic [31:0] payload [];
    logic [31:0] digest;
    int chunk_list [];
    bit chunk_poison [];
    int beats;
    logic [DATA_W-1:0] data_flip [];
    logic [CHECK_W-1:0] check_flip [];
    longint grant_cycle [];
    longint age;
    bit dropped;
    int corrected_beats;
    bit nullified;
    bit ecrc_error;
    logic [DATA_W-1:0] out_data [$];
    logic [FRAME_W-1:0] out_frame [$];
    int frees_left;
    longint last_free_cycle;
    longint pop_due;
  endclass

  class link_answer;
    longint due;
    logic [CHUNK_W-1:0] next;
    bit poison;
    bit last;
  endclass

  // Clock, reset and the DUT
  logic clock;
  logic reset;
  longint cycle;

  logic scan_enable;
  logic [2:0] mps;
  logic [4:0] out_event;
  logic [DATA_W-1:0] eg_data;
  logic [FRAME_W-1:0] eg_frame;
  logic eg_valid;
  logic eg_ready;
  logic eg_np_stall;
  logic pop_request;
  logic pop_np_allowed;
  logic pop_valid;
  logic [127:0] pop_header;
  logic [63:0] pop_meta;
  logic pop_np;
  logic lrd_valid;
  logic [CHUNK_W-1:0] lrd_chunk;
  logic lrd_ready;
  logic lrd_resp_valid;
  logic [CHUNK_W-1:0] lrd_next;
  logic lrd_poison;
  logic lrd_last;
  logic free_valid;
  logic [CHUNK_W-1:0] free_chunk;
  logic free_ready;
  logic done_valid;
  logic [CHANNEL_W-1:0] done_src;
  logic [1:0] done_class;
  logic [4:0] done_chunks;
  logic done_ready;
  logic rd_valid;
  logic [NUM_BANKS-1:0] rd_bank_select;
  logic [ROW_W-1:0] rd_row;
  logic [NUM_BANKS-1:0] rd_done;
  logic [NUM_BANKS-1:0] out_valid;
  logic [NUM_BANKS-1:0][CHANNEL_W-1:0] out_egress;
  logic [NUM_BANKS-1:0][DATA_W-1:0] out_data;
  logic [NUM_BANKS-1:0][CHECK_W-1:0] out_check;

  logic [NUM_BANKS-1:0][DATA_W-1:0] bank_out_clean;
  logic [NUM_BANKS-1:0][DATA_W-1:0] bank_out_data_flip;
  logic [NUM_BANKS-1:0][CHECK_W-1:0] bank_out_check_flip;
  logic [NUM_BANKS-1:0][CHECK_W-1:0] bank_out_clean_check;
  logic [NUM_BANKS-1:0][CHECK_W-1:0] bank_out_stored_check;

  pbuf_egress #(
    .EGRESS (EGRESS)
  ) dut (
    .clock          (clock),
    .reset          (reset),
    .scan_enable    (scan_enable),
    .mps            (mps),
    .out_event      (out_event),
    .eg_data        (eg_data),
    .eg_frame       (eg_frame),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_np_stall    (eg_np_stall),
    .pop_request    (pop_request),
    .pop_np_allowed (pop_np_allowed),
    .pop_valid      (pop_valid),
    .pop_header     (pop_header),
    .pop_meta       (pop_meta),
    .pop_np         (pop_np),
    .lrd_valid      (lrd_valid),
    .lrd_chunk      (lrd_chunk),
    .lrd_ready      (lrd_ready),
    .lrd_resp_valid (lrd_resp_valid),
    .lrd_next       (lrd_next),
    .lrd_poison     (lrd_poison),
    .lrd_last       (lrd_last),
    .free_valid     (free_valid),
    .free_chunk     (free_chunk),
    .free_ready     (free_ready),
    .done_valid     (done_valid),
    .done_src       (done_src),
    .done_class     (done_class),
    .done_chunks    (done_chunks),
    .done_ready     (done_ready),
    .rd_valid       (rd_valid),
    .rd_bank_select (rd_bank_select),
    .rd_row         (rd_row),
    .rd_done        (rd_done),
    .out_valid      (out_valid),
    .out_egress     (out_egress),
    .out_data       (out_data),
    .out_check      (out_check)
  );

  // Bank outputs: check bits from the clean data, then the injected errors, then the syndromes of
  // the beat as read, which the bank sends in place of the check bits
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_check
    pbuf_secded_encode u_encode (
      .data  (bank_out_clean[b]),
      .check (bank_out_clean_check[b])
    );
    assign out_data[b] = bank_out_clean[b] ^ bank_out_data_flip[b];
    assign bank_out_stored_check[b] = bank_out_clean_check[b] ^ bank_out_check_flip[b];

    pbuf_secded_syndrome u_syndrome (
      .data     (out_data[b]),
      .check    (bank_out_stored_check[b]),
      .syndrome (out_check[b])
    );
  end

  initial begin
    clock = 1'b0;
    forever #1 clock = !clock;
  end

  // Knobs, set per phase
  int generate_quota;
  int size_mode;
  int generate_percent;
  int pop_percent;
  int grant_percent;
  int ready_percent;
  int ready_low_run;
  int lrd_ready_percent;
  int lrd_latency_max;
  int free_ready_percent;
  int done_ready_percent;
  int noise_percent;
  int np_stall_mode;
  int single_permille;
  int double_permille;
  int padding_permille;
  int poison_percent;
  int wrong_digest_percent;
  int mps_change_percent;
  bit consecutive_chunks;
  int pop_latency;
  bit pick_lockout;
  int pick_wait;
  bit strict_latency;
  int pop_pause;
  bit measuring;
  longint measure_first;
  longint measure_last;
  int measure_beats;
  int measure_bubbles;
  int bubbles_since_beat;
  bit reset_seen;
  bit reset_applied;

  // Model state
  int failures;
  int next_id;
  longint next_age;
  tlp_record posted_queue [$];
  tlp_record nonposted_queue [$];
  tlp_record expected [$];
  tlp_record picked [$];
  tlp_record awaiting_done [$];
  link_answer answers [$];
  int free_list [$];
  int allocation_pointer;

  logic [DATA_W-1:0] memory_data [NUM_BANKS][BANK_ROWS];
  logic [DATA_W-1:0] memory_data_flip [NUM_BANKS][BANK_ROWS];
  logic [CHECK_W-1:0] memory_check_flip [NUM_BANKS][BANK_ROWS];
  tlp_record beat_owner [NUM_BANKS][BANK_ROWS];
  int beat_number [NUM_BANKS][BANK_ROWS];
  bit beat_requested [NUM_BANKS][BANK_ROWS];

  logic [CHUNK_W-1:0] link_next [NUM_CHUNKS];
  bit link_poison [NUM_CHUNKS];
  bit link_last [NUM_CHUNKS];
  bit chunk_allocated [NUM_CHUNKS];
  bit chunk_popped [NUM_CHUNKS];
  bit chunk_link_read [NUM_CHUNKS];
  int chunk_reads_expected [NUM_CHUNKS];
  int chunk_reads_granted [NUM_CHUNKS];
  tlp_record chunk_owner [NUM_CHUNKS];

  bit slot_valid [NUM_BANKS];
  logic [ROW_W-1:0] slot_row [NUM_BANKS];
  longint done_cycle [NUM_BANKS];
  bit stage1_valid [NUM_BANKS];
  bit stage2_valid [NUM_BANKS];
  logic [DATA_W-1:0] stage1_clean [NUM_BANKS];
  logic [DATA_W-1:0] stage2_clean [NUM_BANKS];
  logic [DATA_W-1:0] stage1_data_flip [NUM_BANKS];
  logic [DATA_W-1:0] stage2_data_flip [NUM_BANKS];
  logic [CHECK_W-1:0] stage1_check_flip [NUM_BANKS];
  logic [CHECK_W-1:0] stage2_check_flip [NUM_BANKS];

  int out_beat;
  bit previous_valid;
  bit previous_ready;
  logic [DATA_W-1:0] previous_data;
  logic [FRAME_W-1:0] previous_frame;
  longint presented_cycle;
  int np_outstanding;
  int np_starts_in_stall;
  bit np_stall_previous;
  logic [1:0] np_stall_history;
  int np_stall_hold;
  int ready_low_left;
  longint last_progress;

  // Counts
  int tlps_generated;
  int tlps_popped;
  int tlps_sent;
  int tlps_dropped;
  int beats_sent;
  int expected_corrected;
  int expected_nullified;
  int expected_ecrc;
  int event_count [5];
  int posted_sent_in_stall;
  int latency_checks;
  int exact_latency_checks;
  longint gated_edges;

  always @(posedge dut.gated_clock)
    gated_edges++;

  task automatic fail(input string message);
    failures++;
    if (failures <= 30)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic int chance(input int percent);
    return int'($urandom_range(0, 99) < percent);
  endfunction

  function automatic logic [DATA_W-1:0] random_beat();
    logic [DATA_W-1:0] beat;
    for (int k = 0; k < DWS; k++)
      beat[32 * k +: 32] = $urandom;
    return beat;
  endfunction

  // Chunks for a new TLP: in a row from the pointer, or at random
  function automatic bit allocate(input int count, output int chunks []);
    chunks = new[count];
    if (count == 0)
      return 1'b1;
    if (consecutive_chunks) begin
      for (int i = 0; i < count; i++)
        if (chunk_allocated[(allocation_pointer + i) % NUM_CHUNKS])
          return 1'b0;
      for (int i = 0; i < count; i++) begin
        chunks[i] = (allocation_pointer + i) % NUM_CHUNKS;
        foreach (free_list[f])
          if (free_list[f] == chunks[i]) begin
            free_list.delete(f);
            break;
          end
      end
      allocation_pointer = (allocation_pointer + count) % NUM_CHUNKS;
    end else begin
      if (free_list.size() < count)
        return 1'b0;
      for (int i = 0; i < count; i++) begin
        int pick;
        pick = $urandom_range(0, free_list.size() - 1);
        chunks[i] = free_list[pick];
        free_list.delete(pick);
      end
    end
    foreach (chunks[i])
      chunk_allocated[chunks[i]] = 1'b1;
    return 1'b1;
  endfunction

  function automatic int pick_size();
    int r;
    r = $urandom_range(0, 99);
    case (size_mode)
      1: return 256;
      2: return $urandom_range(1, 8);
      default: begin
        if (r < 40)
          return $urandom_range(1, 16);
        if (r < 70)
          return $urandom_range(17, 128);
        if (r < 88)
          return $urandom_range(129, 512);
        if (r < 97)
          return $urandom_range(513, 1023);
        return 1024;
      end
    endcase
  endfunction

  // Flip one or two of the 72 bits of a word
  function automatic void flip_bits(input tlp_record t, input int beat, input int word, input int count);
    int first;
    int second;
    first = $urandom_range(0, 71);
    second = first;
    while (second == first)
      second = $urandom_range(0, 71);
    for (int n = 0; n < count; n++) begin
      int position;
      position = n == 0 ? first : second;
      if (position < 64)
        t.data_flip[beat][64 * word + position] ^= 1'b1;
      else
        t.check_flip[beat][8 * word + position - 64] ^= 1'b1;
    end
  endfunction

  // The beats the pins must carry, from the TLP as stored and its errors
  function automatic void build_expected(input tlp_record t);
    logic [31:0] stream [$];
    logic [31:0] word0;
    logic [31:0] crc;
    logic [31:0] correct_digest;
    int header_dws;
    int total;
    int out_beats;
    bit [WORDS-1:0] single_words;
    bit [WORDS-1:0] double_words;
    bit [WORDS-1:0] valid_words;
    bit word_double [][WORDS];

    header_dws = t.four_dw ? 4 : 3;
    word_double = new[t.beats];
    t.corrected_beats = 0;
    t.nullified = 1'b0;
    for (int k = 0; k < t.beats; k++) begin
      single_words = '0;
      double_words = '0;
      for (int w = 0; w < WORDS; w++) begin
        int flips;
        flips = $countones(t.data_flip[k][64 * w +: 64]) + $countones(t.check_flip[k][8 * w +: 8]);
        valid_words[w] = 8 * k + 2 * w < t.payload_length;
        single_words[w] = flips == 1;
        double_words[w] = flips == 2;
        word_double[k][w] = flips == 2;
      end
      if (|(single_words & valid_words))
        t.corrected_beats++;
      if (|(double_words & valid_words))
        t.nullified = 1'b1;
    end

    // ECRC over the header with EP and Type bit 0 forced, then the payload
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < header_dws; k++) begin
      word0 = t.header[k];
      if (k == 0)
        word0 = word0 | (32'h1 << DW0_EP) | (32'h1 << DW0_TYPE);
      crc = ecrc_step(crc, word0);
    end
    for (int p = 0; p < t.payload_length; p++)
      crc = ecrc_step(crc, t.payload[p]);
    correct_digest = ecrc_digest(crc);
    if (t.digest_present && chance(wrong_digest_percent))
      t.digest = correct_digest ^ (32'h1 << $urandom_range(0, 31));
    else
      t.digest = correct_digest;
    t.ecrc_error = t.digest_present && !t.nullified && t.digest != correct_digest;

    // DW stream as sent
    for (int k = 0; k < header_dws; k++) begin
      word0 = t.header[k];
      if (k == 0 && t.poisoned)
        word0[DW0_EP] = 1'b1;
      stream.push_back(word0);
    end
    for (int p = 0; p < t.payload_length; p++) begin
      logic [31:0] value;
      value = t.payload[p];
      if (word_double[p / 8][(p % 8) / 2])
        value = value ^ t.data_flip[p / 8][32 * (p % 8) +: 32];
      stream.push_back(value);
    end
    if (t.digest_present)
      stream.push_back(t.digest);

    total = stream.size();
    out_beats = (total + DWS - 1) / DWS;
    for (int m = 0; m < out_beats; m++) begin
      logic [DATA_W-1:0] data;
      logic [FRAME_W-1:0] frame;
      bit eop;
      bit invert;
      data = '0;
      invert = 1'b0;
      for (int k = 0; k < DWS; k++) begin
        int position;
        position = DWS * m + k;
        if (position < total)
          data[32 * k +: 32] = stream[position];
        if (position >= header_dws && position < header_dws + t.payload_length)
          if (t.chunk_poison[(position - header_dws) / 64])
            invert = 1'b1;
      end
      eop = m == out_beats - 1;
      frame = '0;
      frame[EF_SOP] = m == 0;
      frame[EF_EOP] = eop;
      frame[EF_NULLIFY] = eop && t.nullified;
      frame[EF_ECRC_ERR] = eop && t.ecrc_error;
      frame[EF_END_DW +: 3] = eop ? 3'((total - 1) % DWS) : 3'd0;
      frame[EF_SRC +: CHANNEL_W] = t.src;
      frame[EF_USER +: 3] = m == 0 ? t.user : 3'd0;
      for (int w = 0; w < WORDS; w++)
        frame[EF_PAR + w] = ^data[64 * w +: 64] ^ invert;
      t.out_data.push_back(data);
      t.out_frame.push_back(frame);
    end
  endfunction

  // A new TLP in the buffer: header, payload in the banks, links, errors
  function automatic bit make_tlp();
    tlp_record t;
    int kind;
    int size;
    int chunks [];
    logic [2:0] fmt;
    logic [4:0] tlp_type;
    logic [9:0] length;
    bit has_data;
    bit any_poison;

    t = new();
    kind = $urandom_range(0, 99);
    size = pick_size();
    has_data = 1'b1;
    fmt[2] = 1'b0;
    fmt[0] = 1'($urandom);
    if (size_mode == 1) begin
      tlp_type = 5'b00000;
      fmt[0] = 1'b1;
    end else if (kind < 40) begin
      tlp_type = 5'b00000;
    end else if (kind < 50) begin
      tlp_type = {2'b10, 3'($urandom)};
      fmt[0] = 1'b1;
      has_data = 1'($urandom);
    end else if (kind < 72) begin
      case ($urandom_range(0, 4))
        0: begin
          tlp_type = 5'b00000;
          has_data = 1'b0;
        end
        1: begin
          tlp_type = 5'b00010;
          fmt[0] = 1'b0;
          size = 1;
        end
        2: begin
          tlp_type = 5'b00100;
          fmt[0] = 1'b0;
          size = 1;
        end
        3: begin
          tlp_type = 5'b01100;
          size = $urandom_range(1, 2);
        end
        default: begin
          tlp_type = 5'b01110;
          size = 2 << $urandom_range(0, 2);
        end
      endcase
    end else begin
      tlp_type = 5'b01010;
      fmt[0] = 1'b0;
      has_data = chance(75) != 0;
    end
    if (size_mode != 1 && chance(8) != 0)
      has_data = 1'b0;
    fmt[1] = has_data;
    t.payload_length = has_data ? size : 0;
    length = t.payload_length == 0 ? 10'($urandom) : 10'(t.payload_length);

    if (!allocate((t.payload_length + 63) / 64, chunks))
      return 1'b0;

    t.id = next_id++;
    t.four_dw = fmt[0];
    t.digest_present = chance(50) != 0;
    t.tlp_class = credit_class(fmt, tlp_type);
    t.np = t.tlp_class == 2'(CLASS_NONPOSTED);
    t.src = CHANNEL_W'($urandom);
    t.user = 3'($urandom);
    t.header[0] = {fmt, tlp_type, 8'($urandom), t.digest_present, 1'(chance(3)), 4'($urandom), length};
    t.header[1] = $urandom;
    t.header[2] = $urandom;
    t.header[3] = t.four_dw ? 32'($urandom) : 32'h0;
    t.payload = new[t.payload_length];
    foreach (t.payload[p])
      t.payload[p] = $urandom;
    t.chunk_list = chunks;
    t.chunk_poison = new[chunks.size()];
    any_poison = 1'b0;
    foreach (chunks[i]) begin
      t.chunk_poison[i] = chance(poison_percent) != 0;
      any_poison |= t.chunk_poison[i];
    end
    t.poisoned = any_poison;
    t.beats = (t.payload_length + DWS - 1) / DWS;
    t.data_flip = new[t.beats];
    t.check_flip = new[t.beats];
    t.grant_cycle = new[t.beats];

    // Errors in the stored beats, a few in words past the payload
    for (int k = 0; k < t.beats; k++) begin
      int r;
      int valid_word_count;
      t.data_flip[k] = '0;
      t.check_flip[k] = '0;
      t.grant_cycle[k] = -1;
      valid_word_count = 0;
      for (int w = 0; w < WORDS; w++)
        if (8 * k + 2 * w < t.payload_length)
          valid_word_count++;
      r = $urandom_range(0, 999);
      if (r < single_permille)
        flip_bits(t, k, $urandom_range(0, valid_word_count - 1), 1);
      else if (r < single_permille + double_permille)
        flip_bits(t, k, $urandom_range(0, valid_word_count - 1), 2);
      else if (r < single_permille + double_permille + padding_permille && valid_word_count < WORDS)
        flip_bits(t, k, $urandom_range(valid_word_count, WORDS - 1), 2);
    end

    // Beats into the banks
    for (int k = 0; k < t.beats; k++) begin
      logic [BANK_W+ROW_W-1:0] place;
      int bank;
      int row;
      logic [DATA_W-1:0] data;
      place = beat_place(CHUNK_W'(chunks[k / 8]), 3'(k % 8));
      bank = int'(place[BANK_W+ROW_W-1:ROW_W]);
      row = int'(place[ROW_W-1:0]);
      data = random_beat();
      for (int d = 0; d < DWS; d++)
        if (DWS * k + d < t.payload_length)
          data[32 * d +: 32] = t.payload[DWS * k + d];
      memory_data[bank][row] = data;
      memory_data_flip[bank][row] = t.data_flip[k];
      memory_check_flip[bank][row] = t.check_flip[k];
      beat_owner[bank][row] = t;
      beat_number[bank][row] = k;
      beat_requested[bank][row] = 1'b0;
    end

    // Links
    foreach (chunks[i]) begin
      link_next[chunks[i]] = i + 1 < chunks.size() ? CHUNK_W'(chunks[i + 1]) : CHUNK_W'($urandom);
      link_poison[chunks[i]] = t.chunk_poison[i];
      link_last[chunks[i]] = i + 1 == chunks.size();
      chunk_popped[chunks[i]] = 1'b0;
      chunk_link_read[chunks[i]] = 1'b0;
      chunk_reads_expected[chunks[i]] = 0;
      chunk_reads_granted[chunks[i]] = 0;
      chunk_owner[chunks[i]] = t;
    end

    build_expected(t);
    t.age = next_age++;
    t.frees_left = chunks.size();
    if (t.np)
      nonposted_queue.push_back(t);
    else
      posted_queue.push_back(t);
    tlps_generated++;
    return 1'b1;
  endfunction

  // Banks: slot, grant after a random wait, data three cycles after the grant
  task automatic model_banks();
    for (int b = 0; b < NUM_BANKS; b++) begin
      bit grant;

      bank_out_clean[b] <= stage2_clean[b];
      bank_out_data_flip[b] <= stage2_data_flip[b];
      bank_out_check_flip[b] <= stage2_check_flip[b];
      if (stage2_valid[b]) begin
        out_valid[b] <= 1'b1;
        out_egress[b] <= CHANNEL_W'(EGRESS);
      end else if (chance(noise_percent) != 0) begin
        out_valid[b] <= 1'b1;
        out_egress[b] <= CHANNEL_W'((EGRESS + $urandom_range(1, NUM_CHANNELS - 1)) % NUM_CHANNELS);
        bank_out_clean[b] <= random_beat();
      end else begin
        out_valid[b] <= 1'b0;
      end
      stage2_valid[b] = stage1_valid[b];
      stage2_clean[b] = stage1_clean[b];
      stage2_data_flip[b] = stage1_data_flip[b];
      stage2_check_flip[b] = stage1_check_flip[b];

      grant = slot_valid[b] && chance(grant_percent) != 0;
      stage1_valid[b] = grant;
      rd_done[b] <= grant;
      if (grant) begin
        tlp_record owner;
        int row;
        row = int'(slot_row[b]);
        owner = beat_owner[b][row];
        slot_valid[b] = 1'b0;
        done_cycle[b] = cycle + 1;
        stage1_clean[b] = memory_data[b][row];
        stage1_data_flip[b] = memory_data_flip[b][row];
        stage1_check_flip[b] = memory_check_flip[b][row];
        owner.grant_cycle[beat_number[b][row]] = cycle;
        chunk_reads_granted[owner.chunk_list[beat_number[b][row] / 8]]++;
      end

      if (rd_valid && rd_bank_select[b]) begin
        tlp_record owner;
        owner = beat_owner[b][int'(rd_row)];
        if (slot_valid[b] || cycle <= done_cycle[b])
          fail($sformatf("bank %0d slot loaded before it was reported free", b));
        if (owner == null || owner.dropped || !chunk_popped[owner.chunk_list[beat_number[b][int'(rd_row)] / 8]])
          fail($sformatf("bank %0d row %0d read, no popped TLP there", b, rd_row));
        else if (beat_requested[b][int'(rd_row)])
          fail($sformatf("bank %0d row %0d read twice", b, rd_row));
        beat_requested[b][int'(rd_row)] = 1'b1;
        slot_valid[b] = 1'b1;
        slot_row[b] = rd_row;
      end
    end
    if (rd_valid && $countones(rd_bank_select) != 1)
      fail($sformatf("read bank select %b not one-hot", rd_bank_select));
  endtask

  // Link RAM: answers in order after a random delay
  task automatic model_links();
    if (lrd_valid && lrd_ready) begin
      link_answer a;
      int chunk;
      chunk = int'(lrd_chunk);
      if (!chunk_allocated[chunk] || !chunk_popped[chunk])
        fail($sformatf("link read of chunk %0d, not part of a popped TLP", chunk));
      chunk_link_read[chunk] = 1'b1;
      a = new();
      a.due = cycle + longint'($urandom_range(1, lrd_latency_max));
      if (answers.size() != 0 && a.due <= answers[$].due)
        a.due = answers[$].due + 1;
      a.next = link_next[chunk];
      a.poison = link_poison[chunk];
      a.last = link_last[chunk];
      answers.push_back(a);
    end
    lrd_resp_valid <= 1'b0;
    lrd_next <= CHUNK_W'($urandom);
    lrd_poison <= 1'($urandom);
    lrd_last <= 1'($urandom);
    if (answers.size() != 0 && answers[0].due <= cycle + 1) begin
      link_answer a;
      a = answers.pop_front();
      lrd_resp_valid <= 1'b1;
      lrd_next <= a.next;
      lrd_poison <= a.poison;
      lrd_last <= a.last;
    end
    lrd_ready <= chance(lrd_ready_percent) != 0;
  endtask

  // Frees after every read of the chunk was granted, charges after the last free
  task automatic model_release();
    if (free_valid && free_ready) begin
      int chunk;
      tlp_record owner;
      chunk = int'(free_chunk);
      owner = chunk_owner[chunk];
      if (!chunk_allocated[chunk] || !chunk_popped[chunk]) begin
        fail($sformatf("free of chunk %0d, not held by a popped TLP", chunk));
      end else begin
        if (!chunk_link_read[chunk])
          fail($sformatf("chunk %0d freed before its link was read", chunk));
        if (chunk_reads_granted[chunk] != chunk_reads_expected[chunk])
          fail($sformatf("chunk %0d freed after %0d of %0d read grants", chunk,
                         chunk_reads_granted[chunk], chunk_reads_expected[chunk]));
        chunk_allocated[chunk] = 1'b0;
        chunk_popped[chunk] = 1'b0;
        free_list.push_back(chunk);
        owner.frees_left--;
        owner.last_free_cycle = cycle;
        last_progress = cycle;
      end
    end
    if (done_valid && done_ready) begin
      int found;
      found = -1;
      foreach (awaiting_done[i]) begin
        tlp_record t;
        t = awaiting_done[i];
        if (found < 0 && t.src == done_src && t.tlp_class == done_class
            && t.chunk_list.size() == int'(done_chunks) && t.frees_left == 0
            && (t.chunk_list.size() == 0 || t.last_free_cycle < cycle))
          found = i;
      end
      if (found < 0)
        fail($sformatf("charge return src %0d class %0d chunks %0d matches no freed TLP", done_src,
                       done_class, done_chunks));
      else
        awaiting_done.delete(found);
      last_progress = cycle;
    end
    free_ready <= chance(free_ready_percent) != 0;
    done_ready <= chance(done_ready_percent) != 0;
  endtask

  // Queue pop: the non-posted head when older and allowed, else the posted/completion head. The
  // choice is made on a request and the TLP comes pop_latency cycles later; with pick_lockout no
  // choice is made in the two cycles after one, as in the buffer manager.
  task automatic model_pop();
    tlp_record t;
    t = null;
    if (pick_wait > 0)
      pick_wait--;
    else if (pop_request && pop_pause == 0 && chance(pop_percent) != 0) begin
      if (nonposted_queue.size() != 0 && pop_np_allowed
          && (posted_queue.size() == 0 || nonposted_queue[0].age < posted_queue[0].age))
        t = nonposted_queue.pop_front();
      else if (posted_queue.size() != 0)
        t = posted_queue.pop_front();
    end
    if (t != null) begin
      t.pop_due = cycle + longint'(pop_latency);
      picked.push_back(t);
      if (pick_lockout)
        pick_wait = 2;
    end

    pop_valid <= 1'b0;
    pop_header <= {$urandom, $urandom, $urandom, $urandom};
    pop_meta <= {$urandom, $urandom};
    pop_np <= 1'($urandom);
    t = null;
    if (picked.size() != 0 && picked[0].pop_due == cycle + 1)
      t = picked.pop_front();
    if (t != null) begin
      logic [63:0] meta;
      meta = '0;
      meta[CHUNK_W-1:0] = t.chunk_list.size() != 0 ? CHUNK_W'(t.chunk_list[0]) : '0;
      meta[19:9] = 11'(t.payload_length);
      meta[20] = t.four_dw;
      meta[21] = t.digest_present;
      meta[22] = t.poisoned;
      meta[24:23] = t.src;
      meta[27:25] = t.user;
      meta[63:32] = t.digest;
      pop_valid <= 1'b1;
      pop_header <= {t.header[3], t.header[2], t.header[1], t.header[0]};
      pop_meta <= meta;
      pop_np <= t.np;
      t.dropped = t.payload_length > int'(mps_dws(mps));
      foreach (t.chunk_list[i]) begin
        chunk_popped[t.chunk_list[i]] = 1'b1;
        chunk_reads_expected[t.chunk_list[i]] = t.dropped ? 0 : (t.beats - 8 * i > 8 ? 8 : t.beats - 8 * i);
      end
      if (t.dropped) begin
        tlps_dropped++;
      end else begin
        expected.push_back(t);
        if (t.np)
          np_outstanding++;
      end
      awaiting_done.push_back(t);
      tlps_popped++;
      last_progress = cycle;
    end
  endtask

  // Pins: valid/ready rules, beat compare, latency from the grant, non-posted limits
  task automatic check_output();
    bit new_beat;
    if (previous_valid && !previous_ready) begin
      if (!eg_valid)
        fail("eg_valid fell before the beat moved");
      else if (eg_data !== previous_data || eg_frame !== previous_frame)
        fail("beat changed while waiting for ready");
    end
    new_beat = eg_valid && !(previous_valid && !previous_ready);
    if (new_beat)
      presented_cycle = cycle;

    if (eg_np_stall && !np_stall_previous)
      np_starts_in_stall = 0;
    if (new_beat && eg_np_stall && expected.size() != 0 && expected[0].np && out_beat == 0) begin
      np_starts_in_stall++;
      if (np_starts_in_stall > 2)
        fail("more than two non-posted TLPs started after np_stall rose");
    end
    if (pop_np_allowed && np_stall_history[1])
      fail("pop_np_allowed high two cycles after np_stall");

    // Cycles in which the pins would take a beat and none is offered, counted up to the last beat
    if (measuring && measure_first >= 0 && eg_ready && !eg_valid)
      bubbles_since_beat++;

    if (eg_valid && eg_ready) begin
      beats_sent++;
      last_progress = cycle;
      if (expected.size() == 0) begin
        fail("beat with no TLP expected");
      end else begin
        tlp_record t;
        t = expected[0];
        if (measuring) begin
          if (measure_first < 0)
            measure_first = presented_cycle;
          measure_last = cycle;
          measure_beats++;
          measure_bubbles += bubbles_since_beat;
          bubbles_since_beat = 0;
        end
        if (eg_data !== t.out_data[out_beat])
          fail($sformatf("TLP %0d beat %0d data\n  got      %h\n  expected %h", t.id, out_beat,
                         eg_data, t.out_data[out_beat]));
        if (eg_frame !== t.out_frame[out_beat])
          fail($sformatf("TLP %0d beat %0d frame %h, expected %h", t.id, out_beat, eg_frame,
                         t.out_frame[out_beat]));
        if (out_beat < t.beats) begin
          longint granted_at;
          granted_at = t.grant_cycle[out_beat];
          latency_checks++;
          if (granted_at < 0)
            fail($sformatf("TLP %0d beat %0d sent before its read was granted", t.id, out_beat));
          else if (presented_cycle - granted_at < LATENCY)
            fail($sformatf("TLP %0d beat %0d at the pins %0d cycles after its grant", t.id,
                           out_beat, presented_cycle - granted_at));
          else if (strict_latency) begin
            exact_latency_checks++;
            if (presented_cycle - granted_at != LATENCY)
              fail($sformatf("TLP %0d beat %0d at the pins %0d cycles after its grant, no contention",
                             t.id, out_beat, presented_cycle - granted_at));
          end
        end
        out_beat++;
        if (out_beat == t.out_data.size()) begin
          void'(expected.pop_front());
          out_beat = 0;
          tlps_sent++;
          expected_corrected += t.corrected_beats;
          expected_nullified += int'(t.nullified);
          expected_ecrc += int'(t.ecrc_error);
          if (t.np)
            np_outstanding--;
          if (eg_np_stall && !t.np && nonposted_queue.size() != 0)
            posted_sent_in_stall++;
        end
      end
    end
    if (np_outstanding > 2)
      fail($sformatf("%0d non-posted TLPs taken and not sent", np_outstanding));

    previous_valid = eg_valid;
    previous_ready = eg_ready;
    previous_data = eg_data;
    previous_frame = eg_frame;
  endtask

  // np_stall of the last two cycles, also through resets
  always @(posedge clock) begin
    np_stall_previous <= eg_np_stall;
    np_stall_history <= {np_stall_history[0], eg_np_stall};
  end

  // Pin inputs and configuration for the next cycle
  task automatic drive_inputs();
    if (ready_low_left > 0) begin
      ready_low_left--;
      eg_ready <= 1'b0;
    end else if (ready_low_run > 0 && chance(2) != 0) begin
      ready_low_left = $urandom_range(1, ready_low_run);
      eg_ready <= 1'b0;
    end else begin
      eg_ready <= chance(ready_percent) != 0;
    end

    case (np_stall_mode)
      0: eg_np_stall <= 1'b0;
      1: begin
        if (np_stall_hold > 0) begin
          np_stall_hold--;
        end else begin
          np_stall_hold = $urandom_range(1, 40);
          eg_np_stall <= !eg_np_stall;
        end
      end
      default: eg_np_stall <= 1'b1;
    endcase

    // MPS changes only once the last pop has been checked against it, two cycles after the pop
    if (pop_pause > 1) begin
      if (picked.size() == 0)
        pop_pause--;
    end else if (pop_pause == 1) begin
      mps <= 3'($urandom_range(0, 5));
      pop_pause = 0;
    end else if (chance(mps_change_percent) != 0) begin
      pop_pause = 4;
    end
  endtask

  task automatic model_step();
    model_banks();
    model_links();
    model_release();
    check_output();
    model_pop();
    if (generate_quota > 0 && posted_queue.size() + nonposted_queue.size() < QUEUED_LIMIT
        && chance(generate_percent) != 0)
      if (make_tlp())
        generate_quota--;
    drive_inputs();
  endtask

  task automatic clear_model();
    posted_queue.delete();
    nonposted_queue.delete();
    expected.delete();
    picked.delete();
    pick_wait = 0;
    awaiting_done.delete();
    answers.delete();
    free_list.delete();
    for (int c = 0; c < NUM_CHUNKS; c++) begin
      free_list.push_back(c);
      chunk_allocated[c] = 1'b0;
      chunk_popped[c] = 1'b0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      slot_valid[b] = 1'b0;
      stage1_valid[b] = 1'b0;
      stage2_valid[b] = 1'b0;
      done_cycle[b] = -1;
    end
    out_beat = 0;
    pop_pause = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    np_outstanding = 0;
    np_starts_in_stall = 0;
    allocation_pointer = 0;
    tlps_sent = 0;
    tlps_dropped = 0;
    expected_corrected = 0;
    expected_nullified = 0;
    expected_ecrc = 0;
    for (int n = 0; n < 5; n++)
      event_count[n] = 0;
  endtask

  // Model and checks, one step a cycle in a fixed order
  always @(posedge clock) begin
    if (reset) begin
      pop_valid <= 1'b0;
      lrd_resp_valid <= 1'b0;
      rd_done <= '0;
      out_valid <= '0;
    end else begin
      for (int n = 0; n < 5; n++)
        event_count[n] += int'(out_event[n]);
      model_step();
      if (cycle - last_progress > 3000 && (expected.size() != 0 || awaiting_done.size() != 0)) begin
        fail("no progress for 3000 cycles");
        $error("pbuf_egress_tb: no progress");
        $display("BENCH FAIL");
        $finish;
      end
    end
    cycle <= cycle + 1;
  end

  // Control outputs known from the first reset edge on, and low in reset
  always @(posedge clock) begin
    if (reset_applied && $isunknown({eg_valid, eg_frame, pop_request, pop_np_allowed, rd_valid,
                                     lrd_valid, free_valid, done_valid, out_event}))
      fail("a control output is unknown");
    if (reset && reset_seen)
      reset_applied <= 1'b1;
    if (reset && reset_seen) begin
      if (eg_valid || pop_request || pop_np_allowed || rd_valid || lrd_valid || free_valid
          || done_valid || out_event != '0)
        fail("an output is active in reset");
    end
    reset_seen <= reset;
  end

  task automatic set_defaults();
    size_mode = 0;
    generate_percent = 40;
    pop_percent = 60;
    grant_percent = 60;
    ready_percent = 70;
    ready_low_run = 12;
    lrd_ready_percent = 70;
    lrd_latency_max = 4;
    free_ready_percent = 70;
    done_ready_percent = 70;
    noise_percent = 30;
    np_stall_mode = 1;
    single_permille = 40;
    double_permille = 4;
    padding_permille = 20;
    poison_percent = 5;
    wrong_digest_percent = 15;
    mps_change_percent = 1;
    consecutive_chunks = 1'b0;
    strict_latency = 1'b0;
    pop_latency = $urandom_range(1, 4);
    pick_lockout = 1'($urandom);
  endtask

  task automatic set_no_contention();
    generate_percent = 100;
    pop_percent = 100;
    grant_percent = 100;
    ready_percent = 100;
    ready_low_run = 0;
    lrd_ready_percent = 100;
    lrd_latency_max = 2;
    free_ready_percent = 100;
    done_ready_percent = 100;
    np_stall_mode = 0;
    mps_change_percent = 0;
    pop_pause = 0;
    pop_latency = 4;
    pick_lockout = 1'b1;
    mps <= 3'd5;
    consecutive_chunks = 1'b1;
    strict_latency = 1'b1;
  endtask

  function automatic bit drained();
    return generate_quota == 0 && posted_queue.size() == 0 && nonposted_queue.size() == 0
           && picked.size() == 0
           && expected.size() == 0 && awaiting_done.size() == 0 && !eg_valid && !free_valid
           && !done_valid;
  endfunction

  task automatic run_until_drained(input string phase, input int quota);
    generate_quota = quota;
    @(posedge clock);
    while (!drained())
      @(posedge clock);
    repeat (4) @(posedge clock);
    $display("phase %s, cycle %0d: %0d popped, %0d sent, %0d dropped (pop latency %0d%s)", phase,
             cycle, tlps_popped, tlps_sent, tlps_dropped, pop_latency,
             pick_lockout ? ", lockout" : "");
  endtask

  // Event counts against the TLPs sent since the counts were cleared
  task automatic check_events(input string phase);
    $display("events %s: %0d sent, %0d MPS drops, %0d corrected beats, %0d nullified, %0d ECRC errors",
             phase, event_count[0], event_count[1], event_count[2], event_count[3], event_count[4]);
    if (event_count[0] != tlps_sent)
      fail($sformatf("%s: %0d sent events, %0d TLPs sent", phase, event_count[0], tlps_sent));
    if (event_count[1] != tlps_dropped)
      fail($sformatf("%s: %0d MPS drop events, %0d dropped", phase, event_count[1], tlps_dropped));
    if (event_count[2] != expected_corrected)
      fail($sformatf("%s: %0d corrected events, %0d expected", phase, event_count[2], expected_corrected));
    if (event_count[3] != expected_nullified)
      fail($sformatf("%s: %0d nullified events, %0d expected", phase, event_count[3], expected_nullified));
    if (event_count[4] != expected_ecrc)
      fail($sformatf("%s: %0d ECRC events, %0d expected", phase, event_count[4], expected_ecrc));
    if (free_list.size() != NUM_CHUNKS)
      fail($sformatf("%s: %0d chunks not freed", phase, NUM_CHUNKS - free_list.size()));
  endtask

  // The gated clock stops once the unit is idle, while the pop side keeps asking. Requests that
  // were not answered still hold their room for the answer window, so they pause, but a TLP queued
  // for an idle egress must never wait more than two cycles for a request.
  task automatic check_idle(input string phase);
    longint edges;
    int requests;
    int gap;
    int longest_gap;
    repeat (6) @(posedge clock);
    edges = gated_edges;
    requests = 0;
    gap = 0;
    longest_gap = 0;
    repeat (20) begin
      @(posedge clock);
      requests += int'(pop_request);
      gap = pop_request ? 0 : gap + 1;
      if (gap > longest_gap)
        longest_gap = gap;
    end
    if (gated_edges != edges)
      fail($sformatf("%s: gated clock ran %0d edges while idle", phase, gated_edges - edges));
    if (requests == 0)
      fail($sformatf("%s: no pop request while idle", phase));
    else if (longest_gap > 2)
      fail($sformatf("%s: %0d cycles in a row without a pop request while idle", phase, longest_gap));
  endtask

  initial begin
    failures = 0;
    next_id = 0;
    next_age = 0;
    cycle = 0;
    last_progress = 0;
    tlps_generated = 0;
    tlps_popped = 0;
    beats_sent = 0;
    gated_edges = 0;
    latency_checks = 0;
    exact_latency_checks = 0;
    posted_sent_in_stall = 0;
    generate_quota = 0;
    pop_pause = 1'b0;
    np_stall_hold = 0;
    ready_low_left = 0;
    np_stall_history = '0;
    np_stall_previous = 1'b0;
    presented_cycle = 0;
    measuring = 1'b0;
    measure_first = -1;
    measure_last = 0;
    measure_beats = 0;
    measure_bubbles = 0;
    bubbles_since_beat = 0;
    reset_seen = 1'b0;
    reset_applied = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++)
      for (int r = 0; r < BANK_ROWS; r++) begin
        beat_owner[b][r] = null;
        beat_requested[b][r] = 1'b0;
      end
    clear_model();
    set_defaults();

    scan_enable = 1'b0;
    mps = 3'd5;
    reset = 1'b1;
    eg_ready = 1'b0;
    eg_np_stall = 1'b0;
    pop_valid = 1'b0;
    lrd_ready = 1'b0;
    lrd_resp_valid = 1'b0;
    free_ready = 1'b0;
    done_ready = 1'b0;
    rd_done = '0;
    out_valid = '0;
    out_egress = '0;
    bank_out_clean = '0;
    bank_out_data_flip = '0;
    bank_out_check_flip = '0;
    repeat (5) @(posedge clock);
    reset <= 1'b0;
    repeat (3) @(posedge clock);
    check_idle("reset");

    // Latency and line rate with no contention: every payload beat at the pins seven cycles
    // after its grant, and large TLPs in consecutive chunks back to back
    set_no_contention();
    run_until_drained("latency", 80);
    size_mode = 1;
    measuring = 1'b1;
    measure_first = -1;
    measure_beats = 0;
    run_until_drained("line rate", 24);
    measuring = 1'b0;
    begin
      real rate;
      rate = real'(measure_beats) / real'(measure_last - measure_first + 1);
      $display("line rate: %0d beats in %0d cycles, %.3f beats per cycle", measure_beats,
               measure_last - measure_first + 1, rate);
      if (rate < 0.99)
        fail($sformatf("large TLPs sent at %.3f beats per cycle with no contention", rate));
    end

    // One- and two-beat TLPs back to back: the contexts, not the beats, set the rate. Six contexts
    // give 0.23 to 0.245 TLPs per cycle over seeds.
    size_mode = 2;
    measuring = 1'b1;
    measure_first = -1;
    measure_beats = 0;
    begin
      int sent_before;
      real rate;
      sent_before = tlps_sent;
      run_until_drained("small", 200);
      rate = real'(tlps_sent - sent_before) / real'(measure_last - measure_first + 1);
      $display("small TLPs: %0d TLPs, %0d beats in %0d cycles, %.3f TLPs per cycle",
               tlps_sent - sent_before, measure_beats, measure_last - measure_first + 1, rate);
      if (rate < 0.2)
        fail($sformatf("one- and two-beat TLPs sent at %.3f TLPs per cycle", rate));
    end
    measuring = 1'b0;
    size_mode = 1;

    // Line rate through backpressure: once the pins take beats again, every cycle with ready high
    // must move a beat, so a stall costs no more than the cycles it lasts
    ready_percent = 60;
    ready_low_run = 12;
    strict_latency = 1'b0;
    measuring = 1'b1;
    measure_first = -1;
    measure_beats = 0;
    measure_bubbles = 0;
    bubbles_since_beat = 0;
    run_until_drained("backpressure", 24);
    measuring = 1'b0;
    $display("backpressure: %0d beats, %0d cycles with ready high and no beat offered",
             measure_beats, measure_bubbles);
    if (measure_bubbles != 0)
      fail($sformatf("%0d cycles with ready high and no beat offered inside a stream of large TLPs",
                     measure_bubbles));
    ready_percent = 100;
    ready_low_run = 0;

    // Chunks at random: a chunk bound may find a bank still busy with the beats before it
    consecutive_chunks = 1'b0;
    measuring = 1'b1;
    measure_first = -1;
    measure_beats = 0;
    run_until_drained("random chunks", 24);
    measuring = 1'b0;
    begin
      real rate;
      rate = real'(measure_beats) / real'(measure_last - measure_first + 1);
      $display("line rate, chunks at random: %0d beats in %0d cycles, %.3f beats per cycle",
               measure_beats, measure_last - measure_first + 1, rate);
      if (rate < 0.67)
        fail($sformatf("large TLPs in random chunks sent at %.3f beats per cycle, under line rate", rate));
    end
    check_events("no contention");
    check_idle("no contention");
    clear_model();

    // Everything at random: contention, backpressure, np_stall, errors, MPS changes
    set_defaults();
    run_until_drained("random", 700);
    check_events("random");

    // Slow buffer manager: frees and charge returns outlast the reads, long link answers
    set_defaults();
    lrd_ready_percent = 30;
    lrd_latency_max = 12;
    free_ready_percent = 8;
    done_ready_percent = 8;
    ready_percent = 95;
    run_until_drained("slow manager", 150);
    check_events("slow manager");
    check_idle("slow manager");

    // np_stall held: posted and completion TLPs must pass the non-posted ones
    set_defaults();
    np_stall_mode = 2;
    mps_change_percent = 0;
    generate_quota = 80;
    @(posedge clock);
    while ((generate_quota != 0 && posted_queue.size() + nonposted_queue.size() < QUEUED_LIMIT)
           || posted_queue.size() != 0 || picked.size() != 0 || expected.size() != 0)
      @(posedge clock);
    repeat (20) @(posedge clock);
    $display("np_stall held at cycle %0d: %0d posted or completion TLPs passed, %0d non-posted waiting",
             cycle, posted_sent_in_stall, nonposted_queue.size());
    if (posted_sent_in_stall == 0 || nonposted_queue.size() == 0)
      fail("no posted TLP passed a stalled non-posted TLP");
    np_stall_mode = 0;
    run_until_drained("np release", generate_quota);
    check_events("np_stall");
    check_idle("np_stall");

    // Reset in mid-traffic, then traffic again from the first cycle
    set_defaults();
    mps_change_percent = 0;
    generate_quota = 400;
    repeat (1500) @(posedge clock);
    reset <= 1'b1;
    repeat (6) @(posedge clock);
    clear_model();
    generate_quota = 0;
    reset <= 1'b0;
    set_defaults();
    pop_percent = 100;

    // Sampled between edges, so the check does not depend on the order of processes at an edge
    @(posedge clock);
    @(negedge clock);
    if (!pop_request)
      fail("no pop request in the first cycle after reset");
    run_until_drained("after reset", 300);
    check_events("after reset");
    check_idle("end");

    $display("pbuf_egress_tb: %0d TLPs generated, %0d popped, %0d beats, %0d grant-to-pin checks (%0d exact), %0d failures",
             tlps_generated, tlps_popped, beats_sent, latency_checks, exact_latency_checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("pbuf_egress_tb: %0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #4000000;
    $display("FAIL watchdog at cycle %0d: quota %0d, queued %0d posted %0d non-posted, %0d to send, %0d to return, pop_request %b",
             cycle, generate_quota, posted_queue.size(), nonposted_queue.size(), expected.size(),
             awaiting_done.size(), pop_request);
    $error("pbuf_egress_tb: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
