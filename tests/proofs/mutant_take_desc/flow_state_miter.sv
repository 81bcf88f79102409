// Original and mutated flow-state pipelines side by side on the same inputs
module flow_state_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        own_valid,
  input  logic [63:0] own_desc,
  input  logic [15:0] round_g,
  input  logic [4:0]  quantum,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_flow,
  input  logic [15:0] csr_wdata,
  input  logic [63:0] memory_data0,
  input  logic [63:0] memory_data1
);

  logic        original_place_valid;
  logic [63:0] original_place_desc;
  logic [15:0] original_place_round;
  logic        original_csr_ack;
  logic [63:0] original_csr_rdata;
  logic        original_init_done;
  logic        original_hold_empty;

  logic        mutant_place_valid;
  logic [63:0] mutant_place_desc;
  logic [15:0] mutant_place_round;
  logic        mutant_csr_ack;
  logic [63:0] mutant_csr_rdata;
  logic        mutant_init_done;
  logic        mutant_hold_empty;

  afq_flow_state u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .own_valid   (own_valid),
    .own_desc    (own_desc),
    .round_g     (round_g),
    .quantum     (quantum),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_flow    (csr_flow),
    .csr_wdata   (csr_wdata),
    .place_valid (original_place_valid),
    .place_desc  (original_place_desc),
    .place_round (original_place_round),
    .csr_ack     (original_csr_ack),
    .csr_rdata   (original_csr_rdata),
    .init_done   (original_init_done),
    .hold_empty  (original_hold_empty)
  );

  afq_flow_state_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .own_valid   (own_valid),
    .own_desc    (own_desc),
    .round_g     (round_g),
    .quantum     (quantum),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_flow    (csr_flow),
    .csr_wdata   (csr_wdata),
    .place_valid (mutant_place_valid),
    .place_desc  (mutant_place_desc),
    .place_round (mutant_place_round),
    .csr_ack     (mutant_csr_ack),
    .csr_rdata   (mutant_csr_rdata),
    .init_done   (mutant_init_done),
    .hold_empty  (mutant_hold_empty)
  );

  // Shared macro contents
  // Both copies of a macro return the same word in every cycle. The asserts on
  // the macro pins below show that both copies give their macros the same
  // reads and writes, so two real macros that start alike stay alike.
  assign u_original.u_flow_mem0.read_data = memory_data0;
  assign u_mutant.u_flow_mem0.read_data = memory_data0;
  assign u_original.u_flow_mem1.read_data = memory_data1;
  assign u_mutant.u_flow_mem1.read_data = memory_data1;

  // Charge product
  // The job removes both multipliers, so each product is free. The assume
  // makes it a function of its operands, the same one in both copies.
  always_comb begin
    if (u_mutant.length == u_original.length && u_mutant.weight_before == u_original.weight_before) begin
      assume (u_mutant.product == u_original.product);
    end
  end

  // Reset first
  // The first cycle is a reset cycle. The checks start after its edge, since a
  // register without reset may hold a different value in each copy until then.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  always_comb begin
    if (!armed) begin
      assume (!rst_n);
    end
  end

  // Outputs
  always_comb begin
    if (armed) begin
      assert (mutant_place_valid == original_place_valid);
      assert (mutant_csr_ack == original_csr_ack);
      assert (mutant_csr_rdata == original_csr_rdata);
      assert (mutant_init_done == original_init_done);
      assert (mutant_hold_empty == original_hold_empty);
      if (original_place_valid) begin
        assert (mutant_place_desc == original_place_desc);
        assert (mutant_place_round == original_place_round);
      end
    end
  end

  // Macro pins
  always_comb begin
    if (armed) begin
      assert (u_mutant.u_flow_mem0.read_enable == u_original.u_flow_mem0.read_enable);
      assert (u_mutant.u_flow_mem1.read_enable == u_original.u_flow_mem1.read_enable);
      assert (u_mutant.u_flow_mem0.write_enable == u_original.u_flow_mem0.write_enable);
      assert (u_mutant.u_flow_mem1.write_enable == u_original.u_flow_mem1.write_enable);
      if (u_original.u_flow_mem0.read_enable) begin
        assert (u_mutant.u_flow_mem0.read_addr == u_original.u_flow_mem0.read_addr);
      end
      if (u_original.u_flow_mem1.read_enable) begin
        assert (u_mutant.u_flow_mem1.read_addr == u_original.u_flow_mem1.read_addr);
      end
      if (u_original.u_flow_mem0.write_enable) begin
        assert (u_mutant.u_flow_mem0.write_addr == u_original.u_flow_mem0.write_addr);
        assert (u_mutant.u_flow_mem0.write_data == u_original.u_flow_mem0.write_data);
      end
      if (u_original.u_flow_mem1.write_enable) begin
        assert (u_mutant.u_flow_mem1.write_addr == u_original.u_flow_mem1.write_addr);
        assert (u_mutant.u_flow_mem1.write_data == u_original.u_flow_mem1.write_data);
      end
    end
  end

  // Pipeline invariants
  // These make the comparison inductive. A bounded search for a difference at
  // the ports leaves them out (PORTS_ONLY), since a stage that is not valid may
  // differ.
