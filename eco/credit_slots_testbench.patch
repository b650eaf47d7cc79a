diff -ru a/tb/pcl_tb.sv b/tb/pcl_tb.sv
--- a/tb/pcl_tb.sv
+++ b/tb/pcl_tb.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] ADDR_TBL_DATA = 12'h080;
   localparam logic [11:0] ADDR_SNAP = 12'h100;
   localparam logic [11:0] ADDR_CNT = 12'h104;
-  localparam logic [31:0] ID_VALUE = 32'h5043_4C02;
+  localparam logic [31:0] ID_VALUE = 32'h5043_4C03;
   localparam int STATUS_BUSY = 16;
   localparam int STATUS_DROPPED = 17;
 
@@ -38,6 +38,8 @@
   localparam int CNT_EXTRA = 3;
   localparam int CNT_STALLS = 4;
   localparam int CNT_CREDIT = 5;
+  localparam int CREDITS = 8;            // credits of each slice after the core reset
+  localparam int TAG_ENTRIES = 16;
 
   // TABLE TARGETS
   localparam int TARGET_TREE = 0;
@@ -129,6 +131,7 @@
   int  gap_left;
   bit  key_force;                 // present a key that must not be taken
   bit  key_forced;
+  bit  key_blink;                 // offer a key in the first cycle of each slot and withdraw it
 
   int  ready_mode;                // 0 always, 1 mostly, 2 half, 3 bursts of stalls, 4 held low
   int  ready_left;
@@ -332,6 +335,40 @@
   longint withdrawn_unsure;
   bit     valid_before;
   longint extra_taken;
+
+  // CREDIT OF LOST SLOTS
+  // Each lost slot is sorted by the credit of its decision cycle, the cycle before the ready cycle.
+  // Credit counts as short where the ports show no other cause, and as left where fewer lookups are in
+  // flight than a slice has credits. Other slots stay open, and an open slot counts as short once a
+  // later slot is short with no key taken and no bank command started between them, because credits
+  // only come back in that time.
+  longint credit_free;                   // lost slots in which every slice had credit
+  longint credit_open;                   // lost slots that the ports leave open
+  longint credit_pending;                // open slots since the latest spend of a credit
+  longint credit_unsure;                 // slots of a reset window with the credit possibly short
+  longint free_unsure;                   // and with credit possibly left
+  longint credit_early [2];              // by cycle parity, until the parity is known
+  longint free_early [2];
+  longint open_early [2];
+  longint credit_decided_ports;          // slots sorted by the ports alone, for the run's summary
+  longint credit_resolved;               // open slots found short by a later slot
+  longint credit_open_total;
+  int     flight_history [2];            // lookups in flight after each of the two latest edges
+  bit     table_history [3];             // a table command may be waiting in the core
+  bit     bank_history [3];
+  int     bist_quiet;                    // edges since mbist_en was last high
+  bit     table_maybe;                   // a table command may still take a slot
+  bit     bank_maybe;                    // and it may be a bank access, which spends a credit
+  bit     table_cut;                     // a command cut by an APB reset may still be in the core
+  bit     bank_cut;
+  real    cut_time;
+  longint counter_offset [6];            // counter values set under the bench, modulo 2^32
+`ifdef PCL_RTL_HIERARCHY
+  logic   credit_short_before;           // a slice had no credit in the decision cycle
+  logic   credit_short_now;
+  longint open_short_design;             // open slots that the design decided short
+  longint pending_short_design;
+`endif
   longint extra_done;
   longint lookups_done;
 
@@ -489,9 +526,130 @@
     end
   endfunction
 
