// Slice netlist with four short scan chains, in which the second flop of
// chain 2 has its scan enable tied low, so it takes its functional input
// while the chain shifts. The chains trace correctly, so only the shift
// simulation can find the fault.
module afq_slice (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire d0;
 wire se_low;
 wire c0_1;
 wire c0_2;
 wire c1_1;
 wire c1_2;
 wire c1_3;
 wire c2_1;
 wire c2_2;
 wire c3_1;
 wire c3_2;
 wire c3_3;
 wire l0;
 wire l1;
 wire l2;
 wire l3;

 TIELOx1_ASAP7_75t_R tie_d (.L(d0));
 TIELOx1_ASAP7_75t_R tie_se (.L(se_low));
 SDFHx1_ASAP7_75t_R \chain0_a$_DFF_P_  (.CLK(clk), .D(d0), .QN(c0_1), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \chain0_b$_DFF_P_  (.CLK(clk), .D(d0), .QN(c0_2), .SE(scan_en), .SI(c0_1));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk), .D(c0_2), .Q(l0));
 BUFx2_ASAP7_75t_R output0 (.A(l0), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \chain1_a$_DFF_P_  (.CLK(clk), .D(d0), .QN(c1_1), .SE(scan_en), .SI(scan_in[1]));
 INVx1_ASAP7_75t_R chain1_inv (.A(c1_1), .Y(c1_2));
 SDFHx1_ASAP7_75t_R \chain1_b$_DFF_P_  (.CLK(clk), .D(d0), .QN(c1_3), .SE(scan_en), .SI(c1_2));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(clk), .D(c1_3), .Q(l1));
 BUFx2_ASAP7_75t_R output1 (.A(l1), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \chain2_a$_DFF_P_  (.CLK(clk), .D(d0), .QN(c2_1), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \chain2_b$_DFF_P_  (.CLK(clk), .D(d0), .QN(c2_2), .SE(se_low), .SI(c2_1));
 DLLx1_ASAP7_75t_R scan_lockup_2 (.CLK(clk), .D(c2_2), .Q(l2));
 BUFx2_ASAP7_75t_R output2 (.A(l2), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \chain3_a$_DFF_P_  (.CLK(clk), .D(d0), .QN(c3_1), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \chain3_b$_DFF_P_  (.CLK(clk), .D(d0), .QN(c3_2), .SE(scan_en), .SI(c3_1));
 SDFHx1_ASAP7_75t_R \chain3_c$_DFF_P_  (.CLK(clk), .D(d0), .QN(c3_3), .SE(scan_en), .SI(c3_2));
 DLLx1_ASAP7_75t_R scan_lockup_3 (.CLK(clk), .D(c3_3), .Q(l3));
 BUFx2_ASAP7_75t_R output3 (.A(l3), .Y(scan_out[3]));
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
