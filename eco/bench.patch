diff -ru a/tb/pce_model_pkg.sv b/tb/pce_model_pkg.sv
--- a/tb/pce_model_pkg.sv
+++ b/tb/pce_model_pkg.sv
@@ -21,6 +21,9 @@
   localparam logic [1:0] TAG_DICT = 2'd2;
   localparam logic [1:0] TAG_RAW = 2'd3;
 
+  // Descriptor bits 63 to 40 and 31 to 29, which release 1.2 refuses when set
+  localparam logic [63:0] DESC_RESERVED = 64'hFFFF_FF00_E000_0000;
+
   // Malformed causes, one bit each
   typedef struct packed {
     logic bad_magic;
@@ -29,6 +32,7 @@
     logic late_end;
     logic tag_size;
     logic bad_index;
+    logic reserved_bits;
   } malformed_t;
 
   typedef struct packed {
@@ -352,6 +356,17 @@
     end
   endfunction
 
+  function automatic bit desc_reserved_set(logic [63:0] desc);
+    return (desc & DESC_RESERVED) != 0;
+  endfunction
+
+  // Status of a completion: an abort takes precedence over a malformed input
+  function automatic int expected_status(bit aborted, bit malformed);
+    if (aborted) return 1;
+    if (malformed) return 2;
+    return 0;
+  endfunction
+
   function automatic bit is_malformed(malformed_t m);
     return m != '0;
   endfunction
@@ -366,6 +381,7 @@
     if (m.late_end) text = {text, " late end"};
     if (m.tag_size) text = {text, " tags against line size"};
     if (m.bad_index) text = {text, " dictionary index past count"};
+    if (m.reserved_bits) text = {text, " reserved descriptor bits"};
     return text;
   endfunction
 
diff -ru a/tb/pce_tb.sv b/tb/pce_tb.sv
--- a/tb/pce_tb.sv
+++ b/tb/pce_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] REG_BUILD_UNPROBED = 12'h01C;
   localparam logic [11:0] REG_ENCODE_UNPROBED = 12'h020;
   localparam logic [11:0] REG_STATUS = 12'h024;
-  localparam logic [31:0] ID_VALUE = 32'h5043_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5043_4502;
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
@@ -206,9 +206,25 @@
   endfunction
 
   function automatic string page_name(int id);
+    if (desc_reserved_set(page_desc[id])) begin
+      return $sformatf("page %0d (%s, tag 0x%02h, reserved bits 0x%016h)", id, page_kind_name(page_kind[id]),
+                       page_tag(id), page_desc[id] & DESC_RESERVED);
+    end
     return $sformatf("page %0d (%s, tag 0x%02h)", id, page_kind_name(page_kind[id]), page_tag(id));
   endfunction
 
+  // Reserved descriptor bit n, counting from bit 29 up and then from bit 40 up
+  function automatic int reserved_bit(int n);
+    n = n % 27;
+    return (n < 3) ? 29 + n : 37 + n;
+  endfunction
+
+  function automatic logic [63:0] random_reserved();
+    logic [63:0] bits;
+    do bits = {page_source::next(), page_source::next()} & DESC_RESERVED; while (bits == 0);
+    return bits;
+  endfunction
+
   function automatic int page_new(int kind, int style);
     int id;
     dict_t dict;