+  // CREDIT OF A LOST SLOT
+  // Read in the ready cycle, from the lookups in flight after the first edge of the decision cycle. A
+  // lookup returns its credits before its last beat leaves, so fewer lookups in flight than credits leave
+  // every slice a credit. The other causes are a table command that may be waiting in the core, a full
+  // tag FIFO and mbist_en up to three cycles behind its synchroniser.
+  typedef enum int {SLOT_FREE, SLOT_SHORT, SLOT_OPEN} slot_t;
+
+  function automatic slot_t slot_credit();
+    bit table_possible;
+    bit bank_possible;
+    bit short_possible;
+    bit other_possible;
+    table_possible = table_maybe || table_cut || table_history[0] || table_history[1] || table_history[2];
+    bank_possible = bank_maybe || bank_cut || bank_history[0] || bank_history[1] || bank_history[2];
+    short_possible = flight_history[1] + int'(bank_possible) >= CREDITS;
+    other_possible = table_possible || flight_history[1] >= TAG_ENTRIES || mbist_en || bist_quiet <= 5;
+    if (!short_possible) begin
+      return SLOT_FREE;
+    end
+    return other_possible ? SLOT_OPEN : SLOT_SHORT;
+  endfunction
+
+  function automatic void count_slot_credit(input slot_t kind);
+`ifdef PCL_RTL_HIERARCHY
+    bit short_design;
+    short_design = credit_short_before === 1'b1;
+    if (kind == SLOT_FREE && short_design) begin
+      fail("a slice had no credit in the decision cycle of a lost slot with fewer lookups in flight than credits");
+    end
+    if (kind == SLOT_SHORT && !short_design) begin
+      fail("every slice had credit in the decision cycle of a lost slot that had no other cause");
+    end
+`endif
+    case (kind)
+      SLOT_FREE: begin
+        credit_free++;
+        credit_decided_ports++;
+      end
+      SLOT_SHORT: begin
+        count[CNT_CREDIT]++;
+        credit_decided_ports++;
+`ifdef PCL_RTL_HIERARCHY
+        if (pending_short_design != credit_pending) begin
+          fail($sformatf("%0d open slots found short by a later slot, of which the design had %0d short",
+                         credit_pending, pending_short_design));
+        end
+        open_short_design -= pending_short_design;
+        pending_short_design = 0;
+`endif
+        count[CNT_CREDIT] += credit_pending;
+        credit_open -= credit_pending;
+        credit_resolved += credit_pending;
+        credit_pending = 0;
+      end
+      default: begin
+        credit_open++;
+        credit_pending++;
+        credit_open_total++;
+`ifdef PCL_RTL_HIERARCHY
+        if (short_design) begin
+          open_short_design++;
+          pending_short_design++;
+        end
+`endif
+      end
+    endcase
+  endfunction
+
+  function automatic void clear_credit_counts();
+    credit_free = 0;
+    credit_open = 0;
+    credit_pending = 0;
+    credit_unsure = 0;
+    free_unsure = 0;
+    credit_early = '{0, 0};
+    free_early = '{0, 0};
+    open_early = '{0, 0};
+    counter_offset = '{0, 0, 0, 0, 0, 0};
+`ifdef PCL_RTL_HIERARCHY
+    open_short_design = 0;
+    pending_short_design = 0;
+`endif
+  endfunction
+
+  // Slots known to count, and slots that may count, in each counter. The relation's value is the lost
+  // slots in which every slice had credit.
+  function automatic longint credit_sure();
+`ifdef PCL_RTL_HIERARCHY
+    return count[CNT_CREDIT] + open_short_design;
+`else
+    return count[CNT_CREDIT];
+`endif
+  endfunction
+
+  function automatic longint free_sure();
+`ifdef PCL_RTL_HIERARCHY
+    return credit_free + credit_open - open_short_design;
+`else
+    return credit_free;
+`endif
+  endfunction
+
+  function automatic longint credit_possible();
+    longint open;
+    open = open_early[0] + open_early[1];
+`ifndef PCL_RTL_HIERARCHY
+    open += credit_open;
+`endif
+    return credit_sure() + open + credit_unsure + credit_early[0] + credit_early[1];
+  endfunction
+
+  function automatic longint free_possible();
+    longint open;
+    open = open_early[0] + open_early[1];
+`ifndef PCL_RTL_HIERARCHY
+    open += credit_open;
+`endif
+    return free_sure() + open + free_unsure + free_early[0] + free_early[1];
+  endfunction
+
   // Everything that the core clock edge decides, read just before the edge.
   function automatic void core_edge();
     logic [31:0] beat_now;
