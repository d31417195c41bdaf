--- a/rtl/pce.sv
+++ b/rtl/pce.sv
@@ -102,6 +102,7 @@
   logic                    enc_slot;
   logic [LANES-1:0]        enc_pass_done;
   logic [LANES-1:0][9:0]   enc_pass_unresolved;
+  logic [LANES-1:0][4:0]   enc_lines_unread;
   logic [LANES-1:0]        enc_rd_req;
   logic [LANES-1:0][6:0]   enc_rd_row;
   logic [LANES-1:0]        enc_rd_grant;
@@ -279,6 +280,7 @@
     .enc_slot            (enc_slot),
     .enc_pass_done       (enc_pass_done),
     .enc_pass_unresolved (enc_pass_unresolved),
+    .enc_lines_unread    (enc_lines_unread),
     .ct_idle             (ct_idle),
     .ct_clear            (ct_clear),
     .dict_build_start    (dict_build_start),
@@ -426,6 +428,7 @@
       .slot            (enc_slot),
       .pass_done       (enc_pass_done[k]),
       .pass_unresolved (enc_pass_unresolved[k]),
+      .lines_unread    (enc_lines_unread[k]),
       .rd_req          (enc_rd_req[k]),
       .rd_row          (enc_rd_row[k]),
       .rd_grant        (enc_rd_grant[k]),
--- a/rtl/pce_enc_lane.sv
+++ b/rtl/pce_enc_lane.sv
@@ -2,8 +2,9 @@
 // in turn, and serves the build and encode passes. In build it passes over zero and narrow words and moves the
 // others into the window, one a cycle or an equal pair together, straight from the arriving line word when nothing
 // older waits and otherwise from the buffer. In encode it does the same with the words whose bucket is set in the
-// dictionary mask, and once every answer of a line is in, it packs the line two words a cycle from the buffer and
-// writes it back unless it stays raw. A buffer takes the next read as soon as its line starts to be packed.
+// dictionary mask until the encode cap, and once every answer of a line is in, it packs the line two words a cycle from
+// the buffer and writes it back unless it stays raw. A buffer takes the next read as soon as its line starts to be
+// packed.
 
 module pce_enc_lane
   import pce_pkg::*;
@@ -21,6 +22,7 @@
   input  logic slot,
   output logic pass_done,
   output logic [9:0] pass_unresolved,
+  output logic [4:0] lines_unread,
 
   output logic rd_req,
   output logic [6:0] rd_row,
@@ -81,6 +83,7 @@
   logic [1:0][3:0] buffer_arrived;
   logic [1:0][15:0] buffer_remaining;
   logic [1:0][15:0] buffer_lookup;
+  logic [1:0][15:0] buffer_skipped;
   logic [1:0][7:0] buffer_equal;
   logic [1:0][15:0][3:0] buffer_slot;
   logic [1:0][7:0][63:0] buffer_data;
@@ -228,15 +231,22 @@
   end
 
   // Classification
+  // After the encode cap no word enters the window, since its lookup could not be issued and an entry would hold
+  // the window until its line is packed. Such a word is marked skipped in the buffer and coded raw.
+  logic encode_capped;
   logic [1:0] arrival_lookup;
   logic [1:0] arrival_candidate;
+  logic [1:0] arrival_skipped;
   logic [1:0] arrival_wide;
 
+  assign encode_capped = pass_encode & stopped;
+
   always_comb begin
     for (int x = 0; x < 2; x++) begin
       arrival_lookup[x] = pass_encode & ~arrival_zero[x] & ~arrival_narrow[x] & dict_mask[arrival_hash[x]];
       arrival_wide[x] = arrival_valid & ~arrival_zero[x] & ~arrival_narrow[x];
-      arrival_candidate[x] = pass_encode ? arrival_valid & arrival_lookup[x] : arrival_wide[x];
+      arrival_candidate[x] = pass_encode ? arrival_valid & arrival_lookup[x] & ~stopped : arrival_wide[x];
+      arrival_skipped[x] = arrival_lookup[x] & stopped;
     end
   end
 
@@ -269,7 +279,7 @@
   logic [63:0] pack_data;
 
   always_comb begin
