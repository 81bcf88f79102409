// Six-slice derivative of the scheduler: the same top at NUM_SLICES = 6,
// with every port of the eight-slice block. It adds no logic of its own.

module phuket_afq6 (
  input  logic        clk,
  input  logic        rst_n,

  // West descriptor input
  input  logic        enq_valid,
  input  logic [63:0] enq_desc,
  output logic        enq_ready,

  // East descriptor output
  output logic        deq_valid,
  output logic [63:0] deq_desc,
  input  logic        deq_ready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  phuket_afq #(
    .NUM_SLICES (6)
  ) u_afq (
    .clk       (clk),
    .rst_n     (rst_n),
    .enq_valid (enq_valid),
    .enq_desc  (enq_desc),
    .enq_ready (enq_ready),
    .deq_valid (deq_valid),
    .deq_desc  (deq_desc),
    .deq_ready (deq_ready),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
