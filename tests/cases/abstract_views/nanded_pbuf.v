// A stand-in for the block with gates whose inputs share a net: s_axil_wdata[0] reaches its
// register through three AO32x1, each with A2 and A3 on one net, and s_axil_wdata[1] drives A1, B1
// and B2 of all three.
module nanded_pbuf (core_clk, s_axil_wdata, s_axil_rdata);
  input core_clk;
  input [1:0] s_axil_wdata;
  output [1:0] s_axil_rdata;
  wire n1, n2, n3, q0_n, q1_n;
  AO32x1_ASAP7_75t_R u_shared_1 (.A1(s_axil_wdata[1]), .A2(s_axil_wdata[0]), .A3(s_axil_wdata[0]),
    .B1(s_axil_wdata[1]), .B2(s_axil_wdata[1]), .Y(n1));
  AO32x1_ASAP7_75t_R u_shared_2 (.A1(s_axil_wdata[1]), .A2(n1), .A3(n1), .B1(s_axil_wdata[1]),
    .B2(s_axil_wdata[1]), .Y(n2));
  AO32x1_ASAP7_75t_R u_shared_3 (.A1(s_axil_wdata[1]), .A2(n2), .A3(n2), .B1(s_axil_wdata[1]),
    .B2(s_axil_wdata[1]), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_reg_0 (.CLK(core_clk), .D(n3), .QN(q0_n));
  DFFHQNx1_ASAP7_75t_R u_reg_1 (.CLK(core_clk), .D(s_axil_wdata[1]), .QN(q1_n));
  BUFx2_ASAP7_75t_R u_out_0 (.A(q0_n), .Y(s_axil_rdata[0]));
  BUFx2_ASAP7_75t_R u_out_1 (.A(q1_n), .Y(s_axil_rdata[1]));
endmodule
