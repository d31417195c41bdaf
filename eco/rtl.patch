--- a/rtl/pce_page_ctl.sv
+++ b/rtl/pce_page_ctl.sv
@@ -241,9 +241,9 @@
   logic [1:0] malformed_pulse;
   logic [1:0] decode_complete;
 
-  // Descriptor fields other than address and tag are ignored.
-  logic unused_desc_bits;
-  assign unused_desc_bits = ^{desc_data[63:40], desc_data[31:29]};
+  // A descriptor with a reserved bit set is taken as any other, and its page is then refused as malformed.
+  logic desc_reserved;
+  assign desc_reserved = |{desc_data[63:40], desc_data[31:29]};
 
   always_comb begin
     for (int s = 0; s < 2; s++) begin
@@ -381,7 +381,7 @@
             slot_tag[s] <= desc_data[39:32];
             slot_headroom[s] <= cfg_headroom;
             slot_aborted[s] <= desc_match;
-            slot_malformed[s] <= 1'b0;
+            slot_malformed[s] <= desc_reserved;
             slot_rx_done[s] <= 1'b0;
             slot_lines[s] <= '0;
             slot_drain[s] <= '0;
--- a/rtl/pce_pkg.sv
+++ b/rtl/pce_pkg.sv
@@ -24,7 +24,7 @@
 
   // Format
   localparam logic [15:0] MAGIC = 16'h5043;
-  localparam logic [31:0] BLOCK_ID = 32'h5043_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h5043_4502;
   localparam logic [3:0] CODE_RAW = 4'd15;
 
   localparam logic [1:0] TAG_ZERO = 2'd0;
