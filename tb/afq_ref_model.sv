// Transaction-level model of the flow state, descriptor fields and register map

`timescale 1ns/1ps

package afq_ref_model;

  localparam int unsigned NUM_FLOWS = 2048;
  localparam int unsigned RING_ROUNDS = 16;
  localparam int unsigned IDLE_ROUNDS = 16;
  localparam int unsigned QUANTUM_MIN = 6;
  localparam int unsigned QUANTUM_MAX = 24;
  localparam int unsigned QUANTUM_RESET = 10;
  localparam int unsigned QUANTUM_STEP = 17;
  localparam logic [15:0] WEIGHT_ONE = 16'h0100;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_QUANTUM = 12'h001;
  localparam logic [11:0] ADDR_ROUND = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h004;
  localparam logic [11:0] ADDR_ISSUED = 12'h005;
  localparam logic [11:0] ADDR_DROPPED = 12'h006;
  localparam logic [11:0] ADDR_INTAKE_STALLS = 12'h007;
  localparam logic [11:0] ADDR_FLOW_COUNT = 12'h008;
  localparam logic [11:0] ADDR_FLOW_BASE = 12'h800;
  localparam logic [31:0] ID_FIXED = 32'h4146_5100;

  // Descriptor fields
  function automatic logic [63:0] make_descriptor(logic [11:0] flow, logic [13:0] length,
                                                   logic [3:0] traffic_class, logic [33:0] handle);
    return {flow, length, traffic_class, handle};
  endfunction

  function automatic logic [11:0] descriptor_flow(logic [63:0] descriptor);
    return descriptor[63:52];
  endfunction

  function automatic int unsigned descriptor_length(logic [63:0] descriptor);
    return int'(descriptor[51:38]);
  endfunction

  function automatic logic [33:0] descriptor_handle(logic [63:0] descriptor);
    return descriptor[33:0];
  endfunction

  function automatic int unsigned descriptor_slice(logic [63:0] descriptor);
    return int'(descriptor[62:60]);
  endfunction

  // A flow with no slice or a zero length is dropped at the ingress
  function automatic bit descriptor_dropped(logic [63:0] descriptor, int unsigned num_slices);
    logic [11:0] flow;
    flow = descriptor[63:52];
    return flow[11] || (int'(flow[10:8]) >= num_slices) || (descriptor[51:38] == 14'd0);
  endfunction

  function automatic int unsigned clamp_quantum(int unsigned value);
    if (value < QUANTUM_MIN) return QUANTUM_MIN;
    if (value > QUANTUM_MAX) return QUANTUM_MAX;
    return value;
  endfunction

  // Normalized bytes charged for one descriptor
  function automatic int unsigned charge(int unsigned length, logic [15:0] weight);
    longint unsigned product;
    product = longint'(length) * longint'(weight);
    return int'(product >> 8);
  endfunction

  class afq_flow_model;

    int unsigned count [NUM_FLOWS];
    logic [15:0] weight [NUM_FLOWS];
    logic [15:0] last_round [NUM_FLOWS];
    logic [15:0] round;
    int unsigned quantum;

    // G counted without wrapping. ROUND and the last rounds carry its low 16
    // bits, but B is taken from the whole count, so that B never jumps back
    // when G wraps and a count stays within 16 rounds of it.
    int unsigned round_full;

    function new();
      reset();
    endfunction

    // Reset and initial sweep
    function void reset();
      for (int flow = 0; flow < NUM_FLOWS; flow++) begin
        count[flow] = 0;
        weight[flow] = WEIGHT_ONE;
        last_round[flow] = 16'd0;
      end
      round = 16'd0;
      round_full = 0;
      quantum = QUANTUM_RESET;
    endfunction

    // Full G nearest to the model's own for a 16-bit G read from ROUND
    function int unsigned unwrap(logic [15:0] value);
      return round_full + int'(signed'(16'(value - round)));
    endfunction

    function void set_round(logic [15:0] value);
      round_full = unwrap(value);
      round = value;
    endfunction

    // Quantum change: G moves 17 rounds and Q switches
    function void change_quantum(int unsigned value);
      quantum = clamp_quantum(value);
      round_full = round_full + QUANTUM_STEP;
      round = round_full[15:0];
    endfunction

    function int unsigned base();
      return round_full << quantum;
    endfunction

    // B of a recent round given by its low 16 bits
    function int unsigned base_of(logic [15:0] value);
      return unwrap(value) << quantum;
    endfunction

    function bit idle(int flow);
      logic [15:0] elapsed;
      elapsed = round - last_round[flow];
      return elapsed > 16'(IDLE_ROUNDS);
    endfunction

    // Count a descriptor would start from: idle reset, then raise to B
    function int unsigned start_count(int flow);
      int unsigned value;
      int unsigned round_start;
      round_start = base();
      value = count[flow];
      if (idle(flow)) value = round_start;
      else if (int'(value - round_start) < 0) value = round_start;
      return value;
    endfunction

    // One descriptor through the flow state. Returns the offset from G.
    function int unsigned file_descriptor(int flow, int unsigned length);
      int unsigned value;
      int unsigned round_start;
      int unsigned lead;
      int unsigned offset;
      round_start = base();
      value = start_count(flow) + charge(length, weight[flow]);
      lead = value - round_start;
      if ((lead >> quantum) >= RING_ROUNDS) begin
        offset = RING_ROUNDS - 1;
        value = round_start + (RING_ROUNDS << quantum) - 1;
      end else begin
        offset = lead >> quantum;
      end
      count[flow] = value;
      last_round[flow] = round;
      return offset;
    endfunction

    // Scrub visit
    function void scrub(int flow);
      if (idle(flow)) begin
        count[flow] = base();
        last_round[flow] = round;
      end
    endfunction

    // FLOW[f] read data: last round and weight
    function logic [31:0] flow_read_data(int flow);
      return {last_round[flow], weight[flow]};
    endfunction

    // FLOW[f] write: returns the count captured into FLOW_COUNT
    function int unsigned write_weight(int flow, logic [15:0] value);
      write_weight = count[flow];
      weight[flow] = value;
    endfunction

  endclass

endpackage
