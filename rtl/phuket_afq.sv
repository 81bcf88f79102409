// Top level of the scheduler, with two rows of slices and the spine between them.
// Descriptors enter at the west ingress and run east along the enqueue chain
// of their row, and each row's merge chain delivers to the final merge at the
// east end. The round controller and the register port reach every slice over
// the spine, with one register hop each way.

module phuket_afq #(
  parameter int NUM_SLICES = 8
) (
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

  localparam int UPPER_SLICES = NUM_SLICES / 2;
  localparam logic [7:0] SLICE_PRESENT = 8'((9'd1 << NUM_SLICES) - 9'd1);

  // Reset
  logic       reset_sync_n;
  logic [1:0] reset_delay_q;
  logic       port_reset_n;
  logic       top_reset_n;
  logic [7:0] slice_reset_q;

  // Slice chains. Each row's east end leaves its enqueue output open and its
  // west end its merge ready, and absent slices leave every output unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]       enq_w_valid;
  logic [7:0][63:0] enq_w_desc;
  logic [7:0]       enq_e_valid;
  logic [7:0][63:0] enq_e_desc;
  logic [7:0]       mrg_w_valid;
  logic [7:0][63:0] mrg_w_desc;
  logic [7:0][7:0]  mrg_w_round;
  logic [7:0]       mrg_w_pend;
  logic [7:0][7:0]  mrg_w_prio;
  logic [7:0]       mrg_w_ready;
  logic [7:0]       mrg_e_valid;
  logic [7:0][63:0] mrg_e_desc;
  logic [7:0][7:0]  mrg_e_round;
  logic [7:0]       mrg_e_pend;
  logic [7:0][7:0]  mrg_e_prio;
  logic [7:0]       mrg_e_ready;
  logic [7:0][3:0]  slice_scan_in;
  logic [7:0][3:0]  slice_scan_out;

  // Slice reports and register bus
  logic [7:0]       init_done;
  logic [7:0][15:0] rnd_mask;
  logic [7:0]       rnd_toggle;
  logic [7:0]       rnd_blocked;
  logic [7:0]       rnd_room;
  logic [7:0]       csr_ack;
  logic [7:0][63:0] csr_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Spine
  logic             rnd_adv;
  logic [15:0]      rnd_round;
  logic [4:0]       rnd_quantum;
  logic             csr_req;
  logic             csr_write;
  logic [10:0]      csr_flow;
  logic [15:0]      csr_wdata;
  logic [1:0]       row_valid;
  logic [63:0]      row_desc;
  logic [1:0]       end_ready;
  logic [31:0]      accepted_count;
  logic [31:0]      issued_count;
  logic [31:0]      dropped_count;
  logic [31:0]      kept_count;
  logic             kept_pending;
  logic [31:0]      stall_count;
  logic [3:0]       revision;
  logic             init_all;
  logic             block_empty;
  logic             quantum_busy;
  logic             quantum_request;
  logic [4:0]       quantum_value;
  logic             quantum_done;

  // Reset synchronizer
  afq_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  // The top stays in reset two cycles longer than the synchronizer says, until
  // the slices' own reset, two registers later, has reached them. Otherwise the
  // top could take a descriptor or an answer that a slice sent before its reset.
  // The registers that drive enq_ready, deq_valid and reg_ack enter reset one
  // edge ahead of the logic behind them, so that no transfer completes at the
  // edge that resets that logic. Both leave reset at the same edge.
  always_ff @(posedge clk) begin
    reset_delay_q <= {reset_delay_q[0], reset_sync_n};
  end

  assign port_reset_n = reset_sync_n && reset_delay_q[0] && reset_delay_q[1];
  assign top_reset_n = reset_delay_q[0] && reset_delay_q[1];

  // Slice resets, one spine register each
  always_ff @(posedge clk) begin
    slice_reset_q <= {8{reset_sync_n}} & SLICE_PRESENT;
  end

  // Chain links. Row 0 holds slices 0 to UPPER_SLICES-1 and row 1 the rest,
  // each from west to east.
  for (genvar k = 0; k < 8; k++) begin : g_link
    localparam bit PRESENT = k < NUM_SLICES;
    localparam bit FIRST = k == 0 || k == UPPER_SLICES;
    localparam bit LAST = k == UPPER_SLICES - 1 || k == NUM_SLICES - 1;
    localparam int ROW = k < UPPER_SLICES ? 0 : 1;

    if (!PRESENT) begin : g_absent
      assign enq_w_valid[k] = 1'b0;
      assign enq_w_desc[k] = 64'd0;
      assign mrg_w_valid[k] = 1'b0;
      assign mrg_w_desc[k] = 64'd0;
      assign mrg_w_round[k] = 8'd0;
      assign mrg_w_pend[k] = 1'b0;
      assign mrg_w_prio[k] = 8'd0;
      assign mrg_e_ready[k] = 1'b0;
      assign slice_scan_in[k] = 4'd0;
    end else begin : g_present
      if (FIRST) begin : g_west_end
        assign enq_w_valid[k] = row_valid[ROW];
        assign enq_w_desc[k] = row_desc;
        assign mrg_w_valid[k] = 1'b0;
        assign mrg_w_desc[k] = 64'd0;
        assign mrg_w_round[k] = 8'd0;
        assign mrg_w_pend[k] = 1'b0;
        assign mrg_w_prio[k] = 8'd0;
        assign slice_scan_in[k] = scan_in[ROW * 4 +: 4];
      end else begin : g_west_link
        assign enq_w_valid[k] = enq_e_valid[k - 1];
        assign enq_w_desc[k] = enq_e_desc[k - 1];
        assign mrg_w_valid[k] = mrg_e_valid[k - 1];
        assign mrg_w_desc[k] = mrg_e_desc[k - 1];
        assign mrg_w_round[k] = mrg_e_round[k - 1];
        assign mrg_w_pend[k] = mrg_e_pend[k - 1];
        assign mrg_w_prio[k] = mrg_e_prio[k - 1];
        assign slice_scan_in[k] = slice_scan_out[k - 1];
      end

      if (LAST) begin : g_east_end
        assign mrg_e_ready[k] = end_ready[ROW];
      end else begin : g_east_link
        assign mrg_e_ready[k] = mrg_w_ready[k + 1];
      end
    end
  end

  // Scan chains, one per row and slice chain, closed at the row's east end
  assign scan_out[3:0] = slice_scan_out[UPPER_SLICES - 1];
  assign scan_out[7:4] = slice_scan_out[NUM_SLICES - 1];

  // Slices. They are written out one by one so that the netlist keeps their
  // plain names. Slices from NUM_SLICES up stay in reset and nothing reads
  // them, so synthesis removes them.
  afq_slice u_slice_0 (
    .clk         (clk),
    .rst_n       (slice_reset_q[0]),
    .slice_id    (3'd0),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[0]),
    .scan_out    (slice_scan_out[0]),
    .enq_w_valid (enq_w_valid[0]),
    .enq_w_desc  (enq_w_desc[0]),
    .enq_e_valid (enq_e_valid[0]),
    .enq_e_desc  (enq_e_desc[0]),
    .mrg_w_valid (mrg_w_valid[0]),
    .mrg_w_desc  (mrg_w_desc[0]),
    .mrg_w_round (mrg_w_round[0]),
    .mrg_w_pend  (mrg_w_pend[0]),
    .mrg_w_prio  (mrg_w_prio[0]),
    .mrg_w_ready (mrg_w_ready[0]),
    .mrg_e_valid (mrg_e_valid[0]),
    .mrg_e_desc  (mrg_e_desc[0]),
    .mrg_e_round (mrg_e_round[0]),
    .mrg_e_pend  (mrg_e_pend[0]),
    .mrg_e_prio  (mrg_e_prio[0]),
    .mrg_e_ready (mrg_e_ready[0]),
    .init_done   (init_done[0]),
    .rnd_adv     (rnd_adv),
    .rnd_round   (rnd_round),
    .rnd_quantum (rnd_quantum),
    .rnd_mask    (rnd_mask[0]),
    .rnd_toggle  (rnd_toggle[0]),
    .rnd_blocked (rnd_blocked[0]),
    .rnd_room    (rnd_room[0]),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_flow    (csr_flow),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[0]),
    .csr_rdata   (csr_rdata[0])
  );

  afq_slice u_slice_1 (
    .clk         (clk),
    .rst_n       (slice_reset_q[1]),
    .slice_id    (3'd1),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[1]),
    .scan_out    (slice_scan_out[1]),
    .enq_w_valid (enq_w_valid[1]),
    .enq_w_desc  (enq_w_desc[1]),
    .enq_e_valid (enq_e_valid[1]),
    .enq_e_desc  (enq_e_desc[1]),
    .mrg_w_valid (mrg_w_valid[1]),
    .mrg_w_desc  (mrg_w_desc[1]),
    .mrg_w_round (mrg_w_round[1]),
    .mrg_w_pend  (mrg_w_pend[1]),
    .mrg_w_prio  (mrg_w_prio[1]),
    .mrg_w_ready (mrg_w_ready[1]),
    .mrg_e_valid (mrg_e_valid[1]),
    .mrg_e_desc  (mrg_e_desc[1]),
    .mrg_e_round (mrg_e_round[1]),
    .mrg_e_pend  (mrg_e_pend[1]),
    .mrg_e_prio  (mrg_e_prio[1]),
    .mrg_e_ready (mrg_e_ready[1]),
    .init_done   (init_done[1]),
    .rnd_adv     (rnd_adv),
    .rnd_round   (rnd_round),
    .rnd_quantum (rnd_quantum),
    .rnd_mask    (rnd_mask[1]),
    .rnd_toggle  (rnd_toggle[1]),
    .rnd_blocked (rnd_blocked[1]),
    .rnd_room    (rnd_room[1]),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_flow    (csr_flow),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[1]),
    .csr_rdata   (csr_rdata[1])
  );

  afq_slice u_slice_2 (
    .clk         (clk),
    .rst_n       (slice_reset_q[2]),
    .slice_id    (3'd2),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[2]),
    .scan_out    (slice_scan_out[2]),
    .enq_w_valid (enq_w_valid[2]),
    .enq_w_desc  (enq_w_desc[2]),
    .enq_e_valid (enq_e_valid[2]),
    .enq_e_desc  (enq_e_desc[2]),
    .mrg_w_valid (mrg_w_valid[2]),
    .mrg_w_desc  (mrg_w_desc[2]),
    .mrg_w_round (mrg_w_round[2]),
    .mrg_w_pend  (mrg_w_pend[2]),
    .mrg_w_prio  (mrg_w_prio[2]),
    .mrg_w_ready (mrg_w_ready[2]),
    .mrg_e_valid (mrg_e_valid[2]),
    .mrg_e_desc  (mrg_e_desc[2]),
    .mrg_e_round (mrg_e_round[2]),
    .mrg_e_pend  (mrg_e_pend[2]),
    .mrg_e_prio  (mrg_e_prio[2]),
    .mrg_e_ready (mrg_e_ready[2]),
    .init_done   (init_done[2]),
    .rnd_adv     (rnd_adv),
    .rnd_round   (rnd_round),
    .rnd_quantum (rnd_quantum),
    .rnd_mask    (rnd_mask[2]),
    .rnd_toggle  (rnd_toggle[2]),
    .rnd_blocked (rnd_blocked[2]),
    .rnd_room    (rnd_room[2]),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_flow    (csr_flow),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[2]),
    .csr_rdata   (csr_rdata[2])
  );

  afq_slice u_slice_3 (
    .clk         (clk),
    .rst_n       (slice_reset_q[3]),
    .slice_id    (3'd3),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[3]),
    .scan_out    (slice_scan_out[3]),
    .enq_w_valid (enq_w_valid[3]),
    .enq_w_desc  (enq_w_desc[3]),
    .enq_e_valid (enq_e_valid[3]),
    .enq_e_desc  (enq_e_desc[3]),
    .mrg_w_valid (mrg_w_valid[3]),
    .mrg_w_desc  (mrg_w_desc[3]),
    .mrg_w_round (mrg_w_round[3]),
    .mrg_w_pend  (mrg_w_pend[3]),
    .mrg_w_prio  (mrg_w_prio[3]),
    .mrg_w_ready (mrg_w_ready[3]),
    .mrg_e_valid (mrg_e_valid[3]),
    .mrg_e_desc  (mrg_e_desc[3]),
    .mrg_e_round (mrg_e_round[3]),
    .mrg_e_pend  (mrg_e_pend[3]),
    .mrg_e_prio  (mrg_e_prio[3]),
    .mrg_e_ready (mrg_e_ready[3]),
    .init_done   (init_done[3]),
    .rnd_adv     (rnd_adv),
    .rnd_round   (rnd_round),
    .rnd_quantum (rnd_quantum),
    .rnd_mask    (rnd_mask[3]),
    .rnd_toggle  (rnd_toggle[3]),
    .rnd_blocked (rnd_blocked[3]),
    .rnd_room    (rnd_room[3]),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_flow    (csr_flow),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[3]),
    .csr_rdata   (csr_rdata[3])
  );

  afq_slice u_slice_4 (
    .clk         (clk),
    .rst_n       (slice_reset_q[4]),
    .slice_id    (3'd4),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[4]),
    .scan_out    (slice_scan_out[4]),
    .enq_w_valid (enq_w_valid[4]),
    .enq_w_desc  (enq_w_desc[4]),
    .enq_e_valid (enq_e_valid[4]),
    .enq_e_desc  (enq_e_desc[4]),
    .mrg_w_valid (mrg_w_valid[4]),
    .mrg_w_desc  (mrg_w_desc[4]),
    .mrg_w_round (mrg_w_round[4]),
    .mrg_w_pend  (mrg_w_pend[4]),
    .mrg_w_prio  (mrg_w_prio[4]),
    .mrg_w_ready (mrg_w_ready[4]),
    .mrg_e_valid (mrg_e_valid[4]),
    .mrg_e_desc  (mrg_e_desc[4]),
    .mrg_e_round (mrg_e_round[4]),
    .mrg_e_pend  (mrg_e_pend[4]),
    .mrg_e_prio  (mrg_e_prio[4]),
    .mrg_e_ready (mrg_e_ready[4]),
    .init_done   (init_done[4]),
    .rnd_adv     (rnd_adv),
    .rnd_round   (rnd_round),
    .rnd_quantum (rnd_quantum),
    .rnd_mask    (rnd_mask[4]),
    .rnd_toggle  (rnd_toggle[4]),
    .rnd_blocked (rnd_blocked[4]),
    .rnd_room    (rnd_room[4]),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_flow    (csr_flow),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[4]),
    .csr_rdata   (csr_rdata[4])
  );

  afq_slice u_slice_5 (
    .clk         (clk),
    .rst_n       (slice_reset_q[5]),
    .slice_id    (3'd5),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[5]),
    .scan_out    (slice_scan_out[5]),
    .enq_w_valid (enq_w_valid[5]),
    .enq_w_desc  (enq_w_desc[5]),
    .enq_e_valid (enq_e_valid[5]),
    .enq_e_desc  (enq_e_desc[5]),
    .mrg_w_valid (mrg_w_valid[5]),
    .mrg_w_desc  (mrg_w_desc[5]),
    .mrg_w_round (mrg_w_round[5]),
    .mrg_w_pend  (mrg_w_pend[5]),
    .mrg_w_prio  (mrg_w_prio[5]),
    .mrg_w_ready (mrg_w_ready[5]),
    .mrg_e_valid (mrg_e_valid[5]),
    .mrg_e_desc  (mrg_e_desc[5]),
    .mrg_e_round (mrg_e_round[5]),
    .mrg_e_pend  (mrg_e_pend[5]),
    .mrg_e_prio  (mrg_e_prio[5]),
    .mrg_e_ready (mrg_e_ready[5]),
    .init_done   (init_done[5]),
    .rnd_adv     (rnd_adv),
    .rnd_round   (rnd_round),
    .rnd_quantum (rnd_quantum),
    .rnd_mask    (rnd_mask[5]),
    .rnd_toggle  (rnd_toggle[5]),
    .rnd_blocked (rnd_blocked[5]),
    .rnd_room    (rnd_room[5]),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_flow    (csr_flow),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[5]),
    .csr_rdata   (csr_rdata[5])
  );

  afq_slice u_slice_6 (
    .clk         (clk),
    .rst_n       (slice_reset_q[6]),
    .slice_id    (3'd6),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[6]),
    .scan_out    (slice_scan_out[6]),
    .enq_w_valid (enq_w_valid[6]),
    .enq_w_desc  (enq_w_desc[6]),
    .enq_e_valid (enq_e_valid[6]),
    .enq_e_desc  (enq_e_desc[6]),
    .mrg_w_valid (mrg_w_valid[6]),
    .mrg_w_desc  (mrg_w_desc[6]),
    .mrg_w_round (mrg_w_round[6]),
    .mrg_w_pend  (mrg_w_pend[6]),
    .mrg_w_prio  (mrg_w_prio[6]),
    .mrg_w_ready (mrg_w_ready[6]),
    .mrg_e_valid (mrg_e_valid[6]),
    .mrg_e_desc  (mrg_e_desc[6]),
    .mrg_e_round (mrg_e_round[6]),
    .mrg_e_pend  (mrg_e_pend[6]),
    .mrg_e_prio  (mrg_e_prio[6]),
    .mrg_e_ready (mrg_e_ready[6]),
    .init_done   (init_done[6]),
    .rnd_adv     (rnd_adv),
    .rnd_round   (rnd_round),
    .rnd_quantum (rnd_quantum),
    .rnd_mask    (rnd_mask[6]),
    .rnd_toggle  (rnd_toggle[6]),
    .rnd_blocked (rnd_blocked[6]),
    .rnd_room    (rnd_room[6]),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_flow    (csr_flow),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[6]),
    .csr_rdata   (csr_rdata[6])
  );

  afq_slice u_slice_7 (
    .clk         (clk),
    .rst_n       (slice_reset_q[7]),
    .slice_id    (3'd7),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[7]),
    .scan_out    (slice_scan_out[7]),
    .enq_w_valid (enq_w_valid[7]),
    .enq_w_desc  (enq_w_desc[7]),
    .enq_e_valid (enq_e_valid[7]),
    .enq_e_desc  (enq_e_desc[7]),
    .mrg_w_valid (mrg_w_valid[7]),
    .mrg_w_desc  (mrg_w_desc[7]),
    .mrg_w_round (mrg_w_round[7]),
    .mrg_w_pend  (mrg_w_pend[7]),
    .mrg_w_prio  (mrg_w_prio[7]),
    .mrg_w_ready (mrg_w_ready[7]),
    .mrg_e_valid (mrg_e_valid[7]),
    .mrg_e_desc  (mrg_e_desc[7]),
    .mrg_e_round (mrg_e_round[7]),
    .mrg_e_pend  (mrg_e_pend[7]),
    .mrg_e_prio  (mrg_e_prio[7]),
    .mrg_e_ready (mrg_e_ready[7]),
    .init_done   (init_done[7]),
    .rnd_adv     (rnd_adv),
    .rnd_round   (rnd_round),
    .rnd_quantum (rnd_quantum),
    .rnd_mask    (rnd_mask[7]),
    .rnd_toggle  (rnd_toggle[7]),
    .rnd_blocked (rnd_blocked[7]),
    .rnd_room    (rnd_room[7]),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_flow    (csr_flow),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[7]),
    .csr_rdata   (csr_rdata[7])
  );
  afq_ingress #(
    .NUM_SLICES (NUM_SLICES)
  ) u_ingress (
    .clk            (clk),
    .rst_n          (top_reset_n),
    .enq_valid      (enq_valid),
    .enq_desc       (enq_desc),
    .enq_ready      (enq_ready),
    .row_valid      (row_valid),
    .row_desc       (row_desc),
    .kept_pending   (kept_pending),
    .accepted_count (accepted_count),
    .dropped_count  (dropped_count),
    .kept_count     (kept_count)
  );

  afq_round_ctrl #(
    .NUM_SLICES (NUM_SLICES)
  ) u_round_ctrl (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .port_rst_n      (port_reset_n),
    .slice_init_done (init_done[NUM_SLICES - 1:0]),
    .slice_mask      (rnd_mask[NUM_SLICES - 1:0]),
    .slice_toggle    (rnd_toggle[NUM_SLICES - 1:0]),
    .slice_blocked   (rnd_blocked[NUM_SLICES - 1:0]),
    .slice_room      (rnd_room[NUM_SLICES - 1:0]),
    .rnd_adv         (rnd_adv),
    .rnd_round       (rnd_round),
    .rnd_quantum     (rnd_quantum),
    .enq_ready       (enq_ready),
    .kept_pending    (kept_pending),
    .kept_count      (kept_count),
    .issued_count    (issued_count),
    .quantum_request (quantum_request),
    .quantum_value   (quantum_value),
    .quantum_done    (quantum_done),
    .init_all        (init_all),
    .quantum_busy    (quantum_busy),
    .block_empty     (block_empty),
    .stall_count     (stall_count)
  );

  afq_final_merge u_final_merge (
    .clk          (clk),
    .rst_n        (top_reset_n),
    .port_rst_n   (port_reset_n),
    .row_valid    ({mrg_e_valid[NUM_SLICES - 1], mrg_e_valid[UPPER_SLICES - 1]}),
    .row_desc     ({mrg_e_desc[NUM_SLICES - 1], mrg_e_desc[UPPER_SLICES - 1]}),
    .row_round    ({mrg_e_round[NUM_SLICES - 1], mrg_e_round[UPPER_SLICES - 1]}),
    .row_pend     ({mrg_e_pend[NUM_SLICES - 1], mrg_e_pend[UPPER_SLICES - 1]}),
    .row_prio     ({mrg_e_prio[NUM_SLICES - 1], mrg_e_prio[UPPER_SLICES - 1]}),
    .row_ready    (end_ready),
    .deq_valid    (deq_valid),
    .deq_desc     (deq_desc),
    .deq_ready    (deq_ready),
    .issued_count (issued_count)
  );

  // Metal revision
  afq_revision u_revision (
    .revision (revision)
  );

  afq_reg_port #(
    .NUM_SLICES (NUM_SLICES)
  ) u_reg_port (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .port_rst_n      (port_reset_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_flow        (csr_flow),
    .csr_wdata       (csr_wdata),
    .slice_csr_ack   (csr_ack[NUM_SLICES - 1:0]),
    .slice_csr_rdata (csr_rdata[NUM_SLICES - 1:0]),
    .init_all        (init_all),
    .enq_ready       (enq_ready),
    .block_empty     (block_empty),
    .quantum_busy    (quantum_busy),
    .quantum         (rnd_quantum),
    .round           (rnd_round),
    .accepted_count  (accepted_count),
    .issued_count    (issued_count),
    .dropped_count   (dropped_count),
    .stall_count     (stall_count),
    .revision        (revision),
    .quantum_request (quantum_request),
    .quantum_value   (quantum_value),
    .quantum_done    (quantum_done)
  );

endmodule
