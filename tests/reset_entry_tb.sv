// No transfer at a port while the logic behind it is in reset, around rst_n falling
`timescale 1ns / 1ps

// The eight-slice top unless the run names another: its module, the
// instance that holds the port logic and the number of slices
`ifndef RESET_ENTRY_TOP
`define RESET_ENTRY_TOP phuket_afq
`endif
`ifndef RESET_ENTRY_BLOCK
`define RESET_ENTRY_BLOCK dut
`endif
`ifndef RESET_ENTRY_SLICES
`define RESET_ENTRY_SLICES 8
`endif

module reset_entry_tb;

  localparam int SLICES = `RESET_ENTRY_SLICES;
  localparam int PRIMED = 8;
  localparam int TRIALS = 24;
  localparam int RESET_EDGES = 16;
  localparam int WAIT_LIMIT = 600;
  localparam int RUN_LIMIT = 40000;
  localparam int ACCESSES = 6;
  localparam int PORTS = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enq_valid = 1'b0;
  logic [63:0] enq_desc = 64'd0;
  logic        enq_ready;
  logic        deq_valid;
  logic [63:0] deq_desc;
  logic        deq_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  `RESET_ENTRY_TOP dut (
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
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  // Accesses presented back to back: global reads and writes, and flow
  // registers, which cross the slice bus
  logic [11:0] access_address [ACCESSES] = '{12'h000, 12'h009, 12'h003, 12'h805, 12'h002, 12'h917};
  bit          access_write [ACCESSES] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1};

  // Drive state
  bit          hold_reset = 1'b1;
  bit          offering = 1'b0;
  int          offer_budget = 0;
  bit          draining = 1'b0;
  bit          requesting = 1'b0;
  int          access_index = 0;
  int unsigned handle = 0;

  // Monitor state
  string       port_name [PORTS] = '{"descriptor taken", "descriptor issued", "register access acknowledged"};
  bit          checking = 1'b0;
  bit          take_seen = 1'b0;
  bit          ack_seen = 1'b0;
  bit          reset_seen = 1'b0;
  int          trial = -1;
  longint      edge_count = 0;
  longint      fall_edge = 0;
  longint      release_edge = 0;
  longint      last_transfer [PORTS];
  logic        logic_reset_n_seen [PORTS];
  int          violations [PORTS];
  int          boundary [PORTS];
  int          errors = 0;

  function automatic logic [63:0] descriptor(int unsigned number);
    logic [11:0] flow;
    flow = {1'b0, 3'(number % SLICES), 8'(number * 37)};
    return {flow, 14'(64 + (number * 97) % 1400), 4'(number), 34'(number)};
  endfunction

  // Transfers at the pins and the reset of the logic behind each port, at the
  // rising edge. Edge 1 is the first edge that samples rst_n low.
  task automatic judge(input int port, input bit transfer, input logic logic_reset_n);
    longint edge_number;
    edge_number = edge_count - fall_edge + 1;
    if (transfer && logic_reset_n !== 1'b1) begin
      violations[port]++;
      if (violations[port] <= 8)
        $display("reset-entry: trial %0d, edge %0d after rst_n fell: %s while the logic behind the port is in reset",
                 trial, edge_number, port_name[port]);
    end
    if (logic_reset_n === 1'b0 && logic_reset_n_seen[port] === 1'b1 && last_transfer[port] == edge_count - 1)
      boundary[port]++;
    if (transfer) last_transfer[port] = edge_count;
    logic_reset_n_seen[port] = logic_reset_n;
  endtask

  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b0 && !reset_seen) fall_edge = edge_count;
    if (rst_n === 1'b1 && reset_seen) release_edge = edge_count;
    reset_seen = rst_n === 1'b0;
    if (checking) begin
      judge(0, enq_valid === 1'b1 && enq_ready === 1'b1, `RESET_ENTRY_BLOCK.u_ingress.rst_n);
      judge(1, deq_valid === 1'b1 && deq_ready === 1'b1, `RESET_ENTRY_BLOCK.u_final_merge.rst_n);
      judge(2, reg_ack === 1'b1, `RESET_ENTRY_BLOCK.u_reg_port.rst_n);
    end
    take_seen = enq_valid === 1'b1 && enq_ready === 1'b1;
    ack_seen = reg_ack === 1'b1;
  end

  task automatic stop_run(input string reason);
    $display("reset-entry: FAIL, %s in trial %0d", reason, trial);
    $fatal(1, "reset-entry: %s", reason);
  endtask

  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    stop_run("the run did not end");
  end

  // One cycle of inputs, driven at the falling edge. A request is held high,
  // and the next access is presented in the cycle after each acknowledge.
  task automatic step();
    @(negedge clk);
    rst_n = !hold_reset;
    if (take_seen) begin
      handle++;
      offer_budget--;
    end
    enq_valid = offering && offer_budget > 0;
    enq_desc = descriptor(handle);
    deq_ready = draining;
    if (requesting) begin
      if (!reg_req || ack_seen) begin
        reg_write = access_write[access_index % ACCESSES];
        reg_addr = access_address[access_index % ACCESSES];
        reg_wdata = 32'h0000_0100 + 32'(access_index);
        access_index++;
      end
      reg_req = 1'b1;
    end else begin
      reg_req = 1'b0;
    end
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (enq_ready !== 1'b1) begin
      if (waited++ == WAIT_LIMIT) stop_run("enq_ready never rose after reset");
      step();
    end
  endtask

  // Eight descriptors taken with deq_ready low, so that deq_valid and
  // enq_ready are 1, then rst_n falls with descriptors offered, deq_ready
  // high and accesses pending
  task automatic run_trial(input int delay, input int lead, input int low_cycles);
    int waited;
    draining = 1'b0;
    offering = 1'b1;
    offer_budget = PRIMED;
    waited = 0;
    while (offer_budget > 0 || deq_valid !== 1'b1) begin
      if (waited++ == WAIT_LIMIT) stop_run("the primed descriptors never reached the east port");
      step();
    end
    offering = 1'b0;
    requesting = 1'b1;
    access_index = trial;
    repeat (delay) step();

    // Traffic on both ports from lead cycles before the fall
    offer_budget = 1 << 30;
    offering = 1'b1;
    draining = 1'b1;
    repeat (lead) step();
    hold_reset = 1'b1;
    repeat (low_cycles) step();
    hold_reset = 1'b0;
    repeat (6) step();

    // The held access is served after reset
    offering = 1'b0;
    waited = 0;
    while (!(ack_seen && release_edge > fall_edge)) begin
      if (waited++ == WAIT_LIMIT) stop_run("no reg_ack for the access held across reset");
      step();
    end
    requesting = 1'b0;
    step();
    wait_init();
    repeat (8) step();
  endtask

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      last_transfer[port] = -2;
      logic_reset_n_seen[port] = 1'bx;
      violations[port] = 0;
      boundary[port] = 0;
    end

    // Reset from the unknown start and the initial sweep
    repeat (RESET_EDGES) step();
    hold_reset = 1'b0;
    wait_init();
    checking = 1'b1;

    // Falls at several cycles into the access sequence, with traffic from
    // the fall or a few cycles before, and pulses of two to six cycles
    for (trial = 0; trial < TRIALS; trial++) begin
      run_trial(2 + trial, (trial / 4) % 3 == 2 ? 3 : (trial / 4) % 3, trial % 4 == 3 ? 6 : trial % 4 + 2);
    end

    // The input must reach the boundary at every port
    for (int port = 0; port < PORTS; port++) begin
      errors += violations[port];
      if (boundary[port] == 0) begin
        $display("reset-entry: no %s at the edge before the logic behind the port entered reset", port_name[port]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("reset-entry: PASS, %0d resets, no transfer while the logic behind its port was in reset; transfers at the edge before that reset: %0d taken, %0d issued, %0d acknowledged",
               TRIALS, boundary[0], boundary[1], boundary[2]);
    end else begin
      $display("reset-entry: FAIL, %0d resets, transfers while the logic behind the port was in reset: %0d taken, %0d issued, %0d acknowledged",
               TRIALS, violations[0], violations[1], violations[2]);
      $error("reset-entry: transfers at reset entry");
    end
    $finish;
  end

endmodule
