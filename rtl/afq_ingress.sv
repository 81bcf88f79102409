// West ingress. A descriptor is taken into the input register at every edge
// with enq_valid and enq_ready high, dropped in the next cycle if its flow has
// no slice or its length is 0, and otherwise loaded into the row register
// that feeds the first slice of its row. The ingress also counts what it
// accepts, drops and keeps.

module afq_ingress #(
  parameter int NUM_SLICES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enq_valid,
  input  logic [63:0] enq_desc,
  input  logic        enq_ready,
  output logic [1:0]  row_valid,
  output logic [63:0] row_desc,
  output logic        kept_pending,
  output logic [31:0] accepted_count,
  output logic [31:0] dropped_count,
  output logic [31:0] kept_count
);

  localparam int UPPER_SLICES = NUM_SLICES / 2;

  logic        take;
  logic        in_valid_q;
  logic [63:0] in_desc_q;
  logic [3:0]  in_slice;
  logic        in_drop;
  logic        in_upper;

  assign take = enq_valid && enq_ready;

  // West input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_desc_q <= enq_desc;
    end
  end

  // Flow checks
  assign in_slice = {1'b0, in_desc_q[62:60]};
  assign in_drop = in_desc_q[63] || in_slice >= 4'(NUM_SLICES) || in_desc_q[51:38] == 14'd0;
  assign in_upper = in_slice < 4'(UPPER_SLICES);

  // A descriptor that the next edge counts as kept
  assign kept_pending = in_valid_q && !in_drop;

  // Row split register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 2'b00;
    end else begin
      row_valid[0] <= in_valid_q && !in_drop && in_upper;
      row_valid[1] <= in_valid_q && !in_drop && !in_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q && !in_drop) begin
      row_desc <= in_desc_q;
    end
  end

  // Counters, one edge after the take. Counting from the input register keeps
  // the west pins off the carry chains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count <= 32'd0;
      dropped_count <= 32'd0;
      kept_count <= 32'd0;
    end else if (in_valid_q) begin
      accepted_count <= accepted_count + 32'd1;
      if (in_drop) begin
        dropped_count <= dropped_count + 32'd1;
      end else begin
        kept_count <= kept_count + 32'd1;
      end
    end
  end

endmodule