@@ -227,6 +243,7 @@
     page_desc[id] = {page_source::next(), 32'h0};
     page_desc[id][39:32] = 8'(id);
     page_desc[id][31:0] = page_source::next();
+    page_desc[id] = page_desc[id] & ~DESC_RESERVED;
     page_kind[id] = kind;
     expect_dict[id] = fixed_dict_count(page_words[id]);
     expect_class[id] = -1;
@@ -307,6 +324,18 @@
     endcase
   endfunction
 
+  function automatic void set_reserved(int id, logic [63:0] bits);
+    page_desc[id] = page_desc[id] | (bits & DESC_RESERVED);
+  endfunction
+
+  function automatic int queue_reserved(int kind, logic [63:0] bits);
+    int id;
+    id = page_new(kind, STYLE_RULE);
+    set_reserved(id, bits);
+    page_queue(id);
+    return id;
+  endfunction
+
   // Queue a page for its descriptor, after checking what the model makes of its beats
   function automatic void page_queue(int id);
     page_t decoded;
@@ -317,8 +346,7 @@
     beat_t beats[$];
     beats = page_beats[id];
     page_decode(beats, decoded, dict, tags, codes, info);
-    page_malformed[id] = is_malformed(info.malformed);
-    if (!page_malformed[id]) begin
+    if (!is_malformed(info.malformed)) begin
       for (int k = 0; k < 1024; k++) begin
         if (decoded[k] != page_words[id][k]) begin
           fail($sformatf("bench: input of %s does not decode to its page at word %0d", page_name(id), k));
@@ -326,6 +354,8 @@
         end
       end
     end
+    info.malformed.reserved_bits = desc_reserved_set(page_desc[id]);
+    page_malformed[id] = is_malformed(info.malformed);
     job_queue.push_back(id);
   endfunction
 
@@ -933,7 +963,7 @@
       if (last_beat_edge[id] < 0 || last_beat_edge[id] > offered) begin
         fail($sformatf("completion of %s offered before its last output beat left", page_name(id)));
       end
-      expected = (aborted_at >= 0) ? STATUS_ABORTED : STATUS_DONE;
+      expected = expected_status(aborted_at >= 0, page_malformed[id]);
       beats = out_beats[id];
       text = output_check(beats, page_words[id], headroom_base[id], headroom_other[id], page_addr(id), page_tag(id),
                           value[30], size_class, count, short_flag);
@@ -981,8 +1011,8 @@
                      first_beat_edge[id]));
     end
     done_edges.push_back(offered);
-    if (status == STATUS_ABORTED) aborted_edges.push_back(offered);
-    if (status == STATUS_MALFORMED) malformed_edges.push_back(offered);
+    if (expected == STATUS_ABORTED) aborted_edges.push_back(offered);
+    if (expected == STATUS_MALFORMED) malformed_edges.push_back(offered);
     if (value[29]) begin
       any_build_capped = 1;
       build_capped_pages++;
@@ -1558,6 +1588,11 @@
       int id;
       kind = page_source::percent(50) ? PAGE_MIXED : page_source::below(PAGE_MIXED + 1);
       id = queue_new(kind, page_source::percent(50) ? STYLE_MIXED : STYLE_RULE);
+      if (k % 4 == 1) begin
+        logic [63:0] bits;
+        bits = page_source::percent(50) ? 64'd1 << reserved_bit(page_source::below(27)) : random_reserved();
+        void'(queue_reserved(page_source::below(PAGE_MIXED + 1), bits));
+      end
     end
     fork
       begin
@@ -1611,7 +1646,7 @@
     bit hit_waiting;
     int targets[5];
     bit target_hit[5];
-    cycle_limit = 40000;
+    cycle_limit = 60000;
     start_up(64);
 
     // Same cycle as the descriptor
@@ -1730,6 +1765,8 @@
     wait_drained();
     hit_pair = hit_pair && cpl_value[pair[0]][47:44] == STATUS_ABORTED && cpl_value[pair[1]][47:44] == STATUS_ABORTED;
 
+    refused_notifies();
+
     require(hit_desc, "notify in the cycle of the descriptor");
     require(hit_waiting, "notify while the completion waits behind another");
     require(hit_offer, "notify at the edge at which the completion is first offered");
@@ -1741,10 +1778,102 @@
     finish_test();
   endtask
 
