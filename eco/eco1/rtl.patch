diff -ru a/rtl/afq_reg_port.sv b/rtl/afq_reg_port.sv
--- a/rtl/afq_reg_port.sv
+++ b/rtl/afq_reg_port.sv
@@ -2,7 +2,8 @@
 // The port registers the request, serves global registers itself and sends a
 // flow register access over the slice bus, which crosses one register in the
 // spine each way. Slice accesses wait until every slice has written its flow
-// table, and a QUANTUM write waits for the round controller to drain the block.
+// table. A QUANTUM write is acknowledged at once, and the round controller
+// applies it once the block has drained.
 
 module afq_reg_port #(
   parameter int NUM_SLICES = 8
@@ -150,7 +151,7 @@
             if (flow_access && flow_present) begin
               state_q <= FLOW_WAIT;
             end else if (quantum_write) begin
-              state_q <= QUANTUM_WAIT;
+              state_q <= GLOBAL;
               quantum_request <= 1'b1;
             end else begin
               state_q <= GLOBAL;
diff -ru a/rtl/afq_revision.sv b/rtl/afq_revision.sv
--- a/rtl/afq_revision.sv
+++ b/rtl/afq_revision.sv
@@ -18,8 +18,8 @@
   TIEHIx1_ASAP7_75t_R u_high_3 (.H (high[3]));
   TIELOx1_ASAP7_75t_R u_low_3 (.L (low[3]));
 
-  // Revision 0
-  assign revision[0] = low[0];
+  // Revision 1
+  assign revision[0] = high[0];
   assign revision[1] = low[1];
   assign revision[2] = low[2];
   assign revision[3] = low[3];
