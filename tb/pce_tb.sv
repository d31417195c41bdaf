// Self-checking testbench of the page recompression engine

module pce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pce_model_pkg::*;
  import pce_pages_pkg::*;

  localparam int MAX_PAGES = 512;
  localparam int MAX_BEATS = 138;
  localparam longint WATCHDOG_CYCLES = 6000;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_HEADROOM = 12'h008;
  localparam logic [11:0] REG_LANES = 12'h00C;
  localparam logic [11:0] REG_PAGES_DONE = 12'h010;
  localparam logic [11:0] REG_PAGES_ABORTED = 12'h014;
  localparam logic [11:0] REG_PAGES_MALFORMED = 12'h018;
  localparam logic [11:0] REG_BUILD_UNPROBED = 12'h01C;
  localparam logic [11:0] REG_ENCODE_UNPROBED = 12'h020;
  localparam logic [11:0] REG_STATUS = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h5043_4501;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_ABORTED = 1;
  localparam int STATUS_MALFORMED = 2;

  // Malformed inputs
  localparam int BAD_MAGIC = 0;
  localparam int BAD_COUNT = 1;
  localparam int EARLY_END = 2;
  localparam int LATE_END = 3;
  localparam int TAG_SIZE = 4;
  localparam int BAD_INDEX = 5;

  // Ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         ctl_clk = 0;
  logic         ctl_rst_n = 0;
  logic [255:0] media_in_data = '0;
  logic         media_in_valid = 0;
  logic         media_in_last = 0;
  logic         media_in_ready;
  logic [255:0] media_out_data;
  logic         media_out_valid;
  logic         media_out_last;
  logic         media_out_ready = 0;
  logic [63:0]  desc_data = '0;
  logic         desc_valid = 0;
  logic         desc_ready;
  logic [63:0]  cpl_data;
  logic         cpl_valid;
  logic         cpl_ready = 0;
  logic [28:0]  wnotify_addr = '0;
  logic         wnotify_valid = 0;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 0;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  pce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .media_in_data  (media_in_data),
    .media_in_valid (media_in_valid),
    .media_in_last  (media_in_last),
    .media_in_ready (media_in_ready),
    .media_out_data (media_out_data),
    .media_out_valid(media_out_valid),
    .media_out_last (media_out_last),
    .media_out_ready(media_out_ready),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .cpl_data       (cpl_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .wnotify_addr   (wnotify_addr),
    .wnotify_valid  (wnotify_valid),
    .axil_awaddr    (axil_awaddr),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_bresp     (axil_bresp),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_araddr    (axil_araddr),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  real period_ns = 1.0;
  string test_name = "workload";
  int seed = 1;
  int max_errors = 3;
  bit verbose = 0;
  longint cycle_limit = 40000;

  // Edge n is the n-th rising edge of clk, and ctl_clk rises at the odd ones
  longint edge_count = 0;
  int errors = 0;
  longint last_progress = 0;
  int lanes = 0;

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      ctl_clk = ~ctl_clk;
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  function automatic bit is_ctl_edge(longint at);
    return at % 2 == 1;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", edge_count, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %s stopped after %0d faults", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", edge_count, text);
  endfunction

  // Pages

  page_t page_words[MAX_PAGES];
  beat_t page_beats[MAX_PAGES][$];
  beat_t out_beats[MAX_PAGES][$];
  logic [63:0] page_desc[MAX_PAGES];
  logic [63:0] cpl_value[MAX_PAGES];
  bit page_malformed[MAX_PAGES];
  int page_kind[MAX_PAGES];
  int expect_dict[MAX_PAGES];
  int expect_class[MAX_PAGES];
  int headroom_base[MAX_PAGES];
  int headroom_other[MAX_PAGES];
  int rx_taken[MAX_PAGES];
  longint accept_edge[MAX_PAGES];
  longint rx_done_edge[MAX_PAGES];
  longint first_beat_edge[MAX_PAGES];
  longint last_beat_edge[MAX_PAGES];
  longint cpl_edge[MAX_PAGES];
  longint cpl_taken_edge[MAX_PAGES];
  bit page_cut[MAX_PAGES];
  int page_count = 0;

  int job_queue[$];
  int flight[$];

  function automatic logic [28:0] page_addr(int id);
    return page_desc[id][28:0];
  endfunction

  function automatic logic [7:0] page_tag(int id);
    return page_desc[id][39:32];
  endfunction

  function automatic string page_name(int id);
    return $sformatf("page %0d (%s, tag 0x%02h)", id, page_kind_name(page_kind[id]), page_tag(id));
  endfunction

  function automatic int page_new(int kind, int style);
    int id;
    dict_t dict;
    int count;
    beat_t beats[$];
    id = page_count;
    if (page_count >= MAX_PAGES - 1) begin
      fail("bench page table full");
      return 0;
    end
    page_count++;
    page_source::make(kind, page_words[id]);
    page_source::old_dictionary(page_words[id], style == STYLE_MIXED, dict, count);
    page_source::compose(page_words[id], dict, count, style, -1, -1, beats);
    page_beats[id] = beats;
    page_desc[id] = {page_source::next(), 32'h0};
    page_desc[id][39:32] = 8'(id);
    page_desc[id][31:0] = page_source::next();
    page_kind[id] = kind;
    expect_dict[id] = fixed_dict_count(page_words[id]);
    expect_class[id] = -1;
    accept_edge[id] = -1;
    rx_done_edge[id] = -1;
    first_beat_edge[id] = -1;
    last_beat_edge[id] = -1;
    cpl_edge[id] = -1;
    cpl_taken_edge[id] = -1;
    rx_taken[id] = 0;
    page_cut[id] = 0;
    out_beats[id].delete();
    return id;
  endfunction

  // A page like another one, with its own tag and address
  function automatic int page_copy(int source);
    int id;
    id = page_new(PAGE_ZERO, STYLE_RULE);
    page_words[id] = page_words[source];
    page_beats[id] = page_beats[source];
    page_kind[id] = page_kind[source];
    expect_dict[id] = expect_dict[source];
    return id;
  endfunction

  // A malformed page, built from a compressible one. An early end keeps the given number of beats, or a random one.
  function automatic int page_new_malformed(int cause, int keep_beats = 0);
    int id;
    dict_t dict;
    int count;
    beat_t beats[$];
    id = page_new(PAGE_COMPRESSIBLE, STYLE_RULE);
    page_source::old_dictionary(page_words[id], 0, dict, count);
    if (count > 60) count = 60;
    page_source::compose(page_words[id], dict, count, STYLE_RULE, -1, -1, beats);
    case (cause)
      BAD_MAGIC: beats[0][15:0] = 16'h5043 ^ (16'h1 << page_source::below(16));
      BAD_COUNT: begin
        beats[0][26:20] = 7'd65 + 7'(page_source::below(3));
        beats.insert(2, '0);
      end
      EARLY_END: begin
        int keep;
        keep = (keep_beats > 0) ? keep_beats : 1 + page_source::below(beats.size() - 1);
        while (beats.size() > keep) void'(beats.pop_back());
      end
      LATE_END: begin
        int extra;
        extra = 1 + page_source::below(3);
        for (int k = 0; k < extra; k++) beats.push_back({page_source::next(), page_source::next(), 192'h0});
      end
      TAG_SIZE: begin
        int line;
        line = page_source::below(64);
        for (int j = 0; j < 16; j++) page_words[id][16*line + j] = (j % 3 == 0) ? 32'h11 : 32'h0;
        page_source::compose(page_words[id], dict, count, STYLE_RULE, line, -1, beats);
      end
      default: begin
        int line;
        line = page_source::below(64);
        for (int j = 0; j < 16; j++) page_words[id][16*line + j] = 32'h0;
        page_source::compose(page_words[id], dict, count, STYLE_RULE, -1, line, beats);
      end
    endcase
    page_beats[id] = beats;
    return id;
  endfunction

  function automatic string cause_name(int cause);
    case (cause)
      BAD_MAGIC: return "bad magic";
      BAD_COUNT: return "dictionary count 65";
      EARLY_END: return "early end";
      LATE_END: return "late end";
      TAG_SIZE: return "tags against line size";
      default: return "dictionary index past the count";
    endcase
  endfunction

  // Queue a page for its descriptor, after checking what the model makes of its beats
  function automatic void page_queue(int id);
    page_t decoded;
    dict_t dict;
    page_tags_t tags;
    codes_t codes;
    page_info_t info;
    beat_t beats[$];
    beats = page_beats[id];
    page_decode(beats, decoded, dict, tags, codes, info);
    page_malformed[id] = is_malformed(info.malformed);
    if (!page_malformed[id]) begin
      for (int k = 0; k < 1024; k++) begin
        if (decoded[k] != page_words[id][k]) begin
          fail($sformatf("bench: input of %s does not decode to its page at word %0d", page_name(id), k));
          break;
        end
      end
    end
    job_queue.push_back(id);
  endfunction

  // Resets, as scheduled edges

  longint core_reset_first = 1;
  int core_reset_length = 8;
  longint ctl_reset_first = 1;
  int ctl_reset_length = 4;

  // rst_n and ctl_rst_n as sampled at the last edges
  bit core_sampled_0 = 0;
  bit core_sampled_1 = 0;
  bit core_sampled_2 = 0;
  bit ctl_sampled_0 = 0;
  bit ctl_sampled_1 = 0;
  bit ctl_sampled_2 = 0;
  longint core_reset_count = 0;
  longint ctl_reset_count = 0;
  longint core_reset_end = 0;

  // Cycle after the edge just passed
  function automatic bit core_in_reset();
    return !core_sampled_0 || !core_sampled_1;
  endfunction

  function automatic bit core_first_cycle_out();
    return core_sampled_0 && core_sampled_1 && !core_sampled_2;
  endfunction

  function automatic bit ctl_in_reset();
    return !ctl_sampled_0 || !ctl_sampled_1;
  endfunction

  function automatic longint next_ctl_edge(longint after);
    return is_ctl_edge(after) ? after + 2 : after + 1;
  endfunction

  // Register levels as the core sees them. A value may be seen from edge possible on and is certain from edge certain.

  typedef struct {
    longint possible;
    longint certain;
    int value;
  } level_t;

  level_t enable_levels[$];
  level_t headroom_levels[$];
  int config_register = 0;
  int headroom_register = 0;
  int config_before = 0;
  int headroom_before = 0;
  longint control_write_edge = -10;

  function automatic void level_values(input level_t levels[$], input longint at, output int base, output int other);
    base = 0;
    for (int k = 0; k < levels.size(); k++) begin
      if (levels[k].certain <= at) base = levels[k].value;
    end
    other = base;
    for (int k = 0; k < levels.size(); k++) begin
      if (levels[k].possible <= at && levels[k].certain > at) other = levels[k].value;
    end
  endfunction

  function automatic void level_push(ref level_t levels[$], input longint possible, input longint certain,
                                     input int value);
    level_t level;
    level.possible = possible;
    level.certain = certain;
    level.value = value;
    levels.push_back(level);
    if (levels.size() > 16) void'(levels.pop_front());
  endfunction

  // Stimulus settings

  bit desc_hold = 0;
  bit early_beat = 1;
  int in_gap_percent = 0;
  int desc_gap_percent = 0;
  int out_ready_percent = 100;
  int cpl_ready_percent = 100;
  bit cpl_hold = 0;
  int header_stall = 0;
  int stall_beat = -1;
  int stall_length = 0;
  int out_stall_left = 0;
  bit header_stalled = 0;
  bit stall_done = 0;
  longint stall_end_edge = -1;
  int notify_with_desc = -1;
  int notify_after_offer = -1;

  typedef struct {
    longint at;
    logic [28:0] addr;
  } notify_t;

  notify_t notify_plan[$];
  notify_t notifies[$];
  longint notify_with_desc_edge = -1;

  function automatic void notify_schedule(longint at, logic [28:0] addr);
    notify_t entry;
    entry.at = at;
    entry.addr = addr;
    notify_plan.push_back(entry);
  endfunction

  // Earliest notify that matches a page from its acceptance up to an edge, else -1
  function automatic longint abort_edge(int id, longint upto);
    for (int k = 0; k < notifies.size(); k++) begin
      if (notifies[k].addr == page_addr(id) && notifies[k].at >= accept_edge[id] && notifies[k].at <= upto) begin
        return notifies[k].at;
      end
    end
    return -1;
  endfunction

  // Port state seen by the monitors

  int tx_id = -1;
  int tx_index = 0;
  int desc_id = -1;
  bit desc_taken = 0;
  bit media_taken = 0;
  int rx_id = -1;
  int out_id = -1;
  bit out_discard = 0;
  bit out_offered = 0;
  logic [256:0] out_held;
  bit cpl_offered = 0;
  logic [63:0] cpl_held;
  int cpl_id = -1;
  longint flight_empty_since = 0;
  longint accepted_total = 0;
  longint cpl_taken_total = 0;
  longint busy_change_edge = 0;
  bit busy_state = 0;
  longint cpl_edges_run[$];

  // Core counters since the last core reset
  longint done_edges[$];
  longint aborted_edges[$];
  longint malformed_edges[$];
  bit any_build_capped = 0;
  bit any_encode_capped = 0;
  int build_capped_pages = 0;
  int encode_capped_pages = 0;
  int last_build_read = 0;
  int last_encode_read = 0;

  // AXI4-Lite master

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int order;
    int lag;
    int ready_delay;
    int number;
  } axi_op_t;

  axi_op_t write_ops[$];
  axi_op_t read_ops[$];
  int axi_issued = 0;
  bit axi_done[1024];
  logic [31:0] axi_data[1024];
  logic [1:0] axi_resp[1024];
  longint axi_accept[1024];
  bit axi_lost[1024];

  int write_state = 0;
  int write_wait = 0;
  axi_op_t write_now;
  longint write_accepted = -1;
  bit bvalid_seen = 0;
  logic [1:0] bresp_held;
  logic [1:0] bresp_expected;

  int read_state = 0;
  int read_wait = 0;
  axi_op_t read_now;
  longint read_accepted = -1;
  bit rvalid_seen = 0;
  logic [33:0] rvalue_held;
  logic [31:0] read_allowed_0;
  logic [31:0] read_allowed_1;
  bit read_range = 0;
  logic [1:0] rresp_expected;
  bit read_lanes = 0;
  int axi_order = 0;
  int axi_ready_delay = 0;

  function automatic int axi_issue(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    axi_op_t op;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.order = (axi_order >= 0) ? axi_order : page_source::below(3);
    op.lag = 1 + page_source::below(3);
    op.ready_delay = (axi_ready_delay >= 0) ? axi_ready_delay : page_source::below(4);
    op.number = axi_issued % 1024;
    axi_done[op.number] = 0;
    axi_lost[op.number] = 0;
    axi_accept[op.number] = -1;
    axi_issued++;
    if (write) write_ops.push_back(op);
    else read_ops.push_back(op);
    return op.number;
  endfunction

  function automatic int word_index(logic [11:0] addr);
    return int'(addr[11:2]);
  endfunction

  function automatic bit register_writable(logic [11:0] addr);
    return word_index(addr) == 1 || word_index(addr) == 2;
  endfunction

  function automatic int merge_bytes(int old_value, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
    end
    return int'(value);
  endfunction

  // Write effect at the control edge that accepts it
  function automatic void register_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, longint at);
    config_before = config_register;
    headroom_before = headroom_register;
    control_write_edge = at;
    if (word_index(addr) == 1) begin
      config_register = merge_bytes(config_register, data, strb) & 1;
      level_push(enable_levels, at + 1, at + 2, config_register);
    end else if (word_index(addr) == 2) begin
      headroom_register = merge_bytes(headroom_register, data, strb) & 32'h1FFF;
      level_push(headroom_levels, at + 1, at + 2, headroom_register);
    end
  endfunction

  function automatic int count_before(input longint edges[$], input longint upto);
    int total;
    total = 0;
    for (int k = 0; k < edges.size(); k++) begin
      if (edges[k] < upto) total++;
    end
    return total;
  endfunction

  // Allowed read data for a read accepted at a control edge
  function automatic void read_expect(logic [11:0] addr, longint at);
    int index;
    bit reset_near;
    index = word_index(addr);
    read_range = 0;
    read_lanes = 0;
    rresp_expected = OKAY;
    read_allowed_0 = 0;
    read_allowed_1 = 0;
    reset_near = core_reset_end + 4 >= at && core_reset_count > 0;
    case (index)
      0: begin
        read_allowed_0 = ID_VALUE;
        read_allowed_1 = ID_VALUE;
      end
      1: begin
        read_allowed_0 = config_register;
        read_allowed_1 = (control_write_edge == at) ? config_before : config_register;
      end
      2: begin
        read_allowed_0 = headroom_register;
        read_allowed_1 = (control_write_edge == at) ? headroom_before : headroom_register;
      end
      3: read_lanes = 1;
      4, 5, 6: begin
        longint edges[$];
        if (index == 4) edges = done_edges;
        else if (index == 5) edges = aborted_edges;
        else edges = malformed_edges;
        read_range = 1;
        read_allowed_0 = reset_near ? 0 : count_before(edges, at - 4);
        read_allowed_1 = count_before(edges, at);
        if (core_in_reset()) read_allowed_1 = 0;
      end
      7, 8: begin
        read_range = 1;
        read_allowed_0 = reset_near ? 0 : ((index == 7) ? last_build_read : last_encode_read);
        read_allowed_1 = core_in_reset() ? 0 : 32'h00FF_FFFF;
      end
      9: begin
        read_range = 1;
        read_allowed_0 = busy_state ? 0 : 1;
        read_allowed_1 = read_allowed_0;
        if (core_in_reset() || reset_near || busy_change_edge + 4 >= at) begin
          read_allowed_0 = 0;
          read_allowed_1 = 1;
        end
      end
      default: rresp_expected = SLVERR;
    endcase
  endfunction

  function automatic void read_check(logic [11:0] addr, logic [31:0] data, logic [1:0] resp);
    string text;
    text = $sformatf("read of 0x%03h gave 0x%08h with response %0d", addr, data, resp);
    if (resp != rresp_expected) begin
      fail($sformatf("%s, expected response %0d", text, rresp_expected));
      return;
    end
    if (read_lanes) begin
      if (lanes == 0) begin
        lanes = data;
        if (lanes < 3 || lanes > 6) fail($sformatf("%s: lanes built must be 3 to 6", text));
      end else if (data != 32'(lanes)) fail($sformatf("%s, LANES read %0d before", text, lanes));
      return;
    end
    if (read_range) begin
      if (data < read_allowed_0 || data > read_allowed_1) begin
        fail($sformatf("%s, expected %0d to %0d", text, read_allowed_0, read_allowed_1));
      end
      if (word_index(addr) == 7) last_build_read = data;
      if (word_index(addr) == 8) last_encode_read = data;
      return;
    end
    if (data != read_allowed_0 && data != read_allowed_1) begin
      fail($sformatf("%s, expected 0x%08h", text, read_allowed_0));
    end
  endfunction

  // Drivers, after each rising edge of clk

  function automatic void drive_resets();
    longint next;
    rst_n = !(edge_count + 1 >= core_reset_first && edge_count + 1 < core_reset_first + core_reset_length);
    next = next_ctl_edge(edge_count);
    ctl_rst_n = !(next >= ctl_reset_first && next <= ctl_reset_first + 2 * (ctl_reset_length - 1));
  endfunction

  function automatic void drive_descriptor();
    if (desc_valid && desc_taken) desc_valid = 0;
    desc_taken = 0;
    if (desc_valid && (job_queue.size() == 0 || job_queue[0] != desc_id)) desc_valid = 0;
    if (!desc_valid && job_queue.size() > 0 && !desc_hold && !page_source::percent(desc_gap_percent)) begin
      desc_id = job_queue[0];
      desc_valid = 1;
      desc_data = page_desc[desc_id];
    end
    if (!desc_valid) desc_data = {page_source::next(), page_source::next()};
    if (desc_valid && notify_with_desc == desc_id && desc_ready && !core_in_reset()) begin
      notify_schedule(edge_count + 1, page_addr(desc_id));
      notify_with_desc_edge = edge_count + 1;
      notify_with_desc = -1;
    end
  endfunction

  function automatic void drive_media_in();
    if (media_in_valid && media_taken) begin
      tx_index++;
      media_in_valid = 0;
      if (tx_index >= page_beats[tx_id].size()) tx_id = -1;
    end
    media_taken = 0;
    if (tx_id >= 0 && accept_edge[tx_id] < 0 && (job_queue.size() == 0 || job_queue[0] != tx_id)) begin
      tx_id = -1;
      media_in_valid = 0;
    end
    if (tx_id < 0) begin
      if (rx_id >= 0 && rx_taken[rx_id] == 0 && !page_cut[rx_id]) begin
        tx_id = rx_id;
        tx_index = 0;
      end else if (rx_id < 0 && early_beat && desc_valid && job_queue.size() > 0 && desc_id == job_queue[0]) begin
        tx_id = desc_id;
        tx_index = 0;
      end
    end
    if (!media_in_valid && tx_id >= 0 && !page_source::percent(in_gap_percent)) begin
      media_in_valid = 1;
      media_in_data = page_beats[tx_id][tx_index];
      media_in_last = tx_index == page_beats[tx_id].size() - 1;
    end
    if (!media_in_valid) begin
      media_in_data = {8{page_source::next()}};
      media_in_last = page_source::below(2) == 1;
    end
  endfunction

  function automatic void drive_media_out();
    bit ready;
    ready = page_source::percent(out_ready_percent);
    if (media_out_valid && out_id < 0 && !out_offered && header_stall > 0 && !header_stalled) begin
      header_stalled = 1;
      out_stall_left = header_stall;
    end
    if (out_id >= 0 && stall_beat >= 0 && !stall_done && out_beats[out_id].size() == stall_beat) begin
      stall_done = 1;
      out_stall_left = stall_length;
      stall_end_edge = edge_count + stall_length;
      note($sformatf("media_out_ready held low for %0d cycles after beat %0d of %s", stall_length, stall_beat,
                     page_name(out_id)));
    end
    if (out_stall_left > 0) begin
      ready = 0;
      out_stall_left--;
    end
    media_out_ready = ready;
  endfunction

  function automatic void drive_completion();
    cpl_ready = !cpl_hold && page_source::percent(cpl_ready_percent);
    if (notify_after_offer >= 0 && cpl_valid && !cpl_offered && flight.size() > 0 && flight[0] == notify_after_offer) begin
      notify_schedule(edge_count + 1, page_addr(notify_after_offer));
      notify_after_offer = -1;
    end
  endfunction

  function automatic void drive_notify();
    wnotify_valid = 0;
    wnotify_addr = 29'(page_source::next());
    for (int k = notify_plan.size() - 1; k >= 0; k--) begin
      if (notify_plan[k].at <= edge_count) begin
        fail($sformatf("bench: notify planned for edge %0d, already past", notify_plan[k].at));
        notify_plan.delete(k);
      end else if (notify_plan[k].at == edge_count + 1) begin
        wnotify_valid = 1;
        wnotify_addr = notify_plan[k].addr;
        notify_plan.delete(k);
      end
    end
  endfunction

  function automatic bit notify_at(logic [28:0] addr, longint at);
    for (int k = 0; k < notifies.size(); k++) begin
      if (notifies[k].addr == addr && notifies[k].at == at) return 1;
    end
    return 0;
  endfunction

  // After each rising edge of ctl_clk
  function automatic void drive_axi();
    // write channels
    if (write_state == 0 && write_ops.size() > 0) begin
      write_now = write_ops.pop_front();
      write_state = 1;
      write_wait = 0;
    end
    if (write_state == 1) begin
      bit address_on;
      bit data_on;
      address_on = write_now.order != 2 || write_wait >= write_now.lag;
      data_on = write_now.order != 1 || write_wait >= write_now.lag;
      write_wait++;
      if (address_on) axil_awvalid = 1;
      if (data_on) axil_wvalid = 1;
      axil_awaddr = axil_awvalid ? write_now.addr : 12'(page_source::next());
      axil_wdata = axil_wvalid ? write_now.data : page_source::next();
      axil_wstrb = axil_wvalid ? write_now.strb : 4'(page_source::next());
    end else begin
      axil_awvalid = 0;
      axil_wvalid = 0;
      axil_awaddr = 12'(page_source::next());
      axil_wdata = page_source::next();
      axil_wstrb = 4'(page_source::next());
    end
    if (write_state == 2) begin
      if (write_wait > 0) write_wait--;
      axil_bready = write_wait == 0;
    end else begin
      axil_bready = write_state == 1 && write_now.ready_delay == 0;
    end

    // read channels
    if (read_state == 0 && read_ops.size() > 0) begin
      read_now = read_ops.pop_front();
      read_state = 1;
    end
    axil_arvalid = read_state == 1;
    axil_araddr = axil_arvalid ? read_now.addr : 12'(page_source::next());
    if (read_state == 2) begin
      if (read_wait > 0) read_wait--;
      axil_rready = read_wait == 0;
    end else begin
      axil_rready = read_state == 1 && read_now.ready_delay == 0;
    end
  endfunction

  function automatic void drive_all();
    drive_resets();
    drive_descriptor();
    drive_media_in();
    drive_media_out();
    drive_completion();
    drive_notify();
    if (is_ctl_edge(edge_count)) drive_axi();
  endfunction

  // Monitors, late in each cycle, for the transfers at the coming edge

  function automatic void out_page_start(longint offered);
    logic [7:0] tag;
    int position;
    out_discard = 0;
    tag = media_out_data[71:64];
    position = -1;
    for (int k = 0; k < flight.size(); k++) begin
      if (first_beat_edge[flight[k]] < 0 && page_tag(flight[k]) == tag) begin
        position = k;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("output page with tag 0x%02h matches no page in flight", tag));
      out_discard = 1;
      return;
    end
    out_id = flight[position];
    first_beat_edge[out_id] = offered;
    out_beats[out_id].delete();
    header_stalled = 0;
    for (int k = 0; k < position; k++) begin
      int earlier;
      earlier = flight[k];
      if (first_beat_edge[earlier] < 0 && !page_malformed[earlier] && abort_edge(earlier, offered - 1) < 0) begin
        fail($sformatf("output page of %s comes before that of %s, which is neither aborted nor malformed",
                       page_name(out_id), page_name(earlier)));
      end
    end
    if (page_malformed[out_id]) fail($sformatf("malformed %s sends an output page", page_name(out_id)));
    if (completions_waiting(offered - 1) >= 4) begin
      fail($sformatf("output page of %s begins while four completions wait", page_name(out_id)));
    end
    // A notify in the 3 edges before the first beat may or may not stop the output page.
    if (abort_edge(out_id, offered - 4) >= 0) begin
      fail($sformatf("%s sends an output page from edge %0d after a notify at edge %0d", page_name(out_id), offered,
                     abort_edge(out_id, offered - 4)));
    end
  endfunction

  function automatic void out_beat_taken(longint at);
    int length;
    int count;
    if (out_discard) begin
      if (media_out_last) begin
        out_discard = 0;
        out_id = -1;
      end
      return;
    end
    out_beats[out_id].push_back(media_out_data);
    count = out_beats[out_id].size();
    length = out_beats[out_id][0][79:72];
    if (media_out_last && count != length) begin
      fail($sformatf("media_out_last on beat %0d of %s, whose header gives %0d beats", count, page_name(out_id),
                     length));
    end
    if (!media_out_last && (count == length || count >= MAX_BEATS)) begin
      fail($sformatf("no media_out_last on beat %0d of %s, whose header gives %0d beats", count, page_name(out_id),
                     length));
    end
    if (media_out_last || count >= MAX_BEATS) begin
      last_beat_edge[out_id] = at;
      out_id = -1;
    end
  endfunction

  function automatic void completion_start(longint offered);
    logic [63:0] value;
    int id;
    int status;
    int expected;
    longint aborted_at;
    value = cpl_data;
    if (flight.size() == 0) begin
      fail($sformatf("completion 0x%016h with no page in flight", value));
      cpl_id = -1;
      return;
    end
    id = flight.pop_front();
    if (flight.size() == 0) flight_empty_since = offered;
    cpl_id = id;
    cpl_edge[id] = offered;
    cpl_value[id] = value;
    cpl_edges_run.push_back(offered);
    status = value[47:44];
    aborted_at = abort_edge(id, offered);

    if (value[39:32] != page_tag(id) || value[28:0] != page_addr(id)) begin
      fail($sformatf("completion for tag 0x%02h address 0x%07h, but the oldest page in flight is %s at 0x%07h",
                     value[39:32], value[28:0], page_name(id), page_addr(id)));
    end
    if (value[31]) fail($sformatf("reserved completion bit 31 set for %s", page_name(id)));

    if (first_beat_edge[id] >= 0) begin
      beat_t beats[$];
      string text;
      int size_class;
      int count;
      bit short_flag;
      if (last_beat_edge[id] < 0 || last_beat_edge[id] > offered) begin
        fail($sformatf("completion of %s offered before its last output beat left", page_name(id)));
      end
      expected = (aborted_at >= 0) ? STATUS_ABORTED : STATUS_DONE;
      beats = out_beats[id];
      text = output_check(beats, page_words[id], headroom_base[id], headroom_other[id], page_addr(id), page_tag(id),
                          value[30], size_class, count, short_flag);
      if (text != "") fail($sformatf("output of %s: %s", page_name(id), text));
      if (value[43:40] != 4'(size_class)) begin
        fail($sformatf("completion of %s gives size class %0d, its header %0d", page_name(id), value[43:40],
                       size_class));
      end
      if (value[54:48] != 7'(count)) begin
        fail($sformatf("completion of %s gives %0d dictionary words, its header %0d", page_name(id), value[54:48],
                       count));
      end
      if (value[55] != short_flag) begin
        fail($sformatf("completion of %s gives headroom_short %0d, %0d beats and headroom %0d give %0d",
                       page_name(id), value[55], beats.size(), headroom_base[id], short_flag));
      end
      if (int'(value[63:56]) != beats.size()) begin
        fail($sformatf("completion of %s gives %0d beats, %0d were sent", page_name(id), value[63:56], beats.size()));
      end
      if (expect_dict[id] >= 0 && !value[29] && count != expect_dict[id]) begin
        fail($sformatf("%s has %0d dictionary words, expected %0d", page_name(id), count, expect_dict[id]));
      end
      if (expect_class[id] >= 0 && size_class != expect_class[id]) begin
        fail($sformatf("%s has size class %0d, expected %0d", page_name(id), size_class, expect_class[id]));
      end
    end else begin
      if (aborted_at < 0 && !page_malformed[id]) begin
        fail($sformatf("%s completes with status %0d and no output page, but is neither aborted nor malformed",
                       page_name(id), status));
      end
      expected = (aborted_at >= 0) ? STATUS_ABORTED : STATUS_MALFORMED;
      if (value[63:56] != 0 || value[43:40] != 0 || value[54:48] != 0) begin
        fail($sformatf("completion of %s without output page gives beats %0d, size class %0d, dictionary %0d",
                       page_name(id), value[63:56], value[43:40], value[54:48]));
      end
    end
    if (status != expected) begin
      fail($sformatf("completion of %s has status %0d, expected %0d (notify at %0d, offered at %0d)", page_name(id),
                     status, expected, aborted_at, offered));
    end

    if (verbose) begin
      note($sformatf("completion of %s: status %0d, %0d beats, class %0d, %0d dictionary words, accepted at %0d, output from %0d",
                     page_name(id), status, value[63:56], value[43:40], value[54:48], accept_edge[id],
                     first_beat_edge[id]));
    end
    done_edges.push_back(offered);
    if (status == STATUS_ABORTED) aborted_edges.push_back(offered);
    if (status == STATUS_MALFORMED) malformed_edges.push_back(offered);
    if (value[29]) begin
      any_build_capped = 1;
      build_capped_pages++;
    end
    if (value[30]) begin
      any_encode_capped = 1;
      encode_capped_pages++;
    end
  endfunction

  // Lost state of the core domain at the first edge of a core reset
  function automatic void core_reset_begins(longint at);
    for (int k = 0; k < flight.size(); k++) page_cut[flight[k]] = 1;
    if (cpl_offered && cpl_id >= 0) page_cut[cpl_id] = 1;
    flight.delete();
    if (tx_id >= 0 && accept_edge[tx_id] >= 0) begin
      tx_id = -1;
      media_in_valid = 0;
    end
    if (tx_id >= 0) tx_index = 0;
    rx_id = -1;
    out_id = -1;
    out_discard = 0;
    out_offered = 0;
    cpl_offered = 0;
    cpl_id = -1;
    flight_empty_since = at;
    accepted_total = 0;
    cpl_taken_total = 0;
    busy_state = 0;
    busy_change_edge = at;
    done_edges.delete();
    aborted_edges.delete();
    malformed_edges.delete();
    any_build_capped = 0;
    any_encode_capped = 0;
    last_build_read = 0;
    last_encode_read = 0;
    header_stalled = 0;
    core_reset_count++;
  endfunction

  function automatic void ctl_reset_begins(longint at);
    longint first_high;
    first_high = ctl_reset_first + 2 * ctl_reset_length;
    if (write_state != 0) begin
      if (write_state == 2) axi_lost[write_now.number] = 1;
      else axi_lost[write_now.number] = 1;
      axi_done[write_now.number] = 1;
      write_state = 0;
    end
    if (read_state != 0) begin
      axi_lost[read_now.number] = 1;
      axi_done[read_now.number] = 1;
      read_state = 0;
    end
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_arvalid = 0;
    bvalid_seen = 0;
    rvalid_seen = 0;
    write_accepted = -1;
    read_accepted = -1;
    config_register = 0;
    headroom_register = 0;
    control_write_edge = -10;
    level_push(enable_levels, at, first_high + 4, 0);
    level_push(headroom_levels, at, first_high + 4, 0);
    ctl_reset_count++;
  endfunction

  // Pages whose last output beat has left by an edge and whose completion has not been taken
  function automatic int completions_waiting(longint at);
    int total;
    total = 0;
    for (int id = 0; id < page_count; id++) begin
      if (!page_cut[id] && last_beat_edge[id] >= 0 && last_beat_edge[id] <= at &&
          (cpl_taken_edge[id] < 0 || cpl_taken_edge[id] > at)) total++;
    end
    return total;
  endfunction

  function automatic int pages_holding_slots();
    int total;
    total = 0;
    for (int k = 0; k < flight.size(); k++) begin
      int id;
      id = flight[k];
      if (first_beat_edge[id] < 0 && !page_malformed[id] && abort_edge(id, edge_count) < 0) total++;
    end
    return total;
  endfunction

  function automatic void sample_core();
    longint coming;
    bit in_reset;
    int enable_base;
    int enable_other;
    coming = edge_count + 1;
    in_reset = core_in_reset();

    // Ports of a domain in reset, and unknown values in a four-state simulation
    if (in_reset && edge_count > 0) begin
      if (media_in_ready !== 0 || media_out_valid !== 0 || desc_ready !== 0 || cpl_valid !== 0) begin
        fail($sformatf("core in reset, but media_in_ready %b media_out_valid %b desc_ready %b cpl_valid %b",
                       media_in_ready, media_out_valid, desc_ready, cpl_valid));
      end
    end
    if (!in_reset && ($isunknown({media_in_ready, media_out_valid, desc_ready, cpl_valid}) ||
                      (media_out_valid && $isunknown({media_out_last, media_out_data})) ||
                      (cpl_valid && $isunknown(cpl_data)))) begin
      fail($sformatf("unknown value at a core port: media_in_ready %b media_out_valid %b desc_ready %b cpl_valid %b",
                     media_in_ready, media_out_valid, desc_ready, cpl_valid));
    end

    // Media output
    if (out_offered && !in_reset) begin
      if (!media_out_valid) fail("media_out_valid fell before the beat was taken");
      else if ({media_out_last, media_out_data} != out_held) fail("media output beat changed before it was taken");
    end
    if (media_out_valid && !in_reset) begin
      if (out_id < 0 && !out_discard && !out_offered) out_page_start(edge_count);
      out_offered = 1;
      out_held = {media_out_last, media_out_data};
      if (media_out_ready) begin
        last_progress = coming;
        out_offered = 0;
        out_beat_taken(coming);
      end
    end

    // Completion
    if (cpl_offered && !in_reset) begin
      if (!cpl_valid) fail("cpl_valid fell before the completion was taken");
      else if (cpl_data != cpl_held) fail("completion changed before it was taken");
    end
    if (cpl_valid && !in_reset) begin
      if (!cpl_offered) completion_start(edge_count);
      cpl_offered = 1;
      cpl_held = cpl_data;
      if (cpl_ready) begin
        last_progress = coming;
        cpl_offered = 0;
        if (cpl_id >= 0) cpl_taken_edge[cpl_id] = coming;
        cpl_taken_total++;
        if (cpl_taken_total == accepted_total && busy_state) begin
          busy_state = 0;
          busy_change_edge = coming;
        end
      end
    end

    // Media input
    if (media_in_ready && rx_id < 0 && !in_reset) begin
      fail("media_in_ready high while no page is being received");
    end
    if (media_in_valid && media_in_ready) begin
      last_progress = coming;
      if (tx_id < 0 || accept_edge[tx_id] < 0) begin
        fail("media input beat taken before its descriptor was accepted");
      end else if (tx_id != rx_id) begin
        fail($sformatf("media input beat of %s taken while it is not being received", page_name(tx_id)));
      end else begin
        rx_taken[tx_id]++;
        media_taken = 1;
        if (media_in_last) begin
          rx_done_edge[tx_id] = coming;
          rx_id = -1;
        end
      end
    end

    // Descriptor
    level_values(enable_levels, coming, enable_base, enable_other);
    if (desc_ready && !in_reset) begin
      if (rx_id >= 0) fail($sformatf("desc_ready high while %s is being received", page_name(rx_id)));
      if (enable_base == 0 && enable_other == 0) fail("desc_ready high while CONFIG.enable is 0");
      if (pages_holding_slots() >= 2) fail("desc_ready high while both page slots hold pages");
    end
    if (!desc_ready && !in_reset && rx_id < 0 && flight.size() == 0 && enable_base == 1 && enable_other == 1 &&
        (flight_empty_since <= edge_count - 1 || core_first_cycle_out()) && coming > 20) begin
      fail($sformatf("desc_ready low with no page in flight and CONFIG.enable 1%s",
                     core_first_cycle_out() ? " in the first cycle after the core reset" : ""));
    end
    if (desc_valid && desc_ready) begin
      int id;
      int base;
      int other;
      last_progress = coming;
      id = job_queue.pop_front();
      if (id != desc_id) fail("bench: descriptor out of order");
      accept_edge[id] = coming;
      level_values(headroom_levels, coming, base, other);
      headroom_base[id] = base;
      headroom_other[id] = other;
      flight.push_back(id);
      rx_id = id;
      desc_taken = 1;
      accepted_total++;
      if (!busy_state) begin
        busy_state = 1;
        busy_change_edge = coming;
      end
    end

    // Write notify
    if (wnotify_valid) begin
      notify_t entry;
      entry.at = coming;
      entry.addr = wnotify_addr;
      notifies.push_back(entry);
      if (notifies.size() > 256) void'(notifies.pop_front());
    end

    // Reset begins at the coming edge
    if (!rst_n && core_sampled_0) core_reset_begins(coming);
    if (!rst_n) core_reset_end = coming + 2;
    core_sampled_2 = core_sampled_1;
    core_sampled_1 = core_sampled_0;
    core_sampled_0 = rst_n;
  endfunction

  function automatic void sample_axi();
    longint coming;
    bit in_reset;
    coming = edge_count + 1;
    in_reset = ctl_in_reset();

    if (in_reset && edge_count > 0) begin
      if (axil_awready !== 0 || axil_wready !== 0 || axil_bvalid !== 0 || axil_arready !== 0 || axil_rvalid !== 0) begin
        fail($sformatf("control logic in reset, but awready %b wready %b bvalid %b arready %b rvalid %b",
                       axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
      end
    end
    if (!in_reset && ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}) ||
                      (axil_bvalid && $isunknown(axil_bresp)) || (axil_rvalid && $isunknown({axil_rresp, axil_rdata})))) begin
      fail($sformatf("unknown value at the AXI4-Lite port: awready %b wready %b bvalid %b arready %b rvalid %b",
                     axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
    end

    if (!in_reset) begin
      // write
      if ((axil_awvalid && axil_awready) != (axil_wvalid && axil_wready)) begin
        fail($sformatf("write address and data taken apart (awvalid %0d awready %0d wvalid %0d wready %0d)",
                       axil_awvalid, axil_awready, axil_wvalid, axil_wready));
      end
      if (axil_awvalid && axil_awready && axil_bvalid) fail("write accepted while a write response waits");
      if (axil_awvalid && axil_wvalid && !axil_bvalid && !axil_awready) begin
        fail("write with address and data and no response waiting is not accepted");
      end
      if (bvalid_seen) begin
        if (!axil_bvalid) fail("axil_bvalid fell before the response was taken");
        else if (axil_bresp != bresp_held) fail("axil_bresp changed before the response was taken");
      end
      if (write_accepted >= 0 && !axil_bvalid) begin
        fail($sformatf("no write response in the control cycle after the write at edge %0d", write_accepted));
      end
      write_accepted = -1;
      if (axil_bvalid && write_state != 2 && !bvalid_seen) fail("write response with no write in progress");
      if (axil_awvalid && axil_wvalid && axil_awready && axil_wready) begin
        last_progress = coming;
        axi_accept[write_now.number] = coming;
        bresp_expected = register_writable(write_now.addr) ? OKAY : SLVERR;
        if (register_writable(write_now.addr)) register_write(write_now.addr, write_now.data, write_now.strb, coming);
        write_accepted = coming;
        write_state = 2;
        write_wait = write_now.ready_delay;
      end
      if (axil_bvalid) begin
        bvalid_seen = 1;
        bresp_held = axil_bresp;
        if (axil_bready && write_state == 2) begin
          last_progress = coming;
          bvalid_seen = 0;
          if (axil_bresp != bresp_expected) begin
            fail($sformatf("write of 0x%08h to 0x%03h answered %0d, expected %0d", write_now.data, write_now.addr,
                           axil_bresp, bresp_expected));
          end
          axi_resp[write_now.number] = axil_bresp;
          axi_done[write_now.number] = 1;
          write_state = 0;
        end
      end

      // read
      if (axil_arvalid && axil_arready && axil_rvalid) fail("read accepted while a read response waits");
      if (axil_arvalid && !axil_rvalid && !axil_arready) fail("read with no response waiting is not accepted");
      if (rvalid_seen) begin
        if (!axil_rvalid) fail("axil_rvalid fell before the data was taken");
        else if ({axil_rresp, axil_rdata} != rvalue_held) fail("read data changed before it was taken");
      end
      if (read_accepted >= 0 && !axil_rvalid) begin
        fail($sformatf("no read data in the control cycle after the read at edge %0d", read_accepted));
      end
      if (read_accepted >= 0 && axil_rvalid) read_check(read_now.addr, axil_rdata, axil_rresp);
      read_accepted = -1;
      if (axil_rvalid && read_state != 2 && !rvalid_seen) fail("read data with no read in progress");
      if (axil_arvalid && axil_arready) begin
        last_progress = coming;
        axi_accept[read_now.number] = coming;
        read_expect(read_now.addr, coming);
        read_accepted = coming;
        read_state = 2;
        read_wait = read_now.ready_delay;
      end
      if (axil_rvalid) begin
        rvalid_seen = 1;
        rvalue_held = {axil_rresp, axil_rdata};
        if (axil_rready && read_state == 2) begin
          last_progress = coming;
          rvalid_seen = 0;
          axi_data[read_now.number] = axil_rdata;
          axi_resp[read_now.number] = axil_rresp;
          axi_done[read_now.number] = 1;
          read_state = 0;
        end
      end
    end

    if (!ctl_rst_n && ctl_sampled_0) ctl_reset_begins(coming);
    ctl_sampled_2 = ctl_sampled_1;
    ctl_sampled_1 = ctl_sampled_0;
    ctl_sampled_0 = ctl_rst_n;
  endfunction

  function automatic string port_state();
    return $sformatf("desc %0d/%0d media in %0d/%0d media out %0d/%0d completion %0d/%0d, bench page %0d beat %0d",
                     desc_valid, desc_ready, media_in_valid, media_in_ready, media_out_valid, media_out_ready,
                     cpl_valid, cpl_ready, tx_id, tx_index);
  endfunction

  function automatic void sample_all();
    sample_core();
    if (is_ctl_edge(edge_count + 1)) sample_axi();
    if (edge_count - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles (%0d pages queued, %0d in flight, %s)",
                     WATCHDOG_CYCLES, job_queue.size(), flight.size(), port_state()));
      last_progress = edge_count;
    end
    if (edge_count > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, edge_count));
      $finish;
    end
  endfunction

  // Cycle loop
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    page_source::seed(seed);
    forever begin
      @(posedge clk);
      edge_count++;
      #(0.25 * period_ns);
      drive_all();
      #(0.5 * period_ns);
      sample_all();
    end
  end

  // Scenario steps, which run early in each cycle

  task automatic tick();
    @(posedge clk);
    #(0.1 * period_ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic axi_wait(int number);
    longint start;
    start = edge_count;
    while (!axi_done[number]) begin
      tick();
      if (edge_count - start > 2000) begin
        fail("AXI4-Lite access not finished in 2,000 cycles");
        return;
      end
    end
  endtask

  task automatic wait_axi_idle();
    while (write_state != 0 || read_state != 0 || write_ops.size() > 0 || read_ops.size() > 0) tick();
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    axi_wait(axi_issue(1, addr, data, strb));
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int number;
    number = axi_issue(0, addr, 0, 0);
    axi_wait(number);
    data = axi_data[number];
  endtask

  task automatic wait_accepted(int id);
    longint start;
    start = edge_count;
    while (accept_edge[id] < 0) begin
      tick();
      if (edge_count - start > 20000) begin
        fail($sformatf("descriptor of %s not accepted in 20,000 cycles", page_name(id)));
        return;
      end
    end
  endtask

  task automatic wait_received(int id);
    longint start;
    start = edge_count;
    while (rx_done_edge[id] < 0) begin
      tick();
      if (edge_count - start > 20000) begin
        fail($sformatf("%s not received in 20,000 cycles", page_name(id)));
        return;
      end
    end
  endtask

  task automatic wait_output_beats(int id, int count);
    longint start;
    start = edge_count;
    while (cpl_edge[id] < 0 && !(first_beat_edge[id] >= 0 && out_beats[id].size() >= count)) begin
      tick();
      if (edge_count - start > 20000) begin
        fail($sformatf("%s sent no %0d output beats in 20,000 cycles", page_name(id), count));
        return;
      end
    end
  endtask

  task automatic wait_completion(int id);
    longint start;
    start = edge_count;
    while (cpl_edge[id] < 0 && !page_cut[id]) begin
      tick();
      if (edge_count - start > 20000) begin
        fail($sformatf("no completion of %s in 20,000 cycles", page_name(id)));
        return;
      end
    end
  endtask

  task automatic wait_drained();
    longint start;
    start = edge_count;
    while (job_queue.size() > 0 || flight.size() > 0 || cpl_offered || out_id >= 0 || tx_id >= 0 ||
           write_state != 0 || read_state != 0 || write_ops.size() > 0 || read_ops.size() > 0) begin
      tick();
      if (edge_count - start > 30000) begin
        fail("traffic not drained in 30,000 cycles");
        return;
      end
    end
    wait_cycles(8);
  endtask

  // Out of reset, enabled, with a headroom
  task automatic start_up(int headroom);
    logic [31:0] data;
    while (!(core_sampled_0 && core_sampled_1 && core_sampled_2 && ctl_sampled_0 && ctl_sampled_1 && ctl_sampled_2)) begin
      tick();
    end
    axi_read(REG_LANES, data);
    note($sformatf("test %s, seed %0d, %0d lanes, clock period %.3f ns", test_name, seed, lanes, period_ns));
    axi_write(REG_HEADROOM, headroom);
    axi_write(REG_CONFIG, 1);
  endtask

  // Counters and status against the bench's own count
  task automatic check_counters(bit print_unprobed);
    logic [31:0] data;
    logic [31:0] build_words;
    logic [31:0] encode_words;
    axi_read(REG_PAGES_DONE, data);
    if (data != 32'(done_edges.size() % 65536)) fail($sformatf("PAGES_DONE %0d, %0d completions offered", data,
                                                           done_edges.size()));
    axi_read(REG_PAGES_ABORTED, data);
    if (data != 32'(aborted_edges.size() % 65536)) fail($sformatf("PAGES_ABORTED %0d, %0d aborted", data,
                                                              aborted_edges.size()));
    axi_read(REG_PAGES_MALFORMED, data);
    if (data != 32'(malformed_edges.size() % 65536)) fail($sformatf("PAGES_MALFORMED %0d, %0d malformed", data,
                                                                malformed_edges.size()));
    axi_read(REG_BUILD_UNPROBED, build_words);
    axi_read(REG_ENCODE_UNPROBED, encode_words);
    if ((build_words != 0) != any_build_capped) begin
      fail($sformatf("BUILD_UNPROBED %0d, but %0d completions had build_capped", build_words, build_capped_pages));
    end
    if ((encode_words != 0) != any_encode_capped) begin
      fail($sformatf("ENCODE_UNPROBED %0d, but %0d completions had encode_capped", encode_words,
                     encode_capped_pages));
    end
    axi_read(REG_STATUS, data);
    if (data != 1) fail($sformatf("STATUS 0x%08h when idle", data));
    if (print_unprobed) begin
      $display("UNPROBED build %0d words (%0d pages capped), encode %0d words (%0d pages capped)", build_words,
               build_capped_pages, encode_words, encode_capped_pages);
    end
  endtask

  task automatic finish_test();
    wait_drained();
    check_counters(0);
    wait_cycles(4);
    for (int id = 0; id < page_count; id++) begin
      if (accept_edge[id] >= 0 && cpl_edge[id] < 0 && !page_cut[id]) fail($sformatf("no completion of %s",
                                                                               page_name(id)));
    end
    if (errors == 0) begin
      $display("%0d pages, %0d cycles", page_count, edge_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d faults", errors);
    end
    $finish;
  endtask

  function automatic void require(bit reached, string what);
    if (!reached) fail($sformatf("case not reached: %s", what));
  endfunction

  function automatic int queue_new(int kind, int style = STYLE_RULE);
    int id;
    id = page_new(kind, style);
    page_queue(id);
    return id;
  endfunction

  // Tests

  task automatic test_workload();
    int kinds[8];
    int ids[$];
    longint total;
    kinds = '{PAGE_ZERO, PAGE_ONE_WORD, PAGE_POINTERS, PAGE_RANDOM, PAGE_FEW_REPEATS, PAGE_MANY_REPEATS,
              PAGE_COMPRESSIBLE, PAGE_MIXED};
    cycle_limit = 30000;
    start_up(256);
    out_ready_percent = 95;
    cpl_ready_percent = 90;
    for (int k = 0; k < 18; k++) ids.push_back(queue_new(kinds[k % 8], (k % 3 == 2) ? STYLE_MIXED : STYLE_RULE));
    wait_drained();
    if (cpl_edges_run.size() >= 6) begin
      total = cpl_edges_run[cpl_edges_run.size() - 1] - cpl_edges_run[2];
      $display("FIGURE page_cycles %0d", (total + (cpl_edges_run.size() - 3) / 2) / (cpl_edges_run.size() - 3));
    end else begin
      fail("too few completions to measure page_cycles");
    end
    check_counters(1);
    finish_test();
  endtask

  // Random pages, back-pressure on both output ports, gaps on the input
  task automatic test_random(bit gaps);
    int pages;
    cycle_limit = 32000;
    start_up(page_source::below(1024));
    pages = gaps ? 12 : 14;
    if (gaps) begin
      in_gap_percent = 35;
      desc_gap_percent = 50;
      early_beat = 0;
    end
    axi_order = -1;
    axi_ready_delay = -1;
    for (int k = 0; k < pages; k++) begin
      int kind;
      int id;
      kind = page_source::percent(50) ? PAGE_MIXED : page_source::below(PAGE_MIXED + 1);
      id = queue_new(kind, page_source::percent(50) ? STYLE_MIXED : STYLE_RULE);
    end
    fork
      begin
        while (job_queue.size() > 0 || flight.size() > 0) begin
          out_ready_percent = 30 + page_source::below(71);
          cpl_ready_percent = 20 + page_source::below(81);
          if (page_source::percent(25)) axi_write(REG_HEADROOM, page_source::below(8192));
          else wait_cycles(100 + page_source::below(400));
        end
      end
      begin
        for (int k = 0; k < 3; k++) begin
          int victim;
          wait_cycles(1500 + page_source::below(1500));
          if (flight.size() > 0) begin
            victim = flight[page_source::below(flight.size())];
            notify_schedule(edge_count + 1, page_addr(victim));
          end
        end
      end
    join
    out_ready_percent = 100;
    cpl_ready_percent = 100;
    finish_test();
  endtask

  // Notify at a chosen edge relative to a page's events, found by running a twin page first
  task automatic aligned_page(int id);
    desc_hold = 1;
    page_queue(id);
    while ((edge_count + 1) % 120 != 0) tick();
    desc_hold = 0;
    wait_accepted(id);
  endtask

  task automatic test_notify();
    int id;
    int twin;
    int other;
    int pair[2];
    int held[3];
    longint latency;
    longint first_latency;
    bit hit_desc;
    bit hit_offer;
    bit hit_later;
    bit hit_handshake;
    bit hit_before_output;
    bit hit_at_output;
    bit hit_pair;
    bit hit_waiting;
    int targets[5];
    bit target_hit[5];
    cycle_limit = 40000;
    start_up(64);

    // Same cycle as the descriptor
    id = page_new(PAGE_RANDOM, STYLE_RULE);
    notify_with_desc = id;
    page_queue(id);
    wait_completion(id);
    hit_desc = notify_with_desc_edge == accept_edge[id];

    // A notify before acceptance, for another address, and after the completion
    id = page_new(PAGE_COMPRESSIBLE, STYLE_RULE);
    desc_hold = 1;
    page_queue(id);
    notify_schedule(edge_count + 1, page_addr(id));
    wait_cycles(2);
    desc_hold = 0;
    wait_accepted(id);
    notify_schedule(edge_count + 1, page_addr(id) ^ 29'h1);
    wait_completion(id);
    wait_cycles(3);
    notify_schedule(edge_count + 1, page_addr(id));

    // Receive, decode, build, encode and output phases
    id = queue_new(PAGE_RANDOM);
    wait_accepted(id);
    while (rx_taken[id] < 3) tick();
    notify_schedule(edge_count + 1, page_addr(id));
    for (int phase = 0; phase < 3; phase++) begin
      id = queue_new(PAGE_FEW_REPEATS);
      wait_received(id);
      wait_cycles((phase == 0) ? 20 : (phase == 1) ? 200 : 480);
      if (cpl_edge[id] >= 0) note($sformatf("phase %0d notify came after the completion", phase));
      notify_schedule(edge_count + 1, page_addr(id));
    end
    id = queue_new(PAGE_RANDOM);
    wait_output_beats(id, 5);
    notify_schedule(edge_count + 1, page_addr(id));
    wait_drained();

    // Waiting behind a held completion
    cpl_hold = 1;
    for (int k = 0; k < 3; k++) held[k] = queue_new(PAGE_ZERO);
    while (last_beat_edge[held[2]] < 0) tick();
    wait_cycles(4);
    hit_waiting = cpl_edge[held[2]] < 0;
    notify_schedule(edge_count + 1, page_addr(held[2]));
    wait_cycles(20);
    cpl_hold = 0;
    wait_drained();

    // At the edge at which the completion is first offered, at the first output beat and at edges before it, with
    // the latencies of a twin page accepted at the same point of the lane schedule
    targets = '{0, 0, 1, 8, 32};
    target_hit = '{0, 0, 0, 0, 0};
    latency = -1;
    for (int attempt = 0; attempt < 8; attempt++) begin
      int target;
      target = -1;
      for (int k = 0; k < 5; k++) begin
        if (!target_hit[k]) begin
          target = k;
          break;
        end
      end
      if (target < 0) break;
      if (latency < 0) begin
        twin = page_new(PAGE_ZERO, STYLE_RULE);
        aligned_page(twin);
        wait_completion(twin);
        latency = cpl_edge[twin] - accept_edge[twin];
        first_latency = first_beat_edge[twin] - accept_edge[twin];
        wait_cycles(10);
      end
      id = page_copy(twin);
      aligned_page(id);
      if (target == 0) notify_schedule(accept_edge[id] + latency, page_addr(id));
      else notify_schedule(accept_edge[id] + first_latency - targets[target], page_addr(id));
      wait_completion(id);
      wait_cycles(10);
      if (target == 0) target_hit[0] = cpl_edge[id] == accept_edge[id] + latency;
      else if (target == 1) target_hit[1] = first_beat_edge[id] == accept_edge[id] + first_latency;
      else target_hit[target] = first_beat_edge[id] < 0 || first_beat_edge[id] == accept_edge[id] + first_latency;
      if (!target_hit[target]) latency = -1;
    end
    hit_offer = target_hit[0];
    hit_at_output = target_hit[1];
    hit_before_output = target_hit[2] && target_hit[3] && target_hit[4];

    // One edge after the offer, and at the completion handshake
    id = page_new(PAGE_ZERO, STYLE_RULE);
    notify_after_offer = id;
    page_queue(id);
    wait_completion(id);
    wait_cycles(4);
    hit_later = cpl_value[id][47:44] == STATUS_DONE && notify_at(page_addr(id), cpl_edge[id] + 1);
    cpl_hold = 1;
    id = queue_new(PAGE_ZERO);
    wait_completion(id);
    wait_cycles(7);
    cpl_hold = 0;
    notify_schedule(edge_count + 1, page_addr(id));
    wait_cycles(4);
    hit_handshake = cpl_value[id][47:44] == STATUS_DONE && notify_at(page_addr(id), cpl_taken_edge[id]);

    // Two pages with one address
    pair[0] = page_new(PAGE_RANDOM, STYLE_RULE);
    pair[1] = page_new(PAGE_MANY_REPEATS, STYLE_RULE);
    page_desc[pair[1]][28:0] = page_addr(pair[0]);
    page_queue(pair[0]);
    page_queue(pair[1]);
    other = queue_new(PAGE_COMPRESSIBLE);
    wait_accepted(pair[1]);
    tick();
    hit_pair = cpl_edge[pair[0]] < 0;
    notify_schedule(edge_count + 1, page_addr(pair[0]));
    wait_drained();
    hit_pair = hit_pair && cpl_value[pair[0]][47:44] == STATUS_ABORTED && cpl_value[pair[1]][47:44] == STATUS_ABORTED;

    require(hit_desc, "notify in the cycle of the descriptor");
    require(hit_waiting, "notify while the completion waits behind another");
    require(hit_offer, "notify at the edge at which the completion is first offered");
    require(hit_before_output, "notify 1, 8 and 32 edges before the first output beat is offered");
    require(hit_at_output, "notify at the edge at which the first output beat is offered");
    require(hit_later, "notify one edge after the completion is offered");
    require(hit_handshake, "notify at the completion handshake");
    require(hit_pair, "notify that matches two pages in flight");
    finish_test();
  endtask

  task automatic test_malformed();
    int id;
    int bad[7];
    cycle_limit = 30000;
    start_up(0);
    out_ready_percent = 90;
    for (int cause = 0; cause < 6; cause++) begin
      bad[cause] = page_new_malformed(cause);
      page_queue(bad[cause]);
      if (!page_malformed[bad[cause]]) fail($sformatf("bench: %s input is not malformed", cause_name(cause)));
      id = queue_new((cause % 2 == 0) ? PAGE_COMPRESSIBLE : PAGE_ONE_WORD);
    end

    // Early ends on the header beat and on the line-size beat
    for (int keep = 1; keep <= 2; keep++) begin
      id = page_new_malformed(EARLY_END, keep);
      page_queue(id);
      id = queue_new(PAGE_ZERO);
    end

    // Malformed and aborted
    bad[6] = page_new_malformed(TAG_SIZE);
    page_queue(bad[6]);
    id = queue_new(PAGE_ZERO);
    wait_accepted(bad[6]);
    notify_schedule(edge_count + 1, page_addr(bad[6]));
    wait_drained();
    for (int cause = 0; cause < 7; cause++) begin
      if (cpl_value[bad[cause]][47:44] != ((cause == 6) ? STATUS_ABORTED : STATUS_MALFORMED)) begin
        fail($sformatf("%s page completed with status %0d", cause_name(cause % 6), cpl_value[bad[cause]][47:44]));
      end
    end
    finish_test();
  endtask

  // Traffic that keeps both media ports busy
  task automatic keep_busy(int pages);
    for (int k = 0; k < pages; k++) begin
      void'(queue_new((k % 2 == 0) ? PAGE_RANDOM : PAGE_MIXED));
    end
  endtask

  // Both media streams part way if that comes soon, else the one asked for
  int mid_output_resets = 0;
  int mid_input_resets = 0;

  task automatic wait_mid_traffic(bit want_input);
    longint start;
    bit sending;
    bit receiving;
    start = edge_count;
    forever begin
      sending = out_id >= 0 && out_beats[out_id].size() > 2;
      receiving = rx_id >= 0 && rx_taken[rx_id] > 2;
      if (sending && receiving) break;
      if (edge_count - start > 1500 && (want_input ? receiving : sending)) break;
      if (edge_count - start > 8000) begin
        fail("no traffic for the reset");
        return;
      end
      tick();
    end
    if (sending) mid_output_resets++;
    if (receiving) mid_input_resets++;
  endtask

  task automatic test_reset();
    int id;
    int number;
    logic [31:0] data;
    longint first;
    bit hit_desc_after;
    bit hit_axi_after;
    cycle_limit = 40000;
    start_up(320);
    out_ready_percent = 90;
    hit_desc_after = 1;
    hit_axi_after = 1;

    // rst_n alone in mid-traffic, at the minimum length and longer
    for (int length = 4; length <= 9; length += 5) begin
      note($sformatf("rst_n alone for %0d edges", length));
      keep_busy(4);
      wait_mid_traffic(length == 4);
      desc_hold = 1;
      first = edge_count + 2;
      core_reset_first = first;
      core_reset_length = length;
      note($sformatf("rst_n sampled low at edges %0d to %0d", first, first + length - 1));
      while (edge_count < first) tick();
      if (length > 4) begin
        // counters read while the core is in reset
        number = axi_issue(0, REG_PAGES_DONE, 0, 0);
        axi_wait(number);
        if (axi_accept[number] > first + length + 1) fail("bench: counter read not in the core reset");
        number = axi_issue(0, REG_PAGES_DONE, 0, 0);
      end
      job_queue.delete();
      // the cycle after edge first + length + 1 is the first one out of reset
      while (edge_count < first + length + 1) tick();
      id = page_new(PAGE_COMPRESSIBLE, STYLE_RULE);
      page_queue(id);
      desc_hold = 0;
      wait_accepted(id);
      if (accept_edge[id] != first + length + 2) begin
        fail($sformatf("descriptor offered in the first cycle after the core reset accepted at edge %0d, expected %0d",
                       accept_edge[id], first + length + 2));
        hit_desc_after = 0;
      end
      axi_read(REG_HEADROOM, data);
      if (data != 320) fail($sformatf("HEADROOM %0d after a core reset, expected 320", data));
      wait_drained();
    end

    // rst_n with a descriptor held through it
    note("rst_n with a descriptor held through it");
    keep_busy(4);
    wait_mid_traffic(0);
    first = edge_count + 2;
    core_reset_first = first;
    core_reset_length = 6;
    while (edge_count < first + 1) tick();
    job_queue.delete();
    id = page_new(PAGE_ZERO, STYLE_RULE);
    page_queue(id);
    wait_accepted(id);
    if (accept_edge[id] != first + 8) begin
      fail($sformatf("descriptor held through the core reset accepted at edge %0d, expected %0d", accept_edge[id],
                     first + 8));
    end
    wait_drained();

    // ctl_rst_n alone: pages in flight keep their headroom, and an access right after the reset is taken
    for (int length = 2; length <= 5; length += 3) begin
      int keep[$];
      note($sformatf("ctl_rst_n alone for %0d control edges", length));
      axi_write(REG_HEADROOM, 1000 + length);
      wait_cycles(4);
      for (int k = 0; k < 2; k++) keep.push_back(queue_new(PAGE_RANDOM));
      wait_accepted(keep[1]);
      while (!is_ctl_edge(edge_count)) tick();
      first = next_ctl_edge(edge_count);
      ctl_reset_first = first;
      ctl_reset_length = length;
      // Control edges first + 2 length + 2 and + 4 are the first two out of reset. The shorter reset has a CONFIG
      // write offered all through it, and the longer one a read offered in its first cycle and a descriptor that
      // waits for software to set CONFIG.enable again.
      if (length == 2) begin
        while (edge_count < first + 1) tick();
        id = axi_issue(1, REG_CONFIG, 1, 4'hF);
      end else begin
        while (edge_count < first + 2 * length + 1) tick();
        id = axi_issue(0, REG_CONFIG, 0, 0);
      end
      axi_wait(id);
      if (axi_accept[id] != first + 2 * length + 4) begin
        fail($sformatf("AXI4-Lite access offered in the first cycle after the control reset accepted at edge %0d, expected %0d",
                       axi_accept[id], first + 2 * length + 4));
        hit_axi_after = 0;
      end
      if (length != 2) begin
        int blocked;
        blocked = queue_new(PAGE_ZERO);
        wait_cycles(40);
        if (accept_edge[blocked] >= 0) fail("descriptor accepted after the control reset before CONFIG.enable was set");
        axi_write(REG_CONFIG, 1);
        wait_accepted(blocked);
      end
      axi_read(REG_HEADROOM, data);
      if (data != 0) fail($sformatf("HEADROOM %0d after the control reset", data));
      wait_drained();
      for (int k = 0; k < 2; k++) begin
        if (headroom_base[keep[k]] != 1000 + length) fail("bench: page in flight took another headroom");
      end
    end

    // A write response waiting at the control reset is never given
    axi_ready_delay = 30;
    id = axi_issue(1, REG_HEADROOM, 77, 4'hF);
    axi_ready_delay = 0;
    wait_cycles(12);
    while (!is_ctl_edge(edge_count)) tick();
    first = next_ctl_edge(edge_count);
    ctl_reset_first = first;
    ctl_reset_length = 2;
    axi_wait(id);
    if (!axi_lost[id]) fail("write response given across the control reset");
    wait_cycles(12);
    axi_write(REG_CONFIG, 1);

    // Both resets together, at the minimum length and longer
    for (int length = 4; length <= 10; length += 6) begin
      note($sformatf("both resets for %0d edges", length));
      keep_busy(4);
      wait_mid_traffic(length == 4);
      while (!is_ctl_edge(edge_count)) tick();
      first = next_ctl_edge(edge_count);
      core_reset_first = first;
      core_reset_length = length;
      ctl_reset_first = first;
      ctl_reset_length = length / 2;
      while (edge_count < first) tick();
      job_queue.delete();
      while (edge_count < first + 1) tick();
      number = axi_issue(0, REG_ID, 0, 0);
      if (length > 4) while (edge_count < first + length + 1) tick();
      id = axi_issue(1, REG_CONFIG, 1, 4'hF);
      axi_wait(id);
      axi_wait(number);
      if (axi_accept[id] != first + length + 4 || axi_accept[number] != first + length + 4) begin
        fail($sformatf("AXI4-Lite write and read after both resets accepted at edges %0d and %0d, expected %0d",
                       axi_accept[id], axi_accept[number], first + length + 4));
        hit_axi_after = 0;
      end
      wait_drained();
    end

    // Each reset in each cycle of a HEADROOM or CONFIG write and of the core cycles after it
    for (int selected = 0; selected < 2; selected++) begin
      for (int which = 0; which < 3; which++) begin
        for (int offset = 0; offset < 4; offset++) begin
          int keep;
          int after;
          int value;
          int config_after;
          int headroom_after;
          logic [11:0] target;
          if (which != 0 && offset % 2 == 1) continue;
          target = (selected == 0) ? REG_HEADROOM : REG_CONFIG;
          value = (selected == 0) ? 100 * (which + 1) + offset : 0;
          config_after = (which != 0 || selected == 1) ? 0 : 1;
          headroom_after = (which != 0) ? 0 : (selected == 0) ? value : 5;
          axi_write(REG_CONFIG, 1);
          axi_write(REG_HEADROOM, 5);
          keep = queue_new(PAGE_ZERO);
          wait_accepted(keep);
          while (!is_ctl_edge(edge_count)) tick();
          first = edge_count + 2;
          id = axi_issue(1, target, value, 4'hF);
          if (which != 1) begin
            core_reset_first = first + offset;
            core_reset_length = 4;
          end
          if (which != 0) begin
            ctl_reset_first = first + offset;
            ctl_reset_length = 2;
          end
          while (edge_count < first + offset + 12) tick();
          axi_wait(id);
          if (axi_accept[id] != first) begin
            fail($sformatf("bench: write accepted at edge %0d, planned for %0d", axi_accept[id], first));
          end
          axi_read(REG_CONFIG, data);
          if (data != config_after) fail($sformatf("CONFIG 0x%08h after a reset at edge %0d of a write at %0d",
                                                   data, first + offset, first));
          axi_read(REG_HEADROOM, data);
          if (data != headroom_after) fail($sformatf("HEADROOM %0d after a reset at edge %0d of a write at %0d",
                                                     data, first + offset, first));
          after = queue_new(PAGE_ZERO);
          if (config_after == 0) begin
            wait_cycles(30);
            if (accept_edge[after] >= 0) fail("descriptor accepted with CONFIG.enable 0 after a reset");
            axi_write(REG_CONFIG, 1);
          end
          wait_drained();
          if (headroom_base[after] != headroom_after) fail("bench: headroom after the reset");
        end
      end
    end
    require(hit_desc_after, "descriptor accepted at the second edge after rst_n");
    require(hit_axi_after, "access accepted at the second edge after ctl_rst_n");
    require(core_reset_count >= 17 && ctl_reset_count >= 13, "every reset case");
    require(mid_output_resets > 0 && mid_input_resets > 0, "reset with an input page and an output page part way");
    note($sformatf("%0d core resets and %0d control resets, %0d with an output page part way and %0d with an input page",
                   core_reset_count, ctl_reset_count, mid_output_resets, mid_input_resets));
    finish_test();
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, logic [1:0] resp);
    int number;
    number = axi_issue(0, addr, 0, 0);
    axi_wait(number);
    if (axi_data[number] != value || axi_resp[number] != resp) begin
      fail($sformatf("read of 0x%03h gave 0x%08h with response %0d, expected 0x%08h with %0d", addr,
                     axi_data[number], axi_resp[number], value, resp));
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int number;
    int id;
    int ids[$];
    logic [11:0] read_only[8];
    logic [11:0] unmapped[5];
    cycle_limit = 30000;
    while (!(core_sampled_0 && core_sampled_1 && core_sampled_2 && ctl_sampled_0 && ctl_sampled_1 && ctl_sampled_2)) begin
      tick();
    end

    // Reset values
    expect_read(REG_ID, ID_VALUE, OKAY);
    expect_read(REG_CONFIG, 0, OKAY);
    expect_read(REG_HEADROOM, 0, OKAY);
    axi_read(REG_LANES, data);
    for (int index = 4; index < 9; index++) expect_read(12'(4 * index), 0, OKAY);
    expect_read(REG_STATUS, 1, OKAY);
    note($sformatf("%0d lanes", lanes));

    // Descriptors wait while CONFIG.enable is 0
    id = queue_new(PAGE_ZERO);
    wait_cycles(40);
    if (accept_edge[id] >= 0) fail("descriptor accepted with CONFIG.enable 0");

    // Byte strobes
    axi_write(REG_CONFIG, 32'hFFFF_FFFF, 4'h0);
    expect_read(REG_CONFIG, 0, OKAY);
    axi_write(REG_CONFIG, 32'hFFFF_FFFE, 4'hE);
    expect_read(REG_CONFIG, 0, OKAY);
    axi_write(REG_HEADROOM, 32'hFFFF_FFFF, 4'h1);
    expect_read(REG_HEADROOM, 32'h0000_00FF, OKAY);
    axi_write(REG_HEADROOM, 32'hFFFF_FFFF, 4'h2);
    expect_read(REG_HEADROOM, 32'h0000_1FFF, OKAY);
    axi_write(REG_HEADROOM, 32'h0000_0000, 4'hC);
    expect_read(REG_HEADROOM, 32'h0000_1FFF, OKAY);
    axi_write(REG_HEADROOM, 32'h1234_0A5C, 4'h3);
    expect_read(REG_HEADROOM, 32'h0000_0A5C, OKAY);
    axi_write(REG_HEADROOM, 32'h0000_0000, 4'h1);
    expect_read(REG_HEADROOM, 32'h0000_0A00, OKAY);
    axi_write(REG_HEADROOM, 32'h0000_0000, 4'hF);

    // Address bits 1 and 0 are ignored
    axi_write(12'h005, 32'h0000_0001, 4'hF);
    expect_read(12'h007, 1, OKAY);
    wait_accepted(id);
    axi_write(12'h00B, 32'h0000_0123, 4'hF);
    expect_read(12'h009, 32'h123, OKAY);

    // Read-only and unmapped registers
    read_only = '{REG_ID, REG_LANES, REG_PAGES_DONE, REG_PAGES_ABORTED, REG_PAGES_MALFORMED, REG_BUILD_UNPROBED,
                  REG_ENCODE_UNPROBED, REG_STATUS};
    unmapped = '{12'h028, 12'h02C, 12'h104, 12'h404, 12'hFFC};
    for (int k = 0; k < 8; k++) axi_write(read_only[k], 32'hFFFF_FFFF, 4'hF);
    for (int k = 0; k < 5; k++) begin
      axi_write(unmapped[k], 32'h0000_0000, 4'hF);
      expect_read(unmapped[k], 0, SLVERR);
    end
    expect_read(REG_ID, ID_VALUE, OKAY);
    expect_read(REG_CONFIG, 1, OKAY);
    expect_read(REG_HEADROOM, 32'h123, OKAY);

    // Orders of address and data, late responses, and reads beside writes
    axi_ready_delay = -1;
    for (int order = 0; order < 3; order++) begin
      axi_order = order;
      for (int k = 0; k < 3; k++) begin
        void'(axi_issue(1, REG_HEADROOM, 32'(order * 16 + k), 4'hF));
        void'(axi_issue(0, 12'(4 * page_source::below(12)), 0, 0));
      end
      number = axi_issue(0, REG_HEADROOM, 0, 0);
      axi_wait(number);
      wait_axi_idle();
    end
    axi_order = 0;
    axi_ready_delay = 0;

    // Counters while pages run: good, aborted and malformed
    axi_write(REG_HEADROOM, 96);
    for (int k = 0; k < 6; k++) begin
      if (k == 2) ids.push_back(page_new_malformed(BAD_MAGIC));
      else ids.push_back(page_new((k % 2 == 0) ? PAGE_COMPRESSIBLE : PAGE_ZERO, STYLE_RULE));
      page_queue(ids[k]);
    end
    fork
      begin
        wait_accepted(ids[4]);
        notify_schedule(edge_count + 1, page_addr(ids[4]));
      end
      begin
        while (job_queue.size() > 0 || flight.size() > 0) begin
          number = axi_issue(0, 12'(4 * (4 + page_source::below(6))), 0, 0);
          wait_cycles(page_source::below(6));
          axi_wait(number);
        end
      end
    join
    wait_drained();
    check_counters(0);

    // HEADROOM written in the cycle of a descriptor and the two cycles before it
    for (int offset = 0; offset < 3; offset++) begin
      int value;
      value = 2000 + 100 * offset;
      axi_write(REG_HEADROOM, 0);
      id = page_new(PAGE_ZERO, STYLE_RULE);
      desc_hold = 1;
      page_queue(id);
      while (!is_ctl_edge(edge_count)) tick();
      // the write is accepted at edge_count + 2, the descriptor at edge_count + 2 + offset
      number = axi_issue(1, REG_HEADROOM, value, 4'hF);
      repeat (offset + 1) tick();
      desc_hold = 0;
      wait_accepted(id);
      if (accept_edge[id] != axi_accept[number] + offset) begin
        fail($sformatf("bench: descriptor accepted at edge %0d, planned for %0d", accept_edge[id],
                       axi_accept[number] + offset));
      end
      axi_wait(number);
      if (accept_edge[id] == axi_accept[number] && headroom_base[id] != headroom_other[id]) begin
        fail("bench: headroom of a descriptor at the write edge is not certain");
      end
      wait_drained();
      note($sformatf("descriptor at edge %0d, HEADROOM write at %0d, headroom %0d or %0d, size class %0d",
                     accept_edge[id], axi_accept[number], headroom_base[id], headroom_other[id],
                     cpl_value[id][43:40]));
    end

    // CONFIG.enable 0 stops descriptors from the edge after the write
    axi_write(REG_CONFIG, 0);
    id = queue_new(PAGE_ZERO);
    wait_cycles(30);
    if (accept_edge[id] >= 0) fail("descriptor accepted after CONFIG.enable was cleared");
    axi_write(REG_CONFIG, 1);
    wait_accepted(id);
    finish_test();
  endtask

  task automatic test_directed();
    int repeat_ids[$];
    int pointer_ids[$];
    int id;
    cycle_limit = 40000;
    start_up(0);

    // One repeated word and pointers, each at the sustained rate
    for (int k = 0; k < 4; k++) repeat_ids.push_back(queue_new(PAGE_ONE_WORD));
    for (int k = 0; k < 4; k++) pointer_ids.push_back(queue_new(PAGE_POINTERS));

    // Distinct words, one bucket, raw limits, random, incompressible, one crowded bank
    void'(queue_new(PAGE_FEW_REPEATS));
    void'(queue_new(PAGE_BUCKET_PAIR));
    void'(queue_new(PAGE_BUCKET_PAIR));
    void'(queue_new(PAGE_LINE_EDGES));
    void'(queue_new(PAGE_RANDOM));
    void'(queue_new(PAGE_RANDOM, STYLE_MIXED));
    id = queue_new(PAGE_INCOMPRESSIBLE);
    expect_class[id] = 9;
    void'(queue_new(PAGE_BANK_CROWD));
    void'(queue_new(PAGE_BANK_CROWD));
    void'(queue_new(PAGE_MANY_REPEATS));
    wait_drained();
    if (lanes == 4) begin
      for (int set = 0; set < 2; set++) begin
        int ids[$];
        longint span;
        ids = (set == 0) ? repeat_ids : pointer_ids;
        span = cpl_edge[ids[3]] - cpl_edge[ids[1]];
        note($sformatf("%s pages complete every %0d cycles", page_kind_name(page_kind[ids[0]]), span / 2));
        if (span > 1600) fail($sformatf("%s pages complete every %0d cycles, above 800", page_kind_name(page_kind[ids[0]]),
                                        span / 2));
      end
    end
    finish_test();
  endtask

  task automatic test_stall();
    int ids[$];
    int long_page;
    int next_page;
    cycle_limit = 30000;
    start_up(128);

    // 20 cycles at every header beat, pages back to back
    header_stall = 20;
    for (int k = 0; k < 6; k++) ids.push_back(queue_new((k % 3 == 0) ? PAGE_MANY_REPEATS : (k % 3 == 1) ?
                                                         PAGE_COMPRESSIBLE : PAGE_FEW_REPEATS));
    wait_drained();
    header_stall = 0;

    // 550 cycles during one page's output while the next page goes on
    long_page = queue_new(PAGE_RANDOM);
    next_page = queue_new(PAGE_COMPRESSIBLE);
    void'(queue_new(PAGE_ONE_WORD));
    stall_beat = 4;
    stall_length = 550;
    stall_done = 0;
    wait_completion(long_page);
    if (!stall_done) fail("case not reached: 550-cycle output stall");
    if (rx_done_edge[next_page] < 0 || rx_done_edge[next_page] > stall_end_edge) begin
      fail("next page not received during the output stall");
    end
    wait_completion(next_page);
    if (first_beat_edge[next_page] - last_beat_edge[long_page] > 300) begin
      fail($sformatf("next page's output began %0d cycles after the stalled page ended",
                     first_beat_edge[next_page] - last_beat_edge[long_page]));
    end
    stall_beat = -1;

    // Completions held: four wait, and the next output page waits for them
    cpl_hold = 1;
    for (int k = 0; k < 6; k++) ids.push_back(queue_new(PAGE_ZERO));
    for (int k = 0; k < 60 && completions_waiting(edge_count) < 4; k++) wait_cycles(100);
    wait_cycles(1500);
    if (completions_waiting(edge_count) != 4) begin
      fail($sformatf("%0d completions wait with cpl_ready held low, expected 4", completions_waiting(edge_count)));
    end
    cpl_hold = 0;
    wait_drained();

    // Ready toggling on every beat
    out_ready_percent = 50;
    for (int k = 0; k < 3; k++) void'(queue_new(PAGE_MIXED));
    wait_drained();
    finish_test();
  endtask

  task automatic test_lanes_short();
    cycle_limit = 20000;
    start_up(512);
    out_ready_percent = 90;
    void'(queue_new(PAGE_ZERO));
    void'(queue_new(PAGE_ONE_WORD));
    void'(queue_new(PAGE_MIXED, STYLE_MIXED));
    void'(queue_new(PAGE_FEW_REPEATS));
    finish_test();
  endtask

  // Pages whose dictionary the encoding rule fixes. They probe at most 48 words a lane and bank, far below the 100
  // slots that a lane has for each bank before the build cap.
  task automatic test_dictionary();
    int kinds[7];
    int ids[$];
    cycle_limit = 28000;
    start_up(0);
    kinds = '{PAGE_BANK_PAIRS, PAGE_NEAR_PAIRS, PAGE_LATE_LOOKUPS, PAGE_LAST_RETRY, PAGE_BANK_PAIRS, PAGE_NEAR_PAIRS,
              PAGE_LATE_LOOKUPS};
    for (int k = 0; k < 7; k++) begin
      ids.push_back(queue_new(kinds[k]));
      // Each second word is counted at its link row and again by its retry there
      if (kinds[k] == PAGE_LAST_RETRY) expect_dict[ids[k]] = 4;
      if (expect_dict[ids[k]] < 0) fail($sformatf("bench: dictionary of %s is not fixed", page_name(ids[k])));
    end
    wait_drained();

    for (int k = 0; k < 7; k++) begin
      int id;
      id = ids[k];
      require(cpl_value[id][47:44] == STATUS_DONE, $sformatf("%s done", page_name(id)));
      if (cpl_value[id][29]) fail($sformatf("%s reports build_capped, far below the cap", page_name(id)));
      // Each line waits for its answers, so a dictionary word coded raw without the cap is a fault
      if (page_kind[id] == PAGE_LATE_LOOKUPS) require(!cpl_value[id][30], $sformatf("%s without encode cap",
                                                                                   page_name(id)));
    end
    corner_cases();
    finish_test();
  endtask

  // Counts past their limit, a narrow first word before long payloads, lookups that a lane's next lines share, and
  // a core reset with both page slots taken, followed by pages in both slots again
  task automatic corner_cases();
    int ids[$];
    int sent;
    int waiting;
    longint first;

    ids.push_back(queue_new(PAGE_SATURATED));
    ids.push_back(queue_new(PAGE_NARROW_FIRST));
    ids.push_back(queue_new(PAGE_NARROW_FIRST, STYLE_MIXED));
    ids.push_back(queue_new(PAGE_LANE_REPEATS));
    require(expect_dict[ids[0]] == 2, "two saturated words as the whole dictionary");
    require(expect_dict[ids[3]] == 14, "14 shared lookups as the whole dictionary");
    wait_drained();

    // Reset while one page is sent and the next one is in its passes
    sent = queue_new(PAGE_COMPRESSIBLE);
    waiting = queue_new(PAGE_MIXED);
    wait_output_beats(sent, 3);
    require(out_id == sent && accept_edge[waiting] >= 0, "core reset with both page slots taken");
    desc_hold = 1;
    first = edge_count + 2;
    core_reset_first = first;
    core_reset_length = 4;
    while (edge_count < first) tick();
    job_queue.delete();
    while (edge_count < first + 5) tick();
    desc_hold = 0;
    ids.push_back(queue_new(PAGE_LANE_REPEATS));
    ids.push_back(queue_new(PAGE_SATURATED));
    ids.push_back(queue_new(PAGE_NARROW_FIRST));
    wait_drained();

    foreach (ids[k]) begin
      require(cpl_value[ids[k]][47:44] == STATUS_DONE, $sformatf("%s done", page_name(ids[k])));
    end
  endtask

  // One process for each test
  function automatic bit test_is(string name);
    string given;
    given = "workload";
    void'($value$plusargs("test=%s", given));
    return given == name;
  endfunction

  initial if (test_is("workload")) test_workload();
  initial if (test_is("random")) test_random(0);
  initial if (test_is("gaps")) test_random(1);
  initial if (test_is("notify")) test_notify();
  initial if (test_is("malformed")) test_malformed();
  initial if (test_is("reset")) test_reset();
  initial if (test_is("registers")) test_registers();
  initial if (test_is("directed")) test_directed();
  initial if (test_is("stall")) test_stall();
  initial if (test_is("lanes_short")) test_lanes_short();
  initial if (test_is("dictionary")) test_dictionary();

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!(test_is("workload") || test_is("random") || test_is("gaps") || test_is("notify") || test_is("malformed") ||
          test_is("reset") || test_is("registers") || test_is("directed") || test_is("stall") ||
          test_is("lanes_short") || test_is("dictionary"))) begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
  end

endmodule
