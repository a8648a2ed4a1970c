module pbuf_csr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pbuf_pkg::*;

  localparam realtime CORE_HALF_PERIOD = 0.333;
  localparam realtime DRIVE_DELAY = 0.05;
  localparam int WATCHDOG_CORE_CYCLES = 600000;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDRESS_MPS = 12'h010;
  localparam logic [11:0] ADDRESS_HDR_ALLOT = 12'h020;
  localparam logic [11:0] ADDRESS_CHUNK_ALLOT = 12'h030;
  localparam logic [11:0] ADDRESS_ECC_INJECT = 12'h040;

  // Clocks, phase and resets
  // cfg_clock is divided from core_clock by a flop, as in the block, so at a common edge it rises
  // after the core flops have changed. Only signals that hold still at cfg_clock edges may cross
  // from the core flops to the cfg flops. At power-up cfg_reset is unknown until the reset
  // synchronizer has seen two cfg_clock edges, while its early reset follows the pin at once.
  logic core_clock = 1'b0;
  logic cfg_clock = 1'b0;
  logic core_phase = 1'b0;
  logic core_reset = 1'b1;
  logic cfg_reset = 1'bx;
  logic cfg_early_reset = 1'b1;

  always #(CORE_HALF_PERIOD) core_clock = ~core_clock;

  always @(posedge core_clock) begin
    core_phase <= ~core_phase;
    cfg_clock <= core_phase;
  end

  // Device under test
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0] s_axil_awprot = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0] s_axil_arprot = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;

  logic [NUM_CHANNELS-1:0][2:0] mps;
  logic [NUM_CHANNELS-1:0][2:0][5:0] hdr_allot;
  logic [NUM_CHANNELS-1:0][2:0][8:0] chunk_allot;
  logic [3:0] ecc_inject;
  logic inject_taken;
  logic [NUM_CHANNELS-1:0][5:0] in_event;
  logic [NUM_CHANNELS-1:0][4:0] out_event;
  logic [NUM_CHANNELS-1:0] halted = '0;
  logic [NUM_CHANNELS-1:0] accepting = '0;

  pbuf_csr dut (
    .cfg_clock(cfg_clock),
    .cfg_reset(cfg_reset),
    .cfg_early_reset(cfg_early_reset),
    .core_clock(core_clock),
    .core_reset(core_reset),
    .core_phase(core_phase),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .mps(mps),
    .hdr_allot(hdr_allot),
    .chunk_allot(chunk_allot),
    .ecc_inject(ecc_inject),
    .inject_taken(inject_taken),
    .in_event(in_event),
    .out_event(out_event),
    .halted(halted),
    .accepting(accepting)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // Stimulus of the core side
  int unsigned event_percent = 0;
  int unsigned take_percent = 0;
  int unsigned status_percent = 0;

  function automatic logic chance(input int unsigned percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  logic [NUM_CHANNELS-1:0][5:0] random_in_event = '0;
  logic [NUM_CHANNELS-1:0][4:0] random_out_event = '0;
  logic [NUM_CHANNELS-1:0][5:0] directed_in_event = '0;

  logic random_take = 1'b0;
  logic directed_take = 1'b0;

  assign in_event = random_in_event | directed_in_event;
  assign inject_taken = random_take | directed_take;
  assign out_event = random_out_event;

  always @(posedge core_clock) begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      for (int n = 0; n < 6; n++)
        random_in_event[i][n] <= chance(event_percent);
      for (int n = 0; n < 5; n++)
        random_out_event[i][n] <= chance(event_percent);
    end

    random_take <= chance(take_percent);

    if (chance(status_percent)) begin
      halted <= NUM_CHANNELS'($urandom);
      accepting <= NUM_CHANNELS'($urandom);
    end
  end

  // Reference model
  // It takes the inputs and the pin handshakes as sampled at each core edge and keeps what every
  // register, counter and output must hold after that edge.
  int unsigned model_in_count [NUM_CHANNELS][6];
  int unsigned model_out_count [NUM_CHANNELS][5];
  logic [15:0] model_irq_status = '0;
  logic [15:0] model_irq_event_last = '0;
  logic [15:0] model_irq_enable = '0;
  logic model_irq = 1'b0;
  logic model_irq_request = 1'b0;
  logic [31:0] read_snapshot;
  logic [2:0] model_mps [NUM_CHANNELS];
  logic [5:0] model_hdr_allot [NUM_CHANNELS][3];
  logic [8:0] model_chunk_allot [NUM_CHANNELS][3];
  logic [3:0] model_ecc_inject = '0;
  logic model_inject_seen = 1'b0;
  logic model_inject_passed = 1'b0;
  logic [8:0] model_status = '0;

  logic address_taken = 1'b0;
  logic data_taken = 1'b0;
  logic [11:0] taken_address;
  logic [31:0] taken_data;
  int writes_open = 0;
  int reads_open = 0;
  logic [31:0] expected_reads [$];

  logic last_bvalid = 1'b0;
  logic last_bready = 1'b0;
  logic [1:0] last_bresp;
  logic last_rvalid = 1'b0;
  logic last_rready = 1'b0;
  logic [31:0] last_rdata;

  bit started = 1'b0;
  int cover_clear_drops_edge_event = 0;
  int cover_clear_counts_next_event = 0;
  int cover_w1c_cleared = 0;
  int cover_w1c_kept_by_event = 0;
  int cover_inject_write_collision = 0;
  int cover_inject_taken_late = 0;
  int cover_read_write_same_cycle = 0;
  int cover_saturated = 0;
  logic [NUM_CHANNELS-1:0][5:0] clear_watch_in = '0;
  logic [NUM_CHANNELS-1:0][4:0] clear_watch_out = '0;

  initial begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      model_mps[i] = 3'd2;
      model_hdr_allot[i] = '{6'd7, 6'd3, 6'd5};
      model_chunk_allot[i] = '{9'(4 * NUM_BANKS - 2), 9'd4, 9'(4 * NUM_BANKS - 2)};
      for (int n = 0; n < 6; n++)
        model_in_count[i][n] = 0;
      for (int n = 0; n < 5; n++)
        model_out_count[i][n] = 0;
    end
  end

  function automatic logic [31:0] model_read(input logic [11:0] address);
    int i;
    int n;
    i = int'(address[6:5]);
    n = int'(address[4:2]);
    case (address[11:2])
      ADDRESS_ID[11:2]: return {16'h5042, 8'd1, 8'(NUM_BANKS)};
      ADDRESS_STATUS[11:2]: return {23'b0, model_status};
      ADDRESS_IRQ_STATUS[11:2]: return {16'b0, model_irq_status};
      ADDRESS_IRQ_ENABLE[11:2]: return {16'b0, model_irq_enable};
      ADDRESS_ECC_INJECT[11:2]: return {28'b0, model_ecc_inject};
      default: ;
    endcase
    if (address[11:4] == ADDRESS_MPS[11:4])
      return {29'b0, model_mps[address[3:2]]};
    if (address[11:4] == ADDRESS_HDR_ALLOT[11:4])
      return {10'b0, model_hdr_allot[address[3:2]][2], 2'b0, model_hdr_allot[address[3:2]][1], 2'b0, model_hdr_allot[address[3:2]][0]};
    if (address[11:4] == ADDRESS_CHUNK_ALLOT[11:4])
      return {3'b0, model_chunk_allot[address[3:2]][2], 1'b0, model_chunk_allot[address[3:2]][1], 1'b0, model_chunk_allot[address[3:2]][0]};
    if (address[11:7] == 5'b0001_0 && n < 6)
      return {16'b0, 16'(model_in_count[i][n])};
    if (address[11:7] == 5'b0010_0 && n < 5)
      return {16'b0, 16'(model_out_count[i][n])};
    return '0;
  endfunction

  function automatic logic [15:0] irq_events_now();
    logic [15:0] events;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      events[i] = in_event[i][5];
      events[4 + i] = out_event[i][3];
      events[8 + i] = out_event[i][4];
      events[12 + i] = in_event[i][4];
    end
    return events;
  endfunction

  function automatic int unsigned saturating_step(input int unsigned count, input logic pulse);
    if (pulse && count < 16'hFFFF)
      return count + 1;
    return count;
  endfunction

  always @(posedge core_clock) begin
    logic cfg_edge;
    logic write_now;
    logic [15:0] events;
    logic [15:0] w1c_mask;
    logic [3:0] ecc_expected;
    logic clear_hit;
    logic irq_next;

    cfg_edge = core_phase;
    write_now = 1'b0;
    irq_next = cfg_reset ? 1'b0 : model_irq_request;

    // Read data and the interrupt request are taken on the core edge between two cfg edges
    if (!cfg_edge) begin
      if (s_axil_arvalid && s_axil_arready)
        read_snapshot = model_read(s_axil_araddr);
      model_irq_request = cfg_reset ? 1'b0 : |(model_irq_status & model_irq_enable);
    end else if (cfg_reset) begin
      model_irq_request = 1'b0;
    end

    // Outputs held during the cycle that ends here
    // Checks start after the first cfg edge in reset, which gives the registers their values.
    if (started) begin
      ecc_expected = {model_ecc_inject[3:2], model_ecc_inject[1:0] & ~{2{model_inject_seen || model_inject_passed}}};
      checks++;
      if (ecc_inject !== ecc_expected)
        fail($sformatf("ecc_inject %h, expected %h", ecc_inject, ecc_expected));
      for (int i = 0; i < NUM_CHANNELS; i++) begin
        if (mps[i] !== model_mps[i])
          fail($sformatf("mps[%0d] %h, expected %h", i, mps[i], model_mps[i]));
        for (int k = 0; k < 3; k++) begin
          if (hdr_allot[i][k] !== model_hdr_allot[i][k])
            fail($sformatf("hdr_allot[%0d][%0d] %0d, expected %0d", i, k, hdr_allot[i][k], model_hdr_allot[i][k]));
          if (chunk_allot[i][k] !== model_chunk_allot[i][k])
            fail($sformatf("chunk_allot[%0d][%0d] %0d, expected %0d", i, k, chunk_allot[i][k], model_chunk_allot[i][k]));
        end
      end
      if (cfg_edge && irq !== (model_irq && !cfg_reset && !cfg_early_reset))
        fail($sformatf("irq %b, expected %b", irq, model_irq && !cfg_reset && !cfg_early_reset));
    end

    if (cfg_reset && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid || irq))
      fail("AXI4-Lite ready or valid or irq high during cfg reset");

    // Also at power-up, before any flop of the slave is known
    if (cfg_early_reset && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq} !== '0)
      fail("AXI4-Lite ready or valid or irq not 0 during the early reset");

    if (cfg_edge) begin
      // Slave protocol
      if (!cfg_reset && !cfg_early_reset) begin
        if (last_bvalid && !last_bready && (!s_axil_bvalid || s_axil_bresp !== last_bresp))
          fail("write response dropped or changed before bready");
        if (last_rvalid && !last_rready && (!s_axil_rvalid || s_axil_rdata !== last_rdata))
          fail("read response dropped or changed before rready");
        if (s_axil_bvalid && s_axil_bresp !== 2'b00)
          fail("bresp not OKAY");
        if (s_axil_rvalid && s_axil_rresp !== 2'b00)
          fail("rresp not OKAY");
        if (s_axil_bvalid && writes_open == 0)
          fail("bvalid without a write");
        if (s_axil_rvalid && reads_open == 0)
          fail("rvalid without a read");
      end

      // Responses
      if (s_axil_bvalid && s_axil_bready)
        writes_open--;
      if (s_axil_rvalid && s_axil_rready) begin
        reads_open--;
        checks++;
        if (expected_reads.size() == 0)
          fail("read data without an expected value");
        else if (s_axil_rdata !== expected_reads[0])
          fail($sformatf("read data %h, expected %h", s_axil_rdata, expected_reads[0]));
        if (expected_reads.size() != 0)
          void'(expected_reads.pop_front());
      end

      // Requests taken at this edge
      if (s_axil_arvalid && s_axil_arready) begin
        expected_reads.push_back(read_snapshot);
        reads_open++;
        if (s_axil_awvalid && s_axil_wvalid && !s_axil_awready)
          fail("read taken ahead of an offered write");
      end

      if (s_axil_awvalid && s_axil_awready) begin
        address_taken = 1'b1;
        taken_address = s_axil_awaddr;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_taken = 1'b1;
        taken_data = s_axil_wdata;
      end
      if (address_taken && data_taken) begin
        write_now = 1'b1;
        address_taken = 1'b0;
        data_taken = 1'b0;
        writes_open++;
      end

      // A cfg reset abandons every open access
      if (cfg_reset) begin
        address_taken = 1'b0;
        data_taken = 1'b0;
        writes_open = 0;
        reads_open = 0;
        expected_reads.delete();
      end

      last_bvalid = s_axil_bvalid;
      last_bready = s_axil_bready;
      last_bresp = s_axil_bresp;
      last_rvalid = s_axil_rvalid;
      last_rready = s_axil_rready;
      last_rdata = s_axil_rdata;
    end

    // Counters
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      for (int n = 0; n < 6; n++) begin
        clear_hit = write_now && taken_address[11:7] == 5'b0001_0 && int'(taken_address[6:2]) == 8 * i + n;
        if (clear_watch_in[i][n] && in_event[i][n])
          cover_clear_counts_next_event++;
        clear_watch_in[i][n] = clear_hit;
        if (clear_hit && in_event[i][n])
          cover_clear_drops_edge_event++;
        if (core_reset || clear_hit)
          model_in_count[i][n] = 0;
        else
          model_in_count[i][n] = saturating_step(model_in_count[i][n], in_event[i][n]);
      end
      for (int n = 0; n < 5; n++) begin
        clear_hit = write_now && taken_address[11:7] == 5'b0010_0 && int'(taken_address[6:2]) == 8 * i + n;
        if (clear_watch_out[i][n] && out_event[i][n])
          cover_clear_counts_next_event++;
        clear_watch_out[i][n] = clear_hit;
        if (clear_hit && out_event[i][n])
          cover_clear_drops_edge_event++;
        if (core_reset || clear_hit)
          model_out_count[i][n] = 0;
        else
          model_out_count[i][n] = saturating_step(model_out_count[i][n], out_event[i][n]);
      end
    end

    // Interrupt status
    events = irq_events_now();
    w1c_mask = (write_now && taken_address[11:2] == ADDRESS_IRQ_STATUS[11:2]) ? taken_data[15:0] : '0;
    cover_w1c_cleared += $countones(w1c_mask & model_irq_status & ~events & ~model_irq_event_last);
    cover_w1c_kept_by_event += $countones(w1c_mask & (events | model_irq_event_last));
    if (cfg_reset)
      model_irq_status = '0;
    else
      model_irq_status = (model_irq_status & ~(w1c_mask & ~model_irq_event_last)) | events;
    model_irq_event_last = events;

    model_status = core_reset ? 9'b0 : {1'b1, accepting, halted};

    // Configuration registers
    if (cfg_edge) begin
      if (cfg_reset) begin
        model_irq_enable = '0;
        model_ecc_inject = '0;
        for (int i = 0; i < NUM_CHANNELS; i++) begin
          model_mps[i] = 3'd2;
          model_hdr_allot[i] = '{6'd7, 6'd3, 6'd5};
          model_chunk_allot[i] = '{9'(4 * NUM_BANKS - 2), 9'd4, 9'(4 * NUM_BANKS - 2)};
        end
      end else if (write_now) begin
        if (taken_address[11:2] == ADDRESS_IRQ_ENABLE[11:2])
          model_irq_enable = taken_data[15:0];
        if (taken_address[11:4] == ADDRESS_MPS[11:4])
          model_mps[taken_address[3:2]] = taken_data[2:0];
        if (taken_address[11:4] == ADDRESS_HDR_ALLOT[11:4])
          model_hdr_allot[taken_address[3:2]] = '{taken_data[5:0], taken_data[13:8], taken_data[21:16]};
        if (taken_address[11:4] == ADDRESS_CHUNK_ALLOT[11:4])
          model_chunk_allot[taken_address[3:2]] = '{taken_data[8:0], taken_data[18:10], taken_data[28:20]};
        if (taken_address[11:2] == ADDRESS_ECC_INJECT[11:2]) begin
          if (model_inject_passed)
            cover_inject_write_collision++;
          model_ecc_inject = taken_data[3:0];
        end else if (model_inject_passed) begin
          model_ecc_inject[1:0] = 2'b00;
        end
      end else if (model_inject_passed) begin
        model_ecc_inject[1:0] = 2'b00;
      end
      model_irq = irq_next;
      if (cfg_reset)
        started = 1'b1;
    end

    if (inject_taken && !cfg_edge && !core_reset)
      cover_inject_taken_late++;
    if (core_reset) begin
      model_inject_seen = 1'b0;
      model_inject_passed = 1'b0;
    end else if (!cfg_edge) begin
      model_inject_passed = model_inject_seen || inject_taken;
      model_inject_seen = 1'b0;
    end else begin
      model_inject_seen = model_inject_seen || inject_taken;
    end

    for (int i = 0; i < NUM_CHANNELS; i++) begin
      for (int n = 0; n < 6; n++)
        if (model_in_count[i][n] == 16'hFFFF)
          cover_saturated++;
    end
  end

  // The phase must mark exactly the core edges that are cfg edges
  realtime last_core_edge = 0.0;
  logic phase_at_last_edge = 1'b0;

  always @(posedge core_clock) begin
    last_core_edge = $realtime;
    phase_at_last_edge = core_phase;
  end

  always @(posedge cfg_clock)
    if ($realtime != last_core_edge || !phase_at_last_edge)
      fail("cfg_clock edge not on a core edge that ends a high core_phase");

  // Stimulus changes a little after the edge, so that no simulator lets a flop take it at the edge
  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clock);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clock);
    #(DRIVE_DELAY);
  endtask

  // AXI4-Lite master
  // Valid never waits for ready; aw and w go in either order or together, and the response
  // channels are held off at random.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input int order = -1, input int gap = -1);
    int mode;
    int delay;
    bit handshake;
    mode = order < 0 ? $urandom_range(2, 0) : order;
    delay = gap < 0 ? $urandom_range(3, 0) : gap;
    fork
      begin
        if (mode == 2)
          wait_cfg(delay);
        s_axil_awaddr = address;
        s_axil_awprot = 3'($urandom);
        s_axil_awvalid = 1'b1;
        do
          @(posedge cfg_clock);
        while (!s_axil_awready);
        #(DRIVE_DELAY);
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'($urandom);
      end
      begin
        if (mode == 1)
          wait_cfg(delay);
        s_axil_wdata = data;
        s_axil_wstrb = 4'($urandom);
        s_axil_wvalid = 1'b1;
        do
          @(posedge cfg_clock);
        while (!s_axil_wready);
        #(DRIVE_DELAY);
        s_axil_wvalid = 1'b0;
        s_axil_wdata = $urandom;
      end
    join

    s_axil_bready = chance(50);
    do begin
      @(posedge cfg_clock);
      handshake = s_axil_bvalid && s_axil_bready;
      #(DRIVE_DELAY);
      if (!handshake)
        s_axil_bready = chance(50);
    end while (!handshake);
    s_axil_bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit handshake;
    s_axil_araddr = address;
    s_axil_arprot = 3'($urandom);
    s_axil_arvalid = 1'b1;
    do
      @(posedge cfg_clock);
    while (!s_axil_arready);
    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'($urandom);

    s_axil_rready = chance(50);
    do begin
      @(posedge cfg_clock);
      handshake = s_axil_rvalid && s_axil_rready;
      data = s_axil_rdata;
      #(DRIVE_DELAY);
      if (!handshake)
        s_axil_rready = chance(50);
    end while (!handshake);
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    checks++;
    if (data !== value)
      fail($sformatf("register %h read %h, expected %h", address, data, value));
  endtask


  function automatic logic [11:0] counter_address(input bit egress, input int channel, input int index);
    return (egress ? 12'h200 : 12'h100) + 12'(32 * channel + 4 * index);
  endfunction

  function automatic logic [11:0] random_listed_address();
    case ($urandom_range(7, 0))
      0: return 12'(4 * $urandom_range(4, 0));
      1: return ADDRESS_MPS + 12'(4 * $urandom_range(3, 0));
      2: return ADDRESS_HDR_ALLOT + 12'(4 * $urandom_range(3, 0));
      3: return ADDRESS_CHUNK_ALLOT + 12'(4 * $urandom_range(3, 0));
      4: return ADDRESS_ECC_INJECT;
      5: return counter_address(1'b0, $urandom_range(3, 0), $urandom_range(5, 0));
      6: return counter_address(1'b1, $urandom_range(3, 0), $urandom_range(4, 0));
      default: return ADDRESS_IRQ_STATUS;
    endcase
  endfunction

  function automatic bit listed(input logic [11:0] address);
    if (address[11:2] <= 10'h010)
      return 1'b1;
    if (address[11:7] == 5'b0001_0 && address[4:2] < 6)
      return 1'b1;
    if (address[11:7] == 5'b0010_0 && address[4:2] < 5)
      return 1'b1;
    return 1'b0;
  endfunction

  // Traffic of random accesses, used behind the resets
  bit traffic_on = 1'b0;

  task automatic random_access();
    logic [11:0] address;
    logic [31:0] data;
    address = random_listed_address();
    if (chance(50)) begin
      read_register(address, data);
    end else begin
      data = $urandom;
      if (address == ADDRESS_IRQ_ENABLE)
        data[15:0] = 16'hFFFF;
      write_register(address, data);
    end
  endtask

  task automatic settle();
    wait_cfg(4);
    checks++;
    if (expected_reads.size() != 0 || writes_open != 0 || reads_open != 0)
      fail("accesses left open");
  endtask

  // Tests
  task automatic test_reset_values();
    expect_register(ADDRESS_ID, {16'h5042, 8'd1, 8'(NUM_BANKS)});
    expect_register(ADDRESS_STATUS, 32'h100);
    expect_register(ADDRESS_IRQ_STATUS, 32'h0);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0);
    for (int j = 0; j < NUM_CHANNELS; j++)
      expect_register(ADDRESS_MPS + 12'(4 * j), 32'd2);
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      expect_register(ADDRESS_HDR_ALLOT + 12'(4 * i), {10'b0, 6'd5, 2'b0, 6'd3, 2'b0, 6'd7});
      expect_register(ADDRESS_CHUNK_ALLOT + 12'(4 * i), {3'b0, 9'(4 * NUM_BANKS - 2), 1'b0, 9'd4, 1'b0, 9'(4 * NUM_BANKS - 2)});
    end
    expect_register(ADDRESS_ECC_INJECT, 32'h0);
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      for (int n = 0; n < 6; n++)
        expect_register(counter_address(1'b0, i, n), 32'h0);
      for (int n = 0; n < 5; n++)
        expect_register(counter_address(1'b1, i, n), 32'h0);
    end
    checks++;
    if (irq !== 1'b0 || ecc_inject !== 4'h0 || mps[0] !== 3'd2 || hdr_allot[3][0] !== 6'd7 || chunk_allot[2][1] !== 9'd4)
      fail("outputs not at their reset values");
  endtask

  task automatic test_register_access();
    logic [31:0] data;
    for (int pass = 0; pass < 3; pass++) begin
      for (int a = 3; a <= 16; a++) begin
        data = $urandom;
        write_register(12'(4 * a), data);
        read_register(12'(4 * a), data);
      end
    end
    write_register(ADDRESS_MPS + 12'h4, 32'hFFFF_FFFD);
    expect_register(ADDRESS_MPS + 12'h4, 32'd5);
    write_register(ADDRESS_HDR_ALLOT + 12'h8, 32'hFFFF_FFFF);
    expect_register(ADDRESS_HDR_ALLOT + 12'h8, 32'h003F_3F3F);
    write_register(ADDRESS_CHUNK_ALLOT + 12'hC, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CHUNK_ALLOT + 12'hC, 32'h1FF7_FDFF);
    write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0000_FFFF);
    write_register(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, {16'h5042, 8'd1, 8'(NUM_BANKS)});
  endtask

  task automatic test_unlisted();
    logic [11:0] address;
    logic [11:0] fixed [18] = '{12'h044, 12'h048, 12'h0FC, 12'h118, 12'h11C, 12'h180, 12'h1A4,
                               12'h1F8, 12'h214, 12'h218, 12'h21C, 12'h280, 12'h2A4, 12'h300,
                               12'h400, 12'h808, 12'h900, 12'hFFC};
    event_percent = 10;
    foreach (fixed[k]) begin
      write_register(fixed[k], 32'hFFFF_FFFF);
      expect_register(fixed[k], 32'h0);
    end
    for (int k = 0; k < 40; k++) begin
      do
        address = {12'($urandom) & 12'hFFC};
      while (listed(address));
      write_register(address, $urandom);
      expect_register(address, 32'h0);
    end
    event_percent = 0;
    for (int a = 0; a <= 16; a++) begin
      logic [31:0] data;
      read_register(12'(4 * a), data);
    end
    settle();
  endtask

  task automatic test_random_traffic(input int accesses, input int unsigned percent);
    event_percent = percent;
    take_percent = 5;
    status_percent = 10;
    for (int k = 0; k < accesses; k++)
      random_access();
    event_percent = 0;
    take_percent = 0;
    status_percent = 0;
    settle();
  endtask

  task automatic test_collisions();
    logic [31:0] data;
    for (int round = 0; round < 60; round++) begin
      event_percent = (round % 3 == 0) ? 100 : 40;
      write_register(counter_address(round % 2 == 1, round % 4, round % 5), 32'h0);
      read_register(counter_address(round % 2 == 1, round % 4, round % 5), data);
      write_register(ADDRESS_IRQ_STATUS, $urandom);
      read_register(ADDRESS_IRQ_STATUS, data);
    end
    event_percent = 0;
    settle();
  endtask

  task automatic test_write_then_read();
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      data = $urandom & 32'hFFFF;
      fork
        write_register(ADDRESS_IRQ_ENABLE, data, 0, 0);
        begin
          cover_read_write_same_cycle++;
          read_register(ADDRESS_IRQ_ENABLE, data);
        end
      join
      checks++;
      if (data[15:0] !== model_irq_enable)
        fail("read offered with a write did not see the write");
    end

    // A counter cleared and read together reads the cleared count
    event_percent = 0;
    wait_cfg(2);
    directed_in_event[1][2] = 1'b1;
    wait_cfg(1);
    directed_in_event[1][2] = 1'b0;
    fork
      write_register(counter_address(1'b0, 1, 2), 32'h0, 0, 0);
      read_register(counter_address(1'b0, 1, 2), data);
    join
    checks++;
    if (data !== 32'h0)
      fail("counter read together with its clear was not cleared");
    settle();
  endtask

  task automatic test_ecc_inject();
    logic [31:0] data;
    for (int k = 0; k < 20; k++) begin
      data = 32'($urandom_range(15, 0)) | 32'h1;
      write_register(ADDRESS_ECC_INJECT, data);
      expect_register(ADDRESS_ECC_INJECT, data);
      checks++;
      if (ecc_inject !== data[3:0])
        fail("ecc_inject output does not follow the register");

      // Take it in either core cycle of a cfg cycle
      if (k % 2 == 1)
        wait_core(1);
      directed_take = 1'b1;
      wait_core(1);
      directed_take = 1'b0;
      checks++;
      if (ecc_inject[1:0] !== 2'b00 || ecc_inject[3:2] !== data[3:2])
        fail("armed injection not cleared in the core cycle after it was taken");
      wait_cfg(2);
      expect_register(ADDRESS_ECC_INJECT, {28'b0, data[3:2], 2'b00});
    end

    // Arming write and take on one edge
    take_percent = 60;
    for (int k = 0; k < 30; k++)
      write_register(ADDRESS_ECC_INJECT, 32'h3);
    take_percent = 0;
    settle();
  endtask

  task automatic test_irq();
    write_register(ADDRESS_IRQ_STATUS, 32'hFFFF);
    write_register(ADDRESS_IRQ_ENABLE, 32'h0001);
    wait_cfg(3);
    checks++;
    if (irq !== 1'b0)
      fail("irq high with no enabled status");

    wait_core(1);
    directed_in_event[2][5] = 1'b1;
    wait_core(1);
    directed_in_event[2][5] = 1'b0;
    wait_cfg(3);
    checks++;
    if (irq !== 1'b0)
      fail("irq high for a disabled status bit");
    expect_register(ADDRESS_IRQ_STATUS, 32'h0004);

    wait_core(1);
    directed_in_event[0][5] = 1'b1;
    wait_core(1);
    directed_in_event[0][5] = 1'b0;
    wait_cfg(3);
    checks++;
    if (irq !== 1'b1)
      fail("irq low with an enabled status bit set");

    write_register(ADDRESS_IRQ_STATUS, 32'h0001);
    wait_cfg(2);
    checks++;
    if (irq !== 1'b0)
      fail("irq still high after W1C");
    expect_register(ADDRESS_IRQ_STATUS, 32'h0004);

    for (int b = 0; b < 16; b++) begin
      write_register(ADDRESS_IRQ_ENABLE, 32'(1 << b));
      event_percent = 30;
      wait_cfg(4);
      event_percent = 0;
      write_register(ADDRESS_IRQ_STATUS, 32'hFFFF);
    end
    settle();
  endtask

  task automatic test_saturation();
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    event_percent = 100;
    wait_core(65540);
    event_percent = 0;
    wait_cfg(2);
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      for (int n = 0; n < 6; n++)
        expect_register(counter_address(1'b0, i, n), 32'hFFFF);
      for (int n = 0; n < 5; n++)
        expect_register(counter_address(1'b1, i, n), 32'hFFFF);
    end
    write_register(counter_address(1'b1, 3, 4), 32'h1234);
    expect_register(counter_address(1'b1, 3, 4), 32'h0);
    expect_register(counter_address(1'b1, 3, 3), 32'hFFFF);
    settle();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    event_percent = 30;
    status_percent = 20;
    traffic_on = 1'b1;
    fork
      begin
        while (traffic_on)
          random_access();
      end
      begin
        wait_cfg($urandom_range(20, 5));
        wait_core(1);
        core_reset = 1'b1;
        wait_core($urandom_range(40, 10));
        core_reset = 1'b0;
        wait_cfg(10);
        traffic_on = 1'b0;
      end
    join
    event_percent = 0;
    status_percent = 0;
    settle();

    // Reads during the reset see zero counts and status, and the slave keeps answering
    wait_cfg(1);
    core_reset = 1'b1;
    wait_cfg(2);
    expect_register(ADDRESS_STATUS, 32'h0);
    expect_register(counter_address(1'b0, 0, 0), 32'h0);
    write_register(ADDRESS_MPS, 32'h3);
    expect_register(ADDRESS_MPS, 32'h3);

    // Access in the first cycle after the reset ends
    wait_cfg(1);
    core_reset = 1'b0;
    s_axil_araddr = ADDRESS_STATUS;
    s_axil_arvalid = 1'b1;
    do
      @(posedge cfg_clock);
    while (!s_axil_arready);
    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do
      @(posedge cfg_clock);
    while (!s_axil_rvalid);
    data = s_axil_rdata;
    #(DRIVE_DELAY);
    s_axil_rready = 1'b0;
    checks++;
    if (data[8] !== 1'b1)
      fail("core out of reset not seen in the first access after the core reset");
    settle();
  endtask

  task automatic test_cfg_reset();
    // Mid-traffic, with a write response held by the master
    event_percent = 20;
    write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF);
    write_register(ADDRESS_HDR_ALLOT, 32'h0001_0101);
    s_axil_awaddr = ADDRESS_MPS;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h5;
    s_axil_wvalid = 1'b1;
    do
      @(posedge cfg_clock);
    while (!s_axil_awready);
    #(DRIVE_DELAY);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    wait_cfg(2);
    checks++;
    if (!s_axil_bvalid)
      fail("write response missing");

    // The held response is masked at once, two cfg edges before the slave enters reset
    cfg_early_reset = 1'b1;
    #(DRIVE_DELAY);
    checks++;
    if (s_axil_bvalid !== 1'b0)
      fail("write response not masked at once by the early reset");
    s_axil_araddr = ADDRESS_HDR_ALLOT;
    s_axil_arvalid = 1'b1;
    wait_cfg(2);
    cfg_reset = 1'b1;
    wait_cfg($urandom_range(12, 4));
    event_percent = 0;
    wait_cfg(1);
    cfg_early_reset = 1'b0;
    wait_cfg(2);

    // The read held through the reset is taken in the first cycle after it
    cfg_reset = 1'b0;
    @(posedge cfg_clock);
    @(posedge cfg_clock);
    checks++;
    if (!s_axil_arready)
      fail("read offered in the first cycle after the cfg reset not taken at once");
    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do
      @(posedge cfg_clock);
    while (!s_axil_rvalid);
    checks++;
    if (s_axil_rdata !== {10'b0, 6'd5, 2'b0, 6'd3, 2'b0, 6'd7})
      fail("allotment not at its reset value after the cfg reset");
    #(DRIVE_DELAY);
    s_axil_rready = 1'b0;
    expect_register(ADDRESS_IRQ_STATUS, 32'h0);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0);
    expect_register(ADDRESS_MPS, 32'd2);
    settle();
  endtask

  // Release from power-up
  // While cfg_clk is held at power-up, the synchronizer's plain flops and the interrupt flops keep
  // their power-up values. We give them an interrupt pending and a synchronizer output of 0, then
  // drive the synchronizer's outputs as they move after the pin rises: the early reset for two
  // edges, then the reset for two more.
  task automatic test_power_up_release();
    write_register(ADDRESS_IRQ_ENABLE, 32'h0001);
    wait_core(1);
    directed_in_event[0][5] = 1'b1;
    wait_core(1);
    directed_in_event[0][5] = 1'b0;
    wait_cfg(3);
    checks++;
    if (irq !== 1'b1)
      fail("irq low with an enabled status bit set");

    cfg_early_reset = 1'b1;
    wait_cfg(2);
    cfg_early_reset = 1'b0;
    cfg_reset = 1'b1;
    for (int edge_count = 0; edge_count < 2; edge_count++) begin
      #(DRIVE_DELAY);
      checks++;
      if (irq !== 1'b0)
        fail($sformatf("irq %b in the reset after a release from power-up", irq));
      @(posedge cfg_clock);
    end
    cfg_reset = 1'b0;
    wait_cfg(2);
    checks++;
    if (irq !== 1'b0)
      fail("irq high after the reset");
    expect_register(ADDRESS_IRQ_STATUS, 32'h0);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0);
    settle();
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CORE_CYCLES) @(posedge core_clock);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    wait_cfg(2);
    cfg_reset = 1'b1;
    wait_cfg(6);
    cfg_early_reset = 1'b0;
    wait_cfg(2);
    core_reset = 1'b0;
    cfg_reset = 1'b0;
    wait_cfg(2);

    $display("%0.3f ns: test_reset_values", $realtime);
    test_reset_values();
    $display("%0.3f ns: test_register_access", $realtime);
    test_register_access();
    $display("%0.3f ns: test_unlisted", $realtime);
    test_unlisted();
    $display("%0.3f ns: test_random_traffic", $realtime);
    test_random_traffic(400, 20);
    $display("%0.3f ns: test_collisions", $realtime);
    test_collisions();
    $display("%0.3f ns: test_write_then_read", $realtime);
    test_write_then_read();
    $display("%0.3f ns: test_ecc_inject", $realtime);
    test_ecc_inject();
    $display("%0.3f ns: test_irq", $realtime);
    test_irq();
    $display("%0.3f ns: test_core_reset", $realtime);
    test_core_reset();
    $display("%0.3f ns: test_cfg_reset", $realtime);
    test_cfg_reset();
    $display("%0.3f ns: test_power_up_release", $realtime);
    test_power_up_release();
    $display("%0.3f ns: test_random_traffic", $realtime);
    test_random_traffic(200, 60);
    $display("%0.3f ns: test_saturation", $realtime);
    test_saturation();

    if (cover_clear_drops_edge_event == 0 || cover_clear_counts_next_event == 0 ||
        cover_w1c_cleared == 0 || cover_w1c_kept_by_event == 0 ||
        cover_inject_write_collision == 0 || cover_inject_taken_late == 0 ||
        cover_read_write_same_cycle == 0 || cover_saturated == 0)
      fail("a collision case was never reached");
    $display("collisions: clear drops %0d, counts next %0d, w1c cleared %0d, kept %0d, inject write %0d",
             cover_clear_drops_edge_event, cover_clear_counts_next_event, cover_w1c_cleared,
             cover_w1c_kept_by_event, cover_inject_write_collision);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
