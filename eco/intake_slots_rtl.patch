diff -ru a/rtl/top/pcl_apb.sv b/rtl/top/pcl_apb.sv
--- a/rtl/top/pcl_apb.sv
+++ b/rtl/top/pcl_apb.sv
@@ -37,7 +37,7 @@
   input  logic [14:0]         status
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5043_4C01;
+  localparam logic [31:0] ID_VALUE = 32'h5043_4C02;
 
   // WORD ADDRESSES
   localparam logic [9:0] WORD_ID = 10'h000;
diff -ru a/rtl/top/pcl_intake.sv b/rtl/top/pcl_intake.sv
--- a/rtl/top/pcl_intake.sv
+++ b/rtl/top/pcl_intake.sv
@@ -156,7 +156,7 @@
       evt_credit_stall <= 1'b0;
     end else begin
       evt_lookup <= take_key;
-      evt_intake_stall <= key_valid && !key_ready;
+      evt_intake_stall <= slot && key_valid && !key_ready;
       evt_credit_stall <= key_valid && !(&credit_left);
     end
   end
