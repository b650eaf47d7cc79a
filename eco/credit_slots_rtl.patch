diff -ru a/rtl/top/pcl_apb.sv b/rtl/top/pcl_apb.sv
--- a/rtl/top/pcl_apb.sv
+++ b/rtl/top/pcl_apb.sv
@@ -37,7 +37,7 @@
   input  logic [14:0]         status
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5043_4C02;
+  localparam logic [31:0] ID_VALUE = 32'h5043_4C03;
 
   // WORD ADDRESSES
   localparam logic [9:0] WORD_ID = 10'h000;
diff -ru a/rtl/top/pcl_intake.sv b/rtl/top/pcl_intake.sv
--- a/rtl/top/pcl_intake.sv
+++ b/rtl/top/pcl_intake.sv
@@ -53,6 +53,7 @@
   logic [1:0]        table_slice;
   logic              table_credit;
   logic              start_next;
+  logic              slot_credit;       // every slice had credit when the coming slot was decided
   logic              take_key;
   logic [8:0]        key_pipe;
   logic [8:0]        table_pipe;
@@ -98,6 +99,14 @@
     end
   end
 
+  // CREDIT AT THE DECISION
+  // The credit state that key_ready's register reads is kept for the ready cycle, so that the credit
+  // stall event counts the slots lost while a slice was short. It needs no reset: the event is
+  // qualified by the slot register and key_ready, which are reset.
+  always_ff @(posedge clk) begin
+    slot_credit <= &credit_left;
+  end
+
   // KEY REGISTER
   pcl_clock_gate u_key_gate (
     .clk(clk),
@@ -157,7 +166,7 @@
     end else begin
       evt_lookup <= take_key;
       evt_intake_stall <= slot && key_valid && !key_ready;
-      evt_credit_stall <= key_valid && !(&credit_left);
+      evt_credit_stall <= slot && key_valid && !key_ready && !slot_credit;
     end
   end
 
