// Six-slice top netlist, flattened as synthesis writes the derivative, with
// eight short scan chains of three small slices each. The flop between
// u_afq.u_slice_3 and u_afq.u_slice_4 on chain 5 has its clock tied low, so
// it never passes a bit on.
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

module phuket_afq6 (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire d0;
 wire clock_low;
 wire \u_afq.slice_scan_out[0][0] ;
 wire \u_afq.slice_scan_out[0][1] ;
 wire \u_afq.slice_scan_out[0][2] ;
 wire \u_afq.slice_scan_out[0][3] ;
 wire \u_afq.slice_scan_out[1][0] ;
 wire \u_afq.slice_scan_out[1][1] ;
 wire \u_afq.slice_scan_out[1][2] ;
 wire \u_afq.slice_scan_out[1][3] ;
 wire \u_afq.slice_scan_out[2][0] ;
 wire \u_afq.slice_scan_out[2][1] ;
 wire \u_afq.slice_scan_out[2][2] ;
 wire \u_afq.slice_scan_out[2][3] ;
 wire \u_afq.slice_scan_out[3][0] ;
 wire \u_afq.slice_scan_out[3][1] ;
 wire \u_afq.slice_scan_out[3][2] ;
 wire \u_afq.slice_scan_out[3][3] ;
 wire \u_afq.slice_scan_out[4][0] ;
 wire \u_afq.slice_scan_out[4][1] ;
 wire \u_afq.slice_scan_out[4][2] ;
 wire \u_afq.slice_scan_out[4][3] ;
 wire \u_afq.slice_scan_out[5][0] ;
 wire \u_afq.slice_scan_out[5][1] ;
 wire \u_afq.slice_scan_out[5][2] ;
 wire \u_afq.slice_scan_out[5][3] ;
 wire \u_afq.link_q ;

 TIELOx1_ASAP7_75t_R \u_afq.tie_d  (.L(d0));
 TIELOx1_ASAP7_75t_R \u_afq.tie_clock  (.L(clock_low));
 SDFHx1_ASAP7_75t_R \u_afq.link$_DFF_P_  (.CLK(clock_low), .D(d0), .QN(\u_afq.link_q ), .SE(scan_en), .SI(\u_afq.slice_scan_out[3][1] ));
 afq_slice \u_afq.u_slice_0  (.clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out({\u_afq.slice_scan_out[0][3] , \u_afq.slice_scan_out[0][2] , \u_afq.slice_scan_out[0][1] , \u_afq.slice_scan_out[0][0] }));
 afq_slice \u_afq.u_slice_1  (.clk(clk),
    .scan_en(scan_en),
    .scan_in({\u_afq.slice_scan_out[0][3] , \u_afq.slice_scan_out[0][2] , \u_afq.slice_scan_out[0][1] , \u_afq.slice_scan_out[0][0] }),
    .scan_out({\u_afq.slice_scan_out[1][3] , \u_afq.slice_scan_out[1][2] , \u_afq.slice_scan_out[1][1] , \u_afq.slice_scan_out[1][0] }));
 afq_slice \u_afq.u_slice_2  (.clk(clk),
    .scan_en(scan_en),
    .scan_in({\u_afq.slice_scan_out[1][3] , \u_afq.slice_scan_out[1][2] , \u_afq.slice_scan_out[1][1] , \u_afq.slice_scan_out[1][0] }),
    .scan_out({\u_afq.slice_scan_out[2][3] , \u_afq.slice_scan_out[2][2] , \u_afq.slice_scan_out[2][1] , \u_afq.slice_scan_out[2][0] }));
 afq_slice \u_afq.u_slice_3  (.clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out({\u_afq.slice_scan_out[3][3] , \u_afq.slice_scan_out[3][2] , \u_afq.slice_scan_out[3][1] , \u_afq.slice_scan_out[3][0] }));
 afq_slice \u_afq.u_slice_4  (.clk(clk),
    .scan_en(scan_en),
    .scan_in({\u_afq.slice_scan_out[3][3] , \u_afq.slice_scan_out[3][2] , \u_afq.link_q , \u_afq.slice_scan_out[3][0] }),
    .scan_out({\u_afq.slice_scan_out[4][3] , \u_afq.slice_scan_out[4][2] , \u_afq.slice_scan_out[4][1] , \u_afq.slice_scan_out[4][0] }));
 afq_slice \u_afq.u_slice_5  (.clk(clk),
    .scan_en(scan_en),
    .scan_in({\u_afq.slice_scan_out[4][3] , \u_afq.slice_scan_out[4][2] , \u_afq.slice_scan_out[4][1] , \u_afq.slice_scan_out[4][0] }),
    .scan_out({\u_afq.slice_scan_out[5][3] , \u_afq.slice_scan_out[5][2] , \u_afq.slice_scan_out[5][1] , \u_afq.slice_scan_out[5][0] }));
 BUFx2_ASAP7_75t_R \u_afq.output0  (.A(\u_afq.slice_scan_out[2][0] ), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R \u_afq.output1  (.A(\u_afq.slice_scan_out[2][1] ), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R \u_afq.output2  (.A(\u_afq.slice_scan_out[2][2] ), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R \u_afq.output3  (.A(\u_afq.slice_scan_out[2][3] ), .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R \u_afq.output4  (.A(\u_afq.slice_scan_out[5][0] ), .Y(scan_out[4]));
 BUFx2_ASAP7_75t_R \u_afq.output5  (.A(\u_afq.slice_scan_out[5][1] ), .Y(scan_out[5]));
 BUFx2_ASAP7_75t_R \u_afq.output6  (.A(\u_afq.slice_scan_out[5][2] ), .Y(scan_out[6]));
 BUFx2_ASAP7_75t_R \u_afq.output7  (.A(\u_afq.slice_scan_out[5][3] ), .Y(scan_out[7]));
endmodule
