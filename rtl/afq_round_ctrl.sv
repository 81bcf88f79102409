// Round controller at the centre of the spine.
// The slices' round reports cross one register hop, and the controller acts
// only when every slice's toggle equals its own, so that it never acts twice on
// reports made before its last advance. It then moves G to the earliest
// occupied round, or by one when all FIFOs are empty and a slice is blocked, or
// by 17 with the new Q once a quantum change has drained the block.

module afq_round_ctrl #(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,

  // Slice reports
  input  logic [NUM_SLICES-1:0]       slice_init_done,
  input  logic [NUM_SLICES-1:0][15:0] slice_mask,
  input  logic [NUM_SLICES-1:0]       slice_toggle,
  input  logic [NUM_SLICES-1:0]       slice_blocked,
  input  logic [NUM_SLICES-1:0]       slice_room,

  // Advance broadcast
  output logic                        rnd_adv,
  output logic [15:0]                 rnd_round,
  output logic [4:0]                  rnd_quantum,

  // Intake
  output logic                        enq_ready,
  input  logic                        kept_pending,
  input  logic [31:0]                 kept_count,
  input  logic [31:0]                 issued_count,

  // Quantum change
  input  logic                        quantum_request,
  input  logic [4:0]                  quantum_value,
  output logic                        quantum_done,

  // Status
  output logic                        init_all,
  output logic                        quantum_busy,
  output logic                        block_empty,
  output logic [31:0]                 stall_count
);

  localparam logic [4:0] QUANTUM_RESET = 5'd10;
  localparam logic [4:0] QUANTUM_JUMP = 5'd17;

  logic [NUM_SLICES-1:0]       init_q;
  logic [NUM_SLICES-1:0][15:0] mask_q;
  logic [NUM_SLICES-1:0]       toggle_q;
  logic [NUM_SLICES-1:0]       blocked_q;
  logic [NUM_SLICES-1:0]       room_q;

  logic        toggle_state_q;
  logic [4:0]  new_quantum_q;
  logic [1:0]  intake_closed_q;

  logic        room_all;
  logic        blocked_any;
  logic        toggles_match;
  logic [15:0] mask_any;
  logic [4:0]  first_offset;
  logic        quantum_go;
  logic        jump;
  logic        step;
  logic        advance;
  logic [4:0]  increment;

  // Report hop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_q <= '0;
      mask_q <= '0;
      toggle_q <= '0;
      blocked_q <= '0;
      room_q <= '0;
    end else begin
      init_q <= slice_init_done;
      mask_q <= slice_mask;
      toggle_q <= slice_toggle;
      blocked_q <= slice_blocked;
      room_q <= slice_room;
    end
  end

  // Reduction
  assign init_all = &init_q;
  assign room_all = &room_q;
  assign blocked_any = |blocked_q;
  assign toggles_match = toggle_q == {NUM_SLICES{toggle_state_q}};

  always_comb begin
    mask_any = 16'd0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      mask_any = mask_any | mask_q[k];
    end
  end

  // Earliest occupied offset past 0
  always_comb begin
    first_offset = 5'd1;
    for (int i = 15; i >= 1; i--) begin
      if (mask_any[i]) begin
        first_offset = 5'(i);
      end
    end
  end

  // Advance decision
  assign quantum_go = quantum_busy && init_all && toggles_match && block_empty && !enq_ready && intake_closed_q == 2'b11;
  assign jump = toggles_match && !mask_any[0] && mask_any[15:1] != 15'd0;
  assign step = toggles_match && mask_any == 16'd0 && blocked_any;
  assign advance = quantum_go || jump || step;

  always_comb begin
    if (quantum_go) begin
      increment = QUANTUM_JUMP;
    end else if (jump) begin
      increment = first_offset;
    end else begin
      increment = 5'd1;
    end
  end

  // Advance broadcast hop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rnd_adv <= 1'b0;
      rnd_round <= 16'd0;
      rnd_quantum <= QUANTUM_RESET;
      toggle_state_q <= 1'b0;
    end else begin
      rnd_adv <= advance;
      if (advance) begin
        rnd_round <= rnd_round + 16'(increment);
        toggle_state_q <= !toggle_state_q;
      end
      if (quantum_go) begin
        rnd_quantum <= new_quantum_q;
      end
    end
  end

  // Quantum change
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quantum_busy <= 1'b0;
      quantum_done <= 1'b0;
    end else begin
      quantum_done <= quantum_go;
      if (quantum_request) begin
        quantum_busy <= 1'b1;
      end else if (quantum_go) begin
        quantum_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (quantum_request) begin
      new_quantum_q <= quantum_value;
    end
  end

  // Intake port register, reset one edge ahead of the logic behind it
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= init_all && !quantum_busy && room_all;
    end
  end

  // Intake control
  // The ingress counts a kept descriptor one edge after taking it, so the
  // block is empty when the kept and issued counts agree and its input
  // register holds no descriptor that it will keep. A quantum change still waits for three cycles of
  // closed intake, so that no descriptor is on its way to the input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_closed_q <= 2'b11;
      block_empty <= 1'b0;
      stall_count <= 32'd0;
    end else begin
      intake_closed_q <= {intake_closed_q[0], !enq_ready};
      block_empty <= kept_count == issued_count && !kept_pending;
      if (init_all && !room_all) begin
        stall_count <= stall_count + 32'd1;
      end
    end
  end

endmodule
