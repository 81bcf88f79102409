// Top netlist with eight short scan chains through two small slices, one
// row each. The top flop at the head of chain 6 has its scan enable tied
// low, so it takes its functional input while the chain shifts.
module afq_slice (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire d0;
 wire q0;
 wire q1;
 wire q2;
 wire q3;

 TIELOx1_ASAP7_75t_R tie_d (.L(d0));
 SDFHx1_ASAP7_75t_R \flop0$_DFF_P_  (.CLK(clk), .D(d0), .QN(q0), .SE(scan_en), .SI(scan_in[0]));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk), .D(q0), .Q(scan_out[0]));
 SDFHx1_ASAP7_75t_R \flop1$_DFF_P_  (.CLK(clk), .D(d0), .QN(q1), .SE(scan_en), .SI(scan_in[1]));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(clk), .D(q1), .Q(scan_out[1]));
 SDFHx1_ASAP7_75t_R \flop2$_DFF_P_  (.CLK(clk), .D(d0), .QN(q2), .SE(scan_en), .SI(scan_in[2]));
 DLLx1_ASAP7_75t_R scan_lockup_2 (.CLK(clk), .D(q2), .Q(scan_out[2]));
 SDFHx1_ASAP7_75t_R \flop3$_DFF_P_  (.CLK(clk), .D(d0), .QN(q3), .SE(scan_en), .SI(scan_in[3]));
 DLLx1_ASAP7_75t_R scan_lockup_3 (.CLK(clk), .D(q3), .Q(scan_out[3]));
endmodule

module phuket_afq (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire d0;
 wire se_low;
 wire head0;
 wire head1;
 wire head2;
 wire head3;
 wire head4;
 wire head5;
 wire head6;
 wire head7;
 wire tail0;
 wire tail1;
 wire tail2;
 wire tail3;
 wire tail4;
 wire tail5;
 wire tail6;
 wire tail7;

 TIELOx1_ASAP7_75t_R tie_d (.L(d0));
 TIELOx1_ASAP7_75t_R tie_se (.L(se_low));
 SDFHx1_ASAP7_75t_R \head0$_DFF_P_  (.CLK(clk), .D(d0), .QN(head0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \head1$_DFF_P_  (.CLK(clk), .D(d0), .QN(head1), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \head2$_DFF_P_  (.CLK(clk), .D(d0), .QN(head2), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \head3$_DFF_P_  (.CLK(clk), .D(d0), .QN(head3), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \head4$_DFF_P_  (.CLK(clk), .D(d0), .QN(head4), .SE(scan_en), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \head5$_DFF_P_  (.CLK(clk), .D(d0), .QN(head5), .SE(scan_en), .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \head6$_DFF_P_  (.CLK(clk), .D(d0), .QN(head6), .SE(se_low), .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \head7$_DFF_P_  (.CLK(clk), .D(d0), .QN(head7), .SE(scan_en), .SI(scan_in[7]));
 afq_slice u_slice_0 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({head3, head2, head1, head0}),
    .scan_out({tail3, tail2, tail1, tail0}));
 afq_slice u_slice_4 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({head7, head6, head5, head4}),
    .scan_out({tail7, tail6, tail5, tail4}));
 BUFx2_ASAP7_75t_R output0 (.A(tail0), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output1 (.A(tail1), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output2 (.A(tail2), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R output3 (.A(tail3), .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R output4 (.A(tail4), .Y(scan_out[4]));
 BUFx2_ASAP7_75t_R output5 (.A(tail5), .Y(scan_out[5]));
 BUFx2_ASAP7_75t_R output6 (.A(tail6), .Y(scan_out[6]));
 BUFx2_ASAP7_75t_R output7 (.A(tail7), .Y(scan_out[7]));
endmodule
