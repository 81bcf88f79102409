// Four-state check that no control output of the top or of a slice is unknown after reset
`timescale 1ns / 1ps

// The eight-slice top unless the run names another: its module, the
// instance that holds the slices and their number
`ifndef XPROP_TOP
`define XPROP_TOP phuket_afq
`endif
`ifndef XPROP_BLOCK
`define XPROP_BLOCK dut
`endif
`ifndef XPROP_SLICES
`define XPROP_SLICES 8
`endif

module xprop_tb;

  localparam int RESET_EDGES = 16;
  localparam int SETTLE_EDGES = 8;
  localparam int SWEEP_EDGES = 400;
  localparam int TRAFFIC_EDGES = 300;
  localparam int WAIT_LIMIT = 1000;
  localparam int RUN_LIMIT = 5000;
  localparam int SLICES = `XPROP_SLICES;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enq_valid = 1'b0;
  logic [63:0] enq_desc = 'x;
  logic        enq_ready;
  logic        deq_valid;
  logic [63:0] deq_desc;
  logic        deq_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  `XPROP_TOP dut (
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

  // Control outputs
  // The slices' outputs are read on the top's wires that their ports drive.
  wire [2:0] top_controls = {enq_ready, deq_valid, reg_ack};
  wire [SLICES-1:0][24:0] slice_controls;
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    assign slice_controls[slice] = {`XPROP_BLOCK.init_done[slice], `XPROP_BLOCK.rnd_mask[slice],
                                    `XPROP_BLOCK.rnd_toggle[slice], `XPROP_BLOCK.rnd_blocked[slice],
                                    `XPROP_BLOCK.rnd_room[slice], `XPROP_BLOCK.csr_ack[slice],
                                    `XPROP_BLOCK.enq_e_valid[slice], `XPROP_BLOCK.mrg_e_valid[slice],
                                    `XPROP_BLOCK.mrg_e_pend[slice], `XPROP_BLOCK.mrg_w_ready[slice]};
  end

  bit checking = 1'b0;
  int unknown_edges = 0;
  int checked_edges = 0;
  int issued = 0;
  int acknowledged = 0;

  always @(posedge clk) begin
    if (deq_valid === 1'b1 && deq_ready === 1'b1) issued++;
    if (reg_ack === 1'b1) acknowledged++;
    if (checking) begin
      checked_edges++;
      if ($isunknown(top_controls) || $isunknown(slice_controls)) begin
        unknown_edges++;
        if (unknown_edges <= 10) begin
          $error("xprop: unknown control output at %0t: enq_ready %b deq_valid %b reg_ack %b, slices %s",
                 $time, enq_ready, deq_valid, reg_ack, unknown_slices());
        end
      end
    end
  end

  function automatic string unknown_slices();
    string names = "";
    for (int slice = 0; slice < SLICES; slice++) begin
      if ($isunknown(slice_controls[slice])) names = {names, $sformatf(" u_slice_%0d", slice)};
    end
    return names == "" ? " none" : names;
  endfunction

  // A run that hangs is a failure too, and so is one that never ends.
  task automatic stop_run(input string reason);
    $display("xprop: fail, %s after %0d edges, control outputs unknown at %0d edges", reason, checked_edges,
             unknown_edges);
    $fatal(1, "xprop: %s", reason);
  endtask

  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    stop_run("the run did not end");
  end

  // Register access: address and data are unknown outside a request.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    for (int waited = 0; reg_ack !== 1'b1; waited++) begin
      if (waited == WAIT_LIMIT) stop_run($sformatf("no reg_ack for address 0x%03h", address));
      @(posedge clk);
    end
    @(negedge clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  // A descriptor for flow, length and handle; the descriptor is unknown
  // while enq_valid is low.
  task automatic offer(input logic [11:0] flow, input logic [13:0] length, input logic [33:0] handle);
    @(negedge clk);
    enq_valid = 1'b1;
    enq_desc = {flow, length, 4'd0, handle};
    for (int waited = 0; enq_ready !== 1'b1; waited++) begin
      if (waited == WAIT_LIMIT) stop_run("enq_ready stays low");
      @(posedge clk);
    end
    @(negedge clk);
    enq_valid = 1'b0;
    enq_desc = 'x;
  endtask

  task automatic reset_block();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (SETTLE_EDGES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_EDGES - SETTLE_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    // Reset from the unknown start, then the initial sweep
    repeat (SETTLE_EDGES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_EDGES - SETTLE_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SWEEP_EDGES) @(posedge clk);

    // Traffic: global and flow registers, descriptors on several slices
    access(1'b0, 12'h000, 'x);
    access(1'b0, 12'h003, 'x);
    access(1'b1, 12'h805, 32'h0000_0200);
    access(1'b0, 12'h805, 'x);
    for (int index = 0; index < 24; index++) begin
      offer(12'(index * 37 % 2048), 14'(64 + index * 100), 34'(index));
    end
    offer(12'h800, 14'd64, 34'd1);
    repeat (TRAFFIC_EDGES) @(posedge clk);

    // A second reset in mid-traffic
    fork
      for (int index = 0; index < 16; index++) offer(12'(index * 131 % 2048), 14'd1500, 34'(index));
      begin
        repeat (6) @(posedge clk);
        reset_block();
      end
    join_any
    disable fork;
    @(negedge clk);
    enq_valid = 1'b0;
    enq_desc = 'x;
    repeat (SWEEP_EDGES) @(posedge clk);

    if (issued == 0 || acknowledged == 0) begin
      stop_run($sformatf("no traffic went through (%0d descriptors issued, %0d accesses)", issued, acknowledged));
    end
    if (unknown_edges == 0) begin
      $display("xprop: pass, control outputs known at all %0d edges checked after reset, %0d descriptors issued, %0d accesses",
               checked_edges, issued, acknowledged);
    end else begin
      $display("xprop: fail, control outputs unknown at %0d of %0d edges checked after reset", unknown_edges, checked_edges);
      $error("xprop: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
