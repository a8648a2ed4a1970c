// Ingress unit test: one channel against models of its FIFO, the banks and the buffer manager
module pbuf_ingress_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import pbuf_pkg::*;

  localparam int CHANNEL = 2;
  localparam int FIFO_DEPTH = 32;
  localparam int CYCLE_LIMIT = 300000;

  typedef enum int {
    DAMAGE_NONE,
    DAMAGE_EARLY_EOP,
    DAMAGE_LATE_EOP,
    DAMAGE_END_DW,
    DAMAGE_CUT,
    DAMAGE_HEADER_PARITY,
    DAMAGE_LOST_SOP,
    DAMAGE_LOST_BODY
  } damage_t;

  typedef enum int {
    CHUNK_FREE,
    CHUNK_OFFERED,
    CHUNK_TAKEN,
    CHUNK_STORED
  } chunk_state_t;

  localparam int EVENT_STORED = 0;
  localparam int EVENT_MPS = 1;
  localparam int EVENT_MALFORMED = 2;
  localparam int EVENT_ABORT = 3;
  localparam int EVENT_POISONED = 4;
  localparam int EVENT_HALT = 5;

  class tlp_item;
    int index;
    bit stray;
    bit [2:0] fmt;
    bit [4:0] tlp_type;
    bit td;
    int header_dws;
    int payload;
    int dest;
    bit [2:0] user;
    bit [31:0] dws[$];
    int credit_class;
    int charge;
    damage_t damage;
    bit abort;
    bit [3:0] flips[$];
    bit [271:0] words[$];

    // Expected at the ports. A TLP opens at its sop step, except a one-beat TLP with abort, and is
    // charged at its close only when it is stored or returns its credits.
    bit opened;
    bit charged;
    bit store;
    bit give_back;
    bit [5:0] events;
    bit poisoned;
    bit [15:0] chunk_poison;

    // Seen so far
    bit live;
    bit counted;
    bit charge_seen;
    bit recorded;
    bit end_taken;
    int chunks[$];
    int links_seen;
    bit [15:0] link_poison;
    int frees_seen;
  endclass

  // Ports
  logic clock;
  logic reset;
  logic rx_reset;
  logic scan_enable;
  logic fifo_valid;
  logic [271:0] fifo_word;
  logic fifo_pop;
  logic [5:0] fifo_level;
  logic flush;
  logic core_ready;
  logic [NUM_CHANNELS-1:0][2:0] mps;
  logic [3:0] ecc_inject;
  logic inject_taken;
  logic wr_valid;
  logic [NUM_BANKS-1:0] wr_bank_select;
  logic [ROW_W-1:0] wr_row;
  logic [DATA_W-1:0] wr_data;
  logic [CHECK_W-1:0] wr_check;
  logic wr_urgent;
  logic [NUM_BANKS-1:0] wr_done;
  logic chunk_valid;
  logic [CHUNK_W-1:0] chunk_id;
  logic chunk_take;
  logic charge_valid;
  logic [1:0] charge_class;
  logic [4:0] charge_chunks;
  logic link_valid;
  logic [CHUNK_W-1:0] link_chunk;
  logic [CHUNK_W-1:0] link_next;
  logic link_poison;
  logic link_last;
  logic link_ready;
  logic free_valid;
  logic [CHUNK_W-1:0] free_chunk;
  logic free_ready;
  logic tlp_valid;
  logic tlp_store;
  logic tlp_return;
  logic [1:0] tlp_class;
  logic [4:0] tlp_chunks;
  logic [CHANNEL_W-1:0] tlp_dest;
  logic [127:0] tlp_header;
  logic [63:0] tlp_meta;
  logic tlp_ready;
  logic flush_done;
  logic flush_done_q;
  logic fifo_accepting;
  logic [3:0] accepting_delay;
  logic [5:0] in_event;
  logic halted;
  logic accepting;

  pbuf_ingress #(
    .CHANNEL (CHANNEL)
  ) dut (
    .clock          (clock),
    .reset          (reset),
    .rx_reset       (rx_reset),
    .scan_enable    (scan_enable),
    .fifo_valid     (fifo_valid),
    .fifo_word      (fifo_word),
    .fifo_pop       (fifo_pop),
    .fifo_level     (fifo_level),
    .fifo_accepting (fifo_accepting),
    .flush          (flush),
    .core_ready     (core_ready),
    .mps            (mps),
    .ecc_inject     (ecc_inject),
    .inject_taken   (inject_taken),
    .wr_valid       (wr_valid),
    .wr_bank_select (wr_bank_select),
    .wr_row         (wr_row),
    .wr_data        (wr_data),
    .wr_check       (wr_check),
    .wr_urgent      (wr_urgent),
    .wr_done        (wr_done),
    .chunk_valid    (chunk_valid),
    .chunk_id       (chunk_id),
    .chunk_take     (chunk_take),
    .charge_valid   (charge_valid),
    .charge_class   (charge_class),
    .charge_chunks  (charge_chunks),
    .link_valid     (link_valid),
    .link_chunk     (link_chunk),
    .link_next      (link_next),
    .link_poison    (link_poison),
    .link_last      (link_last),
    .link_ready     (link_ready),
    .free_valid     (free_valid),
    .free_chunk     (free_chunk),
    .free_ready     (free_ready),
    .chunk_room     (6'd63),
    .tlp_valid      (tlp_valid),
    .tlp_store      (tlp_store),
    .tlp_return     (tlp_return),
    .tlp_class      (tlp_class),
    .tlp_chunks     (tlp_chunks),
    .tlp_dest       (tlp_dest),
    .tlp_header     (tlp_header),
    .tlp_meta       (tlp_meta),
    .tlp_ready      (tlp_ready),
    .flush_done     (flush_done),
    .in_event       (in_event),
    .halted         (halted),
    .accepting      (accepting)
  );

  // Check bits of the bus beat as written, and with one or two data bits inverted
  logic [CHECK_W-1:0] check_plain;
  logic [CHECK_W-1:0] check_single;
  logic [CHECK_W-1:0] check_double;

  pbuf_secded_encode u_check_plain (
    .data  (wr_data),
    .check (check_plain)
  );

  pbuf_secded_encode u_check_single (
    .data  (wr_data ^ DATA_W'(1)),
    .check (check_single)
  );

  pbuf_secded_encode u_check_double (
    .data  (wr_data ^ DATA_W'(3)),
    .check (check_double)
  );

  // Test state
  tlp_item items[$];
  int failures;
  int cycle;
  int charge_next;
  int record_next;
  int alloc_item;
  int open_next;
  int last_sop_item;
  bit reset_window;
  logic [2:0] valid_seen [2];
  int reset_candidate;
  int event_count [6];

  // Settings of the running phase
  int fill_percent;
  int grant_delay_max;
  int ready_percent;
  int offer_delay_max;
  int offer_delay_fixed;
  int release_delay_max;
  bit [NUM_CHANNELS-1:0][2:0] mps_setting;

  // Link side and FIFO model
  typedef struct {
    logic [271:0] word;
    int item;
  } link_word_t;

  link_word_t link_stream[$];
  link_word_t fifo[$];
  link_word_t popped[$];
  int fill_credit;
  int fifo_peak;
  int popped_words;
  int first_pop_cycle;
  int last_pop_cycle;

  // Bank slot and memory models
  bit slot_busy [NUM_BANKS];
  bit slot_granted [NUM_BANKS];
  int slot_grant_at [NUM_BANKS];
  int slot_row [NUM_BANKS];
  logic [DATA_W-1:0] slot_data [NUM_BANKS];
  logic [DATA_W-1:0] memory [NUM_BANKS][BANK_ROWS];
  logic [NUM_BANKS-1:0] done_next;

  // Buffer manager model
  chunk_state_t chunk_state [NUM_CHUNKS];
  int chunk_item [NUM_CHUNKS];
  bit [7:0] chunk_deposited [NUM_CHUNKS];
  bit [7:0] chunk_granted [NUM_CHUNKS];
  // Each take of a chunk owes a link entry, and a kept chunk can be taken again before the entry of
  // its last take left. A grant counts for the take whose write it is.
  int link_owner [NUM_CHUNKS][$];
  int chunk_takes [NUM_CHUNKS];
  int slot_take [NUM_BANKS];
  int chunk_release_at [NUM_CHUNKS];
  int free_pool[$];
  int offer_wait;

  // Previous-cycle samples for stability checks
  bit link_held;
  logic [2 * CHUNK_W + 1:0] link_fields;
  bit free_held;
  logic [CHUNK_W-1:0] free_fields;
  bit tlp_held;
  logic [202:0] tlp_fields;
  int previous_level [2];

  // Error injection
  bit inject_armed;
  bit arm_request;
  int inject_edge;
  int inject_clear_at;
  int inject_clear_delay;
  int injected_count;

  // Measurements
  int records_seen;
  int tally_links;
  int tally_frees;
  int tally_kept_takes;
  int tally_reset_drops;
  int tally_drops_with_chunks;
  int tally_urgent;
  int tally_busy_stalls;
  int tally_skid_cycles;
  int tally_deposits;
  int reset_cycles;
  int rx_reset_cycles;
  int flush_done_count;
  int gated_edges;

  task automatic fail(input string message);
    failures++;
    if (failures <= 25)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic int rand_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [3:0] word_parity(input logic [255:0] data);
    logic [3:0] parity;
    for (int w = 0; w < 4; w++)
      parity[w] = ^data[64 * w +: 64];
    return parity;
  endfunction

  // Inverse of beat_place
  function automatic void place_to_beat(input int bank, input int row, output int chunk, output int beat);
    int index;
    index = row * NUM_BANKS + ((bank - row) % NUM_BANKS + NUM_BANKS) % NUM_BANKS;
    chunk = index / 8;
    beat = index % 8;
  endfunction

  function automatic int mps_limit(input bit [2:0] encoding);
    case (encoding)
      3'd0: return 32;
      3'd1: return 64;
      3'd2: return 128;
      3'd3: return 256;
      3'd4: return 512;
      default: return 1024;
    endcase
  endfunction

  // TLP generation
  function automatic tlp_item make_tlp(input int kind, input int payload, input bit td, input int dest);
    tlp_item t;
    bit [31:0] dw0;
    int length;
    t = new();
    t.td = td;
    t.dest = dest;
    t.user = 3'($urandom);
    case (kind)
      0: begin t.fmt = 3'b010; t.tlp_type = 5'b00000; t.credit_class = 0; end
      1: begin t.fmt = 3'b011; t.tlp_type = 5'b00000; t.credit_class = 0; end
      2: begin t.fmt = 3'b000; t.tlp_type = 5'b00000; t.credit_class = 1; end
      3: begin t.fmt = 3'b001; t.tlp_type = 5'b00000; t.credit_class = 1; end
      4: begin t.fmt = 3'b010; t.tlp_type = 5'b01010; t.credit_class = 2; end
      5: begin t.fmt = 3'b000; t.tlp_type = 5'b01010; t.credit_class = 2; end
      6: begin t.fmt = 3'b011; t.tlp_type = 5'b10000 | 5'($urandom % 8); t.credit_class = 0; end
      7: begin t.fmt = 3'b001; t.tlp_type = 5'b10000 | 5'($urandom % 8); t.credit_class = 0; end
      8: begin t.fmt = 3'b010; t.tlp_type = 5'b00100; t.credit_class = 1; end
      9: begin t.fmt = 3'b011; t.tlp_type = 5'b01100; t.credit_class = 1; end
      default: begin t.fmt = 3'b010; t.tlp_type = 5'b01011; t.credit_class = 2; end
    endcase
    t.header_dws = t.fmt[0] ? 4 : 3;
    if (t.fmt[1]) begin
      t.payload = payload;
      length = payload % 1024;
    end else begin
      t.payload = 0;
      length = rand_range(1, 1023);
    end
    t.charge = (t.payload + 63) / 64;

    dw0 = $urandom;
    dw0[31:29] = t.fmt;
    dw0[28:24] = t.tlp_type;
    dw0[15] = td;
    dw0[9:0] = 10'(length);
    t.dws.push_back(dw0);
    for (int d = 1; d < t.header_dws + t.payload + int'(td); d++)
      t.dws.push_back($urandom);
    t.damage = DAMAGE_NONE;
    t.live = 1'b1;
    t.counted = 1'b1;
    return t;
  endfunction

  function automatic int random_payload(input int limit);
    int payload;
    case (rand_range(0, 9))
      0, 1, 2, 3: payload = rand_range(1, 8);
      4, 5, 6: payload = rand_range(9, 64);
      7, 8: payload = rand_range(65, 256);
      default: payload = rand_range(257, 1024);
    endcase
    if (payload > limit)
      payload = rand_range(1, limit);
    return payload;
  endfunction

  function automatic tlp_item random_tlp(input int payload_limit);
    int kind;
    int payload;
    kind = rand_range(0, 10);
    payload = random_payload(payload_limit);
    if (kind == 8)
      payload = 1;
    else if (kind == 9)
      payload = rand_range(1, 8);
    return make_tlp(kind, payload, chance(30), rand_range(0, NUM_CHANNELS - 1));
  endfunction

  // Beats on the link, with damage and parity errors, and what the ingress must make of them
  function automatic void build_words(input tlp_item t, input int flip_percent);
    logic [255:0] data;
    logic [15:0] frame;
    logic [271:0] word;
    int beats;
    int last_dw;
    int dw;
    int lost_beat;

    beats = (t.dws.size() + 7) / 8;
    last_dw = (t.dws.size() - 1) % 8;
    t.words.delete();
    t.flips.delete();
    lost_beat = -1;

    case (t.damage)
      DAMAGE_EARLY_EOP: begin
        beats = beats - rand_range(1, beats - 1);
        last_dw = rand_range(0, 7);
      end
      DAMAGE_LATE_EOP: begin
        beats = beats + rand_range(1, 3);
        last_dw = rand_range(0, 7);
      end
      DAMAGE_END_DW: last_dw = (last_dw + rand_range(1, 7)) % 8;
      DAMAGE_CUT: beats = beats - rand_range(0, beats - 1);
      DAMAGE_LOST_SOP: lost_beat = 0;
      DAMAGE_LOST_BODY: lost_beat = rand_range(1, beats - 1);
      default: ;
    endcase

    for (int b = 0; b < beats; b++) begin
      for (int k = 0; k < 8; k++) begin
        dw = 8 * b + k;
        data[32 * k +: 32] = dw < t.dws.size() ? t.dws[dw] : $urandom;
      end
      frame = 16'($urandom);
      frame[IF_VALID] = 1'b1;
      frame[IF_SOP] = b == 0;
      frame[IF_EOP] = b == beats - 1 && t.damage != DAMAGE_CUT;
      if (frame[IF_EOP]) begin
        frame[IF_END_DW +: 3] = 3'(last_dw);
        frame[IF_ABORT] = t.abort;
      end
      if (frame[IF_SOP]) begin
        frame[IF_DEST +: 2] = 2'(t.dest);
        frame[IF_USER +: 3] = t.user;
      end
      t.flips.push_back('0);
      if (t.damage == DAMAGE_HEADER_PARITY && b == 0)
        t.flips[b][rand_range(0, 1)] = 1'b1;
      for (int w = 0; w < 4; w++)
        if (!(b == 0 && w < 2) && chance(flip_percent))
          t.flips[b][w] = 1'b1;
      frame[IF_PAR +: 4] = word_parity(data) ^ t.flips[b];
      word = {1'(b == lost_beat), frame[IF_ABORT], frame[IF_EOP], frame[IF_SOP], frame[IF_PAR +: 4],
              frame[IF_USER +: 3], frame[IF_DEST +: 2], frame[IF_END_DW +: 3], data};
      t.words.push_back(word);
    end

    expect_outcome(t);
  endfunction

  // Parity errors: a header word halts, any other word poisons the TLP and its payload chunks
  function automatic void expect_outcome(input tlp_item t);
    int beats;
    int first_dw;
    bit header_error;
    bit oversize;
    bit framing;
    bit lost_sop;

    beats = t.words.size();
    header_error = t.flips[0][1:0] != 2'b00;
    t.poisoned = 1'b0;
    t.chunk_poison = '0;
    for (int b = 0; b < beats; b++) begin
      for (int w = 0; w < 4; w++) begin
        if (!t.flips[b][w] || (b == 0 && w < 2))
          continue;
        t.poisoned = 1'b1;
        first_dw = 8 * b + 2 * w;
        for (int d = first_dw; d < first_dw + 2; d++)
          if (d >= t.header_dws && d < t.header_dws + t.payload)
            t.chunk_poison[(d - t.header_dws) / 64] = 1'b1;
      end
    end

    oversize = t.payload > mps_limit(mps_setting[t.dest]);
    framing = t.damage inside {DAMAGE_EARLY_EOP, DAMAGE_LATE_EOP, DAMAGE_END_DW, DAMAGE_CUT};
    lost_sop = t.damage == DAMAGE_LOST_SOP;
    t.events = '0;
    t.store = 1'b0;
    t.give_back = 1'b0;
    t.opened = !(lost_sop || header_error) && !(t.words[0][269] && t.words[0][270]);
    if (lost_sop || header_error) begin
      t.events[EVENT_HALT] = 1'b1;
    end else if (t.damage == DAMAGE_LOST_BODY) begin
      t.events[EVENT_HALT] = 1'b1;
    end else if (oversize) begin
      t.give_back = t.damage == DAMAGE_CUT || !t.abort;
      t.events[EVENT_MPS] = 1'b1;
    end else if (framing) begin
      t.give_back = t.damage == DAMAGE_CUT || !t.abort;
      t.events[EVENT_MALFORMED] = 1'b1;
    end else if (t.abort) begin
      t.events[EVENT_ABORT] = 1'b1;
    end else begin
      t.store = 1'b1;
      t.events[EVENT_STORED] = 1'b1;
      t.events[EVENT_POISONED] = t.poisoned;
    end
    t.charged = t.opened && (t.store || t.give_back);
  endfunction

  function automatic tlp_item make_stray();
    tlp_item t;
    logic [255:0] data;
    logic [15:0] frame;
    t = new();
    t.stray = 1'b1;
    t.live = 1'b1;
    t.counted = 1'b1;
    for (int k = 0; k < 8; k++)
      data[32 * k +: 32] = $urandom;
    frame = 16'($urandom);
    frame[IF_SOP] = 1'b0;
    t.words.push_back({1'b0, frame[IF_ABORT], frame[IF_EOP], 1'b0, word_parity(data),
                       frame[IF_USER +: 3], frame[IF_DEST +: 2], frame[IF_END_DW +: 3], data});
    t.events = 6'(1) << EVENT_MALFORMED;
    return t;
  endfunction

  // Queue an item on the link
  function automatic void send(input tlp_item t);
    link_word_t entry;
    t.index = items.size();
    items.push_back(t);
    for (int b = 0; b < t.words.size(); b++) begin
      entry.word = t.words[b];
      entry.item = t.index;
      link_stream.push_back(entry);
    end
  endfunction

  function automatic int next_charged(input int from);
    for (int i = from; i < items.size(); i++)
      if (items[i].live && items[i].charged)
        return i;
    return -1;
  endfunction

  function automatic int next_opened(input int from);
    for (int i = from; i < items.size(); i++)
      if (items[i].live && items[i].opened)
        return i;
    return -1;
  endfunction

  function automatic int next_unrecorded(input int from);
    for (int i = from; i < items.size(); i++)
      if (items[i].live && items[i].charged && !items[i].recorded)
        return i;
    return -1;
  endfunction

  // Stimulus and models, every core cycle
  initial begin
    clock = 1'b0;
    forever begin
      #334 clock = 1'b1;
      #333 clock = 1'b0;
    end
  end

  always @(posedge dut.gated_clock)
    gated_edges++;

  // Write side model: it takes beats a few cycles after core_ready rises
  always @(posedge clock) begin
    accepting_delay <= {accepting_delay[2:0], core_ready};
    fifo_accepting <= core_ready && &accepting_delay;
  end

  always @(posedge clock) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: the test did not finish");
      $error("watchdog: %0d failures", failures);
      $display("BENCH FAIL");
      $finish;
    end
    if (reset)
      model_reset();
    else
      model_cycle();
  end

  task automatic model_reset();
    reset_cycles++;
    if (reset_cycles > 2) begin
      if (wr_valid || chunk_take || charge_valid || link_valid || free_valid || tlp_valid || flush_done
          || in_event != '0 || inject_taken || core_ready || fifo_pop || !flush)
        fail("an output is active during core reset");
      if ($isunknown({wr_valid, chunk_take, charge_valid, link_valid, free_valid, tlp_valid, flush_done,
                      in_event, inject_taken, core_ready, fifo_pop, flush, halted, accepting, wr_urgent}))
        fail("a control output is unknown during core reset");
    end
    fifo.delete();
    previous_level[0] = 0;
    previous_level[1] = 0;
    fifo_valid <= 1'b0;
    fifo_level <= '0;
    wr_done <= '0;
    done_next = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      slot_busy[b] = 1'b0;
    chunk_valid <= 1'b0;
    link_held = 1'b0;
    free_held = 1'b0;
    tlp_held = 1'b0;
    inject_armed = 1'b0;
    valid_seen[0] = '0;
    link_ready <= 1'b0;
    free_ready <= 1'b0;
    tlp_ready <= 1'b0;
  endtask

  task automatic model_cycle();
    reset_cycles = 0;
    if ($isunknown({wr_valid, chunk_take, charge_valid, link_valid, free_valid, tlp_valid, flush_done,
                    in_event, inject_taken, core_ready, fifo_pop, flush, halted, accepting, wr_urgent}))
      fail("a control output is unknown");

    check_stability();
    if (dut.sop_done)
      on_sop();
    if (charge_valid)
      on_charge();
    on_offer();
    if (dut.keep_take && dut.gate_enable)
      on_keep_take();
    on_bank();
    if (link_valid && link_ready)
      on_link();
    if (free_valid && free_ready)
      on_free();
    if (tlp_valid && tlp_ready)
      on_record();
    on_events();
    on_fifo();
    on_taken();
    if (arm_request) begin
      inject_armed = 1'b1;
      inject_edge = cycle;
      arm_request = 1'b0;
    end
    on_release();

    // Ready is registered from the valid bits seen a cycle earlier, as the buffer manager does it
    link_ready <= valid_seen[0][0] && chance(ready_percent);
    free_ready <= valid_seen[0][1] && chance(ready_percent);
    tlp_ready <= valid_seen[0][2] && chance(ready_percent);
    valid_seen[0] = {tlp_valid, free_valid, link_valid};
  endtask

  // A valid output holds until it is taken
  task automatic check_stability();
    if (link_held && (!link_valid || link_fields != {link_chunk, link_next, link_poison, link_last}))
      fail("link entry changed before it was taken");
    if (free_held && (!free_valid || free_fields != free_chunk))
      fail("free changed before it was taken");
    if (tlp_held && (!tlp_valid || tlp_fields != record_fields()))
      fail("TLP record changed before it was taken");
    link_held = link_valid && !link_ready;
    link_fields = {link_chunk, link_next, link_poison, link_last};
    free_held = free_valid && !free_ready;
    free_fields = free_chunk;
    tlp_held = tlp_valid && !tlp_ready;
    tlp_fields = record_fields();
  endtask

  // Header, destination and metadata mean nothing in a drop record
  function automatic logic [202:0] record_fields();
    if (tlp_store)
      return {tlp_store, tlp_return, tlp_class, tlp_chunks, tlp_dest, tlp_header, tlp_meta};
    return {tlp_store, tlp_return, tlp_class, tlp_chunks, 194'd0};
  endfunction

  task automatic on_charge();
    int i;
    i = next_charged(charge_next);
    if (i < 0) begin
      fail("charge without a TLP");
      return;
    end
    if (int'(charge_class) != items[i].credit_class || int'(charge_chunks) != items[i].charge)
      fail($sformatf("TLP %0d charged class %0d, %0d chunks; expected class %0d, %0d chunks", i,
                     charge_class, charge_chunks, items[i].credit_class, items[i].charge));
    items[i].charge_seen = 1'b1;
    charge_next = i + 1;
  endtask

  // The TLP that takes chunks is the one that last passed the sop step
  task automatic on_sop();
    int i;
    i = next_opened(open_next);
    if (i < 0) begin
      fail("sop step without a TLP");
      return;
    end
    open_next = i + 1;
    alloc_item = i;
  endtask

  // Chunk offer: one chunk at a time, held until taken; a taken offer stays empty for a cycle at least
  task automatic on_offer();
    int pick;
    bit offered;
    offered = chunk_valid;
    if (chunk_take && !chunk_valid)
      fail("chunk taken with no offer");
    if (chunk_take && chunk_valid) begin
      if (alloc_item < 0) begin
        fail("chunk taken before any sop");
      end else begin
        chunk_state[chunk_id] = CHUNK_TAKEN;
        chunk_item[chunk_id] = alloc_item;
        chunk_deposited[chunk_id] = '0;
        chunk_granted[chunk_id] = '0;
        chunk_takes[chunk_id]++;
        link_owner[chunk_id].push_back(alloc_item);
        items[alloc_item].chunks.push_back(int'(chunk_id));
        if (items[alloc_item].chunks.size() > items[alloc_item].charge)
          fail($sformatf("TLP %0d took %0d chunks for a charge of %0d", alloc_item,
                         items[alloc_item].chunks.size(), items[alloc_item].charge));
        if (!items[alloc_item].opened || (!items[alloc_item].store && items[alloc_item].events[EVENT_MPS]))
          fail($sformatf("TLP %0d took a chunk although it stores nothing", alloc_item));
      end
      chunk_valid <= 1'b0;
      offer_wait = offer_delay_fixed >= 0 ? offer_delay_fixed : rand_range(0, offer_delay_max);
    end else if (!offered) begin
      if (offer_wait > 0) begin
        offer_wait--;
      end else if (free_pool.size() > 0) begin
        pick = rand_range(0, free_pool.size() - 1);
        chunk_id <= CHUNK_W'(free_pool[pick]);
        chunk_state[free_pool[pick]] = CHUNK_OFFERED;
        free_pool.delete(pick);
        chunk_valid <= 1'b1;
      end
    end
  endtask

  // A chunk kept by a drop that returns no credits, taken again ahead of the offer
  task automatic on_keep_take();
    int chunk;
    int owner;
    chunk = int'(dut.keep_chunk);
    owner = chunk_item[chunk];
    if (alloc_item < 0) begin
      fail("kept chunk taken before any sop");
      return;
    end
    if (chunk_state[chunk] != CHUNK_TAKEN || owner >= alloc_item || items[owner].store || items[owner].give_back)
      fail($sformatf("chunk %0d taken again as kept, but TLP %0d does not keep it", chunk, owner));
    chunk_item[chunk] = alloc_item;
    chunk_deposited[chunk] = '0;
    chunk_granted[chunk] = '0;
    chunk_takes[chunk]++;
    link_owner[chunk].push_back(alloc_item);
    items[alloc_item].chunks.push_back(chunk);
    if (items[alloc_item].chunks.size() > items[alloc_item].charge)
      fail($sformatf("TLP %0d took %0d chunks for a charge of %0d", alloc_item, items[alloc_item].chunks.size(),
                     items[alloc_item].charge));
    tally_kept_takes++;
  endtask

  // Chunks that the ingress holds between TLPs: those of drops that return no credits
  function automatic int kept_count();
    int count;
    count = 0;
    for (int c = 0; c < NUM_CHUNKS; c++)
      if (chunk_state[c] == CHUNK_TAKEN && !items[chunk_item[c]].store && !items[chunk_item[c]].give_back)
        count++;
    return count;
  endfunction

  // Bank slots: a deposit waits a random time for its grant, then done follows
  task automatic on_bank();
    int bank;
    int chunk;
    int beat;
    int injected;
    logic [DATA_W-1:0] data;

    if (wr_valid) begin
      if (!$onehot(wr_bank_select)) begin
        fail($sformatf("bank select %b is not one-hot", wr_bank_select));
      end else begin
        bank = $clog2(wr_bank_select);
        if (slot_busy[bank])
          fail($sformatf("deposit into busy slot at bank %0d", bank));
        if (wr_check == check_plain)
          injected = 0;
        else if (wr_check == check_single)
          injected = 1;
        else if (wr_check == check_double)
          injected = 2;
        else begin
          injected = 0;
          fail($sformatf("check bits %h do not match the beat at bank %0d row %0d", wr_check, bank, wr_row));
        end
        check_injection(injected);
        data = wr_data ^ DATA_W'(injected == 1 ? 1 : injected == 2 ? 3 : 0);
        place_to_beat(bank, int'(wr_row), chunk, beat);
        if (chunk_state[chunk] != CHUNK_TAKEN)
          fail($sformatf("deposit into chunk %0d, which the ingress does not own", chunk));
        else if (chunk_deposited[chunk][beat])
          fail($sformatf("beat %0d of chunk %0d deposited twice", beat, chunk));
        chunk_deposited[chunk][beat] = 1'b1;
        tally_deposits++;
      end
    end else if (inject_taken) begin
      fail("inject_taken without a deposit");
    end

    for (int b = 0; b < NUM_BANKS; b++)
      if (wr_done[b])
        slot_busy[b] = 1'b0;

    if (wr_valid && $onehot(wr_bank_select)) begin
      bank = $clog2(wr_bank_select);
      slot_busy[bank] = 1'b1;
      slot_granted[bank] = 1'b0;
      slot_row[bank] = int'(wr_row);
      slot_data[bank] = data;
      slot_take[bank] = chunk_takes[chunk];
      slot_grant_at[bank] = cycle + 1 + rand_range(0, grant_delay_max);
    end

    done_next = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (slot_busy[b] && !slot_granted[b] && cycle >= slot_grant_at[b]) begin
        slot_granted[b] = 1'b1;
        memory[b][slot_row[b]] = slot_data[b];
        place_to_beat(b, slot_row[b], chunk, beat);
        if (slot_take[b] == chunk_takes[chunk])
          chunk_granted[chunk][beat] = 1'b1;
        done_next[b] = 1'b1;
      end
    end
    wr_done <= done_next;
  endtask

  // The armed error lands on the first deposit loaded after the unit saw it
  task automatic check_injection(input int injected);
    if (injected != 0 && !inject_taken)
      fail("inverted data bits without inject_taken");
    if (injected == 0 && inject_taken)
      fail("inject_taken on a clean beat");
    if (injected != 0) begin
      injected_count++;
      if (!inject_armed || ecc_inject[3:2] != 2'(CHANNEL))
        fail("error injected while not armed for this channel");
      else if (cycle < inject_edge + 2)
        fail("error injected before the unit could see it armed");
      else if (injected != (ecc_inject[1] ? 2 : 1))
        fail($sformatf("%0d bits inverted, armed for %0d", injected, ecc_inject[1] ? 2 : 1));
      inject_armed = 1'b0;
      inject_clear_at = cycle + inject_clear_delay;
    end else if (inject_armed && ecc_inject[3:2] == 2'(CHANNEL) && cycle >= inject_edge + 2) begin
      fail("the first deposit after arming was not injected");
      inject_armed = 1'b0;
    end
  endtask

  function automatic bit any_slot_busy();
    for (int b = 0; b < NUM_BANKS; b++)
      if (slot_busy[b])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit pending_write(input int chunk);
    return (chunk_deposited[chunk] & ~chunk_granted[chunk]) != '0;
  endfunction

  task automatic on_link();
    int chunk;
    int k;
    chunk = int'(link_chunk);
    if (chunk_state[chunk] != CHUNK_TAKEN) begin
      fail($sformatf("link entry for chunk %0d, which the ingress does not own", chunk));
      return;
    end
    if (link_owner[chunk].size() == 0) begin
      fail($sformatf("link entry for chunk %0d, whose takes all had theirs", chunk));
      return;
    end
    begin
      tlp_item t;
      t = items[link_owner[chunk].pop_front()];
      k = t.links_seen;
      if (k >= t.chunks.size() || t.chunks[k] != chunk)
        fail($sformatf("TLP %0d: link entry %0d is for chunk %0d, out of order", t.index, k, chunk));
      else begin
        if (link_last != (k == t.chunks.size() - 1))
          fail($sformatf("TLP %0d: link entry %0d has last = %0d", t.index, k, link_last));
        if (!link_last && int'(link_next) != t.chunks[k + 1])
          fail($sformatf("TLP %0d: chunk %0d links to %0d, expected %0d", t.index, chunk, link_next,
                         t.chunks[k + 1]));
        t.link_poison[k] = link_poison;
      end
      t.links_seen++;
      tally_links++;
    end
  endtask

  function automatic bit chunk_linked(input int chunk);
    return link_owner[chunk].size() == 0;
  endfunction

  task automatic on_free();
    int chunk;
    chunk = int'(free_chunk);
    if (chunk_state[chunk] != CHUNK_TAKEN) begin
      fail($sformatf("free of chunk %0d, which the ingress does not own", chunk));
      return;
    end
    if (pending_write(chunk))
      fail($sformatf("chunk %0d freed with a write still waiting for its grant", chunk));
    // A link entry that came after the free could land on the chunk once it is in use again
    if (!chunk_linked(chunk))
      fail($sformatf("chunk %0d freed before its link entry was taken", chunk));
    items[chunk_item[chunk]].frees_seen++;
    tally_frees++;
    chunk_state[chunk] = CHUNK_FREE;
    free_pool.push_back(chunk);
  endtask

  task automatic on_record();
    int i;
    tlp_item t;
    bit reset_drop;
    i = record_item();
    records_seen++;
    if (i < 0) begin
      fail("TLP record without a TLP");
      return;
    end
    t = items[i];
    if (!t.charge_seen)
      fail($sformatf("TLP %0d recorded before its charge", i));
    reset_drop = reset_window && i == reset_candidate && !tlp_store && !tlp_return;
    if (reset_drop) begin
      t.counted = 1'b0;
      tally_reset_drops++;
    end else if (tlp_store != t.store || tlp_return != t.give_back) begin
      fail($sformatf("TLP %0d recorded with store %0d return %0d, expected %0d %0d (damage %s, abort %0d)",
                     i, tlp_store, tlp_return, t.store, t.give_back, t.damage.name(), t.abort));
    end
    if (int'(tlp_class) != t.credit_class || int'(tlp_chunks) != t.charge)
      fail($sformatf("TLP %0d record class %0d chunks %0d", i, tlp_class, tlp_chunks));
    if (tlp_store)
      check_stored(t);
    else
      check_dropped(t);
    t.recorded = 1'b1;
    record_next = next_unrecorded(record_next);
    if (record_next < 0)
      record_next = items.size();
  endtask

  // A TLP that may end as a drop with chunks, whose record follows its last free
  function automatic bit may_lag(input int i);
    return items[i].chunks.size() > 0 && (!items[i].store || (reset_window && i == reset_candidate));
  endfunction

  // Records of stored TLPs and of drops without chunks come in arrival order, while a drop with
  // chunks comes after its last free and may follow younger TLPs. So the record is matched to the
  // oldest TLP waiting for one that it fits, passing over only those that may lag. Two drops that
  // both fit look alike, so either may be taken.
  function automatic int record_item();
    int i;
    tlp_item t;
    bit reset_drop;
    bit fits;
    bit passing;
    i = next_unrecorded(record_next);
    passing = 1'b0;
    while (i >= 0) begin
      t = items[i];
      reset_drop = reset_window && i == reset_candidate && !tlp_store && !tlp_return;
      fits = int'(tlp_class) == t.credit_class && int'(tlp_chunks) == t.charge;
      if (tlp_store)
        fits = fits && t.store;
      else
        fits = fits && t.frees_seen == t.chunks.size()
               && (reset_drop || (!t.store && tlp_return == t.give_back));
      if (fits && (!passing || may_lag(i)))
        return i;

      // A drop record with chunks goes ahead of an older record still waiting in the record queue
      if (!may_lag(i)) begin
        if (tlp_store)
          return i;
        passing = 1'b1;
      end
      i = next_unrecorded(i + 1);
    end
    return next_unrecorded(record_next);
  endfunction

  task automatic check_dropped(input tlp_item t);
    if (t.chunks.size() > 0)
      tally_drops_with_chunks++;
    if (t.frees_seen != t.chunks.size())
      fail($sformatf("TLP %0d dropped with %0d of its %0d chunks freed", t.index, t.frees_seen,
                     t.chunks.size()));
  endtask

  task automatic check_stored(input tlp_item t);
    logic [63:0] meta;
    logic [127:0] header;
    int beats;
    int chunk;
    int place;
    int bank;
    int row;
    int valid_dws;

    for (int d = 0; d < 4; d++)
      header[32 * d +: 32] = d < t.header_dws ? t.dws[d] : 32'd0;
    meta = '0;
    meta[8:0] = t.chunks.size() > 0 ? 9'(t.chunks[0]) : 9'd0;
    meta[19:9] = 11'(t.payload);
    meta[20] = t.header_dws == 4;
    meta[21] = t.td;
    meta[22] = t.poisoned;
    meta[24:23] = 2'(CHANNEL);
    meta[27:25] = t.user;
    meta[63:32] = t.td ? t.dws[t.header_dws + t.payload] : 32'd0;
    if (tlp_header != header)
      fail($sformatf("TLP %0d header %h, expected %h", t.index, tlp_header, header));
    if (tlp_meta != meta)
      fail($sformatf("TLP %0d metadata %h, expected %h", t.index, tlp_meta, meta));
    if (int'(tlp_dest) != t.dest)
      fail($sformatf("TLP %0d destination %0d, expected %0d", t.index, tlp_dest, t.dest));
    if (t.chunks.size() != t.charge)
      fail($sformatf("TLP %0d stored in %0d chunks for a charge of %0d", t.index, t.chunks.size(), t.charge));
    if (t.links_seen != t.chunks.size())
      fail($sformatf("TLP %0d stored with %0d of %0d link entries", t.index, t.links_seen, t.chunks.size()));

    // Link entries may leave before the TLP's outcome is known, so their poison is judged here
    for (int k = 0; k < t.links_seen; k++)
      if (t.link_poison[k] != t.chunk_poison[k])
        fail($sformatf("TLP %0d: chunk %0d poison %0d, expected %0d", t.index, k, t.link_poison[k],
                       t.chunk_poison[k]));

    beats = (t.payload + 7) / 8;
    for (int c = 0; c < t.chunks.size(); c++) begin
      chunk = t.chunks[c];
      for (int b = 0; b < 8; b++) begin
        if (8 * c + b < beats) begin
          if (!chunk_granted[chunk][b]) begin
            fail($sformatf("TLP %0d recorded before beat %0d was written", t.index, 8 * c + b));
            continue;
          end
          place = int'(beat_place(CHUNK_W'(chunk), 3'(b)));
          bank = place >> ROW_W;
          row = place % BANK_ROWS;
          valid_dws = t.payload - 8 * (8 * c + b);
          if (valid_dws > 8)
            valid_dws = 8;
          for (int k = 0; k < valid_dws; k++)
            if (memory[bank][row][32 * k +: 32] != t.dws[t.header_dws + 64 * c + 8 * b + k])
              fail($sformatf("TLP %0d payload DW %0d stored as %h, expected %h", t.index,
                             64 * c + 8 * b + k, memory[bank][row][32 * k +: 32],
                             t.dws[t.header_dws + 64 * c + 8 * b + k]));
        end else if (chunk_deposited[chunk][b]) begin
          fail($sformatf("TLP %0d wrote beat %0d beyond its payload", t.index, 8 * c + b));
        end
      end
      chunk_state[chunk] = CHUNK_STORED;
      chunk_release_at[chunk] = cycle + rand_range(1, release_delay_max);
    end
  endtask

  // Chunks of stored TLPs go back to the pool later, as the egress would free them
  task automatic on_release();
    for (int c = 0; c < NUM_CHUNKS; c++) begin
      if (chunk_state[c] == CHUNK_STORED && cycle >= chunk_release_at[c]) begin
        chunk_state[c] = CHUNK_FREE;
        free_pool.push_back(c);
      end
    end
  endtask

  task automatic on_events();
    for (int k = 0; k < 6; k++)
      event_count[k] += int'(in_event[k]);
    if (inject_clear_at != 0 && cycle >= inject_clear_at) begin
      ecc_inject[1:0] <= 2'b00;
      inject_clear_at = 0;
    end
    if (flush_done && !flush_done_q) begin
      flush_done_count++;
      if (rx_reset)
        fail("flush_done during the channel reset");
      if (!core_ready)
        fail("flush_done before core_ready");
      if (!fifo_accepting)
        fail("flush_done before the write side accepts");
    end
    flush_done_q = flush_done;
    if (rx_reset) begin
      rx_reset_cycles++;
      if (!flush)
        fail("flush low during the channel reset");
      if (rx_reset_cycles > 3 && core_ready)
        fail("core_ready high during the channel reset");
    end else begin
      rx_reset_cycles = 0;
    end
    if (accepting != (core_ready && !halted))
      fail("accepting does not follow core_ready and halted");

    // Urgent one cycle after the level it reflects, while the clock runs
    if (previous_level[1] != 0 && previous_level[0] != 0 && wr_urgent != (previous_level[0] >= 16))
      fail($sformatf("wr_urgent %0d with the FIFO level at %0d", wr_urgent, previous_level[0]));
    tally_urgent += int'(wr_urgent);
    if (dut.c_valid && dut.c_beat && !dut.c_go)
      tally_busy_stalls++;
    tally_skid_cycles += int'(dut.skid_valid);
    previous_level[1] = previous_level[0];
    previous_level[0] = fifo.size();
  endtask

  // FIFO: show-ahead head word, filled from the link at most once a cycle. A pop while no word is
  // shown is ignored, as the FIFO does it.
  task automatic on_fifo();
    link_word_t entry;
    if (fifo_pop && fifo_valid) begin
      if (fifo.size() == 0) begin
        fail("pop of an empty FIFO");
      end else begin
        entry = fifo.pop_front();
        popped.push_back(entry);
        if (popped_words == 0)
          first_pop_cycle = cycle;
        last_pop_cycle = cycle;
        popped_words++;
        if (entry.word[268])
          last_sop_item = entry.item;
      end
    end
    if (flush) begin
      fifo.delete();
    end else begin
      fill_credit += fill_percent;
      if (fill_credit > 200)
        fill_credit = 200;
      if (fill_credit >= 100 && core_ready && link_stream.size() > 0 && fifo.size() < FIFO_DEPTH) begin
        fifo.push_back(link_stream.pop_front());
        fill_credit -= 100;
      end
    end
    if (fifo.size() > fifo_peak)
      fifo_peak = fifo.size();
    fifo_valid <= fifo.size() > 0;
    fifo_word <= fifo.size() > 0 ? fifo[0].word : 'x;
    fifo_level <= 6'(fifo.size());
  endtask

  // Test sequence
  task automatic settings(input int fill, input int grant_delay, input int ready, input int offer_delay);
    fill_percent = fill;
    grant_delay_max = grant_delay;
    ready_percent = ready;
    offer_delay_max = offer_delay;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clock);
  endtask

  // Words taken by the frame stage, in pop order. A channel reset discards the FIFO and the skid
  // register, and with them the popped words not yet taken.
  task automatic on_taken();
    link_word_t entry;
    if (dut.word_valid && dut.word_taken) begin
      if (popped.size() == 0) begin
        fail("a word taken that was never popped");
      end else begin
        entry = popped.pop_front();
        if (entry.word[269])
          items[entry.item].end_taken = 1'b1;
      end
    end
    if (flush)
      popped.delete();
  endtask

  // Wait for the link, the FIFO and every expected record, then settle the books
  task automatic wait_quiet(input string phase);
    int limit;
    limit = cycle + 20000;
    while (cycle < limit && (link_stream.size() > 0 || fifo.size() > 0 || next_unrecorded(record_next) >= 0
                             || wr_valid || link_valid || free_valid || tlp_valid || any_slot_busy()))
      @(negedge clock);
    wait_cycles(20);
    if (cycle >= limit)
      fail($sformatf("%s: traffic did not drain", phase));
    check_books(phase);
  endtask

  task automatic check_books(input string phase);
    int expected [6];
    int kept;
    for (int k = 0; k < 6; k++)
      expected[k] = 0;
    for (int i = 0; i < items.size(); i++) begin
      if (items[i].live && items[i].charged && !items[i].recorded)
        fail($sformatf("%s: TLP %0d was never recorded", phase, i));
      if (items[i].counted)
        for (int k = 0; k < 6; k++)
          expected[k] += int'(items[i].events[k]);
    end
    for (int k = 0; k < 6; k++)
      if (event_count[k] != expected[k])
        fail($sformatf("%s: event %0d counted %0d times, expected %0d", phase, k, event_count[k], expected[k]));
    for (int c = 0; c < NUM_CHUNKS; c++)
      if (chunk_state[c] == CHUNK_TAKEN && (items[chunk_item[c]].store || items[chunk_item[c]].give_back))
        fail($sformatf("%s: chunk %0d still held by the ingress", phase, c));
    kept = dut.u_record.keep_any ? int'(6'(dut.u_record.keep_end - dut.u_record.keep_head)) : 0;
    if (kept_count() != kept)
      fail($sformatf("%s: %0d chunks held for drops that return no credits, %0d kept by the unit", phase,
                     kept_count(), kept));
    if (dut.u_frame.in_tlp || dut.tlp_storing || dut.busy != '0)
      fail($sformatf("%s: the unit is not idle", phase));
    $display("%s: %0d items, %0d records, cycle %0d, FIFO peak %0d", phase, items.size(), records_seen,
             cycle, fifo_peak);
  endtask

  task automatic set_mps(input int low, input int high);
    @(negedge clock);
    for (int j = 0; j < NUM_CHANNELS; j++)
      mps_setting[j] = 3'(rand_range(low, high));
    mps <= mps_setting;
    wait_cycles(2);
  endtask

  // Fixed TLPs over the size boundaries
  task automatic phase_directed();
    int sizes [12] = '{1, 3, 4, 5, 8, 12, 13, 63, 64, 65, 128, 1024};
    int poison_cases [8][4] = '{'{0, 66, 1, 3}, '{1, 64, 1, 2}, '{0, 5, 0, 3}, '{1, 8, 0, 3},
                                '{1, 67, 1, 3}, '{0, 13, 0, 3}, '{0, 5, 1, 0}, '{1, 9, 1, 3}};
    tlp_item t;
    logic [271:0] last_word;
    settings(67, 0, 100, 0);
    set_mps(5, 5);
    foreach (sizes[s])
      for (int header4 = 0; header4 < 2; header4++)
        for (int td = 0; td < 2; td++) begin
          t = make_tlp(header4, sizes[s], td[0], s % NUM_CHANNELS);
          build_words(t, 0);
          send(t);
        end
    for (int kind = 2; kind < 11; kind++) begin
      t = make_tlp(kind, kind == 8 ? 1 : 7, kind[0], kind % NUM_CHANNELS);
      build_words(t, 0);
      send(t);
    end

    // Parity errors in the last word: payload and digest, digest alone, DWs past the TLP
    foreach (poison_cases[p]) begin
      t = make_tlp(poison_cases[p][0], poison_cases[p][1], poison_cases[p][2], p % NUM_CHANNELS);
      build_words(t, 0);
      last_word = t.words[t.words.size() - 1];
      last_word[264 + poison_cases[p][3]] = !last_word[264 + poison_cases[p][3]];
      t.words[t.words.size() - 1] = last_word;
      t.flips[t.words.size() - 1] = 4'b0001 << poison_cases[p][3];
      expect_outcome(t);
      send(t);
    end
    wait_quiet("directed");
  endtask

  // Clean random traffic under random grants, readiness and offers
  task automatic phase_random(input int count);
    tlp_item t;
    settings(67, 6, 70, 4);
    set_mps(5, 5);
    for (int n = 0; n < count; n++) begin
      t = random_tlp(1024);
      build_words(t, 0);
      send(t);
      if (n % 40 == 39)
        settings(rand_range(20, 100), rand_range(0, 12), rand_range(20, 100), rand_range(0, 8));
      while (link_stream.size() > 64)
        @(negedge clock);
    end
    wait_quiet("random");
  endtask

  // Damaged TLPs, parity errors, MPS drops and stray beats
  task automatic phase_errors(input int count);
    tlp_item t;
    int pick;
    bit after_cut;
    settings(67, 4, 70, 3);
    set_mps(0, 5);
    after_cut = 1'b0;
    for (int n = 0; n < count; n++) begin
      if (!after_cut && n < count - 1 && chance(5)) begin
        t = make_stray();
        send(t);
        continue;
      end
      t = random_tlp(n == count - 1 ? 8 : 1024);
      pick = rand_range(0, 9);
      if (n == count - 1)
        pick = 0;
      if (pick == 1 && (t.dws.size() + 7) / 8 >= 2)
        t.damage = DAMAGE_EARLY_EOP;
      else if (pick == 2)
        t.damage = DAMAGE_LATE_EOP;
      else if (pick == 3)
        t.damage = DAMAGE_END_DW;
      else if (pick == 4)
        t.damage = DAMAGE_CUT;
      t.abort = t.damage != DAMAGE_CUT && chance(pick == 5 ? 100 : 10);
      build_words(t, chance(30) ? 10 : 0);
      send(t);
      after_cut = t.damage == DAMAGE_CUT;
      while (link_stream.size() > 64)
        @(negedge clock);
    end
    wait_quiet("errors");
  endtask

  // Armed errors for this and another channel
  task automatic phase_inject(input int count);
    tlp_item t;
    settings(67, 3, 80, 2);
    set_mps(5, 5);
    for (int n = 0; n < count; n++) begin
      t = random_tlp(128);
      build_words(t, 0);
      send(t);
      if (n % 10 == 5 && !inject_armed && inject_clear_at == 0) begin
        @(negedge clock);
        ecc_inject <= {2'(n % 30 == 25 ? CHANNEL + 1 : CHANNEL), n % 20 == 5 ? 2'b10 : 2'b01};
        arm_request = 1'b1;
        wait_cycles(2);
      end
      if (n % 30 == 27) begin
        @(negedge clock);
        inject_armed = 1'b0;
        ecc_inject <= '0;
      end
      while (link_stream.size() > 32)
        @(negedge clock);
    end
    wait_quiet("inject");
    @(negedge clock);
    ecc_inject <= '0;
    inject_armed = 1'b0;
    if (injected_count == 0)
      fail("inject: no error was injected");
  endtask

  // Channel reset held for the given cycles. TLPs whose sop never left the FIFO are gone; the one
  // in progress may be dropped without return.
  task automatic channel_reset(input int hold);
    int first;
    @(negedge clock);
    rx_reset <= 1'b1;
    reset_window = 1'b1;
    reset_candidate = last_sop_item;
    link_stream.delete();
    wait_cycles(hold);
    for (int i = reset_candidate + 1; i < items.size(); i++) begin
      items[i].live = 1'b0;
      items[i].counted = 1'b0;
    end
    rx_reset <= 1'b0;
    first = flush_done_count;
    while (flush_done_count == first && cycle < CYCLE_LIMIT)
      @(negedge clock);
    reset_window = 1'b0;
    // A TLP that the reset cut has no charge and no record, and its events count only if its end
    // was taken before the reset
    if (reset_candidate >= 0 && !items[reset_candidate].charge_seen) begin
      items[reset_candidate].live = 1'b0;
      items[reset_candidate].counted = items[reset_candidate].counted && items[reset_candidate].end_taken;
    end

    // The next word enters the FIFO in the first cycle after flush_done
    fill_credit = 100;
  endtask

  // Halts: discarded beats until the channel reset, then normal traffic
  task automatic phase_halt();
    tlp_item t;
    damage_t kinds [3] = '{DAMAGE_HEADER_PARITY, DAMAGE_LOST_SOP, DAMAGE_LOST_BODY};
    settings(67, 3, 80, 2);
    set_mps(5, 5);
    foreach (kinds[k]) begin
      for (int n = 0; n < 6; n++) begin
        t = random_tlp(200);
        build_words(t, 0);
        send(t);
      end
      t = make_tlp(1, 40, 1'b0, 1);
      t.damage = kinds[k];
      build_words(t, 0);
      send(t);
      for (int n = 0; n < 5; n++) begin
        t = n == 2 ? make_stray() : random_tlp(200);
        if (!t.stray)
          build_words(t, 0);
        t.live = 1'b0;
        t.counted = 1'b0;
        send(t);
      end
      while (link_stream.size() > 0)
        @(negedge clock);
      wait_cycles(60);
      if (!halted)
        fail($sformatf("halt %s: the channel did not halt", kinds[k].name()));
      check_books($sformatf("halt %s", kinds[k].name()));
      channel_reset(rand_range(4, 12));
      if (halted)
        fail("halt: still halted after the channel reset");
      for (int n = 0; n < 10; n++) begin
        t = random_tlp(200);
        build_words(t, 0);
        send(t);
      end
      wait_quiet($sformatf("after halt %s", kinds[k].name()));
    end
  endtask

  // Channel resets in mid-traffic; every other one with slow offers, so that the dropped TLP can
  // still wait for a chunk after the reset ends
  task automatic phase_rx_reset(input int count);
    tlp_item t;
    set_mps(5, 5);
    for (int n = 0; n < count; n++) begin
      settings(67, 5, 70, n % 2 == 0 ? 3 : 80);
      for (int m = 0; m < 12; m++) begin
        t = random_tlp(300);
        build_words(t, chance(20) ? 10 : 0);
        send(t);
      end
      wait_cycles(rand_range(10, 120));
      channel_reset(rand_range(4, 30));
      t = random_tlp(40);
      build_words(t, 0);
      send(t);
      wait_quiet($sformatf("channel reset %0d", n));
    end
  endtask

  // A slow link: the unit idles between beats while offers come late
  task automatic phase_slow_link(input int count);
    tlp_item t;
    settings(8, 3, 80, 12);
    set_mps(5, 5);
    for (int n = 0; n < count; n++) begin
      t = random_tlp(200);
      build_words(t, 0);
      send(t);
    end
    wait_quiet("slow link");

    // Two-beat TLPs on a slow link, the offer renewed one cycle later on each pass, so that some
    // offer first shows in the cycle in which a sop leaves stage B and the unit then idles
    settings(10, 0, 100, 0);
    for (int delay = 0; delay < 32; delay++) begin
      offer_delay_fixed = delay;
      for (int n = 0; n < 4; n++) begin
        t = make_tlp(1, 8, 1'b0, n % NUM_CHANNELS);
        build_words(t, 0);
        send(t);
      end
      wait_quiet("offer sweep");
    end
    offer_delay_fixed = -1;
  endtask

  // Core reset in mid-traffic: the books start again
  task automatic phase_core_reset(input int count);
    tlp_item t;
    settings(67, 5, 70, 3);
    set_mps(5, 5);
    for (int n = 0; n < count; n++) begin
      for (int m = 0; m < 12; m++) begin
        t = random_tlp(300);
        build_words(t, 0);
        send(t);
      end
      wait_cycles(rand_range(20, 150));
      @(negedge clock);
      reset <= 1'b1;
      wait_cycles(rand_range(6, 20));
      core_reset_books();
      reset <= 1'b0;
      t = random_tlp(40);
      build_words(t, 0);
      send(t);
      wait_quiet($sformatf("core reset %0d", n));
    end
  endtask

  function automatic void core_reset_books();
    items.delete();
    link_stream.delete();
    charge_next = 0;
    record_next = 0;
    alloc_item = -1;
    open_next = 0;
    popped.delete();
    last_sop_item = -1;
    reset_candidate = -1;
    records_seen = 0;
    for (int k = 0; k < 6; k++)
      event_count[k] = 0;
    free_pool.delete();
    for (int c = 0; c < NUM_CHUNKS; c++) begin
      chunk_state[c] = CHUNK_FREE;
      link_owner[c].delete();
      free_pool.push_back(c);
    end
  endfunction

  // Full-rate MPS-sized writes, then back-to-back one-beat writes
  task automatic phase_workload();
    tlp_item t;
    int start;
    int stop;
    int first_record;
    int stalls;
    int span;
    settings(67, 0, 100, 0);
    set_mps(2, 2);
    release_delay_max = 20;
    fifo_peak = 0;
    start = cycle;
    for (int n = 0; n < 60; n++) begin
      t = make_tlp(1, 128, 1'b1, n % NUM_CHANNELS);
      build_words(t, 0);
      send(t);
    end
    while (link_stream.size() > 0)
      @(negedge clock);
    stop = cycle;
    wait_quiet("workload");
    $display("workload: %0d beats over %0d cycles, FIFO peak %0d", 60 * 17, stop - start, fifo_peak);
    if (fifo_peak > 8)
      fail($sformatf("workload: FIFO reached %0d words at line rate", fifo_peak));

    first_record = records_seen;
    for (int n = 0; n < 120; n++) begin
      t = make_tlp(0, rand_range(1, 4), 1'b0, n % NUM_CHANNELS);
      build_words(t, 0);
      send(t);
    end
    settings(100, 0, 100, 0);
    while (records_seen < first_record + 20)
      @(negedge clock);
    start = cycle;
    while (records_seen < first_record + 100)
      @(negedge clock);
    stop = cycle;
    wait_quiet("one-beat writes");
    $display("one-beat writes: 80 records in %0d cycles at the steady state", stop - start);
    if (80.0 / real'(stop - start) < 0.245)
      fail("one-beat writes: under one TLP per four cycles");

    // A word every core cycle from a link at full rate, but for the two cycles in which the first
    // payload beat of a TLP waits for its chunk and for each cycle that a busy slot stalls. A
    // 512-byte TLP with its digest is 17 words, so 19 cycles a TLP.
    settings(100, 0, 100, 0);
    popped_words = 0;
    stalls = tally_busy_stalls;
    for (int n = 0; n < 40; n++) begin
      t = make_tlp(1, 128, 1'b1, n % NUM_CHANNELS);
      build_words(t, 0);
      send(t);
    end
    wait_quiet("full rate");
    stalls = tally_busy_stalls - stalls;
    span = last_pop_cycle - first_pop_cycle + 1;
    $display("full rate: %0d words popped over %0d cycles, %0d of them stalled on a busy slot", popped_words,
             span, stalls);
    if (popped_words != 40 * 17 || span > 40 * 19 + stalls)
      fail($sformatf("full rate: %0d words over %0d cycles, expected %0d over at most %0d", popped_words, span,
                     40 * 17, 40 * 19 + stalls));
  endtask

  // A long TLP, two one-beat TLPs and the next long TLP, with the buffer manager ready in half the
  // cycles as under contention. If the first record held its queue entry for its link entries after
  // its end, the third sop would wait while the FIFO fills at line rate. The write side sees the
  // read pointer a few cycles late, so we ask for half the FIFO.
  task automatic phase_long_behind(input int count);
    tlp_item t;
    settings(67, 0, 50, 0);
    set_mps(5, 5);
    fifo_peak = 0;
    for (int n = 0; n < count; n++) begin
      t = make_tlp(1, 1024, 1'b0, n % NUM_CHANNELS);
      build_words(t, 0);
      send(t);
      for (int m = 0; m < 2; m++) begin
        t = make_tlp(4, rand_range(1, 4), 1'b0, m);
        build_words(t, 0);
        send(t);
      end
    end
    t = make_tlp(1, 1024, 1'b0, 0);
    build_words(t, 0);
    send(t);
    wait_quiet("long behind");
    $display("long behind: FIFO peak %0d", fifo_peak);
    if (fifo_peak > FIFO_DEPTH / 2)
      fail($sformatf("long behind: FIFO reached %0d words", fifo_peak));
  endtask

  // An aborted 4 KB TLP, two one-beat TLPs and the next 4 KB TLP at line rate, with the buffer
  // manager ready in the given share of cycles. The aborted TLP's 16 chunks are freed one by one
  // after its end. If its record held its queue entry until then, the records behind it would
  // wait and the second sop would stall while the FIFO fills.
  task automatic phase_long_after_drop(input int count, input int ready);
    tlp_item t;
    settings(67, 0, ready, 0);
    set_mps(5, 5);
    fifo_peak = 0;
    for (int n = 0; n < count; n++) begin
      t = make_tlp(1, 1024, 1'b0, n % NUM_CHANNELS);
      t.abort = 1'b1;
      build_words(t, 0);
      send(t);
      for (int m = 0; m < 2; m++) begin
        t = make_tlp(4, rand_range(1, 4), 1'b0, m);
        build_words(t, 0);
        send(t);
      end
      t = make_tlp(1, 1024, 1'b0, (n + 1) % NUM_CHANNELS);
      build_words(t, 0);
      send(t);
    end
    wait_quiet($sformatf("long after drop, ready %0d%%", ready));
    $display("long after drop, ready %0d%%: FIFO peak %0d", ready, fifo_peak);
    if (fifo_peak > FIFO_DEPTH / 2)
      fail($sformatf("long after drop, ready %0d%%: FIFO reached %0d words", ready, fifo_peak));
  endtask

  // After a link error the link replays go-back-N, so every TLP in flight behind the bad one arrives
  // aborted. Here an aborted 4 KB TLP is followed by two aborted TLPs of three or four beats, two
  // one-beat TLPs and a 4 KB TLP. The later drops close while the first one's 16 frees are still
  // going out, and none of them may wait for those frees.
  task automatic phase_drops_behind_drop(input int count, input int ready);
    tlp_item t;
    settings(67, 0, ready, 0);
    set_mps(5, 5);
    fifo_peak = 0;
    for (int n = 0; n < count; n++) begin
      t = make_tlp(1, 1024, 1'b0, n % NUM_CHANNELS);
      t.abort = 1'b1;
      build_words(t, 0);
      send(t);
      for (int m = 0; m < 2; m++) begin
        t = make_tlp(1, rand_range(18, 28), 1'b0, m);
        t.abort = 1'b1;
        build_words(t, 0);
        send(t);
      end
      for (int m = 0; m < 2; m++) begin
        t = make_tlp(4, rand_range(1, 4), 1'b0, m);
        build_words(t, 0);
        send(t);
      end
      t = make_tlp(1, 1024, 1'b0, (n + 1) % NUM_CHANNELS);
      build_words(t, 0);
      send(t);
    end
    wait_quiet($sformatf("drops behind a drop, ready %0d%%", ready));
    $display("drops behind a drop, ready %0d%%: FIFO peak %0d", ready, fifo_peak);
    if (fifo_peak > FIFO_DEPTH / 2)
      fail($sformatf("drops behind a drop, ready %0d%%: FIFO reached %0d words", ready, fifo_peak));
  endtask

  // Replays after link errors. Each round is a go-back-N run of twelve aborted TLPs, within the
  // fifteen header credits of a channel: an aborted 4 KB TLP, then reads, TLPs of two to four beats,
  // TLPs of up to 1 KB and now and then another 4 KB TLP, and a stored 4 KB TLP behind them. The
  // short drops close a few cycles apart while the first one's frees go out. Short stored TLPs are
  // left out, because at a quarter of the readies their records alone fill the FIFO past half, which
  // their header credits allow.
  task automatic phase_abort_run(input int count, input int ready);
    tlp_item t;
    int kinds [12];
    int payloads [12];
    settings(67, 0, ready, 0);
    set_mps(5, 5);
    fifo_peak = 0;
    for (int n = 0; n < count; n++) begin
      kinds[0] = 1;
      payloads[0] = 1024;
      for (int m = 1; m < 12; m++) begin
        case (rand_range(0, 9))
          0: begin
            kinds[m] = 2 + 5 * rand_range(0, 1);
            payloads[m] = 0;
          end
          1, 2, 3: begin
            kinds[m] = 0;
            payloads[m] = rand_range(6, 13);
          end
          4, 5, 6: begin
            kinds[m] = 1;
            payloads[m] = rand_range(18, 28);
          end
          7, 8: begin
            kinds[m] = 1;
            payloads[m] = rand_range(29, 256);
          end
          default: begin
            kinds[m] = 1;
            payloads[m] = 1024;
          end
        endcase
      end
      for (int m = 0; m < 12; m++) begin
        t = make_tlp(kinds[m], payloads[m], 1'b0, (n + m) % NUM_CHANNELS);
        t.abort = 1'b1;
        build_words(t, 0);
        send(t);
      end
      t = make_tlp(1, 1024, 1'b0, n % NUM_CHANNELS);
      build_words(t, 0);
      send(t);
    end
    wait_quiet($sformatf("abort run, ready %0d%%", ready));
    $display("abort run, ready %0d%%: FIFO peak %0d", ready, fifo_peak);
    if (fifo_peak > FIFO_DEPTH / 2)
      fail($sformatf("abort run, ready %0d%%: FIFO reached %0d words", ready, fifo_peak));
  endtask

  // Short aborted TLPs under slow grants and a ready buffer manager, so that a dropped TLP's last
  // writes may still wait for their grants when its chunks reach the head of the list
  task automatic phase_slow_grants(input int count);
    tlp_item t;
    settings(40, 24, 100, 0);
    set_mps(5, 5);
    for (int n = 0; n < count; n++) begin
      t = make_tlp(n % 2, rand_range(9, 120), chance(30), n % NUM_CHANNELS);
      t.abort = chance(60);
      build_words(t, 0);
      send(t);
    end
    wait_quiet("slow grants");
  endtask

  // The clock stops when the unit is idle and runs for a TLP
  task automatic phase_gating();
    tlp_item t;
    int edges;
    int injected_before;
    injected_before = injected_count;
    wait_cycles(10);
    edges = gated_edges;
    wait_cycles(100);
    if (gated_edges != edges)
      fail($sformatf("gating: %0d gated edges while idle", gated_edges - edges));
    t = make_tlp(1, 100, 1'b1, 0);
    build_words(t, 0);
    send(t);
    wait_quiet("gating");
    if (gated_edges == edges)
      fail("gating: the clock never ran for a TLP");
    edges = gated_edges;
    wait_cycles(100);
    if (gated_edges != edges)
      fail($sformatf("gating: %0d gated edges after the TLP", gated_edges - edges));

    // An MPS change while the clock is stopped holds for the next TLP
    set_mps(0, 0);
    wait_cycles(20);
    t = make_tlp(1, 100, 1'b0, 3);
    build_words(t, 0);
    send(t);
    wait_quiet("MPS change while gated");
    set_mps(5, 5);

    // A slow clear of the applied error, long after the unit went idle, then a second error
    inject_clear_delay = 60;
    for (int n = 0; n < 2; n++) begin
      @(negedge clock);
      ecc_inject <= {2'(CHANNEL), 2'b01};
      arm_request = 1'b1;
      wait_cycles(2);
      t = make_tlp(0, 20, 1'b0, 1);
      build_words(t, 0);
      send(t);
      wait_quiet("slow clear");
      wait_cycles(60);
    end
    if (injected_count != injected_before + 2)
      fail($sformatf("slow clear: %0d errors applied, expected 2", injected_count - injected_before));
    inject_clear_delay = 2;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    reset = 1'b1;
    rx_reset = 1'b0;
    scan_enable = 1'b0;
    ecc_inject = '0;
    mps = '0;
    link_ready = 1'b0;
    free_ready = 1'b0;
    tlp_ready = 1'b0;
    chunk_valid = 1'b0;
    chunk_id = '0;
    wr_done = '0;
    fifo_valid = 1'b0;
    fifo_word = '0;
    fifo_level = '0;
    release_delay_max = 200;
    inject_clear_delay = 2;
    offer_delay_fixed = -1;
    settings(67, 0, 100, 0);
    core_reset_books();

    wait_cycles(12);
    reset <= 1'b0;
    while (flush_done_count == 0 && cycle < 100)
      @(negedge clock);
    if (flush_done_count != 1)
      fail("no flush_done after the core reset");

    phase_directed();
    phase_random(300);
    phase_errors(400);
    phase_inject(120);
    phase_halt();
    phase_rx_reset(10);
    phase_slow_link(60);
    phase_core_reset(4);
    phase_workload();
    phase_long_behind(6);
    phase_long_after_drop(6, 100);
    phase_long_after_drop(6, 50);
    phase_long_after_drop(6, 25);
    phase_drops_behind_drop(6, 100);
    phase_drops_behind_drop(6, 50);
    phase_drops_behind_drop(6, 25);
    phase_abort_run(4, 100);
    phase_abort_run(4, 50);
    phase_abort_run(4, 25);
    phase_slow_grants(60);
    phase_gating();

    $display("tally: %0d deposits, %0d link entries, %0d frees, %0d drops with chunks, %0d reset drops",
             tally_deposits, tally_links, tally_frees, tally_drops_with_chunks, tally_reset_drops);
    $display("tally: %0d kept chunks taken again", tally_kept_takes);
    $display("tally: %0d injected beats, %0d urgent cycles, %0d cycles stalled on a busy slot",
             injected_count, tally_urgent, tally_busy_stalls);
    $display("tally: %0d cycles with a word in the skid register", tally_skid_cycles);
    if (tally_skid_cycles == 0)
      fail("the skid register never held a word");
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
