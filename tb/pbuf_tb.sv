// Top-level testbench of nanded_pbuf
`timescale 1ns/1ps

module pbuf_tb;

  import pbuf_pkg::*;
  import pbuf_model_pkg::*;

  localparam int PROFILE_WORKLOAD = 0;
  localparam int PROFILE_MIXED = 1;
  localparam int PROFILE_SMALL = 2;
  localparam int PROFILE_POSTED = 3;
  localparam int PROFILE_ORDER = 4;
  localparam int PROFILE_MPS = 5;
  localparam int PROFILE_ABORT = 6;
  localparam int PROFILE_LONG = 7;
  localparam int PROFILE_LINE_ROTATE = 8;
  localparam int PROFILE_LINE_OWN = 9;
  localparam int PROFILE_LINE_ONE = 10;
  localparam int PROFILE_LINE_SIZE = 11;

  localparam realtime WATCHDOG_NS = 400000.0;

  // Pins
  logic core_clk;
  logic rx_fclk [4];
  logic core_rst_n;
  logic cfg_rst_n;
  logic rx_rst_n [4];
  logic [255:0] rx_data [4];
  logic [15:0] rx_frame [4];
  logic [2:0] hdr_grant [4];
  logic [2:0] chunk_grant [4];
  logic [255:0] eg_data [4];
  logic [15:0] eg_frame [4];
  logic eg_valid [4];
  logic eg_ready [4];
  logic eg_np_stall [4];
  logic [11:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;
  logic cfg_phase;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  string test_name;
  pbuf_model model;
  realtime poison_clear;
  bit stop_traffic;
  bit stop_background;
  int chunk_limit_per_tlp;
  int line_payload;

  function automatic bit [63:0] plusarg_seed();
    bit [63:0] value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    return value;
  endfunction

  function automatic string plusarg_test();
    string value;
    if (!$value$plusargs("test=%s", value))
      value = "workload";
    return value;
  endfunction

  // core_clk from +period_ns
  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.66667;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    core_clk = 1'b0;
    forever begin
      #((period_ps - high_ps) / 1000.0) core_clk = 1'b1;
      #(high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  // Forwarded clocks: 1.0 ns each, own phase, a picosecond of wander per cycle
  for (genvar i = 0; i < 4; i++) begin : gen_rx_clock
    initial begin
      pbuf_random wander;
      bit [63:0] seed;
      string test;
      int period_ps;
      bit aligned;

      // The seed goes through a variable: one simulator folds a plusarg call in a constructor argument
      seed = plusarg_seed() * 64'd31 + 64'(i) + 64'd7;
      wander = new(seed);
      test = plusarg_test();
      aligned = test == "banks";
      rx_fclk[i] = 1'b0;
      #((aligned ? 100 : wander.range(0, 999)) / 1000.0);
      forever begin
        period_ps = aligned ? 1000 : wander.range(999, 1001);
        #((period_ps / 2) / 1000.0) rx_fclk[i] = 1'b1;
        #((period_ps - period_ps / 2) / 1000.0) rx_fclk[i] = 1'b0;
      end
    end
  end

  nanded_pbuf dut (
    .rx_fclk0(rx_fclk[0]),
    .rx_fclk1(rx_fclk[1]),
    .rx_fclk2(rx_fclk[2]),
    .rx_fclk3(rx_fclk[3]),
    .rx0_data(rx_data[0]),
    .rx0_frame(rx_frame[0]),
    .rx0_rst_n(rx_rst_n[0]),
    .rx1_data(rx_data[1]),
    .rx1_frame(rx_frame[1]),
    .rx1_rst_n(rx_rst_n[1]),
    .rx2_data(rx_data[2]),
    .rx2_frame(rx_frame[2]),
    .rx2_rst_n(rx_rst_n[2]),
    .rx3_data(rx_data[3]),
    .rx3_frame(rx_frame[3]),
    .rx3_rst_n(rx_rst_n[3]),
    .fc0_hdr_grant(hdr_grant[0]),
    .fc0_chunk_grant(chunk_grant[0]),
    .fc1_hdr_grant(hdr_grant[1]),
    .fc1_chunk_grant(chunk_grant[1]),
    .fc2_hdr_grant(hdr_grant[2]),
    .fc2_chunk_grant(chunk_grant[2]),
    .fc3_hdr_grant(hdr_grant[3]),
    .fc3_chunk_grant(chunk_grant[3]),
    .eg0_data(eg_data[0]),
    .eg0_frame(eg_frame[0]),
    .eg0_valid(eg_valid[0]),
    .eg0_ready(eg_ready[0]),
    .eg0_np_stall(eg_np_stall[0]),
    .eg1_data(eg_data[1]),
    .eg1_frame(eg_frame[1]),
    .eg1_valid(eg_valid[1]),
    .eg1_ready(eg_ready[1]),
    .eg1_np_stall(eg_np_stall[1]),
    .eg2_data(eg_data[2]),
    .eg2_frame(eg_frame[2]),
    .eg2_valid(eg_valid[2]),
    .eg2_ready(eg_ready[2]),
    .eg2_np_stall(eg_np_stall[2]),
    .eg3_data(eg_data[3]),
    .eg3_frame(eg_frame[3]),
    .eg3_valid(eg_valid[3]),
    .eg3_ready(eg_ready[3]),
    .eg3_np_stall(eg_np_stall[3]),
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
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_phase(cfg_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar i = 0; i < 4; i++) begin : gen_port
    pbuf_tb_link #(
      .CHANNEL(i)
    ) link (
      .rx_clock(rx_fclk[i]),
      .core_clock(core_clk),
      .rx_reset_n(rx_rst_n[i]),
      .core_reset_n(core_rst_n),
      .rx_data(rx_data[i]),
      .rx_frame(rx_frame[i]),
      .hdr_grant(hdr_grant[i]),
      .chunk_grant(chunk_grant[i])
    );

    pbuf_tb_egress #(
      .EGRESS(i)
    ) egress (
      .core_clock(core_clk),
      .core_reset_n(core_rst_n),
      .eg_data(eg_data[i]),
      .eg_frame(eg_frame[i]),
      .eg_valid(eg_valid[i]),
      .eg_ready(eg_ready[i]),
      .eg_np_stall(eg_np_stall[i])
    );
  end

  pbuf_tb_axi axi (
    .core_clock(core_clk),
    .cfg_phase(cfg_phase),
    .cfg_reset_n(cfg_rst_n),
    .core_reset_n(core_rst_n),
    .awaddr(s_axil_awaddr),
    .awprot(s_axil_awprot),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .bresp(s_axil_bresp),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .araddr(s_axil_araddr),
    .arprot(s_axil_arprot),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready),
    .irq(irq)
  );

  // Functional mode: scan outputs stay low, cfg_phase alternates
  always @(negedge core_clk) begin
    if (model != null)
      model.now = $realtime;
    if (model != null && core_rst_n === 1'b1 && cfg_rst_n === 1'b1 && $realtime > 60.0) begin
      if (scan_out !== 32'h0)
        model.error($sformatf("scan_out is %h in functional mode", scan_out));
      if ($isunknown(cfg_phase) || $isunknown(irq))
        model.error("cfg_phase or irq is unknown");
    end
  end

  // A channel halt raises irq when its status bit is enabled; no run but the error run expects one
  bit watch_halts;
  bit halt_reported;
  always @(negedge core_clk) begin
    if (model != null && watch_halts && !halt_reported && irq === 1'b1) begin
      halt_reported = 1'b1;
      model.error("irq: a channel halted, with every credit rule kept");
      for (int i = 0; i < 4; i++)
        model.dump_channel(i, 6);
    end
  end

  // Credits outstanding over all channels as the bench sees them: those that the links hold, and
  // the charges of TLPs sent whose sop has not yet left an egress, counted from a time when the
  // block holds no TLP. A TLP of many chunks gives its charge back only after its last read, well
  // after its sop leaves, so for such TLPs this count is never above the block's own.
  bit watch_buffer_credits;
  int buffer_base_headers;
  int buffer_base_chunks;

  task automatic start_buffer_credit_watch();
    buffer_base_headers = model.spent_headers - model.egress_sop_headers;
    buffer_base_chunks = model.spent_chunks - model.egress_sop_chunks;
    watch_buffer_credits = 1'b1;
  endtask

  always @(negedge core_clk) begin
    int headers;
    int chunks;
    if (model != null && watch_buffer_credits) begin
      headers = model.spent_headers - model.egress_sop_headers - buffer_base_headers;
      chunks = model.spent_chunks - model.egress_sop_chunks - buffer_base_chunks;
      for (int i = 0; i < 4; i++)
        for (int k = 0; k < 3; k++) begin
          headers += model.hdr_held[i][k];
          chunks += model.chunk_held[i][k];
        end
      if (headers > NUM_HEADERS || chunks > NUM_CHUNKS) begin
        model.error($sformatf("%0d header and %0d chunk credits outstanding over all channels, the buffer holds %0d and %0d",
                              headers, chunks, NUM_HEADERS, NUM_CHUNKS));
        watch_buffer_credits = 1'b0;
      end
    end
  end

  //------------------------------------------------------------------------
  // Register access

  task automatic axi_write(bit [11:0] address, bit [31:0] data);
    realtime taken;
    axi.write(address, data, taken);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    realtime taken;
    axi.read(address, data, taken);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] want, bit [31:0] mask, string what);
    bit [31:0] value;
    axi_read(address, value);
    if ((value & mask) != (want & mask))
      model.error($sformatf("%s: register %h reads %h, %h expected", what, address, value & mask, want & mask));
  endtask

  task automatic set_mps(int egress, bit [2:0] value);
    axi_write(REG_MPS + 12'(4 * egress), 32'(value));
    model.now = $realtime;
    model.note($sformatf("MPS%0d set to %0d", egress, value));
    model.mps_change(egress, value, 150.0, 40.0);
  endtask

  task automatic set_hdr_allot(int channel, int posted, int nonposted, int completion);
    bit [31:0] value;
    value = 32'(posted) | (32'(nonposted) << 8) | (32'(completion) << 16);
    model.set_hdr_allot(channel, value);
    axi_write(REG_HDR_ALLOT + 12'(4 * channel), value);
  endtask

  //------------------------------------------------------------------------
  // Run control

  task automatic conclude();
    $display("%0d TLPs sent, %0d arrived, %0d beats out, %0d errors", model.history.size(), model.arrived_count,
             model.arrived_beats, model.errors);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", model.errors, test_name);
    end
    $finish;
  endtask

  // Watchdog, progress watch and error limit
  initial begin
    realtime start;
    realtime last_progress;
    longint last_beats;
    #1.0;
    start = $realtime;
    last_progress = $realtime;
    while ($realtime - start < WATCHDOG_NS) begin
      #100.0;
      if (model == null)
        continue;
      if (model.errors >= model.error_limit) begin
        $display("stopping after %0d errors", model.errors);
        conclude();
      end
      if (model.arrived_beats != last_beats || model.links_idle()) begin
        last_beats = model.arrived_beats;
        last_progress = $realtime;
      end else if ($realtime - last_progress > 5000.0) begin
        model.error("no TLP has left the block for 5 us while the links have TLPs to send");
        for (int i = 0; i < 4; i++) begin
          model.error(model.credit_text(i));
          if (!model.credits_full(i))
            model.dump_channel(i, 16);
        end
        void'(model.check_delivered(1'b1));
        report_registers();
        conclude();
      end
    end
    model.error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS));
    conclude();
  end

  task automatic power_up();
    int order[4];
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < 4; i++) begin
      rx_rst_n[i] = 1'b0;
      model.link_reset(i);
    end
    #(20.0 + model.random.range(0, 3000) / 1000.0);
    cfg_rst_n = 1'b1;
    #(model.random.range(0, 2000) / 1000.0);
    core_rst_n = 1'b1;
    for (int i = 0; i < 4; i++) begin
      #(model.random.range(0, 2000) / 1000.0);
      rx_rst_n[i] = 1'b1;
      model.link_in_reset[i] = 1'b0;
    end
    wait_credits(4'hF, 2000.0, "after power-up");
    model.settle_limits();
  endtask

  task automatic enable_halt_watch();
    axi_write(REG_IRQ_ENABLE, 32'h000F);
    model.irq_enable = 16'h000F;
    watch_halts = 1'b1;
  endtask

  task automatic wait_credits(bit [3:0] channels, realtime timeout, string what);
    realtime start;
    bit full;
    start = $realtime;
    forever begin
      full = 1'b1;
      for (int i = 0; i < 4; i++)
        if (channels[i] && !model.credits_full(i))
          full = 1'b0;
      if (full || $realtime - start > timeout)
        break;
      #10.0;
    end
    if (!full)
      for (int i = 0; i < 4; i++)
        if (channels[i] && !model.credits_full(i))
          model.error($sformatf("%s: %s", what, model.credit_text(i)));
  endtask

  // Wait until a channel has seen no grant for a while
  task automatic wait_grants_quiet(int channel, realtime quiet, realtime timeout);
    realtime start;
    realtime last_change;
    int last_count;
    start = $realtime;
    last_change = $realtime;
    last_count = model.grants_seen[channel];
    while ($realtime - last_change < quiet && $realtime - start < timeout) begin
      #10.0;
      if (model.grants_seen[channel] != last_count) begin
        last_count = model.grants_seen[channel];
        last_change = $realtime;
      end
    end
  endtask

  task automatic wait_arrival(pbuf_tlp tlp, realtime timeout);
    realtime start;
    start = $realtime;
    while (!tlp.arrived && $realtime - start < timeout)
      #5.0;
    if (!tlp.arrived)
      model.error($sformatf("%s did not arrive within %0.0f ns", tlp.name(), timeout));
  endtask

  task automatic wait_link_idle(int channel, realtime timeout);
    realtime start;
    start = $realtime;
    while (model.link_busy[channel] && $realtime - start < timeout)
      #5.0;
  endtask

  task automatic wait_sent(int channel, realtime timeout);
    realtime start;
    start = $realtime;
    while ((model.link_queue[channel].size() != 0 || model.link_busy[channel]) && $realtime - start < timeout)
      #5.0;
    if (model.link_queue[channel].size() != 0 || model.link_busy[channel])
      model.error($sformatf("channel %0d still has %0d TLPs to send after %0.0f ns",
                            channel, model.link_queue[channel].size(), timeout));
  endtask

  // Everything queued is sent, delivered, and every credit is back
  task automatic drain(realtime timeout);
    realtime start;
    stop_traffic = 1'b1;
    start = $realtime;
    for (int j = 0; j < 4; j++) begin
      model.ready_percent[j] = 100;
      model.np_stall[j] = 1'b0;
    end
    while ($realtime - start < timeout) begin
      if (model.links_idle() && model.undelivered() == 0 && model.all_credits_full())
        break;
      #20.0;
    end
    #200.0;
    for (int i = 0; i < 4; i++)
      if (model.link_queue[i].size() != 0)
        model.error($sformatf("channel %0d could not send %0d TLPs: %s", i, model.link_queue[i].size(),
                              model.credit_text(i)));
    void'(model.check_delivered(1'b1));
    for (int i = 0; i < 4; i++)
      if (!model.credits_full(i))
        model.error($sformatf("credits at the end: %s", model.credit_text(i)));
    stop_traffic = 1'b0;
  endtask

  task automatic check_counters();
    bit [31:0] value;
    int low;
    int high;
    for (int i = 0; i < 4; i++)
      for (int n = 0; n < 6; n++) begin
        axi_read(REG_IN_COUNT + 12'(32 * i + 4 * n), value);
        model.counter_range(i, 1'b0, n, low, high);
        if (int'(value) < low || int'(value) > high)
          model.error($sformatf("IN_COUNT%0d[%0d] is %0d, %0d to %0d expected", i, n, value, low, high));
      end
    for (int j = 0; j < 4; j++)
      for (int n = 0; n < 5; n++) begin
        axi_read(REG_OUT_COUNT + 12'(32 * j + 4 * n), value);
        model.counter_range(j, 1'b1, n, low, high);
        if (int'(value) < low || int'(value) > high)
          model.error($sformatf("OUT_COUNT%0d[%0d] is %0d, %0d to %0d expected", j, n, value, low, high));
      end
  endtask

  // Status and counters against the model, printed for a run that stops moving
  task automatic report_registers();
    bit [31:0] value;
    int low;
    int high;
    axi_read(REG_STATUS, value);
    $display("  STATUS %h", value);
    for (int i = 0; i < 4; i++)
      for (int n = 0; n < 6; n++) begin
        axi_read(REG_IN_COUNT + 12'(32 * i + 4 * n), value);
        model.counter_range(i, 1'b0, n, low, high);
        $display("  IN_COUNT%0d[%0d] %0d, model %0d to %0d", i, n, value, low, high);
      end
    for (int j = 0; j < 4; j++)
      for (int n = 0; n < 5; n++) begin
        axi_read(REG_OUT_COUNT + 12'(32 * j + 4 * n), value);
        model.counter_range(j, 1'b1, n, low, high);
        $display("  OUT_COUNT%0d[%0d] %0d, model %0d to %0d", j, n, value, low, high);
      end
  endtask

  task automatic end_checks();
    expect_register(REG_STATUS, 32'h1F0, 32'h1FF, "status at the end");
    if (model.counters_exact)
      check_counters();
  endtask

  // Every TLP that the links finished is stored, as IN_COUNT<i>[0] shows
  task automatic expect_stored(string what);
    bit [31:0] value;
    int low;
    int high;
    for (int i = 0; i < 4; i++) begin
      axi_read(REG_IN_COUNT + 12'(32 * i), value);
      model.counter_range(i, 1'b0, IN_STORED, low, high);
      if (int'(value) < low || int'(value) > high)
        model.error($sformatf("%s: IN_COUNT%0d[0] is %0d, %0d to %0d TLPs stored", what, i, value, low, high));
    end
  endtask

  function automatic bit [31:0] chunk_allot_value(int posted, int nonposted, int completion);
    return 32'(posted) | (32'(nonposted) << 10) | (32'(completion) << 20);
  endfunction

  task automatic set_chunk_allot(int channel, bit [31:0] value);
    model.set_chunk_allot(channel, value);
    axi_write(REG_CHUNK_ALLOT + 12'(4 * channel), value);
  endtask

  //------------------------------------------------------------------------
  // Traffic

  function automatic int pick_dest();
    return model.random.range(0, 3);
  endfunction

  function automatic pbuf_tlp small_tlp(int channel, int dest);
    int pick;
    pick = model.random.range(0, 9);
    case (pick)
      0, 1: return model.make_tlp(channel, dest, KIND_MEMORY_WRITE, model.random.range(1, 12), model.random.chance(50),
                                  model.random.chance(30));
      2: return model.make_tlp(channel, dest, KIND_MEMORY_READ, 0, model.random.chance(50), model.random.chance(30));
      3: return model.make_tlp(channel, dest, KIND_IO_WRITE, 1, 1'b0, model.random.chance(30));
      4: return model.make_tlp(channel, dest, KIND_COMPLETION, 0, 1'b0, model.random.chance(30));
      5, 6: return model.make_tlp(channel, dest, KIND_COMPLETION_DATA, model.random.range(1, 12), 1'b0,
                                  model.random.chance(30));
      7: return model.make_tlp(channel, dest, KIND_MESSAGE, 0, 1'b1, model.random.chance(30));
      8: return model.make_tlp(channel, dest, KIND_MESSAGE_DATA, model.random.range(1, 11), 1'b1, 1'b0);
      default: return model.make_tlp(channel, dest, KIND_ATOMIC, 2 * model.random.range(1, 4), 1'b0,
                                     model.random.chance(30));
    endcase
  endfunction

  function automatic pbuf_tlp profile_tlp(int channel, int profile, int index);
    pbuf_tlp tlp;
    int dest;
    int limit;
    case (profile)
      PROFILE_WORKLOAD: begin
        dest = (channel + index) % 4;
        tlp = model.make_tlp(channel, dest, KIND_MEMORY_WRITE, int'(mps_dws(model.mps[dest])), model.random.chance(50),
                             model.random.chance(50));
      end
      PROFILE_MIXED: begin
        dest = pick_dest();
        limit = int'(mps_dws(model.mps[dest]));
        tlp = model.random_tlp(channel, dest, limit);
        if (model.random.chance(3))
          void'(model.poison_random(tlp));
      end
      PROFILE_SMALL: begin
        tlp = small_tlp(channel, pick_dest());
      end
      PROFILE_POSTED: begin
        dest = pick_dest();
        tlp = model.make_tlp(channel, dest, KIND_MEMORY_WRITE, model.random.range(1, int'(mps_dws(model.mps[dest]))),
                             model.random.chance(50), model.random.chance(50));
      end
      PROFILE_ORDER: begin
        dest = pick_dest();
        if (model.random.chance(35))
          tlp = model.make_tlp(channel, dest, model.random.chance(80) ? KIND_MEMORY_READ : KIND_IO_WRITE, 1,
                               model.random.chance(50), model.random.chance(30));
        else
          tlp = model.random_tlp(channel, dest, 48);
      end
      PROFILE_MPS: begin
        dest = pick_dest();
        limit = int'(mps_dws(model.mps[dest]));
        if (limit > 512)
          limit = 512;
        tlp = model.make_tlp(channel, dest, model.random.chance(60) ? KIND_MEMORY_WRITE : KIND_COMPLETION_DATA,
                             model.random.range(1, 2 * limit), 1'b0, model.random.chance(40));
        if (model.random.chance(15))
          tlp.aborts_left = 1;
      end
      PROFILE_LONG: begin
        dest = pick_dest();
        limit = int'(mps_dws(model.mps[dest]));
        tlp = model.make_tlp(channel, dest, model.random.chance(50) ? KIND_MEMORY_WRITE : KIND_COMPLETION_DATA,
                             model.random.range(limit / 8 + 1, limit), 1'b0, model.random.chance(40));
        if (model.random.chance(20))
          tlp.aborts_left = 1;
      end
      PROFILE_LINE_ROTATE, PROFILE_LINE_OWN, PROFILE_LINE_ONE: begin
        if (profile == PROFILE_LINE_ROTATE)
          dest = (channel + index) % 4;
        else if (profile == PROFILE_LINE_OWN)
          dest = channel;
        else
          dest = 0;
        tlp = model.make_tlp(channel, dest, KIND_MEMORY_WRITE, int'(mps_dws(model.mps[dest])), 1'b1, 1'b1);
      end
      PROFILE_LINE_SIZE: begin
        tlp = model.make_tlp(channel, channel, KIND_MEMORY_WRITE, line_payload, 1'b1, 1'b1);
      end
      default: begin
        dest = pick_dest();
        tlp = model.random_tlp(channel, dest, 64);
        if (model.random.chance(30))
          tlp.aborts_left = model.random.range(1, 2);
      end
    endcase
    return tlp;
  endfunction

  // Keeps a link's queue filled
  task automatic feeder(int channel, int profile, int count);
    int index;
    while (index < count && !stop_traffic) begin
      if (model.queued(channel) < 4) begin
        model.push(profile_tlp(channel, profile, index));
        index++;
      end else begin
        #4.0;
      end
    end
  endtask

  task automatic run_feeders(int profile, int count);
    fork
      feeder(0, profile, count);
      feeder(1, profile, count);
      feeder(2, profile, count);
      feeder(3, profile, count);
    join
  endtask

  // Random egress backpressure until stopped
  task automatic backpressure(int lowest_percent);
    while (!stop_background) begin
      for (int j = 0; j < 4; j++)
        model.ready_percent[j] = model.random.chance(40) ? 100 : model.random.range(lowest_percent, 100);
      #(model.random.range(100, 400) * 1.0);
    end
    for (int j = 0; j < 4; j++)
      model.ready_percent[j] = 100;
  endtask

  function automatic pbuf_tlp send(int channel, int dest, tlp_kind_t kind, int payload, bit header4, bit td);
    pbuf_tlp tlp;
    tlp = model.make_tlp(channel, dest, kind, payload, header4, td);
    model.push(tlp);
    return tlp;
  endfunction

  //------------------------------------------------------------------------
  // Runs

  task automatic phase(string text);
    model.now = $realtime;
    model.note(text);
  endtask

  // Store-to-egress latency one TLP at a time, then four channels at full rate
  task automatic test_workload();
    pbuf_tlp tlp;
    real percent;
    real cycle_ns;
    power_up();
    enable_halt_watch();

    phase("one TLP at a time for the store-to-egress latency");
    model.latency_probe = 1'b1;
    for (int k = 0; k < 8; k++) begin
      tlp = send(k % 4, (k / 2) % 4, KIND_MEMORY_WRITE, 128, k % 2, k % 3 == 0);
      wait_arrival(tlp, 2000.0);
      #(40.0 + model.random.range(0, 1000) / 1000.0);
    end
    model.latency_probe = 1'b0;
    cycle_ns = 0.66667;
    void'($value$plusargs("period_ns=%f", cycle_ns));
    $display("store-to-egress latency, eop at the ingress pins to sop at the egress pins: %0.2f to %0.2f ns, %0.1f to %0.1f core cycles over %0d TLPs",
             model.latency_min, model.latency_max, model.latency_min / cycle_ns, model.latency_max / cycle_ns,
             model.latency_samples);
    if (model.latency_max - model.latency_min > 4.0 * cycle_ns)
      model.error($sformatf("store-to-egress latency varies by %0.2f ns without contention",
                            model.latency_max - model.latency_min));

    phase("four channels at full rate");
    fork
      run_feeders(PROFILE_WORKLOAD, 1000000);
      begin
        #400.0;
        model.measuring = 1'b1;
        #2000.0;
        model.measuring = 1'b0;
        stop_traffic = 1'b1;
      end
    join
    percent = 100.0 * real'(model.beats_measured) / real'(model.cycles_measured);
    $display("FIGURE line_rate_pct %0.2f", percent);
    if (percent < 99.5)
      $display("line rate %0.2f%% is below the 99.5%% that the specification asks", percent);
    drain(5000.0);
    end_checks();

    five_beat_line_rate();
    end_checks();
  endtask

  // Mixed sizes, header sizes, digests, classes, destinations, gaps and backpressure
  task automatic test_mixed();
    power_up();
    enable_halt_watch();
    set_mps(0, 3'd1);
    set_mps(1, 3'd2);
    set_mps(2, 3'd3);
    set_mps(3, 3'd0);
    model.settle_limits();
    model.link_junk_fields = 1'b1;
    for (int i = 0; i < 4; i++)
      model.link_gap_percent[i] = 5;
    fork
      backpressure(10);
    join_none
    run_feeders(PROFILE_MIXED, 400);
    stop_background = 1'b1;
    model.link_junk_fields = 1'b0;
    drain(8000.0);
    end_checks();
  endtask

  // One- and two-beat TLPs back to back on every channel
  task automatic test_small();
    bit [31:0] value;
    power_up();
    enable_halt_watch();
    run_feeders(PROFILE_SMALL, 1000);
    drain(5000.0);
    axi_read(REG_STATUS, value);
    if (value[3:0] != 0)
      model.error($sformatf("channels %b halted: a FIFO overflowed under legal credits", value[3:0]));
    end_checks();

    phase("aborted 4 KB TLPs, each followed by two one-beat TLPs and a 4 KB TLP, egress ready at 50% and 25%");
    for (int j = 0; j < 4; j++)
      if (mps_dws(model.mps[j]) < 11'd1024)
        set_mps(j, 3'd5);
    model.settle_limits();
    for (int round = 0; round < 2; round++) begin
      long_after_abort(50);
      long_after_abort(25);
    end
    end_checks();

    phase("two-beat TLPs on channel 3 aborted six times each, then replayed go-back-N sixteen times, one- and two-beat TLPs on the others");
    abort_storm(6, 0);
    abort_storm(16, 20);
    end_checks();

    phase("one- to four-beat TLPs on every channel at once, replayed go-back-N sixteen times");
    abort_storm_all(16);
    end_checks();

    abort_full();
  endtask

  // Every channel sends twelve TLPs of one to four beats, within its credits, and replays them
  // go-back-N, aborted, a number of times before they are stored. One- and three-beat TLPs are the hardest: a one-beat
  // TLP takes two steps where it is stored, and a three-beat TLP takes a chunk within 4.5 cycles.
  task automatic abort_storm_all(int rounds);
    pbuf_tlp tlp;
    bit [31:0] value;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 12; k++) begin
        tlp = model.make_tlp(i, (i + k) % 4, k < 7 ? KIND_MEMORY_WRITE : KIND_COMPLETION_DATA,
                             k % 3 == 0 ? model.random.range(1, 5) : model.random.range(14, 29), 1'b0, 1'b0);
        tlp.aborts_left = rounds;
        tlp.replay_behind = 20;
        model.push(tlp);
      end
    end
    for (int i = 0; i < 4; i++)
      wait_sent(i, 20000.0);
    drain(5000.0);
    axi_read(REG_STATUS, value);
    if (value[3:0] != 0)
      model.error($sformatf("STATUS %h: channels halted under aborted TLPs replayed %0d times on every channel",
                            value, rounds));
  endtask

  // Channel 3 sends twelve two-beat TLPs, each aborted a number of times before it is stored, back
  // to back or, with a window, replayed go-back-N behind the eleven others, while channels 0 to 2
  // send one- and two-beat TLPs at full rate. An aborted copy is sent on the credits of its replay,
  // so the credits no longer bound what waits in the FIFO, and it must still not overflow.
  task automatic abort_storm(int aborts, int window);
    pbuf_tlp tlps[$];
    pbuf_tlp tlp;
    bit [31:0] value;
    for (int k = 0; k < 12; k++) begin
      tlp = model.make_tlp(3, k % 4, k < 7 ? KIND_MEMORY_WRITE : KIND_COMPLETION_DATA, model.random.range(6, 13),
                           1'b0, 1'b0);
      tlp.aborts_left = aborts;
      tlp.replay_behind = window;
      tlps.push_back(tlp);
    end
    stop_background = 1'b0;
    fork
      small_stream(0);
      small_stream(1);
      small_stream(2);
    join_none
    foreach (tlps[n])
      model.push(tlps[n]);
    wait_sent(3, 20000.0);
    stop_background = 1'b1;
    drain(5000.0);
    stop_background = 1'b0;
    axi_read(REG_STATUS, value);
    if (value[3])
      model.error($sformatf("STATUS %h: channel 3 halted under aborted TLPs sent %0d times, window %0d", value,
                            aborts, window));
  endtask

  task automatic small_stream(int channel);
    while (!stop_background) begin
      if (model.queued(channel) < 4)
        model.push(small_tlp(channel, pick_dest()));
      else
        #4.0;
    end
  endtask

  // Channel 0 sends twelve times an aborted 4 KB write, two one-beat TLPs and a 4 KB completion
  // back to back, and replays each aborted write behind these three, all within its credits, while
  // egress 2 takes a beat in ready_percent of the cycles. The other channels send long TLPs, most
  // of them aborted, and the other egresses drain TLPs stored before. The FIFO must not overflow.
  // A halt is reported once and cleared by an rx reset, so that the run goes on.
  task automatic long_after_abort(int ready_percent);
    pbuf_tlp tlps[$];
    pbuf_tlp tlp;
    bit [31:0] value;
    realtime start;
    watch_halts = 1'b0;
    for (int j = 0; j < 4; j++)
      model.ready_percent[j] = 0;
    for (int i = 1; i < 4; i++)
      for (int k = 0; k < 6; k++)
        void'(send(i, k % 4, KIND_MEMORY_WRITE, 1024 - k, 1'b0, 1'b0));
    for (int i = 1; i < 4; i++)
      wait_link_idle(i, 3000.0);
    #500.0;
    for (int j = 0; j < 4; j++)
      model.ready_percent[j] = j == 2 ? ready_percent : 100;
    fork
      aborting_stream(1);
      aborting_stream(2);
      aborting_stream(3);
    join_none

    for (int n = 0; n < 12; n++) begin
      tlp = model.make_tlp(0, 2, KIND_MEMORY_WRITE, 1024, 1'b1, 1'b1);
      tlp.aborts_left = 1;
      tlp.replay_behind = 3;
      tlps.push_back(tlp);
      tlps.push_back(model.make_tlp(0, 2, n % 2 ? KIND_MEMORY_READ : KIND_COMPLETION, 0, 1'b0, 1'b0));
      tlps.push_back(model.make_tlp(0, 2, KIND_MESSAGE, 0, 1'b1, 1'b0));
      tlps.push_back(model.make_tlp(0, 2, KIND_COMPLETION_DATA, 1024, 1'b0, 1'b1));
    end
    foreach (tlps[n])
      model.push(tlps[n]);

    // a halted channel gets no credits back, so its link stops
    start = $realtime;
    while ((model.link_queue[0].size() != 0 || model.link_busy[0]) && irq !== 1'b1 && $realtime - start < 40000.0)
      #5.0;
    stop_background = 1'b1;
    #500.0;

    axi_read(REG_STATUS, value);
    if (value[0]) begin
      model.error($sformatf("channel 0 halted: FIFO overflow under legal credits, aborted 4 KB TLPs, egress 2 ready %0d%%",
                            ready_percent));
      foreach (tlps[n])
        if (!tlps[n].arrived)
          tlps[n].expect_also(OUTCOME_UNCOUNTED);
      model.halt_low[0]++;
      model.halt_high[0]++;
      model.link_queue[0].delete();
      rx_reset(0, 15.0);
      wait_credits(4'h1, 2000.0, "after the rx reset that ends the overflow halt");
      axi_write(REG_IRQ_STATUS, 32'h0000_0001);
    end else if (model.link_queue[0].size() != 0 || model.link_busy[0]) begin
      model.error($sformatf("channel 0 still has %0d TLPs to send: %s", model.link_queue[0].size(),
                            model.credit_text(0)));
    end
    drain(5000.0);
    stop_background = 1'b0;
    watch_halts = 1'b1;
  endtask

  // Long writes to every egress, most of them aborted once, until stopped
  task automatic aborting_stream(int channel);
    pbuf_tlp tlp;
    while (!stop_background) begin
      if (model.queued(channel) < 4) begin
        tlp = model.make_tlp(channel, model.random.range(0, 3), KIND_MEMORY_WRITE, model.random.range(65, 1024), 1'b0,
                             1'b0);
        if (model.random.chance(80))
          tlp.aborts_left = 1;
        model.push(tlp);
      end else begin
        #4.0;
      end
    end
  endtask

  // MPS drops at the ingress, at the egress after a change, and changes in flight
  task automatic test_mps();
    pbuf_tlp blockers[$];
    pbuf_tlp stored[$];
    pbuf_tlp tlp;
    bit [31:0] value;
    int dropped;
    power_up();
    enable_halt_watch();

    // drops at the ingress, some with abort on eop
    phase("drops at the ingress, some with abort on eop");
    set_mps(0, 3'd0);
    set_mps(1, 3'd1);
    set_mps(2, 3'd2);
    set_mps(3, 3'd5);
    #100.0;
    run_feeders(PROFILE_MPS, 150);
    drain(5000.0);
    check_counters();

    // TLPs stored behind a held egress, then its MPS lowered
    phase("TLPs stored behind a held egress, then its MPS lowered");
    set_mps(2, 3'd2);
    model.ready_percent[2] = 0;
    // The egress may take TLPs ahead of a held port (four to six seen), and the specification
    // bounds none, so eight TLPs from other channels stand before the ones that are checked.
    for (int k = 0; k < 4; k++) begin
      blockers.push_back(send(1, 2, KIND_MEMORY_WRITE, 64, 1'b1, 1'b0));
      blockers.push_back(send(3, 2, KIND_COMPLETION_DATA, 64, 1'b0, 1'b1));
    end
    wait_sent(1, 1000.0);
    wait_sent(3, 1000.0);
    #300.0;
    for (int k = 0; k < 6; k++) begin
      tlp = send(0, 2, k % 3 == 2 ? KIND_COMPLETION_DATA : KIND_MEMORY_WRITE, k % 2 == 0 ? 128 : 32, 1'b0,
                 k % 2 == 1);
      stored.push_back(tlp);
    end
    wait_sent(0, 1000.0);
    #300.0;
    set_mps(2, 3'd1);
    foreach (stored[n])
      if (stored[n].payload_count > 64) begin
        stored[n].expect_only(OUTCOME_EGRESS_MPS);
        dropped++;
      end
    #100.0;
    model.ready_percent[2] = 100;
    drain(3000.0);
    axi_read(REG_OUT_COUNT + 12'(32 * 2 + 4 * OUT_MPS), value);
    if (int'(value) != dropped)
      model.error($sformatf("OUT_COUNT2[1] is %0d after the MPS change, %0d expected", value, dropped));

    // MPS lowered while a long TLP to that egress is under way
    phase("MPS lowered while a long TLP to that egress is under way");
    set_mps(3, 3'd5);
    #100.0;
    for (int k = 0; k < 3; k++) begin
      tlp = send(1, 3, KIND_MEMORY_WRITE, 1000, 1'b0, 1'b1);
      for (int j = 0; j < 4; j++)
        void'(send(1, j, KIND_MEMORY_WRITE, 16, 1'b0, 1'b0));
      while (!tlp.started)
        #1.0;
      #(20.0 + 30.0 * k);
      set_mps(3, 3'd2);
      wait_sent(1, 2000.0);
      #300.0;
      set_mps(3, 3'd5);
    end
    drain(3000.0);

    // MPS changes while traffic flows
    phase("MPS changes while traffic flows");
    fork
      begin
        for (int k = 0; k < 8; k++) begin
          #(model.random.range(150, 400) * 1.0);
          set_mps(model.random.range(0, 3), 3'(model.random.range(0, 3)));
        end
      end
      run_feeders(PROFILE_MPS, 150);
    join
    drain(5000.0);
    end_checks();
  endtask

  // Aborts, malformed and cut TLPs, poison, header parity error, FIFO overflow
  task automatic test_errors();
    pbuf_tlp tlp;
    pbuf_tlp kept[$];
    bit [31:0] value;
    int arrived;
    int started;
    power_up();
    axi_write(REG_IRQ_ENABLE, 32'hFFFF);
    model.irq_enable = 16'hFFFF;

    // aborts with replay on channel 0, background elsewhere
    phase("aborts with replay on channel 0, background elsewhere");
    fork
      feeder(0, PROFILE_ABORT, 200);
      feeder(1, PROFILE_MIXED, 60);
      feeder(2, PROFILE_MIXED, 60);
      feeder(3, PROFILE_MIXED, 60);
    join
    drain(5000.0);

    // malformed lengths, cut TLPs and stray beats on channel 1
    phase("malformed lengths, cut TLPs and stray beats on channel 1");
    for (int k = 0; k < 24; k++) begin
      tlp = model.make_tlp(1, pick_dest(), k % 3 == 0 ? KIND_COMPLETION_DATA : KIND_MEMORY_WRITE,
                           model.random.range(9, 120), model.random.chance(50), model.random.chance(40));
      case (k % 6)
        0: tlp.damage = DAMAGE_EARLY_EOP;
        1: tlp.damage = DAMAGE_LATE_EOP;
        2: tlp.damage = DAMAGE_END_DW;
        3: tlp.damage = DAMAGE_CUT;
        default: tlp.damage = DAMAGE_NONE;
      endcase
      tlp.damage_beats = tlp.damage == DAMAGE_LATE_EOP ? model.random.range(1, 2) : 1;
      model.push(tlp);
      if (tlp.damage == DAMAGE_CUT)
        void'(send(1, pick_dest(), KIND_MEMORY_READ, 0, 1'b0, 1'b0));
      if (k % 8 == 7)
        model.push(model.make_stray(1));
      void'(send(1, pick_dest(), KIND_MEMORY_WRITE, model.random.range(1, 40), 1'b0, 1'b0));
    end

    // one-beat framing errors, and TLPs over MPS that are malformed too, which count as MPS drops
    for (int k = 0; k < 12; k++) begin
      case (k % 4)
        0: begin
          tlp = model.make_tlp(1, pick_dest(), KIND_MEMORY_WRITE, model.random.range(1, 4), 1'b0, 1'b0);
          tlp.damage = DAMAGE_END_DW;
        end
        1: begin
          tlp = model.make_tlp(1, pick_dest(), KIND_COMPLETION_DATA, model.random.range(6, 12), 1'b0, 1'b0);
          tlp.damage = DAMAGE_EARLY_EOP;
        end
        2: begin
          tlp = model.make_tlp(1, pick_dest(), KIND_MEMORY_READ, 0, model.random.chance(50), 1'b0);
          tlp.damage = DAMAGE_LATE_EOP;
        end
        default: begin
          tlp = model.make_tlp(1, pick_dest(), KIND_MEMORY_WRITE, model.random.range(129, 400), 1'b1,
                               model.random.chance(50));
          tlp.damage = k < 4 ? DAMAGE_EARLY_EOP : k < 8 ? DAMAGE_LATE_EOP : DAMAGE_END_DW;
        end
      endcase
      tlp.damage_beats = 1;
      if (k == 3)
        tlp.damage_beats = tlp.beat_count() - 1;
      model.push(tlp);
      void'(send(1, pick_dest(), KIND_COMPLETION, 0, 1'b0, 1'b0));
    end
    wait_sent(1, 5000.0);

    // payload parity errors on channel 2
    phase("payload parity errors on channel 2");
    drain(3000.0);
    axi_write(REG_IRQ_STATUS, 32'hFFFF);
    for (int k = 0; k < 16; k++) begin
      tlp = model.make_tlp(2, pick_dest(), k % 4 == 3 ? KIND_COMPLETION_DATA : KIND_MEMORY_WRITE,
                           model.random.range(1, 128), model.random.chance(50), model.random.chance(50));
      if (k % 2 == 0)
        void'(model.poison_random(tlp));
      if (k % 5 == 0)
        void'(model.poison_random(tlp));
      model.push(tlp);
    end
    wait_sent(2, 3000.0);
    drain(3000.0);
    axi_read(REG_IRQ_STATUS, value);
    if (value[15:12] != 4'b0100)
      model.error($sformatf("IRQ_STATUS poison bits %b, 0100 expected", value[15:12]));
    if (irq !== 1'b1)
      model.error("irq low with an enabled poison bit set");
    axi_write(REG_IRQ_STATUS, 32'h0000_4000);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF, "poison bit cleared");
    #10.0;
    if (irq !== 1'b0)
      model.error("irq high with no status bit set");
    check_counters();

    // header parity error on channel 3 with TLPs stored behind a held egress
    phase("header parity error on channel 3 with TLPs stored behind a held egress");
    model.ready_percent[3] = 0;
    for (int k = 0; k < 3; k++)
      kept.push_back(send(3, 3, KIND_MEMORY_WRITE, 64, 1'b1, 1'b0));
    wait_sent(3, 1000.0);
    #300.0;
    tlp = model.make_tlp(3, 3, KIND_MEMORY_WRITE, 32, 1'b0, 1'b0);
    tlp.apply_parity_error(0, 0);
    model.push(tlp);
    for (int k = 0; k < 3; k++)
      void'(send(3, k, KIND_MEMORY_WRITE, 16, 1'b0, 1'b0));
    wait_sent(3, 1000.0);
    #200.0;
    axi_read(REG_STATUS, value);
    if (value[3] != 1'b1 || value[7] != 1'b0)
      model.error($sformatf("STATUS %h after a header parity error on channel 3: halted and not accepting expected", value));
    axi_read(REG_IRQ_STATUS, value);
    if (value[3] != 1'b1)
      model.error($sformatf("IRQ_STATUS %h: channel 3 halt bit not set", value));
    if (irq !== 1'b1)
      model.error("irq low after a channel halt");

    // stored TLPs leave, but a halted channel gets no credits back
    phase("stored TLPs leave, but a halted channel gets no credits back");
    model.check_no_grants[3] = 1'b1;
    model.ready_percent[3] = 100;
    foreach (kept[n])
      wait_arrival(kept[n], 2000.0);
    #200.0;
    rx_reset(3, 15.0);
    wait_credits(4'h8, 2000.0, "after the rx reset that ends the halt");
    axi_write(REG_IRQ_STATUS, 32'h0000_0008);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF, "halt bit cleared");
    expect_register(REG_STATUS, 32'h1F0, 32'h1FF, "status after the rx reset");
    for (int k = 0; k < 8; k++)
      void'(send(3, pick_dest(), KIND_MEMORY_WRITE, model.random.range(1, 128), 1'b0, 1'b1));
    drain(3000.0);

    // FIFO overflow: channel 0 given 63 posted headers, against the allotment rule, and sent
    // one-beat TLPs back to back
    phase("FIFO overflow under an allotment of 63 posted headers with one-beat TLPs");
    kept.delete();
    set_hdr_allot(0, 63, 3, 5);
    wait_credits(4'h1, 2000.0, "after raising the header allotment");
    model.link_lossy[0] = 1'b1;
    for (int k = 0; k < 200; k++) begin
      tlp = model.make_tlp(0, k % 4, KIND_MESSAGE, 0, 1'b1, 1'b0);
      kept.push_back(tlp);
      model.push(tlp);
    end

    // once the channel halts its credits stop coming back, so the rest is never sent
    #1000.0;
    wait_link_idle(0, 500.0);
    model.link_queue[0].delete();
    model.link_lossy[0] = 1'b0;
    #300.0;
    axi_read(REG_STATUS, value);
    if (value[0] != 1'b1 || value[4] != 1'b0)
      model.error($sformatf("STATUS %h: channel 0 not halted after its FIFO overflowed", value));
    axi_read(REG_IRQ_STATUS, value);
    if (value[0] != 1'b1)
      model.error($sformatf("IRQ_STATUS %h: channel 0 halt bit not set after a FIFO overflow", value));
    model.halt_low[0]++;
    model.halt_high[0]++;
    model.check_no_grants[0] = 1'b1;
    #500.0;
    foreach (kept[n]) begin
      arrived += kept[n].arrived;
      started += kept[n].started;
    end
    if (arrived == 0 || arrived == started)
      model.error($sformatf("%0d of %0d TLPs arrived from the overflowing channel", arrived, started));
    set_hdr_allot(0, 7, 3, 5);
    rx_reset(0, 15.0);
    wait_credits(4'h1, 2000.0, "after the rx reset that ends the overflow halt");
    model.settle_limits();
    axi_write(REG_IRQ_STATUS, 32'h0000_FFFF);
    expect_register(REG_STATUS, 32'h1F0, 32'h1FF, "status after the overflow and rx reset");
    for (int k = 0; k < 8; k++)
      void'(send(0, pick_dest(), KIND_MEMORY_WRITE, model.random.range(1, 128), 1'b1, 1'b0));
    drain(3000.0);

    beyond_credits();
    end_checks();
  endtask

  // A link that breaks flow control: channel 1's link holds one chunk credit, over all classes,
  // and sends a whole 400-byte posted write (two chunks) without abort. The TLP takes no chunk, is
  // not stored, and the channel halts; the other channels go on.
  task automatic beyond_credits();
    pbuf_tlp tlp;
    bit [31:0] value;
    phase("a whole TLP sent beyond its link's chunk credits halts its channel");
    set_mps(2, 3'd2);
    rx_rst_n[1] = 1'b0;
    model.now = $realtime;
    model.link_reset(1);
    model.rx_reset_window(1, 200.0);
    set_chunk_allot(1, chunk_allot_value(1, 0, 0));
    #20.0;
    rx_rst_n[1] = 1'b1;
    model.link_in_reset[1] = 1'b0;
    wait_credits(4'h2, 2000.0, "after one chunk credit was allotted");
    model.settle_limits();
    #300.0;

    tlp = model.make_tlp(1, 2, KIND_MEMORY_WRITE, 100, 1'b0, 1'b0);
    model.link_rogue[1] = 1'b1;
    model.push(tlp);
    wait_sent(1, 1000.0);
    model.link_rogue[1] = 1'b0;
    tlp.expect_only(OUTCOME_UNCOUNTED);
    for (int k = 0; k < 8; k++)
      void'(send(k % 2 == 0 ? 0 : 3, pick_dest(), KIND_MEMORY_WRITE, model.random.range(1, 128), 1'b0, 1'b0));
    #300.0;
    axi_read(REG_STATUS, value);
    if (value[1] != 1'b1 || value[5] != 1'b0)
      model.error($sformatf("STATUS %h: channel 1 not halted after a TLP beyond its link's credits", value));
    axi_read(REG_IRQ_STATUS, value);
    if (value[1] != 1'b1)
      model.error($sformatf("IRQ_STATUS %h: channel 1 halt bit not set after a TLP beyond its link's credits", value));
    model.halt_low[1]++;
    model.halt_high[1]++;
    model.link_halted[1] = 1'b1;
    model.check_no_grants[1] = 1'b1;
    drain(3000.0);
    if (tlp.arrived)
      model.error($sformatf("%s, sent beyond its link's credits, was stored and sent", tlp.name()));

    rx_rst_n[1] = 1'b0;
    model.now = $realtime;
    model.link_reset(1);
    model.rx_reset_window(1, 200.0);
    set_chunk_allot(1, chunk_allot_value(default_chunk_allot(CLASS_POSTED), default_chunk_allot(CLASS_NONPOSTED),
                                         default_chunk_allot(CLASS_COMPLETION)));
    #20.0;
    rx_rst_n[1] = 1'b1;
    model.link_in_reset[1] = 1'b0;
    wait_credits(4'h2, 2000.0, "after the rx reset that ends the halt");
    model.settle_limits();
    axi_write(REG_IRQ_STATUS, 32'h0000_0002);
    expect_register(REG_STATUS, 32'h1F0, 32'h1FF, "status after the halt beyond the credits and the rx reset");
    for (int k = 0; k < 8; k++)
      void'(send(1, pick_dest(), KIND_MEMORY_WRITE, model.random.range(1, 128), 1'b1, 1'b0));
    drain(3000.0);
  endtask

  // Injected single and double errors, and ECRC errors
  task automatic test_ecc();
    pbuf_tlp tlp;
    bit [31:0] value;
    int dest;
    power_up();
    axi_write(REG_IRQ_ENABLE, 32'h0FF0);
    model.irq_enable = 16'h0FF0;
    phase("single and double errors injected on each channel");
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 4; i++)
        model.link_pause[i] = i == k % 4;
      wait_link_idle(k % 4, 2000.0);
      #150.0;
      axi_write(REG_ECC_INJECT, 32'((k % 4) << 2) | (k < 4 ? 32'h1 : 32'h2));
      #30.0;
      dest = (k + 1) % 4;
      tlp = model.make_tlp(k % 4, dest, KIND_MEMORY_WRITE, 8 + 15 * k, k % 2, k % 3 != 0);
      tlp.ecc_error = k < 4 ? 1 : 2;
      model.link_queue[k % 4].push_front(tlp);
      tlp.build_beats(model.random);
      model.link_pause[k % 4] = 1'b0;
      fork
        feeder((k + 1) % 4, PROFILE_MIXED, 20);
        feeder((k + 2) % 4, PROFILE_MIXED, 20);
        begin
          wait_arrival(tlp, 3000.0);
          expect_register(REG_ECC_INJECT, 32'((k % 4) << 2), 32'hF, "ECC_INJECT after its error was applied");
        end
      join
      if (k >= 4) begin
        axi_read(REG_IRQ_STATUS, value);
        if (value[4 + dest] != 1'b1)
          model.error($sformatf("IRQ_STATUS %h: uncorrectable error bit of egress %0d not set", value, dest));
        axi_write(REG_IRQ_STATUS, 32'h0000_00F0);
      end
    end
    for (int i = 0; i < 4; i++)
      model.link_pause[i] = 1'b0;
    drain(3000.0);

    // ECRC errors: a damaged digest or payload DW with parity to match
    phase("ECRC errors: a damaged digest or payload DW with parity to match");
    for (int k = 0; k < 24; k++) begin
      tlp = model.make_tlp(k % 4, pick_dest(), k % 3 == 0 ? KIND_MEMORY_READ : KIND_MEMORY_WRITE,
                           model.random.range(1, 128), k % 2, 1'b1);
      if (k % 2 == 0)
        tlp.dws[tlp.dws.size() - 1] = tlp.dws[tlp.dws.size() - 1] ^ (32'h1 << model.random.range(0, 31));
      else if (tlp.payload_count > 0)
      begin
        int position;
        position = tlp.header_dws + model.random.range(0, tlp.payload_count - 1);
        tlp.dws[position] = tlp.dws[position] ^ 32'h0001_0000;
      end
      model.push(tlp);
      void'(send(k % 4, pick_dest(), KIND_MEMORY_WRITE, model.random.range(1, 128), 1'b1, 1'b1));
    end
    drain(5000.0);
    axi_read(REG_IRQ_STATUS, value);
    if (value[11:8] == 4'b0000)
      model.error($sformatf("IRQ_STATUS %h: no ECRC error bit set", value));
    if (irq !== 1'b1)
      model.error("irq low with ECRC error bits set and enabled");
    axi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF, "all status bits cleared");
    end_checks();

    phase("corrected beats of egress 0 past 0xFFFF: one single error injected per write");
    corrected_count_stops();
  endtask

  // Channel 0 streams long TLPs to egress 0 while ECC_INJECT arms a single error for each next
  // payload beat. A write that comes before the armed error is applied replaces it, so the first
  // batch measures how many are applied, and the second takes the count past 0xFFFF with room.
  task automatic corrected_count_stops();
    bit [31:0] value;
    int applied;
    int more;
    bit [11:0] address;
    address = REG_OUT_COUNT + 12'(4 * OUT_CORRECTED);
    set_mps(0, 3'd5);
    model.settle_limits();
    axi_write(address, 32'h0);
    fork
      begin
        axi.write_repeat(REG_ECC_INJECT, 32'h1, 40000);
        #200.0;
        axi_read(address, value);
        applied = int'(value);
        $display("corrected beats after 40000 injections: %0d", applied);
        more = 0;
        if (applied < 20000 || applied > 40000)
          model.error($sformatf("OUT_COUNT0[2] counts %0d corrected beats after 40000 injected single errors",
                                applied));
        else
          more = int'(real'(16'hFFFF - applied) * 40000.0 / real'(applied) * 1.05) + 500;
        axi.write_repeat(REG_ECC_INJECT, 32'h1, more);
        #200.0;
        stop_traffic = 1'b1;
      end
      while (!stop_traffic) begin
        if (model.queued(0) < 4) begin
          void'(send(0, 0, KIND_MEMORY_WRITE, 1024, 1'b0, 1'b0));
          void'(send(0, 0, KIND_COMPLETION_DATA, 1024, 1'b0, 1'b0));
        end else begin
          #20.0;
        end
      end
    join
    drain(5000.0);
    stop_traffic = 1'b0;
    expect_register(address, 32'hFFFF, 32'hFFFF_FFFF, "OUT_COUNT0[2] after more than 0xFFFF corrected beats");
  endtask


  // Backpressure and np_stall: posted TLPs pass, two non-posted at most after the rise
  task automatic test_order();
    pbuf_tlp tlp;
    realtime episode_start;
    power_up();
    enable_halt_watch();

    // np_stall rising with non-posted TLPs already taken
    phase("np_stall rising with non-posted TLPs already taken");
    model.ready_percent[1] = 0;
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 2; k++)
        void'(send(i, 1, KIND_MEMORY_READ, 0, k % 2, 1'b0));
      void'(send(i, 1, KIND_MEMORY_WRITE, 32, 1'b0, 1'b0));
      void'(send(i, 1, KIND_MEMORY_READ, 0, 1'b1, 1'b0));
      void'(send(i, 1, KIND_COMPLETION_DATA, 16, 1'b0, 1'b0));
    end
    #400.0;
    model.np_stall[1] = 1'b1;
    #40.0;
    model.ready_percent[1] = 100;
    #600.0;
    model.check_posted_passed(1, $realtime - 500.0);
    model.np_stall[1] = 1'b0;
    drain(3000.0);

    // long stalls on egress 0 with full ready, random elsewhere
    phase("long stalls on egress 0 with full ready, random elsewhere");
    fork
      begin
        while (!stop_background) begin
          for (int j = 1; j < 4; j++) begin
            model.ready_percent[j] = model.random.chance(30) ? 100 : model.random.range(20, 100);
            model.np_stall[j] = model.random.chance(50);
          end
          #(model.random.range(50, 300) * 1.0);
        end
      end
      begin
        while (!stop_background) begin
          model.np_stall[0] = 1'b1;
          episode_start = $realtime;
          #(model.random.range(800, 1400) * 1.0);
          model.check_posted_passed(0, $realtime - 500.0);
          model.np_stall[0] = 1'b0;
          #(model.random.range(100, 300) * 1.0);
        end
      end
    join_none
    run_feeders(PROFILE_ORDER, 300);
    stop_background = 1'b1;
    #1500.0;
    drain(5000.0);
    end_checks();
  endtask

  task automatic rx_reset(int channel, realtime length);
    rx_rst_n[channel] = 1'b0;
    model.now = $realtime;
    model.link_reset(channel);
    model.rx_reset_window(channel, 200.0);
    #(length);
    rx_rst_n[channel] = 1'b1;
    model.link_in_reset[channel] = 1'b0;
  endtask

  // Each channel reset alone in mid-traffic, and with TLPs stored behind held egresses
  task automatic test_rx_reset();
    pbuf_tlp tlp;
    pbuf_tlp stuck[$];
    int order[4];
    int hdr_stuck[3];
    int chunk_stuck[3];
    bit [31:0] value;
    realtime taken;
    power_up();
    enable_halt_watch();

    phase("each channel reset alone in mid-traffic");
    order = '{0, 1, 2, 3};
    order.shuffle();
    fork
      run_feeders(PROFILE_MIXED, 200);
      begin
        for (int n = 0; n < 4; n++) begin
          #(model.random.range(150, 450) + model.random.range(0, 999) / 1000.0);
          rx_reset(order[n], model.random.range(10, 20) + model.random.range(0, 999) / 1000.0);
          tlp = model.make_tlp(order[n], pick_dest(), KIND_MESSAGE, 0, 1'b1, 1'b0);
          tlp.build_beats(model.random);
          model.link_queue[order[n]].push_front(tlp);
          wait_arrival(tlp, 1000.0);
          $display("channel %0d: first TLP after its reset went out %0.2f ns after the first grant", order[n],
                   tlp.sop_sent_time - model.first_grant_time[order[n]]);
        end
      end
    join
    drain(5000.0);
    check_counters();

    // A reset that comes again a few nanoseconds after it ended meets the channel while it
    // restarts, before its first grant
    phase("each channel reset twice in mid-traffic, the second time before its first grant");
    order.shuffle();
    fork
      run_feeders(PROFILE_MIXED, 80);
      begin
        for (int n = 0; n < 4; n++) begin
          #(model.random.range(100, 300) + model.random.range(0, 999) / 1000.0);
          rx_reset(order[n], model.random.range(10, 20) + model.random.range(0, 999) / 1000.0);
          #(1.0 + model.random.range(0, 11999) / 1000.0);
          fork
            rx_reset(order[n], 24.0 + model.random.range(0, 999) / 1000.0);
            begin
              #6.0;
              axi.read(REG_STATUS, value, taken);
              if (rx_rst_n[order[n]] !== 1'b0)
                model.error("STATUS read during an rx reset ended after the reset");
              else if (value[4 + order[n]] || value[order[n]])
                model.error($sformatf("STATUS %h while channel %0d is in reset: accepting or halted", value,
                                      order[n]));
            end
          join
          tlp = model.make_tlp(order[n], pick_dest(), KIND_MEMORY_WRITE, 4, 1'b0, 1'b0);
          tlp.build_beats(model.random);
          model.link_queue[order[n]].push_front(tlp);
          wait_arrival(tlp, 1000.0);
        end
      end
    join
    drain(5000.0);
    check_counters();

    // channel 0 reset with its TLPs stored behind blockers of channel 1 at held egresses
    phase("channel 0 reset with its TLPs stored behind blockers of channel 1 at held egresses");
    for (int j = 0; j < 4; j++)
      model.ready_percent[j] = 0;
    for (int j = 0; j < 6; j++)
      void'(send(1, j % 3, KIND_MEMORY_WRITE, 128, 1'b1, 1'b1));
    wait_sent(1, 1000.0);
    #300.0;
    for (int k = 0; k < 3; k++)
      stuck.push_back(send(0, k, KIND_MEMORY_WRITE, 65 + 20 * k, 1'b0, 1'b0));
    for (int k = 0; k < 2; k++)
      stuck.push_back(send(0, 1 + k, KIND_COMPLETION_DATA, 40, 1'b0, 1'b1));
    wait_sent(0, 1000.0);
    #400.0;
    foreach (stuck[n]) begin
      hdr_stuck[stuck[n].class_id]++;
      chunk_stuck[stuck[n].class_id] += stuck[n].chunks;
    end
    rx_reset(0, 15.0);
    wait_grants_quiet(0, 300.0, 3000.0);
    for (int k = 0; k < 3; k++)
      if (model.hdr_held[0][k] != model.hdr_allot[0][k] - hdr_stuck[k]
          || model.chunk_held[0][k] != model.chunk_allot[0][k] - chunk_stuck[k])
        model.error($sformatf("after the reset with TLPs stored, class %0d: %0d headers and %0d chunks granted, %0d and %0d expected",
                              k, model.hdr_held[0][k], model.chunk_held[0][k], model.hdr_allot[0][k] - hdr_stuck[k],
                              model.chunk_allot[0][k] - chunk_stuck[k]));
    for (int j = 0; j < 4; j++)
      model.ready_percent[j] = 100;
    drain(3000.0);
    end_checks();
  endtask

  // core reset at an arbitrary phase, twice: in heavy traffic and with TLPs stored
  task automatic test_core_reset();
    pbuf_tlp tlp;
    bit [31:0] value;
    realtime taken;
    power_up();
    axi_write(REG_MPS + 12'h4, 32'h3);
    model.mps[1] = 3'd3;
    model.settle_limits();

    for (int round = 0; round < 2; round++) begin
      phase(round == 0 ? "core reset in mid-traffic" : "core reset with TLPs stored behind held egresses");
      if (round == 1)
        for (int j = 0; j < 4; j++)
          model.ready_percent[j] = j == 2 ? 100 : 0;
      fork
        run_feeders(PROFILE_MIXED, 1000000);
        begin
          #(model.random.range(500, 900) + model.random.range(0, 999) / 1000.0);
          stop_traffic = 1'b1;
        end
      join
      stop_traffic = 1'b0;

      core_rst_n = 1'b0;
      model.now = $realtime;
      for (int i = 0; i < 4; i++) begin
        model.link_reset(i);
        model.link_queue[i].delete();
        model.link_pause[i] = i != 0;
      end
      #8.0;

      // the slave answers during the core reset
      expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "status during core reset");
      expect_register(REG_IN_COUNT, 32'h0, 32'hFFFF_FFFF, "counter during core reset");
      expect_register(REG_MPS + 12'h4, 32'h3, 32'h7, "MPS1 during core reset");
      axi_write(REG_MPS + 12'h8, 32'h2);

      // beats during the core reset are ignored
      model.link_rogue[3] = 1'b1;
      model.link_pause[3] = 1'b0;
      tlp = model.make_tlp(3, 2, KIND_MEMORY_WRITE, 16, 1'b0, 1'b0);
      model.push(tlp);
      wait_sent(3, 100.0);
      model.link_rogue[3] = 1'b0;
      model.link_pause[3] = 1'b1;
      #(5.0 + model.random.range(0, 9999) / 1000.0);

      // release, with a register read in the first cfg cycle and a TLP at the first grant
      for (int j = 0; j < 4; j++)
        model.ready_percent[j] = 100;
      tlp = model.make_tlp(0, 1, KIND_MESSAGE, 0, 1'b1, 1'b0);
      model.push(tlp);
      fork
        axi.read(REG_STATUS, value, taken);
        begin
          core_rst_n = 1'b1;
          model.now = $realtime;
          model.core_reset_done();
          for (int i = 0; i < 4; i++)
            model.link_in_reset[i] = 1'b0;
        end
      join
      wait_credits(4'hE, 2000.0, "after core reset");
      for (int i = 1; i < 4; i++)
        model.link_pause[i] = 1'b0;
      wait_arrival(tlp, 1000.0);
      $display("core reset %0d: first TLP went out %0.2f ns after the first grant", round,
               tlp.sop_sent_time - model.first_grant_time[0]);
      run_feeders(PROFILE_MIXED, 30);
      drain(3000.0);
      end_checks();
    end

    // core resets among long TLPs, some aborted, leave the whole buffer free
    phase("core resets among long TLPs, then every chunk in use");
    share_every_chunk();
    for (int round = 0; round < 6; round++) begin
      fork
        run_feeders(PROFILE_LONG, 1000000);
        begin
          #(model.random.range(200, 600) + model.random.range(0, 999) / 1000.0);
          stop_traffic = 1'b1;
        end
      join
      stop_traffic = 1'b0;
      core_reset_pulse(10.0 + model.random.range(0, 5999) / 1000.0);
    end
    enable_halt_watch();
    run_feeders(PROFILE_SMALL, 300);
    drain(5000.0);
    fill_buffer(2);
    default_chunk_shares();
    end_checks();
  endtask

  // A core reset that cuts traffic at an arbitrary phase; the links lose what they hold
  task automatic core_reset_pulse(realtime length);
    core_rst_n = 1'b0;
    model.now = $realtime;
    for (int i = 0; i < 4; i++) begin
      model.link_reset(i);
      model.link_queue[i].delete();
    end
    #(length);
    core_rst_n = 1'b1;
    model.now = $realtime;
    model.core_reset_done();
    for (int i = 0; i < 4; i++)
      model.link_in_reset[i] = 1'b0;
    wait_credits(4'hF, 2000.0, "after a core reset in long TLPs");
  endtask

  // cfg reset at an arbitrary phase: traffic goes on with the reset values of the registers
  task automatic test_cfg_reset();
    pbuf_tlp tlp;
    bit [31:0] value;
    realtime taken;
    realtime released;
    power_up();
    set_mps(1, 3'd3);
    set_hdr_allot(2, 4, 3, 5);
    axi_write(REG_ECC_INJECT, 32'h4);
    axi_write(REG_IRQ_ENABLE, 32'hFFFF);
    for (int k = 0; k < 4; k++) begin
      tlp = model.make_tlp(k, 0, KIND_MEMORY_WRITE, 32, 1'b0, 1'b0);
      void'(model.poison_random(tlp));
      model.push(tlp);
    end
    #300.0;
    expect_register(REG_IRQ_STATUS, 32'hF000, 32'hF000, "poison bits before cfg reset");
    phase("cfg reset in mid-traffic");

    fork
      run_feeders(PROFILE_MIXED, 150);
      begin
        #(model.random.range(300, 700) + model.random.range(0, 999) / 1000.0);
        cfg_rst_n = 1'b0;
        model.now = $realtime;
        for (int j = 0; j < 4; j++)
          if (model.mps[j] != 3'd2)
            model.mps_change(j, 3'd2, 150.0, 60.0);
        model.registers_reset();
        #6.0;
        fork
          begin
            axi.read(REG_MPS + 12'h4, value, taken);
            if (taken < released)
              model.error("a read completed during cfg reset");
            if (value != 32'h2)
              model.error($sformatf("MPS1 reads %h after cfg reset, 2 expected", value));
            expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after cfg reset, before any write");
          end
          begin
            #(15.0 + model.random.range(0, 9999) / 1000.0);
            cfg_rst_n = 1'b1;
            released = $realtime;
          end
        join
        axi_write(REG_IRQ_ENABLE, 32'h000F);
        model.irq_enable = 16'h000F;
      end
    join
    drain(5000.0);
    expect_register(REG_IRQ_ENABLE, 32'h000F, 32'hFFFF, "IRQ_ENABLE written just after cfg reset");
    expect_register(REG_HDR_ALLOT + 12'h8, 32'h0005_0307, 32'h3F3F3F, "HDR_ALLOT2 after cfg reset");
    expect_register(REG_ECC_INJECT, 32'h0, 32'hF, "ECC_INJECT after cfg reset");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'h0FFF, "IRQ_STATUS after cfg reset");
    if (irq !== 1'b0)
      model.error("irq high after cfg reset with no status bit");
    end_checks();
  endtask

  // Poison events on channel 1 against W1C clears of its status bit
  task automatic poison_events();
    pbuf_tlp tlp;
    bit [31:0] value;
    realtime taken;
    for (int k = 0; k < 40; k++) begin
      #(model.random.range(20, 120) * 1.0);
      tlp = model.make_tlp(1, pick_dest(), KIND_MEMORY_WRITE, model.random.range(8, 64), 1'b0, 1'b0);
      void'(model.poison_random(tlp));
      model.push(tlp);
      if (model.random.chance(40)) begin
        value = model.random.chance(20) ? 32'h0 : 32'h0000_2000;
        axi.write(REG_IRQ_STATUS, value, taken);
        if (value[13])
          poison_clear = taken;
      end
    end
  endtask

  // A write with AW and W apart; irq, high before, must stay high at least until the write is taken
  task automatic write_irq_held(bit [11:0] address, bit [31:0] data, int w_delay, int aw_delay, bit [11:0] idle_address,
                                bit [31:0] idle_data, string what);
    realtime taken;
    bit done;
    bit reported;
    fork
      begin
        axi.write(address, data, taken, w_delay, aw_delay, idle_address, idle_data);
        done = 1'b1;
      end
      while (!done) begin
        @(negedge core_clk);
        if (axi.write_busy && !axi.write_accepted && irq !== 1'b1 && !reported) begin
          model.now = $realtime;
          model.error($sformatf("irq fell before the write to %h was taken (%s)", address, what));
          reported = 1'b1;
        end
      end
    join
    #10.0;
    if (irq !== 1'b1)
      model.error($sformatf("irq low after the write to %h (%s)", address, what));
  endtask

  // One counter driven past 0xFFFF: stray beats on channel 0, each a malformed drop
  task automatic counter_stops();
    bit [31:0] value;
    axi_write(REG_IN_COUNT + 12'(4 * IN_MALFORMED), 32'h0);
    model.stray_count[0] = 0;
    model.link_strays[0] = 16'hFFFF - 3;
    while (model.link_strays[0] > 0)
      #100.0;
    #100.0;
    expect_register(REG_IN_COUNT + 12'(4 * IN_MALFORMED), 32'hFFFC, 32'hFFFF_FFFF, "IN_COUNT0[2] three below 0xFFFF");
    model.link_strays[0] = 9;
    while (model.link_strays[0] > 0)
      #10.0;
    #100.0;
    expect_register(REG_IN_COUNT + 12'(4 * IN_MALFORMED), 32'hFFFF, 32'hFFFF_FFFF,
                    "IN_COUNT0[2] after 0xFFFF + 6 events");
    axi_write(REG_IN_COUNT + 12'(4 * IN_MALFORMED), 32'h0);
    model.stray_count[0] = 0;
    model.link_strays[0] = 5;
    while (model.link_strays[0] > 0)
      #10.0;
    #100.0;
    expect_register(REG_IN_COUNT + 12'(4 * IN_MALFORMED), 32'h5, 32'hFFFF_FFFF,
                    "IN_COUNT0[2] cleared after it stopped");
  endtask

  // Register map, reserved bits, same-cycle read and write, counters and W1C under traffic
  task automatic test_axi();
    bit [31:0] value;
    realtime taken;
    realtime write_taken;
    realtime clear_time[8];
    bit [31:0] last_read[8];
    bit [11:0] address;
    int unit;
    int low;
    int high;
    bit [11:0] unlisted[7];
    int read_unit[$];
    realtime read_clear[$];
    realtime read_time[$];
    bit [31:0] read_value[$];
    unlisted = '{12'h044, 12'h0FC, 12'h118, 12'h11C, 12'h214, 12'h300, 12'hFFC};
    power_up();

    expect_register(REG_ID, {16'h5042, 8'd1, 8'(NUM_BANKS)}, 32'hFFFF_FFFF, "ID");
    expect_register(REG_STATUS, 32'h1F0, 32'hFFFF_FFFF, "STATUS");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    for (int n = 0; n < 4; n++) begin
      expect_register(REG_MPS + 12'(4 * n), 32'h2, 32'hFFFF_FFFF, "MPS reset value");
      expect_register(REG_HDR_ALLOT + 12'(4 * n), 32'h0005_0307, 32'hFFFF_FFFF, "HDR_ALLOT reset value");
      expect_register(REG_CHUNK_ALLOT + 12'(4 * n),
                      32'(default_chunk_allot(0)) | (32'(default_chunk_allot(1)) << 10) | (32'(default_chunk_allot(2)) << 20),
                      32'hFFFF_FFFF, "CHUNK_ALLOT reset value");
    end
    expect_register(REG_ECC_INJECT, 32'h0, 32'hFFFF_FFFF, "ECC_INJECT reset value");

    // unlisted addresses read 0 and keep nothing
    phase("unlisted addresses read 0 and keep nothing");
    foreach (unlisted[n]) begin
      address = unlisted[n];
      axi_write(address, 32'hFFFF_FFFF);
      expect_register(address, 32'h0, 32'hFFFF_FFFF, "unlisted address");
    end

    // read-only registers ignore writes; reserved bits read 0
    phase("read-only registers ignore writes; reserved bits read 0");
    axi_write(REG_ID, 32'h0);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_ID, {16'h5042, 8'd1, 8'(NUM_BANKS)}, 32'hFFFF_FFFF, "ID after a write");
    expect_register(REG_STATUS, 32'h1F0, 32'hFFFF_FFFF, "STATUS after a write");
    axi_write(REG_MPS + 12'h4, 32'hFFFF_FFF8 | 32'h3);
    expect_register(REG_MPS + 12'h4, 32'h3, 32'hFFFF_FFFF, "MPS1 with reserved bits written");
    axi_write(REG_HDR_ALLOT, 32'hC0C0_C0C0 | 32'h0005_0307);
    expect_register(REG_HDR_ALLOT, 32'h0005_0307, 32'hFFFF_FFFF, "HDR_ALLOT0 with reserved bits written");
    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h0000_FFFF, 32'hFFFF_FFFF, "IRQ_ENABLE with reserved bits written");
    axi_write(REG_ECC_INJECT, 32'hFFFF_FFF0 | 32'hC);
    expect_register(REG_ECC_INJECT, 32'hC, 32'hFFFF_FFFF, "ECC_INJECT with reserved bits written");
    axi_write(REG_ECC_INJECT, 32'h0);
    model.irq_enable = 16'hFFFF;

    // a read and a write offered together: the write goes first
    phase("a read and a write offered together: the write goes first");
    for (int k = 0; k < 4; k++) begin
      fork
        axi.write(REG_MPS + 12'h8, 32'(k), write_taken);
        axi.read(REG_MPS + 12'h8, value, taken);
      join
      if (value != 32'(k))
        model.error($sformatf("read offered with a write to MPS2 returned %h, %h expected", value, k));
    end
    axi.write(REG_MPS + 12'h8, 32'h2, write_taken, 3);
    expect_register(REG_MPS + 12'h8, 32'h2, 32'hFFFF_FFFF, "MPS2 written with W after AW");
    model.mps[1] = 3'd3;

    // W1C: a 0 keeps a bit, a 1 clears only its own bit
    phase("W1C: a 0 keeps a bit, a 1 clears only its own bit");
    axi_write(REG_IRQ_ENABLE, 32'h4000);
    for (int i = 1; i < 3; i++) begin
      pbuf_tlp tlp;
      tlp = model.make_tlp(i, 0, KIND_MEMORY_WRITE, 32, 1'b0, 1'b0);
      void'(model.poison_random(tlp));
      model.push(tlp);
      wait_arrival(tlp, 1000.0);
    end
    #20.0;
    expect_register(REG_IRQ_STATUS, 32'h6000, 32'hFFFF_FFFF, "poison bits of channels 1 and 2");
    if (irq !== 1'b1)
      model.error("irq low with IRQ_STATUS bit 14 set and enabled");

    // IRQ_ENABLE changes only at the handshake of a write to it, whatever the pins show before
    phase("IRQ_ENABLE changes only at the handshake of a write to it");

    // the slave last took other data
    axi_write(REG_MPS, 32'h2);
    write_irq_held(REG_IRQ_ENABLE, 32'h2000, 6, 0, REG_IRQ_ENABLE, 32'h0, "W after AW, data pins at 0 while W waits");
    expect_register(REG_IRQ_ENABLE, 32'h2000, 32'hFFFF_FFFF, "IRQ_ENABLE written with W after AW");
    write_irq_held(REG_MPS, 32'h2, 0, 6, REG_IRQ_ENABLE, 32'h0, "MPS0 written with AW after W, IRQ_ENABLE on the address pins while AW waits");
    expect_register(REG_IRQ_ENABLE, 32'h2000, 32'hFFFF_FFFF, "IRQ_ENABLE after a write to MPS0 with AW after W");
    write_irq_held(REG_IRQ_ENABLE, 32'h4000, 0, 4, REG_MPS, 32'h0, "AW after W");
    expect_register(REG_IRQ_ENABLE, 32'h4000, 32'hFFFF_FFFF, "IRQ_ENABLE written with AW after W");
    expect_register(REG_MPS, 32'h2, 32'hFFFF_FFFF, "MPS0 after the writes with AW and W apart");

    axi_write(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'h6000, 32'hFFFF_FFFF, "IRQ_STATUS after writing 0");
    axi_write(REG_IRQ_STATUS, 32'h2000);
    expect_register(REG_IRQ_STATUS, 32'h4000, 32'hFFFF_FFFF, "IRQ_STATUS after clearing bit 13");
    if (irq !== 1'b1)
      model.error("irq low with IRQ_STATUS bit 14 still set and enabled");
    axi_write(REG_IRQ_STATUS, 32'h4000);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing bit 14");
    #10.0;
    if (irq !== 1'b0)
      model.error("irq high after its status bit was cleared");
    axi_write(REG_IRQ_ENABLE, 32'hFFFF);

    // lowered allotments hold the grants until enough space is freed
    phase("lowered allotments hold the grants until enough space is freed");
    set_hdr_allot(2, 3, 1, 2);
    axi_write(REG_CHUNK_ALLOT + 12'h8, 32'd9 | (32'd1 << 10) | (32'd5 << 20));
    model.set_chunk_allot(2, 32'd9 | (32'd1 << 10) | (32'd5 << 20));
    for (int k = 0; k < 20; k++) begin
      void'(send(2, pick_dest(), KIND_MEMORY_WRITE, model.random.range(65, 128), 1'b0, 1'b0));
      void'(send(2, pick_dest(), KIND_COMPLETION_DATA, model.random.range(65, 128), 1'b0, 1'b1));
      void'(send(2, pick_dest(), KIND_IO_WRITE, 1, 1'b0, 1'b0));
    end
    drain(4000.0);
    model.settle_limits();
    for (int k = 0; k < 40; k++)
      model.push(model.random_tlp(2, pick_dest(), 64));
    drain(4000.0);
    set_hdr_allot(2, 7, 3, 5);
    model.set_chunk_allot(2, 32'(default_chunk_allot(0)) | (32'(default_chunk_allot(1)) << 10) | (32'(default_chunk_allot(2)) << 20));
    axi_write(REG_CHUNK_ALLOT + 12'h8, 32'(default_chunk_allot(0)) | (32'(default_chunk_allot(1)) << 10) | (32'(default_chunk_allot(2)) << 20));
    wait_credits(4'h4, 1000.0, "after restoring the allotments");
    model.settle_limits();

    // counters read and cleared while TLPs are counted
    phase("counters read and cleared while TLPs are counted");
    axi.random_ready_percent = 70;
    for (int n = 0; n < 8; n++)
      clear_time[n] = 0.0;
    fork
      begin
        fork
          run_feeders(PROFILE_POSTED, 250);
          poison_events();
        join
        stop_background = 1'b1;
      end
      begin
        while (!stop_background) begin
          unit = model.random.range(0, 7);
          address = unit < 4 ? REG_IN_COUNT + 12'(32 * unit) : REG_OUT_COUNT + 12'(32 * (unit - 4));
          if (model.random.chance(30)) begin
            axi.write(address, model.random.next(), taken);
            clear_time[unit] = taken;
            last_read[unit] = 0;
          end else begin
            axi.read(address, value, taken);
            read_unit.push_back(unit);
            read_clear.push_back(clear_time[unit]);
            read_time.push_back(taken);
            read_value.push_back(value);
            if (value < last_read[unit])
              model.error($sformatf("%s_COUNT%0d[0] went down from %0d to %0d without a clear",
                                    unit < 4 ? "IN" : "OUT", unit % 4, last_read[unit], value));
            last_read[unit] = value;
          end
        end
      end
    join
    axi.random_ready_percent = 100;
    drain(5000.0);

    // reads that met counted events, judged once every TLP is out
    phase("reads that met counted events, judged once every TLP is out");
    foreach (read_unit[n]) begin
      model.counter_window(read_unit[n] % 4, read_unit[n] >= 4, read_clear[n], read_time[n], low, high);
      if (int'(read_value[n]) < low || int'(read_value[n]) > high)
        model.error($sformatf("%s_COUNT%0d[0] read %0d at %0.1f ns, %0d to %0d possible (cleared at %0.1f ns)",
                              read_unit[n] < 4 ? "IN" : "OUT", read_unit[n] % 4, read_value[n], read_time[n], low, high,
                              read_clear[n]));
    end

    for (int n = 0; n < 8; n++) begin
      address = n < 4 ? REG_IN_COUNT + 12'(32 * n) : REG_OUT_COUNT + 12'(32 * (n - 4));
      axi.read(address, value, taken);
      model.counter_window(n % 4, n >= 4, clear_time[n], taken, low, high);
      if (int'(value) < low || int'(value) > high)
        model.error($sformatf("%s_COUNT%0d[0] reads %0d after the traffic, %0d to %0d expected (cleared at %0.1f ns)",
                              n < 4 ? "IN" : "OUT", n % 4, value, low, high, clear_time[n]));
    end
    axi.read(REG_IRQ_STATUS, value, taken);
    model.poison_window(1, poison_clear, taken, low, high);
    if (value[13] && high == 0 || !value[13] && low != 0)
      model.error($sformatf("IRQ_STATUS poison bit of channel 1 is %0b after W1C clears, %0d to %0d events after the last clear",
                            value[13], low, high));
    if (irq !== (value[15:0] != 0))
      model.error($sformatf("irq is %b with IRQ_STATUS %h and every bit enabled", irq, value));
    axi_write(REG_IRQ_STATUS, 32'hFFFF);
    #10.0;
    if (irq !== 1'b0)
      model.error("irq high after every status bit was cleared");

    phase("a counter stops at 0xFFFF and counts again after a clear");
    counter_stops();
  endtask

  // Bank conflicts from aligned channels, a full buffer, chunk reuse next to aborts, and allotment
  // moved between channels at run time
  task automatic test_banks();
    bit [31:0] value;
    int sizes[5];
    sizes = '{1024, 512, 256, 128, 64};
    power_up();
    enable_halt_watch();

    // aligned 1 KB writes on all channels at once
    phase("aligned 1 KB writes on all channels at once");
    for (int j = 0; j < 4; j++)
      set_mps(j, 3'd3);
    model.settle_limits();
    for (int i = 0; i < 4; i++)
      model.link_pause[i] = 1'b1;
    for (int k = 0; k < 12; k++)
      for (int i = 0; i < 4; i++)
        void'(send(i, (i + k) % 4, KIND_MEMORY_WRITE, 256, 1'b1, 1'b0));
    #50.0;
    for (int i = 0; i < 4; i++)
      model.link_pause[i] = 1'b0;
    drain(5000.0);

    // full buffer: every egress held, credits stop the links
    phase("full buffer: every egress held, credits stop the links");
    for (int j = 0; j < 4; j++) begin
      set_mps(j, 3'(5 + j % 3));
      model.ready_percent[j] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      foreach (sizes[n]) begin
        void'(send(i, model.random.range(0, 3), KIND_MEMORY_WRITE, sizes[n], 1'b0, 1'b1));
        void'(send(i, model.random.range(0, 3), KIND_COMPLETION_DATA, sizes[n], 1'b0, 1'b0));
      end
      for (int k = 0; k < 4; k++)
        void'(send(i, model.random.range(0, 3), KIND_IO_WRITE, 1, 1'b0, 1'b0));
    end
    #2500.0;
    for (int i = 0; i < 4; i++)
      if (model.link_queue[i].size() == 0)
        model.error($sformatf("channel %0d sent everything into a full buffer", i));
    axi_read(REG_STATUS, value);
    if (value[3:0] != 0)
      model.error($sformatf("STATUS %h: a channel halted with a full buffer", value));
    for (int j = 0; j < 4; j++)
      model.ready_percent[j] = 100;
    drain(6000.0);

    // every chunk in use, three times
    phase("every chunk in use: allotments that add up to the whole buffer, egresses held");
    share_every_chunk();
    fill_buffer(3);
    default_chunk_shares();

    // nearly full buffer: held completions, large posted writes with aborts on channel 0
    phase("nearly full buffer: held completions, large posted writes with aborts on channel 0");
    for (int j = 0; j < 4; j++)
      set_mps(j, 3'd4);
    model.settle_limits();
    model.ready_percent[0] = 0;
    model.ready_percent[1] = 0;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 5; k++)
        void'(send(i, k % 2, KIND_COMPLETION_DATA, 384, 1'b0, 1'b0));
      for (int k = 0; k < 3; k++)
        void'(send(i, k % 2, KIND_IO_WRITE, 1, 1'b0, 1'b0));
    end
    for (int i = 0; i < 4; i++)
      wait_sent(i, 3000.0);
    fork
      reuse_stream(0);
      reuse_stream(1);
      reuse_stream(2);
      reuse_stream(3);
    join
    model.ready_percent[0] = 100;
    model.ready_percent[1] = 100;
    drain(6000.0);

    allotment_move();
    end_checks();

    header_move();
    end_checks();
  endtask

  // New chunk allotments on every channel. Credits that the link holds over a lowered allotment
  // are used up by a few TLPs of each class with data, and are not granted again.
  task automatic chunk_allot_all(bit [31:0] value);
    for (int i = 0; i < 4; i++)
      set_chunk_allot(i, value);
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 2; k++) begin
        void'(send(i, pick_dest(), KIND_MEMORY_WRITE, model.random.range(1, 64), 1'b0, 1'b0));
        void'(send(i, pick_dest(), KIND_IO_WRITE, 1, 1'b0, 1'b0));
        void'(send(i, pick_dest(), KIND_COMPLETION_DATA, model.random.range(1, 64), 1'b0, 1'b0));
      end
    drain(3000.0);
    model.settle_limits();
  endtask

  // Allotments that share out every chunk of the buffer: a non-posted header carries at most
  // one chunk, so the fourth non-posted chunk goes to posted TLPs
  task automatic share_every_chunk();
    for (int j = 0; j < 4; j++)
      if (mps_dws(model.mps[j]) < 11'd1024)
        set_mps(j, 3'd5);
    chunk_allot_all(chunk_allot_value(default_chunk_allot(CLASS_POSTED) + 1, 3,
                                      default_chunk_allot(CLASS_COMPLETION)));
  endtask

  task automatic default_chunk_shares();
    chunk_allot_all(chunk_allot_value(default_chunk_allot(CLASS_POSTED), default_chunk_allot(CLASS_NONPOSTED),
                                      default_chunk_allot(CLASS_COMPLETION)));
  endtask

  // TLPs whose charges use up a number of chunks of one class: 16, 8, 4, 2 and 1 chunks
  function automatic void share_tlps(ref pbuf_tlp tlps[$], input int channel, input int class_id, input int left);
    int chunks;
    int payload;
    tlp_kind_t kind;
    chunks = 16;
    while (left > 0) begin
      while (chunks > left)
        chunks = chunks / 2;
      payload = 64 * chunks - model.random.range(0, 47);
      if (class_id == CLASS_NONPOSTED) begin
        tlps.push_back(model.make_tlp(channel, pick_dest(), KIND_ATOMIC, 8, model.random.chance(50),
                                      model.random.chance(50)));
        chunks = 1;
      end else begin
        kind = class_id == CLASS_POSTED ? KIND_MEMORY_WRITE : KIND_COMPLETION_DATA;
        tlps.push_back(model.make_tlp(channel, pick_dest(), kind, payload,
                                      class_id == CLASS_POSTED && model.random.chance(50), model.random.chance(50)));
      end
      left -= chunks;
    end
  endfunction

  // One-chunk TLPs for the credits that come back while every egress is held, until none comes
  // back. Each is nine beats long, so that one left without a chunk still has its eop in the FIFO
  // and is not yet counted as stored.
  task automatic use_returned_credits();
    int sent;
    for (int pass = 0; pass < 8; pass++) begin
      sent = 0;
      for (int i = 0; i < 4; i++)
        for (int k = 0; k < 3; k++)
          for (int n = 0; n < model.hdr_held[i][k] && n < model.chunk_held[i][k]; n++) begin
            if (k == CLASS_NONPOSTED)
              void'(send(i, pick_dest(), KIND_ATOMIC, 8, 1'b0, 1'b0));
            else
              void'(send(i, pick_dest(), k == CLASS_POSTED ? KIND_MEMORY_WRITE : KIND_COMPLETION_DATA, 64, 1'b0,
                         1'b0));
            sent++;
          end
      if (sent == 0)
        break;
      for (int i = 0; i < 4; i++)
        wait_sent(i, 3000.0);
      #300.0;
    end
  endtask

  // Behind held egresses every chunk fills and every TLP sent is stored; the egresses then let
  // go in a random order. A held egress reads ahead of its pins, and a chunk that it frees before
  // the rest of its TLP is read leaves room that no credit stands for, so a missing chunk would go
  // unseen. Each egress therefore first gets three one-chunk TLPs, more than it reads ahead, and
  // the credits of the one it reads whole are sent again.
  task automatic fill_buffer(int rounds);
    pbuf_tlp tlps[$];
    bit [31:0] value;
    int order[4];
    for (int round = 0; round < rounds; round++) begin
      for (int j = 0; j < 4; j++)
        model.ready_percent[j] = 0;
      for (int i = 0; i < 4; i++) begin
        void'(send(i, i, KIND_MEMORY_WRITE, 64, 1'b0, 1'b0));
        void'(send(i, i, KIND_COMPLETION_DATA, 64, 1'b0, 1'b0));
        void'(send(i, i, KIND_MEMORY_WRITE, 64, 1'b0, 1'b0));
      end
      for (int i = 0; i < 4; i++)
        wait_sent(i, 3000.0);
      #300.0;

      for (int i = 0; i < 4; i++) begin
        tlps.delete();
        share_tlps(tlps, i, CLASS_POSTED, model.chunk_allot[i][CLASS_POSTED] - 2);
        share_tlps(tlps, i, CLASS_NONPOSTED, model.chunk_allot[i][CLASS_NONPOSTED]);
        share_tlps(tlps, i, CLASS_COMPLETION, model.chunk_allot[i][CLASS_COMPLETION] - 1);
        tlps.shuffle();
        foreach (tlps[n])
          model.push(tlps[n]);
      end
      for (int i = 0; i < 4; i++)
        wait_sent(i, 3000.0);
      #400.0;
      use_returned_credits();
      expect_stored($sformatf("every chunk in use, round %0d", round));
      axi_read(REG_STATUS, value);
      if (value[3:0] != 0)
        model.error($sformatf("STATUS %h: a channel halted with every chunk in use", value));

      order = '{0, 1, 2, 3};
      order.shuffle();
      for (int n = 0; n < 4; n++) begin
        model.ready_percent[order[n]] = 100;
        #(model.random.range(0, 300) * 1.0);
      end
      drain(5000.0);
    end
  endtask

  task automatic reuse_stream(int channel);
    pbuf_tlp tlp;
    for (int k = 0; k < 32; k++) begin
      while (model.queued(channel) >= 4)
        #4.0;
      tlp = model.make_tlp(channel, 2 + (k + channel) % 2, KIND_MEMORY_WRITE, model.random.range(300, 512),
                           model.random.chance(50), model.random.chance(50));
      if (channel == 0 && model.random.chance(40))
        tlp.aborts_left = 1;
      model.push(tlp);
    end
    wait_sent(channel, 5000.0);
  endtask

  // Allotment moved at run time from a channel that holds nearly every chunk to the other three.
  // The moved channel's TLPs are sent on credits granted before the move, and the raised channels
  // send on what they are granted; with the egresses held, only space that no channel holds may
  // be granted.
  task automatic allotment_move();
    int moved;

    phase("allotments set while every channel is in reset");
    moved = model.random.range(0, 3);
    for (int i = 0; i < 4; i++) begin
      rx_rst_n[i] = 1'b0;
      model.link_reset(i);
    end
    for (int j = 0; j < 4; j++)
      set_mps(j, 3'd5);
    for (int i = 0; i < 4; i++) begin
      set_hdr_allot(i, i == moved ? 15 : 5, 0, 0);
      set_chunk_allot(i, chunk_allot_value(i == moved ? 200 : 18, 0, 0));
    end
    #20.0;
    for (int i = 0; i < 4; i++) begin
      rx_rst_n[i] = 1'b1;
      model.link_in_reset[i] = 1'b0;
    end
    wait_credits(4'hF, 2000.0, "after the allotments were set");
    model.settle_limits();
    start_buffer_credit_watch();

    phase($sformatf("egresses held; allotment moved from channel %0d to the others", moved));
    for (int j = 0; j < 4; j++)
      model.ready_percent[j] = 0;
    set_hdr_allot(moved, 5, 0, 0);
    set_chunk_allot(moved, chunk_allot_value(18, 0, 0));
    for (int i = 0; i < 4; i++)
      if (i != moved)
        set_chunk_allot(i, chunk_allot_value(79, 0, 0));
    #100.0;

    phase("the other channels send on what they are granted");
    for (int i = 0; i < 4; i++) begin
      if (i == moved)
        continue;
      for (int n = 0; n < 5; n++)
        void'(send(i, (i + n) % 4, KIND_MEMORY_WRITE, n == 4 ? 900 : 1024, model.random.chance(50),
                   model.random.chance(50)));
    end
    #800.0;

    phase($sformatf("channel %0d sends on the credits that it holds", moved));
    for (int n = 0; n < 12; n++)
      void'(send(moved, n % 4, KIND_MEMORY_WRITE, 1024, model.random.chance(50), model.random.chance(50)));
    wait_sent(moved, 2500.0);
    #200.0;

    phase("egresses ready for 30000 core cycles");
    drain(20000.0);
    watch_buffer_credits = 1'b0;
  endtask

  // Header allotment moved near the buffer's 128 headers. The links hold 116 header credits, one
  // channel's allotment is lowered below what it holds and the others are raised to 128 in all, so
  // only the twelve free headers may be granted while the requests of the raised channels stay up.
  // The credits over all channels are judged before any TLP is sent, since the count from the pins
  // is exact only then.
  task automatic header_move();
    int moved;
    int held;

    phase("header allotments of 116 in all, set while every channel is in reset");
    moved = model.random.range(0, 3);
    for (int i = 0; i < 4; i++) begin
      rx_rst_n[i] = 1'b0;
      model.link_reset(i);
    end
    for (int i = 0; i < 4; i++) begin
      set_hdr_allot(i, i == moved ? 32 : 28, 0, 0);
      set_chunk_allot(i, chunk_allot_value(64, 0, 0));
    end
    #20.0;
    for (int i = 0; i < 4; i++) begin
      rx_rst_n[i] = 1'b1;
      model.link_in_reset[i] = 1'b0;
    end
    wait_credits(4'hF, 2000.0, "after the header allotments were set");
    model.settle_limits();
    start_buffer_credit_watch();

    phase($sformatf("egresses held; header allotment moved from channel %0d to the others", moved));
    for (int j = 0; j < 4; j++)
      model.ready_percent[j] = 0;
    set_hdr_allot(moved, 20, 0, 0);
    for (int i = 0; i < 4; i++)
      if (i != moved)
        set_hdr_allot(i, 36, 0, 0);
    #200.0;
    watch_buffer_credits = 1'b0;

    phase("every channel sends a one-chunk TLP on each header credit that it holds");
    for (int i = 0; i < 4; i++) begin
      held = model.hdr_held[i][CLASS_POSTED];
      for (int n = 0; n < held; n++)
        void'(send(i, (i + n) % 4, KIND_MEMORY_WRITE, model.random.range(1, 64), 1'b0, 1'b0));
    end
    for (int i = 0; i < 4; i++)
      wait_link_idle(i, 3000.0);
    #200.0;

    phase("egresses ready");
    drain(8000.0);
  endtask

  task automatic test_header_move();
    power_up();
    enable_halt_watch();
    header_move();
    end_checks();
  endtask

  task automatic test_allot_move();
    power_up();
    enable_halt_watch();
    allotment_move();
    end_checks();
  endtask

  // Aborted copies into a full buffer. Every channel is given 32 posted headers and 64 posted
  // chunks, so the allotments add up to the whole buffer, and fills them behind held egresses with
  // TLPs of three beats or more. Each channel that then sends aborted copies holds back one TLP of a
  // chunk, so that the one chunk free for it is the one that its replay is charged to. Its aborted
  // three-beat copies come every 4.5 core cycles, and each takes that chunk at its sop.
  task automatic abort_full();
    int channel;
    for (int j = 0; j < 4; j++)
      set_mps(j, 3'd5);
    model.settle_limits();
    allot_in_reset(32, 64);

    channel = model.random.range(0, 3);
    phase($sformatf("full buffer: channel %0d sends 100 aborted copies of a three-beat TLP back to back, then the TLP", channel));
    aborts_into_full_buffer(4'b0001 << channel);

    phase("full buffer: every channel sends 100 aborted copies of a three-beat TLP back to back, then the TLP");
    aborts_into_full_buffer(4'hF);

    phase($sformatf("channel %0d reset amid aborted copies, stored TLPs between aborted copies, each channel reset amid aborted copies behind a long stored TLP, then every chunk in use", channel));
    kept_chunks_back(channel);

    phase("eight chunk credits left on every link: every channel sends 30 aborted copies of 3 to 130 beats with damaged headers back to back, then the three-beat TLP");
    damaged_copies(1'b0);

    phase("one chunk credit left on every link: every channel sends 30 aborted copies of 3 to 130 beats with damaged headers back to back, then the three-beat TLP");
    damaged_copies(1'b1);
    end_checks();
  endtask

  task automatic test_abort_full();
    power_up();
    enable_halt_watch();
    abort_full();
  endtask

  // Chunks kept from aborted copies go back at a channel reset, and where a stored TLP closes with
  // kept chunks to spare. A chunk lost on the way would leave one TLP of the whole-buffer fill
  // without space.
  task automatic kept_chunks_back(int channel);
    pbuf_tlp tlp;
    bit [31:0] value;
    realtime sop;
    tlp = model.make_tlp(channel, pick_dest(), KIND_MEMORY_WRITE, 100, 1'b1, 1'b0);
    tlp.aborts_left = 40;
    model.push(tlp);

    // Each copy reuses the two chunks of the copy before it, the second nine beats after its sop.
    // With the reset pin falling 3.5 ns after a sop, the channel enters reset while that second
    // chunk is still kept.
    while (tlp.aborts_sent < 3)
      #1.0;
    sop = tlp.last_sop_time;
    while (tlp.last_sop_time == sop)
      #0.5;
    #3.5;
    rx_reset(channel, 15.0);
    wait_credits(4'b0001 << channel, 2000.0, "after the reset amid aborted copies");

    // copies still in the FIFO at the reset are lost uncounted
    tlp.aborts_sure = tlp.aborts_sent > 3 ? tlp.aborts_sent - 3 : 0;

    for (int k = 0; k < 6; k++) begin
      tlp = model.make_tlp(channel, pick_dest(), KIND_MEMORY_WRITE, 64 * model.random.range(2, 4), 1'b0, 1'b0);
      tlp.aborts_left = 3;
      tlp.replay_behind = 1;
      model.push(tlp);
      void'(send(channel, pick_dest(), KIND_MEMORY_WRITE, model.random.range(20, 64), 1'b1, 1'b0));
    end
    wait_sent(channel, 3000.0);
    drain(3000.0);

    for (int i = 0; i < 4; i++)
      kept_behind_stored(i);

    for (int j = 0; j < 4; j++)
      model.ready_percent[j] = 0;
    for (int i = 0; i < 4; i++)
      fill_posted(i, 1'b0);
    for (int i = 0; i < 4; i++)
      wait_sent(i, 3000.0);
    #300.0;
    expect_stored("every chunk in use after chunks were kept");
    axi_read(REG_STATUS, value);
    if (value[3:0] != 0)
      model.error($sformatf("STATUS %h: a channel halted with every chunk in use", value));
    for (int j = 0; j < 4; j++)
      model.ready_percent[j] = 100;
    drain(6000.0);
  endtask

  // Chunks kept from aborted copies that follow a long stored TLP, given back by a channel reset
  // while the stored TLP's entries still leave the chunk list, one a cycle. Only the kept chunks
  // may go back: the stored TLP keeps its own until it is sent. A chunk freed early or twice would
  // show as corrupted or lost data here, or in the fill of every chunk that follows.
  task automatic kept_behind_stored(int channel);
    pbuf_tlp tlp;
    for (int round = 0; round < 16; round++) begin
      for (int j = 0; j < 4; j++)
        model.ready_percent[j] = 0;
      void'(send(channel, pick_dest(), KIND_MEMORY_WRITE, 4096 - 64 * (round % 4), 1'b1, 1'b0));
      tlp = model.make_tlp(channel, pick_dest(), KIND_MEMORY_WRITE, 100, 1'b1, 1'b0);
      tlp.aborts_left = 40;
      model.push(tlp);
      while (tlp.aborts_sent < 1)
        #0.5;
      #(0.5 * round);
      rx_reset(channel, 15.0);
      wait_credits(4'b0001 << channel, 2000.0, "after the reset behind a stored TLP");
      tlp.aborts_sure = tlp.aborts_sent > 3 ? tlp.aborts_sent - 3 : 0;
      for (int k = 0; k < 4; k++)
        void'(send(channel, pick_dest(), KIND_MEMORY_WRITE, model.random.range(64, 512), 1'b1, 1'b0));
      wait_sent(channel, 3000.0);
      #200.0;
      for (int j = 0; j < 4; j++)
        model.ready_percent[j] = 100;
      drain(3000.0);
    end
  endtask

  // New allotments of posted credits alone on every channel, written while the channels are in reset
  task automatic allot_in_reset(int headers, int chunks);
    for (int i = 0; i < 4; i++) begin
      rx_rst_n[i] = 1'b0;
      model.now = $realtime;
      model.link_reset(i);
      model.rx_reset_window(i, 200.0);
    end
    for (int i = 0; i < 4; i++) begin
      set_hdr_allot(i, headers, 0, 0);
      set_chunk_allot(i, chunk_allot_value(chunks, 0, 0));
    end
    #20.0;
    for (int i = 0; i < 4; i++) begin
      rx_rst_n[i] = 1'b1;
      model.link_in_reset[i] = 1'b0;
    end
    wait_credits(4'hF, 2000.0, "after the allotments set in reset");
    model.settle_limits();
  endtask

  // 32 posted TLPs of three beats or more, 64 chunks, less one TLP of one chunk where asked
  function automatic void fill_posted(int channel, bit spare);
    for (int k = 0; k < 2; k++)
      void'(send(channel, (channel + k) % 4, KIND_MEMORY_WRITE, 1024, model.random.chance(50), model.random.chance(50)));
    for (int k = 0; k < 2; k++)
      void'(send(channel, (channel + k + 2) % 4, KIND_MEMORY_WRITE, 100, model.random.chance(50),
                 model.random.chance(50)));
    for (int k = 0; k < (spare ? 27 : 28); k++)
      void'(send(channel, pick_dest(), KIND_MEMORY_WRITE, model.random.range(20, 64), model.random.chance(50),
                 model.random.chance(50)));
  endfunction

  task automatic aborts_into_full_buffer(bit [3:0] aborting);
    pbuf_tlp copies[4];
    bit [31:0] value;
    int low;
    int high;
    for (int j = 0; j < 4; j++)
      model.ready_percent[j] = 0;

    // fill every credit, less one TLP of one chunk on each aborting channel
    for (int i = 0; i < 4; i++)
      fill_posted(i, aborting[i]);
    for (int i = 0; i < 4; i++)
      wait_sent(i, 3000.0);
    #300.0;
    for (int i = 0; i < 4; i++)
      if (model.hdr_held[i][CLASS_POSTED] != int'(aborting[i]) || model.chunk_held[i][CLASS_POSTED] != int'(aborting[i]))
        model.error($sformatf("buffer not full before the aborted copies: %s", model.credit_text(i)));

    // 4-DW header and 20 payload DWs: three beats, abort on the eop beat
    for (int i = 0; i < 4; i++)
      if (aborting[i]) begin
        copies[i] = model.make_tlp(i, (i + 1) % 4, KIND_MEMORY_WRITE, 20, 1'b1, 1'b0);
        copies[i].aborts_left = 100;
        model.push(copies[i]);
      end
    for (int i = 0; i < 4; i++)
      wait_sent(i, 3000.0);
    #300.0;

    axi_read(REG_STATUS, value);
    if (value[3:0] != 0)
      model.error($sformatf("STATUS %h: a channel halted under aborted copies into a full buffer", value));
    axi_read(REG_IRQ_STATUS, value);
    if (value[3:0] != 0)
      model.error($sformatf("IRQ_STATUS %h: halt bits set under aborted copies into a full buffer", value));
    for (int i = 0; i < 4; i++) begin
      axi_read(REG_IN_COUNT + 12'(32 * i + 4 * IN_ABORT), value);
      model.counter_range(i, 1'b0, IN_ABORT, low, high);
      if (int'(value) < low || int'(value) > high)
        model.error($sformatf("IN_COUNT%0d aborts %0d, %0d to %0d expected", i, value, low, high));
    end
    expect_stored("aborted copies into a full buffer, then their replays");

    for (int j = 0; j < 4; j++)
      model.ready_percent[j] = 100;
    drain(6000.0);
    for (int i = 0; i < 4; i++)
      if (aborting[i] && !copies[i].arrived)
        model.error($sformatf("%s, replayed after 100 aborted copies, was not sent", copies[i].name()));
  endtask

  // Aborted copies whose LCRC failed, so that their headers hold any Fmt, Type and Length and their
  // frames any length, on the credits of a three-beat replay. The buffer holds 24 posted TLPs of
  // 56 chunks a channel, so that each link keeps 8 chunk credits and 32 chunks are free, or with
  // full set 31 TLPs of 63 chunks, so that each link keeps one. Copies longer than their replay's
  // credits must not take the chunks that the other links' credits stand for.
  task automatic damaged_copies(bit full);
    pbuf_tlp replays[4];
    bit [31:0] value;
    int dropped[4];
    int left;
    left = full ? 1 : 8;
    for (int j = 0; j < 4; j++)
      model.ready_percent[j] = 0;
    for (int i = 0; i < 4; i++) begin
      if (full) begin
        fill_posted(i, 1'b1);
      end else begin
        for (int k = 0; k < 2; k++)
          void'(send(i, (i + k) % 4, KIND_MEMORY_WRITE, 1024, model.random.chance(50), model.random.chance(50)));
        for (int k = 0; k < 2; k++)
          void'(send(i, (i + k + 2) % 4, KIND_MEMORY_WRITE, 100, model.random.chance(50), model.random.chance(50)));
        for (int k = 0; k < 20; k++)
          void'(send(i, pick_dest(), KIND_MEMORY_WRITE, model.random.range(20, 64), model.random.chance(50),
                     model.random.chance(50)));
      end
    end
    for (int i = 0; i < 4; i++)
      wait_sent(i, 3000.0);
    #300.0;
    for (int i = 0; i < 4; i++) begin
      if (model.chunk_held[i][CLASS_POSTED] != left)
        model.error($sformatf("buffer not filled as planned before the damaged copies: %s", model.credit_text(i)));
      dropped[i] = 0;
      for (int n = IN_MALFORMED; n <= IN_ABORT; n++) begin
        axi_read(REG_IN_COUNT + 12'(32 * i + 4 * n), value);
        dropped[i] -= int'(value);
      end
    end

    // 3-DW header and 20 payload DWs: three beats
    for (int i = 0; i < 4; i++) begin
      replays[i] = model.make_tlp(i, (i + 1) % 4, KIND_MEMORY_WRITE, 20, 1'b0, 1'b0);
      model.add_damaged_copies(replays[i], 30, 3, 130);
      model.push(replays[i]);
    end
    for (int i = 0; i < 4; i++)
      wait_sent(i, 20000.0);
    #300.0;

    axi_read(REG_STATUS, value);
    if (value[3:0] != 0)
      model.error($sformatf("STATUS %h: a channel halted under damaged aborted copies", value));
    for (int i = 0; i < 4; i++) begin
      for (int n = IN_MALFORMED; n <= IN_ABORT; n++) begin
        axi_read(REG_IN_COUNT + 12'(32 * i + 4 * n), value);
        dropped[i] += int'(value);
      end
      if (dropped[i] != 30)
        model.error($sformatf("channel %0d: %0d malformed and aborted drops counted for 30 damaged copies", i, dropped[i]));
    end
    expect_stored("damaged aborted copies, then their replays");

    for (int j = 0; j < 4; j++)
      model.ready_percent[j] = 100;
    drain(6000.0);
    for (int i = 0; i < 4; i++)
      if (!replays[i].arrived)
        model.error($sformatf("%s, replayed after 30 damaged aborted copies, was not sent", replays[i].name()));
  endtask

  // Link beats over link cycles, in percent, in a window of sustained traffic after a warm-up
  task automatic measure_line_rate(int profile, realtime window, output real percent);
    model.beats_measured = 0;
    model.cycles_measured = 0;
    fork
      run_feeders(profile, 1000000);
      begin
        #500.0;
        model.measuring = 1'b1;
        #(window);
        model.measuring = 1'b0;
        stop_traffic = 1'b1;
      end
    join
    percent = 100.0 * real'(model.beats_measured) / real'(model.cycles_measured);
    drain(5000.0);
  endtask

  // MPS-sized posted writes with 4-DW headers and digests at MPS 128: five-beat TLPs, each to the
  // next egress in turn, so that every egress needs a TLP every 7.5 core cycles
  task automatic five_beat_line_rate();
    real percent;
    for (int j = 0; j < 4; j++)
      set_mps(j, 3'd0);
    #200.0;
    model.settle_limits();

    phase("five-beat TLPs on four channels, default allotments");
    measure_line_rate(PROFILE_LINE_ROTATE, 4000.0, percent);
    $display("line rate of five-beat TLPs with the default allotments: %0.2f%%", percent);

    // The non-posted and completion header credits that the links hold are used up by TLPs
    // without data and are not granted again.
    phase("five-beat TLPs on four channels, 15 posted headers a channel");
    for (int i = 0; i < 4; i++)
      set_hdr_allot(i, 15, 0, 0);
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++)
        void'(send(i, pick_dest(), KIND_MEMORY_READ, 0, 1'b0, 1'b0));
      for (int k = 0; k < 5; k++)
        void'(send(i, pick_dest(), KIND_COMPLETION, 0, 1'b0, 1'b0));
    end
    drain(3000.0);
    model.settle_limits();
    measure_line_rate(PROFILE_LINE_ROTATE, 4000.0, percent);
    $display("line rate of five-beat TLPs with 15 posted headers: %0.2f%%", percent);
    if (percent < 99.5)
      model.error($sformatf("five-beat TLPs reach %0.2f%% of line rate, under 99.5%%", percent));
  endtask

  task automatic test_line_rate();
    power_up();
    enable_halt_watch();
    five_beat_line_rate();
    end_checks();
  endtask

  // Beats that an egress has moved and core cycles that it has seen, from its monitor
  function automatic longint egress_beats(int egress);
    case (egress)
      0: return gen_port[0].egress.beats_moved;
      1: return gen_port[1].egress.beats_moved;
      2: return gen_port[2].egress.beats_moved;
      default: return gen_port[3].egress.beats_moved;
    endcase
  endfunction

  function automatic longint core_cycles();
    return gen_port[0].egress.cycle;
  endfunction

  // Headers 7/3/0 and chunks 60/4/0 on every channel. The completion credits that the links hold
  // are used up first by five completions of six chunks each, so that the chunks granted never
  // exceed the buffer.
  task automatic sixty_posted_chunks();
    for (int j = 0; j < 4; j++)
      set_mps(j, 3'd5);
    #200.0;
    for (int i = 0; i < 4; i++) begin
      set_hdr_allot(i, 7, 3, 0);
      set_chunk_allot(i, chunk_allot_value(default_chunk_allot(CLASS_POSTED), 4, 0));
    end
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 5; k++)
        void'(send(i, pick_dest(), KIND_COMPLETION_DATA, 384, 1'b0, 1'b0));
    drain(5000.0);
    model.settle_limits();
    for (int i = 0; i < 4; i++)
      set_chunk_allot(i, chunk_allot_value(60, 4, 0));
    wait_credits(4'hF, 2000.0, "after raising the posted chunk allotment");
    model.settle_limits();
  endtask

  // Beats per core cycle of egresses that hold more stored TLPs than they can send. The measured
  // egresses are held while the links fill the buffer, egress 0 alone from every channel or each
  // egress from its own channel, and are then let go together. With the links stopped first, the
  // egresses send only what is stored, apart from the four TLPs that each link still had queued.
  task automatic egress_rate(bit [2:0] mps, bit alone, bit links_on, realtime window);
    longint beats[4];
    longint cycles;
    int measured;
    measured = alone ? 1 : 4;
    for (int j = 0; j < 4; j++)
      set_mps(j, mps);
    #200.0;
    for (int j = 0; j < measured; j++)
      model.ready_percent[j] = 0;
    fork
      run_feeders(alone ? PROFILE_LINE_ONE : PROFILE_LINE_OWN, 1000000);
      begin
        #2000.0;
        if (!links_on) begin
          stop_traffic = 1'b1;
          #200.0;
        end
        for (int j = 0; j < 4; j++) begin
          model.ready_percent[j] = 100;
          beats[j] = egress_beats(j);
        end
        cycles = core_cycles();
        #(window);
        for (int j = 0; j < 4; j++)
          beats[j] = egress_beats(j) - beats[j];
        cycles = core_cycles() - cycles;
        stop_traffic = 1'b1;
      end
    join
    $display("RATE %s, links %s, MPS %0d B: egress 0 %0d beats in %0d core cycles, %0.2f%% of one beat per cycle%s",
             alone ? "egress 0 alone" : "all four egresses", links_on ? "sending" : "stopped", 128 << mps, beats[0],
             cycles, 100.0 * real'(beats[0]) / real'(cycles),
             alone ? "" : $sformatf(", all four %0.2f%%", 25.0 * real'(beats[0] + beats[1] + beats[2] + beats[3])
                                                          / real'(cycles)));
    drain(20000.0);
  endtask

  // Throughput figures: one egress with more stored TLPs than it can send, and the line rate of
  // MPS-sized posted writes, each channel to its own egress, at every MPS. This run checks no
  // figure and is not among the sign-off runs; it is started by hand with +test=rates.
  task automatic test_rates();
    real percent;
    int sizes[6];
    sizes = '{3, 11, 19, 27, 32, 43};
    power_up();
    enable_halt_watch();

    phase("line rate, each channel to its own egress, default allotments");
    for (int m = 0; m < 6; m++) begin
      for (int j = 0; j < 4; j++)
        set_mps(j, 3'(m));
      #200.0;
      model.settle_limits();
      measure_line_rate(PROFILE_LINE_OWN, 4000.0, percent);
      $display("RATE line rate at MPS %0d B, default allotments: %0.2f%%", 128 << m, percent);
    end

    phase("line rate at MPS 4096, 60 posted chunks a channel");
    sixty_posted_chunks();
    measure_line_rate(PROFILE_LINE_OWN, 4000.0, percent);
    $display("RATE line rate at MPS 4096 B, headers 7/3/0 and chunks 60/4/0: %0.2f%%", percent);

    // Payloads of 3, 11, 19, 27, 32 and 43 DWs behind a 4-DW header and with a digest make TLPs
    // of one to six beats
    phase("line rate of one- to six-beat TLPs, each channel to its own egress, 15 posted headers");
    for (int i = 0; i < 4; i++)
      set_hdr_allot(i, 15, 3, 0);
    wait_credits(4'hF, 2000.0, "after raising the posted header allotment");
    model.settle_limits();
    foreach (sizes[n]) begin
      line_payload = sizes[n];
      measure_line_rate(PROFILE_LINE_SIZE, 4000.0, percent);
      $display("RATE line rate of %0d-beat TLPs (%0d payload DWs), 15 posted headers: %0.2f%%", n + 1, sizes[n],
               percent);
    end

    // 29 posted headers hold 29 TLPs of 512 bytes in 58 chunks, and 60 chunks three of 4 KB
    phase("egresses with more stored TLPs than they can send");
    for (int i = 0; i < 4; i++)
      set_hdr_allot(i, 29, 3, 0);
    wait_credits(4'hF, 2000.0, "after raising the posted header allotment");
    model.settle_limits();
    for (int m = 2; m <= 5; m += 3) begin
      egress_rate(3'(m), 1'b1, 1'b1, 2000.0);
      egress_rate(3'(m), 1'b1, 1'b0, 600.0);
      egress_rate(3'(m), 1'b0, 1'b1, 1000.0);
      egress_rate(3'(m), 1'b0, 1'b0, m == 2 ? 350.0 : 250.0);
    end
    end_checks();
  endtask

  //------------------------------------------------------------------------

  initial begin
    bit [63:0] seed;
    test_name = plusarg_test();
    seed = plusarg_seed();
    model = new(seed, test_name);
    bench_model = model;
    $display("run %s, seed %0d", test_name, plusarg_seed());
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "small": test_small();
      "mps": test_mps();
      "errors": test_errors();
      "ecc": test_ecc();
      "order": test_order();
      "rx_reset": test_rx_reset();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "axi": test_axi();
      "banks": test_banks();
      "allot_move": test_allot_move();
      "header_move": test_header_move();
      "abort_full": test_abort_full();
      "line_rate": test_line_rate();
      "rates": test_rates();
      default: model.error($sformatf("unknown run %s", test_name));
    endcase
    conclude();
  end

endmodule
