// Pins of the SRAM wrapper as a black box, for the one-step comparison
(* blackbox *)
module afq_sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);
endmodule
