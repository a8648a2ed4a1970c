// Bank unit test: all NUM_BANKS banks under random traffic from four writers and four readers
module pbuf_bank_tb;
  import pbuf_pkg::*;

  localparam int SLOTS = 2 * NUM_CHANNELS;
  localparam int ROWS_USED = 24;
  localparam int CYCLES = 20000;
  localparam int TAIL = 19900;
  localparam int DIRECTED_BANK = 5;

  logic clock;
  logic reset;
  logic scan_enable;

  logic [NUM_CHANNELS-1:0] wr_valid;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] wr_bank_select;
  logic [NUM_CHANNELS-1:0][ROW_W-1:0] wr_row;
  logic [NUM_CHANNELS-1:0][DATA_W-1:0] wr_data;
  logic [NUM_CHANNELS-1:0][CHECK_W-1:0] wr_check;
  logic [NUM_CHANNELS-1:0] wr_urgent;
  logic [NUM_CHANNELS-1:0] rd_valid;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] rd_bank_select;
  logic [NUM_CHANNELS-1:0][ROW_W-1:0] rd_row;

  logic [NUM_BANKS-1:0][NUM_CHANNELS-1:0] wr_done;
  logic [NUM_BANKS-1:0][NUM_CHANNELS-1:0] rd_done;
  logic [NUM_BANKS-1:0] out_valid;
  logic [NUM_BANKS-1:0][CHANNEL_W-1:0] out_egress;
  logic [NUM_BANKS-1:0][DATA_W-1:0] out_data;
  logic [NUM_BANKS-1:0][CHECK_W-1:0] out_check;
  logic [NUM_BANKS-1:0][CHECK_W-1:0] out_data_check;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    pbuf_bank #(
      .BANK_INDEX (b)
    ) u_bank (
      .clock          (clock),
      .reset          (reset),
      .scan_enable    (scan_enable),
      .wr_valid       (wr_valid),
      .wr_bank_select (wr_bank_select),
      .wr_row         (wr_row),
      .wr_data        (wr_data),
      .wr_check       (wr_check),
      .wr_urgent      (wr_urgent),
      .wr_done        (wr_done[b]),
      .rd_valid       (rd_valid),
      .rd_bank_select (rd_bank_select),
      .rd_row         (rd_row),
      .rd_done        (rd_done[b]),
      .out_valid      (out_valid[b]),
      .out_egress     (out_egress[b]),
      .out_data       (out_data[b]),
      .out_check      (out_check[b])
    );

    // Check bits of the beat as read, which the syndrome holds against those stored. out_data
    // is compared on its own, so a wrong beat cannot pass through here.
    pbuf_secded_encode u_encode (
      .data  (out_data[b]),
      .check (out_data_check[b])
    );
  end

  // Reference memory
  logic [DATA_W-1:0] memory_data [NUM_BANKS][BANK_ROWS];
  logic [CHECK_W-1:0] memory_check [NUM_BANKS][BANK_ROWS];
  bit memory_known [NUM_BANKS][BANK_ROWS];

  // Slot model: valid and urgent as the bank saw them in the previous cycle, and the loads at
  // that cycle's end
  bit [SLOTS-1:0] slot_valid [NUM_BANKS];
  bit [SLOTS-1:0] slot_load [NUM_BANKS];
  bit [NUM_CHANNELS-1:0] slot_urgent [NUM_BANKS];
  logic [ROW_W-1:0] slot_row [NUM_BANKS][SLOTS];
  logic [DATA_W-1:0] slot_data [NUM_BANKS][NUM_CHANNELS];
  logic [CHECK_W-1:0] slot_check [NUM_BANKS][NUM_CHANNELS];
  int slot_since [NUM_BANKS][SLOTS];
  int last_grant [NUM_BANKS];
  int waits [NUM_BANKS][SLOTS];
  bit waited_on_urgent [NUM_BANKS][SLOTS];
  bit [NUM_CHANNELS-1:0] urgent_before;

  // Expected read beats, by cycle modulo 4
  bit expect_valid [NUM_BANKS][4];
  int expect_egress [NUM_BANKS][4];
  bit expect_known [NUM_BANKS][4];
  logic [DATA_W-1:0] expect_data [NUM_BANKS][4];
  logic [CHECK_W-1:0] expect_check [NUM_BANKS][4];
  int expect_since [NUM_BANKS][4];

  // Requesters
  bit [NUM_BANKS-1:0] outstanding [SLOTS];
  int done_bank [SLOTS];
  real load_chance;
  bit [NUM_BANKS-1:0] allowed_banks;
  bit urgent_traffic;
  bit [SLOTS-1:0] directed_requesters;
  bit quiet_reset;
  int directed_bank;

  // Results
  int failures;
  int cycle;
  int grants;
  int writes;
  int reads;
  int reads_compared;
  int urgent_grants;
  int worst_wait;
  int reload_after_done;
  int latency_low;
  int latency_high;
  int gated_edges [NUM_BANKS];
  int idle_edges;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [DATA_W-1:0] random_beat();
    logic [DATA_W-1:0] beat;
    for (int k = 0; k < DATA_W / 32; k++)
      beat[32 * k +: 32] = $urandom;
    return beat;
  endfunction

  function automatic bit chance(input real probability);
    return real'($urandom_range(999999)) < probability * 1.0e6;
  endfunction

  // Rotating priority over the candidates, starting after the last grant
  function automatic int expected_grant(input bit [SLOTS-1:0] candidates, input int last);
    int k;
    for (int step = 1; step <= SLOTS; step++) begin
      k = (last + step) % SLOTS;
      if (candidates[k])
        return k;
    end
    return -1;
  endfunction

  // Grant of the previous cycle, seen now as a done pulse
  task automatic check_grant(input int b, input bit [SLOTS-1:0] done);
    bit [SLOTS-1:0] urgent_writers;
    bit [SLOTS-1:0] candidates;
    int granted;
    int expected;

    urgent_writers = '0;
    urgent_writers[NUM_CHANNELS-1:0] = slot_valid[b][NUM_CHANNELS-1:0] & slot_urgent[b];
    candidates = |urgent_writers ? urgent_writers : slot_valid[b];
    expected = expected_grant(candidates, last_grant[b]);

    if ($isunknown({wr_done[b], rd_done[b]}))
      fail($sformatf("bank %0d done is unknown", b));
    if ($countones(done) > 1)
      fail($sformatf("bank %0d granted %b at once", b, done));
    if (done == '0) begin
      if (slot_valid[b] != '0)
        fail($sformatf("bank %0d granted nothing with slots %b valid", b, slot_valid[b]));
      return;
    end

    granted = $clog2(done);
    grants++;
    if (!slot_valid[b][granted])
      fail($sformatf("bank %0d granted slot %0d, which was not valid", b, granted));
    if (|urgent_writers && !urgent_writers[granted])
      fail($sformatf("bank %0d granted slot %0d with urgent writers %b waiting", b, granted,
                     urgent_writers));
    if (granted != expected)
      fail($sformatf("bank %0d granted slot %0d, rotating priority gives %0d", b, granted, expected));
    if (|urgent_writers)
      urgent_grants++;
    last_grant[b] = granted;

    // Waiting time of the others
    for (int k = 0; k < SLOTS; k++) begin
      if (!slot_valid[b][k])
        continue;
      if (|urgent_writers)
        waited_on_urgent[b][k] = 1'b1;
      if (k != granted) begin
        waits[b][k]++;
      end else begin
        if (!waited_on_urgent[b][k]) begin
          if (waits[b][k] > SLOTS - 1)
            fail($sformatf("bank %0d slot %0d waited for %0d other grants", b, k, waits[b][k]));
          if (waits[b][k] > worst_wait)
            worst_wait = waits[b][k];
        end
        waits[b][k] = 0;
        waited_on_urgent[b][k] = 1'b0;
      end
    end

    // Effect of the access
    if (granted < NUM_CHANNELS) begin
      writes++;
      memory_data[b][slot_row[b][granted]] = slot_data[b][granted];
      memory_check[b][slot_row[b][granted]] = slot_check[b][granted];
      memory_known[b][slot_row[b][granted]] = 1'b1;
    end else begin
      reads++;
      expect_valid[b][(cycle + 2) % 4] = 1'b1;
      expect_egress[b][(cycle + 2) % 4] = granted - NUM_CHANNELS;
      expect_known[b][(cycle + 2) % 4] = memory_known[b][slot_row[b][granted]];
      expect_data[b][(cycle + 2) % 4] = memory_data[b][slot_row[b][granted]];
      expect_check[b][(cycle + 2) % 4] = memory_check[b][slot_row[b][granted]];
      expect_since[b][(cycle + 2) % 4] = slot_since[b][granted];
    end
  endtask

  // Read beat of this cycle
  task automatic check_output(input int b);
    int index;
    int latency;
    index = cycle % 4;
    if ($isunknown(out_valid[b]))
      fail($sformatf("bank %0d out_valid is unknown", b));
    if (out_valid[b] !== expect_valid[b][index]) begin
      fail($sformatf("bank %0d out_valid %b, expected %b", b, out_valid[b], expect_valid[b][index]));
    end else if (expect_valid[b][index]) begin
      if (out_egress[b] !== CHANNEL_W'(expect_egress[b][index]))
        fail($sformatf("bank %0d read beat for egress %0d, expected %0d", b, out_egress[b],
                       expect_egress[b][index]));
      if (expect_known[b][index]) begin
        reads_compared++;
        if (out_data[b] !== expect_data[b][index]
            || out_check[b] !== (out_data_check[b] ^ expect_check[b][index]))
          fail($sformatf("bank %0d read data %h/%h, expected %h/%h", b, out_data[b][63:0],
                         out_check[b], expect_data[b][index][63:0],
                         out_data_check[b] ^ expect_check[b][index]));
      end
      latency = cycle - expect_since[b][index];
      if (latency < latency_low)
        latency_low = latency;
      if (latency > latency_high)
        latency_high = latency;
    end
    expect_valid[b][index] = 1'b0;
  endtask

  // Model state at the end of a cycle in which reset was asserted
  task automatic clear_model();
    for (int b = 0; b < NUM_BANKS; b++) begin
      slot_valid[b] = '0;
      slot_load[b] = '0;
      last_grant[b] = SLOTS - 1;
      for (int k = 0; k < SLOTS; k++) begin
        waits[b][k] = 0;
        waited_on_urgent[b][k] = 1'b0;
      end
      for (int index = 0; index < 4; index++)
        if (index != cycle % 4)
          expect_valid[b][index] = 1'b0;
    end
    for (int r = 0; r < SLOTS; r++) begin
      outstanding[r] = '0;
      done_bank[r] = -1;
    end
  endtask

  // One requester's bus for the next cycle
  task automatic drive_request(input int r, input bit in_reset, input bit force_request);
    bit present;
    int bank;
    bit [NUM_BANKS-1:0] free_banks;
    logic [NUM_BANKS-1:0] select;
    logic [ROW_W-1:0] row;

    free_banks = (force_request ? '1 : allowed_banks) & ~outstanding[r];
    if (directed_requesters != '0) begin
      present = directed_requesters[r] && !in_reset && !outstanding[r][directed_bank];
      free_banks = '0;
      free_banks[directed_bank] = 1'b1;
    end else if (in_reset) begin
      present = quiet_reset ? 1'b0 : chance(0.5);
    end else begin
      present = (free_banks != '0) && (force_request || chance(load_chance));
    end
    select = NUM_BANKS'($urandom);
    row = ROW_W'($urandom);
    if (present && !in_reset) begin
      if (done_bank[r] >= 0 && free_banks[done_bank[r]] && chance(0.5)) begin
        bank = done_bank[r];
        reload_after_done++;
      end else begin
        do
          bank = $urandom_range(NUM_BANKS - 1);
        while (!free_banks[bank]);
      end
      select = '0;
      select[bank] = 1'b1;
      row = ROW_W'($urandom_range(ROWS_USED - 1));
      outstanding[r][bank] = 1'b1;
    end

    if (r < NUM_CHANNELS) begin
      wr_valid[r] = present;
      wr_bank_select[r] = select;
      wr_row[r] = row;
      wr_data[r] = random_beat();
      wr_check[r] = CHECK_W'($urandom);
    end else begin
      rd_valid[r - NUM_CHANNELS] = present;
      rd_bank_select[r - NUM_CHANNELS] = select;
      rd_row[r - NUM_CHANNELS] = row;
    end
  endtask

  // Loads at the end of this cycle, from the buses as driven now
  task automatic record_loads();
    int b;
    for (int r = 0; r < SLOTS; r++) begin
      bit valid;
      logic [NUM_BANKS-1:0] select;
      valid = r < NUM_CHANNELS ? wr_valid[r] : rd_valid[r - NUM_CHANNELS];
      select = r < NUM_CHANNELS ? wr_bank_select[r] : rd_bank_select[r - NUM_CHANNELS];
      if (!valid || reset)
        continue;
      b = $clog2(select);
      if (slot_valid[b][r])
        fail($sformatf("bench loads slot %0d of bank %0d while it is valid", r, b));
      slot_load[b][r] = 1'b1;
      slot_since[b][r] = cycle;
      if (r < NUM_CHANNELS) begin
        slot_row[b][r] = wr_row[r];
        slot_data[b][r] = wr_data[r];
        slot_check[b][r] = wr_check[r];
      end else begin
        slot_row[b][r] = rd_row[r - NUM_CHANNELS];
      end
    end
  endtask

  // Traffic of each part of the run, for the cycle after this one
  task automatic set_phase(input int at);
    scan_enable = 1'b0;
    urgent_traffic = 1'b0;
    allowed_banks = '1;
    load_chance = 0.6;
    directed_requesters = '0;
    quiet_reset = at >= TAIL;
    if (at >= 4000 && at < 8000) begin
      allowed_banks = NUM_BANKS'(3);
      load_chance = 0.9;
    end else if (at >= 8000 && at < 13000) begin
      allowed_banks = NUM_BANKS'(6);
      load_chance = 0.8;
      urgent_traffic = 1'b1;
    end else if (at >= 13000 && at < 15000) begin
      load_chance = 0.03;
    end else if (at >= 15000 && at < 17000) begin
      scan_enable = 1'b1;
      urgent_traffic = 1'b1;
    end else if (at >= TAIL) begin
      load_chance = 0.0;
    end

    // A reset while the bank is idle must still restart its rotation at slot 0
    if (at == TAIL + 1) begin
      directed_requesters = SLOTS'(4);
    end else if (at == TAIL + 21) begin
      directed_requesters = '1;
    end
  endtask

  // Reset at the start, twice in mid-traffic with requests on the buses, and once while idle
  function automatic bit reset_in(input int at);
    return at < 4 || (at >= 6000 && at < 6003) || at == 11000 || (at >= TAIL + 18 && at < TAIL + 21);
  endfunction

  always #5 clock = !clock;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_edges
    always @(posedge gen_bank[b].u_bank.gated_clock) begin
      gated_edges[b]++;
      if (cycle >= TAIL + 60)
        idle_edges++;
    end
  end

  initial begin
    bit [SLOTS-1:0] done;
    bit first_after_reset;

    clock = 1'b0;
    reset = 1'b1;
    scan_enable = 1'b0;
    wr_valid = '0;
    rd_valid = '0;
    wr_urgent = '0;
    wr_bank_select = '0;
    rd_bank_select = '0;
    wr_row = '0;
    rd_row = '0;
    wr_data = '0;
    wr_check = '0;
    urgent_before = '0;
    failures = 0;
    grants = 0;
    writes = 0;
    reads = 0;
    reads_compared = 0;
    urgent_grants = 0;
    worst_wait = 0;
    reload_after_done = 0;
    latency_low = 1000;
    latency_high = 0;
    idle_edges = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      gated_edges[b] = 0;
      for (int row = 0; row < BANK_ROWS; row++)
        memory_known[b][row] = 1'b0;
    end
    cycle = 0;
    directed_bank = DIRECTED_BANK;
    clear_model();

    // Outputs are sampled at the falling edge and requests driven just after the rising edge, so
    // that no simulator can order them against the registers of the banks.
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);

      // Grants and read beats seen in this cycle
      for (int b = 0; b < NUM_BANKS; b++) begin
        done = {rd_done[b], wr_done[b]};
        if (cycle >= 2) begin
          check_grant(b, done);
          check_output(b);
        end
        slot_valid[b] = (slot_valid[b] & ~done) | slot_load[b];
        slot_load[b] = '0;
        slot_urgent[b] = urgent_before;
        for (int r = 0; r < SLOTS; r++)
          if (done[r]) begin
            outstanding[r][b] = 1'b0;
            done_bank[r] = b;
          end
      end
      urgent_before = wr_urgent;
      record_loads();

      if (reset)
        clear_model();
      first_after_reset = reset && !reset_in(cycle + 1);

      // Next cycle
      @(posedge clock);
      #1;
      reset = reset_in(cycle + 1);
      set_phase(cycle + 1);
      if (urgent_traffic && cycle % 16 == 0)
        wr_urgent = NUM_CHANNELS'($urandom);
      else if (!urgent_traffic)
        wr_urgent = '0;
      for (int r = 0; r < SLOTS; r++) begin
        drive_request(r, reset_in(cycle + 1), first_after_reset);
        done_bank[r] = -1;
      end
    end

    $display("pbuf_bank_tb: %0d grants (%0d writes, %0d reads, %0d compared), %0d under urgency",
             grants, writes, reads, reads_compared, urgent_grants);
    $display("pbuf_bank_tb: longest wait %0d grants of others, read latency %0d to %0d cycles",
             worst_wait, latency_low, latency_high);
    $display("pbuf_bank_tb: %0d slots loaded again in the cycle after their done pulse",
             reload_after_done);
    for (int b = 0; b < NUM_BANKS; b++)
      $display("pbuf_bank_tb: bank %0d gated clock ran %0d of %0d cycles", b, gated_edges[b], CYCLES);

    if (worst_wait != SLOTS - 1)
      fail($sformatf("longest wait %0d, contention never reached %0d", worst_wait, SLOTS - 1));
    if (latency_low != 4)
      fail($sformatf("shortest read from bus to beat took %0d cycles, expected 4", latency_low));
    if (reads_compared < 1000 || urgent_grants < 1000 || reload_after_done < 1000)
      fail("too little traffic");
    if (idle_edges != 0)
      fail($sformatf("gated clocks ran %0d times while every bank was idle", idle_edges));

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("pbuf_bank_tb: %0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
