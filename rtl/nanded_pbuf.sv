// Payload buffer of one switch station: four ingress channels, NUM_BANKS banks, four egress channels
module nanded_pbuf
  import pbuf_pkg::*;
(
  // Ingress channels
  input  logic         rx_fclk0,
  input  logic [255:0] rx0_data,
  input  logic [15:0]  rx0_frame,
  input  logic         rx0_rst_n,
  input  logic         rx_fclk1,
  input  logic [255:0] rx1_data,
  input  logic [15:0]  rx1_frame,
  input  logic         rx1_rst_n,
  input  logic         rx_fclk2,
  input  logic [255:0] rx2_data,
  input  logic [15:0]  rx2_frame,
  input  logic         rx2_rst_n,
  input  logic         rx_fclk3,
  input  logic [255:0] rx3_data,
  input  logic [15:0]  rx3_frame,
  input  logic         rx3_rst_n,

  // Credit grants
  output logic [2:0]   fc0_hdr_grant,
  output logic [2:0]   fc0_chunk_grant,
  output logic [2:0]   fc1_hdr_grant,
  output logic [2:0]   fc1_chunk_grant,
  output logic [2:0]   fc2_hdr_grant,
  output logic [2:0]   fc2_chunk_grant,
  output logic [2:0]   fc3_hdr_grant,
  output logic [2:0]   fc3_chunk_grant,

  // Egress channels
  output logic [255:0] eg0_data,
  output logic [15:0]  eg0_frame,
  output logic         eg0_valid,
  input  logic         eg0_ready,
  input  logic         eg0_np_stall,
  output logic [255:0] eg1_data,
  output logic [15:0]  eg1_frame,
  output logic         eg1_valid,
  input  logic         eg1_ready,
  input  logic         eg1_np_stall,
  output logic [255:0] eg2_data,
  output logic [15:0]  eg2_frame,
  output logic         eg2_valid,
  input  logic         eg2_ready,
  input  logic         eg2_np_stall,
  output logic [255:0] eg3_data,
  output logic [15:0]  eg3_frame,
  output logic         eg3_valid,
  input  logic         eg3_ready,
  input  logic         eg3_np_stall,

  // AXI4-Lite slave
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // Clocking
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  output logic         cfg_phase,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  // Scan inputs reach the flops once the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // Pin groups as arrays
  logic [NUM_CHANNELS-1:0]              rx_clock;
  logic [NUM_CHANNELS-1:0]              rx_rst_n;
  logic [NUM_CHANNELS-1:0][DATA_W-1:0]  rx_data;
  logic [NUM_CHANNELS-1:0][FRAME_W-1:0] rx_frame;
  logic [NUM_CHANNELS-1:0][2:0]         hdr_grant;
  logic [NUM_CHANNELS-1:0][2:0]         chunk_grant;
  logic [NUM_CHANNELS-1:0][5:0]         chunk_room;
  logic [NUM_CHANNELS-1:0][DATA_W-1:0]  eg_data;
  logic [NUM_CHANNELS-1:0][FRAME_W-1:0] eg_frame;
  logic [NUM_CHANNELS-1:0]              eg_valid;
  logic [NUM_CHANNELS-1:0]              eg_ready;
  logic [NUM_CHANNELS-1:0]              eg_np_stall;

  assign rx_clock = {rx_fclk3, rx_fclk2, rx_fclk1, rx_fclk0};
  assign rx_rst_n = {rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n};
  assign rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx_frame = {rx3_frame, rx2_frame, rx1_frame, rx0_frame};
  assign {fc3_hdr_grant, fc2_hdr_grant, fc1_hdr_grant, fc0_hdr_grant} = hdr_grant;
  assign {fc3_chunk_grant, fc2_chunk_grant, fc1_chunk_grant, fc0_chunk_grant} = chunk_grant;
  assign {eg3_data, eg2_data, eg1_data, eg0_data} = eg_data;
  assign {eg3_frame, eg2_frame, eg1_frame, eg0_frame} = eg_frame;
  assign {eg3_valid, eg2_valid, eg1_valid, eg0_valid} = eg_valid;
  assign eg_ready = {eg3_ready, eg2_ready, eg1_ready, eg0_ready};
  assign eg_np_stall = {eg3_np_stall, eg2_np_stall, eg1_np_stall, eg0_np_stall};

  assign scan_out = '0;

  // Clocks and resets
  logic cfg_clk;
  logic cfg_phase_core;
  logic core_reset;
  logic cfg_reset;
  logic cfg_early_reset;
  logic [NUM_CHANNELS-1:0] rx_reset;

  pbuf_clock_div u_clock_div (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .cfg_clk        (cfg_clk),
    .cfg_phase      (cfg_phase),
    .cfg_phase_core (cfg_phase_core)
  );

  // Only the AXI4-Lite pins take an early reset
  /* verilator lint_off PINCONNECTEMPTY */
  pbuf_reset_sync u_core_reset (
    .clock       (core_clk),
    .reset_n     (core_rst_n),
    .reset       (core_reset),
    .early_reset ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pbuf_reset_sync u_cfg_reset (
    .clock       (cfg_clk),
    .reset_n     (cfg_rst_n),
    .reset       (cfg_reset),
    .early_reset (cfg_early_reset)
  );

  // Registers
  logic [NUM_CHANNELS-1:0][2:0]      mps;
  logic [NUM_CHANNELS-1:0][2:0][5:0] hdr_allot;
  logic [NUM_CHANNELS-1:0][2:0][8:0] chunk_allot;
  logic [3:0]                        ecc_inject;
  logic [NUM_CHANNELS-1:0]           inject_taken;
  logic [NUM_CHANNELS-1:0][5:0]      in_event;
  logic [NUM_CHANNELS-1:0][4:0]      out_event;
  logic [NUM_CHANNELS-1:0]           halted;
  logic [NUM_CHANNELS-1:0]           accepting;

  pbuf_csr u_csr (
    .cfg_clock       (cfg_clk),
    .cfg_reset       (cfg_reset),
    .cfg_early_reset (cfg_early_reset),
    .core_clock      (core_clk),
    .core_reset      (core_reset),
    .core_phase      (cfg_phase_core),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awprot   (s_axil_awprot),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arprot   (s_axil_arprot),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .mps             (mps),
    .hdr_allot       (hdr_allot),
    .chunk_allot     (chunk_allot),
    .ecc_inject      (ecc_inject),
    .inject_taken    (|inject_taken),
    .in_event        (in_event),
    .out_event       (out_event),
    .halted          (halted),
    .accepting       (accepting)
  );

  // Bank request buses
  logic [NUM_CHANNELS-1:0]                               wr_valid;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0]                wr_bank_select;
  logic [NUM_CHANNELS-1:0][ROW_W-1:0]                    wr_row;
  logic [NUM_CHANNELS-1:0][DATA_W-1:0]                   wr_data;
  logic [NUM_CHANNELS-1:0][CHECK_W-1:0]                  wr_check;
  logic [NUM_CHANNELS-1:0]                               wr_urgent;
  logic [NUM_BANKS-1:0][NUM_CHANNELS-1:0]                wr_done_by_bank;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0]                wr_done;
  logic [NUM_CHANNELS-1:0]                               rd_valid;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0]                rd_bank_select;
  logic [NUM_CHANNELS-1:0][ROW_W-1:0]                    rd_row;
  logic [NUM_BANKS-1:0][NUM_CHANNELS-1:0]                rd_done_by_bank;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0]                rd_done;
  logic [NUM_BANKS-1:0]                                  bank_out_valid;
  logic [NUM_BANKS-1:0][CHANNEL_W-1:0]                   bank_out_egress;
  logic [NUM_BANKS-1:0][DATA_W-1:0]                      bank_out_data;
  logic [NUM_BANKS-1:0][CHECK_W-1:0]                     bank_out_check;

  // Buffer manager links
  logic [NUM_CHANNELS-1:0]                chunk_valid;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0]   chunk_id;
  logic [NUM_CHANNELS-1:0]                chunk_take;
  logic [NUM_CHANNELS-1:0]                charge_valid;
  logic [NUM_CHANNELS-1:0][1:0]           charge_class;
  logic [NUM_CHANNELS-1:0][4:0]           charge_chunks;
  logic [NUM_CHANNELS-1:0]                link_valid;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0]   link_chunk;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0]   link_next;
  logic [NUM_CHANNELS-1:0]                link_poison;
  logic [NUM_CHANNELS-1:0]                link_last;
  logic [NUM_CHANNELS-1:0]                link_ready;
  logic [NUM_CHANNELS-1:0]                in_free_valid;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0]   in_free_chunk;
  logic [NUM_CHANNELS-1:0]                in_free_ready;
  logic [NUM_CHANNELS-1:0]                tlp_valid;
  logic [NUM_CHANNELS-1:0]                tlp_store;
  logic [NUM_CHANNELS-1:0]                tlp_return;
  logic [NUM_CHANNELS-1:0][1:0]           tlp_class;
  logic [NUM_CHANNELS-1:0][4:0]           tlp_chunks;
  logic [NUM_CHANNELS-1:0][CHANNEL_W-1:0] tlp_dest;
  logic [NUM_CHANNELS-1:0][127:0]         tlp_header;
  logic [NUM_CHANNELS-1:0][63:0]          tlp_meta;
  logic [NUM_CHANNELS-1:0]                tlp_ready;
  logic [NUM_CHANNELS-1:0]                flush_done;
  logic [NUM_CHANNELS-1:0]                pop_request;
  logic [NUM_CHANNELS-1:0]                pop_np_allowed;
  logic [NUM_CHANNELS-1:0]                pop_valid;
  logic                                   pop_np;
  logic [127:0]                           pop_header;
  logic [63:0]                            pop_meta;
  logic [NUM_CHANNELS-1:0]                lrd_valid;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0]   lrd_chunk;
  logic [NUM_CHANNELS-1:0]                lrd_ready;
  logic [NUM_CHANNELS-1:0]                lrd_resp_valid;
  logic [CHUNK_W-1:0]                     lrd_next;
  logic                                   lrd_poison;
  logic                                   lrd_last;
  logic [NUM_CHANNELS-1:0]                out_free_valid;
  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0]   out_free_chunk;
  logic [NUM_CHANNELS-1:0]                out_free_ready;
  logic [NUM_CHANNELS-1:0]                done_valid;
  logic [NUM_CHANNELS-1:0][CHANNEL_W-1:0] done_src;
  logic [NUM_CHANNELS-1:0][1:0]           done_class;
  logic [NUM_CHANNELS-1:0][4:0]           done_chunks;
  logic [NUM_CHANNELS-1:0]                done_ready;

  // Ingress channels
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_channel
    logic               fifo_valid;
    logic [271:0]       fifo_word;
    logic               fifo_pop;
    logic [5:0]         fifo_level;
    logic               fifo_flush;
    logic               fifo_accepting;
    logic               core_ready;

    /* verilator lint_off PINCONNECTEMPTY */
    pbuf_reset_sync u_rx_reset (
      .clock       (core_clk),
      .reset_n     (rx_rst_n[channel]),
      .reset       (rx_reset[channel]),
      .early_reset ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    pbuf_rx_fifo u_fifo (
      .rx_clock   (rx_clock[channel]),
      .rx_rst_n   (rx_rst_n[channel]),
      .core_rst_n (core_rst_n),
      .rx_data    (rx_data[channel]),
      .rx_frame   (rx_frame[channel]),
      .core_clock (core_clk),
      .reset      (core_reset),
      .flush      (fifo_flush),
      .core_ready (core_ready),
      .out_valid  (fifo_valid),
      .out_word   (fifo_word),
      .out_pop    (fifo_pop),
      .level      (fifo_level),
      .accepting  (fifo_accepting)
    );

    pbuf_ingress #(.CHANNEL(channel)) u_ingress (
      .clock          (core_clk),
      .reset          (core_reset),
      .rx_reset       (rx_reset[channel]),
      .scan_enable    (scan_en),
      .fifo_valid     (fifo_valid),
      .fifo_word      (fifo_word),
      .fifo_pop       (fifo_pop),
      .fifo_level     (fifo_level),
      .fifo_accepting (fifo_accepting),
      .flush          (fifo_flush),
      .core_ready     (core_ready),
      .mps            (mps),
      .ecc_inject     (ecc_inject),
      .inject_taken   (inject_taken[channel]),
      .wr_valid       (wr_valid[channel]),
      .wr_bank_select (wr_bank_select[channel]),
      .wr_row         (wr_row[channel]),
      .wr_data        (wr_data[channel]),
      .wr_check       (wr_check[channel]),
      .wr_urgent      (wr_urgent[channel]),
      .wr_done        (wr_done[channel]),
      .chunk_valid    (chunk_valid[channel]),
      .chunk_id       (chunk_id[channel]),
      .chunk_take     (chunk_take[channel]),
      .charge_valid   (charge_valid[channel]),
      .charge_class   (charge_class[channel]),
      .charge_chunks  (charge_chunks[channel]),
      .link_valid     (link_valid[channel]),
      .link_chunk     (link_chunk[channel]),
      .link_next      (link_next[channel]),
      .link_poison    (link_poison[channel]),
      .link_last      (link_last[channel]),
      .link_ready     (link_ready[channel]),
      .free_valid     (in_free_valid[channel]),
      .free_chunk     (in_free_chunk[channel]),
      .free_ready     (in_free_ready[channel]),
      .chunk_room     (chunk_room[channel]),
      .tlp_valid      (tlp_valid[channel]),
      .tlp_store      (tlp_store[channel]),
      .tlp_return     (tlp_return[channel]),
      .tlp_class      (tlp_class[channel]),
      .tlp_chunks     (tlp_chunks[channel]),
      .tlp_dest       (tlp_dest[channel]),
      .tlp_header     (tlp_header[channel]),
      .tlp_meta       (tlp_meta[channel]),
      .tlp_ready      (tlp_ready[channel]),
      .flush_done     (flush_done[channel]),
      .in_event       (in_event[channel]),
      .halted         (halted[channel]),
      .accepting      (accepting[channel])
    );
  end

  // Banks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    pbuf_bank #(.BANK_INDEX(bank)) u_bank (
      .clock          (core_clk),
      .reset          (core_reset),
      .scan_enable    (scan_en),
      .wr_valid       (wr_valid),
      .wr_bank_select (wr_bank_select),
      .wr_row         (wr_row),
      .wr_data        (wr_data),
      .wr_check       (wr_check),
      .wr_urgent      (wr_urgent),
      .wr_done        (wr_done_by_bank[bank]),
      .rd_valid       (rd_valid),
      .rd_bank_select (rd_bank_select),
      .rd_row         (rd_row),
      .rd_done        (rd_done_by_bank[bank]),
      .out_valid      (bank_out_valid[bank]),
      .out_egress     (bank_out_egress[bank]),
      .out_data       (bank_out_data[bank]),
      .out_check      (bank_out_check[bank])
    );

    for (genvar requester = 0; requester < NUM_CHANNELS; requester++) begin : g_done
      assign wr_done[requester][bank] = wr_done_by_bank[bank][requester];
      assign rd_done[requester][bank] = rd_done_by_bank[bank][requester];
    end
  end

  // Buffer manager
  pbuf_buffer_manager u_buffer_manager (
    .clock          (core_clk),
    .reset          (core_reset),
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
    .chunk_grant    (chunk_grant),
    .chunk_room     (chunk_room)
  );

  // Egress channels
  for (genvar egress = 0; egress < NUM_CHANNELS; egress++) begin : g_egress
    pbuf_egress #(.EGRESS(egress)) u_egress (
      .clock          (core_clk),
      .reset          (core_reset),
      .scan_enable    (scan_en),
      .mps            (mps[egress]),
      .out_event      (out_event[egress]),
      .eg_data        (eg_data[egress]),
      .eg_frame       (eg_frame[egress]),
      .eg_valid       (eg_valid[egress]),
      .eg_ready       (eg_ready[egress]),
      .eg_np_stall    (eg_np_stall[egress]),
      .pop_request    (pop_request[egress]),
      .pop_np_allowed (pop_np_allowed[egress]),
      .pop_valid      (pop_valid[egress]),
      .pop_header     (pop_header),
      .pop_meta       (pop_meta),
      .pop_np         (pop_np),
      .lrd_valid      (lrd_valid[egress]),
      .lrd_chunk      (lrd_chunk[egress]),
      .lrd_ready      (lrd_ready[egress]),
      .lrd_resp_valid (lrd_resp_valid[egress]),
      .lrd_next       (lrd_next),
      .lrd_poison     (lrd_poison),
      .lrd_last       (lrd_last),
      .free_valid     (out_free_valid[egress]),
      .free_chunk     (out_free_chunk[egress]),
      .free_ready     (out_free_ready[egress]),
      .done_valid     (done_valid[egress]),
      .done_src       (done_src[egress]),
      .done_class     (done_class[egress]),
      .done_chunks    (done_chunks[egress]),
      .done_ready     (done_ready[egress]),
      .rd_valid       (rd_valid[egress]),
      .rd_bank_select (rd_bank_select[egress]),
      .rd_row         (rd_row[egress]),
      .rd_done        (rd_done[egress]),
      .out_valid      (bank_out_valid),
      .out_egress     (bank_out_egress),
      .out_data       (bank_out_data),
      .out_check      (bank_out_check)
    );
  end

endmodule
