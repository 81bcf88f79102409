// Slice of the scheduler: 256 flows, their calendar FIFOs and one merge stage.
// The slice registers its reset, its number and the flow register bus at the
// south pins, and the enqueue and merge hops register the west and east pins.
// The scan chains are stitched by the layout flow, so scan_out is tied off here.

module afq_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  // Enqueue chain
  input  logic        enq_w_valid,
  input  logic [63:0] enq_w_desc,
  output logic        enq_e_valid,
  output logic [63:0] enq_e_desc,

  // Merge chain
  input  logic        mrg_w_valid,
  input  logic [63:0] mrg_w_desc,
  input  logic [7:0]  mrg_w_round,
  input  logic        mrg_w_pend,
  input  logic [7:0]  mrg_w_prio,
  output logic        mrg_w_ready,
  output logic        mrg_e_valid,
  output logic [63:0] mrg_e_desc,
  output logic [7:0]  mrg_e_round,
  output logic        mrg_e_pend,
  output logic [7:0]  mrg_e_prio,
  input  logic        mrg_e_ready,

  // Round protocol
  output logic        init_done,
  input  logic        rnd_adv,
  input  logic [15:0] rnd_round,
  input  logic [4:0]  rnd_quantum,
  output logic [15:0] rnd_mask,
  output logic        rnd_toggle,
  output logic        rnd_blocked,
  output logic        rnd_room,

  // Flow register bus
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [10:0] csr_flow,
  input  logic [15:0] csr_wdata,
  output logic        csr_ack,
  output logic [63:0] csr_rdata
);

  logic        reset_n_q;
  logic [2:0]  slice_id_q;
  logic        csr_req_q;
  logic        csr_write_q;
  logic [7:0]  csr_flow_q;
  logic [15:0] csr_wdata_q;

  logic        own_valid;
  logic [63:0] own_desc;
  logic        place_valid;
  logic [63:0] place_desc;
  logic [15:0] place_round;
  logic        hold_empty;
  logic [15:0] round_g;
  logic [4:0]  quantum;
  logic        head_valid;
  logic [63:0] head_desc;
  logic [7:0]  head_round;
  logic        head_pend;
  logic [7:0]  head_prio;
  logic        head_pop;

  // Local reset and slice number
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    slice_id_q <= slice_id;
  end

  // Flow register bus, kept only for this slice's own flows
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      csr_req_q <= 1'b0;
    end else begin
      csr_req_q <= csr_req && csr_flow[10:8] == slice_id_q;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_req) begin
      csr_write_q <= csr_write;
      csr_flow_q <= csr_flow[7:0];
      csr_wdata_q <= csr_wdata;
    end
  end

  afq_enq_hop u_enq (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .slice_id    (slice_id_q),
    .enq_w_valid (enq_w_valid),
    .enq_w_desc  (enq_w_desc),
    .enq_e_valid (enq_e_valid),
    .enq_e_desc  (enq_e_desc),
    .own_valid   (own_valid),
    .own_desc    (own_desc)
  );

  afq_flow_state u_flow (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .own_valid   (own_valid),
    .own_desc    (own_desc),
    .round_g     (round_g),
    .quantum     (quantum),
    .csr_req     (csr_req_q),
    .csr_write   (csr_write_q),
    .csr_flow    (csr_flow_q),
    .csr_wdata   (csr_wdata_q),
    .place_valid (place_valid),
    .place_desc  (place_desc),
    .place_round (place_round),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .init_done   (init_done),
    .hold_empty  (hold_empty)
  );

  afq_fifo_mgr u_fifo (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .place_valid (place_valid),
    .place_desc  (place_desc),
    .place_round (place_round),
    .hold_empty  (hold_empty),
    .rnd_adv     (rnd_adv),
    .rnd_round   (rnd_round),
    .rnd_quantum (rnd_quantum),
    .head_pop    (head_pop),
    .round_g     (round_g),
    .quantum     (quantum),
    .rnd_mask    (rnd_mask),
    .rnd_toggle  (rnd_toggle),
    .rnd_blocked (rnd_blocked),
    .rnd_room    (rnd_room),
    .head_valid  (head_valid),
    .head_desc   (head_desc),
    .head_round  (head_round),
    .head_pend   (head_pend),
    .head_prio   (head_prio)
  );

  afq_merge u_merge (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .mrg_w_valid (mrg_w_valid),
    .mrg_w_desc  (mrg_w_desc),
    .mrg_w_round (mrg_w_round),
    .mrg_w_pend  (mrg_w_pend),
    .mrg_w_prio  (mrg_w_prio),
    .mrg_e_ready (mrg_e_ready),
    .head_valid  (head_valid),
    .head_desc   (head_desc),
    .head_round  (head_round),
    .head_pend   (head_pend),
    .head_prio   (head_prio),
    .mrg_w_ready (mrg_w_ready),
    .mrg_e_valid (mrg_e_valid),
    .mrg_e_desc  (mrg_e_desc),
    .mrg_e_round (mrg_e_round),
    .mrg_e_pend  (mrg_e_pend),
    .mrg_e_prio  (mrg_e_prio),
    .head_pop    (head_pop)
  );

  // Scan chains are stitched after placement
  assign scan_out = 4'b0;

endmodule
