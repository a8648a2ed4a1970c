// Transaction-level reference model of the payload buffer
`timescale 1ns/1ps

package pbuf_model_pkg;

  import pbuf_pkg::*;

  // Outcome of one TLP as seen at the ports
  typedef enum int {
    OUTCOME_SENT,
    OUTCOME_EGRESS_MPS,
    OUTCOME_INGRESS_MPS,
    OUTCOME_MALFORMED,
    OUTCOME_UNCOUNTED
  } outcome_t;

  typedef enum int {
    KIND_MEMORY_WRITE,
    KIND_MEMORY_READ,
    KIND_IO_WRITE,
    KIND_CONFIG_WRITE,
    KIND_ATOMIC,
    KIND_COMPLETION,
    KIND_COMPLETION_DATA,
    KIND_MESSAGE,
    KIND_MESSAGE_DATA,
    KIND_STRAY
  } tlp_kind_t;

  typedef enum int {
    DAMAGE_NONE,
    DAMAGE_EARLY_EOP,
    DAMAGE_LATE_EOP,
    DAMAGE_END_DW,
    DAMAGE_CUT,
    DAMAGE_HEADER_PARITY
  } damage_t;

  // Register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam bit [11:0] REG_MPS = 12'h010;
  localparam bit [11:0] REG_HDR_ALLOT = 12'h020;
  localparam bit [11:0] REG_CHUNK_ALLOT = 12'h030;
  localparam bit [11:0] REG_ECC_INJECT = 12'h040;
  localparam bit [11:0] REG_IN_COUNT = 12'h100;
  localparam bit [11:0] REG_OUT_COUNT = 12'h200;

  localparam int IN_STORED = 0;
  localparam int IN_MPS = 1;
  localparam int IN_MALFORMED = 2;
  localparam int IN_ABORT = 3;
  localparam int IN_POISONED = 4;
  localparam int IN_HALT = 5;
  localparam int OUT_SENT = 0;
  localparam int OUT_MPS = 1;
  localparam int OUT_CORRECTED = 2;
  localparam int OUT_NULLIFIED = 3;
  localparam int OUT_ECRC = 4;

  localparam int NUMBER_MASK = 16'h3FFF;

  // Default allotments from the number of banks
  function automatic int default_chunk_allot(int class_id);
    int shared_chunks;
    shared_chunks = 8 * NUM_BANKS - 4;
    if (class_id == CLASS_NONPOSTED)
      return 4;
    if (class_id == CLASS_POSTED)
      return (shared_chunks + 1) / 2;
    return shared_chunks / 2;
  endfunction

  function automatic int default_hdr_allot(int class_id);
    if (class_id == CLASS_POSTED)
      return 7;
    if (class_id == CLASS_NONPOSTED)
      return 3;
    return 5;
  endfunction

  function automatic bit [3:0] word_parity(bit [255:0] data);
    bit [3:0] parity;
    for (int w = 0; w < 4; w++)
      parity[w] = ^data[64 * w +: 64];
    return parity;
  endfunction

  // Seeded generator, the same in every simulator
  class pbuf_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // One TLP: what the link sends and what the egress must show
  class pbuf_tlp;
    int channel;
    int number;
    int dest;
    bit [2:0] user;
    tlp_kind_t kind;

    bit [2:0] fmt;
    bit [4:0] tlp_type;
    bit td;
    int header_dws;
    int payload_count;
    bit [31:0] dws[$];
    int class_id;
    int chunks;

    // ingress behaviour
    damage_t damage;
    int damage_beats;
    bit [3:0] parity_flips[int];
    int aborts_left;
    int replay_behind;
    int aborts_sent;
    int aborts_sure;
    // Frames sent in place of the aborted copies, first to last: failed LCRCs that left any header
    int copy_beats[$];
    bit [255:0] copy_data[$];
    bit [15:0] copy_frame[$];
    bit rogue;
    bit junk_fields;
    bit [255:0] beat_data[$];
    bit [15:0] beat_frame[$];

    // expectation
    bit [4:0] allowed;
    bit poisoned;
    bit [15:0] chunk_poison;
    bit header_parity_error;
    int ecc_error;
    bit charged;
    int epoch;

    // history
    bit started;
    bit finished;
    bit arrived;
    bit passed_over;
    realtime sop_sent_time;
    realtime last_sop_time;
    realtime eop_sent_time;
    realtime arrival_sop_time;
    realtime arrival_eop_time;
    int arrival_egress;

    function new();
      allowed = 5'b00001 << OUTCOME_SENT;
      arrival_egress = -1;
    endfunction

    function int total_dws();
      return dws.size();
    endfunction

    function int beat_count();
      return (dws.size() + 7) / 8;
    endfunction

    function bit may_arrive();
      return allowed[OUTCOME_SENT];
    endfunction

    function bit must_arrive();
      return allowed == (5'b00001 << OUTCOME_SENT);
    endfunction

    function bit is_nonposted();
      return class_id == CLASS_NONPOSTED;
    endfunction

    function void expect_only(outcome_t outcome);
      allowed = 5'b00001 << outcome;
    endfunction

    function void expect_also(outcome_t outcome);
      allowed[outcome] = 1'b1;
    endfunction

    function void forbid(outcome_t outcome);
      allowed[outcome] = 1'b0;
    endfunction

    function string name();
      return $sformatf("TLP %0d.%0d (%s, class %0d, %0d DW payload, %0d-DW header%s, to egress %0d)",
                       channel, number, kind.name(), class_id, payload_count, header_dws,
                       td ? ", digest" : "", dest);
    endfunction

    // ECRC over header and payload, variant bits set
    function bit [31:0] compute_digest();
      bit [31:0] crc;
      bit [31:0] word;
      crc = 32'hFFFF_FFFF;
      for (int d = 0; d < header_dws + payload_count; d++) begin
        word = dws[d];
        if (d == 0) begin
          word[DW0_EP] = 1'b1;
          word[DW0_TYPE] = 1'b1;
        end
        crc = ecrc_step(crc, word);
      end
      return ecrc_digest(crc);
    endfunction

    function bit digest_bad();
      if (!td)
        return 1'b0;
      return compute_digest() != dws[header_dws + payload_count];
    endfunction

    // Payload chunk of TLP DW d, or -1 when d holds no payload
    function int chunk_of(int d);
      if (d < header_dws || d >= header_dws + payload_count)
        return -1;
      return (d - header_dws) / 64;
    endfunction

    // A parity error in word w of beat b: header error, or poison of the TLP and its chunks
    function void apply_parity_error(int beat, int word);
      int first_dw;
      int chunk;
      first_dw = 8 * beat + 2 * word;
      if (parity_flips.exists(beat))
        parity_flips[beat][word] = 1'b1;
      else
        parity_flips[beat] = 4'b0001 << word;
      if (first_dw < header_dws) begin
        header_parity_error = 1'b1;
        return;
      end
      poisoned = 1'b1;
      for (int d = first_dw; d < first_dw + 2; d++) begin
        chunk = chunk_of(d);
        if (chunk >= 0)
          chunk_poison[chunk] = 1'b1;
      end
    endfunction

    // Ingress beats, with the damage applied
    function void build_beats(pbuf_random random);
      int beats;
      int last_dw;
      bit [255:0] data;
      bit [15:0] frame;
      beats = beat_count();
      beat_data.delete();
      beat_frame.delete();
      for (int b = 0; b < beats; b++) begin
        data = '0;
        for (int k = 0; k < 8; k++)
          if (8 * b + k < dws.size())
            data[32 * k +: 32] = dws[8 * b + k];
        beat_data.push_back(data);
      end
      last_dw = (dws.size() - 1) % 8;

      case (damage)
        DAMAGE_EARLY_EOP: begin
          repeat (damage_beats)
            void'(beat_data.pop_back());
          last_dw = 7;
        end
        DAMAGE_LATE_EOP: begin
          repeat (damage_beats) begin
            data = '0;
            for (int k = 0; k < 8; k++)
              data[32 * k +: 32] = random.next();
            beat_data.push_back(data);
          end
          last_dw = random.range(0, 7);
        end
        DAMAGE_END_DW: begin
          last_dw = (last_dw + random.range(1, 7)) % 8;
        end
        DAMAGE_CUT: begin
          repeat (damage_beats)
            void'(beat_data.pop_back());
        end
        default: ;
      endcase

      for (int b = 0; b < beat_data.size(); b++) begin
        frame = '0;
        frame[IF_VALID] = 1'b1;
        frame[IF_SOP] = (b == 0);
        frame[IF_EOP] = (b == beat_data.size() - 1) && damage != DAMAGE_CUT;
        if (junk_fields) begin
          frame[IF_ABORT] = random.next() % 2;
          frame[IF_END_DW +: 3] = random.next() % 8;
          frame[IF_DEST +: 2] = random.next() % 4;
          frame[IF_USER +: 3] = random.next() % 8;
        end
        if (frame[IF_EOP]) begin
          frame[IF_ABORT] = 1'b0;
          frame[IF_END_DW +: 3] = 3'(last_dw);
        end
        if (frame[IF_SOP]) begin
          frame[IF_DEST +: 2] = 2'(dest);
          frame[IF_USER +: 3] = user;
        end
        frame[IF_PAR +: 4] = word_parity(beat_data[b]);
        if (parity_flips.exists(b))
          frame[IF_PAR +: 4] = frame[IF_PAR +: 4] ^ parity_flips[b];
        beat_frame.push_back(frame);
      end
    endfunction

    // Egress beat b as the model expects it
    function bit [255:0] expected_data(int beat);
      bit [255:0] data;
      bit [31:0] word;
      data = '0;
      for (int k = 0; k < 8; k++) begin
        if (8 * beat + k < dws.size()) begin
          word = dws[8 * beat + k];
          if (8 * beat + k == 0 && poisoned)
            word[DW0_EP] = 1'b1;
          data[32 * k +: 32] = word;
        end
      end
      return data;
    endfunction

    function bit beat_poisoned(int beat);
      int chunk;
      for (int d = 8 * beat; d < 8 * beat + 8; d++) begin
        chunk = chunk_of(d);
        if (chunk >= 0 && chunk_poison[chunk])
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit beat_has_payload(int beat);
      for (int d = 8 * beat; d < 8 * beat + 8; d++)
        if (chunk_of(d) >= 0)
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // Event window of one counted event, for counter reads that collide with traffic
  typedef struct {
    realtime earliest;
    realtime latest;
  } event_window_t;

  // Scoreboard, credit model and register mirror
  class pbuf_model;
    pbuf_random random;

    // Simulation time in ns, kept by the bench's processes before each call
    realtime now;
    int errors;
    int error_limit;
    bit failed_hard;
    string test_name;

    // register mirror
    bit [2:0] mps[4];
    bit [2:0] mps_previous[4];
    realtime mps_uncertain_until[4];
    int hdr_allot[4][3];
    int chunk_allot[4][3];
    bit [15:0] irq_enable;

    // link layer
    int hdr_held[4][3];
    int chunk_held[4][3];
    int hdr_limit[4][3];
    int chunk_limit[4][3];
    pbuf_tlp link_queue[4][$];
    bit link_rogue[4];
    bit link_lossy[4];
    bit link_pause[4];
    int link_strays[4];
    int link_gap_percent[4];
    bit link_junk_fields;
    bit link_in_reset[4];
    realtime link_reset_time[4];
    realtime first_grant_time[4];
    int grants_seen[4];
    int spent_headers;
    int spent_chunks;
    int egress_sop_headers;
    int egress_sop_chunks;
    int next_number[4];
    bit link_halted[4];
    bit link_busy[4];
    bit credits_unchecked[4];
    bit check_no_grants[4];

    // line rate
    bit measuring;
    longint beats_measured;
    longint cycles_measured;
    realtime measure_start;
    realtime measure_end;

    // egress
    int ready_percent[4];
    bit np_stall[4];
    int np_started_in_stall[4];

    // scoreboard
    pbuf_tlp sent[4][int];
    pbuf_tlp pair_list[16][$];
    pbuf_tlp history[$];
    int epoch;
    int arrived_count;
    longint arrived_beats;
    int halt_low[4];
    int halt_high[4];
    int stray_count[4];
    bit counters_exact;

    // latency
    bit latency_probe;
    realtime latency_min;
    realtime latency_max;
    int latency_samples;

    function new(bit [63:0] seed, string name);
      random = new(seed);
      test_name = name;
      error_limit = 10;
      counters_exact = 1'b1;
      latency_min = 1.0e9;
      latency_max = 0.0;
      for (int i = 0; i < 4; i++) begin
        mps[i] = 3'd2;
        ready_percent[i] = 100;
        for (int k = 0; k < 3; k++) begin
          hdr_allot[i][k] = default_hdr_allot(k);
          chunk_allot[i][k] = default_chunk_allot(k);
          hdr_limit[i][k] = hdr_allot[i][k];
          chunk_limit[i][k] = chunk_allot[i][k];
        end
        link_in_reset[i] = 1'b1;
      end
    endfunction

    function void error(string message);
      errors++;
      $display("ERROR at %0.3f ns: %s", now, message);
    endfunction

    function void note(string message);
      $display("[%0.1f ns] %s", now, message);
    endfunction

    // Allotment registers as the link layer must see them
    function void set_hdr_allot(int channel, bit [31:0] value);
      for (int k = 0; k < 3; k++) begin
        hdr_allot[channel][k] = int'(value[8 * k +: 6]);
        if (hdr_allot[channel][k] > hdr_limit[channel][k])
          hdr_limit[channel][k] = hdr_allot[channel][k];
      end
    endfunction

    function void set_chunk_allot(int channel, bit [31:0] value);
      for (int k = 0; k < 3; k++) begin
        chunk_allot[channel][k] = int'(value[10 * k +: 9]);
        if (chunk_allot[channel][k] > chunk_limit[channel][k])
          chunk_limit[channel][k] = chunk_allot[channel][k];
      end
    endfunction

    function void settle_limits();
      for (int i = 0; i < 4; i++)
        for (int k = 0; k < 3; k++) begin
          hdr_limit[i][k] = hdr_allot[i][k];
          chunk_limit[i][k] = chunk_allot[i][k];
        end
    endfunction

    function void registers_reset();
      for (int i = 0; i < 4; i++) begin
        mps[i] = 3'd2;
        for (int k = 0; k < 3; k++) begin
          hdr_allot[i][k] = default_hdr_allot(k);
          chunk_allot[i][k] = default_chunk_allot(k);
          if (hdr_allot[i][k] > hdr_limit[i][k])
            hdr_limit[i][k] = hdr_allot[i][k];
          if (chunk_allot[i][k] > chunk_limit[i][k])
            chunk_limit[i][k] = chunk_allot[i][k];
        end
      end
      irq_enable = '0;
    endfunction

    // TLP construction
    function pbuf_tlp make_tlp(int channel, int dest, tlp_kind_t kind, int payload, bit header4, bit td);
      pbuf_tlp tlp;
      bit [31:0] dw0;
      bit [9:0] length;
      tlp = new();
      tlp.channel = channel;
      tlp.dest = dest;
      tlp.kind = kind;
      tlp.user = 3'(random.next());
      tlp.td = td;
      tlp.junk_fields = link_junk_fields;
      tlp.number = next_number[channel];
      next_number[channel] = (next_number[channel] + 1) & NUMBER_MASK;
      tlp.epoch = epoch;

      case (kind)
        KIND_MEMORY_WRITE: begin
          tlp.fmt = header4 ? 3'b011 : 3'b010;
          tlp.tlp_type = 5'b00000;
        end
        KIND_MEMORY_READ: begin
          tlp.fmt = header4 ? 3'b001 : 3'b000;
          tlp.tlp_type = 5'b00000;
        end
        KIND_IO_WRITE: begin
          tlp.fmt = 3'b010;
          tlp.tlp_type = 5'b00010;
        end
        KIND_CONFIG_WRITE: begin
          tlp.fmt = 3'b010;
          tlp.tlp_type = 5'(4 + random.range(0, 1));
        end
        KIND_ATOMIC: begin
          tlp.fmt = header4 ? 3'b011 : 3'b010;
          tlp.tlp_type = 5'(12 + random.range(0, 2));
        end
        KIND_COMPLETION: begin
          tlp.fmt = 3'b000;
          tlp.tlp_type = 5'(10 + random.range(0, 1));
        end
        KIND_COMPLETION_DATA: begin
          tlp.fmt = 3'b010;
          tlp.tlp_type = 5'(10 + random.range(0, 1));
        end
        KIND_MESSAGE: begin
          tlp.fmt = 3'b001;
          tlp.tlp_type = 5'(16 + random.range(0, 5));
        end
        KIND_MESSAGE_DATA: begin
          tlp.fmt = 3'b011;
          tlp.tlp_type = 5'(16 + random.range(0, 5));
        end
        default: ;
      endcase
      tlp.header_dws = tlp.fmt[0] ? 4 : 3;

      if (tlp.fmt[1]) begin
        tlp.payload_count = payload;
        length = 10'(payload);
      end else begin
        tlp.payload_count = 0;
        length = 10'(random.range(1, 256));
      end
      tlp.class_id = int'(credit_class(tlp.fmt, tlp.tlp_type));
      tlp.chunks = int'(chunk_charge(payload_dws(tlp.fmt, length)));

      dw0 = '0;
      dw0[31:29] = tlp.fmt;
      dw0[28:24] = tlp.tlp_type;
      dw0[DW0_TD] = td;
      dw0[9:0] = length;
      if (!link_junk_fields) begin
        dw0[22:20] = 3'(random.next());
        dw0[13:12] = 2'(random.next());
      end else begin
        dw0[23:16] = 8'(random.next());
        dw0[13:10] = 4'(random.next());
        dw0[DW0_EP] = random.chance(5);
      end
      tlp.dws.push_back(dw0);
      tlp.dws.push_back({2'(channel), 14'(tlp.number), 16'(random.next())});
      for (int d = 2; d < tlp.header_dws; d++)
        tlp.dws.push_back(random.next());
      for (int d = 0; d < tlp.payload_count; d++)
        tlp.dws.push_back(random.next());
      if (td)
        tlp.dws.push_back(tlp.compute_digest());
      return tlp;
    endfunction

    // Aborted copies of a TLP as frames whose LCRC failed: any Fmt, Type and Length, and any length
    // from first to last beats, sent back to back ahead of the TLP itself
    function void add_damaged_copies(pbuf_tlp tlp, int count, int first, int last);
      bit [255:0] data;
      bit [15:0] frame;
      int beats;
      tlp.aborts_left = count;
      tlp.replay_behind = 0;
      for (int c = 0; c < count; c++) begin
        beats = random.range(first, last);
        tlp.copy_beats.push_back(beats);
        for (int b = 0; b < beats; b++) begin
          for (int k = 0; k < 8; k++)
            data[32 * k +: 32] = random.next();
          frame = '0;
          frame[IF_VALID] = 1'b1;
          frame[IF_SOP] = b == 0;
          frame[IF_EOP] = b == beats - 1;
          frame[IF_END_DW +: 3] = 3'(random.next());
          frame[IF_DEST +: 2] = 2'(tlp.dest);
          frame[IF_USER +: 3] = tlp.user;
          frame[IF_PAR +: 4] = word_parity(data);
          tlp.copy_data.push_back(data);
          tlp.copy_frame.push_back(frame);
        end
      end
    endfunction

    // A valid beat with no TLP: counted as malformed, never stored
    function pbuf_tlp make_stray(int channel);
      pbuf_tlp tlp;
      bit [255:0] data;
      bit [15:0] frame;
      tlp = new();
      tlp.channel = channel;
      tlp.kind = KIND_STRAY;
      tlp.number = -1;
      tlp.epoch = epoch;
      tlp.expect_only(OUTCOME_MALFORMED);
      for (int k = 0; k < 8; k++)
        data[32 * k +: 32] = random.next();
      frame = 16'(random.next());
      frame[IF_VALID] = 1'b1;
      frame[IF_SOP] = 1'b0;
      frame[IF_EOP] = random.next() % 2;
      frame[IF_ABORT] = 1'b0;
      frame[IF_PAR +: 4] = word_parity(data);
      tlp.beat_data.push_back(data);
      tlp.beat_frame.push_back(frame);
      return tlp;
    endfunction

    function pbuf_tlp random_tlp(int channel, int dest, int max_payload);
      int pick;
      int payload;
      bit header4;
      pick = random.range(0, 99);
      header4 = random.chance(50);
      if (pick < 40) begin
        payload = random.range(1, max_payload);
        if (random.chance(20))
          payload = max_payload;
        return make_tlp(channel, dest, KIND_MEMORY_WRITE, payload, header4, random.chance(40));
      end
      if (pick < 55)
        return make_tlp(channel, dest, KIND_MEMORY_READ, 0, header4, random.chance(40));
      if (pick < 60)
        return make_tlp(channel, dest, KIND_IO_WRITE, 1, 1'b0, random.chance(40));
      if (pick < 63)
        return make_tlp(channel, dest, KIND_CONFIG_WRITE, 1, 1'b0, random.chance(40));
      if (pick < 67)
        return make_tlp(channel, dest, KIND_ATOMIC, 2 * random.range(1, 4), header4, random.chance(40));
      if (pick < 72)
        return make_tlp(channel, dest, KIND_COMPLETION, 0, 1'b0, random.chance(40));
      if (pick < 90) begin
        payload = random.range(1, max_payload);
        return make_tlp(channel, dest, KIND_COMPLETION_DATA, payload, 1'b0, random.chance(40));
      end
      if (pick < 94)
        return make_tlp(channel, dest, KIND_MESSAGE, 0, 1'b1, random.chance(40));
      payload = random.range(1, max_payload);
      return make_tlp(channel, dest, KIND_MESSAGE_DATA, payload, 1'b1, random.chance(40));
    endfunction

    // A parity error in a random word that holds payload and no header
    function bit poison_random(pbuf_tlp tlp);
      int candidates[$];
      int first_dw;
      int pick;
      for (int b = 0; b < tlp.beat_count(); b++)
        for (int w = 0; w < 4; w++) begin
          first_dw = 8 * b + 2 * w;
          if (first_dw >= tlp.header_dws && (tlp.chunk_of(first_dw) >= 0 || tlp.chunk_of(first_dw + 1) >= 0))
            candidates.push_back(4 * b + w);
        end
      if (candidates.size() == 0)
        return 1'b0;
      pick = candidates[random.range(0, candidates.size() - 1)];
      tlp.apply_parity_error(pick / 4, pick % 4);
      return 1'b1;
    endfunction

    // Queue a TLP at its link; its expectation is settled when it is sent
    function void push(pbuf_tlp tlp);
      if (tlp.beat_data.size() == 0)
        tlp.build_beats(random);
      link_queue[tlp.channel].push_back(tlp);
    endfunction

    function int queued(int channel);
      return link_queue[channel].size();
    endfunction

    function bit links_idle();
      for (int i = 0; i < 4; i++)
        if (link_busy[i] || link_queue[i].size() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function int queued_total();
      return link_queue[0].size() + link_queue[1].size() + link_queue[2].size() + link_queue[3].size();
    endfunction

    // Credits
    function void credit_grant(int channel, bit [2:0] headers, bit [2:0] chunks);
      for (int k = 0; k < 3; k++) begin
        if (headers[k]) begin
          hdr_held[channel][k]++;
          if (hdr_held[channel][k] > hdr_limit[channel][k] && !credits_unchecked[channel])
            error($sformatf("channel %0d holds %0d header credits of class %0d, over its allotment of %0d",
                            channel, hdr_held[channel][k], k, hdr_limit[channel][k]));
        end
        if (chunks[k]) begin
          chunk_held[channel][k]++;
          if (chunk_held[channel][k] > chunk_limit[channel][k] && !credits_unchecked[channel])
            error($sformatf("channel %0d holds %0d chunk credits of class %0d, over its allotment of %0d",
                            channel, chunk_held[channel][k], k, chunk_limit[channel][k]));
        end
      end
      if (headers != 0 || chunks != 0) begin
        if (check_no_grants[channel])
          error($sformatf("channel %0d got a credit grant while it is halted", channel));
        if (grants_seen[channel] == 0)
          first_grant_time[channel] = now;
        grants_seen[channel]++;
      end
    endfunction

    // A reset that covers the channel: the link layer zeroes its counts
    function void link_reset(int channel);
      for (int k = 0; k < 3; k++) begin
        hdr_held[channel][k] = 0;
        chunk_held[channel][k] = 0;
      end
      link_in_reset[channel] = 1'b1;
      link_reset_time[channel] = now;
      grants_seen[channel] = 0;
      link_halted[channel] = 1'b0;
      check_no_grants[channel] = 1'b0;
      credits_unchecked[channel] = 1'b0;
    endfunction

    // A TLP's sop at an egress pin, with the charge that its header gives
    function void egress_sop(bit [31:0] dw0);
      egress_sop_headers++;
      egress_sop_chunks += int'(chunk_charge(payload_dws(dw0[31:29], dw0[9:0])));
    endfunction

    function bit credits_full(int channel);
      for (int k = 0; k < 3; k++)
        if (hdr_held[channel][k] != hdr_allot[channel][k] || chunk_held[channel][k] != chunk_allot[channel][k])
          return 1'b0;
      return 1'b1;
    endfunction

    function bit all_credits_full();
      for (int i = 0; i < 4; i++)
        if (!credits_full(i))
          return 1'b0;
      return 1'b1;
    endfunction

    function string credit_text(int channel);
      return $sformatf("channel %0d holds headers %0d/%0d/%0d of %0d/%0d/%0d and chunks %0d/%0d/%0d of %0d/%0d/%0d",
                       channel, hdr_held[channel][0], hdr_held[channel][1], hdr_held[channel][2],
                       hdr_allot[channel][0], hdr_allot[channel][1], hdr_allot[channel][2],
                       chunk_held[channel][0], chunk_held[channel][1], chunk_held[channel][2],
                       chunk_allot[channel][0], chunk_allot[channel][1], chunk_allot[channel][2]);
    endfunction

    function bit can_send(pbuf_tlp tlp);
      if (tlp.kind == KIND_STRAY || tlp.charged || link_rogue[tlp.channel])
        return 1'b1;
      return hdr_held[tlp.channel][tlp.class_id] >= 1 && chunk_held[tlp.channel][tlp.class_id] >= tlp.chunks;
    endfunction

    // The link's next TLP: queue order, except that posted and completion TLPs pass non-posted
    // TLPs that wait for credits
    function pbuf_tlp pick(int channel);
      pbuf_tlp tlp;
      bit skipped_nonposted;
      if (link_pause[channel])
        return null;
      for (int n = 0; n < link_queue[channel].size(); n++) begin
        tlp = link_queue[channel][n];
        if (tlp.kind != KIND_STRAY && tlp.is_nonposted() && skipped_nonposted)
          continue;
        if (can_send(tlp)) begin
          link_queue[channel].delete(n);
          return tlp;
        end
        if (tlp.kind == KIND_STRAY || !tlp.is_nonposted())
          return null;
        skipped_nonposted = 1'b1;
      end
      return null;
    endfunction

    // First beat of a send (or of a replay)
    function void on_sop(pbuf_tlp tlp);
      if (tlp.kind == KIND_STRAY) begin
        stray_count[tlp.channel]++;
        return;
      end
      if (!tlp.charged && !link_rogue[tlp.channel]) begin
        hdr_held[tlp.channel][tlp.class_id]--;
        chunk_held[tlp.channel][tlp.class_id] -= tlp.chunks;
        spent_headers++;
        spent_chunks += tlp.chunks;
      end
      tlp.rogue = link_rogue[tlp.channel];
      tlp.charged = 1'b1;
      tlp.last_sop_time = now;

      // a replay meets the MPS check again; one sent behind younger TLPs takes its place after them
      if (tlp.started) begin
        if (tlp.replay_behind > 0)
          pair_list[4 * tlp.channel + tlp.dest].push_back(tlp);
        if (tlp.damage == DAMAGE_NONE && !tlp.header_parity_error && !tlp.allowed[OUTCOME_UNCOUNTED])
          judge_mps(tlp);
        return;
      end
      tlp.started = 1'b1;
      tlp.sop_sent_time = now;
      tlp.epoch = epoch;

      // expectation at the ingress
      if (tlp.header_parity_error) begin
        tlp.expect_only(OUTCOME_UNCOUNTED);
        halt_low[tlp.channel]++;
        halt_high[tlp.channel]++;
        link_halted[tlp.channel] = 1'b1;
      end else if (link_halted[tlp.channel]) begin
        tlp.expect_only(OUTCOME_UNCOUNTED);
      end else if (tlp.damage != DAMAGE_NONE) begin
        // the MPS check comes before the framing checks
        judge_mps(tlp);
        tlp.forbid(OUTCOME_EGRESS_MPS);
        if (tlp.allowed[OUTCOME_SENT]) begin
          tlp.forbid(OUTCOME_SENT);
          tlp.expect_also(OUTCOME_MALFORMED);
        end
      end else begin
        judge_mps(tlp);
      end
      if (tlp.rogue || link_lossy[tlp.channel])
        tlp.expect_also(OUTCOME_UNCOUNTED);
      sent[tlp.channel][tlp.number] = tlp;
      pair_list[4 * tlp.channel + tlp.dest].push_back(tlp);
      history.push_back(tlp);
    endfunction

    // MPS check at the ingress, with either value near a change
    function void judge_mps(pbuf_tlp tlp);
      bit over_now;
      bit over_before;
      over_now = tlp.payload_count > int'(mps_dws(mps[tlp.dest]));
      over_before = tlp.payload_count > int'(mps_dws(mps_previous[tlp.dest]));
      tlp.expect_only(over_now ? OUTCOME_INGRESS_MPS : OUTCOME_SENT);
      if (now < mps_uncertain_until[tlp.dest] && over_now != over_before) begin
        tlp.expect_also(OUTCOME_SENT);
        tlp.expect_also(OUTCOME_INGRESS_MPS);
        if (over_now)
          tlp.expect_also(OUTCOME_EGRESS_MPS);
      end
    endfunction

    function void on_eop(pbuf_tlp tlp, bit aborted);
      if (tlp.kind == KIND_STRAY)
        return;
      tlp.eop_sent_time = now;
      if (aborted) begin
        tlp.aborts_sent++;
        if (tlp.replay_behind > 0)
          for (int n = 0; n < pair_list[4 * tlp.channel + tlp.dest].size(); n++)
            if (pair_list[4 * tlp.channel + tlp.dest][n] == tlp) begin
              pair_list[4 * tlp.channel + tlp.dest].delete(n);
              break;
            end

        // an aborted TLP that also fails the MPS or length check may be counted under either, and so
        // may a copy whose header the link damaged
        if (!tlp.allowed[OUTCOME_INGRESS_MPS] && !tlp.allowed[OUTCOME_MALFORMED] && tlp.copy_beats.size() == 0)
          tlp.aborts_sure++;
      end
      else
        tlp.finished = 1'b1;
    endfunction

    // The link stops in mid-TLP at a reset
    function void cut_by_reset(pbuf_tlp tlp);
      if (tlp.kind == KIND_STRAY)
        return;
      tlp.expect_only(OUTCOME_UNCOUNTED);
      tlp.finished = 1'b1;
    endfunction

    // rx reset: TLPs that may still sit in the FIFO may be lost
    function void rx_reset_window(int channel, realtime window);
      pbuf_tlp tlp;
      for (int n = 0; n < history.size(); n++) begin
        tlp = history[n];
        if (tlp.channel == channel && !tlp.arrived && tlp.finished && tlp.epoch == epoch
            && tlp.eop_sent_time > now - window)
          tlp.expect_also(OUTCOME_UNCOUNTED);
      end
    endfunction

    // core reset: every stored TLP is lost, counters restart
    function void core_reset_done();
      pbuf_tlp tlp;
      for (int n = 0; n < history.size(); n++) begin
        tlp = history[n];
        if (!tlp.arrived)
          tlp.expect_only(OUTCOME_UNCOUNTED);
      end
      for (int p = 0; p < 16; p++)
        pair_list[p].delete();
      epoch++;
      for (int i = 0; i < 4; i++) begin
        halt_low[i] = 0;
        halt_high[i] = 0;
        stray_count[i] = 0;
      end
    endfunction

    // An MPS lowered at an egress: TLPs over it may be dropped there
    function void mps_lowered(int egress);
      pbuf_tlp tlp;
      for (int n = 0; n < history.size(); n++) begin
        tlp = history[n];
        if (tlp.dest == egress && !tlp.arrived && tlp.allowed[OUTCOME_SENT]
            && tlp.payload_count > int'(mps_dws(mps[egress])))
          tlp.expect_also(OUTCOME_EGRESS_MPS);
      end
    endfunction

    // A new MPS: TLPs near the change may be checked against either value, in the ingress
    // or at the egress pop
    function void mps_change(int egress, bit [2:0] value, realtime window_before, realtime window_after);
      pbuf_tlp tlp;
      int payload;
      int old_limit;
      int new_limit;
      mps_previous[egress] = mps[egress];
      mps[egress] = value;
      mps_uncertain_until[egress] = now + window_after;
      old_limit = int'(mps_dws(mps_previous[egress]));
      new_limit = int'(mps_dws(value));
      if (new_limit < old_limit)
        mps_lowered(egress);
      for (int n = 0; n < history.size(); n++) begin
        tlp = history[n];
        payload = tlp.payload_count;
        if (tlp.dest != egress || tlp.arrived || tlp.epoch != epoch
            || (tlp.last_sop_time < now - window_before && tlp.eop_sent_time < now - window_before))
          continue;
        if (payload > new_limit || payload > old_limit)
          tlp.aborts_sure = 0;
        if (tlp.allowed[OUTCOME_SENT] && payload > new_limit && payload <= old_limit)
          tlp.expect_also(OUTCOME_INGRESS_MPS);
        if (tlp.allowed == (5'b00001 << OUTCOME_INGRESS_MPS) && payload <= new_limit && payload > old_limit)
          tlp.expect_also(OUTCOME_SENT);
      end
    endfunction

    // Egress side: one whole TLP
    function void check_egress(int egress, bit [255:0] data[$], bit [15:0] frame[$], realtime sop_time,
                               realtime eop_time);
      int source;
      int number;
      bit [31:0] dw1;
      pbuf_tlp tlp;
      pbuf_tlp older;
      int position;
      int beats;
      bit [255:0] want;
      bit [3:0] parity;
      int last_dw;
      bit expect_ecrc;
      bit nullified;

      source = int'(frame[0][EF_SRC +: 2]);
      for (int b = 0; b < frame.size(); b++) begin
        if (frame[b][EF_SOP] != (b == 0))
          error($sformatf("egress %0d beat %0d of a TLP from channel %0d: sop is %0b", egress, b, source,
                          frame[b][EF_SOP]));
        if (int'(frame[b][EF_SRC +: 2]) != source)
          error($sformatf("egress %0d: src changes inside a TLP", egress));
        if (b != 0 && frame[b][EF_USER +: 3] != 0)
          error($sformatf("egress %0d: user bits not 0 on beat %0d", egress, b));
        if (b != frame.size() - 1 && (frame[b][EF_NULLIFY] || frame[b][EF_ECRC_ERR] || frame[b][EF_END_DW +: 3] != 0))
          error($sformatf("egress %0d: nullify, ecrc_err or end_dw set on beat %0d without eop", egress, b));
      end

      dw1 = data[0][63:32];
      number = int'(dw1[29:16]);
      if (int'(dw1[31:30]) != source || !sent[source].exists(number)) begin
        error($sformatf("egress %0d: unknown TLP from channel %0d, header %h %h, %0d beats", egress, source,
                        data[0][31:0], dw1, data.size()));
        return;
      end
      tlp = sent[source][number];
      tlp.arrival_sop_time = sop_time;
      tlp.arrival_eop_time = eop_time;

      if (tlp.arrived) begin
        error($sformatf("%s arrived twice", tlp.name()));
        return;
      end
      tlp.arrived = 1'b1;
      tlp.arrival_egress = egress;
      arrived_count++;
      arrived_beats += data.size();
      if (!tlp.may_arrive())
        error($sformatf("%s was to be dropped but arrived at egress %0d", tlp.name(), egress));
      tlp.expect_only(OUTCOME_SENT);
      if (egress != tlp.dest)
        error($sformatf("%s arrived at egress %0d", tlp.name(), egress));

      // order within the ingress-egress pair
      position = -1;
      for (int n = 0; n < pair_list[4 * source + tlp.dest].size(); n++)
        if (pair_list[4 * source + tlp.dest][n] == tlp) begin
          position = n;
          break;
        end
      if (position < 0) begin
        error($sformatf("%s is not pending on its pair", tlp.name()));
      end else begin
        for (int n = position - 1; n >= 0; n--) begin
          older = pair_list[4 * source + tlp.dest][n];
          if (older.is_nonposted() && !tlp.is_nonposted())
            continue;
          if (older.must_arrive())
            error($sformatf("%s passed the older %s", tlp.name(), older.name()));
          older.passed_over = 1'b1;
          older.forbid(OUTCOME_SENT);
          if (older.allowed == 0)
            older.expect_only(OUTCOME_UNCOUNTED);
          pair_list[4 * source + tlp.dest].delete(n);
          position--;
        end
        pair_list[4 * source + tlp.dest].delete(position);
      end

      // contents
      beats = tlp.beat_count();
      if (data.size() != beats) begin
        error($sformatf("%s left in %0d beats, %0d expected", tlp.name(), data.size(), beats));
        return;
      end
      nullified = tlp.ecc_error == 2;
      expect_ecrc = tlp.digest_bad();
      last_dw = (tlp.total_dws() - 1) % 8;
      for (int b = 0; b < beats; b++) begin
        want = tlp.expected_data(b);
        for (int k = 0; k < 8; k++) begin
          if (8 * b + k >= tlp.total_dws())
            break;
          if (nullified && tlp.chunk_of(8 * b + k) >= 0)
            continue;
          if (data[b][32 * k +: 32] != want[32 * k +: 32]) begin
            error($sformatf("%s beat %0d DW %0d is %h, %h expected", tlp.name(), b, k, data[b][32 * k +: 32],
                            want[32 * k +: 32]));
            break;
          end
        end
        parity = word_parity(data[b]);
        if (tlp.beat_poisoned(b))
          parity = ~parity;
        if (!(nullified && tlp.beat_has_payload(b)) && frame[b][EF_PAR +: 4] != parity)
          error($sformatf("%s beat %0d has parity %b, %b expected%s", tlp.name(), b, frame[b][EF_PAR +: 4], parity,
                          tlp.beat_poisoned(b) ? " (poisoned chunk)" : ""));
      end
      if (frame[0][EF_USER +: 3] != tlp.user)
        error($sformatf("%s user bits %0d, %0d expected", tlp.name(), frame[0][EF_USER +: 3], tlp.user));
      if (!frame[beats - 1][EF_EOP])
        error($sformatf("%s has no eop on its last beat", tlp.name()));
      if (int'(frame[beats - 1][EF_END_DW +: 3]) != last_dw)
        error($sformatf("%s end_dw %0d, %0d expected", tlp.name(), frame[beats - 1][EF_END_DW +: 3], last_dw));
      if (frame[beats - 1][EF_NULLIFY] != nullified)
        error($sformatf("%s nullify %0b, %0b expected", tlp.name(), frame[beats - 1][EF_NULLIFY], nullified));
      if (!nullified && frame[beats - 1][EF_ECRC_ERR] != expect_ecrc)
        error($sformatf("%s ecrc_err %0b, %0b expected", tlp.name(), frame[beats - 1][EF_ECRC_ERR], expect_ecrc));

      if (latency_probe) begin
        if (sop_time - tlp.eop_sent_time < latency_min)
          latency_min = sop_time - tlp.eop_sent_time;
        if (sop_time - tlp.eop_sent_time > latency_max)
          latency_max = sop_time - tlp.eop_sent_time;
        latency_samples++;
      end
    endfunction

    // Lost TLPs at the end of a run
    function int check_delivered(bit report);
      pbuf_tlp tlp;
      int missing;
      for (int n = 0; n < history.size(); n++) begin
        tlp = history[n];
        if (tlp.must_arrive() && !tlp.arrived) begin
          missing++;
          if (report && missing <= 8)
            error($sformatf("%s, sent at %0.1f ns, never arrived", tlp.name(), tlp.eop_sent_time));
        end
      end
      if (report && missing > 8)
        error($sformatf("%0d TLPs never arrived", missing));
      return missing;
    endfunction

    function int undelivered();
      return check_delivered(1'b0);
    endfunction

    // The last TLPs of a channel, for a run that stops moving
    function void dump_channel(int channel, int count);
      pbuf_tlp tlp;
      int shown;
      for (int n = history.size() - 1; n >= 0 && shown < count; n--) begin
        tlp = history[n];
        if (tlp.channel != channel)
          continue;
        shown++;
        $display("  %s: outcomes %b, aborts %0d, sop %0.1f ns, eop %0.1f ns, %s", tlp.name(), tlp.allowed,
                 tlp.aborts_sent, tlp.sop_sent_time, tlp.eop_sent_time,
                 tlp.arrived ? $sformatf("arrived %0.1f ns", tlp.arrival_sop_time) : "not arrived");
      end
    endfunction

    // Posted and completion TLPs to one egress that should have passed a blocked non-posted one
    function void check_posted_passed(int egress, realtime cutoff);
      pbuf_tlp tlp;
      for (int p = egress; p < 16; p += 4)
        for (int n = 0; n < pair_list[p].size(); n++) begin
          tlp = pair_list[p][n];
          if (!tlp.is_nonposted() && tlp.must_arrive() && !tlp.arrived && tlp.finished && tlp.eop_sent_time < cutoff)
            error($sformatf("%s, sent at %0.1f ns, did not pass the stalled non-posted TLPs of egress %0d",
                            tlp.name(), tlp.eop_sent_time, egress));
        end
    endfunction

    // Counter value possible at a read that meets events: IN_COUNT<i>[0] (stored) or OUT_COUNT<j>[0]
    // (sent), cleared at clear_time, read at read_time
    function void counter_window(int unit, bit egress, realtime clear_time, realtime read_time, output int low,
                                 output int high);
      pbuf_tlp tlp;
      realtime earliest;
      realtime latest;
      low = 0;
      high = 0;
      for (int n = 0; n < history.size(); n++) begin
        tlp = history[n];
        if (tlp.epoch != epoch || !tlp.may_arrive())
          continue;
        if (egress) begin
          if (tlp.dest != unit || !tlp.arrived)
            continue;
          earliest = tlp.arrival_sop_time - 20.0;
          latest = tlp.arrival_eop_time + 4.0;
        end else begin
          if (tlp.channel != unit || !tlp.finished)
            continue;
          earliest = tlp.eop_sent_time;
          latest = tlp.arrived ? tlp.arrival_sop_time : 1.0e12;
        end
        if (earliest > clear_time + 2.0 && latest < read_time - 2.0)
          low++;
        if (latest >= clear_time - 2.0 && earliest <= read_time + 1.0)
          high++;
      end
    endfunction

    // Poison events of a channel after a W1C clear of its status bit
    function void poison_window(int channel, realtime clear_time, realtime read_time, output int low, output int high);
      pbuf_tlp tlp;
      realtime latest;
      low = 0;
      high = 0;
      for (int n = 0; n < history.size(); n++) begin
        tlp = history[n];
        if (tlp.epoch != epoch || tlp.channel != channel || !tlp.poisoned)
          continue;
        latest = tlp.arrived ? tlp.arrival_sop_time : 1.0e12;
        if (tlp.sop_sent_time > clear_time + 2.0 && latest < read_time - 2.0)
          low++;
        if (latest >= clear_time - 2.0 && tlp.sop_sent_time <= read_time + 1.0)
          high++;
      end
    endfunction

    // Counter ranges from the outcome of every TLP of this epoch
    function void counter_range(int unit, bit egress, int index, output int low, output int high);
      pbuf_tlp tlp;
      int outcome_low;
      int outcome_high;
      int value;
      bit any;
      low = 0;
      high = 0;
      if (!egress && index == IN_HALT) begin
        low = halt_low[unit];
        high = halt_high[unit];
        return;
      end
      if (!egress && index == IN_MALFORMED) begin
        low = stray_count[unit];
        high = stray_count[unit];
      end
      for (int n = 0; n < history.size(); n++) begin
        tlp = history[n];
        if (tlp.epoch != epoch)
          continue;
        if (egress ? tlp.dest != unit : tlp.channel != unit)
          continue;
        if (!egress && index == IN_ABORT) begin
          low += tlp.rogue ? 0 : tlp.aborts_sure;
          high += tlp.aborts_sent;
          continue;
        end
        if (!egress && (index == IN_MPS || index == IN_MALFORMED))
          high += tlp.aborts_sent - tlp.aborts_sure;
        outcome_low = 1 << 30;
        outcome_high = 0;
        any = 1'b0;
        for (int o = 0; o < 5; o++) begin
          if (!tlp.allowed[o])
            continue;
          if (tlp.arrived && o != OUTCOME_SENT)
            continue;
          value = outcome_count(tlp, outcome_t'(o), egress, index);
          any = 1'b1;
          if (value < outcome_low)
            outcome_low = value;
          if (value > outcome_high)
            outcome_high = value;
        end
        if (!any)
          continue;

        // Counting a nullified TLP as sent, and its ECRC check, are left open
        if (egress && tlp.arrived && tlp.ecc_error == 2 && (index == OUT_SENT || index == OUT_ECRC)) begin
          outcome_low = 0;
          outcome_high = 1;
        end
        low += outcome_low;
        high += outcome_high;
      end

      // counters stop at 0xFFFF
      if (low > 16'hFFFF)
        low = 16'hFFFF;
      if (high > 16'hFFFF)
        high = 16'hFFFF;
    endfunction

    function int outcome_count(pbuf_tlp tlp, outcome_t outcome, bit egress, int index);
      bit stored;
      stored = outcome == OUTCOME_SENT || outcome == OUTCOME_EGRESS_MPS;
      if (!egress) begin
        case (index)
          IN_STORED: return int'(stored);
          IN_MPS: return int'(outcome == OUTCOME_INGRESS_MPS);
          IN_MALFORMED: return int'(outcome == OUTCOME_MALFORMED);
          IN_POISONED: return int'(stored && tlp.poisoned);
          default: return 0;
        endcase
      end
      if (outcome == OUTCOME_EGRESS_MPS)
        return int'(index == OUT_MPS);
      if (outcome != OUTCOME_SENT)
        return 0;
      case (index)
        OUT_SENT: return 1;
        OUT_CORRECTED: return int'(tlp.ecc_error == 1);
        OUT_NULLIFIED: return int'(tlp.ecc_error == 2);
        OUT_ECRC: return int'(tlp.ecc_error != 2 && tlp.digest_bad());
        default: return 0;
      endcase
    endfunction
  endclass

  pbuf_model bench_model;

endpackage
