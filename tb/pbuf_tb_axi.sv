// AXI4-Lite master on the cfg_clk edges that cfg_phase marks
`timescale 1ns/1ps

module pbuf_tb_axi (
  input  logic        core_clock,
  input  logic        cfg_phase,
  input  logic        cfg_reset_n,
  input  logic        core_reset_n,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready,
  input  logic        irq
);

  import pbuf_model_pkg::*;

  // A cfg_clk edge is a core_clk edge that ends a cycle with cfg_phase high
  bit phase_now;
  longint cfg_edges;
  realtime last_edge;
  int cfg_reset_edges;
  int random_ready_percent;
  bit write_busy;
  bit read_busy;
  bit write_accepted;

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arprot = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    random_ready_percent = 100;
  end

  always @(negedge core_clock)
    phase_now = cfg_phase === 1'b1;

  always @(posedge core_clock) begin
    if (phase_now) begin
      cfg_edges++;
      last_edge = $realtime;
      if (cfg_reset_n === 1'b0 && core_reset_n === 1'b1)
        cfg_reset_edges++;
      else
        cfg_reset_edges = 0;
    end
  end

  // Slave outputs stay low while the slave alone is in reset. With both resets asserted the
  // divider is held, so the slave's flops see no edge.
  always @(negedge core_clock) begin
    if (bench_model != null && phase_now && cfg_reset_edges > 3 && cfg_reset_n === 1'b0) begin
      bench_model.now = $realtime;
      if (awready !== 1'b0 || wready !== 1'b0 || bvalid !== 1'b0 || arready !== 1'b0 || rvalid !== 1'b0)
        bench_model.error("AXI4-Lite ready or valid high during cfg reset");
      if (irq !== 1'b0)
        bench_model.error("irq high during cfg reset");
    end
  end

  // Wait for the negedge of a cycle that ends on a cfg_clk edge
  task automatic wait_cfg_cycle_end();
    do
      @(negedge core_clock);
    while (cfg_phase !== 1'b1);
  endtask

  // Inputs change at the negedge after a cfg_clk edge
  task automatic wait_drive_slot();
    wait_cfg_cycle_end();
    @(negedge core_clock);
  endtask

  task automatic wait_cfg_edges(int count);
    repeat (count)
      wait_cfg_cycle_end();
  endtask

  function bit ready_now();
    if (random_ready_percent >= 100)
      return 1'b1;
    return bench_model.random.chance(random_ready_percent);
  endfunction

  // Write: AW and W offered together unless w_delay or aw_delay holds one back; while a channel
  // waits, its address or data pins show idle_address or idle_data. Returns the edge that took
  // the write.
  task automatic write(input bit [11:0] address, input bit [31:0] data, output realtime taken,
                       input int w_delay = 0, input int aw_delay = 0, input bit [11:0] idle_address = '0,
                       input bit [31:0] idle_data = '0);
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit aw_done;
    bit w_done;
    bit b_done;
    int wait_edges;
    while (write_busy)
      @(negedge core_clock);
    write_busy = 1'b1;
    write_accepted = 1'b0;
    wait_drive_slot();
    awvalid = aw_delay == 0;
    awaddr = awvalid ? address : idle_address;
    awprot = 3'(bench_model.random.next());
    wvalid = w_delay == 0;
    wdata = wvalid ? data : idle_data;
    wstrb = 4'(bench_model.random.next());
    bready = ready_now();
    while (!(aw_done && w_done && b_done)) begin
      wait_cfg_cycle_end();
      aw_fire = awvalid && awready === 1'b1;
      w_fire = wvalid && wready === 1'b1;
      b_fire = bready && bvalid === 1'b1;
      if (bvalid === 1'b1 && !(aw_done && w_done))
        bench_model.error($sformatf("AXI4-Lite write response before the write to %h was taken", address));
      if (b_fire && bresp !== 2'b00)
        bench_model.error($sformatf("AXI4-Lite write to %h answered %b", address, bresp));
      @(posedge core_clock);
      if ((aw_fire || aw_done) && (w_fire || w_done) && !(aw_done && w_done)) begin
        taken = $realtime;
        write_accepted = 1'b1;
      end
      @(negedge core_clock);
      if (aw_fire) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
      if (b_fire) begin
        b_done = 1'b1;
        bready = 1'b0;
      end else begin
        bready = ready_now();
      end
      wait_edges++;
      if (!w_done && !wvalid && wait_edges >= w_delay) begin
        wvalid = 1'b1;
        wdata = data;
      end
      if (!aw_done && !awvalid && wait_edges >= aw_delay) begin
        awvalid = 1'b1;
        awaddr = address;
      end
      if (wait_edges > 2000) begin
        bench_model.error($sformatf("AXI4-Lite write to %h never completed", address));
        break;
      end
    end
    write_busy = 1'b0;
  endtask

  // The same write offered back to back count times, bready held high, for events that need a
  // write each
  task automatic write_repeat(input bit [11:0] address, input bit [31:0] data, input int count);
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit aw_done;
    bit w_done;
    int issued;
    int answered;
    int idle_edges;
    while (write_busy)
      @(negedge core_clock);
    write_busy = 1'b1;
    wait_drive_slot();
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    issued = 1;
    while (answered < count) begin
      wait_cfg_cycle_end();
      aw_fire = awvalid && awready === 1'b1;
      w_fire = wvalid && wready === 1'b1;
      b_fire = bvalid === 1'b1;
      if (b_fire && bresp !== 2'b00)
        bench_model.error($sformatf("AXI4-Lite write to %h answered %b", address, bresp));
      @(posedge core_clock);
      @(negedge core_clock);
      aw_done = aw_done || aw_fire;
      w_done = w_done || w_fire;
      if (aw_fire)
        awvalid = 1'b0;
      if (w_fire)
        wvalid = 1'b0;
      if (b_fire)
        answered++;
      if (aw_done && w_done && issued < count) begin
        aw_done = 1'b0;
        w_done = 1'b0;
        awvalid = 1'b1;
        wvalid = 1'b1;
        issued++;
      end
      idle_edges = aw_fire || w_fire || b_fire ? 0 : idle_edges + 1;
      if (idle_edges > 2000) begin
        bench_model.error($sformatf("AXI4-Lite writes to %h stopped after %0d of %0d", address, answered, count));
        break;
      end
    end
    bready = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, output realtime taken);
    bit ar_fire;
    bit ar_done;
    bit r_fire;
    int wait_edges;
    while (read_busy)
      @(negedge core_clock);
    read_busy = 1'b1;
    wait_drive_slot();
    araddr = address;
    arprot = 3'(bench_model.random.next());
    arvalid = 1'b1;
    rready = ready_now();
    data = '0;
    forever begin
      wait_cfg_cycle_end();
      ar_fire = arvalid && arready === 1'b1;
      r_fire = rready && rvalid === 1'b1;
      if (rvalid === 1'b1 && !ar_done)
        bench_model.error($sformatf("AXI4-Lite read data before the read of %h was taken", address));
      if (r_fire) begin
        data = rdata;
        if (rresp !== 2'b00)
          bench_model.error($sformatf("AXI4-Lite read of %h answered %b", address, rresp));
        if ($isunknown(rdata))
          bench_model.error($sformatf("AXI4-Lite read of %h returned unknown bits %h", address, rdata));
      end
      @(posedge core_clock);
      if (ar_fire)
        taken = $realtime;
      @(negedge core_clock);
      if (ar_fire) begin
        ar_done = 1'b1;
        arvalid = 1'b0;
      end
      if (r_fire) begin
        rready = 1'b0;
        break;
      end
      rready = ready_now();
      wait_edges++;
      if (wait_edges > 2000) begin
        bench_model.error($sformatf("AXI4-Lite read of %h never completed", address));
        break;
      end
    end
    read_busy = 1'b0;
  endtask

endmodule