+  // A refused page aborted at acceptance, in receive, in its passes, and near the edges at which a clean twin offers
+  // its first output beat and the refused page itself offers its completion. The edges come from twins accepted at
+  // the same point of the lane schedule.
+  task automatic refused_notifies();
+    int id;
+    int twin;
+    int refused_twin;
+    int held;
+    int aborted[$];
+    int offsets[5];
+    longint first_latency;
+    longint refused_latency;
+    logic [63:0] bits;
+    bit hit_schedule;
+
+    bits = random_reserved();
+    id = page_new(PAGE_RANDOM, STYLE_RULE);
+    set_reserved(id, bits);
+    notify_with_desc = id;
+    page_queue(id);
+    wait_completion(id);
+    require(notify_with_desc_edge == accept_edge[id], "refused page with a notify in the cycle of its descriptor");
+
+    id = queue_reserved(PAGE_RANDOM, 64'd1 << reserved_bit(page_source::below(27)));
+    wait_accepted(id);
+    while (rx_taken[id] < 3) tick();
+    notify_schedule(edge_count + 1, page_addr(id));
+    aborted.push_back(id);
+    for (int phase = 0; phase < 3; phase++) begin
+      id = queue_reserved(PAGE_FEW_REPEATS, random_reserved());
+      wait_received(id);
+      wait_cycles((phase == 0) ? 20 : (phase == 1) ? 200 : 480);
+      notify_schedule(edge_count + 1, page_addr(id));
+      aborted.push_back(id);
+    end
+    wait_drained();
+
+    twin = page_new(PAGE_ZERO, STYLE_RULE);
+    aligned_page(twin);
+    wait_completion(twin);
+    first_latency = first_beat_edge[twin] - accept_edge[twin];
+    wait_cycles(10);
+    refused_twin = page_copy(twin);
+    set_reserved(refused_twin, bits);
+    aligned_page(refused_twin);
+    wait_completion(refused_twin);
+    refused_latency = cpl_edge[refused_twin] - accept_edge[refused_twin];
+    wait_cycles(10);
+    note($sformatf("clean twin offers its first output beat %0d edges after acceptance, refused twin its completion %0d",
+                   first_latency, refused_latency));
+
+    // The first three edges are counted from the refused page's completion, the last two from the twin's first beat
+    hit_schedule = 1;
+    offsets = '{-1, 0, 1, 0, 8};
+    for (int k = 0; k < 5; k++) begin
+      longint target;
+      target = ((k < 3) ? refused_latency : first_latency) + offsets[k];
+      id = page_copy(twin);
+      set_reserved(id, bits);
+      aligned_page(id);
+      notify_schedule(accept_edge[id] + target, page_addr(id));
+      wait_completion(id);
+      wait_cycles(10);
+      if (cpl_edge[id] - accept_edge[id] != refused_latency) hit_schedule = 0;
+      if (target <= refused_latency) aborted.push_back(id);
+      else require(cpl_value[id][47:44] == STATUS_MALFORMED, "refused page with a notify after its completion");
+    end
+    require(hit_schedule, "refused pages on the twin's schedule");
+
+    // A refused page whose completion waits behind a held one is still in flight after the twin's first beat
+    cpl_hold = 1;
+    held = queue_new(PAGE_ZERO);
+    id = page_copy(twin);
+    set_reserved(id, bits);
+    page_queue(id);
+    wait_accepted(id);
+    while (edge_count < accept_edge[id] + first_latency + 8 || cpl_edge[held] < 0) tick();
+    notify_schedule(edge_count + 1, page_addr(id));
+    aborted.push_back(id);
+    wait_cycles(20);
+    cpl_hold = 0;
+    wait_drained();
+
+    foreach (aborted[k]) begin
+      require(cpl_edge[aborted[k]] >= 0 && abort_edge(aborted[k], cpl_edge[aborted[k]]) >= 0,
+              $sformatf("notify of %s before its completion", page_name(aborted[k])));
+    end
+  endtask
+
   task automatic test_malformed();
     int id;
     int bad[7];
-    cycle_limit = 30000;
+    int kinds[4];
+    int refused[$];
+    int twin;
+    cycle_limit = 60000;
     start_up(0);
     out_ready_percent = 90;
     for (int cause = 0; cause < 6; cause++) begin
@@ -1773,6 +1902,54 @@
         fail($sformatf("%s page completed with status %0d", cause_name(cause % 6), cpl_value[bad[cause]][47:44]));
       end
     end
+
+    // Each reserved descriptor bit alone. The first three refused pages are followed directly by a clean copy.
+    kinds = '{PAGE_COMPRESSIBLE, PAGE_ONE_WORD, PAGE_RANDOM, PAGE_ZERO};
+    for (int n = 0; n < 27; n++) begin
+      id = queue_reserved(kinds[n % 4], 64'd1 << reserved_bit(n));
+      refused.push_back(id);
+      if (n < 3) begin
+        twin = page_copy(id);
+        page_queue(twin);
+      end
+    end
+
+    // Several bits at once
+    refused.push_back(queue_reserved(PAGE_MIXED, DESC_RESERVED));
+    refused.push_back(queue_reserved(PAGE_ZERO, 64'h8000_0100_2000_0000));
+    refused.push_back(queue_reserved(PAGE_FEW_REPEATS, random_reserved()));
+    void'(queue_new(PAGE_COMPRESSIBLE));
+
+    // A malformed header or stream as well
+    for (int cause = 0; cause < 6; cause++) begin
+      id = page_new_malformed(cause);
+      set_reserved(id, (cause % 2 == 0) ? random_reserved() : 64'd1 << reserved_bit(5 * cause));
+      page_queue(id);
+      refused.push_back(id);
+    end
+    id = page_new_malformed(EARLY_END, 1);
+    set_reserved(id, random_reserved());
+    page_queue(id);
+    refused.push_back(id);
+    void'(queue_new(PAGE_ONE_WORD));
+    wait_drained();
+
+    // Refused and aborted
+    id = page_new_malformed(BAD_INDEX);
+    set_reserved(id, random_reserved());
+    page_queue(id);
+    wait_accepted(id);
+    notify_schedule(edge_count + 1, page_addr(id));
+    wait_drained();
+    require(cpl_edge[id] >= 0 && abort_edge(id, cpl_edge[id]) >= 0, "refused page aborted before its completion");
+
+    // Each refused page is taken to its last beat
+    foreach (refused[k]) begin
+      if (rx_taken[refused[k]] != page_beats[refused[k]].size()) begin
+        fail($sformatf("%s: %0d of its %0d input beats taken", page_name(refused[k]), rx_taken[refused[k]],
+                       page_beats[refused[k]].size()));
+      end
+    end
     finish_test();
   endtask
 
@@ -2075,6 +2252,7 @@
     // Address bits 1 and 0 are ignored
     axi_write(12'h005, 32'h0000_0001, 4'hF);
     expect_read(12'h007, 1, OKAY);
+    expect_read(12'h003, ID_VALUE, OKAY);
     wait_accepted(id);
     axi_write(12'h00B, 32'h0000_0123, 4'hF);
     expect_read(12'h009, 32'h123, OKAY);
@@ -2107,17 +2285,20 @@
     axi_order = 0;
     axi_ready_delay = 0;
 
-    // Counters while pages run: good, aborted and malformed
+    // Counters while pages run: good, aborted, malformed, and refused for reserved bits, once also aborted
     axi_write(REG_HEADROOM, 96);
-    for (int k = 0; k < 6; k++) begin
+    for (int k = 0; k < 8; k++) begin
       if (k == 2) ids.push_back(page_new_malformed(BAD_MAGIC));
       else ids.push_back(page_new((k % 2 == 0) ? PAGE_COMPRESSIBLE : PAGE_ZERO, STYLE_RULE));
+      if (k >= 6) set_reserved(ids[k], 64'd1 << reserved_bit(7 * k));
       page_queue(ids[k]);
     end
     fork
       begin
         wait_accepted(ids[4]);
         notify_schedule(edge_count + 1, page_addr(ids[4]));
+        wait_received(ids[7]);
+        notify_schedule(edge_count + 1, page_addr(ids[7]));
       end
       begin
         while (job_queue.size() > 0 || flight.size() > 0) begin
@@ -2265,6 +2446,7 @@
     void'(queue_new(PAGE_ONE_WORD));
     void'(queue_new(PAGE_MIXED, STYLE_MIXED));
     void'(queue_new(PAGE_FEW_REPEATS));
+    void'(queue_reserved(PAGE_COMPRESSIBLE, random_reserved()));
     finish_test();
   endtask
 