-    take_allowed = pass_active & (pass_encode | ~stopped);
+    take_allowed = pass_active & ~stopped;
 
     // Straight from the arriving pair
     arrival_high = ~arrival_candidate[0];
@@ -365,6 +375,7 @@
   logic [1:0] pack_tag;
   logic [5:0] pack_line;
   logic [1:0] pair_lookup;
+  logic [1:0] pair_skipped;
   logic [1:0] pair_dict;
   logic [1:0] unprobed;
 
@@ -386,8 +397,9 @@
   always_comb begin
     for (int x = 0; x < 2; x++) begin
       pair_lookup[x] = buffer_lookup[pack_buffer][2*pack_pair+x];
+      pair_skipped[x] = buffer_skipped[pack_buffer][2*pack_pair+x];
       query_slot[x] = buffer_slot[pack_buffer][2*pack_pair+x];
-      pair_dict[x] = pair_lookup[x] & query_hit[x];
+      pair_dict[x] = pair_lookup[x] & ~pair_skipped[x] & query_hit[x];
     end
     pair_go = pack_active & pair_ready;
   end
@@ -419,11 +431,13 @@
         end
       end
       for (int x = 0; x < 2; x++) begin
-        unprobed[x] <= pair_go & pair_lookup[x] & query_unprobed[x];
+        unprobed[x] <= pair_go & pair_lookup[x] & (pair_skipped[x] | query_unprobed[x]);
       end
     end
   end
 
