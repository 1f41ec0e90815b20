diff -ruN a/rtl/ahc_apb_slave.sv b/rtl/ahc_apb_slave.sv
--- a/rtl/ahc_apb_slave.sv
+++ b/rtl/ahc_apb_slave.sv
@@ -32,7 +32,7 @@
   input  logic                          engine_ready
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4148_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h4148_4302;
   localparam logic [CROSS_ADDRESS_BITS-1:0] LAST_PAIR = CROSS_ADDRESS_BITS'(CONFIG_PAIRS - 1);
 
   typedef enum logic [2:0] {
diff -ruN a/rtl/ahc_lookup.sv b/rtl/ahc_lookup.sv
--- a/rtl/ahc_lookup.sv
+++ b/rtl/ahc_lookup.sv
@@ -610,7 +610,8 @@
       maint_done <= s2_valid && s2_maint_last;
       count_hit <= s2_valid && s2_send && !data_parity_bad;
       count_parity <= s2_valid && s2_send && data_parity_bad;
-      count_exceed <= sends && !next_conform;
+      // path errors are not policing violations
+      count_exceed <= sends && !next_conform && !s2_send_error;
       count_desc <= sends;
     end
   end
diff -ruN a/tb/wimble_ahc_tb.sv b/tb/wimble_ahc_tb.sv
--- a/tb/wimble_ahc_tb.sv
+++ b/tb/wimble_ahc_tb.sv
@@ -20,7 +20,14 @@
   localparam logic [11:0] CNT_PARITY_ADDRESS = 12'h038;
   localparam logic [11:0] CNT_EXCEED_ADDRESS = 12'h03C;
   localparam logic [11:0] CNT_DESC_ADDRESS = 12'h040;
-  localparam logic [31:0] ID_VALUE = 32'h4148_4301;
+
+  // FUNCTION REVISION
+`ifdef WIMBLE_AHC_A1
+  localparam bit REVISION_A1 = 1'b1;
+`else
+  localparam bit REVISION_A1 = 1'b0;
+`endif
+  localparam logic [31:0] ID_VALUE = REVISION_A1 ? 32'h4148_4302 : 32'h4148_4301;
   localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
 
   // A request, fill or APB access may still complete on the fourth edge after its reset port falls, when
@@ -890,7 +897,7 @@
       descriptor_latencies.push_back(latency);
     end
     n_desc++;
-    if (!hdr_data[40]) n_exceed++;
+    if (!hdr_data[40] && !(REVISION_A1 && hdr_data[41])) n_exceed++;
     if (hdr_data[42]) n_parity++;
     if (hdr_data[41]) n_path_error++;
     if (hdr_data[42] && !parity_run) fail($sformatf("descriptor wr_id %04h has parity_error set with no fault injected", hdr_data[15:0]));
@@ -2105,7 +2112,7 @@
     read_occupancy(entries, parked);
     if (entries != 0 || parked != 0) fail($sformatf("OCCUPANCY when idle reads %0d entries and %0d parked", entries, parked));
     apb_expect(CNT_MERGE_ADDRESS, 32'd1, "CNT_MERGE");
-    expected_counts = '{3, 2, 1, 2, 1, 1, 0, 2, 4};
+    expected_counts = '{3, 2, 1, 2, 1, 1, 0, REVISION_A1 ? 1 : 2, 4};
     foreach (counters[i])
       apb_expect(counters[i], 32'(expected_counts[i]), $sformatf("counter at %03h after the known sequence", counters[i]));
     check_counters("known sequence");
