// Port list of a small stand-in for the block, for the abstract check's fault case
module nanded_pbuf (cfg_phase, core_clk, eg0_np_stall, eg0_ready, eg0_valid, irq, rx_fclk0,
    s_axil_awready, s_axil_awvalid, eg0_data, fc0_hdr_grant, rx0_data, rx0_frame);
  output cfg_phase;
  input core_clk;
  input eg0_np_stall;
  input eg0_ready;
  output eg0_valid;
  output irq;
  input rx_fclk0;
  output s_axil_awready;
  input s_axil_awvalid;
  output [1:0] eg0_data;
  output [2:0] fc0_hdr_grant;
  input [1:0] rx0_data;
  input [1:0] rx0_frame;
endmodule
