// Four-state power-up: outputs held during reset, and no control output unknown after it
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_HALF = 0.33335;
  localparam real RX_HALF = 0.5;
  localparam int  RESET_CYCLES = 48;
  localparam int  HELD_FROM_CYCLE = 8;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  CHECK_CYCLES = 600;
  localparam int  EDGES_IN_RESET = 4;

  `include "pbuf_gate_ports.svh"

  nanded_pbuf dut (.*);

  realtime first_unknown [string];
  int      unknown_bits [string];
  int      unknown_while_idle [string];
  realtime first_not_held [string];
  logic [2:0] value_not_held [string];
  bit      holding;
  bit      checking;
  bit      counting;
  int      header_grants [4];
  int      chunk_grants [4];
  int      core_edges_released;
  int      cfg_edges_released;
  logic    cfg_phase_last;
  bit      window_open;

  // Clocks
  // The rx clocks start at different phases, since they are asynchronous to each other and to core_clk.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    rx_fclk0 = 1'b0;
    #0.11;
    forever #(RX_HALF) rx_fclk0 = !rx_fclk0;
  end

  initial begin
    rx_fclk1 = 1'b0;
    #0.37;
    forever #(RX_HALF) rx_fclk1 = !rx_fclk1;
  end

  initial begin
    rx_fclk2 = 1'b0;
    #0.59;
    forever #(RX_HALF) rx_fclk2 = !rx_fclk2;
  end

  initial begin
    rx_fclk3 = 1'b0;
    #0.83;
    forever #(RX_HALF) rx_fclk3 = !rx_fclk3;
  end

  // Checks
  function automatic void must_be_known(string name, logic [255:0] value);
    if (!$isunknown(value))
      return;
    if (!first_unknown.exists(name)) begin
      first_unknown[name] = $realtime;
      unknown_bits[name] = 0;
      for (int i = 0; i < 256; i++)
        if ($isunknown(value[i]))
          unknown_bits[name]++;
    end
  endfunction

  function automatic void data_while_valid(string name, logic valid, logic [255:0] value);
    if (valid === 1'b1)
      must_be_known(name, value);
    else if ($isunknown(value))
      unknown_while_idle[name] = unknown_while_idle.exists(name) ? unknown_while_idle[name] + 1 : 1;
  endfunction

  function automatic void must_hold(string name, logic [2:0] value, logic [2:0] expected);
    if (value === expected || first_not_held.exists(name))
      return;
    first_not_held[name] = $realtime;
    value_not_held[name] = value;
  endfunction

  // Outputs that the interface holds while a domain is in reset: AXI4-Lite ready and valid and irq
  // under cfg_rst_n, egress valid and credit grants under core_rst_n, and cfg_phase high while
  // both pins are low and the divider is held. A domain is in reset from the fall of its pin until
  // its clock's fourth rising edge after the pin rises, the earliest edge at which its logic may
  // leave reset.
  function automatic bit in_reset(logic pin, int edges_released);
    return pin !== 1'b1 || edges_released < EDGES_IN_RESET;
  endfunction

  function automatic void check_held();
    if (in_reset(cfg_rst_n, cfg_edges_released)) begin
      must_hold("s_axil_awready", s_axil_awready, '0);
      must_hold("s_axil_wready", s_axil_wready, '0);
      must_hold("s_axil_bvalid", s_axil_bvalid, '0);
      must_hold("s_axil_arready", s_axil_arready, '0);
      must_hold("s_axil_rvalid", s_axil_rvalid, '0);
      must_hold("irq", irq, '0);
    end

    if (in_reset(core_rst_n, core_edges_released)) begin
      must_hold("eg0_valid", eg0_valid, '0);
      must_hold("eg1_valid", eg1_valid, '0);
      must_hold("eg2_valid", eg2_valid, '0);
      must_hold("eg3_valid", eg3_valid, '0);
      must_hold("fc0_hdr_grant", fc0_hdr_grant, '0);
      must_hold("fc1_hdr_grant", fc1_hdr_grant, '0);
      must_hold("fc2_hdr_grant", fc2_hdr_grant, '0);
      must_hold("fc3_hdr_grant", fc3_hdr_grant, '0);
      must_hold("fc0_chunk_grant", fc0_chunk_grant, '0);
      must_hold("fc1_chunk_grant", fc1_chunk_grant, '0);
      must_hold("fc2_chunk_grant", fc2_chunk_grant, '0);
      must_hold("fc3_chunk_grant", fc3_chunk_grant, '0);
    end

    if (core_rst_n === 1'b0 && cfg_rst_n === 1'b0)
      must_hold("cfg_phase", cfg_phase, 3'b001);
  endfunction

  // sop, eop, nullify and ecrc_err are control in every cycle; end_dw, src, user and par are
  // data fields, defined only with valid.
  function automatic void check_outputs();
    must_be_known("eg0_valid", eg0_valid);
    must_be_known("eg1_valid", eg1_valid);
    must_be_known("eg2_valid", eg2_valid);
    must_be_known("eg3_valid", eg3_valid);
    must_be_known("eg0_frame[3:0]", eg0_frame[3:0]);
    must_be_known("eg1_frame[3:0]", eg1_frame[3:0]);
    must_be_known("eg2_frame[3:0]", eg2_frame[3:0]);
    must_be_known("eg3_frame[3:0]", eg3_frame[3:0]);
    must_be_known("fc0_hdr_grant", fc0_hdr_grant);
    must_be_known("fc1_hdr_grant", fc1_hdr_grant);
    must_be_known("fc2_hdr_grant", fc2_hdr_grant);
    must_be_known("fc3_hdr_grant", fc3_hdr_grant);
    must_be_known("fc0_chunk_grant", fc0_chunk_grant);
    must_be_known("fc1_chunk_grant", fc1_chunk_grant);
    must_be_known("fc2_chunk_grant", fc2_chunk_grant);
    must_be_known("fc3_chunk_grant", fc3_chunk_grant);
    must_be_known("s_axil_awready", s_axil_awready);
    must_be_known("s_axil_wready", s_axil_wready);
    must_be_known("s_axil_bvalid", s_axil_bvalid);
    must_be_known("s_axil_bresp", s_axil_bresp);
    must_be_known("s_axil_arready", s_axil_arready);
    must_be_known("s_axil_rvalid", s_axil_rvalid);
    must_be_known("s_axil_rresp", s_axil_rresp);
    must_be_known("irq", irq);
    must_be_known("cfg_phase", cfg_phase);
    must_be_known("scan_out", scan_out);
    data_while_valid("eg0_data", eg0_valid, eg0_data);
    data_while_valid("eg1_data", eg1_valid, eg1_data);
    data_while_valid("eg2_data", eg2_valid, eg2_data);
    data_while_valid("eg3_data", eg3_valid, eg3_data);
    data_while_valid("eg0_frame[15:4]", eg0_valid, eg0_frame[15:4]);
    data_while_valid("eg1_frame[15:4]", eg1_valid, eg1_frame[15:4]);
    data_while_valid("eg2_frame[15:4]", eg2_valid, eg2_frame[15:4]);
    data_while_valid("eg3_frame[15:4]", eg3_valid, eg3_frame[15:4]);
    data_while_valid("s_axil_rdata", s_axil_rvalid, s_axil_rdata);
  endfunction

  // Outputs are sampled between core_clk edges, where every output has settled.
  always @(negedge core_clk) begin
    if (holding)
      check_held();
    if (checking)
      check_outputs();
  end

  // Edges after each pin's release
  // A cfg_clk rising edge is the core edge at which cfg_phase falls. While the divider is held,
  // cfg_phase stays high and no edge is counted.
  always @(negedge core_clk) begin
    if (cfg_rst_n !== 1'b1)
      cfg_edges_released = 0;
    else if (cfg_phase_last === 1'b1 && cfg_phase === 1'b0)
      cfg_edges_released++;
    cfg_phase_last = cfg_phase;
  end

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1)
      core_edges_released = 0;
    else
      core_edges_released++;
  end

  // Credits granted once the core is out of reset, which show that the resets have ended
  always @(posedge core_clk) begin
    if (counting) begin
      header_grants[0] += $countones(fc0_hdr_grant);
      header_grants[1] += $countones(fc1_hdr_grant);
      header_grants[2] += $countones(fc2_hdr_grant);
      header_grants[3] += $countones(fc3_hdr_grant);
      chunk_grants[0] += $countones(fc0_chunk_grant);
      chunk_grants[1] += $countones(fc1_chunk_grant);
      chunk_grants[2] += $countones(fc2_chunk_grant);
      chunk_grants[3] += $countones(fc3_chunk_grant);
    end
  end

  // Power-up
  // Every reset pin falls at once, as at power-up. They rise in the order of the top-level
  // testbench, cfg_rst_n, core_rst_n, then each channel, at times unrelated to the clocks;
  // +core_first swaps the first two, since the interface leaves the order open.
  initial begin
    drive_idle();
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx0_rst_n = 1'b0;
    rx1_rst_n = 1'b0;
    rx2_rst_n = 1'b0;
    rx3_rst_n = 1'b0;
    checking = 1'b0;
    counting = 1'b0;
    holding = 1'b0;

    repeat (HELD_FROM_CYCLE) @(negedge core_clk);
    holding = 1'b1;
    repeat (RESET_CYCLES - HELD_FROM_CYCLE) @(negedge core_clk);
    check_outputs();
    foreach (first_unknown[name])
      $display("NOTE unknown before the resets rise: %s, %0d bits", name, unknown_bits[name]);
    first_unknown.delete();
    unknown_bits.delete();
    unknown_while_idle.delete();

    if ($test$plusargs("core_first")) begin
      #0.13 core_rst_n = 1'b1;
      counting = 1'b1;
      #1.21 cfg_rst_n = 1'b1;
    end else begin
      #0.13 cfg_rst_n = 1'b1;
      #1.21 core_rst_n = 1'b1;
      counting = 1'b1;
    end
    #0.77 rx0_rst_n = 1'b1;
    #1.43 rx1_rst_n = 1'b1;
    #0.52 rx2_rst_n = 1'b1;
    #2.09 rx3_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    window_open = in_reset(cfg_rst_n, cfg_edges_released) || in_reset(core_rst_n, core_edges_released);
    holding = 1'b0;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    // Report
    $display("checked held outputs from core cycle %0d of the power-up reset until the %0dth edge of each domain after its pin rose",
             HELD_FROM_CYCLE, EDGES_IN_RESET);
    $display("checked %0d core cycles from %0d after the last reset release", CHECK_CYCLES, SETTLE_CYCLES);
    for (int i = 0; i < 4; i++)
      $display("NOTE channel %0d granted %0d header and %0d chunk credits after core reset", i, header_grants[i], chunk_grants[i]);
    foreach (unknown_while_idle[name])
      $display("NOTE unknown while not valid: %s in %0d of %0d samples", name, unknown_while_idle[name], CHECK_CYCLES);
    foreach (first_not_held[name])
      $display("NOT HELD IN RESET %s: %b, first at %0.3f ns", name, value_not_held[name], first_not_held[name]);
    foreach (first_unknown[name])
      $display("UNKNOWN %s: %0d bits, first at %0.3f ns", name, unknown_bits[name], first_unknown[name]);
    if (window_open)
      $display("RESET WINDOW NOT ENDED: %0d core and %0d cfg edges after the pins rose, when the checks after reset began",
               core_edges_released, cfg_edges_released);
    if (first_not_held.num() != 0 || first_unknown.num() != 0 || window_open)
      $error("RESET X FAIL: %0d outputs not held during reset, %0d control outputs unknown after reset",
             first_not_held.num(), first_unknown.num());
    else
      $display("RESET X PASS");
    $finish;
  end

endmodule
