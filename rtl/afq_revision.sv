// Metal revision, read in ID bits [7:4]
// Each bit has a tie-high and a tie-low cell, both kept through synthesis,
// so a metal-only change can move a bit from one to the other.

module afq_revision (
  output logic [3:0] revision
);

  logic [3:0] high;
  logic [3:0] low;

  TIEHIx1_ASAP7_75t_R u_high_0 (.H (high[0]));
  TIELOx1_ASAP7_75t_R u_low_0 (.L (low[0]));
  TIEHIx1_ASAP7_75t_R u_high_1 (.H (high[1]));
  TIELOx1_ASAP7_75t_R u_low_1 (.L (low[1]));
  TIEHIx1_ASAP7_75t_R u_high_2 (.H (high[2]));
  TIELOx1_ASAP7_75t_R u_low_2 (.L (low[2]));
  TIEHIx1_ASAP7_75t_R u_high_3 (.H (high[3]));
  TIELOx1_ASAP7_75t_R u_low_3 (.L (low[3]));

  // Revision 0
  assign revision[0] = low[0];
  assign revision[1] = low[1];
  assign revision[2] = low[2];
  assign revision[3] = low[3];

endmodule
