diff -ru a/tb/afq_ref_model.sv b/tb/afq_ref_model.sv
--- a/tb/afq_ref_model.sv
+++ b/tb/afq_ref_model.sv
@@ -25,7 +25,7 @@
   localparam logic [11:0] ADDR_FLOW_COUNT = 12'h008;
   localparam logic [11:0] ADDR_FLOW_BASE = 12'h800;
   localparam logic [31:0] ID_FIXED = 32'h4146_5100;
-  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [3:0] METAL_REVISION = 4'd2;
 
   // Descriptor fields
   function automatic logic [63:0] make_descriptor(logic [11:0] flow, logic [13:0] length,
diff -ru a/tb/phuket_afq_tb.sv b/tb/phuket_afq_tb.sv
--- a/tb/phuket_afq_tb.sv
+++ b/tb/phuket_afq_tb.sv
@@ -192,6 +192,17 @@
   int flow_access_latency_max = 0;
   bit last_access_aborted = 1'b0;
 
+  // STATUS[4] as the design holds it. The monitor settles each edge one edge
+  // late, once it has seen whether reg_ack rose there for a STATUS read.
+  // drop_takes holds the drops taken at the last two edges, since the design
+  // counts a drop one edge after its take.
+  bit drop_flag = 1'b0;
+  bit [1:0] drop_takes = 2'b00;
+  bit drop_flag_reset = 1'b0;
+  bit status_read_flag = 1'b0;
+  longint unsigned status_read_edge = 0;
+  longint unsigned drop_count_edge = 0;
+
   // West source
   typedef struct packed {
     logic idle;
@@ -362,6 +373,7 @@
     accept_edge_of[handle] = cycle;
     if (descriptor_dropped(descriptor, NUM_SLICES)) begin
       dropped_count++;
+      drop_takes[0] = 1'b1;
     end else begin
       flow_queue[flow].push_back(descriptor);
       outstanding++;
@@ -595,8 +607,28 @@
       if (reg_ack !== 1'b0) fail("reg_ack is not 0 while the block is in reset");
       held_valid = 1'b0;
       previous_ack = 1'b0;
+      drop_flag = 1'b0;
+      drop_takes = 2'b00;
+      drop_flag_reset = 1'b0;
     end else if (powered) begin
 
+      // Drop flag. A STATUS read returns the flag as it was before the edge
+      // at which reg_ack rises, one edge before the bench sees reg_ack, and
+      // clears it there. A drop counted at that edge keeps the flag set.
+      if (reg_ack === 1'b1 && reg_req === 1'b1 && reg_write === 1'b0 && reg_addr === ADDR_STATUS) begin
+        status_read_flag = drop_flag;
+        status_read_edge = cycle;
+        drop_flag = 1'b0;
+      end
+      if (drop_flag_reset) begin
+        drop_flag = 1'b0;
+      end else if (drop_takes[1]) begin
+        drop_flag = 1'b1;
+        drop_count_edge = cycle - 1;
+      end
+      drop_takes = {drop_takes[0], 1'b0};
+      drop_flag_reset = 1'b0;
+
       // East hold
       if (held_valid && reset_edges == 0) begin
         if (deq_valid !== 1'b1) fail("deq_valid fell before the descriptor was taken");
@@ -647,6 +679,8 @@
         flush_scoreboard();
         init_seen = 1'b0;
         held_valid = 1'b0;
+        drop_takes = 2'b00;
+        drop_flag_reset = 1'b1;
       end
     end
 
@@ -970,9 +1004,35 @@
     task expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
       logic [31:0] value;
       read_register(address, value);
+      if (address == ADDR_STATUS) expected[4] = read_drop_flag();
       if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
     endtask
 
+    // Drop flag that the last STATUS read returns in the model
+    function bit read_drop_flag();
+      if (!last_access_aborted && status_read_edge != last_ack_edge)
+        fail($sformatf("the monitor saw no STATUS read acknowledged at edge %0d", last_ack_edge));
+      return status_read_flag;
+    endfunction
+
+    task read_status(output logic [31:0] value, input string what);
+      read_register(ADDR_STATUS, value);
+      if (value[4] !== read_drop_flag())
+        fail($sformatf("%s: STATUS reads %h, drop flag expected %0d", what, value, status_read_flag));
+    endtask
+
+    // STATUS with the drop flag that a directed case has set up. The model
+    // must agree with the case.
+    task expect_status(input logic [3:0] state, input bit flag, input string what);
+      logic [31:0] value;
+      logic [31:0] expected;
+      read_register(ADDR_STATUS, value);
+      expected = {27'd0, flag, state};
+      if (read_drop_flag() !== flag)
+        fail($sformatf("%s: the case expects drop flag %0d, the model %0d", what, flag, status_read_flag));
+      if (value !== expected) fail($sformatf("%s: STATUS reads %h, expected %h", what, value, expected));
+    endtask
+
     // Flow word through FLOW[f] and FLOW_COUNT
     task read_flow(input logic [11:0] flow, output logic [31:0] word, output int unsigned count);
       logic [31:0] value;
@@ -1032,7 +1092,7 @@
       longint unsigned start;
       start = cycle;
       forever begin
-        read_register(ADDR_STATUS, value);
+        read_status(value, "STATUS in a quantum change");
         if (!value[3]) break;
         if (last_take_edge > quantum_ack_edge)
           fail($sformatf("descriptor taken at edge %0d in a quantum change acknowledged at edge %0d",
@@ -2172,6 +2232,38 @@
       end
     endtask
 
+    // Reset with the drop flag set and drops still offered as rst_n falls,
+    // and a STATUS read in the first cycle after it. The read is served once
+    // the block leaves reset, before initialization, and finds the flag clear.
+    task reset_with_drop_flag(input int unsigned low_cycles);
+      logic [31:0] value;
+      longint unsigned released;
+      generator = GEN_NONE;
+      settle();
+      void'(send({1'b1, 11'h0F0}, 100));
+      settle();
+      repeat (32) void'(send({1'b1, 11'(random_word())}, 100));
+      wait_cycles(8);
+
+      @(posedge clk);
+      rst_n <= 1'b0;
+      repeat (low_cycles) @(posedge clk);
+      source.delete();
+      rst_n <= 1'b1;
+      released = cycle + 1;
+      model.reset();
+      register_access(1'b0, ADDR_STATUS, 32'd0, value, 0, 1'b1, 1'b1);
+      if (last_ack_edge - released > RELEASE_EDGES + GLOBAL_ACK_LIMIT)
+        fail($sformatf("STATUS read in the first cycle after reset acknowledged after %0d cycles", last_ack_edge - released));
+      if (read_drop_flag() !== 1'b0)
+        fail("the model holds the drop flag after a reset");
+      if (value !== 32'h4)
+        fail($sformatf("STATUS read in the first cycle after reset with the drop flag set returned %h, expected 4", value));
+      wait_init();
+      settle();
+      expect_status(4'h7, 1'b0, "STATUS after a reset with the drop flag set");
+    endtask
+
     // Resets of one edge while one slice, with the east port stalled, places
     // into one FIFO every cycle and its head and the merge chain are full, for
     // every FIFO of every slice. One flat loop, as in test_latency.
@@ -2264,12 +2356,17 @@
         start_mix(index % 2 == 0 ? 100 : 30);
         wait_cycles(random_range(200, 600));
         reset_with_access(random_range(1, 8), 1'b0, flow_id(index, 7), 16'h0100);
+        expect_register(ADDR_STATUS, 32'h7, "STATUS after a reset in traffic");
         expect_register(ADDR_ACCEPTED, accepted_count, "ACCEPTED after a reset");
         expect_register(ADDR_ISSUED, issued_count, "ISSUED after a reset");
         expect_register(ADDR_DROPPED, dropped_count, "DROPPED after a reset");
         expect_register(ADDR_QUANTUM, QUANTUM_RESET, "QUANTUM after a reset");
       end
 
+      // Drop flag across a reset, for a pulse of one edge and a long one
+      reset_with_drop_flag(1);
+      reset_with_drop_flag(6);
+
       // Reset with a full block and a stalled east port
       start_mix(100);
       deq_hold_low = 1'b1;
@@ -2816,8 +2913,9 @@
             wait_cycles(500);
             read_register(ADDR_STATUS, value);
             polls++;
-            if (value !== 32'h9)
-              fail($sformatf("STATUS reads %h %0d cycles into a stall of the east port, expected 9", value, cycle - hold_start));
+            if (value !== {27'd0, read_drop_flag(), 4'h9})
+              fail($sformatf("STATUS reads %h %0d cycles into a stall of the east port, expected %h", value, cycle - hold_start,
+                             {27'd0, status_read_flag, 4'h9}));
           end
           if (source.size() != NUM_SLICES)
             fail($sformatf("%0d of %0d descriptors offered in a quantum change were taken", NUM_SLICES - source.size(),
@@ -2898,6 +2996,158 @@
     endtask
 
     //------------------------------------------------------------------
+    // Drop flag in STATUS
+
+    // One read returns the flag and clears it. Both kinds of drop set it, and
+    // a STATUS write, a DROPPED read or a kept descriptor leaves it.
+    task drop_flag_reads();
+      logic [11:0] flow;
+      settle();
+      sync_round();
+      expect_register(ADDR_STATUS, 32'h7, "STATUS before the drop flag cases");
+      expect_status(4'h7, 1'b0, "STATUS with no drop since the last read");
+
+      void'(send({1'b1, 11'h2A5}, 100));
+      settle();
+      expect_status(4'h7, 1'b1, "STATUS after a drop of a flow with no slice");
+      expect_status(4'h7, 1'b0, "STATUS read a second time after a drop");
+
+      void'(send(flow_id(1, 17), 0));
+      settle();
+      write_register(ADDR_STATUS, 32'hFFFF_FFFF);
+      expect_register(ADDR_DROPPED, dropped_count, "DROPPED with the drop flag set");
+      expect_status(4'h7, 1'b1, "STATUS after a zero-length drop, a STATUS write and a DROPPED read");
+      expect_status(4'h7, 1'b0, "STATUS read a second time after a zero-length drop");
+
+      for (int index = 0; index < 24; index++) begin
+        if (index % 3 == 0) void'(send(flow_id(random_range(0, NUM_SLICES - 1), random_word()), 0));
+        else void'(send({1'b1, 11'(random_word())}, random_range(1, 16383)));
+      end
+      settle();
+      expect_status(4'h7, 1'b1, "STATUS after a train of drops");
+      expect_status(4'h7, 1'b0, "STATUS read a second time after a train of drops");
+
+      flow = flow_id(2, 44);
+      void'(send(flow, 300));
+      void'(model.file_descriptor(flow, 300));
+      settle();
+      expect_status(4'h7, 1'b0, "STATUS after a kept descriptor");
+    endtask
+
+    // A read presented at a rising edge is acknowledged three edges later. A
+    // drop offered 0 to 4 edges after that start is counted before, at and
+    // after the edge at which reg_ack rises, and one counted at that edge is
+    // left for the next read.
+    task drop_at_status_ack();
+      logic [31:0] first;
+      logic [31:0] second;
+      bit first_flag;
+      longint unsigned acknowledge;
+      int unsigned places [3];
+      places = '{0, 0, 0};
+      for (int delay = 0; delay < 5; delay++) begin
+        settle();
+        expect_register(ADDR_STATUS, 32'h7, "STATUS before a drop near a STATUS read");
+        wait_register_port();
+        @(posedge clk);
+        fork
+          register_access(1'b0, ADDR_STATUS, 32'd0, first, GLOBAL_ACK_LIMIT, 1'b0, 1'b1);
+          begin
+            repeat (delay) @(posedge clk);
+            void'(send({1'b1, 11'(delay * 100)}, 64));
+          end
+        join
+        first_flag = read_drop_flag();
+        acknowledge = last_ack_edge - 1;
+        settle();
+        read_register(ADDR_STATUS, second);
+        if (drop_count_edge < acknowledge) begin
+          places[0]++;
+          if (first_flag !== 1'b1 || read_drop_flag() !== 1'b0)
+            fail($sformatf("drop counted at edge %0d before a STATUS acknowledge at edge %0d: the model returns %0d then %0d",
+                           drop_count_edge, acknowledge, first_flag, status_read_flag));
+          if (first !== 32'h17 || second !== 32'h7)
+            fail($sformatf("drop counted at edge %0d, STATUS acknowledged at edge %0d: reads %h then %h, expected 17 then 7",
+                           drop_count_edge, acknowledge, first, second));
+        end else begin
+          places[drop_count_edge == acknowledge ? 1 : 2]++;
+          if (first_flag !== 1'b0 || read_drop_flag() !== 1'b1)
+            fail($sformatf("drop counted at edge %0d, not before a STATUS acknowledge at edge %0d: the model returns %0d then %0d",
+                           drop_count_edge, acknowledge, first_flag, status_read_flag));
+          if (first !== 32'h7 || second !== 32'h17)
+            fail($sformatf("drop counted at edge %0d, STATUS acknowledged at edge %0d: reads %h then %h, expected 7 then 17",
+                           drop_count_edge, acknowledge, first, second));
+        end
+      end
+      note($sformatf("drops counted near a STATUS read: %0d before, %0d at and %0d after the edge at which reg_ack rises",
+                     places[0], places[1], places[2]));
+      if (places[1] == 0) fail("no drop was counted at the edge that acknowledges a STATUS read");
+    endtask
+
+    // Drops offered while a flow register access waits for its slice
+    task drop_flag_in_flow_access();
+      logic [31:0] word;
+      logic [11:0] flow;
+      longint unsigned request_edge;
+      flow = flow_id(NUM_SLICES - 1, 77);
+      settle();
+      expect_register(ADDR_STATUS, 32'h7, "STATUS before drops in a flow access");
+      wait_register_port();
+      @(posedge clk);
+      request_edge = cycle;
+      fork
+        register_access(1'b0, ADDR_FLOW_BASE + 12'(flow[10:0]), 32'd0, word, FLOW_ACK_LIMIT, 1'b0, 1'b1);
+        repeat (3) void'(send({1'b1, 11'(random_word())}, 64));
+      join
+      settle();
+      if (drop_count_edge <= request_edge || drop_count_edge + 1 >= last_ack_edge)
+        fail($sformatf("drops counted up to edge %0d, outside a flow access from edge %0d to %0d", drop_count_edge,
+                       request_edge, last_ack_edge));
+      expect_status(4'h7, 1'b1, "STATUS after drops in a flow register access");
+      expect_status(4'h7, 1'b0, "STATUS read a second time after drops in a flow register access");
+    endtask
+
+    // Drops offered up to a QUANTUM write with the east port stalled. The
+    // intake takes one at the edge that ends the acknowledge cycle, which is
+    // counted in the change, and reads in the change return and clear the
+    // flag. The rest wait for the change to end.
+    task drop_flag_in_quantum_change();
+      logic [11:0] flow;
+      int unsigned length;
+      settle();
+      sync_round();
+      expect_register(ADDR_STATUS, 32'h7, "STATUS before drops in a quantum change");
+      deq_hold_low = 1'b1;
+      for (int index = 0; index < 2 * NUM_SLICES; index++) begin
+        flow = flow_id(index % NUM_SLICES, 236 + index / NUM_SLICES);
+        length = random_range(64, (1 << model.quantum) - 1);
+        void'(send(flow, length));
+        void'(model.file_descriptor(flow, length));
+      end
+      wait_source_empty();
+      wait_cycles(64);
+      expect_status(4'h3, 1'b0, "STATUS with the east port stalled");
+
+      repeat (64) void'(send({1'b1, 11'(random_word())}, 100));
+      wait_cycles(8);
+      request_quantum(model.quantum);
+      expect_status(4'h9, 1'b1, "STATUS in a quantum change entered with drops");
+      if (drop_count_edge <= quantum_ack_edge)
+        fail($sformatf("last drop counted at edge %0d, before the QUANTUM write acknowledged at edge %0d", drop_count_edge,
+                       quantum_ack_edge));
+      expect_status(4'h9, 1'b0, "STATUS read a second time in a quantum change");
+      wait_cycles(100);
+      expect_status(4'h9, 1'b0, "STATUS in a quantum change with drops offered to the closed intake");
+
+      deq_hold_low = 1'b0;
+      await_quantum();
+      settle();
+      expect_status(4'h7, 1'b1, "STATUS after drops held back by a quantum change");
+      expect_register(ADDR_DROPPED, dropped_count, "DROPPED after drops around a quantum change");
+      expect_register(ADDR_ROUND, model.round, "ROUND after a quantum change entered with drops");
+    endtask
+
+    //------------------------------------------------------------------
     // Register map, drops, quantum change in traffic, access to a busy slice
 
     task test_registers();
@@ -2911,7 +3161,7 @@
       int unsigned previous;
 
       // Reset values
-      expect_register(ADDR_ID, id_word(NUM_SLICES), "ID with metal revision 1");
+      expect_register(ADDR_ID, id_word(NUM_SLICES), "ID with metal revision 2");
       expect_register(ADDR_QUANTUM, QUANTUM_RESET, "QUANTUM reset value");
       expect_register(ADDR_ROUND, 0, "ROUND reset value");
       expect_register(ADDR_STATUS, 32'h7, "STATUS after initialization");
@@ -2935,27 +3185,45 @@
       expect_register(ADDR_ACCEPTED, 0, "ACCEPTED after a write");
       expect_register(ADDR_FLOW_COUNT, 0, "FLOW_COUNT after a write");
 
-      // Back-to-back accesses with reg_req held high
+      // Back-to-back accesses with reg_req held high, after a drop. The
+      // first STATUS read clears the flag for the one right behind it.
       begin
-        logic [11:0] addresses [4] = '{ADDR_ID, ADDR_QUANTUM, ADDR_STATUS, ADDR_ID};
-        logic [31:0] expected [4];
+        logic [11:0] addresses [5] = '{ADDR_ID, ADDR_QUANTUM, ADDR_STATUS, ADDR_STATUS, ADDR_ID};
+        logic [31:0] expected [5];
         logic [31:0] id_value;
+        void'(send({1'b1, 11'h3C3}, 100));
+        settle();
         id_value = id_word(NUM_SLICES);
-        expected = '{id_value, QUANTUM_RESET, 32'h7, id_value};
+        expected = '{id_value, QUANTUM_RESET, 32'h17, 32'h7, id_value};
         wait_register_port();
         register_lock = 1'b1;
         @(negedge clk);
         foreach (addresses[index]) begin
           longint unsigned start;
+          longint unsigned ack_edge;
+          bit acknowledged;
+          logic [31:0] data;
           reg_req = 1'b1;
           reg_write = 1'b0;
           reg_addr = addresses[index];
           start = cycle;
           do @(posedge clk); while (reg_ack !== 1'b1 && cycle - start < 20);
-          if (reg_ack !== 1'b1) fail("no reg_ack in a back-to-back sequence");
-          else if (reg_rdata !== expected[index])
-            fail($sformatf("back-to-back read %0d of %h returned %h, expected %h", index, addresses[index], reg_rdata, expected[index]));
+          acknowledged = reg_ack === 1'b1;
+          data = reg_rdata;
+          ack_edge = cycle;
+
+          // The monitor has settled the flag by the falling edge
           @(negedge clk);
+          if (!acknowledged) begin
+            fail("no reg_ack in a back-to-back sequence");
+          end else begin
+            if (addresses[index] == ADDR_STATUS && (status_read_edge != ack_edge || status_read_flag !== expected[index][4]))
+              fail($sformatf("back-to-back read %0d of STATUS: the model holds drop flag %0d from edge %0d, acknowledge at %0d",
+                             index, status_read_flag, status_read_edge, ack_edge));
+            if (data !== expected[index])
+              fail($sformatf("back-to-back read %0d of %h returned %h, expected %h", index, addresses[index], data,
+                             expected[index]));
+          end
         end
         reg_req = 1'b0;
         wait_cycles(10);
@@ -3004,6 +3272,11 @@
       // Quantum limits, each change moving G by 17
       foreach (quanta[index]) set_quantum(quanta[index]);
 
+      // Drop flag
+      drop_flag_reads();
+      drop_at_status_ack();
+      drop_flag_in_flow_access();
+
       // Drops beside normal traffic, and a dropped descriptor charges nothing
       flow = flow_id(3, 33);
       set_weight(flow, 16'h0100);
@@ -3039,6 +3312,7 @@
       // Quantum changes with the east port stalled, and at the end of a change
       quantum_under_stall();
       quantum_at_change_end();
+      drop_flag_in_quantum_change();
 
       // QUANTUM write in traffic keeps order and waits for the drain
       for (int index = 0; index < 3; index++) begin
@@ -3050,7 +3324,7 @@
         request_quantum(8 + index * 4);
         if (index == 1) begin
           wait_cycles(300);
-          read_register(ADDR_STATUS, value);
+          read_status(value, "STATUS in a quantum change in traffic");
           if (outstanding != 0 && value[3] !== 1'b1)
             fail($sformatf("quantum change over with the east port stalled and %0d descriptors held", outstanding));
           if (value[3] === 1'b1) expect_register(ADDR_QUANTUM, 8, "QUANTUM in a change in traffic");
