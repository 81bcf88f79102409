// Self-checking top-level testbench of phuket_afq

`timescale 1ns/1ps

module phuket_afq_tb;

  import afq_ref_model::*;

`ifdef AFQ_NUM_SLICES
  localparam int NUM_SLICES = `AFQ_NUM_SLICES;
`else
  localparam int NUM_SLICES = 8;
`endif
  localparam int ROW_SLICES = NUM_SLICES / 2;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int ERROR_STOP_LIMIT = 100;
  localparam int GLOBAL_ACK_LIMIT = 6;
  localparam int FLOW_ACK_LIMIT = 60;
  localparam int LATENCY_EDGES = 12 + ROW_SLICES;
  localparam int LATENCY_LIMIT = LATENCY_EDGES + 1;
  localparam int ACCESS_HARD_LIMIT = 20000;
  localparam int SWEEP_CYCLES = 128;
  localparam int INIT_LIMIT = 200;
  localparam int RELEASE_EDGES = 4;
  localparam int FIRST_ACCESS_LIMIT = 300;
  localparam int HANG_LIMIT = 2000;
  localparam int SETTLE_CYCLES = 32;
  localparam int BEFORE_REQUEST_CYCLES = 24;
  localparam int SCRUB_LIMIT = 4128;
  localparam int SCRUB_SWEEP_CYCLES = 4096;
  localparam int SCRUB_READ_CYCLES = 32;
  localparam int SCRUB_VISIT_CYCLES = 16;
  localparam int SCRUB_FORCE_ROUNDS = 4096;

  // The synchronizer takes two edges, so the logic is in reset from the third
  // edge that samples rst_n low. Transfers up to that edge may be lost.
  localparam int RESET_ACT_EDGES = 3;

  // Run options
  real period_ns;
  string test_name;
  int unsigned seed;
  longint unsigned run_limit;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enq_valid = 1'b0;
  logic [63:0] enq_desc = 64'd0;
  logic enq_ready;
  logic deq_valid;
  logic [63:0] deq_desc;
  logic deq_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  // The six-slice derivative has a top of its own
`ifdef AFQ_NUM_SLICES
  phuket_afq6 dut (
`else
  phuket_afq dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .enq_valid (enq_valid),
    .enq_desc  (enq_desc),
    .enq_ready (enq_ready),
    .deq_valid (deq_valid),
    .deq_desc  (deq_desc),
    .deq_ready (deq_ready),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clock
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Random numbers, reproducible in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + (random_word() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int unsigned percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic logic [11:0] flow_id(int unsigned slice, int unsigned local_flow);
    return {1'b0, slice[2:0], local_flow[7:0]};
  endfunction

  // Error log
  int error_count = 0;
  longint unsigned cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("BENCH ERROR at %0.3f ns, edge %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("INFO %s", message);
  endfunction

  task automatic end_run();
    if (error_count > 0) begin
      $display("INFO %0d checks failed in test %s", error_count, test_name);
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count);
    end else begin
      $display("INFO test %s passed at edge %0d", test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Reference model
  afq_flow_model model = new();

  // Scoreboard state
  logic [63:0] flow_queue [NUM_FLOWS][$];
  longint unsigned accept_edge_of [longint unsigned];
  bit stale [longint unsigned];
  int tag_of [longint unsigned];
  int tag_sent [16];
  int tag_issued [16];
  int tag_counts_at_first_issue [16][16];
  int tag_counts_at_last_issue [16][16];
  int current_tag = 0;
  int unsigned outstanding = 0;
  int unsigned accepted_count = 0;
  int unsigned issued_count = 0;
  int unsigned dropped_count = 0;
  longint unsigned accepted_total = 0;
  longint unsigned issued_total = 0;
  longint unsigned next_handle = 1;
  longint unsigned last_latency = 0;
  longint unsigned issued_bytes [NUM_FLOWS];
  longint unsigned last_issue_edge [NUM_FLOWS];

  // Reset and intake state seen at the pins
  int reset_edges = 0;
  longint unsigned reset_fall_edge = 0;
  bit powered = 1'b0;
  bit init_seen = 1'b0;
  longint unsigned release_edge = 0;
  longint unsigned port_quiet_edge = 0;
  longint unsigned enq_low_cycles = 0;
  longint unsigned enq_low_run = 0;
  longint unsigned enq_low_run_max = 0;
  bit held_valid = 1'b0;
  logic [63:0] held_desc = 64'd0;
  bit previous_ack = 1'b0;

  // Register port state
  bit register_lock = 1'b0;
  bit quantum_write_active = 1'b0;
  longint unsigned quantum_tail_edge = 0;
  longint unsigned last_ack_edge = 0;
  int last_access_latency = 0;
  int flow_access_latency_max = 0;
  bit last_access_aborted = 1'b0;

  // West source
  typedef struct packed {
    logic idle;
    logic [63:0] descriptor;
  } source_entry;

  typedef enum int {OFFER_NONE, OFFER_REAL, OFFER_IDLE} offer_kind;
  typedef enum int {GEN_NONE, GEN_WORKLOAD, GEN_STREAM, GEN_MIX, GEN_FAIR} generator_kind;

  source_entry source [$];
  offer_kind offer_state = OFFER_NONE;
  bit west_pause = 1'b0;
  int unsigned west_gap_percent = 0;
  generator_kind generator = GEN_NONE;

  // East sink
  int unsigned deq_ready_percent = 100;
  int unsigned deq_ready_period = 0;
  int unsigned deq_low_period = 0;
  bit deq_hold_low = 1'b1;

  // Generator settings
  logic [11:0] workload_flows [$];
  logic [11:0] mix_flows [$];
  int unsigned mix_length_min = 64;
  int unsigned mix_length_max = 1518;
  int unsigned mix_drop_percent = 0;
  int unsigned mix_idle_percent = 0;
  int unsigned mix_burst_percent = 0;
  int unsigned mix_burst_max = 4;
  int unsigned mix_gap_max = 0;
  int unsigned mix_long_percent = 0;
  logic [11:0] heavy_flow = 12'd0;
  int unsigned heavy_length = 0;
  int unsigned heavy_burst = 0;
  int unsigned heavy_period = 0;
  longint unsigned heavy_next_edge = 0;
  logic [11:0] stream_flow = 12'd0;
  int unsigned stream_length = 64;
  int stream_remaining = 0;

  // Fairness state
  localparam int FAIR_FLOWS = 8;
  logic [11:0] fair_flow [FAIR_FLOWS];
  logic [15:0] fair_weight [FAIR_FLOWS];
  bit fair_paused [FAIR_FLOWS];
  bit fair_synced [FAIR_FLOWS];
  int fair_next = 0;
  int unsigned fair_lead_limit = 12;
  int unsigned fair_length_min = 512;
  int unsigned fair_length_max = 1518;
  int unsigned virtual_round_of [longint unsigned];
  int unsigned inexact_outstanding = 0;
  bit order_window = 1'b0;
  int unsigned order_max_round = 0;
  bit order_started = 1'b0;
  int unsigned order_inversions = 0;

  // Round G descriptors that a slice must issue ahead of its round G+1 ones
  bit early_of [longint unsigned];
  bit late_of [longint unsigned];
  bit tail_of [longint unsigned];
  int unsigned early_left [NUM_SLICES];
  int unsigned late_left [NUM_SLICES];

  // Descriptors whose FIFO round the test knows, and what each slice issued of
  // them. A slice's fetch stage and head buffer hold three descriptors, and
  // between a slice and the east port every merge hop holds four and the final
  // merge three. In a row of R slices, the slice at place k has R - k merge
  // hops. A descriptor taken at edge a is filed at edge a + 8 + k, and a
  // descriptor of its slice that leaves the slice after that issues at edge
  // a + 10 + R or later.
  localparam int HEAD_AHEAD = 3;
  localparam int HOP_HOLD = 4;
  localparam int FINAL_HOLD = 3;
  localparam int FILED_ISSUE_EDGES = ROW_SLICES + 10;

  typedef struct packed {
    logic [31:0] round;
    logic [63:0] issue_edge;
  } issue_record;

  int unsigned known_round_of [longint unsigned];
  // Eight entries at any slice count, because Verilator 5.046 loses a
  // push_back into a queue of an array whose size is not a power of two.
  issue_record slice_issues [8][$];
  int unsigned run_ahead_worst [ROW_SLICES];
  int unsigned run_ahead_checked = 0;

  // East output of one slice's stream. With deq_ready high the block must
  // issue at every edge at which it holds a descriptor of the watched flows
  // taken GAP_EDGES (14 + R) or more edges before. The streams keep every
  // flow inside the ring, so none of them waits in the placement queue. The
  // rate window counts issues and edges with deq_ready high.
  localparam int GAP_EDGES = 14 + ROW_SLICES;
  logic [11:0] gap_flows [$];
  bit gap_watch = 1'b0;
  bit rate_window = 1'b0;
  longint unsigned gap_edges_seen = 0;
  longint unsigned window_ready_edges = 0;
  longint unsigned window_issues = 0;

  // East port stalls once this descriptor has issued
  longint unsigned stall_handle = 0;
  bit stall_armed = 1'b0;

  // Descriptors filed around an advance, and the later round of their slice
  bit straddle_of [longint unsigned];
  bit beyond_of [longint unsigned];
  int unsigned beyond_issued = 0;

  // Flows that the closing and blocking tests use in every slice
  logic [11:0] slow_flow [NUM_SLICES];

  // Where register accesses fell in trains of their flow
  int splits_before = 0;
  int splits_inside = 0;
  int splits_after = 0;

  // Round polling
  bit round_polling = 1'b0;
  int unsigned round_poll_interval = 16;
  logic [15:0] round_estimate = 16'd0;
  longint unsigned round_moved = 0;

  //------------------------------------------------------------------
  // Descriptors

  function automatic logic [63:0] new_descriptor(logic [11:0] flow, int unsigned length);
    logic [63:0] descriptor;
    logic [33:0] handle;
    // The count keeps handles unique and random upper bits exercise every handle bit
    handle = {14'(random_word()), next_handle[19:0]};
    next_handle++;
    descriptor = make_descriptor(flow, length[13:0], random_word() % 16, handle);
    if (current_tag != 0) begin
      tag_of[longint'(handle)] = current_tag;
      tag_sent[current_tag]++;
    end
    return descriptor;
  endfunction

  function automatic void push_descriptor(logic [63:0] descriptor);
    source_entry entry;
    entry.idle = 1'b0;
    entry.descriptor = descriptor;
    source.push_back(entry);
  endfunction

  function automatic logic [63:0] send(logic [11:0] flow, int unsigned length);
    logic [63:0] descriptor;
    descriptor = new_descriptor(flow, length);
    push_descriptor(descriptor);
    return descriptor;
  endfunction

  // Descriptor that the test knows to be filed in the FIFO of the given round
  function automatic logic [63:0] send_in_round(logic [11:0] flow, int unsigned length, int unsigned round);
    logic [63:0] descriptor;
    descriptor = send(flow, length);
    known_round_of[longint'(descriptor[33:0])] = round;
    return descriptor;
  endfunction

  function automatic void send_idle(int unsigned cycles);
    source_entry entry;
    entry.idle = 1'b1;
    entry.descriptor = 64'd0;
    repeat (cycles) source.push_back(entry);
  endfunction

  //------------------------------------------------------------------
  // Scoreboard

  function automatic void accept(logic [63:0] descriptor);
    longint unsigned handle;
    logic [11:0] flow;
    handle = longint'(descriptor[33:0]);
    flow = descriptor[63:52];
    accepted_count++;
    accepted_total++;
    accept_edge_of[handle] = cycle;
    if (descriptor_dropped(descriptor, NUM_SLICES)) begin
      dropped_count++;
    end else begin
      flow_queue[flow].push_back(descriptor);
      outstanding++;
    end
  endfunction

  function automatic void count_tag_issue(longint unsigned handle);
    int tag;
    if (!tag_of.exists(handle)) return;
    tag = tag_of[handle];
    if (tag_issued[tag] == 0)
      for (int other = 0; other < 16; other++)
        tag_counts_at_first_issue[tag][other] = tag_issued[other];
    tag_issued[tag]++;
    for (int other = 0; other < 16; other++)
      tag_counts_at_last_issue[tag][other] = tag_issued[other];
  endfunction

  // Across slices a descriptor already in the merge path is not overtaken, so
  // only a whole-ring inversion is an error. Order within a slice is checked
  // by check_run_ahead.
  function automatic void check_round_order(longint unsigned handle);
    int unsigned round;
    if (!virtual_round_of.exists(handle)) begin
      if (inexact_outstanding > 0) inexact_outstanding--;
      return;
    end
    round = virtual_round_of[handle];
    virtual_round_of.delete(handle);
    if (!order_window) return;
    if (order_started && round + RING_ROUNDS < order_max_round)
      fail($sformatf("a descriptor of round %0d issued after one of round %0d", round, order_max_round));
    if (order_started && round + 1 < order_max_round) order_inversions++;
    if (!order_started || round > order_max_round) order_max_round = round;
    order_started = 1'b1;
  endfunction

  function automatic int unsigned run_ahead_limit(int unsigned slice);
    return HEAD_AHEAD + HOP_HOLD * (ROW_SLICES - slice % ROW_SLICES) + FINAL_HOLD;
  endfunction

  // Descriptors of later rounds of its own slice issued ahead of a descriptor
  // of known round, from the first edge at which one that left the slice after
  // it was filed can issue. Earlier issues had left the slice before that.
  function automatic void check_run_ahead(longint unsigned handle, int unsigned slice);
    issue_record record;
    int unsigned round;
    int unsigned ahead;
    int unsigned position;
    longint unsigned from_edge;
    if (!known_round_of.exists(handle)) return;
    round = known_round_of[handle];
    known_round_of.delete(handle);
    from_edge = accept_edge_of[handle] + FILED_ISSUE_EDGES;
    ahead = 0;
    for (int index = slice_issues[slice].size() - 1; index >= 0; index--) begin
      if (slice_issues[slice][index].issue_edge < from_edge) break;
      if (int'(slice_issues[slice][index].round - round) > 0) ahead++;
    end
    position = slice % ROW_SLICES;
    run_ahead_checked++;
    if (ahead > run_ahead_worst[position]) run_ahead_worst[position] = ahead;
    if (ahead > run_ahead_limit(slice))
      fail($sformatf("slice %0d issued descriptor %h of round %0d after %0d of its descriptors of later rounds, limit %0d",
                     slice, handle, round, ahead, run_ahead_limit(slice)));
    record.round = round;
    record.issue_edge = cycle;
    slice_issues[slice].push_back(record);
    if (slice_issues[slice].size() > 4096) void'(slice_issues[slice].pop_front());
  endfunction

  // Order within a slice where no FIFO is read ahead: its round G FIFO
  // (early) before the tail of its round G+1 FIFO (late), and descriptors
  // placed behind that FIFO (tail) after it
  function automatic void check_slice_rounds(longint unsigned handle, int unsigned slice);
    if (early_of.exists(handle)) begin
      early_of.delete(handle);
      if (early_left[slice] > 0) early_left[slice]--;
    end
    if (late_of.exists(handle)) begin
      late_of.delete(handle);
      if (late_left[slice] > 0) late_left[slice]--;
      if (early_left[slice] > 0)
        fail($sformatf("slice %0d issued the last of its round G+1 FIFO ahead of %0d descriptors of its round G FIFO",
                       slice, early_left[slice]));
    end
    if (tail_of.exists(handle)) begin
      tail_of.delete(handle);
      if (late_left[slice] > 0)
        fail($sformatf("slice %0d issued round G descriptor %h, sent after its round G FIFO had filled, ahead of its round G+1 FIFO",
                       slice, handle));
    end
  endfunction

  // Descriptors filed around an advance leave ahead of their slice's later round
  function automatic void check_straddle(longint unsigned handle);
    if (beyond_of.exists(handle)) begin
      beyond_of.delete(handle);
      beyond_issued++;
    end
    if (straddle_of.exists(handle)) begin
      straddle_of.delete(handle);
      if (beyond_issued > 0)
        fail($sformatf("descriptor %h, filed around an advance, issued after %0d descriptors of a later round of its slice",
                       handle, beyond_issued));
    end
  endfunction

  function automatic void issue(logic [63:0] descriptor);
    longint unsigned handle;
    logic [11:0] flow;
    int position;
    handle = longint'(descriptor[33:0]);
    flow = descriptor[63:52];
    if (stall_armed && handle == stall_handle) begin
      deq_hold_low = 1'b1;
      stall_armed = 1'b0;
    end
    issued_count++;
    issued_total++;
    if (accept_edge_of.exists(handle)) last_latency = cycle - accept_edge_of[handle];
    if (stale.exists(handle)) begin
      fail($sformatf("descriptor %h taken before a reset was issued after it", descriptor));
      return;
    end
    if (descriptor_dropped(descriptor, NUM_SLICES)) begin
      fail($sformatf("descriptor %h that the ingress must drop was issued", descriptor));
      return;
    end
    if (flow_queue[flow].size() == 0) begin
      fail($sformatf("descriptor %h issued on flow %0d, which has none outstanding (never taken, changed or issued twice)",
                     descriptor, flow));
      return;
    end
    if (flow_queue[flow][0] !== descriptor) begin
      position = -1;
      for (int index = 0; index < flow_queue[flow].size(); index++)
        if (flow_queue[flow][index][33:0] == descriptor[33:0] && position < 0) position = index;
      if (position < 0) begin
        fail($sformatf("descriptor %h issued on flow %0d was never taken there (changed or duplicated)",
                       descriptor, flow));
        return;
      end
      if (flow_queue[flow][position] !== descriptor)
        fail($sformatf("descriptor changed: taken %h, issued %h", flow_queue[flow][position], descriptor));
      else
        fail($sformatf("flow %0d out of order: %h issued ahead of %0d older descriptors, first %h",
                       flow, descriptor, position, flow_queue[flow][0]));
      flow_queue[flow].delete(position);
    end else begin
      void'(flow_queue[flow].pop_front());
    end
    outstanding--;
    check_slice_rounds(handle, descriptor_slice(descriptor));
    check_straddle(handle);
    issued_bytes[flow] += descriptor_length(descriptor);
    last_issue_edge[flow] = cycle;
    count_tag_issue(handle);
    check_round_order(handle);
    check_run_ahead(handle, descriptor_slice(descriptor));
  endfunction

  // Oldest descriptor still outstanding, for messages
  function automatic string oldest_outstanding();
    longint unsigned oldest_edge;
    logic [63:0] oldest;
    oldest_edge = 0;
    oldest = 64'd0;
    for (int flow = 0; flow < NUM_FLOWS; flow++)
      if (flow_queue[flow].size() > 0)
        if (oldest_edge == 0 || accept_edge_of[longint'(flow_queue[flow][0][33:0])] < oldest_edge) begin
          oldest = flow_queue[flow][0];
          oldest_edge = accept_edge_of[longint'(oldest[33:0])];
        end
    if (oldest_edge == 0) return "none";
    return $sformatf("%h of flow %0d taken at edge %0d", oldest, oldest[63:52], oldest_edge);
  endfunction

  // A reset discards every descriptor the block holds
  function automatic void flush_scoreboard();
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      for (int index = 0; index < flow_queue[flow].size(); index++)
        stale[longint'(flow_queue[flow][index][33:0])] = 1'b1;
      flow_queue[flow].delete();
    end
    virtual_round_of.delete();
    known_round_of.delete();
    early_of.delete();
    late_of.delete();
    tail_of.delete();
    straddle_of.delete();
    beyond_of.delete();
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      early_left[slice] = 0;
      late_left[slice] = 0;
      slice_issues[slice].delete();
    end
    inexact_outstanding = 0;
    outstanding = 0;
    accepted_count = 0;
    issued_count = 0;
    dropped_count = 0;
    enq_low_cycles = 0;
  endfunction

  //------------------------------------------------------------------
  // Pin monitor, at the rising edge

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_edges == 0) reset_fall_edge = cycle;
      reset_edges++;
    end else begin
      if (reset_edges > 0) release_edge = cycle;
      reset_edges = 0;
    end

    if (powered && (reset_edges == 0 || reset_edges > RESET_ACT_EDGES)) begin
      if ($isunknown(enq_ready)) fail("enq_ready is unknown");
      if ($isunknown(deq_valid)) fail("deq_valid is unknown");
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (deq_valid === 1'b1 && $isunknown(deq_desc)) fail("deq_desc is unknown while deq_valid is high");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("reg_rdata is unknown while reg_ack is high");
    end

    // Port outputs are 0 after every edge from the third after rst_n falls to
    // the first that samples it high again, however short the pulse. The
    // edges with rst_n still low past the third are checked below.
    if (rst_n === 1'b0)
      port_quiet_edge = cycle + 2 > reset_fall_edge + RESET_ACT_EDGES ? cycle + 2 : reset_fall_edge + RESET_ACT_EDGES;
    if (powered && reset_edges <= RESET_ACT_EDGES && cycle >= reset_fall_edge + RESET_ACT_EDGES && cycle <= port_quiet_edge) begin
      if (enq_ready !== 1'b0) fail("enq_ready is not 0 from the third edge after rst_n fell until after its release");
      if (deq_valid !== 1'b0) fail("deq_valid is not 0 from the third edge after rst_n fell until after its release");
      if (reg_ack !== 1'b0) fail("reg_ack is not 0 from the third edge after rst_n fell until after its release");
    end

    // In reset
    if (reset_edges > RESET_ACT_EDGES) begin
      powered = 1'b1;
      if (enq_ready !== 1'b0) fail("enq_ready is not 0 while the block is in reset");
      if (deq_valid !== 1'b0) fail("deq_valid is not 0 while the block is in reset");
      if (reg_ack !== 1'b0) fail("reg_ack is not 0 while the block is in reset");
      held_valid = 1'b0;
      previous_ack = 1'b0;
    end else if (powered) begin

      // Quantum change drains first
      if (quantum_write_active && reg_ack === 1'b1 && outstanding != 0)
        fail($sformatf("QUANTUM write acknowledged with %0d descriptors taken and not yet issued", outstanding));

      // East hold
      if (held_valid && reset_edges == 0) begin
        if (deq_valid !== 1'b1) fail("deq_valid fell before the descriptor was taken");
        else if (deq_desc !== held_desc) fail($sformatf("deq_desc changed from %h to %h before it was taken", held_desc, deq_desc));
      end
      held_valid = (deq_valid === 1'b1) && (deq_ready !== 1'b1) && reset_edges == 0;
      held_desc = deq_desc;
      if (!init_seen && deq_valid === 1'b1 && cycle > reset_fall_edge + RESET_ACT_EDGES)
        fail("deq_valid high after a reset, before initialization");

      // Transfers, judged at the pins
      if (deq_valid === 1'b1 && deq_ready === 1'b1) issue(deq_desc);
      if (enq_valid === 1'b1 && enq_ready === 1'b1) begin
        accept(enq_desc);
        if (source.size() > 0 && !source[0].idle && source[0].descriptor === enq_desc) void'(source.pop_front());
      end else if (offer_state == OFFER_IDLE && source.size() > 0 && source[0].idle) begin
        void'(source.pop_front());
      end

      // Register port
      if (reset_edges == 0 && cycle > release_edge + RELEASE_EDGES) begin
        if (reg_ack === 1'b1 && reg_req !== 1'b1) fail("reg_ack with no access outstanding");
        if (reg_ack === 1'b1 && previous_ack) fail("reg_ack high for two cycles");
      end
      previous_ack = (reg_ack === 1'b1);

      // Initialization and intake
      if (reset_edges == 0 && !init_seen && enq_ready === 1'b1) begin
        init_seen = 1'b1;
        if (release_edge != 0 && cycle - release_edge < SWEEP_CYCLES)
          fail($sformatf("enq_ready rose %0d edges after reset, before a flow table sweep can finish", cycle - release_edge));
      end
      if (reset_edges == 0 && !init_seen && release_edge != 0 && cycle - release_edge == INIT_LIMIT)
        fail($sformatf("enq_ready still low %0d edges after reset", INIT_LIMIT));
      if (reset_edges == 0 && init_seen && enq_ready !== 1'b1) begin
        if (!quantum_write_active && cycle > quantum_tail_edge) enq_low_cycles++;
        enq_low_run++;
        if (enq_low_run > enq_low_run_max) enq_low_run_max = enq_low_run;
      end else begin
        enq_low_run = 0;
      end

      // The logic is in reset from this edge on, however short the pulse
      if (cycle == reset_fall_edge + RESET_ACT_EDGES - 1) begin
        flush_scoreboard();
        init_seen = 1'b0;
        held_valid = 1'b0;
      end
    end

    if (error_count > ERROR_STOP_LIMIT) end_run();
    if (cycle > run_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d edges", test_name, run_limit));
      end_run();
    end
  end

  // Intake holds, by the edge at which enq_ready is first seen low, with G
  // as last polled
  bit hold_watch = 1'b0;
  bit enq_ready_seen = 1'b0;
  longint unsigned hold_edges [$];
  int unsigned hold_rounds [$];

  always @(posedge clk) begin
    if (hold_watch && enq_ready_seen && enq_ready === 1'b0) begin
      hold_edges.push_back(cycle);
      hold_rounds.push_back(model.round_full);
    end
    enq_ready_seen = (enq_ready === 1'b1);
  end

  // Gaps at the east port while old descriptors of the watched flows are held
  always @(posedge clk) begin
    longint unsigned oldest;
    logic [11:0] oldest_flow;
    if (gap_watch && reset_edges == 0 && deq_ready === 1'b1 && deq_valid !== 1'b1) begin
      gap_edges_seen++;
      oldest = cycle;
      oldest_flow = 12'd0;
      foreach (gap_flows[index])
        if (flow_queue[gap_flows[index]].size() > 0 &&
            accept_edge_of[longint'(flow_queue[gap_flows[index]][0][33:0])] < oldest) begin
          oldest = accept_edge_of[longint'(flow_queue[gap_flows[index]][0][33:0])];
          oldest_flow = gap_flows[index];
        end
      if (cycle - oldest >= GAP_EDGES)
        fail($sformatf("deq_valid 0 with deq_ready 1 while the block holds a descriptor of flow %0d taken %0d edges before, at edge %0d",
                       oldest_flow, cycle - oldest, oldest));
    end
    if (rate_window && reset_edges == 0) begin
      if (deq_ready === 1'b1) window_ready_edges++;
      if (deq_ready === 1'b1 && deq_valid === 1'b1) window_issues++;
    end
  end

  //------------------------------------------------------------------
  // Pin drivers, at the falling edge

  always @(negedge clk) begin
    cycle = cycle + 1;

    if (source.size() == 0 && generator != GEN_NONE && !west_pause) generate_offer();
    if (source.size() > 0 && !west_pause && !(west_gap_percent > 0 && random_chance(west_gap_percent))) begin
      if (source[0].idle) begin
        enq_valid = 1'b0;
        enq_desc = {random_word(), random_word()};
        offer_state = OFFER_IDLE;
      end else begin
        enq_valid = 1'b1;
        enq_desc = source[0].descriptor;
        offer_state = OFFER_REAL;
      end
    end else begin
      enq_valid = 1'b0;
      enq_desc = {random_word(), random_word()};
      offer_state = OFFER_NONE;
    end

    if (deq_ready_period != 0)
      deq_ready = !deq_hold_low && (cycle % deq_ready_period == 0);
    else if (deq_low_period != 0)
      deq_ready = !deq_hold_low && (cycle % deq_low_period != 0);
    else
      deq_ready = !deq_hold_low && (deq_ready_percent >= 100 || random_chance(deq_ready_percent));

    // Functional mode ignores scan_in
    scan_in = 8'(random_word());

    if (!reg_req) begin
      reg_write = random_word() % 2;
      reg_addr = random_word() % 4096;
      reg_wdata = random_word();
    end
  end

  //------------------------------------------------------------------
  // Generators

  function automatic void generate_mix();
    logic [11:0] flow;
    int unsigned length;
    int unsigned burst;
    if (heavy_period > 0 && cycle >= heavy_next_edge) begin
      heavy_next_edge = cycle + heavy_period;
      repeat (heavy_burst) void'(send(heavy_flow, heavy_length));
      return;
    end
    if (mix_idle_percent > 0 && random_chance(mix_idle_percent)) begin
      send_idle(1);
      return;
    end
    flow = mix_flows[random_word() % mix_flows.size()];
    length = random_chance(mix_long_percent) ? 16383 : random_range(mix_length_min, mix_length_max);
    if (mix_drop_percent > 0 && random_chance(mix_drop_percent)) begin
      if (random_chance(50)) void'(send({1'b1, flow[10:0] ^ 11'(random_word())}, length));
      else void'(send(flow, 0));
      return;
    end
    void'(send(flow, length));
    if (mix_burst_percent > 0 && random_chance(mix_burst_percent)) begin
      burst = random_range(1, mix_burst_max);
      repeat (burst) begin
        send_idle(random_range(0, mix_gap_max));
        void'(send(flow, random_range(mix_length_min, mix_length_max)));
      end
    end
  endfunction

  // Fair source: offers a flow only while its count stays within the ring
  function automatic void generate_fair();
    int index;
    int unsigned length;
    int unsigned value;
    int unsigned round_start;
    logic [63:0] descriptor;
    round_start = model.base();
    for (int step = 0; step < FAIR_FLOWS; step++) begin
      index = (fair_next + step) % FAIR_FLOWS;
      if (fair_paused[index]) continue;
      length = random_range(fair_length_min, fair_length_max);
      value = model.count[fair_flow[index]];
      if (int'(value - round_start) < 0) value = round_start;
      value = value + charge(length, fair_weight[index]);
      if (int'(value - round_start) >= 0 && ((value - round_start) >> model.quantum) > fair_lead_limit) continue;
      model.count[fair_flow[index]] = value;
      if (fair_synced[index]) begin
        descriptor = send_in_round(fair_flow[index], length, value >> model.quantum);
        virtual_round_of[longint'(descriptor[33:0])] = value >> model.quantum;
      end else begin
        descriptor = send(fair_flow[index], length);
        inexact_outstanding++;
      end
      fair_next = index + 1;
      return;
    end
    send_idle(1);
  endfunction

  function automatic void generate_offer();
    case (generator)
      GEN_WORKLOAD: void'(send(workload_flows[random_word() % workload_flows.size()], random_range(64, 1518)));
      GEN_STREAM: begin
        if (stream_remaining > 0) begin
          void'(send(stream_flow, stream_length));
          stream_remaining--;
        end
      end
      GEN_MIX: generate_mix();
      GEN_FAIR: generate_fair();
      default: ;
    endcase
  endfunction

  //------------------------------------------------------------------
  // Register and drain agents

  // One process serves every access, so the access sequence exists once
  event access_start;
  event access_finish;
  bit access_write_value;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_result;
  int access_limit_value;
  bit access_through_reset;
  bit access_drive_now;

  initial begin : register_agent
    longint unsigned start;
    forever begin
      @(access_start);

      // Started at a rising edge, drive_now presents the access in the next cycle
      if (access_drive_now) begin
        reg_req <= 1'b1;
        reg_write <= access_write_value;
        reg_addr <= access_address;
        reg_wdata <= access_data;
        start = cycle + 1;
      end else begin
        @(negedge clk);
        reg_req = 1'b1;
        reg_write = access_write_value;
        reg_addr = access_address;
        reg_wdata = access_data;
        start = cycle;
      end
      last_access_aborted = 1'b0;
      forever begin
        @(posedge clk);
        if (reset_edges > 0 && !access_through_reset) begin
          last_access_aborted = 1'b1;
          break;
        end
        if (reg_ack === 1'b1 && cycle > start && reset_edges == 0) break;
        if (cycle - start > ACCESS_HARD_LIMIT) begin
          fail($sformatf("no reg_ack for access to %h after %0d cycles", access_address, ACCESS_HARD_LIMIT));
          end_run();
        end
      end
      access_result = reg_rdata;
      last_access_latency = cycle - start;
      last_ack_edge = cycle;
      if (!last_access_aborted) begin
        if (access_address >= ADDR_FLOW_BASE && last_access_latency > flow_access_latency_max)
          flow_access_latency_max = last_access_latency;
        if (access_limit_value > 0 && last_access_latency > access_limit_value)
          fail($sformatf("access to %h acknowledged after %0d cycles, limit %0d", access_address, last_access_latency,
                         access_limit_value));
        if (access_write_value && access_result !== 32'd0)
          fail($sformatf("reg_rdata is %h with the acknowledge of a write to %h", access_result, access_address));
      end
      @(negedge clk);
      reg_req = 1'b0;
      -> access_finish;
    end
  end

  // Waits until every offered descriptor is taken and issued
  event drain_start;
  event drain_finish;
  int unsigned drain_limit;

  initial begin : drain_agent
    longint unsigned start;
    longint unsigned progress_edge;
    longint unsigned progress_count;
    forever begin
      @(drain_start);
      start = cycle;
      progress_edge = cycle;
      progress_count = issued_total + accepted_total;
      while (source.size() > 0 || outstanding > 0 || (generator == GEN_STREAM && stream_remaining > 0)) begin
        @(posedge clk);
        if (issued_total + accepted_total != progress_count) begin
          progress_count = issued_total + accepted_total;
          progress_edge = cycle;
        end
        if (!deq_hold_low && !west_pause && cycle - progress_edge > HANG_LIMIT) begin
          fail($sformatf("block hangs: nothing taken or issued for %0d cycles with %0d descriptors outstanding and %0d offered, oldest %s",
                         HANG_LIMIT, outstanding, source.size(), oldest_outstanding()));
          end_run();
        end
        if (cycle - start > drain_limit) begin
          fail($sformatf("timeout after %0d cycles waiting for %0d outstanding descriptors, oldest %s",
                         drain_limit, outstanding, oldest_outstanding()));
          end_run();
        end
      end
      -> drain_finish;
    end
  end

  // Test sequences. As class methods they are compiled once, not into every caller.
  class bench_tests;

    //------------------------------------------------------------------
    // Waits

    task wait_cycles(int unsigned cycles);
      repeat (cycles) @(posedge clk);
    endtask

    task wait_empty(input int unsigned limit = 50000);
      drain_limit = limit;
      -> drain_start;
      @(drain_finish);
    endtask

    task settle();
      wait_empty();
      wait_cycles(SETTLE_CYCLES);
    endtask

    task wait_source_empty(input int unsigned limit = 50000);
      longint unsigned start;
      start = cycle;
      while (source.size() > 0) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("timeout after %0d cycles with %0d descriptors not taken", limit, source.size()));
          end_run();
        end
      end
    endtask

    //------------------------------------------------------------------
    // Register port

    task wait_register_port();
      longint unsigned start;
      start = cycle;
      while (register_lock) begin
        @(posedge clk);
        if (cycle - start > ACCESS_HARD_LIMIT) begin
          fail($sformatf("the register port stayed busy for %0d cycles", ACCESS_HARD_LIMIT));
          end_run();
        end
      end
    endtask

    task register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, input int limit, input bit through_reset = 1'b0,
                                   input bit drive_now = 1'b0);
      wait_register_port();
      register_lock = 1'b1;
      access_write_value = write;
      access_address = address;
      access_data = data;
      access_limit_value = limit;
      access_through_reset = through_reset;
      access_drive_now = drive_now;
      -> access_start;
      @(access_finish);
      read_data = access_result;
      register_lock = 1'b0;
    endtask

    function int access_limit(logic [11:0] address);
      if (address >= ADDR_FLOW_BASE) return FLOW_ACK_LIMIT;
      return GLOBAL_ACK_LIMIT;
    endfunction

    task read_register(input logic [11:0] address, output logic [31:0] value);
      register_access(1'b0, address, 32'd0, value, access_limit(address));
    endtask

    task write_register(input logic [11:0] address, input logic [31:0] value);
      logic [31:0] ignored;
      register_access(1'b1, address, value, ignored, access_limit(address));
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      read_register(address, value);
      if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    // Flow word through FLOW[f] and FLOW_COUNT
    task read_flow(input logic [11:0] flow, output logic [31:0] word, output int unsigned count);
      logic [31:0] value;
      read_register(ADDR_FLOW_BASE + 12'(flow[10:0]), word);
      read_register(ADDR_FLOW_COUNT, value);
      count = value;
    endtask

    task write_weight(input logic [11:0] flow, input logic [15:0] weight, output int unsigned previous);
      logic [31:0] value;
      write_register(ADDR_FLOW_BASE + 12'(flow[10:0]), {random_word() % 65536, weight} & 32'hFFFF_FFFF);
      read_register(ADDR_FLOW_COUNT, value);
      previous = value;
    endtask

    // Weight write into an idle block, tracked by the model
    task set_weight(input logic [11:0] flow, input logic [15:0] weight);
      int unsigned previous;
      write_weight(flow, weight, previous);
      void'(model.write_weight(flow, weight));
    endtask

    // Compares a flow word with the model, for a block whose G the model knows
    task check_flow(input logic [11:0] flow, input string what);
      logic [31:0] word;
      int unsigned count;
      read_flow(flow, word, count);
      if (model.idle(flow) && word[31:16] == model.round && count == model.base()) begin
        model.scrub(flow);
        return;
      end
      if (word !== model.flow_read_data(flow) || count !== model.count[flow])
        fail($sformatf("%s: flow %0d reads last round %0d weight %h count %0d, model last round %0d weight %h count %0d",
                       what, flow, word[31:16], word[15:0], count,
                       model.last_round[flow], model.weight[flow], model.count[flow]));
    endtask

    task sync_round();
      logic [31:0] value;
      read_register(ADDR_ROUND, value);
      model.set_round(value[15:0]);
    endtask

    // QUANTUM write into an idle block: G moves exactly 17 rounds
    task set_quantum(input int unsigned value);
      logic [31:0] ignored;
      settle();
      sync_round();
      quantum_write_active = 1'b1;
      register_access(1'b1, ADDR_QUANTUM, value, ignored, 0);
      quantum_write_active = 1'b0;
      quantum_tail_edge = cycle + 4;
      model.change_quantum(value);
      expect_register(ADDR_QUANTUM, model.quantum, "QUANTUM after a write");
      expect_register(ADDR_ROUND, model.round, "ROUND after a quantum change");
    endtask

    // Background reads of ROUND, unwrapped into the rounds moved
    task poll_round();
      logic [31:0] value;
      forever begin
        wait_cycles(round_poll_interval);
        if (round_polling && reset_edges == 0 && init_seen) begin
          read_register(ADDR_ROUND, value);
          round_moved += 16'(value[15:0] - round_estimate);
          round_estimate = value[15:0];
          model.set_round(value[15:0]);
        end
      end
    endtask

    task start_polling();
      logic [31:0] value;
      read_register(ADDR_ROUND, value);
      round_estimate = value[15:0];
      model.set_round(value[15:0]);
      round_moved = 0;
      round_polling = 1'b1;
    endtask

    //------------------------------------------------------------------
    // Reset

    task apply_reset(input int unsigned low_cycles);
      @(posedge clk);
      rst_n <= 1'b0;
      repeat (low_cycles) @(posedge clk);
      rst_n <= 1'b1;
      model.reset();
    endtask

    task wait_init();
      longint unsigned start;
      start = cycle;
      while (!(init_seen && reset_edges == 0)) begin
        @(posedge clk);
        if (cycle - start > INIT_LIMIT + 50) begin
          fail("enq_ready never rose after reset");
          end_run();
        end
      end
    endtask

    //------------------------------------------------------------------
    // End of test: drain, then the counters

    task finish_test();
      logic [31:0] value;
      generator = GEN_NONE;
      west_pause = 1'b0;
      west_gap_percent = 0;
      deq_hold_low = 1'b0;
      deq_ready_percent = 100;
      round_polling = 1'b0;
      settle();
      wait_cycles(64);
      for (int flow = 0; flow < NUM_FLOWS; flow++)
        if (flow_queue[flow].size() != 0)
          fail($sformatf("flow %0d: %0d descriptors taken and never issued, first %h taken at edge %0d", flow,
                       flow_queue[flow].size(), flow_queue[flow][0], accept_edge_of[longint'(flow_queue[flow][0][33:0])]));
      expect_register(ADDR_ACCEPTED, accepted_count, "ACCEPTED");
      expect_register(ADDR_ISSUED, issued_count, "ISSUED");
      expect_register(ADDR_DROPPED, dropped_count, "DROPPED");
      expect_register(ADDR_STATUS, 32'h7, "STATUS of an idle block");
      read_register(ADDR_INTAKE_STALLS, value);
      if (value > enq_low_cycles)
        fail($sformatf("INTAKE_STALLS is %0d, but enq_ready was low for only %0d cycles", value, enq_low_cycles));
      note($sformatf("taken %0d, issued %0d, dropped %0d, intake stalls %0d of %0d low cycles, longest low run %0d",
                     accepted_count, issued_count, dropped_count, value, enq_low_cycles, enq_low_run_max));
      if (run_ahead_checked > 0) begin
        string worst_line;
        string limit_line;
        worst_line = "";
        limit_line = "";
        for (int place = 0; place < ROW_SLICES; place++) begin
          string separator;
          separator = place == 0 ? "" : (place == ROW_SLICES - 1 ? " and " : ", ");
          worst_line = {worst_line, separator, $sformatf("%0d", run_ahead_worst[place])};
          limit_line = {limit_line, separator, $sformatf("%0d", run_ahead_limit(place))};
        end
        note($sformatf("%0d descriptors of known round: at most %s later rounds of their slice ahead, by place in row, limits %s",
                       run_ahead_checked, worst_line, limit_line));
      end
      end_run();
    endtask

    //------------------------------------------------------------------
    // Workload: one descriptor a cycle over all slices

    task test_workload();
      longint unsigned window_start_edge;
      longint unsigned window_start_issued;
      longint unsigned window_issued;
      longint unsigned low_before;
      real rate;
      real mdps;
      logic [15:0] workload_weights [4] = '{16'h0080, 16'h00C0, 16'h0140, 16'h0200};
      localparam int WARM_UP = 1500;
      localparam int WINDOW = 8000;

      for (int index = 0; index < 512; index++)
        workload_flows.push_back(flow_id(index % NUM_SLICES, (index * 13 + index / 8) % 256));
      for (int index = 0; index < 16; index++)
        set_weight(workload_flows[index * 32], workload_weights[index % 4]);

      deq_hold_low = 1'b0;
      deq_ready_percent = 100;
      generator = GEN_WORKLOAD;
      wait_cycles(WARM_UP);
      window_start_edge = cycle;
      window_start_issued = issued_total;
      low_before = enq_low_cycles;
      $display("FIGURE power_from_ns %0.1f", $realtime);
      wait_cycles(WINDOW);
      $display("FIGURE power_to_ns %0.1f", $realtime);
      window_issued = issued_total - window_start_issued;
      rate = real'(window_issued) / real'(cycle - window_start_edge);
      mdps = rate * 1000.0 / period_ns;
      $display("FIGURE issue_mdps %0.1f", mdps);
      note($sformatf("workload: %0d issued in %0d cycles, enq_ready low %0d cycles",
                     window_issued, cycle - window_start_edge, enq_low_cycles - low_before));
      if (rate * 1000.0 / 1.176 < 850.0)
        fail($sformatf("workload issues %0.4f descriptors a cycle, below 850 per microsecond at 1.176 ns", rate));
      generator = GEN_NONE;

      // East stalls with all traffic in one slice, one slice of each row
      stall_gaps(0);
      periodic_stall_rate(ROW_SLICES);
    endtask

    // Eight flows of one slice that the workload leaves at their reset state,
    // so that at Q 10 each descriptor of 1,024 bytes moves its flow one round
    // and no flow runs past the ring
    function void pick_slice_flows(input int unsigned slice);
      logic [11:0] flow;
      bit used;
      gap_flows.delete();
      for (int local_flow = 0; local_flow < 256 && gap_flows.size() < 8; local_flow++) begin
        flow = flow_id(slice, local_flow);
        used = 1'b0;
        foreach (workload_flows[index])
          if (workload_flows[index] == flow) used = 1'b1;
        if (!used) gap_flows.push_back(flow);
      end
    endfunction

    function void send_slice_stream(input int unsigned count);
      for (int index = 0; index < count; index++) void'(send(gap_flows[index % gap_flows.size()], 1024));
    endfunction

    // One descriptor a cycle into the slice with deq_ready high, and after
    // 2,000 cycles the east port stalled for 2, then 5, then 20 cycles
    task stall_gaps(input int unsigned slice);
      int unsigned stalls [3] = '{2, 5, 20};
      settle();
      pick_slice_flows(slice);
      gap_edges_seen = 0;
      deq_hold_low = 1'b0;
      deq_ready_percent = 100;
      send_slice_stream(2800);
      gap_watch = 1'b1;
      wait_cycles(2000);
      foreach (stalls[index]) begin
        deq_hold_low = 1'b1;
        wait_cycles(stalls[index]);
        deq_hold_low = 1'b0;
        wait_cycles(240);
      end
      wait_empty();
      gap_watch = 1'b0;
      note($sformatf("stalls of 2, 5 and 20 cycles in the stream of slice %0d: %0d edges with deq_ready high and nothing offered",
                     slice, gap_edges_seen));
    endtask

    // deq_ready low one cycle in every 16 with all traffic in one slice. Once
    // the slice holds a backlog the block must issue whenever deq_ready is
    // high, less an allowance of RATE_SHORTFALL cycles in the window.
    task periodic_stall_rate(input int unsigned slice);
      localparam int WARM_UP = 1500;
      localparam int WINDOW = 4096;
      localparam int RATE_SHORTFALL = 4;
      longint unsigned low_before;
      real rate;
      real least;
      settle();
      pick_slice_flows(slice);
      deq_hold_low = 1'b0;
      deq_ready_percent = 100;
      deq_low_period = 16;
      send_slice_stream(WARM_UP + WINDOW + 64);
      wait_cycles(WARM_UP);
      window_ready_edges = 0;
      window_issues = 0;
      low_before = enq_low_cycles;
      rate_window = 1'b1;
      wait_cycles(WINDOW);
      rate_window = 1'b0;
      rate = real'(window_issues) / real'(WINDOW);
      least = (real'(WINDOW) * 15.0 / 16.0 - real'(RATE_SHORTFALL)) / real'(WINDOW);
      note($sformatf("deq_ready low one cycle in 16, slice %0d: %0d issued in %0d cycles (%0.4f a cycle), %0d with deq_ready high, enq_ready low %0d cycles",
                     slice, window_issues, WINDOW, rate, window_ready_edges, enq_low_cycles - low_before));
      if (rate < least)
        fail($sformatf("with deq_ready low one cycle in 16 the block issues %0.4f descriptors a cycle, least %0.4f",
                       rate, least));
      source.delete();
      deq_low_period = 0;
      wait_empty();
    endtask

    //------------------------------------------------------------------
    // Latency: one descriptor alone into an empty block, every slice

    task test_latency();
      longint unsigned worst;
      longint unsigned best;
      logic [11:0] flow;
      int unsigned slice;
      int unsigned local_flow;
      worst = 0;
      best = 1000;
      deq_hold_low = 1'b0;

      // One flat loop: Verilator 5.046 loses updates made in a nested loop
      // around a task call, and would print the initial worst and best.
      for (int index = 0; index < NUM_SLICES * 3; index++) begin
        slice = index / 3;
        case (index % 3)
          0: local_flow = 5 + slice * 3;
          1: local_flow = 133 + slice * 7;
          default: local_flow = 255 - slice;
        endcase
        flow = flow_id(slice, local_flow);
        settle();
        wait_cycles(20);
        void'(send(flow, random_range(1, 900)));
        wait_empty(200);
        if (last_latency > LATENCY_LIMIT)
          fail($sformatf("flow %0d in slice %0d issued %0d edges after it was taken, limit %0d",
                         flow, slice, last_latency, LATENCY_LIMIT));
        if (last_latency < LATENCY_EDGES)
          fail($sformatf("flow %0d in slice %0d issued %0d edges after it was taken, before the %0d of the pipeline",
                         flow, slice, last_latency, LATENCY_EDGES));
        if (last_latency > worst) worst = last_latency;
        if (last_latency < best) best = last_latency;
      end
      $display("FIGURE latency_cycles %0d", worst);
      note($sformatf("latency from %0d to %0d edges over %0d flows", best, worst, NUM_SLICES * 3));
    endtask

    //------------------------------------------------------------------
    // Same flow at short distances, and register accesses meeting it

    // Train of one flow with fixed gaps, optionally interleaved with a partner
    task send_train(input logic [11:0] flow, input logic [11:0] partner, input int unsigned count,
                              input int unsigned gap, input bit interleave);
      int unsigned length;
      for (int index = 0; index < count; index++) begin
        length = random_chance(20) ? 16383 : random_range(1, 9000);
        void'(send(flow, length));
        void'(model.file_descriptor(flow, length));
        if (index + 1 < count) begin
          if (interleave && gap > 0) begin
            length = random_range(1, 4000);
            void'(send(partner, length));
            void'(model.file_descriptor(partner, length));
            send_idle(gap - 1);
          end else begin
            send_idle(gap);
          end
        end
      end
    endtask

    // Access to one flow while a train of its descriptors passes, at a given offset
    task access_meets_train(input logic [11:0] flow, input bit write, input int offset, input int unsigned gap,
                            input int train_length);
      localparam int TRAIN_MAX = 24;
      logic [63:0] train [TRAIN_MAX];
      int unsigned lengths [TRAIN_MAX];
      logic [15:0] old_weight;
      logic [15:0] new_weight;
      logic [31:0] word;
      logic [31:0] ignored;
      int unsigned start_count;
      int unsigned captured;
      int unsigned final_count;
      int unsigned prefix;
      int unsigned suffix;
      longint unsigned request_edge;
      longint unsigned ack_edge;
      int split;
      int first_new;
      int last_old;

      // Prime the flow well ahead of the access
      lengths[0] = random_range(1, 3000);
      void'(send(flow, lengths[0]));
      void'(model.file_descriptor(flow, lengths[0]));
      settle();
      start_count = model.count[flow];
      old_weight = model.weight[flow];
      do new_weight = 16'(random_range(16'h0010, 16'h0800)); while (new_weight == old_weight);
      for (int index = 0; index < train_length; index++) lengths[index] = random_range(1, 16383);

      // Align the access with the train
      wait_cycles(2);
      fork
        begin
          if (offset < 0) wait_cycles(-offset);
          register_access(write, ADDR_FLOW_BASE + 12'(flow[10:0]), {16'hA5A5, new_weight}, word, FLOW_ACK_LIMIT);
          if (!write && word !== {model.round, old_weight})
            fail($sformatf("flow %0d read at offset %0d returned %h, expected last round %0d weight %h",
                           flow, offset, word, model.round, old_weight));
          request_edge = last_ack_edge - last_access_latency;
          ack_edge = last_ack_edge;
          read_register(ADDR_FLOW_COUNT, ignored);
          captured = ignored;
        end
        begin
          if (offset > 0) wait_cycles(offset);
          for (int index = 0; index < train_length; index++) begin
            train[index] = send(flow, lengths[index]);
            if (index + 1 < train_length) send_idle(gap);
          end
        end
      join
      settle();
      read_flow(flow, word, final_count);

      // Old weight for a prefix of the train, new weight for the rest
      last_old = -1;
      first_new = train_length;
      for (int index = 0; index < train_length; index++) begin
        longint unsigned taken;
        taken = accept_edge_of[longint'(train[index][33:0])];
        if (request_edge >= taken + BEFORE_REQUEST_CYCLES) last_old = index;
        if (taken > ack_edge && first_new == train_length) first_new = index;
      end
      split = -1;
      for (int candidate = 0; candidate <= train_length; candidate++) begin
        prefix = start_count;
        suffix = 0;
        for (int index = 0; index < train_length; index++) begin
          if (index < candidate) prefix += charge(lengths[index], old_weight);
          else suffix += charge(lengths[index], write ? new_weight : old_weight);
        end
        if (candidate > last_old && candidate <= first_new && captured == prefix && final_count == prefix + suffix)
          split = candidate;
      end
      if (split > 0 && split < train_length) splits_inside++;
      if (split == 0) splits_before++;
      if (split == train_length) splits_after++;
      if (split < 0)
        fail($sformatf("flow %0d %s at offset %0d: FLOW_COUNT %0d at the access and %0d after, from %0d with weights %h then %h fit no order (old at least to %0d, new from %0d)",
                       flow, write ? "write" : "read", offset, captured, final_count, start_count, old_weight,
                       write ? new_weight : old_weight, last_old, first_new));
      if (word[15:0] !== (write ? new_weight : old_weight))
        fail($sformatf("flow %0d reads weight %h after a %s of %h at offset %0d", flow, word[15:0],
                       write ? "write" : "read", new_weight, offset));
      if (word[31:16] !== model.round)
        fail($sformatf("flow %0d reads last round %0d, expected %0d", flow, word[31:16], model.round));
      model.count[flow] = final_count;
      if (write) model.weight[flow] = new_weight;
      model.last_round[flow] = model.round;
    endtask

    task test_same_flow();
      int late_offsets [4] = '{16, 30, 50, 80};
      logic [11:0] flow;
      logic [11:0] partner;
      int unsigned slice;
      int unsigned local_flow;

      deq_hold_low = 1'b0;

      // Exact counts at a fixed G
      set_quantum(24);
      for (int gap = 0; gap <= 4; gap++) begin
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
          slice = (gap * 4 + repeat_index) % NUM_SLICES;
          local_flow = random_range(0, 127) + (repeat_index % 2) * 128;
          flow = flow_id(slice, local_flow);
          partner = flow_id(slice, local_flow ^ 8'h01);
          set_weight(flow, 16'(random_range(16'h0040, 16'h0400)));
          send_train(flow, partner, 8, gap, repeat_index >= 2);
          settle();
          check_flow(flow, $sformatf("train with gap %0d", gap));
          if (repeat_index >= 2) check_flow(partner, $sformatf("partner of a train with gap %0d", gap));
        end
      end

      // Mixed gaps over flows sharing macro words
      for (int round_index = 0; round_index < 3; round_index++) begin
        logic [11:0] group [6];
        slice = random_range(0, NUM_SLICES - 1);
        local_flow = random_range(0, 125);
        group = '{flow_id(slice, local_flow), flow_id(slice, local_flow + 128), flow_id(slice, local_flow + 1),
                  flow_id(slice, local_flow + 129), flow_id((slice + 1) % NUM_SLICES, local_flow),
                  flow_id(slice, local_flow + 2)};
        for (int index = 0; index < 400; index++) begin
          int unsigned length;
          flow = group[random_range(0, 5)];
          length = random_range(1, 16383);
          void'(send(flow, length));
          void'(model.file_descriptor(flow, length));
          send_idle(random_chance(50) ? 0 : random_range(0, 4));
        end
        settle();
        foreach (group[index]) check_flow(group[index], "mixed gaps");
      end

      // Order while rounds move
      set_quantum(6);
      deq_ready_percent = 70;
      for (int index = 0; index < 1500; index++) begin
        flow = flow_id(index % 3 == 0 ? random_range(0, NUM_SLICES - 1) : 5, random_range(0, 3) * 64 + (index % 2));
        void'(send(flow, random_range(20, 400)));
        send_idle(random_chance(40) ? 0 : random_range(1, 4));
      end
      wait_empty();
      deq_ready_percent = 100;

      // Register access against descriptors of the same flow
      set_quantum(24);
      // Trains with gaps leave the access free slots between descriptors, and a
      // long one without gaps makes it take a slot by force
      for (int offset = -30; offset <= 8; offset++) begin
        flow = flow_id((offset + 64) % NUM_SLICES, 40 + offset + 64 + ((offset % 2) != 0 ? 128 : 0));
        access_meets_train(flow, 1'b1, offset, (offset + 32) % 5, 6);
      end
      foreach (late_offsets[index])
        access_meets_train(flow_id(index, 10 + index), 1'b1, late_offsets[index], index % 3, 6);
      for (int offset = -6; offset <= 6; offset += 2)
        access_meets_train(flow_id((offset + 70) % NUM_SLICES, 200 + offset), 1'b1, offset, 0, 22);
      for (int offset = -28; offset <= 6; offset += 2) begin
        flow = flow_id((offset + 67) % NUM_SLICES, 20 + offset + 40);
        access_meets_train(flow, 1'b0, offset, (offset + 32) % 4, 6);
      end
      note($sformatf("accesses against trains: %0d before the whole train, %0d inside it, %0d after it",
                     splits_before, splits_inside, splits_after));
    endtask

    //------------------------------------------------------------------
    // Advances: even steps, and advances meeting same-flow descriptors

    task even_advance(input int unsigned step, input int iteration);
      logic [31:0] value;
      logic [15:0] start_round;
      int unsigned loads_early;
      settle();
      read_register(ADDR_ROUND, value);
      start_round = value[15:0];
      model.set_round(start_round);
      for (int tag = 1; tag <= 2; tag++) begin
        tag_sent[tag] = 0;
        tag_issued[tag] = 0;
      end

      // Round G pinned by slice 0, round G+step loaded in row 1
      deq_hold_low = 1'b1;
      current_tag = 1;
      // Fewer than a FIFO plus the merge path, so that no pin is carried to round G+1
      for (int index = 0; index < 44; index++)
        void'(send_in_round(flow_id(0, (iteration * 44 + index) % 256), 64, model.round_full));
      current_tag = 2;
      for (int index = 0; index < 30; index++) begin
        void'(send_in_round(flow_id(4, iteration * 30 + index), step * 1024 + random_range(64, 900), model.round_full + step));
        void'(send_in_round(flow_id(5, iteration * 30 + index), step * 1024 + random_range(64, 900), model.round_full + step));
      end
      current_tag = 0;
      wait_source_empty();
      wait_cycles(80);
      read_register(ADDR_ROUND, value);
      if (value[15:0] != start_round)
        fail($sformatf("G moved from %0d to %0d while round G still held descriptors", start_round, value[15:0]));

      deq_hold_low = 1'b0;
      settle();
      read_register(ADDR_ROUND, value);
      if (value[15:0] != 16'(start_round + step))
        fail($sformatf("one advance of %0d rounds from G=%0d left G at %0d, expected %0d",
                       step, start_round, value[15:0], 16'(start_round + step)));
      loads_early = tag_counts_at_last_issue[1][2];
      if (loads_early > 8)
        fail($sformatf("%0d descriptors of round G+%0d issued before the last of round G", loads_early, step));
      note($sformatf("advance by %0d: G %0d to %0d, %0d later-round descriptors ahead of the last round-G one",
                     step, start_round, value[15:0], loads_early));
    endtask

    // Placement queues of every slice across an advance by one round. Each
    // slice's heavy flow fills its G+15 FIFO and waits in the queue, with a
    // slow flow queued behind it. One slice pins round G and every slice holds
    // round G+1, so the east port opening moves G by one. The waiting heavy
    // descriptors then lie above the new G, the slow ones below it, and the
    // slow flow's next descriptors land in round G+1 behind them.
    task queue_advance(input int pin_slice, input int iteration);
      longint unsigned start;
      settle();
      deq_hold_low = 1'b1;

      // Round G pinned, round G+1 held in every slice
      for (int index = 0; index < 44; index++) void'(send(flow_id(pin_slice, (iteration * 44 + index) % 176), 64));
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        void'(send(flow_id(slice, 200), 1024));
        repeat (27) void'(send(flow_id(slice, 200), 1));
      end

      // Heavy flows fill G+15 and queue, slow flows queue behind them
      for (int index = 0; index < 56; index++)
        for (int slice = 0; slice < NUM_SLICES; slice++) begin
          void'(send(flow_id(slice, 201), 16383));
          if (index >= 33) void'(send(slow_flow[slice], 64));
        end
      start = cycle;
      while (enq_low_run < 50 && cycle - start < 3000) @(posedge clk);
      if (enq_low_run < 50) note("the placement queues never held the intake");
      deq_hold_low = 1'b0;
      wait_empty();
    endtask

    // Descriptors filed while G moves past their round. One slice pins round G
    // and a busy slice holds rounds G+3 and G+6 or G+7, so that opening the
    // east port moves G by three about 34 edges later. Three descriptors of
    // rounds G to G+2 enter the busy slice just before that advance, and
    // some are filed after the report it was made from, below the new G.
    // Whenever they are filed, they must leave ahead of the busy slice's last
    // round, which is read only after its G+3 FIFO has drained.
    task straddle_advance(input int trial, input int offset);
      logic [63:0] descriptor;
      int busy;
      int pin;
      int beyond;
      int unsigned lengths [3] = '{64, 1100, 2100};
      settle();
      busy = trial % NUM_SLICES;
      pin = (busy + 1 + (trial / NUM_SLICES) % 7) % NUM_SLICES;
      beyond = 6 + trial % 2;
      beyond_issued = 0;

      // Flows are reused only after G has moved more than 16 rounds, so each starts from the round base
      deq_hold_low = 1'b1;
      for (int index = 0; index < 24; index++) void'(send(flow_id(pin, 160 + index), 64));
      wait_source_empty();
      wait_cycles(20);
      for (int index = 0; index < 28; index++) void'(send(flow_id(busy, index), 3 * 1024 + random_range(0, 900)));
      for (int index = 0; index < 20; index++) begin
        descriptor = send(flow_id(busy, 28 + index), beyond * 1024 + random_range(0, 900));
        beyond_of[longint'(descriptor[33:0])] = 1'b1;
      end
      wait_source_empty();
      wait_cycles(40);

      // Three rounds below the busy slice's first, around the advance
      deq_hold_low = 1'b0;
      wait_cycles(offset);
      for (int index = 0; index < 3; index++) begin
        descriptor = send(flow_id(busy, 240 + index), lengths[index]);
        straddle_of[longint'(descriptor[33:0])] = 1'b1;
      end
      wait_empty();
    endtask

    // Round G waiting in slice 1 behind its later rounds, beside round G in
    // slice 2. Slice 1 reports round G for its path, so slice 2 alternates
    // and the waiting descriptor leaves before slice 2 runs out of round G.
    task merge_tie(input int unsigned heavy, input int iteration);
      logic [31:0] value;
      settle();
      read_register(ADDR_ROUND, value);
      model.set_round(value[15:0]);
      if (value[0]) note($sformatf("merge tie %0d starts at odd G %0d", iteration, value[15:0]));
      tag_sent[3] = 0;
      tag_issued[3] = 0;
      tag_sent[4] = 0;
      tag_issued[4] = 0;
      deq_hold_low = 1'b1;
      current_tag = 3;
      for (int index = 0; index < 24; index++) void'(send_in_round(flow_id(2, 64 + index), 64, model.round_full));
      current_tag = 0;
      send_idle(4);
      for (int index = 0; index < heavy; index++) void'(send_in_round(flow_id(1, 64 + index), 2048, model.round_full + 2));
      wait_source_empty();
      wait_cycles(40);
      current_tag = 4;
      void'(send_in_round(flow_id(1, 100), 64, model.round_full));
      current_tag = 0;
      wait_source_empty();
      wait_cycles(40);
      deq_hold_low = 1'b0;
      wait_empty();
      if (tag_counts_at_first_issue[4][3] == tag_sent[3])
        fail($sformatf("merge tie %0d: the round G descriptor of slice 1 left after all %0d of slice 2", iteration, tag_sent[3]));
    endtask

    // The same at the final merge. The slice at the east end of one row files
    // later rounds that fill its path to the final merge, and then takes two
    // round G descriptors from its west neighbour into its skid buffer. The
    // row reports round G to the final merge, where the other row holds round
    // G too, so the two rows alternate and the waiting descriptors leave
    // before the other row runs out of round G. Consecutive runs move G by
    // one, so that the round tags take every value modulo 4.
    task row_end_tie(input int row, input int iteration);
      int east_end;
      int pin;
      settle();
      sync_round();
      east_end = row * ROW_SLICES + ROW_SLICES - 1;
      pin = (1 - row) * ROW_SLICES + ROW_SLICES - 1;
      for (int tag = 5; tag <= 6; tag++) begin
        tag_sent[tag] = 0;
        tag_issued[tag] = 0;
      end
      deq_hold_low = 1'b1;

      // Round G in the other row, later rounds at the east end
      current_tag = 5;
      for (int index = 0; index < 24; index++) void'(send_in_round(flow_id(pin, 160 + index), 64, model.round_full));
      current_tag = 0;
      send_idle(4);
      for (int index = 0; index < 12; index++)
        void'(send_in_round(flow_id(east_end, 120 + iteration), index == 0 ? 1024 : 1, model.round_full + 1));
      wait_source_empty();
      wait_cycles(40);

      // Round G from the west neighbour, into the east end's skid buffer
      current_tag = 6;
      for (int index = 0; index < 2; index++) void'(send_in_round(flow_id(east_end - 1, 140 + index), 64, model.round_full));
      current_tag = 0;
      wait_source_empty();
      wait_cycles(40);
      deq_hold_low = 1'b0;
      wait_empty();
      note($sformatf("row end tie %0d at G %0d: %0d of %0d round G descriptors of slice %0d left ahead of those waiting at slice %0d",
                     iteration, model.round, tag_counts_at_last_issue[6][5], tag_sent[5], pin, east_end));
      if (tag_counts_at_last_issue[6][5] == tag_sent[5])
        fail($sformatf("row end tie %0d at G %0d: round G of slice %0d, waiting behind later rounds of slice %0d, left after all %0d round G descriptors of slice %0d",
                       iteration, model.round, east_end - 1, east_end, tag_sent[5], pin));
    endtask

    // Round G from the west neighbour of the second slice of row 1 passes
    // through that slice's skid buffer between later rounds, while the slice
    // itself holds round G+1. Once round G has left, the skid buffer's minimum
    // must rise to the later rounds, so the own descriptor leaves ahead of
    // every later one still waiting behind round G. Twenty later rounds fill
    // the path east of the skid buffer, so round G enters it after they do.
    task skid_minimum(input int iteration);
      localparam int unsigned LEAD = 20;
      int west;
      int own;
      settle();
      west = ROW_SLICES;
      own = ROW_SLICES + 1;
      for (int tag = 7; tag <= 9; tag++) begin
        tag_sent[tag] = 0;
        tag_issued[tag] = 0;
      end
      deq_hold_low = 1'b1;

      // Round G pinned in row 0, later rounds through the west neighbour
      for (int index = 0; index < 24; index++) void'(send(flow_id(0, 210 + index), 64));
      send_idle(4);
      current_tag = 7;
      for (int index = 0; index < LEAD; index++) void'(send(flow_id(west, 204 + index), 2048));
      current_tag = 0;
      wait_source_empty();
      wait_cycles(40);

      // Round G behind them, then round G+1 in the own slice
      current_tag = 8;
      void'(send(flow_id(west, 240 + iteration), 64));
      current_tag = 7;
      for (int index = 0; index < 4; index++) void'(send(flow_id(west, 204 + LEAD + index), 2048));
      current_tag = 0;
      wait_source_empty();
      wait_cycles(40);
      current_tag = 9;
      void'(send(flow_id(own, 240 + iteration), 1100));
      current_tag = 0;
      wait_source_empty();
      wait_cycles(40);
      deq_hold_low = 1'b0;
      wait_empty();
      note($sformatf("skid minimum %0d: %0d later rounds of slice %0d ahead of its round G, %0d ahead of round G+1 of slice %0d",
                     iteration, tag_counts_at_first_issue[8][7], west, tag_counts_at_first_issue[9][7], own));
      if (tag_counts_at_first_issue[9][7] > tag_counts_at_first_issue[8][7])
        fail($sformatf("skid minimum %0d: round G+1 of slice %0d left after %0d later rounds of slice %0d that followed its round G",
                       iteration, own, tag_counts_at_first_issue[9][7] - tag_counts_at_first_issue[8][7], west));
    endtask

    task test_advance();
      int unsigned steps [7] = '{2, 1, 4, 3, 6, 2, 8};
      int pin_slices [4] = '{0, 5, 2, NUM_SLICES - 1};
      deq_hold_low = 1'b0;
      for (int heavy = 3; heavy <= 10; heavy++) merge_tie(heavy, heavy - 3);
      foreach (steps[index]) even_advance(steps[index], index);

      // Frequent advances while bursts of one flow are in the pipeline
      set_quantum(6);
      mix_flows.delete();
      for (int index = 0; index < 48; index++) mix_flows.push_back(flow_id(index % NUM_SLICES, 100 + index));
      mix_length_min = 64;
      mix_length_max = 200;
      mix_burst_percent = 25;
      mix_burst_max = 4;
      mix_gap_max = 2;
      mix_idle_percent = 10;
      generator = GEN_MIX;
      wait_cycles(2500);
      mix_length_max = 960;
      deq_ready_percent = 60;
      wait_cycles(2500);
      generator = GEN_NONE;
      deq_ready_percent = 100;
      mix_burst_percent = 0;
      mix_idle_percent = 0;

      // Start with G+15 at 256 to 400 modulo 512, so that the first run queues
      // rounds with bit 8 set
      set_quantum(10);
      set_slow_flows(202);
      while (model.round % 512 < 241 || model.round % 512 > 385) set_quantum(10);
      foreach (pin_slices[index]) queue_advance(pin_slices[index], index);
      sync_round();
      note($sformatf("placement queue runs left G at %0d", model.round));

      // Descriptors filed across an advance, over every FIFO of the ring. Sent 14
      // to 18 edges after the east port opens, they reach their FIFOs at the advance.
      set_quantum(10);
      for (int trial = 0; trial < 48; trial++) straddle_advance(trial, 14 + trial % 5);
      sync_round();
      note($sformatf("advances across filed descriptors left G at %0d", model.round));

      // Ties at the final merge, four consecutive values of G for each row
      for (int iteration = 0; iteration < 8; iteration++) row_end_tie(iteration / 4, iteration);

      // Skid buffer minimum after round G leaves. Each run stores 25
      // descriptors in the skid buffer, so round G sits one entry further on
      // in the next run and eight runs meet every entry twice.
      for (int iteration = 0; iteration < 8; iteration++) skid_minimum(iteration);
    endtask

    //------------------------------------------------------------------
    // Ring ends: the largest charge, full and closed FIFOs, beyond-ring flows

    // Stream of one flow until G has moved far enough; then the clamped count
    task beyond_ring_stream(input logic [11:0] flow, input int unsigned length, input int unsigned rounds,
                                      input int unsigned minimum_descriptors);
      logic [31:0] word;
      logic [31:0] value;
      int unsigned count;
      int unsigned quantum;
      longint unsigned start;
      longint unsigned taken_before;
      quantum = model.quantum;
      start_polling();
      taken_before = accepted_total;
      stream_flow = flow;
      stream_length = length;
      stream_remaining = 1000000;
      generator = GEN_STREAM;
      start = cycle;
      while (round_moved < rounds || accepted_total - taken_before < minimum_descriptors) begin
        wait_cycles(64);
        if (cycle - start > 60000) begin
          fail($sformatf("G moved only %0d rounds in %0d cycles of a beyond-ring stream", round_moved, cycle - start));
          break;
        end
      end
      stream_remaining = 0;
      generator = GEN_NONE;
      round_polling = 1'b0;
      settle();
      note($sformatf("beyond-ring stream on flow %0d: %0d descriptors, G moved %0d rounds in %0d cycles",
                     flow, accepted_total - taken_before, round_moved, cycle - start));
      read_flow(flow, word, count);
      read_register(ADDR_ROUND, value);
      if (word[15:0] !== model.weight[flow])
        fail($sformatf("flow %0d reads weight %h after a beyond-ring stream, written %h", flow, word[15:0], model.weight[flow]));
      // The last descriptor clamped the count, unless the scrub has since reset an idle flow
      model.set_round(value[15:0]);
      if (count != model.base_of(word[31:16]) + (RING_ROUNDS << quantum) - 1 && count != model.base_of(word[31:16]))
        fail($sformatf("flow %0d count %0d after a beyond-ring stream, expected the end of round %0d + 15",
                       flow, count, word[31:16]));
    endtask

    // One flow a slice whose 64-byte descriptors charge nothing, so all stay in round G
    task set_slow_flows(input int unsigned local_flow);
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        slow_flow[slice] = flow_id(slice, local_flow);
        set_weight(slow_flow[slice], 16'h0001);
      end
    endtask

    // The slices of one row against a stalled east port, with round G pinned
    // by the other row. Round G+1 goes first and fills each head buffer, so
    // nothing more is read. Round G then fills its FIFO with exactly 32
    // descriptors, which must all leave ahead of the last round G+1 one. The
    // full FIFO stays closed while it drains, so round G descriptors sent
    // after that land behind the whole round G+1 FIFO. Nothing lies beyond
    // G+1, so G moves by exactly one.
    task closing_round(input int row, input int iteration);
      logic [63:0] descriptor;
      logic [31:0] value;
      logic [15:0] start_round;
      int first;
      first = row * ROW_SLICES;
      read_register(ADDR_ROUND, value);
      start_round = value[15:0];
      model.set_round(start_round);
      deq_hold_low = 1'b1;

      // Round G pinned by the other row
      repeat (32) void'(send_in_round(slow_flow[(first + ROW_SLICES) % NUM_SLICES], 64, model.round_full));

      // Round G+1 first
      for (int index = 0; index < 32; index++)
        for (int slice = first; slice < first + ROW_SLICES; slice++) begin
          descriptor = send_in_round(flow_id(slice, 180), index == 0 ? 1024 : 1, model.round_full + 1);
          if (index == 31) begin
            late_of[longint'(descriptor[33:0])] = 1'b1;
            late_left[slice]++;
          end
        end

      // Exactly one FIFO of round G
      for (int index = 0; index < 32; index++)
        for (int slice = first; slice < first + ROW_SLICES; slice++) begin
          descriptor = send_in_round(slow_flow[slice], 64, model.round_full);
          early_of[longint'(descriptor[33:0])] = 1'b1;
          early_left[slice]++;
        end
      wait_source_empty();
      wait_cycles(40);

      // More round G while the full FIFO drains, filed in the round G+1 FIFO
      deq_hold_low = 1'b0;
      wait_cycles(60 + iteration % 4);
      for (int index = 0; index < 2; index++)
        for (int slice = first; slice < first + ROW_SLICES; slice++) begin
          descriptor = send_in_round(slow_flow[slice], 64, model.round_full + 1);
          tail_of[longint'(descriptor[33:0])] = 1'b1;
        end
      wait_empty();
      read_register(ADDR_ROUND, value);
      if (value[15:0] !== 16'(start_round + 1))
        fail($sformatf("rounds G and G+1 from G=%0d left G at %0d", start_round, value[15:0]));
    endtask

    // A slice whose flow waits for an open FIFO while every FIFO is empty.
    // Round G descriptors of slice s hold off its heavy FIFO until it has
    // filled and two more heavy descriptors wait in the placement queue,
    // which leaves the intake open. A trickle of round G descriptors in the
    // other row then keeps G in place while the heavy FIFO drains in the gaps.
    // When the trickle stops every FIFO is empty, and only the advance by one
    // round lets the waiting descriptors go.
    task blocked_advance(input int slice);
      logic [31:0] value;
      logic [15:0] start_round;
      logic [11:0] heavy;
      logic [11:0] trickle;
      longint unsigned start;
      longint unsigned stop_edge;
      longint unsigned last_heavy_edge;
      heavy = flow_id(slice, 190);
      trickle = slow_flow[(slice + ROW_SLICES) % NUM_SLICES];
      settle();
      read_register(ADDR_ROUND, value);
      start_round = value[15:0];

      // Round G ahead of 32 heavy descriptors at G+15 and two waiting
      deq_hold_low = 1'b1;
      repeat (36) void'(send(slow_flow[slice], 64));
      repeat (34) void'(send(heavy, 16383));
      wait_source_empty();
      wait_cycles(40);
      if (enq_ready !== 1'b1) note($sformatf("slice %0d: intake held before the trickle", slice));

      // Trickle until only the waiting heavy descriptors are left
      deq_hold_low = 1'b0;
      start = cycle;
      while (flow_queue[heavy].size() > 2) begin
        if (source.size() < 4) begin
          void'(send(trickle, 64));
          void'(send(trickle, 64));
          send_idle(1);
        end
        @(posedge clk);
        if (cycle - start > 5000) begin
          fail($sformatf("slice %0d: the heavy FIFO did not drain beside a round G trickle", slice));
          break;
        end
      end
      stop_edge = cycle;
      wait_empty(HANG_LIMIT * 2);
      last_heavy_edge = last_issue_edge[heavy];
      read_register(ADDR_ROUND, value);
      if (value[15:0] !== 16'(start_round + 16))
        fail($sformatf("slice %0d: G went from %0d to %0d, expected %0d after one step and one advance of 15", slice, start_round,
                       value[15:0], 16'(start_round + 16)));
      note($sformatf("slice %0d: waiting descriptors issued %0d edges after the trickle stopped", slice,
                     last_heavy_edge > stop_edge ? last_heavy_edge - stop_edge : 0));
    endtask

    // Later rounds of one slice fill its head buffer and its whole path to the
    // stalled east port before a descriptor of an earlier round of that slice
    // is filed. The pin slice, first in the other row, holds that earlier
    // round, and its descriptors must reach the final merge after three of the
    // busy slice's. A pin filed after the busy slice's first descriptor would
    // let G move on to the later round, so a trigger at the far end of the
    // other row moves G by one just ahead of them, and the pin is filed while
    // the round controller waits for every slice's toggle. The trigger has left
    // before the east port stalls. A gap of R cycles after it lies in the
    // middle of the range that works (2 to 4 cycles at six slices, 3 to 5 at
    // eight). Every place of the row then has exactly its limit of later
    // descriptors ahead.
    task head_run_ahead(input int slice);
      logic [11:0] later;
      logic [11:0] pin;
      logic [11:0] trigger;
      logic [63:0] descriptor;
      logic [31:0] value;
      int unsigned start_round;
      settle();
      sync_round();
      start_round = model.round_full;
      pin = slow_flow[slice < ROW_SLICES ? ROW_SLICES : 0];
      trigger = flow_id(slice < ROW_SLICES ? NUM_SLICES - 1 : ROW_SLICES - 1, 171);
      later = flow_id(slice, 170);
      deq_hold_low = 1'b0;

      // Trigger at G+1, then G+2, with the pin's G+1 behind the first three
      descriptor = send(trigger, 1024);
      stall_handle = longint'(descriptor[33:0]);
      stall_armed = 1'b1;
      send_idle(ROW_SLICES - 1);
      void'(send_in_round(later, 2048, start_round + 2));
      repeat (2) void'(send_in_round(later, 1, start_round + 2));
      repeat (27) void'(send(pin, 64));
      repeat (19) void'(send_in_round(later, 1, start_round + 2));
      wait_source_empty();
      wait_cycles(40);
      if (stall_armed) fail($sformatf("slice %0d: the trigger descriptor was not issued", slice));
      read_register(ADDR_ROUND, value);
      if (value[15:0] != 16'(start_round + 1))
        fail($sformatf("slice %0d: G went from %0d to %0d, expected one advance", slice, 16'(start_round), value[15:0]));

      // Round G behind them
      sync_round();
      void'(send_in_round(slow_flow[slice], 64, model.round_full));
      wait_source_empty();
      wait_cycles(40);
      read_register(ADDR_ROUND, value);
      if (value[15:0] != model.round)
        fail($sformatf("slice %0d: G moved from %0d to %0d while the pin held round G", slice, model.round, value[15:0]));
      deq_hold_low = 1'b0;
      stall_armed = 1'b0;
      wait_empty();
    endtask

    task test_ring();
      logic [11:0] flow;
      logic [31:0] value;
      longint unsigned low_before;
      longint unsigned stall_before;

      // Largest L x W for more than 64 rounds
      deq_hold_low = 1'b0;
      flow = flow_id(2, 77);
      set_weight(flow, 16'hFFFF);
      beyond_ring_stream(flow, 16383, 100, 150);
      deq_ready_percent = 50;
      set_quantum(6);
      beyond_ring_stream(flow, 16383, 300, 200);
      deq_ready_percent = 100;

      // Offset 15 fills and closes under a one-flow stream
      set_quantum(10);
      for (int variant = 0; variant < 3; variant++) begin
        int unsigned lengths [3] = '{16383, 14900, 13400};
        flow = flow_id(NUM_SLICES - 2, 3 + variant);
        low_before = enq_low_cycles;
        deq_hold_low = 1'b1;
        for (int index = 0; index < 120; index++) void'(send(flow, lengths[variant]));
        wait_cycles(300);
        if (enq_low_cycles == low_before)
          fail("the intake was never held while a full offset-15 FIFO and a stalled east port left no room");
        deq_hold_low = 1'b0;
        wait_empty();
      end

      // Stalled engine, far FIFO filled and closed, then drained
      for (int variant = 0; variant < 4; variant++) begin
        flow = flow_id(5, 30 + variant);
        deq_hold_low = 1'b1;
        for (int index = 0; index < 50 + variant * 10; index++) void'(send(flow, 16383));
        for (int index = 0; index < 40; index++) void'(send(flow_id(index % NUM_SLICES, 200 + index), random_range(64, 1518)));
        wait_cycles(100 + variant * 100);
        deq_hold_low = 1'b0;
        if (variant >= 2) begin
          repeat (20) begin
            wait_cycles(random_range(1, 30));
            deq_hold_low = !deq_hold_low;
          end
          deq_hold_low = 1'b0;
        end
        wait_empty();
        settle();
      end

      // Beyond-ring flow beside normal flows that hold G back
      set_quantum(10);
      read_register(ADDR_INTAKE_STALLS, value);
      stall_before = value;
      low_before = enq_low_cycles;
      mix_flows.delete();
      for (int index = 0; index < 256; index++) mix_flows.push_back(flow_id(index % NUM_SLICES, index));
      mix_length_min = 64;
      mix_length_max = 256;
      heavy_flow = flow_id(3, 9);
      set_weight(heavy_flow, 16'h1000);
      heavy_length = 1024;
      heavy_burst = 60;
      heavy_period = 600;
      heavy_next_edge = cycle + 200;
      enq_low_run_max = 0;
      deq_ready_percent = 50;
      generator = GEN_MIX;
      wait_cycles(2400);
      deq_ready_percent = 100;
      wait_cycles(1800);
      generator = GEN_NONE;
      heavy_period = 0;
      settle();
      read_register(ADDR_INTAKE_STALLS, value);
      note($sformatf("beyond-ring flow beside normal flows: INTAKE_STALLS grew by %0d, enq_ready low %0d cycles, longest %0d",
                     value - stall_before, enq_low_cycles - low_before, enq_low_run_max));
      if (value == stall_before) fail("INTAKE_STALLS did not grow while a beyond-ring flow filled its last FIFO");
      if (value - stall_before != enq_low_cycles - low_before)
        fail($sformatf("INTAKE_STALLS grew by %0d while enq_ready was low for want of room %0d cycles",
                       value - stall_before, enq_low_cycles - low_before));
      if (enq_low_cycles == low_before) fail("enq_ready never fell while a beyond-ring flow filled its last FIFO");
      if (enq_low_run_max > 1000) fail($sformatf("the intake was held for %0d cycles in a row", enq_low_run_max));

      // Closing rules at every ring position of every slice
      set_quantum(10);
      set_slow_flows(243);
      for (int iteration = 0; iteration < 32; iteration++) closing_round(iteration / 16, iteration);

      // Advance by one round with every FIFO empty, from each slice
      for (int slice = 0; slice < NUM_SLICES; slice++) blocked_advance(slice);

      // Later rounds ahead of an earlier one in each slice
      for (int slice = 0; slice < NUM_SLICES; slice++) head_run_ahead(slice);
    endtask

    //------------------------------------------------------------------
    // Sparse rounds: issue rate of one flow a round, and of a beyond-ring flow

    task sparse_stream(input logic [11:0] flow, input int unsigned length, input string what);
      localparam int START_LIMIT = 20000;
      longint unsigned first_edge;
      longint unsigned first_count;
      real rate;
      settle();
      deq_hold_low = 1'b0;
      for (int index = 0; index < 700; index++) void'(send(flow, length));
      first_count = issued_total;
      first_edge = cycle;
      while (issued_total < first_count + 100) begin
        @(posedge clk);
        if (cycle - first_edge > START_LIMIT) begin
          fail($sformatf("%s: %0d of the first 100 descriptors issued in %0d cycles", what, issued_total - first_count,
                         START_LIMIT));
          end_run();
        end
      end
      first_edge = cycle;
      first_count = issued_total;
      while (issued_total < first_count + 500) begin
        @(posedge clk);
        if (cycle - first_edge > 20000) break;
      end
      rate = real'(issued_total - first_count) / real'(cycle - first_edge);
      note($sformatf("%s: %0.3f descriptors a cycle (%0.1f per microsecond)", what, rate, rate * 1000.0 / period_ns));
      if (rate < 0.5) fail($sformatf("%s issues only %0.3f descriptors a cycle", what, rate));
      wait_empty();
    endtask

    // Round reports of FIFOs that the head has not read. One slice pins round
    // G, and a busy slice fills its path east and its head with round G+far
    // and then files one descriptor of round G+near, which stays in its FIFO.
    // Once the pin has left, G must move to G+near in one step. Each offset
    // is tried with G+near at 0 and at 15 modulo 16, so that every bit of the
    // FIFO number takes both values. Below the top of the ring a far of
    // near+3 differs from near in more than one bit of the FIFO number.
    // Without a near round, G must move to G+far.
    task report_advance(input int slice, input int unsigned near, input int unsigned far, input int unsigned residue);
      logic [31:0] value;
      logic [15:0] start_round;
      int pin;
      int unsigned step;
      int unsigned expected;
      int trial;
      longint unsigned start;
      settle();
      sync_round();
      pin = slice < ROW_SLICES ? ROW_SLICES : 0;
      trial = near == 0 ? 30 : int'(2 * near + residue % 2);

      // G+near at the residue, by one descriptor into an empty block
      step = (residue + 32 - near - model.round % 16) % 16;
      if (step != 0) begin
        start_round = model.round;
        void'(send_in_round(flow_id(pin, 200), step * 1024 + 64, model.round_full + step));
        settle();
        sync_round();
        if (model.round != 16'(start_round + step))
          fail($sformatf("one descriptor of round G+%0d in an empty block moved G from %0d to %0d",
                         step, start_round, model.round));
      end
      start_round = model.round;
      deq_hold_low = 1'b1;

      // Round G in the other row, round G+far in the busy slice's path and head
      for (int index = 0; index < 24; index++) void'(send_in_round(flow_id(pin, 160 + index), 64, model.round_full));
      send_idle(4);
      for (int index = 0; index < 26; index++)
        void'(send_in_round(flow_id(slice, 2 * trial), index == 0 ? far * 1024 : 1, model.round_full + far));
      wait_source_empty();
      wait_cycles(40);

      // Round G+near behind them, in its FIFO only
      if (near != 0) void'(send_in_round(flow_id(slice, 2 * trial + 1), near * 1024 + 64, model.round_full + near));
      wait_source_empty();
      wait_cycles(40);
      read_register(ADDR_ROUND, value);
      if (value[15:0] != start_round)
        fail($sformatf("G moved from %0d to %0d while round G still held descriptors", start_round, value[15:0]));

      // A slow east port keeps the other row's merge input from running dry,
      // so the busy slice holds all it had until G has moved.
      deq_ready_period = 4;
      deq_hold_low = 1'b0;
      start = cycle;
      do read_register(ADDR_ROUND, value);
      while (value[15:0] == start_round && cycle - start < HANG_LIMIT);
      deq_ready_period = 0;
      expected = near == 0 ? far : near;
      if (value[15:0] != 16'(start_round + expected))
        fail($sformatf("slice %0d held round G+%0d in a FIFO and G+%0d in its head, and G moved from %0d to %0d, expected %0d",
                       slice, near, far, start_round, value[15:0], 16'(start_round + expected)));
      wait_empty();
    endtask

    task report_sweep();
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int near = 1; near < RING_ROUNDS - 1; near++) begin
          report_advance(slice, near, near < 13 ? near + 3 : RING_ROUNDS - 1, 15);
          report_advance(slice, near, near == 13 ? 14 : (near < 13 ? near + 3 : RING_ROUNDS - 1), 0);
        end
        report_advance(slice, 0, RING_ROUNDS - 1, 0);
      end
    endtask

    task test_sparse();
      report_sweep();
      set_quantum(6);
      sparse_stream(flow_id(1, 17), 64, "one descriptor a round");
      sparse_stream(flow_id(NUM_SLICES - 2, 200), 1500, "beyond-ring flow");
      set_quantum(10);
      sparse_stream(flow_id(3, 128), 1024, "one descriptor a round at Q=10");
      set_weight(flow_id(NUM_SLICES - 1, 2), 16'h1000);
      sparse_stream(flow_id(NUM_SLICES - 1, 2), 1024, "sixteen rounds a descriptor");
    endtask

    //------------------------------------------------------------------
    // Reset in mid-traffic, and accesses in the first cycle after

    task start_mix(input int unsigned ready_percent);
      mix_flows.delete();
      for (int index = 0; index < 64; index++) mix_flows.push_back(flow_id(index % NUM_SLICES, index * 3));
      mix_length_min = 64;
      mix_length_max = 1518;
      mix_drop_percent = 5;
      deq_ready_percent = ready_percent;
      deq_hold_low = 1'b0;
      generator = GEN_MIX;
    endtask

    // Reset with every port active in the first cycle after it ends
    task reset_with_access(input int unsigned low_cycles, input bit flow_access, input logic [11:0] flow,
                                     input logic [15:0] weight);
      logic [31:0] value;
      logic [31:0] word;
      int unsigned captured;
      int unsigned count;
      longint unsigned released;
      logic [63:0] first_descriptor;
      generator = GEN_NONE;

      // rst_n falls with traffic on both ports
      @(posedge clk);
      rst_n <= 1'b0;
      repeat (low_cycles) @(posedge clk);

      // First cycle after reset: a descriptor, deq_ready and a register access
      source.delete();
      first_descriptor = send(flow, 300);
      west_pause = 1'b0;
      deq_hold_low = 1'b0;
      deq_ready_percent = 100;
      rst_n <= 1'b1;
      released = cycle + 1;
      model.reset();
      if (flow_access) begin
        register_access(1'b1, ADDR_FLOW_BASE + 12'(flow[10:0]), {16'h0000, weight}, value, 0, 1'b1, 1'b1);
        void'(model.write_weight(flow, weight));
        if (last_ack_edge - released > FIRST_ACCESS_LIMIT)
          fail($sformatf("flow register write in the first cycle after reset acknowledged after %0d cycles",
                         last_ack_edge - released));
        read_register(ADDR_FLOW_COUNT, value);
        captured = value;
      end else begin
        register_access(1'b0, ADDR_ID, 32'd0, value, 0, 1'b1, 1'b1);
        if (last_ack_edge - released > RELEASE_EDGES + GLOBAL_ACK_LIMIT)
          fail($sformatf("ID read in the first cycle after reset acknowledged after %0d cycles", last_ack_edge - released));
        if (value !== (ID_FIXED | NUM_SLICES))
          fail($sformatf("ID read in the first cycle after reset returned %h", value));
      end
      wait_init();
      settle();
      if (flow_access) begin

        // The sweep must not overwrite the weight, and the descriptor takes one weight
        read_flow(flow, word, count);
        if (word !== {16'd0, weight})
          fail($sformatf("flow %0d reads %h after a weight write of %h in the first cycle after reset", flow, word, weight));
        // After a short pulse the logic may reset only after taking the descriptor
        if (stale.exists(longint'(first_descriptor[33:0]))) begin
          if (captured != 0 || count != 0)
            fail($sformatf("flow %0d: count %0d before the write and %0d after, with its descriptor lost in the reset",
                           flow, captured, count));
        end else if (!((captured == 0 && count == charge(300, weight)) || (captured == 300 && count == 300))) begin
          fail($sformatf("flow %0d: count %0d before the write and %0d after fit no order of write and descriptor",
                         flow, captured, count));
        end
      end
    endtask

    // Resets of one edge while one slice, with the east port stalled, places
    // into one FIFO every cycle and its head and the merge chain are full, for
    // every FIFO of every slice. One flat loop, as in test_latency.
    task reset_sweep();
      logic [11:0] flow;
      int position;
      int slice;
      for (int index = 0; index < 16 * NUM_SLICES; index++) begin
        position = index / NUM_SLICES;
        slice = index % NUM_SLICES;
        flow = flow_id(slice, 64 + position);
        deq_hold_low = 1'b1;
        void'(send(flow, position * 1024 + 1));
        repeat (47) void'(send(flow, 1));
        wait_cycles(40 + index % 3);
        @(posedge clk);
        rst_n <= 1'b0;
        @(posedge clk);
        rst_n <= 1'b1;
        model.reset();
        source.delete();
        deq_hold_low = 1'b0;
        wait_cycles(RESET_ACT_EDGES + 1);
        wait_init();
      end
    endtask

    // Earliest round of a skid buffer after a pop. Right after a reset every
    // skid buffer starts at entry 0. The busy slice's own round G+d+1 fills
    // its path east, and then its west neighbour's descriptors of rounds
    // G+d+2, G+d+2, G+d+2 and G+d fill entries 0 to 3 of its skid buffer. The
    // stage must take the west path until the round G+d descriptor has left,
    // so no more of its own round than the path east of it holds issue first.
    task skid_after_reset(input int slice, input int unsigned near);
      int pin;
      int unsigned path_limit;
      @(posedge clk);
      rst_n <= 1'b0;
      @(posedge clk);
      rst_n <= 1'b1;
      model.reset();
      source.delete();
      deq_hold_low = 1'b0;
      wait_cycles(RESET_ACT_EDGES + 1);
      wait_init();

      pin = slice < ROW_SLICES ? ROW_SLICES : 0;
      path_limit = HOP_HOLD * (ROW_SLICES - slice % ROW_SLICES) + FINAL_HOLD;
      for (int tag = 7; tag <= 8; tag++) begin
        tag_sent[tag] = 0;
        tag_issued[tag] = 0;
      end
      deq_hold_low = 1'b1;

      // Round G in the other row, then the own round G+d+1
      for (int index = 0; index < 24; index++) void'(send_in_round(flow_id(pin, 150 + index), 64, 0));
      send_idle(4);
      current_tag = 8;
      for (int index = 0; index < 30; index++)
        void'(send_in_round(flow_id(slice, 210), index == 0 ? (near + 1) * 1024 : 1, near + 1));
      current_tag = 0;
      wait_source_empty();
      wait_cycles(40);

      // Three later and one earlier round from the west neighbour
      for (int index = 0; index < 3; index++)
        void'(send_in_round(flow_id(slice - 1, 220), index == 0 ? (near + 2) * 1024 : 1, near + 2));
      current_tag = 7;
      void'(send_in_round(flow_id(slice - 1, 230), near * 1024 + 64, near));
      current_tag = 0;
      wait_source_empty();
      wait_cycles(40);
      expect_register(ADDR_ROUND, 0, "ROUND while round 0 still held descriptors");
      deq_hold_low = 1'b0;
      wait_empty();
      note($sformatf("skid buffer of slice %0d: %0d of its round %0d ahead of round %0d from the west, limit %0d",
                     slice, tag_counts_at_last_issue[7][8], near + 1, near, path_limit));
      if (tag_counts_at_last_issue[7][8] > path_limit)
        fail($sformatf("slice %0d issued %0d descriptors of round %0d ahead of round %0d from slice %0d in its skid buffer, while its path east holds %0d",
                       slice, tag_counts_at_last_issue[7][8], near + 1, near, slice - 1, path_limit));
    endtask

    // Reset while both ports transfer. Eight descriptors are taken with
    // deq_ready low, so that deq_valid and enq_ready are 1, and a register
    // access is presented lead cycles before rst_n falls. From the fall on a
    // descriptor is offered in every cycle and deq_ready is high. The access
    // is held through the reset and served after it.
    task reset_at_transfers(input int unsigned lead, input bit write, input int unsigned low_cycles);
      logic [31:0] value;
      longint unsigned start;
      generator = GEN_NONE;
      deq_ready_percent = 100;
      settle();
      deq_hold_low = 1'b1;
      for (int index = 0; index < 8; index++) void'(send(flow_id(index % NUM_SLICES, 170 + index), random_range(64, 1518)));
      wait_source_empty();
      start = cycle;
      while (deq_valid !== 1'b1) begin
        @(posedge clk);
        if (cycle - start > HANG_LIMIT) begin
          fail("descriptors taken with deq_ready low never reached the east port");
          end_run();
        end
      end
      wait_cycles(4);
      fork
        register_access(write, write ? 12'h009 : ADDR_ROUND, 32'h5A5A_5A5A, value, 0, 1'b1);
        begin
          repeat (lead) @(posedge clk);
          rst_n <= 1'b0;
          deq_hold_low = 1'b0;
          for (int index = 0; index < 24; index++)
            void'(send(flow_id(index % NUM_SLICES, 180 + index % 8), random_range(64, 1518)));
          repeat (low_cycles) @(posedge clk);
          rst_n <= 1'b1;
          model.reset();
          wait_cycles(RESET_ACT_EDGES + 1);
          source.delete();
        end
      join
      if (!write && last_ack_edge > release_edge && value != 0)
        fail($sformatf("ROUND read held through a reset returned %0d", value));
      wait_init();
    endtask

    task test_reset();
      logic [31:0] value;
      logic [31:0] word;
      int unsigned count;

      // Reset alone in mid-traffic
      for (int index = 0; index < 4; index++) begin
        start_mix(index % 2 == 0 ? 100 : 30);
        wait_cycles(random_range(200, 600));
        reset_with_access(random_range(1, 8), 1'b0, flow_id(index, 7), 16'h0100);
        expect_register(ADDR_ACCEPTED, accepted_count, "ACCEPTED after a reset");
        expect_register(ADDR_ISSUED, issued_count, "ISSUED after a reset");
        expect_register(ADDR_DROPPED, dropped_count, "DROPPED after a reset");
        expect_register(ADDR_QUANTUM, QUANTUM_RESET, "QUANTUM after a reset");
      end

      // Reset with a full block and a stalled east port
      start_mix(100);
      deq_hold_low = 1'b1;
      wait_cycles(400);
      reset_with_access(3, 1'b1, flow_id(2, 200), 16'h0300);
      read_register(ADDR_ROUND, value);
      if (value != 0) fail($sformatf("ROUND is %0d after a reset and one current-round descriptor", value));

      // Reset while a quantum change waits for the east port
      start_mix(100);
      wait_cycles(300);
      deq_hold_low = 1'b1;
      wait_cycles(100);
      generator = GEN_NONE;
      fork
        begin
          logic [31:0] ignored;
          quantum_write_active = 1'b1;
          register_access(1'b1, ADDR_QUANTUM, 20, ignored, 0);
          quantum_write_active = 1'b0;
          if (!last_access_aborted) fail("QUANTUM write acknowledged while the east port was stalled");
        end
        begin
          wait_cycles(200);
          reset_with_access(5, 1'b1, flow_id(NUM_SLICES - 2, 9), 16'h0055);
        end
      join
      expect_register(ADDR_QUANTUM, QUANTUM_RESET, "QUANTUM after a reset during a quantum change");
      expect_register(ADDR_ROUND, 0, "ROUND after a reset during a quantum change");

      // Flow words return to their reset value
      read_flow(flow_id(2, 200), word, count);
      if (word !== 32'h0000_0100 || count != 0)
        fail($sformatf("flow %0d reads %h count %0d after reset, expected weight 1.0 and count 0", flow_id(2, 200), word, count));

      // Short resets against placements in every FIFO
      generator = GEN_NONE;
      deq_hold_low = 1'b0;
      deq_ready_percent = 100;
      settle();
      reset_sweep();

      // Resets at transfers on every port
      for (int index = 0; index < 8; index++) reset_at_transfers(index % 5, index % 2 == 1, index % 3 + 2);

      // Skid buffer order from a known start, rounds 2 and 3 above G
      for (int slice = 0; slice < NUM_SLICES; slice++)
        if (slice % ROW_SLICES != 0)
          for (int near = 0; near < 2; near++) skid_after_reset(slice, near);

      // Traffic after the last reset
      start_mix(70);
      wait_cycles(1000);
    endtask

    //------------------------------------------------------------------
    // Scrub of idle flows

    // QUANTUM write of the current Q into an empty block. G has moved 17
    // rounds by the acknowledge.
    task step_round(output longint unsigned ack_edge);
      logic [31:0] ignored;
      quantum_write_active = 1'b1;
      register_access(1'b1, ADDR_QUANTUM, model.quantum, ignored, 0);
      quantum_write_active = 1'b0;
      quantum_tail_edge = cycle + 4;
      ack_edge = last_ack_edge;
      model.change_quantum(model.quantum);
    endtask

    // Polls one idle flow of every slice until it reads as reset. A read
    // requested SCRUB_LIMIT cycles or more after the advance must see it.
    task await_scrub(input logic [11:0] flows [NUM_SLICES], input longint unsigned advance_edge, input string what,
                     output longint unsigned waited [NUM_SLICES]);
      logic [31:0] word;
      logic [31:0] value;
      logic [11:0] flow;
      bit done [NUM_SLICES];
      int left;
      longint unsigned request_edge;
      string line;

      foreach (done[slice]) done[slice] = 1'b0;
      left = NUM_SLICES;
      while (left > 0) begin
        for (int slice = 0; slice < NUM_SLICES; slice++) begin
          if (done[slice]) continue;
          flow = flows[slice];
          request_edge = cycle;
          read_register(ADDR_FLOW_BASE + 12'(flow[10:0]), word);
          waited[slice] = request_edge - advance_edge;
          if (word === {model.round, model.weight[flow]}) begin
            read_register(ADDR_FLOW_COUNT, value);
            if (value != model.base())
              fail($sformatf("%s: flow %0d reads last round %0d but count %0d, expected the round base %0d",
                             what, flow, word[31:16], value, model.base()));
            model.scrub(flow);
            done[slice] = 1'b1;
            left--;
          end else if (word !== model.flow_read_data(flow)) begin
            fail($sformatf("%s: idle flow %0d reads %h, expected %h or the reset word %h", what, flow, word,
                           model.flow_read_data(flow), {model.round, model.weight[flow]}));
            done[slice] = 1'b1;
            left--;
          end else if (waited[slice] >= SCRUB_LIMIT) begin
            fail($sformatf("%s: flow %0d still reads last round %0d in a read requested %0d cycles after G moved to %0d, limit %0d",
                           what, flow, word[31:16], waited[slice], model.round, SCRUB_LIMIT));
            done[slice] = 1'b1;
            left--;
          end
        end
      end
      line = "";
      foreach (waited[slice]) line = {line, $sformatf(" %0d", waited[slice])};
      note($sformatf("%s: idle flows of slices 0 to %0d read as reset after%s cycles", what, NUM_SLICES - 1, line));
    endtask

    // Idle flows read as reset within the limit. The second step of G comes
    // right after the visits, so the next visit is nearly a whole sweep away.
    task scrub_limit();
      logic [11:0] flows [NUM_SLICES];
      longint unsigned advance_edge;
      longint unsigned waited [NUM_SLICES];

      sync_round();
      foreach (flows[slice]) begin
        flows[slice] = flow_id(slice, 77);
        void'(send(flows[slice], 200));
        void'(model.file_descriptor(flows[slice], 200));
      end
      settle();
      foreach (flows[slice]) check_flow(flows[slice], "flow with one descriptor");

      step_round(advance_edge);
      await_scrub(flows, advance_edge, "first step", waited);

      step_round(advance_edge);
      await_scrub(flows, advance_edge, "step behind the scrub", waited);
    endtask

    // The slices leave reset on the same edge, and each visits one flow
    // every SCRUB_VISIT_CYCLES in a free slot, so in an idle block all of
    // them visit a local flow in the same cycle. Each slice is compared with
    // slice 0 on one local flow that a step of G has left idle, read in the
    // two slices in turn until both read as reset. The last read that found
    // the flow as before and the first that found it reset bracket the visit
    // in each slice, and the two brackets must overlap. A read takes the
    // slot that a visit may want, which can delay that visit by a cycle.
    task scrub_in_step();
      localparam int STEP_SLACK = 4;
      logic [11:0] pair [2];
      logic [31:0] word;
      longint unsigned advance_edge;
      longint unsigned request_edge;
      longint unsigned before_edge [2];
      longint unsigned after_edge [2];
      bit done [2];
      int unsigned local_flow;
      for (int slice = 1; slice < NUM_SLICES; slice++) begin
        local_flow = (slice * 37 + 11) % 256;
        pair[0] = flow_id(0, local_flow);
        pair[1] = flow_id(slice, local_flow);
        step_round(advance_edge);
        foreach (pair[side]) begin
          before_edge[side] = advance_edge;
          after_edge[side] = advance_edge;
          done[side] = 1'b0;
        end
        while (!(done[0] && done[1])) begin
          foreach (pair[side]) begin
            if (done[side]) continue;
            request_edge = cycle;
            read_register(ADDR_FLOW_BASE + 12'(pair[side][10:0]), word);
            if (word[15:0] !== model.weight[pair[side]]) begin
              fail($sformatf("scrub in step: flow %0d reads weight %h, expected %h", pair[side], word[15:0],
                             model.weight[pair[side]]));
              done[side] = 1'b1;
            end else if (word[31:16] == model.round) begin
              after_edge[side] = request_edge;
              model.scrub(pair[side]);
              done[side] = 1'b1;
            end else if (request_edge - advance_edge >= SCRUB_LIMIT) begin
              fail($sformatf("scrub in step: flow %0d still reads last round %0d %0d cycles after G moved to %0d",
                             pair[side], word[31:16], request_edge - advance_edge, model.round));
              done[side] = 1'b1;
            end else begin
              before_edge[side] = request_edge;
            end
          end
        end
        if (before_edge[0] >= after_edge[1] + STEP_SLACK || before_edge[1] >= after_edge[0] + STEP_SLACK)
          fail($sformatf("scrub in step: local flow %0d read as before at edge %0d and reset at %0d in slice 0, as before at %0d and reset at %0d in slice %0d",
                         local_flow, before_edge[0], after_edge[0], before_edge[1], after_edge[1], slice));
      end
    endtask

    // Forced scrub visits as the pins show them, in a slice that takes a
    // descriptor in every cycle. A late sweep visits a flow at least every
    // SCRUB_VISIT_CYCLES. A visit that takes a slot holds the intake, and the
    // hold leaves free slots that can take the next visit due but not the
    // one after, so a late sweep holds the intake at least every two visit
    // periods until it ends. A visit can wait a cycle for the holding
    // register to empty, so two cycles are added. The next sweep takes slots
    // only once G is 4,096 rounds past its start. A hold that a FLOW[f] read
    // explains is left out, and may hide one visit. The pins show no visit
    // in a free slot, and not which flow a visit took.
    task check_scrub_holds(input longint unsigned access_from [$], input longint unsigned access_to [$]);
      localparam int ROUND_SLACK = 64;
      localparam int HOLD_GAP_LIMIT = 2 * SCRUB_VISIT_CYCLES + 2;
      longint unsigned previous_edge;
      int unsigned previous_round;
      longint unsigned gap;
      bit started;
      bit explained;
      bit hidden;
      int stretch_holds;
      int stretches;
      int forced;
      started = 1'b0;
      hidden = 1'b0;
      stretch_holds = 0;
      stretches = 0;
      forced = 0;
      foreach (hold_edges[index]) begin
        explained = 1'b0;
        foreach (access_from[access])
          if (hold_edges[index] >= access_from[access] && hold_edges[index] <= access_to[access] + 8) explained = 1'b1;
        if (explained) begin
          hidden = 1'b1;
          continue;
        end
        forced++;
        if (started) begin
          gap = hold_edges[index] - previous_edge;
          if (gap <= HOLD_GAP_LIMIT || (hidden && gap <= 2 * HOLD_GAP_LIMIT)) begin
            stretch_holds++;
          end else if (hold_rounds[index] - previous_round + ROUND_SLACK >= SCRUB_FORCE_ROUNDS) begin
            if (stretch_holds > 1) stretches++;
            stretch_holds = 1;
          end else begin
            fail($sformatf("scrub under load: intake holds at edges %0d and %0d with no visit by force between, %0d cycles apart and only %0d rounds on, limit %0d cycles",
                           previous_edge, hold_edges[index], gap, hold_rounds[index] - previous_round, HOLD_GAP_LIMIT));
            stretch_holds = 1;
          end
        end else begin
          stretch_holds = 1;
        end
        started = 1'b1;
        hidden = 1'b0;
        previous_edge = hold_edges[index];
        previous_round = hold_rounds[index];
      end
      if (stretch_holds > 1) stretches++;
      note($sformatf("scrub under load: %0d intake holds, %0d of them without a FLOW[f] read, in %0d runs of visits by force",
                     hold_edges.size(), forced, stretches));
      if (stretches == 0) fail("scrub under load: no late sweep was seen taking slots by force");
    endtask

    // An idle flow of a slice that takes a descriptor in every cycle. The flow
    // is left idle right after a scrub visit, so the sweep in progress has
    // passed it and only the next sweep resets it. By the interface, the sweep
    // in progress began before the visit and takes its slots by force once G
    // is 4,096 rounds past its start, so it ends 4,096 cycles after G is 4,096
    // rounds past the visit. The next sweep begins then, and a read starting
    // 4,096 + 32 cycles after G is 4,096 rounds past that must see the flow
    // reset. FLOW[f] is read every 512 cycles, which gives the scrub a free
    // slot now and then but far fewer than it needs to reach the flow.
    task scrub_under_load();
      localparam int POLL_CYCLES = 512;
      localparam int LOAD_LIMIT = 60000;
      logic [11:0] flow;
      logic [11:0] busy;
      logic [31:0] word;
      logic [31:0] value;
      logic [15:0] visit_round;
      int unsigned visit_full;
      int unsigned next_start_full;
      int phase;
      longint unsigned start_edge;
      longint unsigned sweep_end_edge;
      longint unsigned deadline_edge;
      longint unsigned poll_edge;
      longint unsigned request_edge;
      longint unsigned stale_edge;
      longint unsigned low_before;
      longint unsigned ignored;
      longint unsigned access_from [$];
      longint unsigned access_to [$];

      flow = flow_id(2, 200);
      busy = flow_id(2, 9);
      set_quantum(6);
      set_weight(busy, 16'h0100);
      void'(send(flow, 64));
      void'(model.file_descriptor(flow, 64));
      settle();
      check_flow(flow, "flow before the scrub under load");

      // A scrub visit resets the flow in an idle block
      sync_round();
      step_round(ignored);
      start_edge = cycle;
      do begin
        read_register(ADDR_FLOW_BASE + 12'(flow[10:0]), word);
        if (cycle - start_edge > SCRUB_LIMIT + 100) begin
          fail($sformatf("idle flow %0d not reset %0d cycles after G moved in an idle block", flow, cycle - start_edge));
          return;
        end
      end while (word[31:16] != model.round);
      model.scrub(flow);
      visit_round = model.round;
      visit_full = model.round_full;

      // One descriptor a cycle into the slice, each half a round long at Q=6,
      // so that G moves half a round a cycle and 4,096 rounds take longer
      // than a forced sweep
      low_before = enq_low_cycles;
      stream_flow = busy;
      stream_length = 32;
      stream_remaining = 1000000;
      generator = GEN_STREAM;
      round_poll_interval = 16;
      start_polling();
      start_edge = cycle;
      stale_edge = cycle;
      phase = 0;
      poll_edge = cycle + POLL_CYCLES;
      hold_edges.delete();
      hold_rounds.delete();
      hold_watch = 1'b1;
      forever begin
        @(posedge clk);
        if (cycle - start_edge > LOAD_LIMIT) begin
          fail($sformatf("flow %0d of a busy slice still reads last round %0d after %0d cycles of load, with G %0d rounds past its visit",
                         flow, visit_round, LOAD_LIMIT, model.round_full - visit_full));
          break;
        end
        if (phase == 0 && model.round_full >= visit_full + SCRUB_FORCE_ROUNDS) begin
          sweep_end_edge = cycle + SCRUB_SWEEP_CYCLES;
          phase = 1;
        end
        if (phase == 1 && cycle >= sweep_end_edge) begin
          next_start_full = model.round_full;
          phase = 2;
        end
        if (phase == 2 && model.round_full >= next_start_full + SCRUB_FORCE_ROUNDS) begin
          deadline_edge = cycle + SCRUB_SWEEP_CYCLES + SCRUB_READ_CYCLES;
          phase = 3;
        end
        if (cycle >= poll_edge || (phase == 3 && cycle >= deadline_edge)) begin
          request_edge = cycle;
          read_register(ADDR_FLOW_BASE + 12'(flow[10:0]), word);
          access_from.push_back(request_edge);
          access_to.push_back(last_ack_edge);
          poll_edge = cycle + POLL_CYCLES;
          if (word[31:16] != visit_round) break;
          stale_edge = request_edge;
          if (phase == 3 && request_edge >= deadline_edge) begin
            fail($sformatf("flow %0d of a busy slice still reads last round %0d at edge %0d, limit edge %0d (4,128 cycles after G passed %0d, 4,096 rounds beyond G at edge %0d, by which the next sweep had begun)",
                           flow, visit_round, request_edge, deadline_edge, 16'(next_start_full + SCRUB_FORCE_ROUNDS), sweep_end_edge));
            break;
          end
        end
      end
      generator = GEN_NONE;
      stream_remaining = 0;
      round_polling = 1'b0;
      hold_watch = 1'b0;
      check_scrub_holds(access_from, access_to);

      // Reset as of the visit
      if (word[31:16] != visit_round) begin
        read_register(ADDR_FLOW_COUNT, value);
        if (16'(word[31:16] - visit_round) <= 16'(IDLE_ROUNDS) || value != model.base_of(word[31:16]))
          fail($sformatf("flow %0d of a busy slice reads last round %0d and count %0d, from last round %0d",
                         flow, word[31:16], value, visit_round));
        model.last_round[flow] = word[31:16];
        model.count[flow] = value;
        note($sformatf("scrub under load: flow %0d read as reset at edge %0d, %0d cycles after the load began and %0d rounds after its visit, and as before at edge %0d; the bound %s",
                       flow, request_edge, request_edge - start_edge, 16'(word[31:16] - visit_round), stale_edge,
                       phase == 3 ? $sformatf("was edge %0d", deadline_edge) : $sformatf("had not yet been reached (step %0d of 3)", phase)));
      end
      note($sformatf("scrub under load: intake low %0d cycles", enq_low_cycles - low_before));
      settle();
      sync_round();
    endtask

    //------------------------------------------------------------------
    // A flow back after more than 65,536 rounds idle

    task test_idle();
      logic [11:0] flow;
      logic [11:0] heavy;
      logic [31:0] value;
      logic [31:0] word;
      int unsigned count;
      logic [15:0] flow_last;
      longint unsigned moved;
      logic [15:0] previous;
      logic [15:0] start_round;
      longint unsigned elapsed;
      longint unsigned latency;

      scrub_limit();
      scrub_in_step();
      scrub_under_load();

      // With Q=15 a round is 2^15 bytes, so 65,536 rounds move B by 2^31 and a
      // count left from before reads as ahead of B once the last round aliases
      deq_hold_low = 1'b0;
      set_quantum(15);

      // Move G off zero, then give the flow one descriptor
      heavy = flow_id(0, 9);
      set_weight(heavy, 16'hFFFF);
      for (int index = 0; index < 8; index++) void'(send(heavy, 16383));
      settle();
      flow = flow_id(NUM_SLICES - 1, 200);
      void'(send(flow, 640));
      settle();
      read_flow(flow, word, count);
      flow_last = word[31:16];
      note($sformatf("flow %0d left at round %0d with count %0d", flow, flow_last, count));

      // Heavy streams in both rows
      start_polling();
      start_round = round_estimate;
      mix_flows.delete();
      mix_flows.push_back(heavy);
      mix_flows.push_back(flow_id(4, 9));
      set_weight(flow_id(4, 9), 16'hFFFF);
      mix_length_min = 16383;
      mix_length_max = 16383;
      generator = GEN_MIX;
      while (round_moved < 65536 - 1000) begin
        wait_cycles(64);
        if (cycle > run_limit - 20000) begin
          fail($sformatf("G moved only %0d rounds", round_moved));
          break;
        end
      end
      generator = GEN_NONE;
      round_polling = 1'b0;
      settle();
      read_register(ADDR_ROUND, value);
      moved = round_moved + 16'(value[15:0] - round_estimate);
      previous = value[15:0];

      // Steps of exactly 17 rounds into the window where the last round aliases,
      // nudged by one beyond-ring descriptor when they would land on 65,536 exactly
      elapsed = moved + 16'(start_round - flow_last);
      while (!(elapsed > 65536 && elapsed <= 65552)) begin
        if (elapsed > 65552) begin
          fail($sformatf("G overshot: %0d rounds since the flow's last descriptor", elapsed));
          break;
        end
        if ((65536 - elapsed) % 17 == 0) begin
          void'(send(heavy, 16383));
          settle();
          read_register(ADDR_ROUND, value);
          if (value[15:0] == previous) begin
            fail($sformatf("G stayed at %0d for a beyond-ring descriptor", previous));
            break;
          end
          elapsed += 16'(value[15:0] - previous);
          previous = value[15:0];
          model.set_round(value[15:0]);
        end else begin
          set_quantum(15);
          elapsed += 17;
          previous = model.round;
        end
      end
      note($sformatf("G at %0d, %0d rounds after the flow's last descriptor, %0d modulo 2^16",
                     previous, elapsed, 16'(previous - flow_last)));

      // The flow returns
      void'(send(flow, 32));
      wait_empty();
      latency = last_latency;
      settle();
      read_flow(flow, word, count);
      sync_round();
      if (latency > LATENCY_LIMIT)
        fail($sformatf("flow back after %0d rounds idle issued %0d edges after it was taken", elapsed, latency));
      if (word[31:16] != model.round || count != model.base() + 32)
        fail($sformatf("flow back after %0d rounds idle: last round %0d count %0d, expected %0d and %0d",
                       elapsed, word[31:16], count, model.round, model.base() + 32));
    endtask

    //------------------------------------------------------------------
    // Register map, drops, quantum change in traffic, access to a busy slice

    task test_registers();
      logic [31:0] value;
      logic [31:0] word;
      int unsigned count;
      logic [11:0] flow;
      int flows [10] = '{0, 127, 128, 255, 256, 511, 1024, 1151, 1280, NUM_SLICES * 256 - 1};
      int unsigned quanta [5] = '{3, 31, 12, 0, 10};
      logic [11:0] unused [5] = '{12'h009, 12'h00F, 12'h0FF, 12'h400, 12'h7FF};
      int unsigned previous;

      // Reset values
      expect_register(ADDR_ID, ID_FIXED | NUM_SLICES, "ID");
      expect_register(ADDR_QUANTUM, QUANTUM_RESET, "QUANTUM reset value");
      expect_register(ADDR_ROUND, 0, "ROUND reset value");
      expect_register(ADDR_STATUS, 32'h7, "STATUS after initialization");
      expect_register(ADDR_ACCEPTED, 0, "ACCEPTED reset value");
      expect_register(ADDR_ISSUED, 0, "ISSUED reset value");
      expect_register(ADDR_DROPPED, 0, "DROPPED reset value");
      expect_register(ADDR_INTAKE_STALLS, 0, "INTAKE_STALLS reset value");
      expect_register(ADDR_FLOW_COUNT, 0, "FLOW_COUNT reset value");

      // Unused addresses and read-only registers
      foreach (unused[index]) begin
        write_register(unused[index], 32'hFFFF_FFFF);
        expect_register(unused[index], 0, "unused address");
      end
      for (int address = 0; address <= 8; address++) begin
        if (address == 1) continue;
        write_register(12'(address), 32'h1234_5678);
      end
      expect_register(ADDR_ID, ID_FIXED | NUM_SLICES, "ID after a write");
      expect_register(ADDR_ROUND, 0, "ROUND after a write");
      expect_register(ADDR_ACCEPTED, 0, "ACCEPTED after a write");
      expect_register(ADDR_FLOW_COUNT, 0, "FLOW_COUNT after a write");

      // Back-to-back accesses with reg_req held high
      begin
        logic [11:0] addresses [4] = '{ADDR_ID, ADDR_QUANTUM, ADDR_STATUS, ADDR_ID};
        logic [31:0] expected [4] = '{ID_FIXED | NUM_SLICES, QUANTUM_RESET, 32'h7, ID_FIXED | NUM_SLICES};
        wait_register_port();
        register_lock = 1'b1;
        @(negedge clk);
        foreach (addresses[index]) begin
          longint unsigned start;
          reg_req = 1'b1;
          reg_write = 1'b0;
          reg_addr = addresses[index];
          start = cycle;
          do @(posedge clk); while (reg_ack !== 1'b1 && cycle - start < 20);
          if (reg_ack !== 1'b1) fail("no reg_ack in a back-to-back sequence");
          else if (reg_rdata !== expected[index])
            fail($sformatf("back-to-back read %0d of %h returned %h, expected %h", index, addresses[index], reg_rdata, expected[index]));
          @(negedge clk);
        end
        reg_req = 1'b0;
        wait_cycles(10);
        register_lock = 1'b0;
      end

      // Block empty while the last descriptor issues and the next is taken
      status_at_take();

      // Flow words after reset, and weight writes
      foreach (flows[index]) begin
        flow = 12'(flows[index]);
        read_flow(flow, word, count);
        if (word !== 32'h0000_0100 || count != 0)
          fail($sformatf("flow %0d reads %h count %0d after reset", flow, word, count));
        write_register(ADDR_FLOW_BASE + 12'(flow), 32'hABCD_0000 | (index * 16'h0111 + 1));
        read_register(ADDR_FLOW_COUNT, value);
        if (value != 0) fail($sformatf("FLOW_COUNT is %0d after a write to an unused flow", value));
        read_flow(flow, word, count);
        if (word !== (index * 16'h0111 + 1))
          fail($sformatf("flow %0d reads %h after a write of %h", flow, word, index * 16'h0111 + 1));
        void'(model.write_weight(flow, 16'(index * 16'h0111 + 1)));
      end

      // Flows without a slice. A read returns 0, a write is ignored, and
      // either sets FLOW_COUNT to 0. A flow of a present slice with the same
      // local number keeps a count, so that FLOW_COUNT is nonzero before each
      // access and a write that reached it would show.
      for (int slice = NUM_SLICES; slice < 8; slice++) begin
        int unsigned locals [3] = '{3, 141, 250};
        logic [11:0] twin;
        foreach (locals[index]) begin
          flow = flow_id(slice, locals[index]);
          twin = flow_id(slice - NUM_SLICES, locals[index]);
          void'(send(twin, 300 + index));
          void'(model.file_descriptor(twin, 300 + index));
          settle();
          check_flow(twin, "flow beside one without a slice");
          expect_register(ADDR_FLOW_BASE + 12'(flow[10:0]), 32'd0, "flow without a slice");
          expect_register(ADDR_FLOW_COUNT, 32'd0, "FLOW_COUNT after a read of a flow without a slice");
          check_flow(twin, "flow beside one without a slice");
          write_register(ADDR_FLOW_BASE + 12'(flow[10:0]), 32'h5A5A_0040 + index);
          expect_register(ADDR_FLOW_COUNT, 32'd0, "FLOW_COUNT after a write to a flow without a slice");
          expect_register(ADDR_FLOW_BASE + 12'(flow[10:0]), 32'd0, "flow without a slice after a write");
          check_flow(twin, "flow beside one written without a slice");
        end
      end

      // Quantum limits, each change moving G by 17
      foreach (quanta[index]) set_quantum(quanta[index]);

      // Drops beside normal traffic, and a dropped descriptor charges nothing
      flow = flow_id(3, 33);
      set_weight(flow, 16'h0100);
      settle();
      sync_round();
      for (int index = 0; index < 20; index++) begin
        void'(send(flow, 0));
        void'(send({1'b1, flow[10:0]}, 100));
        void'(send({1'b1, 11'(random_word())}, random_range(0, 16383)));
        for (int slice = NUM_SLICES; slice < 8; slice++) begin
          void'(send(flow_id(slice, flow[7:0]), 100));
          void'(send(flow_id(slice, random_word()), random_range(1, 16383)));
        end
      end
      void'(send(flow, 200));
      void'(model.file_descriptor(flow, 200));
      settle();
      check_flow(flow, "after zero-length and out-of-range descriptors");
      start_mix(60);
      mix_drop_percent = 20;
      wait_cycles(1500);
      generator = GEN_NONE;
      mix_drop_percent = 0;
      settle();
      expect_register(ADDR_DROPPED, dropped_count, "DROPPED after mixed traffic");

      // DROPPED and ACCEPTED past 2^15, from descriptors of flows with no slice
      for (int index = 0; index < 33000; index++) void'(send({1'b1, 11'(index)}, 100));
      settle();
      expect_register(ADDR_DROPPED, dropped_count, "DROPPED past 2^15");
      expect_register(ADDR_ACCEPTED, accepted_count, "ACCEPTED past 2^15");

      // QUANTUM write in traffic keeps order and waits for the drain
      for (int index = 0; index < 3; index++) begin
        logic [31:0] ignored;
        start_mix(index == 2 ? 100 : 60);
        mix_burst_percent = 30;
        mix_burst_max = 6;
        wait_cycles(400);
        fork
          begin
            quantum_write_active = 1'b1;
            register_access(1'b1, ADDR_QUANTUM, 8 + index * 4, ignored, 0);
            quantum_write_active = 1'b0;
            quantum_tail_edge = cycle + 4;
          end
          begin
            if (index == 1) begin
              deq_hold_low = 1'b1;
              wait_cycles(300);
              if (!quantum_write_active) fail("QUANTUM write acknowledged while the east port was stalled");
              deq_hold_low = 1'b0;
            end
          end
        join
        expect_register(ADDR_QUANTUM, 8 + index * 4, "QUANTUM after a write in traffic");
        wait_cycles(300);
        generator = GEN_NONE;
        mix_burst_percent = 0;
        settle();
      end

      // Flow accesses to a slice that takes a descriptor every cycle
      mix_flows.delete();
      for (int index = 0; index < 16; index++) mix_flows.push_back(flow_id(3, index * 16 + 1));
      mix_length_min = 64;
      mix_length_max = 300;
      mix_drop_percent = 0;
      mix_idle_percent = 0;
      deq_ready_percent = 100;
      generator = GEN_MIX;
      wait_cycles(200);
      flow_access_latency_max = 0;
      enq_low_run_max = 0;
      for (int index = 0; index < 24; index++) begin
        logic [15:0] weight;
        flow = (index % 3 == 2) ? flow_id(random_range(0, NUM_SLICES - 1), 99) : mix_flows[random_range(0, 15)];
        weight = 16'(random_range(16'h0040, 16'h0300));
        if (index % 2 == 0) write_weight(flow, weight, previous);
        else read_flow(flow, word, count);
        if (index % 2 == 0) model.weight[flow] = weight;
      end
      generator = GEN_NONE;
      settle();
      note($sformatf("flow accesses to a busy slice: worst acknowledge %0d cycles, longest intake hold %0d",
                     flow_access_latency_max, enq_low_run_max));
      if (enq_low_run_max > 40)
        fail($sformatf("the intake was held %0d cycles in a row by register accesses", enq_low_run_max));
      foreach (mix_flows[index]) begin
        read_flow(mix_flows[index], word, count);
        if (word[15:0] !== model.weight[mix_flows[index]])
          fail($sformatf("flow %0d reads weight %h, last written %h", mix_flows[index], word[15:0], model.weight[mix_flows[index]]));
      end
    endtask

    // A descriptor waits at the east port with deq_ready low. In cycle T
    // deq_ready rises, so that it issues at edge T+1, a second descriptor is
    // taken at the same edge and a read of STATUS is presented. The block
    // still holds the second one, so the read returns 0x3.
    task status_at_take();
      logic [31:0] value;
      logic [63:0] first;
      logic [63:0] second;
      longint unsigned start;
      longint unsigned request_edge;
      settle();
      deq_hold_low = 1'b1;
      first = send(flow_id(1, 90), 200);
      wait_source_empty();
      start = cycle;
      while (deq_valid !== 1'b1) begin
        @(posedge clk);
        if (cycle - start > HANG_LIMIT) begin
          fail("a descriptor taken with deq_ready low never reached the east port");
          end_run();
        end
      end
      wait_cycles(4);

      // Cycle T
      deq_hold_low = 1'b0;
      second = send(flow_id(NUM_SLICES - 1, 91), 300);
      register_access(1'b0, ADDR_STATUS, 32'd0, value, GLOBAL_ACK_LIMIT, 1'b0, 1'b1);
      request_edge = last_ack_edge - last_access_latency;
      if (last_issue_edge[first[63:52]] != request_edge || accept_edge_of[longint'(second[33:0])] != request_edge)
        fail($sformatf("STATUS read presented before edge %0d, but the first descriptor issued at edge %0d and the second was taken at edge %0d",
                       request_edge, last_issue_edge[first[63:52]], accept_edge_of[longint'(second[33:0])]));
      if (value !== 32'h3)
        fail($sformatf("STATUS read in the cycle in which the last descriptor held issued and another was taken returned %h, expected 3",
                       value));
      settle();
    endtask

    //------------------------------------------------------------------
    // Fairness under backlog, and a current round behind a later one

    task resync_fair_flow(input int index);
      logic [31:0] word;
      int unsigned count;
      fair_paused[index] = 1'b1;
      wait_cycles(BEFORE_REQUEST_CYCLES + 8);
      read_flow(fair_flow[index], word, count);
      if (word[15:0] !== fair_weight[index])
        fail($sformatf("flow %0d reads weight %h, written %h", fair_flow[index], word[15:0], fair_weight[index]));
      if (fair_synced[index] && count != model.count[fair_flow[index]])
        fail($sformatf("backlogged flow %0d reads count %0d, model %0d", fair_flow[index], count, model.count[fair_flow[index]]));
      model.count[fair_flow[index]] = count;
      fair_synced[index] = 1'b1;
      fair_paused[index] = 1'b0;
    endtask

    task merge_priority(input int far_slice, input int spread_slice, input int probe_slice, input int iteration,
                        input int far_count = 30, input int unsigned ready_percent = 100);
      int unsigned spread_total;
      int unsigned ahead;

      // Every skid buffer first holds descriptors of an earlier round
      settle();
      deq_hold_low = 1'b1;
      for (int index = 0; index < 6; index++)
        for (int slice = 0; slice < NUM_SLICES; slice++) void'(send(flow_id(slice, 252 + index % 3), 64));
      wait_source_empty();
      wait_cycles(30);
      deq_hold_low = 1'b0;
      settle();
      for (int tag = 1; tag <= 3; tag++) begin
        tag_sent[tag] = 0;
        tag_issued[tag] = 0;
      end
      deq_hold_low = 1'b1;

      // Later rounds spread over one row
      current_tag = 2;
      for (int round = 1; round <= 14; round++)
        for (int index = 0; index < 10; index++)
          void'(send(flow_id(spread_slice, (round * 10 + index + iteration * 7) % 256), round * 1024 + random_range(1, 900)));
      spread_total = 140;

      // A far round at the front of the probe's row
      current_tag = 1;
      // Far flows keep clear of the current-round flow, which must start from the round base
      for (int index = 0; index < far_count; index++) void'(send(flow_id(far_slice, (index + iteration * 40) % 200), 16383));
      wait_source_empty();
      wait_cycles(60);

      // The current round behind it, and a far round behind that in its own slice
      current_tag = 3;
      void'(send(flow_id(probe_slice, 250 - iteration), 64));
      current_tag = 0;
      void'(send(flow_id(probe_slice, 251), 16383));
      void'(send(flow_id(probe_slice, 255), 16383));
      wait_source_empty();
      wait_cycles(40);
      deq_ready_percent = ready_percent;
      deq_hold_low = 1'b0;
      settle();
      deq_ready_percent = 100;
      ahead = tag_counts_at_first_issue[3][2];
      note($sformatf("current round in slice %0d behind %0d far-round descriptors of slice %0d: %0d of %0d later-round descriptors of slice %0d left first",
                     probe_slice, far_count, far_slice, ahead, spread_total, spread_slice));
      if (ahead * 2 >= spread_total)
        fail($sformatf("a current-round descriptor of slice %0d waited behind %0d of %0d later-round descriptors of slice %0d",
                       probe_slice, ahead, spread_total, spread_slice));
    endtask

    task test_fairness();
      longint unsigned bytes_start [FAIR_FLOWS];
      longint unsigned window_bytes [FAIR_FLOWS];
      longint unsigned total_bytes;
      longint unsigned window_issued;
      real inverse_sum;
      real share;
      real expected;
      int unsigned slices [FAIR_FLOWS] = '{0, 1, 2, 3, 4, 5, NUM_SLICES - 2, NUM_SLICES - 2};
      int unsigned locals [FAIR_FLOWS] = '{11, 140, 22, 250, 33, 180, 44, 200};
      logic [15:0] weights [FAIR_FLOWS] = '{16'h0080, 16'h0100, 16'h0200, 16'h0400, 16'h0100, 16'h0300, 16'h0100, 16'h0200};
      int row_pairs [6][2] = '{'{1, 0}, '{2, 0}, '{2, 1}, '{3, 0}, '{3, 1}, '{3, 2}};
      longint unsigned wait_start;
      localparam int FAIR_WAIT_LIMIT = 20000;
      localparam int ROW_PAIRS = ROW_SLICES * (ROW_SLICES - 1) / 2;

      set_quantum(12);
      for (int index = 0; index < FAIR_FLOWS; index++) begin
        fair_flow[index] = flow_id(slices[index], locals[index]);
        fair_weight[index] = weights[index];
        fair_paused[index] = 1'b0;
        fair_synced[index] = 1'b0;
        set_weight(fair_flow[index], weights[index]);
      end

      // Backlog builds against a throttled east port
      deq_hold_low = 1'b0;
      deq_ready_percent = 50;
      round_poll_interval = 12;
      start_polling();
      generator = GEN_FAIR;
      wait_cycles(800);
      for (int index = 0; index < FAIR_FLOWS; index++) resync_fair_flow(index);

      // Measure once every descriptor from before the resync has left
      wait_start = cycle;
      while (inexact_outstanding > 0) begin
        @(posedge clk);
        if (cycle - wait_start > FAIR_WAIT_LIMIT) begin
          fail($sformatf("%0d descriptors from before the resync still outstanding after %0d cycles", inexact_outstanding,
                         FAIR_WAIT_LIMIT));
          end_run();
        end
      end
      for (int index = 0; index < FAIR_FLOWS; index++) bytes_start[index] = issued_bytes[fair_flow[index]];
      window_issued = issued_total;
      order_window = 1'b1;
      order_started = 1'b0;
      order_inversions = 0;
      wait_start = cycle;
      while (issued_total - window_issued < 1600) begin
        @(posedge clk);
        if (cycle - wait_start > FAIR_WAIT_LIMIT) begin
          fail($sformatf("only %0d descriptors issued in a fairness window of %0d cycles", issued_total - window_issued,
                         FAIR_WAIT_LIMIT));
          end_run();
        end
      end
      order_window = 1'b0;
      note($sformatf("%0d descriptors issued more than one round behind the latest round issued", order_inversions));
      total_bytes = 0;
      inverse_sum = 0.0;
      for (int index = 0; index < FAIR_FLOWS; index++) begin
        window_bytes[index] = issued_bytes[fair_flow[index]] - bytes_start[index];
        total_bytes += window_bytes[index];
        inverse_sum += 256.0 / real'(fair_weight[index]);
      end
      for (int index = 0; index < FAIR_FLOWS; index++) begin
        share = real'(window_bytes[index]) / real'(total_bytes);
        expected = (256.0 / real'(fair_weight[index])) / inverse_sum;
        note($sformatf("flow %0d weight %h: %0d bytes, share %0.4f, expected %0.4f", fair_flow[index], fair_weight[index],
                       window_bytes[index], share, expected));
        if (share < expected * 0.95 || share > expected * 1.05)
          fail($sformatf("flow %0d with weight %h got %0.4f of the bytes, expected %0.4f within 5%%",
                         fair_flow[index], fair_weight[index], share, expected));
      end
      for (int index = 0; index < FAIR_FLOWS; index++) resync_fair_flow(index);
      generator = GEN_NONE;
      round_polling = 1'b0;
      deq_ready_percent = 100;
      settle();

      // Current round behind a far round in one row
      set_quantum(10);
      merge_priority(0, ROW_SLICES, 0, 0);
      merge_priority(0, ROW_SLICES, ROW_SLICES - 1, 1);
      merge_priority(NUM_SLICES - 1, 1, ROW_SLICES, 2);

      // Later rounds in each slice in turn, at two values of G half the 8-bit
      // round tag apart
      for (int phase = 0; phase < 2; phase++) begin
        sync_round();
        while ((model.round + phase * 128) % 256 < 16 || (model.round + phase * 128) % 256 > 100) set_quantum(10);
        for (int slice = 0; slice < NUM_SLICES; slice++)
          merge_priority(slice < ROW_SLICES ? ROW_SLICES : 0, slice, (slice + ROW_SLICES) % NUM_SLICES, 3 + slice);
      end

      // Later rounds in each slice in turn, with far and current rounds
      // further west in the same row, which then pass through its skid
      // buffer. Where the current round enters and the far run's length set
      // where in the buffer it lands. An east port open half the time lets
      // the buffer fill around it, with entries on both sides.
      // Pairs of places are listed so that those of a shorter row come first.
      for (int index = 0; index < 4 * ROW_PAIRS; index++)
        merge_priority(index / (2 * ROW_PAIRS) * ROW_SLICES,
                       index / (2 * ROW_PAIRS) * ROW_SLICES + row_pairs[index % (2 * ROW_PAIRS) / 2][0],
                       index / (2 * ROW_PAIRS) * ROW_SLICES + row_pairs[index % (2 * ROW_PAIRS) / 2][1],
                       12 + index, 30 + index % 2, index % 3 == 0 ? 100 : 50);
    endtask

    //------------------------------------------------------------------
    // Random mix of traffic, weights, quanta and east stalls

    task test_random();
      logic [31:0] word;
      int unsigned count;
      int unsigned previous;
      logic [11:0] written [$];
      logic [15:0] weight;
      mix_flows.delete();
      for (int index = 0; index < 40; index++) mix_flows.push_back(flow_id(random_range(0, NUM_SLICES - 1), random_range(0, 255)));
      mix_length_min = 1;
      mix_length_max = 3000;
      mix_long_percent = 3;
      mix_drop_percent = 4;
      mix_burst_percent = 15;
      mix_burst_max = 6;
      mix_gap_max = 4;
      mix_idle_percent = 5;
      deq_hold_low = 1'b0;
      set_quantum(random_range(6, 12));
      generator = GEN_MIX;
      for (int phase = 0; phase < 24; phase++) begin
        case (random_range(0, 3))
          0: deq_ready_percent = 100;
          1: deq_ready_percent = random_range(20, 90);
          2: begin
            deq_hold_low = 1'b1;
            wait_cycles(random_range(50, 300));
            deq_hold_low = 1'b0;
          end
          default: west_gap_percent = random_range(0, 50);
        endcase
        repeat (random_range(2, 5)) begin
          wait_cycles(random_range(20, 120));
          weight = 16'(random_range(16'h0020, 16'h0800));
          written.push_back(mix_flows[random_range(0, mix_flows.size() - 1)]);
          write_weight(written[$], weight, previous);
          model.weight[written[$]] = weight;
          if (random_chance(50)) read_flow(mix_flows[random_range(0, mix_flows.size() - 1)], word, count);
        end
        if (phase == 6 || phase == 20) begin
          logic [31:0] ignored;
          quantum_write_active = 1'b1;
          register_access(1'b1, ADDR_QUANTUM, random_range(6, 16), ignored, 0);
          quantum_write_active = 1'b0;
          quantum_tail_edge = cycle + 4;
        end

        // Reset in the middle of the run, for even seeds
        if (phase == 14 && seed % 2 == 0) begin
          reset_with_access(random_range(1, 6), random_chance(50), mix_flows[0], 16'h0180);
          written.delete();
          if (model.weight[mix_flows[0]] != 16'h0100) written.push_back(mix_flows[0]);
          generator = GEN_MIX;
        end
      end
      generator = GEN_NONE;
      west_gap_percent = 0;
      settle();
      foreach (written[index]) begin
        read_flow(written[index], word, count);
        if (word[15:0] !== model.weight[written[index]])
          fail($sformatf("flow %0d reads weight %h, last written %h", written[index], word[15:0], model.weight[written[index]]));
      end
    endtask

  endclass

  bench_tests tests = new();

  //------------------------------------------------------------------
  // Run

  initial begin
    fork
      tests.poll_round();
    join_none
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int flow = 0; flow < NUM_FLOWS; flow++) issued_bytes[flow] = 0;
    for (int tag = 0; tag < 16; tag++) begin
      tag_sent[tag] = 0;
      tag_issued[tag] = 0;
    end
    case (test_name)
      "workload": run_limit = 40000;
      "idle": run_limit = 400000;
      "ring": run_limit = 200000;
      default: run_limit = 120000;
    endcase
    note($sformatf("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns));

    tests.apply_reset(8);
    tests.wait_init();
    deq_hold_low = 1'b0;
    case (test_name)
      "workload": tests.test_workload();
      "latency": tests.test_latency();
      "same_flow": tests.test_same_flow();
      "advance": tests.test_advance();
      "ring": tests.test_ring();
      "sparse": tests.test_sparse();
      "reset": tests.test_reset();
      "idle": tests.test_idle();
      "registers": tests.test_registers();
      "fairness": tests.test_fairness();
      "random": tests.test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tests.finish_test();
  end

endmodule
