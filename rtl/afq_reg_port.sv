// Register port at the west end of the spine.
// The port registers the request, serves global registers itself and sends a
// flow register access over the slice bus, which crosses one register in the
// spine each way. Slice accesses wait until every slice has written its flow
// table, and a QUANTUM write waits for the round controller to drain the block.

module afq_reg_port #(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,

  // Register port
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [11:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  // Flow register bus
  output logic                        csr_req,
  output logic                        csr_write,
  output logic [10:0]                 csr_flow,
  output logic [15:0]                 csr_wdata,
  input  logic [NUM_SLICES-1:0]       slice_csr_ack,
  input  logic [NUM_SLICES-1:0][63:0] slice_csr_rdata,

  // Global state
  input  logic                        init_all,
  input  logic                        enq_ready,
  input  logic                        block_empty,
  input  logic                        quantum_busy,
  input  logic [4:0]                  quantum,
  input  logic [15:0]                 round,
  input  logic [31:0]                 accepted_count,
  input  logic [31:0]                 issued_count,
  input  logic [31:0]                 dropped_count,
  input  logic [31:0]                 stall_count,
  input  logic [3:0]                  revision,

  // Quantum change
  output logic                        quantum_request,
  output logic [4:0]                  quantum_value,
  input  logic                        quantum_done
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_QUANTUM = 12'h001;
  localparam logic [11:0] ADDR_ROUND = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h004;
  localparam logic [11:0] ADDR_ISSUED = 12'h005;
  localparam logic [11:0] ADDR_DROPPED = 12'h006;
  localparam logic [11:0] ADDR_INTAKE_STALLS = 12'h007;
  localparam logic [11:0] ADDR_FLOW_COUNT = 12'h008;

  localparam logic [23:0] ID_FIXED = 24'h414651;
  localparam logic [31:0] QUANTUM_LEAST = 32'd6;
  localparam logic [31:0] QUANTUM_MOST = 32'd24;

  typedef enum logic [2:0] {
    IDLE,
    GLOBAL,
    FLOW_WAIT,
    FLOW_RESPONSE,
    QUANTUM_WAIT
  } state_t;

  state_t      state_q;
  logic        req_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] flow_count_q;
  logic        csr_ack_q;
  logic [63:0] csr_rdata_q;

  logic        start;
  logic        ack_next;
  logic        flow_access;
  logic        flow_present;
  logic        quantum_write;
  logic [31:0] global_data;
  logic [63:0] slice_rdata_any;

  // Port input register. A request in the acknowledge cycle is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req && !reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // Decode
  assign start = req_q && !reg_ack && state_q == IDLE;
  assign flow_access = addr_q[11];
  assign flow_present = {1'b0, addr_q[10:8]} < 4'(NUM_SLICES);
  assign quantum_write = write_q && addr_q == ADDR_QUANTUM;

  always_comb begin
    case (addr_q)
      ADDR_ID:            global_data = {ID_FIXED, revision, 4'(NUM_SLICES)};
      ADDR_QUANTUM:       global_data = {27'd0, quantum};
      ADDR_ROUND:         global_data = {16'd0, round};
      ADDR_STATUS:        global_data = {28'd0, quantum_busy, block_empty, enq_ready, init_all};
      ADDR_ACCEPTED:      global_data = accepted_count;
      ADDR_ISSUED:        global_data = issued_count;
      ADDR_DROPPED:       global_data = dropped_count;
      ADDR_INTAKE_STALLS: global_data = stall_count;
      ADDR_FLOW_COUNT:    global_data = flow_count_q;
      default:            global_data = 32'd0;
    endcase
  end

  // Clamped quantum
  always_comb begin
    if (wdata_q < QUANTUM_LEAST) begin
      quantum_value = QUANTUM_LEAST[4:0];
    end else if (wdata_q > QUANTUM_MOST) begin
      quantum_value = QUANTUM_MOST[4:0];
    end else begin
      quantum_value = wdata_q[4:0];
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      reg_rdata <= 32'd0;
      quantum_request <= 1'b0;
      flow_count_q <= 32'd0;
    end else begin
      reg_rdata <= 32'd0;
      quantum_request <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            if (flow_access && flow_present) begin
              state_q <= FLOW_WAIT;
            end else if (quantum_write) begin
              state_q <= QUANTUM_WAIT;
              quantum_request <= 1'b1;
            end else begin
              state_q <= GLOBAL;
            end
          end
        end
        GLOBAL: begin
          state_q <= IDLE;
          if (!write_q) begin
            reg_rdata <= global_data;
          end
          if (flow_access) begin
            flow_count_q <= 32'd0;
          end
        end
        FLOW_WAIT: begin
          if (init_all) begin
            state_q <= FLOW_RESPONSE;
          end
        end
        FLOW_RESPONSE: begin
          if (csr_ack_q) begin
            state_q <= IDLE;
            if (!write_q) begin
              reg_rdata <= csr_rdata_q[63:32];
            end
            flow_count_q <= csr_rdata_q[31:0];
          end
        end
        QUANTUM_WAIT: begin
          if (quantum_done) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Acknowledge
  // The port register is reset one edge ahead of the logic behind it.
  always_comb begin
    case (state_q)
      GLOBAL:        ack_next = 1'b1;
      FLOW_RESPONSE: ack_next = csr_ack_q;
      QUANTUM_WAIT:  ack_next = quantum_done;
      default:       ack_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_next;
    end
  end

  // Flow register bus, one spine register out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_req <= 1'b0;
    end else begin
      csr_req <= state_q == FLOW_WAIT && init_all;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == FLOW_WAIT) begin
      csr_write <= write_q;
      csr_flow <= addr_q[10:0];
      csr_wdata <= wdata_q[15:0];
    end
  end

  // Slice answers, ORed, one spine register back
  always_comb begin
    slice_rdata_any = 64'd0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      slice_rdata_any = slice_rdata_any | slice_csr_rdata[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack_q <= 1'b0;
    end else begin
      csr_ack_q <= |slice_csr_ack;
    end
  end

  always_ff @(posedge clk) begin
    csr_rdata_q <= slice_rdata_any;
  end

endmodule