`ifndef PORTS_ONLY

  // U5 holds a live word in the cycle after U4 was valid
  logic u5_live = 1'b0;

  always_ff @(posedge clk) begin
    u5_live <= armed && u_original.u4_valid;
  end

  // Control registers, equal in every cycle
  always_comb begin
    if (armed) begin
      assert (u_mutant.init_index == u_original.init_index);
      assert (u_mutant.init_done == u_original.init_done);
      assert (u_mutant.csr_pending == u_original.csr_pending);
      assert (u_mutant.csr_wait == u_original.csr_wait);
      assert (u_mutant.scrub_timer == u_original.scrub_timer);
      assert (u_mutant.scrub_due == u_original.scrub_due);
      assert (u_mutant.scrub_flow == u_original.scrub_flow);
      assert (u_mutant.sweep_start == u_original.sweep_start);
      assert (u_mutant.sweep_late == u_original.sweep_late);
      assert (u_mutant.hold_valid == u_original.hold_valid);
      assert (u_mutant.hold_desc == u_original.hold_desc);
      assert (u_mutant.round_seen == u_original.round_seen);
      assert (u_mutant.round_epoch == u_original.round_epoch);
      assert (u_mutant.quantum_seen == u_original.quantum_seen);
      assert (u_mutant.u2_valid == u_original.u2_valid);
      assert (u_mutant.u3_valid == u_original.u3_valid);
      assert (u_mutant.u4_valid == u_original.u4_valid);
      assert (u_mutant.u4_write == u_original.u4_write);
    end
  end

  // Waiting register access, equal while it waits
  always_comb begin
    if (armed && u_original.csr_pending) begin
      assert (u_mutant.csr_pending_write == u_original.csr_pending_write);
      assert (u_mutant.csr_pending_flow == u_original.csr_pending_flow);
      assert (u_mutant.csr_pending_weight == u_original.csr_pending_weight);
    end
  end

  // U2, equal while valid
  always_comb begin
    if (armed && u_original.u2_valid) begin
      assert (u_mutant.u2_is_desc == u_original.u2_is_desc);
      assert (u_mutant.u2_is_csr == u_original.u2_is_csr);
      assert (u_mutant.u2_is_write == u_original.u2_is_write);
      assert (u_mutant.u2_is_scrub == u_original.u2_is_scrub);
      assert (u_mutant.u2_early == u_original.u2_early);
      assert (u_mutant.u2_flow == u_original.u2_flow);
      assert (u_mutant.u2_desc == u_original.u2_desc);
      assert (u_mutant.u2_loop == u_original.u2_loop);
      assert (u_mutant.u2_pick_u4 == u_original.u2_pick_u4);
      assert (u_mutant.u2_pick_u5 == u_original.u2_pick_u5);
      assert (u_mutant.u2_pick_reset == u_original.u2_pick_reset);
      assert (u_mutant.u2_pick_mem0 == u_original.u2_pick_mem0);
      assert (u_mutant.u2_pick_mem1 == u_original.u2_pick_mem1);
      assert (!u_original.u2_loop || u_original.u3_valid);
      assert (!u_original.u2_pick_u4 || u_original.u4_valid);
      assert (!u_original.u2_pick_u5 || u5_live);
      if (u_original.u2_is_write) begin
        assert (u_mutant.u2_write_weight == u_original.u2_write_weight);
      end
    end
  end

  // U3, equal while valid
  always_comb begin
    if (armed && u_original.u3_valid) begin
      assert (u_mutant.u3_is_desc == u_original.u3_is_desc);
      assert (u_mutant.u3_is_csr == u_original.u3_is_csr);
      assert (u_mutant.u3_is_write == u_original.u3_is_write);
      assert (u_mutant.u3_is_scrub == u_original.u3_is_scrub);
      assert (u_mutant.u3_early == u_original.u3_early);
      assert (u_mutant.u3_flow == u_original.u3_flow);
      assert (u_mutant.u3_desc == u_original.u3_desc);
      assert (u_mutant.u3_loop == u_original.u3_loop);
      assert (u_mutant.u3_word == u_original.u3_word);
      assert (u_mutant.u3_weight_before == u_original.u3_weight_before);
      assert (u_mutant.u3_charge == u_original.u3_charge);
      assert (u_mutant.u3_round == u_original.u3_round);
      assert (u_mutant.u3_quantum == u_original.u3_quantum);
      assert (u_mutant.u3_base == u_original.u3_base);
      assert (u_mutant.u3_base_max == u_original.u3_base_max);
      assert (!u_original.u3_loop || u_original.u4_valid);
    end
  end

  // U4 and U5, equal while valid
  always_comb begin
    if (armed && u_original.u4_valid) begin
      assert (u_mutant.u4_is_desc == u_original.u4_is_desc);
      assert (u_mutant.u4_early == u_original.u4_early);
      assert (u_mutant.u4_flow == u_original.u4_flow);
      assert (u_mutant.u4_desc == u_original.u4_desc);
      assert (u_mutant.u4_word == u_original.u4_word);
      assert (u_mutant.u4_round == u_original.u4_round);
      assert (u_mutant.u4_quantum == u_original.u4_quantum);
      assert (u_mutant.u4_clamp == u_original.u4_clamp);
      assert (u_mutant.u4_lead == u_original.u4_lead);
    end
    if (armed && u5_live) begin
      assert (u_mutant.u5_word == u_original.u5_word);
    end
  end

`endif

endmodule