+  assign lines_unread = lines_left;
+
   assign release_valid = pair_go & (pack_pair == 3'd0);
   assign release_line = pack_tag;
 
@@ -477,6 +491,10 @@
             end
           end
 
+          if (encode_capped) begin
+            buffer_remaining[b] <= '0;
+          end
+
           if (arrival_valid & (arrival_buffer == 1'(b))) begin
             buffer_arrived[b] <= buffer_arrived[b] + 4'd1;
             for (int pair = 0; pair < 8; pair++) begin
@@ -499,10 +517,14 @@
       if (raise & (request_buffer_next == 1'(b))) begin
         buffer_line[b] <= request_line_next;
       end
+      if (encode_capped) begin
+        buffer_skipped[b] <= buffer_skipped[b] | buffer_remaining[b];
+      end
       if (arrival_valid & (arrival_buffer == 1'(b))) begin
         for (int pair = 0; pair < 8; pair++) begin
           if (arrival_pair == 3'(pair)) begin
             buffer_lookup[b][2*pair+:2] <= arrival_lookup;
+            buffer_skipped[b][2*pair+:2] <= arrival_skipped;
           end
         end
         buffer_equal[b][arrival_pair] <= arrival_equal;
--- a/rtl/pce_page_ctl.sv
+++ b/rtl/pce_page_ctl.sv
@@ -49,6 +49,7 @@
   output logic enc_slot,
   input  logic [LANES-1:0] enc_pass_done,
   input  logic [LANES-1:0][9:0] enc_pass_unresolved,
+  input  logic [LANES-1:0][4:0] enc_lines_unread,
 
   input  logic [CT_BANKS-1:0] ct_idle,
   output logic ct_clear,
@@ -77,7 +78,7 @@
   // A page has 1,024 words and six lanes report at most 10 bits each.
   localparam int UNPROBED_BITS = 11;
   localparam int LANE_SUM_BITS = 13;
-  localparam int CAP_BITS = $clog2((BUILD_CAP > ENCODE_CAP) ? BUILD_CAP : ENCODE_CAP);
+  localparam int CAP_BITS = $clog2(BUILD_CAP);
   localparam int LINE_PULSE_BITS = $clog2(LANES + 1);
 
   // A pass that reads the page image starts WRITE_DRAIN cycles after the last write pulse of the pass before.
@@ -159,6 +160,12 @@
   logic [2:0] table_state;
   logic [CAP_BITS-1:0] cap_left;
   logic cap_running;
+  logic [8:0] budget_left;
+  logic [4:0] lines_most;
+  logic [4:0] lines_most_q;
+  logic [8:0] tail_q;
+  logic build_over;
+  logic over_budget;
   logic [LANES-1:0] lane_finished;
   logic lanes_finished;
   logic [1:0] idle_hold;
@@ -435,6 +442,24 @@
     end
   end
 
+  // Encode budget, from the lane with the most lines still to read
+  always_comb begin
+    lines_most = '0;
+    for (int k = 0; k < LANES; k++) begin
+      if (enc_lines_unread[k] > lines_most) begin
+        lines_most = enc_lines_unread[k];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    lines_most_q <= lines_most;
+    tail_q <= 9'(TAIL_CYCLES) + 9'(LINE_CYCLES) * 9'(lines_most_q);
+  end
+
+  assign build_over = table_state == TABLE_BUILD && cap_left == '0;
+  assign over_budget = table_state == TABLE_ENCODE && budget_left <= tail_q;
+
   // Count-table passes
   assign lanes_finished = &(lane_finished | enc_pass_done);
   assign build_go = table_state == TABLE_IDLE && slot_state[table_ptr] == SLOT_DECODED;
@@ -445,6 +470,7 @@
       table_state <= TABLE_IDLE;
       table_ptr <= 1'b0;
       cap_left <= '0;
+      budget_left <= '0;
       cap_running <= 1'b0;
       lane_finished <= '0;
       idle_hold <= '0;
@@ -462,16 +488,19 @@
       lane_finished <= lane_finished | enc_pass_done;
 
       // Cap
-      // The stop pulse comes exactly BUILD_CAP or ENCODE_CAP cycles after the start pulse, unless every lane
-      // has finished by then.
-      pass_stop_q <= cap_running && cap_left == '0 && !lanes_finished;
+      // The stop pulse comes exactly BUILD_CAP cycles after the start of build, or in encode as soon as the pass
+      // is over its budget, unless every lane has finished by then.
+      pass_stop_q <= cap_running && (build_over || over_budget) && !lanes_finished;
       if (cap_running) begin
-        if (cap_left == '0) begin
+        if (build_over || over_budget) begin
           cap_running <= 1'b0;
-        end else begin
+        end else if (table_state == TABLE_BUILD) begin
           cap_left <= cap_left - 1'b1;
         end
       end
+      if (budget_left != '0) begin
+        budget_left <= budget_left - 1'b1;
+      end
 
       case (table_state)
         TABLE_IDLE: begin
@@ -509,7 +538,7 @@
         TABLE_MOVE: begin
           if (dict_move_done) begin
             encode_start_q <= 1'b1;
-            cap_left <= CAP_BITS'(ENCODE_CAP - 1);
+            budget_left <= 9'(ENCODE_BUDGET - 1);
             cap_running <= 1'b1;
             lane_finished <= '0;
             table_state <= TABLE_ENCODE;
--- a/rtl/pce_pkg.sv
+++ b/rtl/pce_pkg.sv
@@ -15,7 +15,14 @@
 
   // Passes
   localparam int BUILD_CAP = 400;
-  localparam int ENCODE_CAP = 200;
+  // Encode stops its lookups once the lines still to be read would run the pass past its budget, counting
+  // LINE_CYCLES for each such line and TAIL_CYCLES for the lines in the buffers and the pipeline. The budget is
+  // the time to code a lane's lines one after the other and ENCODE_SLACK cycles of waiting for lookups.
+  localparam int LINE_CYCLES = 12;
+  localparam int TAIL_CYCLES = 40;
+  localparam int ENCODE_SLACK = 108;
+  localparam int LANE_LINES = (64 + LANES - 1) / LANES;
+  localparam int ENCODE_BUDGET = ENCODE_SLACK + LINE_CYCLES * LANE_LINES;
   localparam int WINDOW = 16;
   localparam int PENDING_DEPTH = 4;
   localparam int DICT_QUEUE_DEPTH = 8;
@@ -24,7 +31,7 @@
 
   // Format
   localparam logic [15:0] MAGIC = 16'h5043;
-  localparam logic [31:0] BLOCK_ID = 32'h5043_4502;
+  localparam logic [31:0] BLOCK_ID = 32'h5043_4503;
   localparam logic [3:0] CODE_RAW = 4'd15;
 
   localparam logic [1:0] TAG_ZERO = 2'd0;
