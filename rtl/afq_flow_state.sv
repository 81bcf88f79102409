// Flow-state update pipeline of one slice, over the flow words in u_flow_mem0
// (local flows 0 to 127) and u_flow_mem1 (128 to 255). Every operation reads
// its word at the end of U1, takes the newest copy from the operations in U3,
// U4 or U5 in U2 and computes its charge there, updates count and last round
// in the single-cycle loop U3, and writes the word back in U4, where a
// descriptor is also handed on with its round. Register accesses and scrub
// visits use free slots and take one by force when they have waited too long,
// parking the displaced descriptor in a holding register ahead of U1. After
// reset both macros are filled with the reset word before init_done rises.

module afq_flow_state (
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
  output logic        place_valid,
  output logic [63:0] place_desc,
  output logic [15:0] place_round,
  output logic        csr_ack,
  output logic [63:0] csr_rdata,
  output logic        init_done,
  output logic        hold_empty
);

  // Word {last[15:0], weight[15:0], count[31:0]} after reset
  localparam logic [63:0] RESET_WORD = {16'd0, 16'h0100, 32'd0};

  // A waiting register access takes a slot by force after this many cycles
  localparam int CSR_PATIENCE = 16;

  // Initial sweep
  logic [6:0] init_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_index <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_index <= init_index + 7'd1;
      init_done <= (init_index == 7'd127);
    end
  end

  // Register access waiting for a slot
  logic        csr_pending;
  logic        csr_pending_write;
  logic [7:0]  csr_pending_flow;
  logic [15:0] csr_pending_weight;
  logic [4:0]  csr_wait;
  logic        csr_overdue;
  logic        take_csr;

  assign csr_overdue = (csr_wait == 5'(CSR_PATIENCE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_pending <= 1'b0;
      csr_wait <= '0;
    end else if (csr_req) begin
      csr_pending <= 1'b1;
      csr_wait <= '0;
    end else if (take_csr) begin
      csr_pending <= 1'b0;
    end else if (csr_pending && init_done && !csr_overdue) begin
      csr_wait <= csr_wait + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_req) begin
      csr_pending_write <= csr_write;
      csr_pending_flow <= csr_flow;
      csr_pending_weight <= csr_wdata;
    end
  end

  // Check arming
  // The checks below hold only once a reset has acted. A simulation that
  // starts from random state can look reset to a one-bit flag, so the checks
  // arm on a 16-bit code that only reset writes. Nothing else reads it.
  logic [15:0] check_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_code <= 16'ha5c3;
    end
  end

  // The register port serves one access at a time
  always_ff @(posedge clk) begin
    if (rst_n && check_code == 16'ha5c3) begin
      assert (!(csr_req && csr_pending && !take_csr));
    end
  end

  // Scrub
  logic [3:0]  scrub_timer;
  logic        scrub_due;
  logic [7:0]  scrub_flow;
  logic [15:0] sweep_start;
  logic [15:0] sweep_age;
  logic        sweep_late;
  logic        take_scrub;

  assign sweep_age = round_g - sweep_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_timer <= '0;
      scrub_due <= 1'b0;
      scrub_flow <= '0;
      sweep_start <= '0;
      sweep_late <= 1'b0;
    end else begin
      if (init_done) begin
        scrub_timer <= scrub_timer + 4'd1;
      end
      scrub_due <= (scrub_due && !take_scrub) || (init_done && scrub_timer == 4'd15);
      if (take_scrub) begin
        scrub_flow <= scrub_flow + 8'd1;
      end
      if (take_scrub && scrub_flow == 8'd0) begin
        sweep_start <= round_g;
        sweep_late <= 1'b0;
      end else if (sweep_age[15:12] != 4'd0) begin
        sweep_late <= 1'b1;
      end
    end
  end

  // U1 slot choice
  logic        hold_valid;
  logic [63:0] hold_desc;
  logic        candidate_valid;
  logic [63:0] candidate_desc;
  logic        slot_free;
  logic        slot_forcible;
  logic        scrub_free_visit;
  logic        scrub_forced_visit;
  logic        take_desc;
  logic        op_valid;
  logic [7:0]  op_flow;

  assign candidate_valid = hold_valid || own_valid;
  assign candidate_desc = hold_valid ? hold_desc : own_desc;
  assign slot_free = !candidate_valid;

  // A slot is forced only with the holding register empty, so that it never
  // has to take more than the one descriptor that arrives in that cycle.
  assign slot_forcible = !hold_valid;

  assign take_csr = csr_pending && init_done && (slot_free || (csr_overdue && slot_forcible));

  // A late sweep also visits in every free slot, so that it forces fewer.
  assign scrub_free_visit = (scrub_due || sweep_late) && slot_free;
  assign scrub_forced_visit = scrub_due && sweep_late && slot_forcible;
  assign take_scrub = init_done && !take_csr && (scrub_free_visit || scrub_forced_visit);

  assign take_desc = candidate_valid && !take_csr && !take_scrub;
  assign op_valid = candidate_valid || take_csr || take_scrub;

  always_comb begin
    if (take_csr) begin
      op_flow = csr_pending_flow;
    end else if (take_scrub) begin
      op_flow = scrub_flow;
    end else begin
      op_flow = candidate_desc[59:52];
    end
  end

  // Holding register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= own_valid && (hold_valid || !take_desc);
    end
  end

  always_ff @(posedge clk) begin
    hold_desc <= own_desc;
  end

  assign hold_empty = !hold_valid;

  // Pipeline registers, named by the stage that holds them
  logic        u2_valid;
  logic        u2_is_desc;
  logic        u2_is_csr;
  logic        u2_is_write;
  logic        u2_is_scrub;
  logic        u2_early;
  logic [7:0]  u2_flow;
  logic [63:0] u2_desc;
  logic [15:0] u2_write_weight;
  logic        u2_loop;
  logic        u2_pick_u4;
  logic        u2_pick_u5;
  logic        u2_pick_reset;
  logic        u2_pick_mem0;
  logic        u2_pick_mem1;

  logic        u3_valid;
  logic        u3_is_desc;
  logic        u3_is_csr;
  logic        u3_is_write;
  logic        u3_is_scrub;
  logic        u3_early;
  logic [7:0]  u3_flow;
  logic [63:0] u3_desc;
  logic        u3_loop;
  logic [63:0] u3_word;
  logic [15:0] u3_weight_before;
  logic [21:0] u3_charge;
  logic [15:0] u3_round;
  logic [4:0]  u3_quantum;
  logic [31:0] u3_base;
  logic [31:0] u3_base_max;

  logic        u4_valid;
  logic        u4_write;
  logic        u4_is_desc;
  logic        u4_early;
  logic [7:0]  u4_flow;
  logic [63:0] u4_desc;
  logic [63:0] u4_word;
  logic [15:0] u4_round;
  logic [4:0]  u4_quantum;
  logic        u4_clamp;
  logic [31:0] u4_lead;

  logic [63:0] u5_word;

  // Flow-word macros
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  logic        write_enable0;
  logic        write_enable1;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  assign write_enable0 = !init_done || (u4_write && !u4_flow[7]);
  assign write_enable1 = !init_done || (u4_write && u4_flow[7]);
  assign write_address = init_done ? u4_flow[6:0] : init_index;
  assign write_data = init_done ? u4_word : RESET_WORD;

  afq_sram_1r1w_128x64 u_flow_mem0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (op_valid && init_done && !op_flow[7]),
    .read_addr    (op_flow[6:0]),
    .read_data    (read_data0),
    .write_enable (write_enable0),
    .write_addr   (write_address),
    .write_data   (write_data)
  );

  afq_sram_1r1w_128x64 u_flow_mem1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (op_valid && init_done && op_flow[7]),
    .read_addr    (op_flow[6:0]),
    .read_data    (read_data1),
    .write_enable (write_enable1),
    .write_addr   (write_address),
    .write_data   (write_data)
  );

  // U1 forwarding choice, for the word that arrives in U2
  logic near_u3;
  logic near_u4;
  logic near_u5;

  assign near_u3 = u2_valid && (u2_flow == op_flow);
  assign near_u4 = u3_valid && (u3_flow == op_flow);
  assign near_u5 = u4_valid && (u4_flow == op_flow);

  // U1 to U2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u2_valid <= 1'b0;
    end else begin
      u2_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    u2_is_desc <= take_desc;
    u2_is_csr <= take_csr;
    u2_is_write <= take_csr && csr_pending_write;
    u2_is_scrub <= take_scrub;
    u2_early <= !init_done;
    u2_flow <= op_flow;
    u2_desc <= candidate_desc;
    u2_write_weight <= csr_pending_weight;
    u2_loop <= near_u3;
    u2_pick_u4 <= near_u4;
    u2_pick_u5 <= near_u5 && !near_u4;
    u2_pick_reset <= !near_u4 && !near_u5 && !init_done;
    u2_pick_mem0 <= !near_u4 && !near_u5 && init_done && !op_flow[7];
    u2_pick_mem1 <= !near_u4 && !near_u5 && init_done && op_flow[7];
  end

  // U2 forwarding
  logic [63:0] forward_word;
  logic [15:0] weight_before;
  logic [15:0] weight_after;

  assign forward_word = ({64{u2_pick_u4}} & u4_word)
                      | ({64{u2_pick_u5}} & u5_word)
                      | ({64{u2_pick_reset}} & RESET_WORD)
                      | ({64{u2_pick_mem0}} & read_data0)
                      | ({64{u2_pick_mem1}} & read_data1);

  // With the flow in U3, its weight is already final in u3_word, and count and
  // last round come from the loop register in the next cycle.
  assign weight_before = u2_loop ? u3_word[47:32] : forward_word[47:32];
  assign weight_after = u2_is_write ? u2_write_weight : weight_before;

  // Round and quantum, one cycle late, with the count of wraps of G
  logic [15:0] round_seen;
  logic [4:0]  quantum_seen;
  logic [15:0] round_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_seen <= '0;
      round_epoch <= '0;
    end else begin
      round_seen <= round_g;
      if (round_g < round_seen) begin
        round_epoch <= round_epoch + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    quantum_seen <= quantum;
  end

  // U2 charge and round base
  logic [13:0] length;
  logic [29:0] product;
  logic [31:0] base;
  logic [31:0] span;
  logic [31:0] base_max;

  assign length = u2_is_desc ? u2_desc[51:38] : 14'd0;
  assign product = length * weight_before;

  // The base is taken from the full round number, not from the 16-bit G
  // alone, so that it keeps rising by 2^Q when G wraps. From G alone it would
  // fall by 2^(16+Q) at the wrap whenever Q is below 16.
  assign base = {round_epoch, round_seen} << quantum_seen;
  assign span = 32'd16 << quantum_seen;
  assign base_max = base + span - 32'd1;

  // U2 to U3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u3_valid <= 1'b0;
    end else begin
      u3_valid <= u2_valid;
    end
  end

  always_ff @(posedge clk) begin
    u3_is_desc <= u2_is_desc;
    u3_is_csr <= u2_is_csr;
    u3_is_write <= u2_is_write;
    u3_is_scrub <= u2_is_scrub;
    u3_early <= u2_early;
    u3_flow <= u2_flow;
    u3_desc <= u2_desc;
    u3_loop <= u2_loop;
    u3_word <= {forward_word[63:48], weight_after, forward_word[31:0]};
    u3_weight_before <= weight_before;
    u3_charge <= product[29:8];
    u3_round <= round_seen;
    u3_quantum <= quantum_seen;
    u3_base <= base;
    u3_base_max <= base_max;
  end

  // U3 loop
  logic [31:0] charge;
  logic [31:0] count_before;
  logic [15:0] last_before;
  logic [15:0] idle_rounds;
  logic        idle;
  logic [31:0] lead;
  logic        raise;
  logic [31:0] charged;
  logic [31:0] charged_lead;
  logic [31:0] raised;
  logic [31:0] ceiling_mask;
  logic        clamp_raised;
  logic        clamp_charged;
  logic        clamp;
  logic [31:0] count_update;
  logic        update;
  logic [31:0] count_after;
  logic [15:0] last_after;

  assign charge = {10'd0, u3_charge};
  assign count_before = u3_loop ? u4_word[31:0] : u3_word[31:0];
  assign last_before = u3_loop ? u4_word[63:48] : u3_word[63:48];

  // Idle reset and modular maximum
  assign idle_rounds = u3_round - last_before;
  assign idle = (idle_rounds > 16'd16);
  assign lead = count_before - u3_base;
  assign raise = idle || lead[31];

  // Charge and clamp to the end of round G+15
  assign charged = count_before + charge;
  assign charged_lead = count_before + charge - u3_base;
  assign raised = u3_base + charge;
  assign ceiling_mask = ~((32'd16 << u3_quantum) - 32'd1);
  assign clamp_raised = (charge & ceiling_mask) != '0;
  assign clamp_charged = (charged_lead & ceiling_mask) != '0;
  assign clamp = raise ? clamp_raised : clamp_charged;

  always_comb begin
    if (clamp) begin
      count_update = u3_base_max;
    end else if (raise) begin
      count_update = raised;
    end else begin
      count_update = charged;
    end
  end

  // A scrub visit changes only an idle flow
  assign update = u3_is_desc || (u3_is_scrub && idle);
  assign count_after = update ? count_update : count_before;
  assign last_after = update ? u3_round : last_before;

  // U3 to U4, the loop register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u4_valid <= 1'b0;
      u4_write <= 1'b0;
    end else begin
      u4_valid <= u3_valid;
      u4_write <= u3_valid && !u3_early && (update || u3_is_write);
    end
  end

  always_ff @(posedge clk) begin
    u4_is_desc <= u3_is_desc;
    u4_early <= u3_early;
    u4_flow <= u3_flow;
    u4_desc <= u3_desc;
    u4_word <= {last_after, u3_word[47:32], count_after};
    u4_round <= u3_round;
    u4_quantum <= u3_quantum;
    u4_clamp <= clamp;
    u4_lead <= raise ? charge : charged_lead;
  end

  // Register access answer, the word before the operation
  logic        answer;
  logic [63:0] answer_word;

  assign answer = u3_valid && u3_is_csr;
  assign answer_word = {last_before, u3_weight_before, count_before};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= answer;
      csr_rdata <= answer ? answer_word : 64'd0;
    end
  end

  // U4 offset from the base and quantum that U3 used
  logic [31:0] lead_rounds;
  logic [3:0]  offset;

  assign lead_rounds = u4_lead >> u4_quantum;

  // A descriptor that came during the sweep has no valid count. It is filed
  // at G, which keeps its flow in order.
  always_comb begin
    if (u4_early) begin
      offset = 4'd0;
    end else if (u4_clamp || lead_rounds[31:4] != '0) begin
      offset = 4'd15;
    end else begin
      offset = lead_rounds[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= u4_valid && u4_is_desc;
    end
  end

  always_ff @(posedge clk) begin
    place_desc <= u4_desc;
    place_round <= u4_round + 16'(offset);
  end

  // U5 keeps the word written at U4 for a read sampled on the same edge.
  // Its flow match was already taken in U1 against U4.
  always_ff @(posedge clk) begin
    u5_word <= u4_word;
  end

endmodule
