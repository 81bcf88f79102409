// Final merge at the east end of the spine.
// Each row end pushes into a skid buffer here. A row's priority is the earliest
// round in its skid or reported waiting further west, and the merge register
// takes the front of the row whose priority is not later, alternating on ties.
// A two-entry output buffer behind it drives the east port.

module afq_final_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  // Row ends, 0 upper and 1 lower
  input  logic [1:0]       row_valid,
  input  logic [1:0][63:0] row_desc,
  input  logic [1:0][7:0]  row_round,
  input  logic [1:0]       row_pend,
  input  logic [1:0][7:0]  row_prio,
  output logic [1:0]       row_ready,

  // East port
  output logic             deq_valid,
  output logic [63:0]      deq_desc,
  input  logic             deq_ready,

  output logic [31:0]      issued_count
);

  logic [1:0]       front_valid;
  logic [1:0][63:0] front_desc;
  logic [1:0]       skid_any;
  logic [1:0][7:0]  skid_min;
  logic [1:0]       front_pop;

  logic [3:0]       candidate_valid;
  logic [3:0][7:0]  candidate_round;
  logic [1:0]       ahead;
  logic [1:0]       not_later;
  logic             pick_upper;
  logic             pick_lower;
  logic             tie;

  logic             alternate_q;
  logic             merge_valid_q;
  logic [63:0]      merge_desc_q;
  logic             spare_valid_q;
  logic [63:0]      spare_desc_q;
  logic             merge_free;
  logic             merge_move;
  logic             out_free;

  // True when round a lies before round b, modulo 256
  function automatic logic earlier(input logic [7:0] a, input logic [7:0] b);
    return 8'(a - b) > 8'd127;
  endfunction

  // Row skid buffers. The round of the front entry is not needed here.
  /* verilator lint_off PINCONNECTEMPTY */
  afq_merge_skid u_skid_upper (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (row_valid[0]),
    .in_desc   (row_desc[0]),
    .in_round  (row_round[0]),
    .out_pop   (front_pop[0]),
    .ready     (row_ready[0]),
    .out_valid (front_valid[0]),
    .out_desc  (front_desc[0]),
    .out_round (),
    .any_valid (skid_any[0]),
    .min_round (skid_min[0])
  );

  afq_merge_skid u_skid_lower (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (row_valid[1]),
    .in_desc   (row_desc[1]),
    .in_round  (row_round[1]),
    .out_pop   (front_pop[1]),
    .ready     (row_ready[1]),
    .out_valid (front_valid[1]),
    .out_desc  (front_desc[1]),
    .out_round (),
    .any_valid (skid_any[1]),
    .min_round (skid_min[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Row priority. A row is ahead when one of its two candidates (the earliest
  // round in its skid, the earliest reported west of it) is earlier than both
  // of the other row's. The cross compares run side by side, which keeps each
  // row's minimum off this path.
  assign candidate_valid = {row_pend[1], skid_any[1], row_pend[0], skid_any[0]};
  assign candidate_round = {row_prio[1], skid_min[1], row_prio[0], skid_min[0]};

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ahead[r] = 1'b0;
      for (int i = 0; i < 2; i++) begin
        logic before_all;
        before_all = candidate_valid[2 * r + i];
        for (int j = 0; j < 2; j++) begin
          if (candidate_valid[2 * (1 - r) + j] && !earlier(candidate_round[2 * r + i], candidate_round[2 * (1 - r) + j])) begin
            before_all = 1'b0;
          end
        end
        ahead[r] = ahead[r] || before_all;
      end
    end
  end

  // Row choice
  // A row whose skid is empty never holds the other back, so the east port
  // keeps issuing while the earlier row's descriptors are still on their way.
  assign not_later[0] = !ahead[1] || !front_valid[1];
  assign not_later[1] = !ahead[0] || !front_valid[0];
  assign tie = front_valid[0] && not_later[0] && front_valid[1] && not_later[1];
  assign pick_upper = front_valid[0] && not_later[0] && (!tie || !alternate_q);
  assign pick_lower = front_valid[1] && not_later[1] && (!tie || alternate_q);

  // Merge register, moved on while the output buffer has a free entry
  assign merge_move = merge_valid_q && !spare_valid_q;
  assign merge_free = !merge_valid_q || !spare_valid_q;
  assign front_pop[0] = merge_free && pick_upper;
  assign front_pop[1] = merge_free && pick_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
      alternate_q <= 1'b0;
    end else begin
      if (merge_free) begin
        merge_valid_q <= pick_upper || pick_lower;
        if (tie) begin
          alternate_q <= !alternate_q;
        end
      end
    end
  end

  // The data follows the row choice alone, which keeps the late pick off the
  // register enable. An unpicked value is never marked valid.
  always_ff @(posedge clk) begin
    if (merge_free) begin
      merge_desc_q <= pick_lower ? front_desc[1] : front_desc[0];
    end
  end

  // East output buffer
  // The port register is reset one edge ahead of the buffer behind it.
  assign out_free = !deq_valid || deq_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      deq_valid <= 1'b0;
    end else if (out_free) begin
      deq_valid <= spare_valid_q || merge_move;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid_q <= 1'b0;
    end else if (out_free) begin
      spare_valid_q <= 1'b0;
    end else if (merge_move) begin
      spare_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (spare_valid_q) begin
        deq_desc <= spare_desc_q;
      end else if (merge_move) begin
        deq_desc <= merge_desc_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && merge_move) begin
      spare_desc_q <= merge_desc_q;
    end
  end

  // Issued count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_count <= 32'd0;
    end else if (deq_valid && deq_ready) begin
      issued_count <= issued_count + 32'd1;
    end
  end

endmodule
