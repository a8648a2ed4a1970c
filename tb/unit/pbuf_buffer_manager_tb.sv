// Buffer manager unit test: four ingress and four egress stand-ins under random traffic and resets
module pbuf_buffer_manager_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import pbuf_pkg::*;

  localparam int HALF_PERIOD = 333;
  localparam int CLASSES = 3;
  localparam int HISTORY = 16;
  localparam int WATCHDOG_CYCLES = 200000;

  logic clock;
  logic reset;
  logic reset_seen;

  logic [NUM_CHANNELS-1:0] chunk_valid;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0] chunk_id;
  logic [NUM_CHANNELS-1:0] chunk_take;
  logic [NUM_CHANNELS-1:0] charge_valid;
  logic [NUM_CHANNELS-1:0][1:0] charge_class;
  logic [NUM_CHANNELS-1:0][4:0] charge_chunks;
  logic [NUM_CHANNELS-1:0] link_valid;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0] link_chunk;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0] link_next;
  logic [NUM_CHANNELS-1:0] link_poison;
  logic [NUM_CHANNELS-1:0] link_last;
  logic [NUM_CHANNELS-1:0] link_ready;
  logic [NUM_CHANNELS-1:0] in_free_valid;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0] in_free_chunk;
  logic [NUM_CHANNELS-1:0] in_free_ready;
  logic [NUM_CHANNELS-1:0] tlp_valid;
  logic [NUM_CHANNELS-1:0] tlp_store;
  logic [NUM_CHANNELS-1:0] tlp_return;
  logic [NUM_CHANNELS-1:0][1:0] tlp_class;
  logic [NUM_CHANNELS-1:0][4:0] tlp_chunks;
  logic [NUM_CHANNELS-1:0][CHANNEL_W-1:0] tlp_dest;
  logic [NUM_CHANNELS-1:0][127:0] tlp_header;
  logic [NUM_CHANNELS-1:0][63:0] tlp_meta;
  logic [NUM_CHANNELS-1:0] tlp_ready;
  logic [NUM_CHANNELS-1:0] flush_done;
  logic [NUM_CHANNELS-1:0] pop_request;
  logic [NUM_CHANNELS-1:0] pop_np_allowed;
  logic [NUM_CHANNELS-1:0] pop_valid;
  logic pop_np;
  logic [127:0] pop_header;
  logic [63:0] pop_meta;
  logic [NUM_CHANNELS-1:0] lrd_valid;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0] lrd_chunk;
  logic [NUM_CHANNELS-1:0] lrd_ready;
  logic [NUM_CHANNELS-1:0] lrd_resp_valid;
  logic [CHUNK_W-1:0] lrd_next;
  logic lrd_poison;
  logic lrd_last;
  logic [NUM_CHANNELS-1:0] out_free_valid;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0] out_free_chunk;
  logic [NUM_CHANNELS-1:0] out_free_ready;
  logic [NUM_CHANNELS-1:0] done_valid;
  logic [NUM_CHANNELS-1:0][CHANNEL_W-1:0] done_src;
  logic [NUM_CHANNELS-1:0][1:0] done_class;
  logic [NUM_CHANNELS-1:0][4:0] done_chunks;
  logic [NUM_CHANNELS-1:0] done_ready;
  logic [NUM_CHANNELS-1:0][2:0][5:0] hdr_allot;
  logic [NUM_CHANNELS-1:0][2:0][8:0] chunk_allot;
  logic [NUM_CHANNELS-1:0][2:0] hdr_grant;
  logic [NUM_CHANNELS-1:0][2:0] chunk_grant;

  pbuf_buffer_manager dut (
    .clock          (clock),
    .reset          (reset),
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
    .in_free_valid  (in_free_valid),
    .in_free_chunk  (in_free_chunk),
    .in_free_ready  (in_free_ready),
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
    .pop_request    (pop_request),
    .pop_np_allowed (pop_np_allowed),
    .pop_valid      (pop_valid),
    .pop_np         (pop_np),
    .pop_header     (pop_header),
    .pop_meta       (pop_meta),
    .lrd_valid      (lrd_valid),
    .lrd_chunk      (lrd_chunk),
    .lrd_ready      (lrd_ready),
    .lrd_resp_valid (lrd_resp_valid),
    .lrd_next       (lrd_next),
    .lrd_poison     (lrd_poison),
    .lrd_last       (lrd_last),
    .out_free_valid (out_free_valid),
    .out_free_chunk (out_free_chunk),
    .out_free_ready (out_free_ready),
    .done_valid     (done_valid),
    .done_src       (done_src),
    .done_class     (done_class),
    .done_chunks    (done_chunks),
    .done_ready     (done_ready),
    .hdr_allot      (hdr_allot),
    .chunk_allot    (chunk_allot),
    .hdr_grant      (hdr_grant),
    .chunk_grant    (chunk_grant)
  );

  // TLPs as the stand-ins and the checkers see them
  class tlp_item;
    int serial;
    int channel;
    int credit_class;
    int chunks;
    int egress;
    int order;
    logic [127:0] header;
    logic [63:0] meta;
    int chunk_list[$];
  endclass

  // Reference state
  tlp_item posted_queue[NUM_CHANNELS][$];
  tlp_item np_queue[NUM_CHANNELS][$];
  tlp_item work[NUM_CHANNELS][$];
  tlp_item record_pending[NUM_CHANNELS][$];
  logic [15:0] link_model[NUM_CHUNKS];
  bit owned[NUM_CHUNKS];
  int expected_next[NUM_CHANNELS][$];
  int expected_flags[NUM_CHANNELS][$];

  int avail_hdr[NUM_CHANNELS][CLASSES];
  int avail_chunk[NUM_CHANNELS][CLASSES];
  int outstanding_hdr[NUM_CHANNELS][CLASSES];
  int outstanding_chunk[NUM_CHANNELS][CLASSES];
  int held_hdr[NUM_CHANNELS][CLASSES];
  int held_chunk[NUM_CHANNELS][CLASSES];
  int grants_since_restart_hdr[NUM_CHANNELS][CLASSES];
  int grants_since_restart_chunk[NUM_CHANNELS][CLASSES];

  bit ingress_on[NUM_CHANNELS];
  bit egress_on[NUM_CHANNELS];
  bit extra_reads;
  bit core_in_reset;
  int flush_low_since[NUM_CHANNELS];
  int ingress_busy[NUM_CHANNELS];
  int small_tlps;

  int cycle;
  int errors;
  int serial_count;
  int order_count;
  int stored_count;
  int dropped_count;
  int aborted_count;
  int popped_count;
  int np_popped_count;
  int np_passed_count;
  int link_reads_count;
  int collision_count;
  bit request_history[NUM_CHANNELS][HISTORY];
  bit np_history[NUM_CHANNELS][HISTORY];

  function automatic int hdr_allot_of(int i, int k);
    return int'(hdr_allot[i][k]);
  endfunction

  function automatic int chunk_allot_of(int i, int k);
    return int'(chunk_allot[i][k]);
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Clock, cycle count and watchdog
  initial begin
    clock = 1'b0;
    forever #HALF_PERIOD clock = ~clock;
  end

  always @(posedge clock) begin
    reset_seen <= reset;
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $error("watchdog: no end after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Link partner credits: grants arrive here, and no channel may hold more than its allotment
  always @(negedge clock) begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      for (int k = 0; k < CLASSES; k++) begin
        if (hdr_grant[i][k] === 1'b1) begin
          if (reset_seen)
            fail($sformatf("header grant during core reset, channel %0d class %0d", i, k));
          if (flush_done[i] == 1'b0 && cycle - flush_low_since[i] > 2)
            fail($sformatf("header grant to channel %0d during its reset", i));
          avail_hdr[i][k]++;
          outstanding_hdr[i][k]++;
          grants_since_restart_hdr[i][k]++;
          if (outstanding_hdr[i][k] > hdr_allot_of(i, k))
            fail($sformatf("channel %0d class %0d holds %0d header credits, allotment %0d", i, k, outstanding_hdr[i][k], hdr_allot_of(i, k)));
        end
        if (chunk_grant[i][k] === 1'b1) begin
          if (reset_seen)
            fail($sformatf("chunk grant during core reset, channel %0d class %0d", i, k));
          if (flush_done[i] == 1'b0 && cycle - flush_low_since[i] > 2)
            fail($sformatf("chunk grant to channel %0d during its reset", i));
          avail_chunk[i][k]++;
          outstanding_chunk[i][k]++;
          grants_since_restart_chunk[i][k]++;
          if (outstanding_chunk[i][k] > chunk_allot_of(i, k))
            fail($sformatf("channel %0d class %0d holds %0d chunk credits, allotment %0d", i, k, outstanding_chunk[i][k], chunk_allot_of(i, k)));
        end
        if (!core_in_reset && ($isunknown(hdr_grant[i][k]) || $isunknown(chunk_grant[i][k])))
          fail("unknown grant");
      end
    end
  end

  // Credits outstanding over all channels never exceed the buffer; each excess is reported once
  bit over_buffer;
  always @(negedge clock) begin
    int headers;
    int chunks;
    headers = 0;
    chunks = 0;
    for (int i = 0; i < NUM_CHANNELS; i++)
      for (int k = 0; k < CLASSES; k++) begin
        headers += outstanding_hdr[i][k];
        chunks += outstanding_chunk[i][k];
      end
    if (!core_in_reset && (headers > NUM_HEADERS || chunks > NUM_CHUNKS)) begin
      if (!over_buffer)
        fail($sformatf("%0d header and %0d chunk credits outstanding over all channels, the buffer holds %0d and %0d",
                       headers, chunks, NUM_HEADERS, NUM_CHUNKS));
      over_buffer = 1'b1;
    end else begin
      over_buffer = 1'b0;
    end
  end

  // No control output is unknown once the reset has acted
  always @(negedge clock) begin
    if (reset_seen === 1'b0) begin
      if ($isunknown({chunk_valid, tlp_ready, link_ready, in_free_ready, lrd_ready, out_free_ready, done_ready, pop_valid, lrd_resp_valid}))
        fail("unknown control output");
      if (pop_valid != '0 && $isunknown(pop_np))
        fail("unknown pop_np");
      for (int i = 0; i < NUM_CHANNELS; i++)
        if (chunk_valid[i] && $isunknown(chunk_id[i]))
          fail($sformatf("unknown chunk offered to channel %0d", i));
    end
  end

  // Handshake monitors: the reference state follows the transfers seen at the ports
  always @(negedge clock) begin
    if (!core_in_reset) begin
      for (int i = 0; i < NUM_CHANNELS; i++) begin
        if (chunk_take[i] && !chunk_valid[i])
          fail($sformatf("stand-in %0d took a chunk that was not offered", i));
        if (chunk_take[i] && chunk_valid[i]) begin
          if (owned[chunk_id[i]])
            fail($sformatf("chunk %0d offered to channel %0d while in use", chunk_id[i], i));
          owned[chunk_id[i]] = 1'b1;
        end

        if (charge_valid[i]) begin
          held_hdr[i][charge_class[i]]++;
          held_chunk[i][charge_class[i]] += charge_chunks[i];
        end

        if (link_valid[i] && link_ready[i]) begin
          if (!owned[link_chunk[i]])
            fail($sformatf("link written for free chunk %0d", link_chunk[i]));
          link_model[link_chunk[i]] = 16'({link_last[i], link_poison[i], 9'(link_next[i])});
        end

        if (in_free_valid[i] && in_free_ready[i]) begin
          if (!owned[in_free_chunk[i]])
            fail($sformatf("ingress %0d freed chunk %0d twice", i, in_free_chunk[i]));
          owned[in_free_chunk[i]] = 1'b0;
        end

        if (tlp_valid[i] && tlp_ready[i]) begin
          tlp_item item;
          item = record_pending[i].pop_front();
          if (tlp_store[i]) begin
            item.order = order_count++;
            if (item.credit_class == CLASS_NONPOSTED)
              np_queue[item.egress].push_back(item);
            else
              posted_queue[item.egress].push_back(item);
            stored_count++;
          end else begin
            held_hdr[i][tlp_class[i]]--;
            held_chunk[i][tlp_class[i]] -= tlp_chunks[i];
            if (tlp_return[i]) begin
              outstanding_hdr[i][tlp_class[i]]--;
              outstanding_chunk[i][tlp_class[i]] -= tlp_chunks[i];
            end
          end
        end
      end

      for (int j = 0; j < NUM_CHANNELS; j++) begin
        if (lrd_valid[j] && lrd_ready[j]) begin
          expected_next[j].push_back(int'(link_model[lrd_chunk[j]][8:0]));
          expected_flags[j].push_back(int'(link_model[lrd_chunk[j]][10:9]));
          link_reads_count++;
        end

        if (lrd_resp_valid[j]) begin
          if (expected_next[j].size() == 0)
            fail($sformatf("link answer to egress %0d without a read", j));
          else begin
            int next_expected;
            int flags_expected;
            next_expected = expected_next[j].pop_front();
            flags_expected = expected_flags[j].pop_front();
            if ($isunknown({lrd_next, lrd_poison, lrd_last}) || int'(lrd_next) != next_expected || int'({lrd_last, lrd_poison}) != flags_expected)
              fail($sformatf("link answer to egress %0d: next %0d poison %b last %b, expected next %0d flags %0d", j, lrd_next, lrd_poison, lrd_last, next_expected, flags_expected));
          end
        end

        if (out_free_valid[j] && out_free_ready[j]) begin
          if (!owned[out_free_chunk[j]])
            fail($sformatf("egress %0d freed chunk %0d twice", j, out_free_chunk[j]));
          owned[out_free_chunk[j]] = 1'b0;
        end

        if (done_valid[j] && done_ready[j]) begin
          held_hdr[done_src[j]][done_class[j]]--;
          held_chunk[done_src[j]][done_class[j]] -= done_chunks[j];
          outstanding_hdr[done_src[j]][done_class[j]]--;
          outstanding_chunk[done_src[j]][done_class[j]] -= done_chunks[j];
        end
      end

      if (dut.u_links.collide && dut.u_links.request_head_valid)
        collision_count++;
    end
  end

  // Pop checker: the queue heads, the non-posted rule and the request contract
  always @(negedge clock) begin
    for (int j = 0; j < NUM_CHANNELS; j++) begin
      request_history[j][cycle % HISTORY] = pop_request[j];
      np_history[j][cycle % HISTORY] = pop_np_allowed[j];
    end

    if (!core_in_reset && pop_valid != '0) begin
      if (!$onehot(pop_valid))
        fail("pops to two egresses in one cycle");
      for (int j = 0; j < NUM_CHANNELS; j++) begin
        if (pop_valid[j]) begin
          int asked;
          tlp_item item;
          tlp_item np_head;
          tlp_item posted_head;
          asked = (cycle - 4) % HISTORY;
          if (!request_history[j][asked])
            fail($sformatf("pop to egress %0d that did not request it four cycles before", j));

          np_head = np_queue[j].size() != 0 ? np_queue[j][0] : null;
          posted_head = posted_queue[j].size() != 0 ? posted_queue[j][0] : null;
          if (pop_np) begin
            if (np_head == null) begin
              fail($sformatf("non-posted pop to egress %0d with no non-posted TLP", j));
              continue;
            end
            if (!np_history[j][asked])
              fail($sformatf("non-posted pop to egress %0d that did not allow one", j));
            if (posted_head != null && posted_head.order < np_head.order)
              fail($sformatf("non-posted TLP %0d passed older posted TLP %0d at egress %0d", np_head.serial, posted_head.serial, j));
            item = np_queue[j].pop_front();
            np_popped_count++;
          end else begin
            if (posted_head == null) begin
              fail($sformatf("posted pop to egress %0d with no posted TLP", j));
              continue;
            end
            if (np_head != null && np_head.order < posted_head.order) begin
              if (np_history[j][asked])
                fail($sformatf("egress %0d took posted TLP %0d although older non-posted TLP %0d was allowed", j, posted_head.serial, np_head.serial));
              else
                np_passed_count++;
            end
            item = posted_queue[j].pop_front();
          end
          if (pop_header !== item.header || pop_meta !== item.meta)
            fail($sformatf("egress %0d popped header %h meta %h, expected TLP %0d header %h meta %h", j, pop_header, pop_meta, item.serial, item.header, item.meta));
          work[j].push_back(item);
          popped_count++;
        end
      end
    end
  end

  // Valid and ready handshakes of the stand-ins. Each drives its own bits, from registers.
  logic ingress_charge[NUM_CHANNELS];
  logic ingress_take[NUM_CHANNELS];
  logic ingress_link[NUM_CHANNELS];
  logic ingress_free[NUM_CHANNELS];
  logic ingress_record[NUM_CHANNELS];
  logic egress_request[NUM_CHANNELS];
  logic egress_np_allowed[NUM_CHANNELS];
  logic egress_read[NUM_CHANNELS];
  logic egress_free[NUM_CHANNELS];
  logic egress_done[NUM_CHANNELS];
  logic channel_flushed[NUM_CHANNELS];

  logic reset_drive;
  logic [NUM_CHANNELS-1:0][1:0] charge_class_drive;
  logic [NUM_CHANNELS-1:0][4:0] charge_chunks_drive;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0] link_chunk_drive;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0] link_next_drive;
  logic [NUM_CHANNELS-1:0] link_poison_drive;
  logic [NUM_CHANNELS-1:0] link_last_drive;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0] in_free_chunk_drive;
  logic [NUM_CHANNELS-1:0] tlp_store_drive;
  logic [NUM_CHANNELS-1:0] tlp_return_drive;
  logic [NUM_CHANNELS-1:0][1:0] tlp_class_drive;
  logic [NUM_CHANNELS-1:0][4:0] tlp_chunks_drive;
  logic [NUM_CHANNELS-1:0][CHANNEL_W-1:0] tlp_dest_drive;
  logic [NUM_CHANNELS-1:0][127:0] tlp_header_drive;
  logic [NUM_CHANNELS-1:0][63:0] tlp_meta_drive;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0] lrd_chunk_drive;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0] out_free_chunk_drive;
  logic [NUM_CHANNELS-1:0][CHANNEL_W-1:0] done_src_drive;
  logic [NUM_CHANNELS-1:0][1:0] done_class_drive;
  logic [NUM_CHANNELS-1:0][4:0] done_chunks_drive;
  logic [NUM_CHANNELS-1:0][2:0][5:0] hdr_allot_drive;
  logic [NUM_CHANNELS-1:0][2:0][8:0] chunk_allot_drive;

  // The stand-ins act at the falling edge and their outputs are registered at the rising edge,
  // as those of the real units are, so no simulator orders them against the buffer manager.
  always_ff @(posedge clock) begin
    reset <= reset_drive;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      charge_valid[i] <= ingress_charge[i];
      chunk_take[i] <= ingress_take[i];
      link_valid[i] <= ingress_link[i];
      in_free_valid[i] <= ingress_free[i];
      tlp_valid[i] <= ingress_record[i];
      flush_done[i] <= channel_flushed[i];
      pop_request[i] <= egress_request[i];
      pop_np_allowed[i] <= egress_np_allowed[i];
      lrd_valid[i] <= egress_read[i];
      out_free_valid[i] <= egress_free[i];
      done_valid[i] <= egress_done[i];
    end
    charge_class <= charge_class_drive;
    charge_chunks <= charge_chunks_drive;
    link_chunk <= link_chunk_drive;
    link_next <= link_next_drive;
    link_poison <= link_poison_drive;
    link_last <= link_last_drive;
    in_free_chunk <= in_free_chunk_drive;
    tlp_store <= tlp_store_drive;
    tlp_return <= tlp_return_drive;
    tlp_class <= tlp_class_drive;
    tlp_chunks <= tlp_chunks_drive;
    tlp_dest <= tlp_dest_drive;
    tlp_header <= tlp_header_drive;
    tlp_meta <= tlp_meta_drive;
    lrd_chunk <= lrd_chunk_drive;
    out_free_chunk <= out_free_chunk_drive;
    done_src <= done_src_drive;
    done_class <= done_class_drive;
    done_chunks <= done_chunks_drive;
    hdr_allot <= hdr_allot_drive;
    chunk_allot <= chunk_allot_drive;
  end

  task automatic idle_ports();
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      ingress_charge[i] = 1'b0;
      ingress_take[i] = 1'b0;
      ingress_link[i] = 1'b0;
      ingress_free[i] = 1'b0;
      ingress_record[i] = 1'b0;
      egress_request[i] = 1'b0;
      egress_np_allowed[i] = 1'b0;
      egress_read[i] = 1'b0;
      egress_free[i] = 1'b0;
      egress_done[i] = 1'b0;
    end
  endtask

  task automatic gap(input int most);
    repeat ($urandom_range(most, 0))
      @(negedge clock);
  endtask

  // Ingress stand-in
  task automatic take_chunk(input int i, output int chunk);
    bit took_last;
    took_last = 1'b0;
    forever begin
      @(negedge clock);
      ingress_take[i] = 1'b0;
      if (took_last)
        break;
      if (chunk_valid[i]) begin
        ingress_take[i] = 1'b1;
        chunk = int'(chunk_id[i]);
        took_last = 1'b1;
      end
    end
  endtask

  task automatic send_link(input int i, input int chunk, input int next, input bit poison, input bit last);
    ingress_link[i] = 1'b1;
    link_chunk_drive[i] = CHUNK_W'(chunk);
    link_next_drive[i] = CHUNK_W'(next);
    link_poison_drive[i] = poison;
    link_last_drive[i] = last;
    do
      @(negedge clock);
    while (!link_ready[i]);
    ingress_link[i] = 1'b0;
  endtask

  task automatic send_free(input int i, input int chunk);
    ingress_free[i] = 1'b1;
    in_free_chunk_drive[i] = CHUNK_W'(chunk);
    do
      @(negedge clock);
    while (!in_free_ready[i]);
    ingress_free[i] = 1'b0;
  endtask

  task automatic send_record(input int i, input tlp_item item, input bit store, input bit give_back);
    record_pending[i].push_back(item);
    ingress_record[i] = 1'b1;
    tlp_store_drive[i] = store;
    tlp_return_drive[i] = give_back;
    tlp_class_drive[i] = 2'(item.credit_class);
    tlp_chunks_drive[i] = 5'(item.chunks);
    tlp_dest_drive[i] = CHANNEL_W'(item.egress);
    tlp_header_drive[i] = item.header;
    tlp_meta_drive[i] = item.meta;
    do
      @(negedge clock);
    while (!tlp_ready[i]);
    ingress_record[i] = 1'b0;
  endtask

  function automatic tlp_item new_tlp(input int i);
    tlp_item item;
    int pick;
    item = new();
    item.serial = serial_count++;
    item.channel = i;
    pick = $urandom_range(99);
    item.credit_class = pick < 50 ? CLASS_POSTED : pick < 75 ? CLASS_NONPOSTED : CLASS_COMPLETION;
    pick = $urandom_range(99);
    if (item.credit_class == CLASS_NONPOSTED || small_tlps != 0)
      item.chunks = pick < 50 ? 0 : 1;
    else
      item.chunks = pick < 15 ? 0 : pick < 60 ? 1 : pick < 90 ? $urandom_range(4, 2) : $urandom_range(16, 5);
    item.egress = $urandom_range(NUM_CHANNELS - 1);
    item.header = {$urandom(), $urandom(), $urandom(), 32'(item.serial)};
    item.meta = {$urandom(), 4'd0, 3'($urandom()), 2'(i), 14'($urandom()), 9'd0};
    return item;
  endfunction

  // One TLP from its charge to its record; an aborted TLP is sent again on the same credits
  task automatic ingress_tlp(input int i, input tlp_item item, output bit aborted);
    int pick;
    bit linked;

    ingress_charge[i] = 1'b1;
    charge_class_drive[i] = 2'(item.credit_class);
    charge_chunks_drive[i] = 5'(item.chunks);
    @(negedge clock);
    ingress_charge[i] = 1'b0;

    item.chunk_list.delete();
    for (int m = 0; m < item.chunks; m++) begin
      int chunk;
      gap(3);
      take_chunk(i, chunk);
      item.chunk_list.push_back(chunk);
    end
    if (item.chunks != 0)
      item.meta[8:0] = 9'(item.chunk_list[0]);

    pick = $urandom_range(99);
    linked = pick < 85 || $urandom_range(1) == 1;
    if (linked) begin
      for (int m = 0; m < item.chunks; m++) begin
        gap(2);
        send_link(i, item.chunk_list[m], m + 1 < item.chunks ? item.chunk_list[m + 1] : 0,
                  $urandom_range(7) == 0, m + 1 == item.chunks);
      end
    end
    gap(3);

    aborted = 1'b0;
    if (pick < 85) begin
      send_record(i, item, 1'b1, 1'b0);
    end else begin
      foreach (item.chunk_list[m]) begin
        gap(1);
        send_free(i, item.chunk_list[m]);
      end
      aborted = pick >= 93;
      send_record(i, item, 1'b0, !aborted);
      dropped_count++;
      if (aborted)
        aborted_count++;
    end
  endtask

  task automatic ingress_run(input int i);
    forever begin
      tlp_item item;
      bit aborted;
      int waited;
      if (!ingress_on[i]) begin
        @(negedge clock);
        continue;
      end
      item = new_tlp(i);
      waited = 0;
      while (avail_hdr[i][item.credit_class] < 1 || avail_chunk[i][item.credit_class] < item.chunks) begin
        @(negedge clock);
        waited++;
        if (!ingress_on[i] || waited > 60)
          break;
      end
      if (avail_hdr[i][item.credit_class] < 1 || avail_chunk[i][item.credit_class] < item.chunks)
        continue;
      avail_hdr[i][item.credit_class]--;
      avail_chunk[i][item.credit_class] -= item.chunks;
      ingress_busy[i] = 1;
      do begin
        ingress_tlp(i, item, aborted);
        gap(4);
      end while (aborted);
      ingress_busy[i] = 0;
    end
  endtask

  // Egress stand-in. A request of cycle c is answered in cycle c+4 or not at all, so the requests
  // of the last four cycles count against the room for two TLPs.
  task automatic egress_requests(input int j);
    bit [3:0] recent;
    recent = '0;
    forever begin
      @(negedge clock);
      recent = {recent[2:0], pop_request[j]};
      if (egress_on[j] && work[j].size() + $countones(recent) < 2 && $urandom_range(9) != 0) begin
        egress_request[j] = 1'b1;
        egress_np_allowed[j] = $urandom_range(3) != 0;
      end else begin
        egress_request[j] = 1'b0;
      end
    end
  endtask

  task automatic read_link(input int j, input int chunk);
    egress_read[j] = 1'b1;
    lrd_chunk_drive[j] = CHUNK_W'(chunk);
    do
      @(negedge clock);
    while (!lrd_ready[j]);
    egress_read[j] = 1'b0;
  endtask

  task automatic free_chunk(input int j, input int chunk);
    egress_free[j] = 1'b1;
    out_free_chunk_drive[j] = CHUNK_W'(chunk);
    do
      @(negedge clock);
    while (!out_free_ready[j]);
    egress_free[j] = 1'b0;
  endtask

  task automatic send_done(input int j, input tlp_item item);
    egress_done[j] = 1'b1;
    done_src_drive[j] = CHANNEL_W'(item.channel);
    done_class_drive[j] = 2'(item.credit_class);
    done_chunks_drive[j] = 5'(item.chunks);
    do
      @(negedge clock);
    while (!done_ready[j]);
    egress_done[j] = 1'b0;
  endtask

  // A link read of a chunk whose TLP is queued and cannot be freed meanwhile
  task automatic extra_read(input int j);
    int queue_egress;
    tlp_item item;
    queue_egress = $urandom_range(NUM_CHANNELS - 1);
    if (posted_queue[queue_egress].size() == 0)
      return;
    item = posted_queue[queue_egress][$urandom_range(posted_queue[queue_egress].size() - 1)];
    if (item.chunks == 0)
      return;
    read_link(j, item.chunk_list[$urandom_range(item.chunks - 1)]);
  endtask

  task automatic egress_run(input int j);
    forever begin
      tlp_item item;
      if (work[j].size() == 0) begin
        @(negedge clock);
        if (extra_reads && $urandom_range(3) == 0)
          extra_read(j);
        continue;
      end
      item = work[j][0];
      gap(2);
      if ($urandom_range(19) != 0) begin
        foreach (item.chunk_list[m]) begin
          read_link(j, item.chunk_list[m]);
          if (extra_reads && $urandom_range(3) == 0)
            extra_read(j);
        end
        while (expected_next[j].size() != 0)
          @(negedge clock);
      end
      foreach (item.chunk_list[m]) begin
        gap(1);
        free_chunk(j, item.chunk_list[m]);
      end
      gap(2);
      send_done(j, item);
      void'(work[j].pop_front());
    end
  endtask

  // Phases
  task automatic default_allotments();
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      hdr_allot_drive[i] = {6'd5, 6'd3, 6'd7};
      chunk_allot_drive[i] = {9'(4 * NUM_BANKS - 2), 9'd4, 9'(4 * NUM_BANKS - 2)};
    end
  endtask

  task automatic clear_reference();
    for (int j = 0; j < NUM_CHANNELS; j++) begin
      posted_queue[j].delete();
      np_queue[j].delete();
      work[j].delete();
      record_pending[j].delete();
      expected_next[j].delete();
      expected_flags[j].delete();
      for (int k = 0; k < CLASSES; k++) begin
        avail_hdr[j][k] = 0;
        avail_chunk[j][k] = 0;
        outstanding_hdr[j][k] = 0;
        outstanding_chunk[j][k] = 0;
        held_hdr[j][k] = 0;
        held_chunk[j][k] = 0;
        grants_since_restart_hdr[j][k] = 0;
        grants_since_restart_chunk[j][k] = 0;
      end
    end
    foreach (owned[c])
      owned[c] = 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    core_in_reset = 1'b1;
    reset_drive = 1'b1;
    idle_ports();
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      channel_flushed[i] = 1'b0;
      flush_low_since[i] = cycle;
    end
    @(negedge clock);
    clear_reference();
    repeat (cycles) begin
      @(negedge clock);
      if (reset_seen && (hdr_grant != '0 || chunk_grant != '0 || pop_valid != '0 || chunk_valid != '0 || lrd_resp_valid != '0))
        fail("output active during core reset");
      if (reset_seen && (tlp_ready != '0 || link_ready != '0 || lrd_ready != '0 || in_free_ready != '0 || out_free_ready != '0 || done_ready != '0))
        fail("ready during core reset");
    end
    clear_reference();
    reset_drive = 1'b0;

    // An access in the first cycle after the reset: every egress asks for a TLP
    for (int j = 0; j < NUM_CHANNELS; j++) begin
      egress_request[j] = 1'b1;
      egress_np_allowed[j] = 1'b1;
    end
    @(negedge clock);
    core_in_reset = 1'b0;
    idle_ports();
    repeat (4)
      @(negedge clock);
    for (int i = 0; i < NUM_CHANNELS; i++)
      channel_flushed[i] = 1'b1;
  endtask

  task automatic expect_allotment_grants(input string when);
    for (int i = 0; i < NUM_CHANNELS; i++)
      for (int k = 0; k < CLASSES; k++)
        if (avail_hdr[i][k] != hdr_allot_of(i, k) || avail_chunk[i][k] != chunk_allot_of(i, k)
            || outstanding_hdr[i][k] != hdr_allot_of(i, k) || outstanding_chunk[i][k] != chunk_allot_of(i, k))
          fail($sformatf("%s: channel %0d class %0d holds %0d/%0d header and %0d/%0d chunk credits, allotment %0d and %0d",
                         when, i, k, avail_hdr[i][k], outstanding_hdr[i][k], avail_chunk[i][k], outstanding_chunk[i][k],
                         hdr_allot_of(i, k), chunk_allot_of(i, k)));
  endtask

  task automatic drain(input int most);
    int waited;
    for (int i = 0; i < NUM_CHANNELS; i++)
      ingress_on[i] = 1'b0;
    for (int j = 0; j < NUM_CHANNELS; j++)
      egress_on[j] = 1'b1;
    waited = 0;
    forever begin
      bit busy;
      @(negedge clock);
      waited++;
      busy = 1'b0;
      for (int j = 0; j < NUM_CHANNELS; j++)
        busy = busy || posted_queue[j].size() != 0 || np_queue[j].size() != 0 || work[j].size() != 0 || ingress_busy[j] != 0;
      if (!busy)
        break;
      if (waited > most) begin
        fail("traffic did not drain");
        break;
      end
    end
    repeat (150)
      @(negedge clock);
  endtask

  // Channel reset in mid-traffic, with that channel's TLPs held stored by stopped egresses
  task automatic channel_reset(input int i, input bit resume_at_restart);
    int expected_hdr[CLASSES];
    int expected_chunk[CLASSES];
    int stored_of_channel;

    for (int j = 0; j < NUM_CHANNELS; j++)
      egress_on[j] = 1'b0;
    repeat (300)
      @(negedge clock);
    ingress_on[i] = 1'b0;
    while (ingress_busy[i] != 0)
      @(negedge clock);
    repeat (10)
      @(negedge clock);
    for (int j = 0; j < NUM_CHANNELS; j++)
      while (work[j].size() != 0)
        @(negedge clock);

    // The channel's reset: its TLP in progress is dropped without return, the partner forgets its
    // credits, and the flush report stays low until the channel is flushed
    begin
      tlp_item item;
      item = new_tlp(i);
      item.chunks = item.credit_class == CLASS_NONPOSTED ? 1 : 3;
      ingress_busy[i] = 1;
      ingress_charge[i] = 1'b1;
      charge_class_drive[i] = 2'(item.credit_class);
      charge_chunks_drive[i] = 5'(item.chunks);
      @(negedge clock);
      ingress_charge[i] = 1'b0;
      for (int m = 0; m < item.chunks; m++) begin
        int chunk;
        take_chunk(i, chunk);
        item.chunk_list.push_back(chunk);
      end
      channel_flushed[i] = 1'b0;
      flush_low_since[i] = cycle + 1;
      repeat (3)
        @(negedge clock);
      foreach (item.chunk_list[m])
        send_free(i, item.chunk_list[m]);
      send_record(i, item, 1'b0, 1'b0);
      ingress_busy[i] = 0;
    end
    repeat (20)
      @(negedge clock);

    stored_of_channel = 0;
    for (int k = 0; k < CLASSES; k++) begin
      avail_hdr[i][k] = 0;
      avail_chunk[i][k] = 0;
      outstanding_hdr[i][k] = held_hdr[i][k];
      outstanding_chunk[i][k] = held_chunk[i][k];
      expected_hdr[k] = hdr_allot_of(i, k) - held_hdr[i][k];
      expected_chunk[k] = chunk_allot_of(i, k) - held_chunk[i][k];
      grants_since_restart_hdr[i][k] = 0;
      grants_since_restart_chunk[i][k] = 0;
      stored_of_channel += held_hdr[i][k];
    end
    if (stored_of_channel == 0)
      fail($sformatf("channel %0d reset test has no stored TLP", i));

    channel_flushed[i] = 1'b1;
    if (resume_at_restart) begin
      for (int j = 0; j < NUM_CHANNELS; j++)
        egress_on[j] = 1'b1;
    end else begin
      repeat (4 * NUM_BANKS + 40)
        @(negedge clock);
      for (int k = 0; k < CLASSES; k++)
        if (grants_since_restart_hdr[i][k] != expected_hdr[k] || grants_since_restart_chunk[i][k] != expected_chunk[k])
          fail($sformatf("channel %0d class %0d after its reset: %0d header and %0d chunk grants, expected %0d and %0d",
                         i, k, grants_since_restart_hdr[i][k], grants_since_restart_chunk[i][k], expected_hdr[k], expected_chunk[k]));
      $display("channel %0d reset with %0d TLPs stored: grants checked against allotment less held", i, stored_of_channel);
    end
    for (int j = 0; j < NUM_CHANNELS; j++)
      egress_on[j] = 1'b1;
    ingress_on[i] = 1'b1;
  endtask

  // Every chunk is offered exactly once when all are taken
  task automatic take_all_chunks();
    bit seen[NUM_CHUNKS];
    int taken;
    int quiet;
    int taken_list[$];
    foreach (seen[c])
      seen[c] = 1'b0;
    taken = 0;
    quiet = 0;
    while (quiet < 20) begin
      @(negedge clock);
      quiet++;
      for (int i = 0; i < NUM_CHANNELS; i++) begin
        ingress_take[i] = 1'b0;
        if (chunk_valid[i] && !chunk_take[i]) begin
          if (seen[chunk_id[i]])
            fail($sformatf("chunk %0d offered twice with nothing freed", chunk_id[i]));
          seen[chunk_id[i]] = 1'b1;
          taken_list.push_back(int'(chunk_id[i]));
          ingress_take[i] = 1'b1;
          taken++;
          quiet = 0;
        end
      end
    end
    if (taken != NUM_CHUNKS)
      fail($sformatf("%0d chunks offered after the traffic, expected all %0d", taken, NUM_CHUNKS));
    else
      $display("all %0d chunks offered once after the traffic", NUM_CHUNKS);
    foreach (taken_list[n])
      send_free(n % NUM_CHANNELS, taken_list[n]);
    repeat (10)
      @(negedge clock);
  endtask

  // Every header entry holds a TLP at once: 128 stores with the egresses stopped. The chunk
  // allotments keep their defaults, which already share out the whole buffer.
  task automatic fill_headers();
    for (int i = 0; i < NUM_CHANNELS; i++)
      hdr_allot_drive[i] = {6'(NUM_HEADERS / 12), 6'(NUM_HEADERS / 12), 6'(NUM_HEADERS / 4 - 2 * (NUM_HEADERS / 12))};
    for (int j = 0; j < NUM_CHANNELS; j++)
      egress_on[j] = 1'b0;
    small_tlps = 1;
    for (int i = 0; i < NUM_CHANNELS; i++)
      ingress_on[i] = 1'b1;
    repeat (5000)
      @(negedge clock);
    for (int i = 0; i < NUM_CHANNELS; i++)
      ingress_on[i] = 1'b0;
    repeat (200)
      @(negedge clock);
    begin
      int queued;
      queued = 0;
      for (int j = 0; j < NUM_CHANNELS; j++)
        queued += posted_queue[j].size() + np_queue[j].size();
      if (queued != NUM_HEADERS)
        fail($sformatf("%0d TLPs stored at once, expected every one of the %0d header entries", queued, NUM_HEADERS));
      else
        $display("all %0d header entries held TLPs at once", NUM_HEADERS);
    end
    small_tlps = 0;
    drain(20000);
    expect_allotment_grants("after the header fill");
    default_allotments();
    repeat (10)
      @(negedge clock);
  endtask

  // Posted TLPs of one channel, each sent on credits that the stand-in holds; an aborted TLP is
  // sent again on the same credits
  task automatic send_posted(input int i, input int sizes[$], ref int left);
    foreach (sizes[n]) begin
      tlp_item item;
      bit aborted;
      item = new_tlp(i);
      item.credit_class = CLASS_POSTED;
      item.chunks = sizes[n];
      while (avail_hdr[i][CLASS_POSTED] < 1 || avail_chunk[i][CLASS_POSTED] < item.chunks)
        @(negedge clock);
      avail_hdr[i][CLASS_POSTED]--;
      avail_chunk[i][CLASS_POSTED] -= item.chunks;
      do begin
        ingress_tlp(i, item, aborted);
        gap(4);
      end while (aborted);
    end
    left--;
  endtask

  // Allotment moved at run time from one channel to the other three. The moved channel holds
  // nearly all chunks when its allotment is lowered, so the raised channels get only the space
  // that no channel holds, and the rest as the moved channel's TLPs leave.
  task automatic allotment_move(input int moved);
    int moved_chunks;
    int raised_chunks;
    int moved_sizes[$];
    int raised_sizes[$];
    int left;
    int waited;
    int chunks;

    moved_chunks = NUM_CHUNKS - 56;
    raised_chunks = (NUM_CHUNKS - 19) / 3;
    for (int n = 0; n < (moved_chunks - 8) / 16; n++)
      moved_sizes.push_back(16);
    for (int rest = raised_chunks; rest > 0; rest -= 16)
      raised_sizes.push_back(rest < 16 ? rest : 16);

    // Allotments set while the channels are in reset
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      ingress_on[i] = 1'b0;
      egress_on[i] = 1'b0;
      hdr_allot_drive[i] = {6'd0, 6'd0, i == moved ? 6'd15 : 6'd5};
      chunk_allot_drive[i] = {9'd0, 9'd0, i == moved ? 9'(moved_chunks) : 9'd18};
    end
    core_reset(6);
    repeat (NUM_CHUNKS + 40)
      @(negedge clock);
    expect_allotment_grants("before the allotment move");

    // The move
    hdr_allot_drive[moved] = {6'd0, 6'd0, 6'd5};
    chunk_allot_drive[moved] = {9'd0, 9'd0, 9'd18};
    repeat (2)
      @(negedge clock);
    for (int i = 0; i < NUM_CHANNELS; i++)
      if (i != moved)
        chunk_allot_drive[i] = {9'd0, 9'd0, 9'(raised_chunks)};
    repeat (100)
      @(negedge clock);
    chunks = 0;
    for (int i = 0; i < NUM_CHANNELS; i++)
      chunks += outstanding_chunk[i][CLASS_POSTED];
    if (chunks != NUM_CHUNKS)
      fail($sformatf("%0d chunk credits outstanding after the move, every one of the %0d expected", chunks, NUM_CHUNKS));

    // Every channel sends on what it holds, with the egresses stopped and then running
    left = NUM_CHANNELS;
    fork
      send_posted(moved, moved_sizes, left);
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        fork
          automatic int i = n;
          if (i != moved)
            send_posted(i, raised_sizes, left);
          else
            left--;
        join_none
      end
    join_none
    repeat (3000)
      @(negedge clock);
    for (int j = 0; j < NUM_CHANNELS; j++)
      egress_on[j] = 1'b1;
    waited = 0;
    while (left > 0 && waited < 20000) begin
      @(negedge clock);
      waited++;
    end
    if (left > 0) begin
      fail($sformatf("%0d channels still sending after the allotment move", left));
      return;
    end
    drain(20000);
    expect_allotment_grants("after the allotment move");
    $display("allotment moved from channel %0d: every TLP sent on granted credits was stored and popped", moved);
    default_allotments();
    repeat (10)
      @(negedge clock);
  endtask

  task automatic traffic(input int cycles, input bit with_extra_reads);
    extra_reads = with_extra_reads;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      ingress_on[i] = 1'b1;
      egress_on[i] = 1'b1;
    end
    repeat (cycles)
      @(negedge clock);
  endtask

  task automatic start_stand_ins();
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      fork
        automatic int i = n;
        begin
          ingress_run(i);
        end
        begin
          egress_requests(i);
        end
        begin
          egress_run(i);
        end
      join_none
    end
  endtask

  task automatic report();
    $display("stored %0d, dropped %0d (%0d aborted and sent again), popped %0d (%0d non-posted, %0d posted past a stalled non-posted)",
             stored_count, dropped_count, aborted_count, popped_count, np_popped_count, np_passed_count);
    $display("link reads %0d, reads held for a write to their row %0d", link_reads_count, collision_count);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    errors = 0;
    cycle = 0;
    serial_count = 0;
    order_count = 0;
    small_tlps = 0;
    extra_reads = 1'b0;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      ingress_on[i] = 1'b0;
      egress_on[i] = 1'b0;
      ingress_busy[i] = 0;
      link_chunk_drive[i] = '0;
      link_next_drive[i] = '0;
      link_poison_drive[i] = 1'b0;
      link_last_drive[i] = 1'b0;
      in_free_chunk_drive[i] = '0;
      tlp_store_drive[i] = 1'b0;
      tlp_return_drive[i] = 1'b0;
      tlp_class_drive[i] = '0;
      tlp_chunks_drive[i] = '0;
      tlp_dest_drive[i] = '0;
      tlp_header_drive[i] = '0;
      tlp_meta_drive[i] = '0;
      charge_class_drive[i] = '0;
      charge_chunks_drive[i] = '0;
      lrd_chunk_drive[i] = '0;
      out_free_chunk_drive[i] = '0;
      done_src_drive[i] = '0;
      done_class_drive[i] = '0;
      done_chunks_drive[i] = '0;
    end
    foreach (link_model[c])
      link_model[c] = 16'hxxxx;
    default_allotments();
    reset_drive = 1'b1;
    core_reset(8);
    repeat (4 * NUM_BANKS + 20)
      @(negedge clock);
    expect_allotment_grants("after the first reset");
    start_stand_ins();

    traffic(12000, 1'b1);
    drain(20000);
    expect_allotment_grants("after the first traffic");
    report();

    traffic(2000, 1'b1);
    channel_reset(1, 1'b0);
    traffic(2000, 1'b1);
    channel_reset(2, 1'b1);
    traffic(2000, 1'b0);
    drain(20000);
    expect_allotment_grants("after the channel resets");

    traffic(2500, 1'b1);
    disable fork;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      ingress_on[i] = 1'b0;
      egress_on[i] = 1'b0;
      ingress_busy[i] = 0;
    end
    core_reset(6);
    start_stand_ins();
    repeat (4 * NUM_BANKS + 20)
      @(negedge clock);
    expect_allotment_grants("after the core reset in mid-traffic");
    take_all_chunks();
    traffic(3000, 1'b1);
    drain(20000);
    expect_allotment_grants("after traffic following the core reset");

    fill_headers();
    take_all_chunks();
    allotment_move($urandom_range(NUM_CHANNELS - 1));
    report();

    if (np_popped_count == 0 || np_passed_count == 0)
      fail("no non-posted TLP was popped, or none was passed while stalled");
    if (collision_count == 0)
      fail("no link read met a write to its row");
    if (aborted_count == 0 || dropped_count == aborted_count)
      fail("drops with and without return were not both seen");

    if (errors == 0 && popped_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
