// Netlist with too many SLVT cells (3 of 8) and too much hold buffering
// (two hold buffers and a delay cell, about a third of the cell area)
module cell_mix_bad (a,
    clk,
    y);
 input a;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;

 INVx1_ASAP7_75t_SL _1_ (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_SL _2_ (.A(n1), .B(a), .Y(n2));
 BUFx2_ASAP7_75t_SL _3_ (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_R hold1 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_R hold2 (.A(n4), .Y(n5));
 HB4xp67_ASAP7_75t_R _4_ (.A(n5), .Y(n6));
 DFFHQNx1_ASAP7_75t_L _5_ (.CLK(clk), .D(n6), .QN(n7));
 INVx2_ASAP7_75t_L _6_ (.A(n7), .Y(y));
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