+    slot_t       kind;
     cycle++;
     beat_now = {match_tag, match_rule, match_hit, match_last, 3'b000};
     if (core_reset_active) begin
@@ -539,8 +697,14 @@
       if (!slot_known) begin
         count[CNT_STALLS] += stalls_early[cycle[0]];
         withdrawn += withdrawn_early[cycle[0]];
+        count[CNT_CREDIT] += credit_early[cycle[0]];
+        credit_free += free_early[cycle[0]];
+        credit_open += open_early[cycle[0]];
         stalls_early = '{0, 0};
         withdrawn_early = '{0, 0};
+        credit_early = '{0, 0};
+        free_early = '{0, 0};
+        open_early = '{0, 0};
       end
       slot_known = 1'b1;
       slot_parity = cycle[0];
@@ -594,21 +758,30 @@
     // A slot is lost when key_valid is high in its ready cycle and key_ready is low. Until the first
     // key_ready after a reset shows the parity, both parities are kept apart.
     if (key_ready === 1'b0 && (key_valid || valid_before)) begin
+      kind = slot_credit();
       if (core_reset_active || core_release_edges <= CORE_SETTLE) begin
         if (key_valid) begin
           stalls_unsure++;
+          credit_unsure += (kind != SLOT_FREE);
+          free_unsure += (kind != SLOT_SHORT);
         end else begin
           withdrawn_unsure++;
         end
       end else if (!slot_known) begin
         if (key_valid) begin
           stalls_early[cycle[0]]++;
+          case (kind)
+            SLOT_SHORT: credit_early[cycle[0]]++;
+            SLOT_FREE: free_early[cycle[0]]++;
+            default: open_early[cycle[0]]++;
+          endcase
         end else begin
           withdrawn_early[cycle[0]]++;
         end
       end else if (cycle[0] == slot_parity) begin
         if (key_valid) begin
           count[CNT_STALLS]++;
+          count_slot_credit(kind);
         end else begin
           withdrawn++;
         end
@@ -616,6 +789,15 @@
     end
     valid_before = key_valid === 1'b1;
 
+    // A key taken, or a bank command that may have started, spends a credit, so open slots before it
+    // can no longer be found short by a later slot.
+    if (key_taken || bank_maybe || bank_cut) begin
+      credit_pending = 0;
+`ifdef PCL_RTL_HIERARCHY
+      pending_short_design = 0;
+`endif
+    end
+
     // MATCH HANDSHAKE
     if (!match_ready) begin
       ready_low_seen = 1'b1;
@@ -642,15 +824,37 @@
       withdrawn = 0;
       withdrawn_early = '{0, 0};
       withdrawn_unsure = 0;
+      clear_credit_counts();
+      table_maybe = 1'b0;
+      bank_maybe = 1'b0;
+      table_cut = 1'b0;
+      bank_cut = 1'b0;
       extra_taken = 0;
       extra_done = 0;
       held_valid = 1'b0;
     end
+
+    // DECISION CYCLE
+    // The next edges judge slots decided in the cycle that this edge starts.
+    flight_history[1] = flight_history[0];
+    flight_history[0] = ring_size();
+    table_history = '{table_maybe, table_history[0], table_history[1]};
+    bank_history = '{bank_maybe, bank_history[0], bank_history[1]};
+    bist_quiet = mbist_en ? 0 : (bist_quiet < 1000 ? bist_quiet + 1 : bist_quiet);
   endfunction
 
   // KEY DRIVER
   always @(negedge clk) begin : key_driver
-    if (key_force) begin
+    if (key_blink && slot_known) begin
+      if (!key_forced && key_valid && !key_taken && traffic_count < MAX_TRAFFIC) begin
+        traffic_list[traffic_count] = traffic_key;
+        traffic_count++;
+      end
+      key_valid <= (cycle + 1) % 2 != slot_parity;
+      key_data <= rand_key();
+      key_tag <= rand32();
+      key_forced = 1'b1;
+    end else if (key_force) begin
       key_valid <= 1'b1;
       key_data <= rand_key();
       key_tag <= rand32();
@@ -830,6 +1034,7 @@
   logic [31:0] apb_result_data;
   apb_status_t apb_result_status;
   longint      snap_setup_count [6];     // own counts at the setup edge of the latest SNAP
+  longint      snap_setup_free;
 
   initial begin : apb_master
     int waited;
@@ -860,6 +1065,12 @@
       if (apb_request_write && apb_request_addr[11:2] == ADDR_SNAP[11:2]) begin
         snap_setup_count = count;
         snap_setup_count[CNT_EXTRA] = extra_done;
+        snap_setup_count[CNT_CREDIT] = credit_sure();
+        snap_setup_free = free_sure();
+      end
+      if (apb_request_write && apb_request_addr[11:2] == ADDR_TBL_CMD[11:2]) begin
+        table_maybe = 1'b1;
+        bank_maybe |= apb_request_wdata[5:0] >= TARGET_BANK;
       end
       ready_low_seen = 1'b0;
       mbist_seen = mbist_en;
@@ -903,6 +1114,10 @@
       apb_result_status = apb_sample_error ? APB_ERROR : APB_OK;
       apb_result_data = apb_sample_data;
       versioned_pending = 1'b0;
+      if (apb_request_write && apb_request_addr[11:2] == ADDR_TBL_CMD[11:2] && apb_result_status == APB_OK) begin
+        table_maybe = 1'b1;
+        bank_maybe |= apb_request_wdata[5:0] >= TARGET_BANK;
+      end
 
       // Core reset windows seen from APB
       if (core_reset_active ? core_reset_pclk_edges >= 2 : core_release_pclk_edges <= 2) begin
@@ -1038,7 +1253,9 @@
   logic [31:0]  count_credit_read;
   logic [31:0]  count_extra_read;
   logic [31:0]  count_intake_read;
-  longint       withdrawn_high;          // withdrawn keys up to the answer of the latest SNAP
+  longint       free_low;                // lost slots with credit left, before and after the cut
+  longint       free_high;
+  longint       credit_width_worst;      // widest range of the credit counter at a snapshot
 
   // POSTED COMMANDS
   // TBL_CMD completes at once and tbl_busy stays set until the core has done the access. The next
@@ -1062,8 +1279,16 @@
     return 10 + int'((8.0 * slowest_slice * core_ns + PCLK_NS - 0.001) / PCLK_NS);
   endfunction
 
+  // A command cut by an APB reset is carried out ahead of the next one, so it is known done once a
+  // command started after the cut is done.
   function automatic void command_done();
     command_pending = 1'b0;
+    table_maybe = 1'b0;
+    bank_maybe = 1'b0;
+    if (command_time > cut_time) begin
+      table_cut = 1'b0;
+      bank_cut = 1'b0;
+    end
     command_length = apb_setup_cycle - command_setup;
     if (command_length > command_worst) begin
       command_worst = command_length;
@@ -1161,6 +1386,8 @@
     versioned_pending = 1'b0;
     if (status == APB_OK) begin
       command_pending = 1'b1;
+      table_maybe = 1'b1;
+      bank_maybe = target >= TARGET_BANK;
       command_setup = apb_setup_cycle;
       command_time = apb_setup_time;
       command_target = target;
@@ -1259,7 +1486,9 @@
     snap_high = count;
     snap_high[CNT_EXTRA] = extra_taken;
     snap_high[CNT_STALLS] = count[CNT_STALLS] + stalls_unsure + stalls_early[0] + stalls_early[1];
-    withdrawn_high = withdrawn + withdrawn_unsure + withdrawn_early[0] + withdrawn_early[1];
+    snap_high[CNT_CREDIT] = credit_possible();
+    free_low = snap_setup_free;
+    free_high = free_possible();
     if (status != APB_OK) begin
       return;
     end
@@ -1270,10 +1499,19 @@
 
   // Checks every counter against the bench's own count, within the window of the snapshot. As the first
   // access after a reset, the snapshot is retried while the core may still refuse it.
+  // Whether value lies in low to high, counted modulo 2^32 from low
+  function automatic bit modular_within(input logic [31:0] value, input longint low, input longint high);
+    logic [31:0] distance;
+    distance = value - low[31:0];
+    return high >= low && longint'(distance) <= high - low;
+  endfunction
+
   task automatic do_counters(input bit check_extra, input bit check_credit, input bit first);
     apb_status_t status;
     string names [6];
     int tries;
+    logic [31:0] relation;
+    longint offset;
     names = '{"lookups", "hit beats", "no-match lookups", "extra cycles", "intake stalls", "credit stalls"};
     tries = 0;
     do begin
@@ -1285,22 +1523,29 @@
       fail($sformatf("snapshot answered %s", status.name()));
       return;
     end
-    for (int i = 0; i < 5; i++) begin
-      if (i == CNT_EXTRA && !check_extra) begin
+    for (int i = 0; i < 6; i++) begin
+      if (i == CNT_EXTRA && !check_extra || i == CNT_CREDIT && !check_credit) begin
         continue;
       end
-      if (snap_values[i] < snap_low[i] || snap_values[i] > snap_high[i]) begin
-        fail($sformatf("counter %s reads %0d, expected %0d to %0d", names[i], snap_values[i], snap_low[i],
-                       snap_high[i]));
+      if (!modular_within(snap_values[i], snap_low[i] + counter_offset[i], snap_high[i] + counter_offset[i])) begin
+        fail($sformatf("counter %s reads %0d, expected %0d to %0d modulo 2^32", names[i], snap_values[i],
+                       snap_low[i] + counter_offset[i], snap_high[i] + counter_offset[i]));
       end
     end
-    // Every credit stall cycle lies in a slot whose key_ready is held low, and a slot has two cycles.
-    // Such a slot is a lost one unless its key was withdrawn before the ready cycle, and the cut may
-    // fall between the two cycles of one slot.
-    if (check_credit
-        && longint'(snap_values[CNT_CREDIT]) > 2 * longint'(snap_values[CNT_STALLS]) + withdrawn_high + 1) begin
-      fail($sformatf("credit stalls %0d exceed twice the lost slots %0d plus %0d withdrawn keys and one cut slot",
-                     snap_values[CNT_CREDIT], snap_values[CNT_STALLS], withdrawn_high));
+
+    // The intake stall counter less the credit stall counter, in 32-bit arithmetic so that it holds
+    // across the wrap of either counter, gives the lost slots in which every slice had credit.
+    if (check_credit) begin
+      relation = snap_values[CNT_STALLS] - snap_values[CNT_CREDIT];
+      offset = counter_offset[CNT_STALLS] - counter_offset[CNT_CREDIT];
+      if (!modular_within(relation, free_low + offset, free_high + offset)) begin
+        fail($sformatf("intake stalls %0d less credit stalls %0d give %0d modulo 2^32, expected %0d to %0d",
+                       snap_values[CNT_STALLS], snap_values[CNT_CREDIT], relation, free_low + offset,
+                       free_high + offset));
+      end
+      if (snap_high[CNT_CREDIT] - snap_low[CNT_CREDIT] > credit_width_worst) begin
+        credit_width_worst = snap_high[CNT_CREDIT] - snap_low[CNT_CREDIT];
+      end
     end
     count_credit_read = snap_values[CNT_CREDIT];
     count_intake_read = snap_values[CNT_STALLS];
@@ -1415,6 +1660,9 @@
       rst_n = 1'b0;
     end
     if (apb) begin
+      table_cut |= table_maybe;
+      bank_cut |= bank_maybe;
+      cut_time = $realtime;
       apb_assert_time = $realtime;
       apb_reset_active = 1'b1;
       apb_reset_edges = 0;
@@ -1762,8 +2010,12 @@
     if (queued == 0 || queued >= 16) begin
       fail($sformatf("%0d lookups queued behind the stopped match stream, expected 1 to 15", queued));
     end
-    if (counts_after[CNT_CREDIT] - counts_before[CNT_CREDIT] < 100) begin
-      fail($sformatf("credit stalls rose by %0d in 100 cycles of a stopped intake", counts_after[CNT_CREDIT] - counts_before[CNT_CREDIT]));
+    // Fewer than 16 lookups wait, so every slot of the stopped intake is lost to credit alone
+    if (counts_after[CNT_CREDIT] - counts_before[CNT_CREDIT] < 50
+        || counts_after[CNT_CREDIT] - counts_before[CNT_CREDIT] != counts_after[CNT_STALLS] - counts_before[CNT_STALLS]) begin
+      fail($sformatf("credit stalls rose by %0d and intake stalls by %0d in 100 cycles of a stopped intake",
+                     counts_after[CNT_CREDIT] - counts_before[CNT_CREDIT],
+                     counts_after[CNT_STALLS] - counts_before[CNT_STALLS]));
     end
     if (ring_size() != queued || match_ready !== 1'b0) begin
       fail("the match stream moved while it was held");
@@ -1948,16 +2200,40 @@
   // Each phase begins and ends with the intake idle, so that both snapshots are exact, and the counter
   // must have risen by the slots that the bench counted at the ports. A full-rate source with match_ready
   // high loses none, and each table command takes exactly one slot from it.
-  longint phase_counter;
-  longint phase_bench;
+  logic [31:0] phase_counter;
+  logic [31:0] phase_credit;
+  longint      phase_bench;
+  longint      phase_open;
+  localparam longint CREDIT_ALL = -2;    // every lost slot of the phase is lost to credit
+
+  // Fourteen keys of at least 60 beats fill the slices' hit FIFOs and use up the credits, while fewer
+  // lookups are in flight than the tag FIFO holds, so that the ports see credit as the only cause.
+  localparam int CREDIT_BEATS = 60;
+  localparam int CREDIT_KEYS = 14;
 `ifdef PCL_RTL_HIERARCHY
   longint     cause_count [4] = '{0, 0, 0, 0};   // table command, credit, tag FIFO, BIST
   longint     cause_base [4] = '{0, 0, 0, 0};
   logic [3:0] cause_ahead = '0;
 `endif
 
-  task automatic lost_slots_phase(input string what, input longint expected, input longint least, input int cause);
+  task automatic phase_start();
+    check_counters(1'b1, 1'b1);
+    phase_counter = count_intake_read;
+    phase_credit = count_credit_read;
+    phase_bench = count[CNT_STALLS];
+    phase_open = credit_open;
+`ifdef PCL_RTL_HIERARCHY
+    cause_base = cause_count;
+`endif
+  endtask
+
+  // Decided phases must leave no lost slot open at the ports, so that the sign-off bench checks their
+  // credit stalls exactly.
+  task automatic lost_slots_phase(input string what, input longint expected, input longint least, input int cause,
+                                  input longint credit_expected, input bit decided);
+    logic [31:0] difference;
     longint lost;
+    longint credit_lost;
     check_counters(1'b1, 1'b1);
 `ifdef PCL_RTL_HIERARCHY
     if (cause >= 0 && cause_count[cause] == cause_base[cause]) begin
@@ -1968,10 +2244,14 @@
              cause_count[3] - cause_base[3]);
     cause_base = cause_count;
 `endif
-    lost = longint'(count_intake_read) - phase_counter;
-    if (longint'(count_intake_read) != count[CNT_STALLS]) begin
+    difference = count_intake_read - phase_counter;
+    lost = difference;
+    difference = count_credit_read - phase_credit;
+    credit_lost = difference;
+    difference = count[CNT_STALLS] + counter_offset[CNT_STALLS];
+    if (count_intake_read != difference) begin
       fail($sformatf("%s: intake stall counter reads %0d at an idle intake, the ports give %0d", what,
-                     count_intake_read, count[CNT_STALLS]));
+                     count_intake_read, difference));
     end
     if (expected >= 0 && lost != expected) begin
       fail($sformatf("%s: %0d slots lost, expected %0d", what, lost, expected));
@@ -1980,10 +2260,20 @@
       fail($sformatf("%s: %0d slots lost, the phase must hold the source off for at least %0d", what, lost,
                      least));
     end
-    $display("%s: %0d slots lost, %0d at the ports, credit stalls %0d", what, lost,
-             count[CNT_STALLS] - phase_bench, count_credit_read);
+    if (credit_expected == CREDIT_ALL && credit_lost != lost || credit_expected >= 0 && credit_lost != credit_expected) begin
+      fail($sformatf("%s: %0d slots lost to credit of %0d lost, expected %0d", what, credit_lost, lost,
+                     credit_expected == CREDIT_ALL ? lost : credit_expected));
+    end
+    if (decided && credit_open != phase_open) begin
+      fail($sformatf("%s: %0d lost slots left open at the ports", what, credit_open - phase_open));
+    end
+    $display("%s: %0d slots lost, %0d at the ports, %0d to credit, %0d open at the ports, counters %0d and %0d", what,
+             lost, count[CNT_STALLS] - phase_bench, credit_lost, credit_open - phase_open, count_intake_read,
+             count_credit_read);
     phase_counter = count_intake_read;
+    phase_credit = count_credit_read;
     phase_bench = count[CNT_STALLS];
+    phase_open = credit_open;
   endtask
 
   // Keys of the loaded case with at least the given beats, or with one beat and no match for 0
@@ -2003,17 +2293,87 @@
     end
   endtask
 
-  // The source is held off while match_ready is low, for the given cycles after the intake stops.
-  task automatic held_source(input int beats, input int number, input int hold);
+  // The source is held off while match_ready is low, until the intake stops.
+  task automatic source_stopped(input int beats, input int number);
     ready_mode = 4;
     core_cycles(4);
     traffic_by_beats(beats, number);
     wait_intake_stop(40);
+  endtask
+
+  // The source is held off while match_ready is low, for the given cycles after the intake stops.
+  task automatic held_source(input int beats, input int number, input int hold);
+    source_stopped(beats, number);
     core_cycles(hold);
     ready_mode = 0;
     drain();
   endtask
 
+  // Record reads take slots of a source that the credits hold off, so those slots are lost to both causes.
+  task automatic held_source_commands(input int number, input int hold, input int commands);
+    logic [255:0] data;
+    apb_status_t status;
+    source_stopped(4, number);
+    for (int c = 0; c < commands; c++) begin
+      core_cycles(rand_below(20));
+      table_read(TARGET_RECORD + rand_below(5), rand_below(256), 1'b0, data, status);
+      if (status != APB_OK) begin
+        fail($sformatf("record read %0d in a credit stall answered %s", c, status.name()));
+      end
+    end
+    core_cycles(hold);
+    ready_mode = 0;
+    drain();
+  endtask
+
+  // Keys withdrawn before their ready cycle while the credits are out lose no slot in either counter.
+  task automatic withdrawn_in_stall(input int number, input int hold);
+    logic [31:0] held_counts [2];
+    longint withdrawn_before;
+    source_stopped(4, number);
+    key_blink = 1'b1;
+    core_cycles(8);
+    check_counters(1'b1, 1'b1);
+    held_counts = '{count_intake_read, count_credit_read};
+    withdrawn_before = withdrawn;
+    core_cycles(hold);
+    check_counters(1'b1, 1'b1);
+    key_blink = 1'b0;
+    if (count_intake_read != held_counts[0] || count_credit_read != held_counts[1] || withdrawn - withdrawn_before < hold / 3) begin
+      fail($sformatf("%0d keys withdrawn before the ready cycle, counters from %0d and %0d to %0d and %0d",
+                     withdrawn - withdrawn_before, held_counts[0], held_counts[1], count_intake_read, count_credit_read));
+    end
+    $display("withdrawn keys: %0d in a credit stall, counters stay at %0d and %0d", withdrawn - withdrawn_before,
+             count_intake_read, count_credit_read);
+    core_cycles(20);
+    ready_mode = 0;
+    drain();
+  endtask
+
+`ifdef PCL_RTL_HIERARCHY
+  // COUNTERS NEAR THE WRAP
+  // At an idle intake the intake stall counter is set 30 below 2^32 and the credit stall counter 200
+  // below, so that the next phase wraps the first alone and a later one the second. Every part of the
+  // counter is rewritten at once, at a falling edge when no carry is pending.
+  localparam logic [31:0] INTAKE_NEAR_WRAP = 32'hFFFF_FFE2;
+  localparam logic [31:0] CREDIT_NEAR_WRAP = 32'hFFFF_FF38;
+
+  task automatic counters_near_wrap();
+    logic [5:0][31:0] parts;
+    core_cycles(8);
+    @(negedge clk);
+    parts = dut.u_control.u_counters.part;
+    counter_offset[CNT_STALLS] = longint'(INTAKE_NEAR_WRAP) - count[CNT_STALLS];
+    counter_offset[CNT_CREDIT] = longint'(CREDIT_NEAR_WRAP) - credit_sure();
+    parts[CNT_STALLS] = INTAKE_NEAR_WRAP;
+    parts[CNT_CREDIT] = CREDIT_NEAR_WRAP;
+    force dut.u_control.u_counters.part = parts;
+    #0.1;
+    release dut.u_control.u_counters.part;
+    $display("counters set to %0d and %0d, below the wrap", INTAKE_NEAR_WRAP, CREDIT_NEAR_WRAP);
+  endtask
+`endif
+
   task automatic test_intake_stalls();
     logic [255:0] data;
     apb_status_t status;
@@ -2022,22 +2382,18 @@
     load_tables();
     gap_mode = 0;
     ready_mode = 0;
-    check_counters(1'b1, 1'b1);
-    phase_counter = count_intake_read;
-    phase_bench = count[CNT_STALLS];
-`ifdef PCL_RTL_HIERARCHY
-    cause_base = cause_count;
-`endif
+    phase_start();
 
     // Full rate with match_ready high
     traffic_add(0, key_count, 1);
     drain();
-    lost_slots_phase("full rate", 0, 0, -1);
-    if (count_intake_read != 0) begin
-      fail($sformatf("intake stall counter reads %0d after full-rate traffic alone", count_intake_read));
+    lost_slots_phase("full rate", 0, 0, -1, 0, 1'b1);
+    if (count_intake_read != 0 || count_credit_read != 0) begin
+      fail($sformatf("stall counters read %0d and %0d after full-rate traffic alone", count_intake_read,
+                     count_credit_read));
     end
 
-    // Table commands in full-rate traffic
+    // Table commands in full-rate traffic, which never runs short of credit
     commands = 0;
     traffic_add(0, key_count, 1);
     core_cycles(20 + rand_below(20));
@@ -2052,18 +2408,28 @@
       fail("the keys ran out before the last table command");
     end
     drain();
-    lost_slots_phase("table commands", commands, 0, 0);
+    lost_slots_phase("table commands", commands, 0, 0, 0, 1'b0);
+
+    // Credits run out behind lookups of many beats
+    load_case("backpressure");
+    load_tables();
+`ifdef PCL_RTL_HIERARCHY
+    counters_near_wrap();
+`endif
+    phase_start();
+    held_source(CREDIT_BEATS, CREDIT_KEYS, 60 + rand_below(40));
+    lost_slots_phase("credits", -1, 50, 1, CREDIT_ALL, 1'b1);
+    held_source_commands(CREDIT_KEYS, 40 + rand_below(40), 2);
+    lost_slots_phase("credits and table commands", -1, 50, 0, CREDIT_ALL, 1'b1);
+    withdrawn_in_stall(CREDIT_KEYS, 100 + rand_below(40));
+    lost_slots_phase("withdrawn keys", -1, 10, 1, CREDIT_ALL, 1'b1);
 
-    // Credits run out behind lookups of several beats, and the tag FIFO fills behind lookups of one
+    // The tag FIFO fills behind lookups of one beat
     load_case("reset");
     load_tables();
-    check_counters(1'b1, 1'b1);
-    phase_counter = count_intake_read;
-    phase_bench = count[CNT_STALLS];
-    held_source(4, 24, 60 + rand_below(40));
-    lost_slots_phase("credits", -1, 50, 1);
+    phase_start();
     held_source(0, 40, 60 + rand_below(40));
-    lost_slots_phase("tag FIFO", -1, 50, 2);
+    lost_slots_phase("tag FIFO", -1, 50, 2, -1, 1'b0);
   endtask
 
   task automatic test_apb_errors();
@@ -2441,6 +2807,9 @@
         reset_behind_stall(which, trial[0], trial[1]);
       end
     end
+    if (which != 2) begin
+      reset_in_credit_stall(which);
+    end
 
     // CTRL is cleared by the APB reset alone
     if (which != 0) begin
@@ -2460,6 +2829,41 @@
     end
   endtask
 
+  // A RESET ALONE IN A CREDIT STALL
+  // The credits run out while match_ready is low and the reset lands in the stall. A core reset clears
+  // both stall counters at the same edge and the source is held off again behind new lookups, while an
+  // APB reset leaves the counts as they are. The counters are then checked exactly at an idle intake.
+  task automatic reset_in_credit_stall(input int which);
+    longint lost_before;
+    load_case("backpressure");
+    load_tables();
+    gap_mode = 0;
+    ready_mode = 0;
+    phase_start();
+    source_stopped(CREDIT_BEATS, CREDIT_KEYS);
+    core_cycles(10 + rand_below(30));
+    check_counters(1'b1, 1'b1);
+    lost_before = count[CNT_STALLS] - phase_bench;
+    reset_pulse(which == 0, which == 1);
+    first_access();
+    traffic_by_beats(CREDIT_BEATS, CREDIT_KEYS);
+    wait_intake_stop(40);
+    core_cycles(40 + rand_below(40));
+    ready_mode = 0;
+    drain();
+    if (which == 1) begin
+      lost_slots_phase("APB reset in a credit stall", -1, 50, 1, CREDIT_ALL, 1'b1);
+    end else begin
+      check_counters(1'b1, 1'b1);
+      if (credit_open != 0 || count_credit_read < 20 || count_credit_read != credit_sure()) begin
+        fail($sformatf("core reset in a credit stall: credit stalls %0d, %0d known, %0d open, intake stalls %0d",
+                       count_credit_read, credit_sure(), credit_open, count_intake_read));
+      end
+      $display("core reset in a credit stall: %0d slots lost before it, then credit stalls %0d of %0d", lost_before,
+               count_credit_read, count_intake_read);
+    end
+  endtask
+
   // ROOTS THROUGH A CORE RESET
   // Source-address roots at 1000, 2000 and 3000, with keys on both sides of each, give the same
   // matches before and after a core reset without a reload.
@@ -2713,6 +3117,9 @@
         fail($sformatf("intake stall counter reads %0d after BIST, the ports give %0d over %0d cycles",
                        count_intake_read, count[CNT_STALLS], waited));
       end
+      if (count_credit_read != 0) begin
+        fail($sformatf("credit stall counter reads %0d after BIST with no lookup in flight", count_credit_read));
+      end
 `ifdef PCL_RTL_HIERARCHY
       if (cause_count[3] - cause_base[3] < waited / 2) begin
         fail($sformatf("%0d slots lost to BIST over %0d cycles", cause_count[3] - cause_base[3], waited));
@@ -2884,6 +3291,7 @@
     key_taken = 1'b0;
     key_force = 1'b0;
     key_forced = 1'b0;
+    key_blink = 1'b0;
     mbist_edges = 0;
     ready_before = 1'b0;
     ready_since_release = 1'b1;
@@ -2915,7 +3323,20 @@
     withdrawn = 0;
     withdrawn_early = '{0, 0};
     withdrawn_unsure = 0;
-    withdrawn_high = 0;
+    clear_credit_counts();
+    credit_decided_ports = 0;
+    credit_resolved = 0;
+    credit_open_total = 0;
+    credit_width_worst = 0;
+    flight_history = '{0, 0};
+    table_history = '{0, 0, 0};
+    bank_history = '{0, 0, 0};
+    bist_quiet = 1000;
+    table_maybe = 1'b0;
+    bank_maybe = 1'b0;
+    table_cut = 1'b0;
+    bank_cut = 1'b0;
+    cut_time = -1.0;
     valid_before = 1'b0;
     extra_taken = 0;
     extra_done = 0;
@@ -2961,6 +3382,8 @@
     drain();
     $display("%0d lookups checked, %0d core cycles, slowest table command or snapshot %0d pclk cycles", lookups_done,
              cycle, command_worst);
+    $display("credit of lost slots: %0d decided at the ports, %0d open, %0d of them found short later, widest credit range at a snapshot %0d",
+             credit_decided_ports, credit_open_total, credit_resolved, credit_width_worst);
     finish_run();
   end
 
@@ -3009,6 +3432,12 @@
     end
   end
 
+  // The term that key_ready's register reads, by cycle
+  always @(negedge clk) begin : credit_term
+    credit_short_before = credit_short_now;
+    credit_short_now = !(&dut.u_intake.credit_left);
+  end
+
   // Conditions of the intake one cycle ahead of each lost slot, by cause
   always @(negedge clk) begin : slot_causes
     if (judging && rst_n) begin
