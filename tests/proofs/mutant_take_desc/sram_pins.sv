// Pins of the SRAM wrapper without its contents. The flow-state miter drives
// read_data of both copies of a macro from one free input.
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
