diff -ru a/tb/afq_ref_model.sv b/tb/afq_ref_model.sv
--- a/tb/afq_ref_model.sv
+++ b/tb/afq_ref_model.sv
@@ -25,6 +25,7 @@
   localparam logic [11:0] ADDR_FLOW_COUNT = 12'h008;
   localparam logic [11:0] ADDR_FLOW_BASE = 12'h800;
   localparam logic [31:0] ID_FIXED = 32'h4146_5100;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   // Descriptor fields
   function automatic logic [63:0] make_descriptor(logic [11:0] flow, logic [13:0] length,
@@ -55,6 +56,10 @@
     return flow[11] || (int'(flow[10:8]) >= num_slices) || (descriptor[51:38] == 14'd0);
   endfunction
 
+  function automatic logic [31:0] id_word(int unsigned num_slices);
+    return ID_FIXED | {24'd0, METAL_REVISION, 4'(num_slices)};
+  endfunction
+
   function automatic int unsigned clamp_quantum(int unsigned value);
     if (value < QUANTUM_MIN) return QUANTUM_MIN;
     if (value > QUANTUM_MAX) return QUANTUM_MAX;
@@ -76,6 +81,11 @@
     logic [15:0] round;
     int unsigned quantum;
 
+    // A QUANTUM write is acknowledged at once, and its value waits until the
+    // block has drained. A later write replaces it.
+    bit quantum_pending;
+    int unsigned pending_quantum;
+
     // G counted without wrapping. ROUND and the last rounds carry its low 16
     // bits, but B is taken from the whole count, so that B never jumps back
     // when G wraps and a count stays within 16 rounds of it.
@@ -95,6 +105,8 @@
       round = 16'd0;
       round_full = 0;
       quantum = QUANTUM_RESET;
+      quantum_pending = 1'b0;
+      pending_quantum = QUANTUM_RESET;
     endfunction
 
     // Full G nearest to the model's own for a 16-bit G read from ROUND
@@ -114,6 +126,18 @@
       round = round_full[15:0];
     endfunction
 
+    function void request_quantum(int unsigned value);
+      pending_quantum = clamp_quantum(value);
+      quantum_pending = 1'b1;
+    endfunction
+
+    // End of a change, once the block has drained
+    function void complete_quantum();
+      if (!quantum_pending) return;
+      change_quantum(pending_quantum);
+      quantum_pending = 1'b0;
+    endfunction
+
     function int unsigned base();
       return round_full << quantum;
     endfunction
diff -ru a/tb/phuket_afq_tb.sv b/tb/phuket_afq_tb.sv
--- a/tb/phuket_afq_tb.sv
+++ b/tb/phuket_afq_tb.sv
@@ -31,6 +31,7 @@
   localparam int SCRUB_READ_CYCLES = 32;
   localparam int SCRUB_VISIT_CYCLES = 16;
   localparam int SCRUB_FORCE_ROUNDS = 4096;
+  localparam int EAST_HOLD_CYCLES = 10000;
 
   // The synchronizer takes two edges, so the logic is in reset from the third
   // edge that samples rst_n low. Transfers up to that edge may be lost.
@@ -177,11 +178,15 @@
   bit held_valid = 1'b0;
   logic [63:0] held_desc = 64'd0;
   bit previous_ack = 1'b0;
+  bit intake_open = 1'b0;
+  longint unsigned ready_rise_edge = 0;
+  longint unsigned last_take_edge = 0;
 
   // Register port state
   bit register_lock = 1'b0;
   bit quantum_write_active = 1'b0;
   longint unsigned quantum_tail_edge = 0;
+  longint unsigned quantum_ack_edge = 0;
   longint unsigned last_ack_edge = 0;
   int last_access_latency = 0;
   int flow_access_latency_max = 0;
@@ -592,10 +597,6 @@
       previous_ack = 1'b0;
     end else if (powered) begin
 
-      // Quantum change drains first
-      if (quantum_write_active && reg_ack === 1'b1 && outstanding != 0)
-        fail($sformatf("QUANTUM write acknowledged with %0d descriptors taken and not yet issued", outstanding));
-
       // East hold
       if (held_valid && reset_edges == 0) begin
         if (deq_valid !== 1'b1) fail("deq_valid fell before the descriptor was taken");
@@ -610,6 +611,7 @@
       if (deq_valid === 1'b1 && deq_ready === 1'b1) issue(deq_desc);
       if (enq_valid === 1'b1 && enq_ready === 1'b1) begin
         accept(enq_desc);
+        last_take_edge = cycle;
         if (source.size() > 0 && !source[0].idle && source[0].descriptor === enq_desc) void'(source.pop_front());
       end else if (offer_state == OFFER_IDLE && source.size() > 0 && source[0].idle) begin
         void'(source.pop_front());
@@ -637,6 +639,8 @@
       end else begin
         enq_low_run = 0;
       end
+      if (reset_edges == 0 && enq_ready === 1'b1 && !intake_open) ready_rise_edge = cycle;
+      intake_open = reset_edges == 0 && enq_ready === 1'b1;
 
       // The logic is in reset from this edge on, however short the pulse
       if (cycle == reset_fall_edge + RESET_ACT_EDGES - 1) begin
@@ -1012,16 +1016,44 @@
       model.set_round(value[15:0]);
     endtask
 
-    // QUANTUM write into an idle block: G moves exactly 17 rounds
-    task set_quantum(input int unsigned value);
+    // QUANTUM write, acknowledged like a global register
+    task request_quantum(input int unsigned value);
       logic [31:0] ignored;
-      settle();
-      sync_round();
       quantum_write_active = 1'b1;
-      register_access(1'b1, ADDR_QUANTUM, value, ignored, 0);
+      register_access(1'b1, ADDR_QUANTUM, value, ignored, GLOBAL_ACK_LIMIT);
+      quantum_ack_edge = last_ack_edge;
+      model.request_quantum(value);
+    endtask
+
+    // Polls STATUS until the change is over. The intake must stay closed from
+    // the edge after the write's acknowledge for as long as STATUS[3] reads 1.
+    task await_quantum(input int unsigned limit = ACCESS_HARD_LIMIT);
+      logic [31:0] value;
+      longint unsigned start;
+      start = cycle;
+      forever begin
+        read_register(ADDR_STATUS, value);
+        if (!value[3]) break;
+        if (last_take_edge > quantum_ack_edge)
+          fail($sformatf("descriptor taken at edge %0d in a quantum change acknowledged at edge %0d",
+                         last_take_edge, quantum_ack_edge));
+        if (cycle - start > limit) begin
+          fail($sformatf("quantum change still in progress %0d cycles after the write", limit));
+          end_run();
+        end
+        wait_cycles(8);
+      end
       quantum_write_active = 1'b0;
       quantum_tail_edge = cycle + 4;
-      model.change_quantum(value);
+      model.complete_quantum();
+    endtask
+
+    // QUANTUM write into an idle block: G moves exactly 17 rounds
+    task set_quantum(input int unsigned value);
+      settle();
+      sync_round();
+      request_quantum(value);
+      await_quantum();
       expect_register(ADDR_QUANTUM, model.quantum, "QUANTUM after a write");
       expect_register(ADDR_ROUND, model.round, "ROUND after a quantum change");
     endtask
@@ -2117,8 +2149,8 @@
         register_access(1'b0, ADDR_ID, 32'd0, value, 0, 1'b1, 1'b1);
         if (last_ack_edge - released > RELEASE_EDGES + GLOBAL_ACK_LIMIT)
           fail($sformatf("ID read in the first cycle after reset acknowledged after %0d cycles", last_ack_edge - released));
-        if (value !== (ID_FIXED | NUM_SLICES))
-          fail($sformatf("ID read in the first cycle after reset returned %h", value));
+        if (value !== id_word(NUM_SLICES))
+          fail($sformatf("ID read in the first cycle after reset returned %h, expected %h", value, id_word(NUM_SLICES)));
       end
       wait_init();
       settle();
@@ -2246,25 +2278,20 @@
       read_register(ADDR_ROUND, value);
       if (value != 0) fail($sformatf("ROUND is %0d after a reset and one current-round descriptor", value));
 
-      // Reset while a quantum change waits for the east port
+      // Reset in a quantum change that waits for the east port. The change
+      // ends with the reset, so the descriptor sent after it moves G no more.
       start_mix(100);
       wait_cycles(300);
       deq_hold_low = 1'b1;
       wait_cycles(100);
       generator = GEN_NONE;
-      fork
-        begin
-          logic [31:0] ignored;
-          quantum_write_active = 1'b1;
-          register_access(1'b1, ADDR_QUANTUM, 20, ignored, 0);
-          quantum_write_active = 1'b0;
-          if (!last_access_aborted) fail("QUANTUM write acknowledged while the east port was stalled");
-        end
-        begin
-          wait_cycles(200);
-          reset_with_access(5, 1'b1, flow_id(NUM_SLICES - 2, 9), 16'h0055);
-        end
-      join
+      if (outstanding == 0) fail("no descriptor held before a quantum change with the east port stalled");
+      request_quantum(20);
+      wait_cycles(200);
+      expect_register(ADDR_STATUS, 32'h9, "STATUS in a quantum change with the east port stalled");
+      reset_with_access(5, 1'b1, flow_id(NUM_SLICES - 2, 9), 16'h0055);
+      quantum_write_active = 1'b0;
+      expect_register(ADDR_STATUS, 32'h7, "STATUS after a reset during a quantum change");
       expect_register(ADDR_QUANTUM, QUANTUM_RESET, "QUANTUM after a reset during a quantum change");
       expect_register(ADDR_ROUND, 0, "ROUND after a reset during a quantum change");
 
@@ -2294,15 +2321,20 @@
     // Scrub of idle flows
 
     // QUANTUM write of the current Q into an empty block. G has moved 17
-    // rounds by the acknowledge.
-    task step_round(output longint unsigned ack_edge);
-      logic [31:0] ignored;
-      quantum_write_active = 1'b1;
-      register_access(1'b1, ADDR_QUANTUM, model.quantum, ignored, 0);
-      quantum_write_active = 1'b0;
-      quantum_tail_edge = cycle + 4;
-      ack_edge = last_ack_edge;
-      model.change_quantum(model.quantum);
+    // rounds by the edge at which the intake reopens.
+    task step_round(output longint unsigned advance_edge);
+      longint unsigned start;
+      request_quantum(model.quantum);
+      start = cycle;
+      while (ready_rise_edge < quantum_ack_edge) begin
+        @(posedge clk);
+        if (cycle - start > HANG_LIMIT) begin
+          fail($sformatf("intake still closed %0d cycles after a QUANTUM write into an empty block", HANG_LIMIT));
+          end_run();
+        end
+      end
+      advance_edge = ready_rise_edge;
+      await_quantum();
     endtask
 
     // Polls one idle flow of every slice until it reads as reset. A read
@@ -2726,6 +2758,146 @@
     endtask
 
     //------------------------------------------------------------------
+    // Quantum changes at the register port
+
+    // QUANTUM writes while the east port is stalled for EAST_HOLD_CYCLES with
+    // descriptors in the block. Each write is acknowledged at once and the
+    // change waits for the drain. Every descriptor held is in round G, so G
+    // moves by the change alone, and by 17 rounds for both writes.
+    task quantum_under_stall();
+      logic [11:0] flow;
+      logic [11:0] probe;
+      logic [31:0] value;
+      int unsigned length;
+      int unsigned quantum_before;
+      int unsigned previous;
+      int unsigned polls;
+      longint unsigned hold_start;
+
+      settle();
+      sync_round();
+      quantum_before = model.quantum;
+      deq_hold_low = 1'b1;
+      for (int index = 0; index < 6 * NUM_SLICES; index++) begin
+        flow = flow_id(index % NUM_SLICES, 220 + index / NUM_SLICES);
+        length = random_range(64, (1 << model.quantum) - 1);
+        void'(send(flow, length));
+        void'(model.file_descriptor(flow, length));
+      end
+      wait_source_empty();
+      hold_start = cycle;
+      wait_cycles(64);
+      expect_register(ADDR_STATUS, 32'h3, "STATUS with the east port stalled");
+      expect_register(ADDR_ROUND, model.round, "ROUND with round G descriptors held");
+
+      fork
+        begin
+          while (cycle < hold_start + EAST_HOLD_CYCLES) @(posedge clk);
+          deq_hold_low = 1'b0;
+        end
+        begin
+          request_quantum(20);
+          expect_register(ADDR_STATUS, 32'h9, "STATUS in a quantum change with the east port stalled");
+          expect_register(ADDR_QUANTUM, quantum_before, "QUANTUM in a quantum change");
+          expect_register(ADDR_ROUND, model.round, "ROUND in a quantum change");
+          expect_register(ADDR_ACCEPTED, accepted_count, "ACCEPTED in a quantum change");
+
+          // Flow register access, and descriptors offered to a closed intake
+          probe = flow_id(NUM_SLICES - 1, 220);
+          write_weight(probe, 16'h0180, previous);
+          if (previous != model.write_weight(probe, 16'h0180))
+            fail($sformatf("weight write to flow %0d in a quantum change found count %0d, expected %0d", probe, previous,
+                           model.count[probe]));
+          check_flow(probe, "flow accessed in a quantum change");
+          for (int slice = 0; slice < NUM_SLICES; slice++) void'(send(flow_id(slice, 231), 32));
+
+          polls = 0;
+          while (cycle + 1000 < hold_start + EAST_HOLD_CYCLES) begin
+            wait_cycles(500);
+            read_register(ADDR_STATUS, value);
+            polls++;
+            if (value !== 32'h9)
+              fail($sformatf("STATUS reads %h %0d cycles into a stall of the east port, expected 9", value, cycle - hold_start));
+          end
+          if (source.size() != NUM_SLICES)
+            fail($sformatf("%0d of %0d descriptors offered in a quantum change were taken", NUM_SLICES - source.size(),
+                           NUM_SLICES));
+
+          // The second value replaces the first
+          request_quantum(7);
+          expect_register(ADDR_STATUS, 32'h9, "STATUS after a second QUANTUM write in a change");
+          expect_register(ADDR_QUANTUM, quantum_before, "QUANTUM after a second write in a change");
+        end
+      join
+
+      await_quantum();
+      expect_register(ADDR_QUANTUM, 7, "QUANTUM after two writes in one change");
+      expect_register(ADDR_ROUND, model.round, "ROUND after two writes in one change");
+      settle();
+      expect_register(ADDR_ROUND, model.round, "ROUND after the descriptors held back by a quantum change");
+      note($sformatf("QUANTUM writes with the east port stalled %0d cycles: %0d STATUS reads in the change, G now %0d",
+                     EAST_HOLD_CYCLES, polls, model.round));
+    endtask
+
+    // Two QUANTUM writes in turn into an empty block, the second presented 0
+    // to 2 cycles after the first is acknowledged. A change there ends three
+    // cycles after its acknowledge, so with reg_req held high the second
+    // write is acknowledged in the cycle in which the first change ends, and
+    // the intake stays closed. Either way the second write starts a change of
+    // its own, and G moves 34 rounds in all.
+    task quantum_at_change_end();
+      int unsigned values [2];
+      longint unsigned ack_edges [2];
+      longint unsigned start;
+      int unsigned met;
+      bit reopened;
+      met = 0;
+      for (int gap = 0; gap < 3; gap++) begin
+        settle();
+        sync_round();
+        values = '{12, 9 + gap};
+        wait_register_port();
+        register_lock = 1'b1;
+        quantum_write_active = 1'b1;
+        @(negedge clk);
+        foreach (values[index]) begin
+          reg_req = 1'b1;
+          reg_write = 1'b1;
+          reg_addr = ADDR_QUANTUM;
+          reg_wdata = values[index];
+          start = cycle;
+          do @(posedge clk); while (reg_ack !== 1'b1 && cycle - start < 20);
+          ack_edges[index] = cycle;
+          if (reg_ack !== 1'b1 || cycle - start > GLOBAL_ACK_LIMIT)
+            fail($sformatf("QUANTUM write %0d of a pair with gap %0d not acknowledged within %0d cycles", index, gap,
+                           GLOBAL_ACK_LIMIT));
+          @(negedge clk);
+          if (index == 0 && gap > 0) begin
+            reg_req = 1'b0;
+            repeat (gap) @(negedge clk);
+          end
+        end
+        reg_req = 1'b0;
+        register_lock = 1'b0;
+        quantum_ack_edge = ack_edges[1];
+        reopened = ready_rise_edge > ack_edges[0];
+        if (!reopened) met++;
+        model.change_quantum(values[0]);
+        model.request_quantum(values[1]);
+        await_quantum();
+        expect_register(ADDR_QUANTUM, values[1], $sformatf("QUANTUM after a write %0d cycles behind another", gap));
+        expect_register(ADDR_ROUND, model.round, $sformatf("ROUND after a write %0d cycles behind another", gap));
+        if (reopened)
+          note($sformatf("QUANTUM writes acknowledged at edges %0d and %0d, intake reopened between", ack_edges[0],
+                         ack_edges[1]));
+        else
+          note($sformatf("QUANTUM writes acknowledged at edges %0d and %0d, intake closed between", ack_edges[0],
+                         ack_edges[1]));
+      end
+      if (met == 0) fail("no QUANTUM write was acknowledged in the cycle in which a change ended");
+    endtask
+
+    //------------------------------------------------------------------
     // Register map, drops, quantum change in traffic, access to a busy slice
 
     task test_registers();
@@ -2739,7 +2911,7 @@
       int unsigned previous;
 
       // Reset values
-      expect_register(ADDR_ID, ID_FIXED | NUM_SLICES, "ID");
+      expect_register(ADDR_ID, id_word(NUM_SLICES), "ID with metal revision 1");
       expect_register(ADDR_QUANTUM, QUANTUM_RESET, "QUANTUM reset value");
       expect_register(ADDR_ROUND, 0, "ROUND reset value");
       expect_register(ADDR_STATUS, 32'h7, "STATUS after initialization");
@@ -2758,7 +2930,7 @@
         if (address == 1) continue;
         write_register(12'(address), 32'h1234_5678);
       end
-      expect_register(ADDR_ID, ID_FIXED | NUM_SLICES, "ID after a write");
+      expect_register(ADDR_ID, id_word(NUM_SLICES), "ID after a write");
       expect_register(ADDR_ROUND, 0, "ROUND after a write");
       expect_register(ADDR_ACCEPTED, 0, "ACCEPTED after a write");
       expect_register(ADDR_FLOW_COUNT, 0, "FLOW_COUNT after a write");
@@ -2766,7 +2938,10 @@
       // Back-to-back accesses with reg_req held high
       begin
         logic [11:0] addresses [4] = '{ADDR_ID, ADDR_QUANTUM, ADDR_STATUS, ADDR_ID};
-        logic [31:0] expected [4] = '{ID_FIXED | NUM_SLICES, QUANTUM_RESET, 32'h7, ID_FIXED | NUM_SLICES};
+        logic [31:0] expected [4];
+        logic [31:0] id_value;
+        id_value = id_word(NUM_SLICES);
+        expected = '{id_value, QUANTUM_RESET, 32'h7, id_value};
         wait_register_port();
         register_lock = 1'b1;
         @(negedge clk);
@@ -2861,29 +3036,27 @@
       expect_register(ADDR_DROPPED, dropped_count, "DROPPED past 2^15");
       expect_register(ADDR_ACCEPTED, accepted_count, "ACCEPTED past 2^15");
 
+      // Quantum changes with the east port stalled, and at the end of a change
+      quantum_under_stall();
+      quantum_at_change_end();
+
       // QUANTUM write in traffic keeps order and waits for the drain
       for (int index = 0; index < 3; index++) begin
-        logic [31:0] ignored;
         start_mix(index == 2 ? 100 : 60);
         mix_burst_percent = 30;
         mix_burst_max = 6;
         wait_cycles(400);
-        fork
-          begin
-            quantum_write_active = 1'b1;
-            register_access(1'b1, ADDR_QUANTUM, 8 + index * 4, ignored, 0);
-            quantum_write_active = 1'b0;
-            quantum_tail_edge = cycle + 4;
-          end
-          begin
-            if (index == 1) begin
-              deq_hold_low = 1'b1;
-              wait_cycles(300);
-              if (!quantum_write_active) fail("QUANTUM write acknowledged while the east port was stalled");
-              deq_hold_low = 1'b0;
-            end
-          end
-        join
+        if (index == 1) deq_hold_low = 1'b1;
+        request_quantum(8 + index * 4);
+        if (index == 1) begin
+          wait_cycles(300);
+          read_register(ADDR_STATUS, value);
+          if (outstanding != 0 && value[3] !== 1'b1)
+            fail($sformatf("quantum change over with the east port stalled and %0d descriptors held", outstanding));
+          if (value[3] === 1'b1) expect_register(ADDR_QUANTUM, 8, "QUANTUM in a change in traffic");
+          deq_hold_low = 1'b0;
+        end
+        await_quantum();
         expect_register(ADDR_QUANTUM, 8 + index * 4, "QUANTUM after a write in traffic");
         wait_cycles(300);
         generator = GEN_NONE;
@@ -3148,11 +3321,8 @@
           if (random_chance(50)) read_flow(mix_flows[random_range(0, mix_flows.size() - 1)], word, count);
         end
         if (phase == 6 || phase == 20) begin
-          logic [31:0] ignored;
-          quantum_write_active = 1'b1;
-          register_access(1'b1, ADDR_QUANTUM, random_range(6, 16), ignored, 0);
-          quantum_write_active = 1'b0;
-          quantum_tail_edge = cycle + 4;
+          request_quantum(random_range(6, 16));
+          await_quantum();
         end
 
         // Reset in the middle of the run, for even seeds
Only in b/tb: phuket_afq_tb.sv.orig
