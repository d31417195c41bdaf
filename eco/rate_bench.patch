--- a/tb/pce_pages_pkg.sv
+++ b/tb/pce_pages_pkg.sv
@@ -23,11 +23,15 @@
     PAGE_LAST_RETRY,
     PAGE_SATURATED,
     PAGE_NARROW_FIRST,
-    PAGE_LANE_REPEATS
+    PAGE_LANE_REPEATS,
+    PAGE_ONE_BANK
   } page_kind_t;
 
   localparam word_t FLOAT_ONE = 32'h3F80_0000;
 
+  // Hash 0x1E8, bank 0. Changing bits 7 to 2 keeps the bank and moves the home row.
+  localparam word_t ONE_BANK_WORD = 32'h5A00_0163;
+
   function automatic string page_kind_name(int kind);
     case (kind)
       PAGE_ZERO: return "zero";
@@ -48,6 +52,7 @@
       PAGE_SATURATED: return "two words of one bank past the count limit";
       PAGE_NARROW_FIRST: return "narrow word 15 before long payloads";
       PAGE_LANE_REPEATS: return "lookups repeated in a lane's next lines";
+      PAGE_ONE_BANK: return "64 words of one count-table bank, 16 times each";
       default: return "mixed lines";
     endcase
   endfunction
@@ -376,6 +381,12 @@
           end
         end
 
+        // Word k is word k mod 64 of a set of wide words, all of count-table bank 0 and each in a bucket of its own.
+        // At four lanes every line of a lane holds the same 16 words, so every probe and lookup waits for bank 0.
+        PAGE_ONE_BANK: begin
+          for (int k = 0; k < 1024; k++) page[k] = ONE_BANK_WORD ^ 32'(4 * (k % 64));
+        end
+
         default: begin
           word_t pool[128];
           int pool_size;
--- a/tb/pce_tb.sv
+++ b/tb/pce_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] REG_BUILD_UNPROBED = 12'h01C;
   localparam logic [11:0] REG_ENCODE_UNPROBED = 12'h020;
   localparam logic [11:0] REG_STATUS = 12'h024;
-  localparam logic [31:0] ID_VALUE = 32'h5043_4502;
+  localparam logic [31:0] ID_VALUE = 32'h5043_4503;
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
@@ -2384,6 +2384,14 @@
                                         span / 2));
       end
     end
+
+    // One repeated word waits for no lookup, so every one of its 1,024 copies is coded from the dictionary
+    foreach (repeat_ids[k]) begin
+      require(!cpl_value[repeat_ids[k]][30], $sformatf("%s without encode cap", page_name(repeat_ids[k])));
+    end
+
+    // Pages that reach both caps, back to back
+    one_bank_stream();
     finish_test();
   endtask
 
@@ -2519,6 +2527,91 @@
     end
   endtask
 
+  // Completion interval of one-bank pages by lane count, from the budget of the count-table passes
+  localparam int ONE_BANK_BOUND[3:6] = '{860, 800, 750, 730};
+  localparam int ONE_BANK_PAGES = 8;
+
+  // Pages whose every probe and lookup goes to count-table bank 0, so that both caps are reached, sent back to back.
+  // Each interval between first offers of completions must stay within the bound, from the second completion on.
+  task automatic one_bank_stream();
+    int ids[$];
+    int bound;
+    int over;
+    longint interval;
+    longint shortest;
+    longint longest;
+    longint previous;
+    bound = (lanes >= 3 && lanes <= 6) ? ONE_BANK_BOUND[lanes] : 0;
+
+    // Every word wide and no old dictionary, so every line is sent raw
+    for (int k = 0; k < ONE_BANK_PAGES; k++) begin
+      int id;
+      dict_t dict;
+      beat_t beats[$];
+      id = page_new(PAGE_ONE_BANK, STYLE_RULE);
+      for (int d = 0; d < DICT_WORDS; d++) dict[d] = 32'd0;
+      page_source::compose(page_words[id], dict, 0, STYLE_RULE, -1, -1, beats);
+      if (beats.size() != 130 || beats[0][26:20] != 0 || beats[1] != '1) begin
+        fail($sformatf("bench: input of %s is not 64 raw lines without a dictionary", page_name(id)));
+      end
+      page_beats[id] = beats;
+      page_queue(id);
+      ids.push_back(id);
+    end
+
+    // Intervals from the first offers
+    over = 0;
+    shortest = 0;
+    longest = 0;
+    previous = 0;
+    for (int k = 0; k < ONE_BANK_PAGES; k++) begin
+      int id;
+      logic [63:0] value;
+      string timing;
+      id = ids[k];
+      wait_completion(id);
+      if (cpl_edge[id] < 0) begin
+        finish_test();
+        return;
+      end
+      value = cpl_value[id];
+      if (k == 0) begin
+        timing = $sformatf("%0d cycles after the first descriptor was accepted", cpl_edge[id] - accept_edge[ids[0]]);
+      end else begin
+        interval = cpl_edge[id] - previous;
+        if (k == 1 || interval < shortest) shortest = interval;
+        if (interval > longest) longest = interval;
+        timing = $sformatf("interval %0d cycles", interval);
+        if (bound > 0 && interval > bound) begin
+          over++;
+          timing = {timing, $sformatf(", above %0d", bound)};
+        end
+      end
+      previous = cpl_edge[id];
+      $display("completion %0d at cycle %0d, %s (%s: %0d beats, class %0d, %0d dictionary words, %s%s)", k + 1,
+               cpl_edge[id], timing, page_name(id), value[63:56], value[43:40], value[54:48],
+               value[29] ? "build capped" : "build not capped", value[30] ? ", encode capped" : ", encode not capped");
+      if (!value[29] || !value[30]) begin
+        fail($sformatf("completion of %s without both caps: build_capped %0d, encode_capped %0d", page_name(id),
+                       value[29], value[30]));
+      end
+    end
+    $display("completion intervals at %0d lanes: min %0d, average %.1f, max %0d cycles, bound %s", lanes, shortest,
+             real'(cpl_edge[ids[ONE_BANK_PAGES - 1]] - cpl_edge[ids[0]]) / (ONE_BANK_PAGES - 1), longest,
+             (bound > 0) ? $sformatf("%0d", bound) : "none");
+    if (over > 0) begin
+      fail($sformatf("%0d of %0d completion intervals above %0d cycles at %0d lanes, the longest %0d", over,
+                     ONE_BANK_PAGES - 1, bound, lanes, longest));
+    end
+  endtask
+
+  task automatic test_one_bank();
+    cycle_limit = 30000;
+    start_up(0);
+    one_bank_stream();
+    finish_test();
+  endtask
+
   // One process for each test
   function automatic bit test_is(string name);
     string given;
@@ -2538,12 +2631,13 @@
   initial if (test_is("stall")) test_stall();
   initial if (test_is("lanes_short")) test_lanes_short();
   initial if (test_is("dictionary")) test_dictionary();
+  initial if (test_is("one_bank")) test_one_bank();
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
     if (!(test_is("workload") || test_is("random") || test_is("gaps") || test_is("notify") || test_is("malformed") ||
           test_is("reset") || test_is("registers") || test_is("directed") || test_is("stall") ||
-          test_is("lanes_short") || test_is("dictionary"))) begin
+          test_is("lanes_short") || test_is("dictionary") || test_is("one_bank"))) begin
       $display("BENCH FAIL: unknown test %s", test_name);
       $finish;
     end
