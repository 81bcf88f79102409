diff -ru a/rtl/afq_ingress.sv b/rtl/afq_ingress.sv
--- a/rtl/afq_ingress.sv
+++ b/rtl/afq_ingress.sv
@@ -2,7 +2,7 @@
 // with enq_valid and enq_ready high, dropped in the next cycle if its flow has
 // no slice or its length is 0, and otherwise loaded into the row register
 // that feeds the first slice of its row. The ingress also counts what it
-// accepts, drops and keeps.
+// accepts, drops and keeps, and marks each edge at which it counts a drop.
 
 module afq_ingress #(
   parameter int NUM_SLICES = 8
@@ -17,7 +17,8 @@
   output logic        kept_pending,
   output logic [31:0] accepted_count,
   output logic [31:0] dropped_count,
-  output logic [31:0] kept_count
+  output logic [31:0] kept_count,
+  output logic        drop_counted
 );
 
   localparam int UPPER_SLICES = NUM_SLICES / 2;
@@ -70,6 +71,9 @@
     end
   end
 
+  // A drop is counted at the next edge
+  assign drop_counted = in_valid_q && in_drop;
+
   // Counters, one edge after the take. Counting from the input register keeps
   // the west pins off the carry chains.
   always_ff @(posedge clk) begin
diff -ru a/rtl/afq_reg_port.sv b/rtl/afq_reg_port.sv
--- a/rtl/afq_reg_port.sv
+++ b/rtl/afq_reg_port.sv
@@ -3,7 +3,8 @@
 // flow register access over the slice bus, which crosses one register in the
 // spine each way. Slice accesses wait until every slice has written its flow
 // table. A QUANTUM write is acknowledged at once, and the round controller
-// applies it once the block has drained.
+// applies it once the block has drained. STATUS bit 4 is set by each drop
+// that the ingress counts and cleared by a read of STATUS.
 
 module afq_reg_port #(
   parameter int NUM_SLICES = 8
@@ -38,6 +39,7 @@
   input  logic [31:0]                 accepted_count,
   input  logic [31:0]                 issued_count,
   input  logic [31:0]                 dropped_count,
+  input  logic                        drop_counted,
   input  logic [31:0]                 stall_count,
   input  logic [3:0]                  revision,
 
@@ -77,12 +79,14 @@
   logic [31:0] flow_count_q;
   logic        csr_ack_q;
   logic [63:0] csr_rdata_q;
+  logic        dropped_flag_q;
 
   logic        start;
   logic        ack_next;
   logic        flow_access;
   logic        flow_present;
   logic        quantum_write;
+  logic        status_read;
   logic [31:0] global_data;
   logic [63:0] slice_rdata_any;
 
@@ -108,13 +112,14 @@
   assign flow_access = addr_q[11];
   assign flow_present = {1'b0, addr_q[10:8]} < 4'(NUM_SLICES);
   assign quantum_write = write_q && addr_q == ADDR_QUANTUM;
+  assign status_read = state_q == GLOBAL && !write_q && addr_q == ADDR_STATUS;
 
   always_comb begin
     case (addr_q)
       ADDR_ID:            global_data = {ID_FIXED, revision, 4'(NUM_SLICES)};
       ADDR_QUANTUM:       global_data = {27'd0, quantum};
       ADDR_ROUND:         global_data = {16'd0, round};
-      ADDR_STATUS:        global_data = {28'd0, quantum_busy, block_empty, enq_ready, init_all};
+      ADDR_STATUS:        global_data = {27'd0, dropped_flag_q, quantum_busy, block_empty, enq_ready, init_all};
       ADDR_ACCEPTED:      global_data = accepted_count;
       ADDR_ISSUED:        global_data = issued_count;
       ADDR_DROPPED:       global_data = dropped_count;
@@ -212,6 +217,18 @@
     end
   end
 
+  // Drop flag. A read of STATUS returns it and clears it at the edge that
+  // acknowledges the read; a drop counted at that edge sets it again.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      dropped_flag_q <= 1'b0;
+    end else if (drop_counted) begin
+      dropped_flag_q <= 1'b1;
+    end else if (status_read) begin
+      dropped_flag_q <= 1'b0;
+    end
+  end
+
   // Flow register bus, one spine register out
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/rtl/afq_revision.sv b/rtl/afq_revision.sv
--- a/rtl/afq_revision.sv
+++ b/rtl/afq_revision.sv
@@ -18,9 +18,9 @@
   TIEHIx1_ASAP7_75t_R u_high_3 (.H (high[3]));
   TIELOx1_ASAP7_75t_R u_low_3 (.L (low[3]));
 
-  // Revision 1
-  assign revision[0] = high[0];
-  assign revision[1] = low[1];
+  // Revision 2
+  assign revision[0] = low[0];
+  assign revision[1] = high[1];
   assign revision[2] = low[2];
   assign revision[3] = low[3];
 
diff -ru a/rtl/phuket_afq.sv b/rtl/phuket_afq.sv
--- a/rtl/phuket_afq.sv
+++ b/rtl/phuket_afq.sv
@@ -90,6 +90,7 @@
   logic [31:0]      accepted_count;
   logic [31:0]      issued_count;
   logic [31:0]      dropped_count;
+  logic             drop_counted;
   logic [31:0]      kept_count;
   logic             kept_pending;
   logic [31:0]      stall_count;
@@ -504,7 +505,8 @@
     .kept_pending   (kept_pending),
     .accepted_count (accepted_count),
     .dropped_count  (dropped_count),
-    .kept_count     (kept_count)
+    .kept_count     (kept_count),
+    .drop_counted   (drop_counted)
   );
 
   afq_round_ctrl #(
@@ -582,6 +584,7 @@
     .accepted_count  (accepted_count),
     .issued_count    (issued_count),
     .dropped_count   (dropped_count),
+    .drop_counted    (drop_counted),
     .stall_count     (stall_count),
     .revision        (revision),
     .quantum_request (quantum_request),
