// Enqueue register of one slice

module afq_enq_hop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,
  input  logic        enq_w_valid,
  input  logic [63:0] enq_w_desc,
  output logic        enq_e_valid,
  output logic [63:0] enq_e_desc,
  output logic        own_valid,
  output logic [63:0] own_desc
);

  logic        own_flow;
  logic [63:0] desc_q;

  // Slice field of the flow number, flow[10:8]
  assign own_flow = enq_w_desc[62:60] == slice_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_e_valid <= 1'b0;
      own_valid <= 1'b0;
    end else begin
      enq_e_valid <= enq_w_valid && !own_flow;
      own_valid <= enq_w_valid && own_flow;
    end
  end

  // One descriptor register serves both ways, since a descriptor takes only one
  always_ff @(posedge clk) begin
    if (enq_w_valid) begin
      desc_q <= enq_w_desc;
    end
  end

  assign enq_e_desc = desc_q;
  assign own_desc = desc_q;

endmodule
