// Capture flops of two small channels, each bit with a fault of its own but rx0_data[0]
module capture_faults (rx0_data,
    rx0_frame,
    rx1_data,
    rx1_frame,
    rx_fclk0,
    rx_fclk1,
    scan_en);
 input [3:0] rx0_data;
 input [1:0] rx0_frame;
 input [3:0] rx1_data;
 input [0:0] rx1_frame;
 input rx_fclk0;
 input rx_fclk1;
 input scan_en;

 wire clock0;
 wire clock1;

 BUFx4_ASAP7_75t_R clock_buffer0 (.A(rx_fclk0),
    .Y(clock0));
 BUFx4_ASAP7_75t_R clock_buffer1 (.A(rx_fclk1),
    .Y(clock1));

 // Channel 0
 BUFx2_ASAP7_75t_R input0 (.A(rx0_data[0]),
    .Y(net0));
 SDFHx2_ASAP7_75t_R \capture0_data[0]$_DFF_P_  (.CLK(clock0),
    .D(net0),
    .QN(_q0_),
    .SE(scan_en),
    .SI(1'b0));
 BUFx2_ASAP7_75t_R input1 (.A(rx0_data[1]),
    .Y(net1));
 SDFHx2_ASAP7_75t_R \capture0_data[1]$_DFF_P_  (.CLK(clock0),
    .D(net1),
    .QN(_q1_),
    .SE(scan_en),
    .SI(_q0_));
 BUFx2_ASAP7_75t_R input2 (.A(rx0_data[2]),
    .Y(net2));
 SDFHx2_ASAP7_75t_R \capture0_data[2]$_DFF_P_  (.CLK(clock0),
    .D(net2),
    .QN(_q2_),
    .SE(scan_en),
    .SI(_q1_));

 // Two flops on one bit
 BUFx2_ASAP7_75t_R input3 (.A(rx0_data[3]),
    .Y(net3));
 SDFHx2_ASAP7_75t_R \capture0_data[3]$_DFF_P_  (.CLK(clock0),
    .D(net3),
    .QN(_q3_),
    .SE(scan_en),
    .SI(_q2_));
 SDFHx2_ASAP7_75t_R \copy0_data[3]$_DFF_P_  (.CLK(clock0),
    .D(net3),
    .QN(_q4_),
    .SE(scan_en),
    .SI(_q3_));

 // A buffer that drives nothing
 BUFx2_ASAP7_75t_R input4 (.A(rx0_frame[0]),
    .Y(net4));

 // A flop on the other channel's clock
 BUFx2_ASAP7_75t_R input5 (.A(rx0_frame[1]),
    .Y(net5));
 SDFHx2_ASAP7_75t_R \capture0_frame[1]$_DFF_P_  (.CLK(clock1),
    .D(net5),
    .QN(_q5_),
    .SE(scan_en),
    .SI(_q4_));

 // Channel 1
 BUFx2_ASAP7_75t_R input6 (.A(rx1_data[0]),
    .Y(net6));
 SDFHx2_ASAP7_75t_R \capture1_data[0]$_DFF_P_  (.CLK(clock1),
    .D(net6),
    .QN(_q6_),
    .SE(scan_en),
    .SI(_q5_));
 BUFx2_ASAP7_75t_R input7 (.A(rx1_data[1]),
    .Y(net7));
 SDFHx2_ASAP7_75t_R \capture1_data[1]$_DFF_P_  (.CLK(clock1),
    .D(net7),
    .QN(_q7_),
    .SE(scan_en),
    .SI(_q6_));
 BUFx2_ASAP7_75t_R input8 (.A(rx1_data[2]),
    .Y(net8));
 SDFHx2_ASAP7_75t_R \capture1_data[2]$_DFF_P_  (.CLK(clock1),
    .D(net8),
    .QN(_q8_),
    .SE(scan_en),
    .SI(_q7_));

 // Through a gate into two flops
 AND2x2_ASAP7_75t_R gate9 (.A(rx1_data[3]),
    .B(scan_en),
    .Y(net9));
 SDFHx2_ASAP7_75t_R \capture1_data[3]$_DFF_P_  (.CLK(clock1),
    .D(net9),
    .QN(_q9_),
    .SE(scan_en),
    .SI(_q8_));
 SDFHx2_ASAP7_75t_R \copy1_data[3]$_DFF_P_  (.CLK(clock1),
    .D(net9),
    .QN(_q10_),
    .SE(scan_en),
    .SI(_q9_));

 // Into a scan enable, not a D pin
 BUFx2_ASAP7_75t_R input10 (.A(rx1_frame[0]),
    .Y(net10));
 SDFHx2_ASAP7_75t_R \capture1_frame[0]$_DFF_P_  (.CLK(clock1),
    .D(_q10_),
    .QN(_q11_),
    .SE(net10),
    .SI(1'b0));
endmodule
