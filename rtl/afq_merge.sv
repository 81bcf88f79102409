// Slice merge stage.
// Each cycle the stage pushes east the earlier of the path from the west (held
// in a skid buffer) and its own head. The west side is judged by the earliest
// round waiting anywhere on it, taken from the skid buffer and the west
// sideband, so a later round at the front of the west path cannot hold back an
// earlier one behind it. Ties alternate, and rounds compare modulo 256.

module afq_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mrg_w_valid,
  input  logic [63:0] mrg_w_desc,
  input  logic [7:0]  mrg_w_round,
  input  logic        mrg_w_pend,
  input  logic [7:0]  mrg_w_prio,
  input  logic        mrg_e_ready,
  input  logic        head_valid,
  input  logic [63:0] head_desc,
  input  logic [7:0]  head_round,
  input  logic        head_pend,
  input  logic [7:0]  head_prio,
  output logic        mrg_w_ready,
  output logic        mrg_e_valid,
  output logic [63:0] mrg_e_desc,
  output logic [7:0]  mrg_e_round,
  output logic        mrg_e_pend,
  output logic [7:0]  mrg_e_prio,
  output logic        head_pop
);

  logic        east_ready;
  logic        west_turn;

  logic        skid_valid;
  logic [63:0] skid_desc;
  logic [7:0]  skid_round;
  logic        skid_any;
  logic [7:0]  skid_min;
  logic        skid_pop;

  logic        outer_pend;
  logic [7:0]  outer_prio;
  logic        west_earlier;
  logic        west_equal;
  logic        west_tie;
  logic        west_first;
  logic        take_west;
  logic        take_own;
  logic        stage_pend;
  logic [7:0]  stage_prio;

  // True when round a is earlier than round b, modulo 256
  function automatic logic earlier(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference[7];
  endfunction

  // West input
  afq_merge_skid u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mrg_w_valid),
    .in_desc   (mrg_w_desc),
    .in_round  (mrg_w_round),
    .out_pop   (skid_pop),
    .ready     (mrg_w_ready),
    .out_valid (skid_valid),
    .out_desc  (skid_desc),
    .out_round (skid_round),
    .any_valid (skid_any),
    .min_round (skid_min)
  );

  // Choice
  // The west side goes first if any round waiting on it is not later than
  // the own priority. The skid minimum and the sideband are each compared
  // with the own priority, which keeps the west minimum off this path.
  always_comb begin
    west_earlier = (skid_any && earlier(skid_min, head_prio)) || (mrg_w_pend && earlier(mrg_w_prio, head_prio));
    west_equal = (skid_any && (skid_min == head_prio)) || (mrg_w_pend && (mrg_w_prio == head_prio));
    west_tie = !west_earlier && west_equal;
    west_first = !head_pend || west_earlier || (west_tie && west_turn);
    take_west = east_ready && skid_valid && (west_first || !head_valid);
    take_own = east_ready && head_valid && !(skid_valid && west_first);
  end

  assign skid_pop = take_west;
  assign head_pop = take_own;

  // Earliest round at or west of this stage
  // The sideband and the own priority are paired first, so the skid minimum
  // meets only one compare.
  always_comb begin
    if (!mrg_w_pend || (head_pend && earlier(head_prio, mrg_w_prio))) begin
      outer_prio = head_prio;
    end else begin
      outer_prio = mrg_w_prio;
    end
    outer_pend = mrg_w_pend || head_pend;
    stage_pend = skid_any || outer_pend;
    if (!skid_any || (outer_pend && earlier(outer_prio, skid_min))) begin
      stage_prio = outer_prio;
    end else begin
      stage_prio = skid_min;
    end
  end

  // East output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_ready <= 1'b0;
      west_turn <= 1'b0;
      mrg_e_valid <= 1'b0;
      mrg_e_pend <= 1'b0;
    end else begin
      east_ready <= mrg_e_ready;
      mrg_e_valid <= take_west || take_own;
      mrg_e_pend <= stage_pend;
      if (east_ready && skid_valid && head_valid && head_pend && west_tie) begin
        west_turn <= !west_turn;
      end
    end
  end

  always_ff @(posedge clk) begin
    mrg_e_prio <= stage_prio;
    if (take_west) begin
      mrg_e_desc <= skid_desc;
      mrg_e_round <= skid_round;
    end else begin
      mrg_e_desc <= head_desc;
      mrg_e_round <= head_round;
    end
  end

endmodule
