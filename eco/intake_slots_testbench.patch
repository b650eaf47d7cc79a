diff -ru a/tb/pcl_tb.sv b/tb/pcl_tb.sv
--- a/tb/pcl_tb.sv
+++ b/tb/pcl_tb.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] ADDR_TBL_DATA = 12'h080;
   localparam logic [11:0] ADDR_SNAP = 12'h100;
   localparam logic [11:0] ADDR_CNT = 12'h104;
-  localparam logic [31:0] ID_VALUE = 32'h5043_4C01;
+  localparam logic [31:0] ID_VALUE = 32'h5043_4C02;
   localparam int STATUS_BUSY = 16;
   localparam int STATUS_DROPPED = 17;
 
@@ -324,6 +324,13 @@
   // OWN COUNTS
   longint count [6];
   longint stalls_unsure;
+  bit     slot_known;                    // the parity of the ready cycles is known since the core reset
+  bit     slot_parity;
+  longint stalls_early [2];              // by cycle parity, until the parity is known
+  longint withdrawn;                     // held slots whose key was withdrawn before the ready cycle
+  longint withdrawn_early [2];
+  longint withdrawn_unsure;
+  bit     valid_before;
   longint extra_taken;
   longint extra_done;
   longint lookups_done;
@@ -526,6 +533,17 @@
     end
     if (key_ready === 1'b1) begin
       ready_since_release = 1'b1;
+      if (slot_known && cycle[0] != slot_parity) begin
+        fail("key_ready high in a cycle of the other parity than its earlier slots");
+      end
+      if (!slot_known) begin
+        count[CNT_STALLS] += stalls_early[cycle[0]];
+        withdrawn += withdrawn_early[cycle[0]];
+        stalls_early = '{0, 0};
+        withdrawn_early = '{0, 0};
+      end
+      slot_known = 1'b1;
+      slot_parity = cycle[0];
     end
     if (!core_reset_active && core_release_edges == 8 && !ready_since_release && mbist_edges == 0) begin
       fail("key_ready did not return within 8 cycles of the core reset");
@@ -572,13 +590,31 @@
         take_key();
       end
     end
-    if (key_valid && key_ready === 1'b0) begin
+    // LOST SLOTS
+    // A slot is lost when key_valid is high in its ready cycle and key_ready is low. Until the first
+    // key_ready after a reset shows the parity, both parities are kept apart.
+    if (key_ready === 1'b0 && (key_valid || valid_before)) begin
       if (core_reset_active || core_release_edges <= CORE_SETTLE) begin
-        stalls_unsure++;
-      end else begin
-        count[CNT_STALLS]++;
+        if (key_valid) begin
+          stalls_unsure++;
+        end else begin
+          withdrawn_unsure++;
+        end
+      end else if (!slot_known) begin
+        if (key_valid) begin
+          stalls_early[cycle[0]]++;
+        end else begin
+          withdrawn_early[cycle[0]]++;
+        end
+      end else if (cycle[0] == slot_parity) begin
+        if (key_valid) begin
+          count[CNT_STALLS]++;
+        end else begin
+          withdrawn++;
+        end
       end
     end
+    valid_before = key_valid === 1'b1;
 
     // MATCH HANDSHAKE
     if (!match_ready) begin
@@ -601,6 +637,11 @@
         count[i] = 0;
       end
       stalls_unsure = 0;
+      slot_known = 1'b0;
+      stalls_early = '{0, 0};
+      withdrawn = 0;
+      withdrawn_early = '{0, 0};
+      withdrawn_unsure = 0;
       extra_taken = 0;
       extra_done = 0;
       held_valid = 1'b0;
@@ -996,6 +1037,8 @@
   logic [31:0]  snap_values [6];
   logic [31:0]  count_credit_read;
   logic [31:0]  count_extra_read;
+  logic [31:0]  count_intake_read;
+  longint       withdrawn_high;          // withdrawn keys up to the answer of the latest SNAP
 
   // POSTED COMMANDS
   // TBL_CMD completes at once and tbl_busy stays set until the core has done the access. The next
@@ -1215,7 +1258,8 @@
     snap_low = snap_setup_count;
     snap_high = count;
     snap_high[CNT_EXTRA] = extra_taken;
-    snap_high[CNT_STALLS] = count[CNT_STALLS] + stalls_unsure;
+    snap_high[CNT_STALLS] = count[CNT_STALLS] + stalls_unsure + stalls_early[0] + stalls_early[1];
+    withdrawn_high = withdrawn + withdrawn_unsure + withdrawn_early[0] + withdrawn_early[1];
     if (status != APB_OK) begin
       return;
     end
@@ -1250,11 +1294,16 @@
                        snap_high[i]));
       end
     end
-    if (check_credit && snap_values[CNT_CREDIT] > snap_values[CNT_STALLS]) begin
-      fail($sformatf("credit stalls %0d exceed intake stalls %0d", snap_values[CNT_CREDIT],
-                     snap_values[CNT_STALLS]));
+    // Every credit stall cycle lies in a slot whose key_ready is held low, and a slot has two cycles.
+    // Such a slot is a lost one unless its key was withdrawn before the ready cycle, and the cut may
+    // fall between the two cycles of one slot.
+    if (check_credit
+        && longint'(snap_values[CNT_CREDIT]) > 2 * longint'(snap_values[CNT_STALLS]) + withdrawn_high + 1) begin
+      fail($sformatf("credit stalls %0d exceed twice the lost slots %0d plus %0d withdrawn keys and one cut slot",
+                     snap_values[CNT_CREDIT], snap_values[CNT_STALLS], withdrawn_high));
     end
     count_credit_read = snap_values[CNT_CREDIT];
+    count_intake_read = snap_values[CNT_STALLS];
     count_extra_read = snap_values[CNT_EXTRA];
   endtask
 
@@ -1894,6 +1943,129 @@
     end
   endtask
 
+  // LOST KEY SLOTS
+  // The counters run goes on with these phases, since the sign-off bench takes twelve runs at most.
+  // Each phase begins and ends with the intake idle, so that both snapshots are exact, and the counter
+  // must have risen by the slots that the bench counted at the ports. A full-rate source with match_ready
+  // high loses none, and each table command takes exactly one slot from it.
+  longint phase_counter;
+  longint phase_bench;
+`ifdef PCL_RTL_HIERARCHY
+  longint     cause_count [4] = '{0, 0, 0, 0};   // table command, credit, tag FIFO, BIST
+  longint     cause_base [4] = '{0, 0, 0, 0};
+  logic [3:0] cause_ahead = '0;
+`endif
+
+  task automatic lost_slots_phase(input string what, input longint expected, input longint least, input int cause);
+    longint lost;
+    check_counters(1'b1, 1'b1);
+`ifdef PCL_RTL_HIERARCHY
+    if (cause >= 0 && cause_count[cause] == cause_base[cause]) begin
+      fail($sformatf("%s: no slot was lost to its own cause", what));
+    end
+    $display("%s: slots lost to table commands %0d, credits %0d, tag FIFO %0d, BIST %0d", what,
+             cause_count[0] - cause_base[0], cause_count[1] - cause_base[1], cause_count[2] - cause_base[2],
+             cause_count[3] - cause_base[3]);
+    cause_base = cause_count;
+`endif
+    lost = longint'(count_intake_read) - phase_counter;
+    if (longint'(count_intake_read) != count[CNT_STALLS]) begin
+      fail($sformatf("%s: intake stall counter reads %0d at an idle intake, the ports give %0d", what,
+                     count_intake_read, count[CNT_STALLS]));
+    end
+    if (expected >= 0 && lost != expected) begin
+      fail($sformatf("%s: %0d slots lost, expected %0d", what, lost, expected));
+    end
+    if (lost < least) begin
+      fail($sformatf("%s: %0d slots lost, the phase must hold the source off for at least %0d", what, lost,
+                     least));
+    end
+    $display("%s: %0d slots lost, %0d at the ports, credit stalls %0d", what, lost,
+             count[CNT_STALLS] - phase_bench, count_credit_read);
+    phase_counter = count_intake_read;
+    phase_bench = count[CNT_STALLS];
+  endtask
+
+  // Keys of the loaded case with at least the given beats, or with one beat and no match for 0
+  task automatic traffic_by_beats(input int beats, input int number);
+    int added;
+    added = 0;
+    for (int pass = 0; pass < 8 && added < number; pass++) begin
+      for (int k = 0; k < key_count && added < number; k++) begin
+        if (beats == 0 ? beat_count[0][k] == 1 && !expected_beat(0, k, 0)[12] : beat_count[0][k] >= beats) begin
+          traffic_add(k, 1, 1);
+          added++;
+        end
+      end
+    end
+    if (added < number) begin
+      fail($sformatf("%0d keys of %0d beats found, %0d wanted", added, beats, number));
+    end
+  endtask
+
+  // The source is held off while match_ready is low, for the given cycles after the intake stops.
+  task automatic held_source(input int beats, input int number, input int hold);
+    ready_mode = 4;
+    core_cycles(4);
+    traffic_by_beats(beats, number);
+    wait_intake_stop(40);
+    core_cycles(hold);
+    ready_mode = 0;
+    drain();
+  endtask
+
+  task automatic test_intake_stalls();
+    logic [255:0] data;
+    apb_status_t status;
+    int commands;
+    load_case("workload");
+    load_tables();
+    gap_mode = 0;
+    ready_mode = 0;
+    check_counters(1'b1, 1'b1);
+    phase_counter = count_intake_read;
+    phase_bench = count[CNT_STALLS];
+`ifdef PCL_RTL_HIERARCHY
+    cause_base = cause_count;
+`endif
+
+    // Full rate with match_ready high
+    traffic_add(0, key_count, 1);
+    drain();
+    lost_slots_phase("full rate", 0, 0, -1);
+    if (count_intake_read != 0) begin
+      fail($sformatf("intake stall counter reads %0d after full-rate traffic alone", count_intake_read));
+    end
+
+    // Table commands in full-rate traffic
+    commands = 0;
+    traffic_add(0, key_count, 1);
+    core_cycles(20 + rand_below(20));
+    for (int f = 0; f < 4; f++) begin
+      table_read(TARGET_RECORD + f, rand_below(256), 1'b0, data, status);
+      if (status != APB_OK) begin
+        fail($sformatf("record read %0d answered %s", f, status.name()));
+      end
+      commands++;
+    end
+    if (traffic_next >= traffic_count) begin
+      fail("the keys ran out before the last table command");
+    end
+    drain();
+    lost_slots_phase("table commands", commands, 0, 0);
+
+    // Credits run out behind lookups of several beats, and the tag FIFO fills behind lookups of one
+    load_case("reset");
+    load_tables();
+    check_counters(1'b1, 1'b1);
+    phase_counter = count_intake_read;
+    phase_bench = count[CNT_STALLS];
+    held_source(4, 24, 60 + rand_below(40));
+    lost_slots_phase("credits", -1, 50, 1);
+    held_source(0, 40, 60 + rand_below(40));
+    lost_slots_phase("tag FIFO", -1, 50, 2);
+  endtask
+
   task automatic test_apb_errors();
     logic [31:0] rdata;
     logic [31:0] ctrl;
@@ -2499,6 +2671,9 @@
       @(negedge clk);
       mbist_en = 1'b1;
       core_cycles(4);
+`ifdef PCL_RTL_HIERARCHY
+      cause_base = cause_count;
+`endif
       key_force = 1'b1;
       waited = 4;
       root = rand32();
@@ -2531,6 +2706,18 @@
       end
       key_force = 1'b0;
       core_cycles(4);
+
+      // The forced key lost every slot while BIST held the intake off
+      check_counters(1'b0, 1'b1);
+      if (longint'(count_intake_read) != count[CNT_STALLS] || count_intake_read < waited / 2) begin
+        fail($sformatf("intake stall counter reads %0d after BIST, the ports give %0d over %0d cycles",
+                       count_intake_read, count[CNT_STALLS], waited));
+      end
+`ifdef PCL_RTL_HIERARCHY
+      if (cause_count[3] - cause_base[3] < waited / 2) begin
+        fail($sformatf("%0d slots lost to BIST over %0d cycles", cause_count[3] - cause_base[3], waited));
+      end
+`endif
       mbist_en = 1'b0;
       if (r == 0) begin
         wait_command(status);
@@ -2599,6 +2786,15 @@
     wait (test_started);
     if (test_name == "counters") begin
       test_counters();
+      test_intake_stalls();
+      test_finished = 1'b1;
+    end
+  end
+
+  initial begin : run_intake_stalls
+    wait (test_started);
+    if (test_name == "intake_stalls") begin
+      test_intake_stalls();
       test_finished = 1'b1;
     end
   end
@@ -2657,7 +2853,8 @@
     if (!test_finished && test_name != "workload" && test_name != "random" && test_name != "conflict"
         && test_name != "backpressure" && test_name != "tables" && test_name != "counters"
         && test_name != "apb_errors" && test_name != "core_reset" && test_name != "apb_reset"
-        && test_name != "both_resets" && test_name != "bist" && test_name != "bist_inject") begin
+        && test_name != "both_resets" && test_name != "bist" && test_name != "bist_inject"
+        && test_name != "intake_stalls") begin
       fail({"unknown test ", test_name});
       finish_run();
     end
@@ -2712,6 +2909,14 @@
     mbist_seen = 1'b0;
     slowest_slice = 0;
     stalls_unsure = 0;
+    slot_known = 1'b0;
+    slot_parity = 1'b0;
+    stalls_early = '{0, 0};
+    withdrawn = 0;
+    withdrawn_early = '{0, 0};
+    withdrawn_unsure = 0;
+    withdrawn_high = 0;
+    valid_before = 1'b0;
     extra_taken = 0;
     extra_done = 0;
     lookups_done = 0;
@@ -2782,9 +2987,9 @@
   endtask
 
   // INTERNAL CHECKS
-  // Two behaviours that no port shows in legal operation. They name signals inside the design, which
-  // the sign-off bench may not do and a netlist does not keep, so only the four-state RTL run sets
-  // PCL_RTL_HIERARCHY.
+  // Behaviours that no port shows in legal operation, and the causes of lost slots. They name signals
+  // inside the design, which the sign-off bench may not do and a netlist does not keep, so only the
+  // four-state RTL run sets PCL_RTL_HIERARCHY.
 `ifdef PCL_RTL_HIERARCHY
   // A write answer carries no data, so the answer register holds zeros in the ack cycle of a write.
   always @(negedge clk) begin : write_answer_check
@@ -2803,6 +3008,19 @@
                      dut.slice_bist_done));
     end
   end
+
+  // Conditions of the intake one cycle ahead of each lost slot, by cause
+  always @(negedge clk) begin : slot_causes
+    if (judging && rst_n) begin
+      if (dut.u_intake.slot === 1'b1 && key_valid && key_ready === 1'b0) begin
+        for (int i = 0; i < 4; i++) begin
+          cause_count[i] += cause_ahead[i];
+        end
+      end
+      cause_ahead = {dut.u_intake.bist_run, !dut.u_intake.tag_room, !(&dut.u_intake.credit_left),
+                     dut.u_intake.start_next};
+    end
+  end
 `endif
 
   // WATCHDOG
