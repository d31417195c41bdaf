`timescale 1ns/1ps

// Unit testbench of page control and the control registers, with simple models of the units around them

module pce_control_tb;
  import pce_pkg::*;

  localparam int PAGES = 512;
  localparam int SKIP_TIME = 3;
  localparam int IDLE_HOLD = 4;

  // Notify placement of a page
  localparam int NOTIFY_NONE = 0;
  localparam int NOTIFY_BEFORE_ACCEPT = 1;
  localparam int NOTIFY_ACCEPT = 2;
  localparam int NOTIFY_RECEIVE = 3;
  localparam int NOTIFY_DECODE = 4;
  localparam int NOTIFY_BUILD = 5;
  localparam int NOTIFY_MOVE = 6;
  localparam int NOTIFY_ENCODE = 7;
  localparam int NOTIFY_PACK = 8;
  localparam int NOTIFY_BEFORE_OFFER = 9;
  localparam int NOTIFY_OFFER = 10;
  localparam int NOTIFY_AFTER_OFFER = 11;
  localparam int NOTIFY_HANDSHAKE = 12;

  // Pass tracking of the scoreboard
  localparam int PASS_NONE = 0;
  localparam int PASS_BUILD = 1;
  localparam int PASS_DRAIN = 2;
  localparam int PASS_CLEARED = 3;
  localparam int PASS_MOVE = 4;
  localparam int PASS_ENCODE = 5;

  // Completion ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  int errors;
  int cycle;

  // Clocks
  // Both clocks rise together at every other core edge.
  logic clk;
  logic ctl_clk;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = !clk;
    end
  end

  initial begin
    ctl_clk = 1'b0;
    #0.5;
    forever begin
      ctl_clk = 1'b1;
      #1;
      ctl_clk = 1'b0;
      #1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Resets
  logic rst_n;
  logic ctl_rst_n;
  logic core_early_n;
  logic core_reset_n;
  logic ctl_early_n;
  logic ctl_reset_n;
  logic [1:0] core_low_history = 2'b11;
  logic [1:0] ctl_low_history = 2'b11;
  logic core_in_reset;
  logic ctl_in_reset;

  pce_reset_pipe u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .early_n(core_early_n),
    .reset_n(core_reset_n)
  );

  pce_reset_pipe u_ctl_reset (
    .clk(ctl_clk),
    .reset_in_n(ctl_rst_n),
    .early_n(ctl_early_n),
    .reset_n(ctl_reset_n)
  );

  // A domain is in reset in each cycle after an edge that sampled its reset low, and in the one after that.
  always @(posedge clk) begin
    core_low_history <= {core_low_history[0], !rst_n};
  end

  always @(posedge ctl_clk) begin
    ctl_low_history <= {ctl_low_history[0], !ctl_rst_n};
  end

  assign core_in_reset = |core_low_history;
  assign ctl_in_reset = |ctl_low_history;

  // Ports of the two units
  logic [63:0] desc_data;
  logic desc_valid;
  logic desc_ready;
  logic [63:0] cpl_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [28:0] wnotify_addr;
  logic wnotify_valid;
  logic cfg_enable;
  logic [12:0] cfg_headroom;
  logic [15:0] pages_done;
  logic [15:0] pages_aborted;
  logic [15:0] pages_malformed;
  logic [23:0] build_unprobed;
  logic [23:0] encode_unprobed;
  logic status_idle;
  logic rx_start;
  logic rx_slot;
  logic rx_busy;
  logic rx_done;
  logic rx_done_malformed;
  logic rx_done_slot;
  logic [LANES-1:0] dec_line_done;
  logic [LANES-1:0] dec_line_done_slot;
  logic [LANES-1:0] dec_malformed;
  logic [LANES-1:0] dec_malformed_slot;
  logic enc_build_start;
  logic enc_encode_start;
  logic enc_pass_stop;
  logic enc_slot;
  logic [LANES-1:0] enc_pass_done;
  logic [LANES-1:0][9:0] enc_pass_unresolved;
  logic [CT_BANKS-1:0] ct_idle;
  logic ct_clear;
  logic dict_build_start;
  logic dict_slot;
  logic dict_queue_empty;
  logic dict_move_start;
  logic dict_move_done;
  logic pack_start;
  logic pack_slot;
  logic pack_skip;
  logic [28:0] pack_page_addr;
  logic [7:0] pack_tag;
  logic [12:0] pack_headroom;
  logic pack_busy;
  logic pack_finished;
  logic [7:0] pack_beats;
  logic [3:0] pack_class;
  logic [6:0] pack_dict_count;
  logic pack_headroom_short;

  logic [11:0] axil_awaddr;
  logic axil_awvalid;
  logic axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [11:0] axil_araddr;
  logic axil_arvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;

  pce_page_ctl u_page_ctl (
    .clk(clk),
    .reset_n(core_reset_n),
    .early_n(core_early_n),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .cpl_data(cpl_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .wnotify_addr(wnotify_addr),
    .wnotify_valid(wnotify_valid),
    .cfg_enable(cfg_enable),
    .cfg_headroom(cfg_headroom),
    .pages_done(pages_done),
    .pages_aborted(pages_aborted),
    .pages_malformed(pages_malformed),
    .build_unprobed(build_unprobed),
    .encode_unprobed(encode_unprobed),
    .status_idle(status_idle),
    .rx_start(rx_start),
    .rx_slot(rx_slot),
    .rx_busy(rx_busy),
    .rx_done(rx_done),
    .rx_done_malformed(rx_done_malformed),
    .rx_done_slot(rx_done_slot),
    .dec_line_done(dec_line_done),
    .dec_line_done_slot(dec_line_done_slot),
    .dec_malformed(dec_malformed),
    .dec_malformed_slot(dec_malformed_slot),
    .enc_build_start(enc_build_start),
    .enc_encode_start(enc_encode_start),
    .enc_pass_stop(enc_pass_stop),
    .enc_slot(enc_slot),
    .enc_pass_done(enc_pass_done),
    .enc_pass_unresolved(enc_pass_unresolved),
    .ct_idle(ct_idle),
    .ct_clear(ct_clear),
    .dict_build_start(dict_build_start),
    .dict_slot(dict_slot),
    .dict_queue_empty(dict_queue_empty),
    .dict_move_start(dict_move_start),
    .dict_move_done(dict_move_done),
    .pack_start(pack_start),
    .pack_slot(pack_slot),
    .pack_skip(pack_skip),
    .pack_page_addr(pack_page_addr),
    .pack_tag(pack_tag),
    .pack_headroom(pack_headroom),
    .pack_busy(pack_busy),
    .pack_finished(pack_finished),
    .pack_beats(pack_beats),
    .pack_class(pack_class),
    .pack_dict_count(pack_dict_count),
    .pack_headroom_short(pack_headroom_short)
  );

  pce_ctl_regs u_ctl_regs (
    .ctl_clk(ctl_clk),
    .reset_n(ctl_reset_n),
    .early_n(ctl_early_n),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .cfg_enable(cfg_enable),
    .cfg_headroom(cfg_headroom),
    .pages_done(pages_done),
    .pages_aborted(pages_aborted),
    .pages_malformed(pages_malformed),
    .build_unprobed(build_unprobed),
    .encode_unprobed(encode_unprobed),
    .status_idle(status_idle)
  );

  // Page knobs
  logic [28:0] knob_addr [PAGES];
  int knob_desc_gap [PAGES];
  int knob_rx_length [PAGES];
  bit knob_rx_malformed [PAGES];
  bit knob_dec_malformed [PAGES];
  int knob_dec_delay [PAGES];
  int knob_dec_rate [PAGES];
  int knob_dec_gap [PAGES];
  int knob_build_time [PAGES][LANES];
  int knob_build_unresolved [PAGES][LANES];
  int knob_encode_time [PAGES][LANES];
  int knob_encode_unresolved [PAGES][LANES];
  int knob_idle_delay [PAGES];
  bit knob_queue_glitch [PAGES];
  int knob_move_delay [PAGES];
  int knob_pack_time [PAGES];
  int knob_beats [PAGES];
  int knob_class [PAGES];
  int knob_dict [PAGES];
  bit knob_headroom_short [PAGES];
  int knob_notify [PAGES];

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endtask

  // A lane reports at most the words of its own lines.
  function automatic int lane_words(input int lane);
    return ((64 - lane + LANES - 1) / LANES) * 16;
  endfunction

  task automatic default_knobs(input int page);
    knob_addr[page] = 29'h0100_0000 + 29'(page * 29'h11);
    knob_desc_gap[page] = 0;
    knob_rx_length[page] = 40;
    knob_rx_malformed[page] = 1'b0;
    knob_dec_malformed[page] = 1'b0;
    knob_dec_delay[page] = 4;
    knob_dec_rate[page] = 1;
    knob_dec_gap[page] = 0;
    for (int k = 0; k < LANES; k++) begin
      knob_build_time[page][k] = 30 + 3 * k;
      knob_build_unresolved[page][k] = 0;
      knob_encode_time[page][k] = 20 + k;
      knob_encode_unresolved[page][k] = 0;
    end
    knob_idle_delay[page] = 3;
    knob_queue_glitch[page] = 1'b0;
    knob_move_delay[page] = 10;
    knob_pack_time[page] = 30;
    knob_beats[page] = 40 + page % 90;
    knob_class[page] = 1 + page % 9;
    knob_dict[page] = page % 65;
    knob_headroom_short[page] = page % 7 == 3;
    knob_notify[page] = NOTIFY_NONE;
  endtask

  task automatic random_knobs(input int page);
    default_knobs(page);
    knob_addr[page] = 29'h0200_0000 + 29'($urandom_range(0, 15));
    knob_desc_gap[page] = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 300) : 0;
    knob_rx_length[page] = $urandom_range(3, 150);
    knob_rx_malformed[page] = $urandom_range(0, 15) == 0;
    knob_dec_malformed[page] = $urandom_range(0, 15) == 0;
    knob_dec_delay[page] = $urandom_range(1, 60);
    knob_dec_rate[page] = $urandom_range(1, LANES);
    knob_dec_gap[page] = $urandom_range(0, 3);
    for (int k = 0; k < LANES; k++) begin
      knob_build_time[page][k] = ($urandom_range(0, 7) == 0) ? $urandom_range(BUILD_CAP - 2, BUILD_CAP + 40) : $urandom_range(1, 120);
      knob_build_unresolved[page][k] = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, lane_words(k));
      knob_encode_time[page][k] = ($urandom_range(0, 7) == 0) ? $urandom_range(ENCODE_CAP - 2, ENCODE_CAP + 40) : $urandom_range(1, 80);
      knob_encode_unresolved[page][k] = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, lane_words(k));
    end
    knob_idle_delay[page] = $urandom_range(0, 12);
    knob_queue_glitch[page] = $urandom_range(0, 3) == 0;
    knob_move_delay[page] = $urandom_range(1, 72);
    knob_pack_time[page] = $urandom_range(2, 160);
    knob_beats[page] = $urandom_range(4, 138);
  endtask

  // Descriptor source
  int desc_count;
  int desc_limit;
  int desc_page;
  int desc_wait;

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      desc_valid <= 1'b0;
      desc_count = desc_count + 1;
      desc_wait = (desc_count < PAGES) ? knob_desc_gap[desc_count] : 0;
    end else if (!desc_valid) begin
      if (desc_wait > 0) begin
        desc_wait = desc_wait - 1;
      end else if (desc_count < desc_limit) begin
        desc_valid <= 1'b1;
        desc_page <= desc_count;
        desc_data <= {$urandom(), 24'(desc_count >> 8), 8'(desc_count), 3'($urandom()), knob_addr[desc_count]};
      end
    end
  end

  // Notify source
  // Scheduled notifies are driven from the falling edge, so the scoreboard can place one a cycle ahead.
  logic [28:0] notify_at [int];
  logic scheduled_valid;
  logic [28:0] scheduled_addr;
  logic accept_hit;
  logic waiting_hit;
  logic take_hit;
  bit take_armed [256];
  int random_notify_permille;
  logic [28:0] random_pool [$];

  always @(negedge clk) begin
    scheduled_valid <= 1'b0;
    scheduled_addr <= 29'($urandom());
    if (notify_at.exists(cycle)) begin
      scheduled_valid <= 1'b1;
      scheduled_addr <= notify_at[cycle];
      notify_at.delete(cycle);
    end else if (random_notify_permille > 0 && $urandom_range(0, 999) < random_notify_permille && random_pool.size() > 0) begin
      scheduled_valid <= 1'b1;
      scheduled_addr <= random_pool[$urandom_range(0, random_pool.size() - 1)];
    end
  end

  assign accept_hit = desc_valid && desc_ready && knob_notify[desc_page] == NOTIFY_ACCEPT;
  assign waiting_hit = desc_valid && !desc_ready && knob_notify[desc_page] == NOTIFY_BEFORE_ACCEPT;
  assign take_hit = cpl_valid && cpl_ready && take_armed[cpl_data[39:32]];
  assign wnotify_valid = scheduled_valid || accept_hit || waiting_hit || take_hit;

  always_comb begin
    if (accept_hit || waiting_hit) begin
      wnotify_addr = knob_addr[desc_page];
    end else if (take_hit) begin
      wnotify_addr = cpl_data[28:0];
    end else begin
      wnotify_addr = scheduled_addr;
    end
  end

  task automatic schedule_notify(input int at, input logic [28:0] addr);
    int slot_cycle;
    slot_cycle = at;
    if (notify_at.exists(slot_cycle)) begin
      fail($sformatf("two notifies scheduled for cycle %0d", slot_cycle));
    end
    notify_at[slot_cycle] = addr;
  endtask

  // Completion sink
  int ready_mode;
  int ready_percent;
  logic ready_force;
  logic ready_generated;

  always @(posedge clk) begin
    if (ready_mode == READY_ALWAYS) begin
      ready_generated <= 1'b1;
    end else if (ready_mode == READY_RANDOM) begin
      ready_generated <= $urandom_range(0, 99) < ready_percent;
    end else begin
      ready_generated <= 1'b0;
    end
  end

  assign cpl_ready = ready_generated || ready_force;

  // Pages since the last core reset, in order, shared by the models and the scoreboard
  int accepted_order [$];

  // Receive and decode model
  int rx_index;
  bit rx_active;
  int rx_page;
  int rx_left;
  bit rx_current_slot;
  bit decode_active [2];
  int decode_page [2];
  int decode_line [2];
  int decode_wait [2];

  always @(posedge clk) begin
    logic [LANES-1:0] pulses;
    logic [LANES-1:0] pulse_slots;
    logic [LANES-1:0] bad;
    if (core_in_reset) begin
      rx_busy <= 1'b0;
      rx_done <= 1'b0;
      rx_done_slot <= 1'b0;
      rx_done_malformed <= 1'b0;
      dec_line_done <= '0;
      dec_line_done_slot <= '0;
      dec_malformed <= '0;
      dec_malformed_slot <= '0;
      rx_index = 0;
      rx_active = 1'b0;
      decode_active[0] = 1'b0;
      decode_active[1] = 1'b0;
    end else begin
      rx_done <= 1'b0;
      rx_done_malformed <= $urandom();
      if (rx_active) begin
        if (rx_left == 0) begin
          rx_busy <= 1'b0;
          rx_done <= 1'b1;
          rx_done_slot <= rx_current_slot;
          rx_done_malformed <= knob_rx_malformed[rx_page];
          rx_active = 1'b0;
        end else begin
          rx_left = rx_left - 1;
        end
      end
      if (rx_start) begin
        if (rx_active) begin
          fail("rx_start while a page is received");
        end
        rx_page = accepted_order[rx_index];
        rx_index = rx_index + 1;
        rx_active = 1'b1;
        rx_left = knob_rx_length[rx_page];
        rx_current_slot = rx_slot;
        rx_busy <= 1'b1;
        decode_active[rx_slot] = 1'b1;
        decode_page[rx_slot] = rx_page;
        decode_line[rx_slot] = 0;
        decode_wait[rx_slot] = knob_dec_delay[rx_page];
      end

      pulses = '0;
      pulse_slots = LANES'($urandom());
      bad = '0;
      for (int s = 0; s < 2; s++) begin
        if (decode_active[s]) begin
          if (decode_wait[s] > 0) begin
            decode_wait[s] = decode_wait[s] - 1;
          end else begin
            for (int r = 0; r < knob_dec_rate[decode_page[s]]; r++) begin
              int lane;
              lane = decode_line[s] % LANES;
              if (!pulses[lane] && decode_line[s] < 64) begin
                pulses[lane] = 1'b1;
                pulse_slots[lane] = 1'(s);
                if (knob_dec_malformed[decode_page[s]] && decode_line[s] == 10) begin
                  bad[lane] = 1'b1;
                end
                decode_line[s] = decode_line[s] + 1;
              end
            end
            decode_wait[s] = knob_dec_gap[decode_page[s]];
            if (decode_line[s] == 64) begin
              decode_active[s] = 1'b0;
            end
          end
        end
      end
      dec_line_done <= pulses;
      dec_line_done_slot <= pulse_slots;
      dec_malformed <= bad;
      dec_malformed_slot <= pulse_slots;
    end
  end

  // Encode lane, count-table and dictionary model
  int lane_index;
  int lane_page;
  int lane_pass;
  int lane_target [LANES];
  bit lane_stopped [LANES];
  bit lane_reported [LANES];
  int idle_at;
  int move_at;

  always @(posedge clk) begin
    logic [LANES-1:0] done;
    logic [LANES-1:0][9:0] unresolved;
    bit all_reported;
    if (core_in_reset) begin
      enc_pass_done <= '0;
      enc_pass_unresolved <= '0;
      ct_idle <= '1;
      dict_queue_empty <= 1'b1;
      dict_move_done <= 1'b0;
      lane_index = 0;
      lane_pass = PASS_NONE;
      idle_at = -1;
      move_at = -1;
    end else begin
      done = '0;
      for (int k = 0; k < LANES; k++) begin
        unresolved[k] = 10'($urandom());
      end
      dict_move_done <= 1'b0;

      if (enc_build_start || enc_encode_start) begin
        int cap;
        if (enc_build_start) begin
          lane_page = accepted_order[lane_index];
          lane_index = lane_index + 1;
          lane_pass = PASS_BUILD;
          cap = BUILD_CAP;
          ct_idle <= '0;
          dict_queue_empty <= 1'b0;
        end else begin
          lane_pass = PASS_ENCODE;
          cap = ENCODE_CAP;
        end
        for (int k = 0; k < LANES; k++) begin
          int time_needed;
          time_needed = (lane_pass == PASS_BUILD) ? knob_build_time[lane_page][k] : knob_encode_time[lane_page][k];
          lane_reported[k] = 1'b0;
          lane_stopped[k] = time_needed > cap;
          lane_target[k] = lane_stopped[k] ? -1 : cycle + time_needed;
        end
      end
      if (enc_pass_stop) begin
        for (int k = 0; k < LANES; k++) begin
          if (lane_stopped[k] && lane_target[k] < 0) begin
            lane_target[k] = cycle + 2 + k;
          end
        end
      end
      if (lane_pass == PASS_BUILD || lane_pass == PASS_ENCODE) begin
        all_reported = 1'b1;
        for (int k = 0; k < LANES; k++) begin
          if (!lane_reported[k] && lane_target[k] == cycle + 1) begin
            done[k] = 1'b1;
            lane_reported[k] = 1'b1;
            if (!lane_stopped[k]) begin
              unresolved[k] = '0;
            end else if (lane_pass == PASS_BUILD) begin
              unresolved[k] = 10'(knob_build_unresolved[lane_page][k]);
            end else begin
              unresolved[k] = 10'(knob_encode_unresolved[lane_page][k]);
            end
          end
          all_reported = all_reported && lane_reported[k];
        end
        if (all_reported) begin
          if (lane_pass == PASS_BUILD) begin
            idle_at = cycle + 1 + knob_idle_delay[lane_page];
          end
          lane_pass = PASS_NONE;
        end
      end
      enc_pass_done <= done;
      enc_pass_unresolved <= unresolved;

      // Banks and queue turn idle, the queue perhaps with one late event
      if (idle_at >= 0) begin
        if (cycle + 1 == idle_at) begin
          ct_idle <= '1;
          dict_queue_empty <= 1'b1;
        end
        if (knob_queue_glitch[lane_page] && cycle + 1 == idle_at + 1) begin
          dict_queue_empty <= 1'b0;
        end
        if (knob_queue_glitch[lane_page] && cycle + 1 == idle_at + 3) begin
          dict_queue_empty <= 1'b1;
        end
        if (cycle + 1 > idle_at + 3) begin
          idle_at = -1;
        end
      end

      if (dict_move_start) begin
        move_at = cycle + knob_move_delay[lane_page];
      end
      if (move_at >= 0 && cycle + 1 == move_at) begin
        dict_move_done <= 1'b1;
        move_at = -1;
      end
    end
  end

  // Packer model
  int pack_index;
  bit pack_active;
  int pack_page;
  int pack_at;
  bit pack_skipped;
  int busy_tail;

  always @(posedge clk) begin
    if (core_in_reset) begin
      pack_busy <= 1'b0;
      pack_finished <= 1'b0;
      pack_beats <= '0;
      pack_class <= '0;
      pack_dict_count <= '0;
      pack_headroom_short <= 1'b0;
      pack_index = 0;
      pack_active = 1'b0;
      busy_tail = 0;
    end else begin
      pack_finished <= 1'b0;
      pack_beats <= 8'($urandom());
      pack_class <= 4'($urandom());
      pack_dict_count <= 7'($urandom());
      pack_headroom_short <= 1'($urandom());
      if (busy_tail > 0) begin
        busy_tail = busy_tail - 1;
        if (busy_tail == 0) begin
          pack_busy <= 1'b0;
        end
      end
      if (pack_start) begin
        pack_page = accepted_order[pack_index];
        pack_index = pack_index + 1;
        pack_active = 1'b1;
        pack_skipped = pack_skip;
        pack_at = cycle + (pack_skip ? SKIP_TIME : knob_pack_time[pack_page]);
        pack_busy <= 1'b1;
      end
      if (pack_active && cycle + 1 == pack_at) begin
        pack_finished <= 1'b1;
        pack_beats <= pack_skipped ? 8'd0 : 8'(knob_beats[pack_page]);
        pack_class <= pack_skipped ? 4'd15 : 4'(knob_class[pack_page]);
        pack_dict_count <= pack_skipped ? 7'd99 : 7'(knob_dict[pack_page]);
        pack_headroom_short <= pack_skipped ? 1'b1 : knob_headroom_short[pack_page];
        pack_active = 1'b0;
        busy_tail = 1;
      end
    end
  end

  // Scoreboard of the core side
  int inflight [$];
  int waiting [$];
  bit score_aborted [PAGES];
  bit score_malformed [PAGES];
  bit score_taken [PAGES];
  bit score_skip [PAGES];
  int score_slot [PAGES];
  logic [12:0] score_headroom [PAGES];
  int score_lines [PAGES];
  int score_last_line [PAGES];
  int score_rx_done [PAGES];
  int score_build_unresolved [PAGES];
  int score_encode_unresolved [PAGES];
  int score_encode_last [PAGES];
  int score_finish [PAGES];
  int score_offer_edge [PAGES];
  int slot_page [2];
  int slots_held;
  int receive_state;
  int since_reset;
  int build_index;
  int pack_order_index;
  int pass_kind;
  int pass_page;
  int pass_start;
  bit pass_stop_expected;
  logic [LANES-1:0] pass_lanes;
  int pass_last;
  int clear_cycle;
  int move_done_cycle;
  int idle_run;
  int finished_waiting;
  int packing_page;
  int last_finish;
  bit previous_valid;
  bit previous_take;
  logic [63:0] previous_data;
  bit previous_accept;
  int expect_done;
  int expect_aborted;
  int expect_malformed;
  longint expect_build_unprobed;
  longint expect_encode_unprobed;
  int pages_completed;
  int pages_dropped;
  int min_build_gap;
  int waiting_hits;
  int offers_after_reset;
  bit was_in_reset;
  int min_pack_gap;
  int max_waiting;
  int stops_seen;
  int total_aborted;
  int total_malformed;
  int total_capped;
  int total_sent_aborted;

  function automatic logic [63:0] expected_completion(input int page);
    logic [63:0] value;
    bit sent;
    sent = !score_skip[page];
    value = '0;
    value[28:0] = knob_addr[page];
    value[29] = score_build_unresolved[page] != 0;
    value[30] = score_encode_unresolved[page] != 0;
    value[39:32] = 8'(page);
    value[43:40] = sent ? 4'(knob_class[page]) : 4'd0;
    value[47:44] = score_aborted[page] ? STATUS_ABORTED : (score_malformed[page] ? STATUS_MALFORMED : STATUS_DONE);
    value[54:48] = sent ? 7'(knob_dict[page]) : 7'd0;
    value[55] = sent && knob_headroom_short[page];
    value[63:56] = sent ? 8'(knob_beats[page]) : 8'd0;
    return value;
  endfunction

  task automatic check_notify_intent(input int page, input logic [63:0] data);
    int kind;
    bit expect_abort;
    kind = knob_notify[page];
    if (kind == NOTIFY_NONE) begin
      return;
    end
    expect_abort = !(kind == NOTIFY_BEFORE_ACCEPT || kind == NOTIFY_AFTER_OFFER || kind == NOTIFY_HANDSHAKE);
    if ((data[47:44] == STATUS_ABORTED) != expect_abort) begin
      fail($sformatf("page %0d with notify kind %0d has status %0d", page, kind, data[47:44]));
    end
  endtask

  task automatic reset_scoreboard();
    pages_dropped = pages_dropped + inflight.size() + waiting.size();
    inflight.delete();
    waiting.delete();
    accepted_order.delete();
    slots_held = 0;
    receive_state = 0;
    since_reset = 0;
    build_index = 0;
    pack_order_index = 0;
    pass_kind = PASS_NONE;
    idle_run = 0;
    finished_waiting = 0;
    packing_page = -1;
    last_finish = -1;
    previous_valid = 1'b0;
    previous_take = 1'b0;
    previous_accept = 1'b0;
    expect_done = 0;
    expect_aborted = 0;
    expect_malformed = 0;
    expect_build_unprobed = 0;
    expect_encode_unprobed = 0;
  endtask

  // Nothing is judged before the reset pipelines have seen their first edges.
  always @(posedge clk) begin
    if (cycle < 4) begin
      reset_scoreboard();
    end else if (core_in_reset) begin
      if (desc_ready !== 1'b0 || cpl_valid !== 1'b0) begin
        fail("desc_ready or cpl_valid high during a core reset");
      end
      if (pages_done !== '0 || pages_aborted !== '0 || pages_malformed !== '0 || build_unprobed !== '0
          || encode_unprobed !== '0 || status_idle !== 1'b1) begin
        fail("core counters not cleared during a core reset");
      end
      reset_scoreboard();
      was_in_reset = 1'b1;
    end else begin

      // A descriptor offered in the first cycle after a reset is taken at its end
      if (was_in_reset && desc_valid) begin
        offers_after_reset = offers_after_reset + 1;
        if (!desc_ready) begin
          fail("descriptor not taken in the first cycle after a core reset");
        end
      end
      was_in_reset = 1'b0;

      // First offer at the previous edge
      if (cpl_valid && (!previous_valid || previous_take)) begin
        int page;
        logic [63:0] expected;
        if (inflight.size() == 0) begin
          fail("completion offered with no page in flight");
        end else begin
          page = inflight.pop_front();
          expected = expected_completion(page);
          score_offer_edge[page] = cycle - 1;
          if (cpl_data !== expected) begin
            fail($sformatf("page %0d completion %h, expected %h", page, cpl_data, expected));
          end
          check_notify_intent(page, cpl_data);
          expect_done = expect_done + 1;
          total_aborted = total_aborted + int'(cpl_data[47:44] == STATUS_ABORTED);
          total_malformed = total_malformed + int'(cpl_data[47:44] == STATUS_MALFORMED);
          total_capped = total_capped + int'(cpl_data[29] || cpl_data[30]);
          total_sent_aborted = total_sent_aborted + int'(cpl_data[47:44] == STATUS_ABORTED && cpl_data[63:56] != 0);
          if (score_aborted[page]) begin
            expect_aborted = expect_aborted + 1;
          end else if (score_malformed[page]) begin
            expect_malformed = expect_malformed + 1;
          end
          expect_build_unprobed = expect_build_unprobed + score_build_unresolved[page];
          expect_encode_unprobed = expect_encode_unprobed + score_encode_unresolved[page];
          if (expect_build_unprobed > 24'hFFFFFF) begin
            expect_build_unprobed = 24'hFFFFFF;
          end
          if (expect_encode_unprobed > 24'hFFFFFF) begin
            expect_encode_unprobed = 24'hFFFFFF;
          end
          waiting.push_back(page);
        end
      end
      if (previous_valid && !previous_take && (cpl_valid !== 1'b1 || cpl_data !== previous_data)) begin
        fail("completion changed or dropped before its handshake");
      end

      // Levels of this cycle
      if (receive_state == 1 && rx_busy) begin
        receive_state = 2;
      end else if (receive_state == 2 && !rx_busy) begin
        receive_state = 0;
      end
      if (desc_ready !== (cfg_enable && slots_held < 2 && receive_state == 0)) begin
        fail($sformatf("desc_ready %b with enable %b, %0d slots held, receive state %0d", desc_ready, cfg_enable,
                        slots_held, receive_state));
      end
      if (status_idle !== (inflight.size() == 0 && waiting.size() == 0)) begin
        fail("status_idle wrong");
      end
      if (pages_done !== 16'(expect_done) || pages_aborted !== 16'(expect_aborted)
          || pages_malformed !== 16'(expect_malformed) || build_unprobed !== 24'(expect_build_unprobed)
          || encode_unprobed !== 24'(expect_encode_unprobed)) begin
        fail($sformatf("counters %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d", pages_done, pages_aborted,
                        pages_malformed, build_unprobed, encode_unprobed, expect_done, expect_aborted,
                        expect_malformed, expect_build_unprobed, expect_encode_unprobed));
      end
      if (dict_build_start !== enc_build_start || dict_slot !== enc_slot) begin
        fail("dictionary and lanes get different starts");
      end

      // Receive start, the cycle after each accept
      if (rx_start !== previous_accept) begin
        fail("rx_start not exactly one cycle after an accept");
      end
      if (rx_start && accepted_order.size() > 0 && rx_slot !== 1'(score_slot[accepted_order[accepted_order.size() - 1]])) begin
        fail("rx_slot wrong");
      end

      // Pack start, checked against the state before this edge
      if (pack_start) begin
        int page;
        page = accepted_order[pack_order_index];
        pack_order_index = pack_order_index + 1;
        if (packing_page >= 0) begin
          fail("pack_start while a page is packed");
        end
        if (pack_slot !== 1'(score_slot[page]) || pack_page_addr !== knob_addr[page] || pack_tag !== 8'(page)
            || pack_headroom !== score_headroom[page]) begin
          fail($sformatf("pack_start of page %0d with wrong slot, address, tag or headroom", page));
        end
        if (score_encode_last[page] < 0 || cycle < score_encode_last[page] + 4) begin
          fail($sformatf("pack_start of page %0d only %0d cycles after its encode", page, cycle - score_encode_last[page]));
        end
        if (cycle - score_encode_last[page] < min_pack_gap) begin
          min_pack_gap = cycle - score_encode_last[page];
        end
        if (finished_waiting >= COMPLETION_DEPTH) begin
          fail("pack_start with four completions waiting");
        end
        if (pack_skip !== (score_aborted[page] || score_malformed[page])) begin
          fail($sformatf("pack_skip %b for page %0d, aborted %b, malformed %b", pack_skip, page, score_aborted[page],
                          score_malformed[page]));
        end
        score_skip[page] = pack_skip;
        score_finish[page] = cycle + (pack_skip ? SKIP_TIME : knob_pack_time[page]);
        packing_page = page;
        case (knob_notify[page])
          NOTIFY_PACK: schedule_notify(cycle + 2, knob_addr[page]);
          NOTIFY_BEFORE_OFFER: schedule_notify(score_finish[page], knob_addr[page]);
          NOTIFY_OFFER: schedule_notify(score_finish[page] + 1, knob_addr[page]);
          NOTIFY_AFTER_OFFER: schedule_notify(score_finish[page] + 2, knob_addr[page]);
          default: ;
        endcase
      end

      // Accept at this edge
      previous_accept = desc_valid && desc_ready;
      if (desc_valid && desc_ready) begin
        int page;
        page = desc_page;
        if (desc_data[28:0] !== knob_addr[page]) begin
          fail("bench descriptor mismatch");
        end
        inflight.push_back(page);
        accepted_order.push_back(page);
        score_aborted[page] = 1'b0;
        score_malformed[page] = knob_rx_malformed[page] || knob_dec_malformed[page];
        score_taken[page] = 1'b0;
        score_slot[page] = since_reset % 2;
        score_headroom[page] = cfg_headroom;
        score_lines[page] = 0;
        score_last_line[page] = -1;
        score_rx_done[page] = -1;
        score_build_unresolved[page] = 0;
        score_encode_unresolved[page] = 0;
        score_encode_last[page] = -1;
        score_offer_edge[page] = -1;
        slot_page[since_reset % 2] = page;
        since_reset = since_reset + 1;
        slots_held = slots_held + 1;
        receive_state = 1;
        random_pool.push_back(knob_addr[page]);
        if (random_pool.size() > 8) begin
          void'(random_pool.pop_front());
        end
        take_armed[8'(page)] = knob_notify[page] == NOTIFY_HANDSHAKE;
        if (knob_notify[page] == NOTIFY_RECEIVE) begin
          schedule_notify(cycle + 3, knob_addr[page]);
        end
      end

      // Notify at this edge, matched against every page in flight
      if (waiting_hit) begin
        waiting_hits = waiting_hits + 1;
      end
      if (wnotify_valid) begin
        foreach (inflight[i]) begin
          if (knob_addr[inflight[i]] == wnotify_addr) begin
            score_aborted[inflight[i]] = 1'b1;
          end
        end
      end

      // Decode
      for (int k = 0; k < LANES; k++) begin
        if (dec_line_done[k]) begin
          int page;
          page = slot_page[dec_line_done_slot[k]];
          score_lines[page] = score_lines[page] + 1;
          score_last_line[page] = cycle;
        end
      end
      if (rx_done) begin
        score_rx_done[slot_page[rx_done_slot]] = cycle;
        if (knob_notify[slot_page[rx_done_slot]] == NOTIFY_DECODE) begin
          schedule_notify(cycle + 2, knob_addr[slot_page[rx_done_slot]]);
        end
      end

      // Cap stop, ahead of this cycle's pass_done pulses
      if (enc_pass_stop) begin
        stops_seen = stops_seen + 1;
        if (!((pass_kind == PASS_BUILD && cycle == pass_start + BUILD_CAP)
              || (pass_kind == PASS_ENCODE && cycle == pass_start + ENCODE_CAP)) || !pass_stop_expected) begin
          fail($sformatf("pass_stop %0d cycles after the start of pass %0d", cycle - pass_start, pass_kind));
        end
      end else if (pass_stop_expected && ((pass_kind == PASS_BUILD && cycle == pass_start + BUILD_CAP)
                                          || (pass_kind == PASS_ENCODE && cycle == pass_start + ENCODE_CAP))) begin
        fail("pass_stop missing at the cap");
      end

      // Drain and clear, counting idle cycles from the cycle after the last pass_done
      if (ct_clear) begin
        if (pass_kind != PASS_DRAIN || idle_run != IDLE_HOLD) begin
          fail($sformatf("ct_clear in pass %0d after %0d idle cycles", pass_kind, idle_run));
        end
        pass_kind = PASS_CLEARED;
        clear_cycle = cycle;
      end
      if (&ct_idle && dict_queue_empty && pass_kind == PASS_DRAIN) begin
        idle_run = idle_run + 1;
      end else begin
        idle_run = 0;
      end

      // Build
      if (enc_build_start) begin
        int page;
        page = accepted_order[build_index];
        build_index = build_index + 1;
        if (pass_kind != PASS_NONE) begin
          fail("build_start while the count table is busy");
        end
        if (enc_slot !== 1'(score_slot[page])) begin
          fail("build of the wrong slot");
        end
        if (score_lines[page] != 64 || score_rx_done[page] < 0 || cycle < score_last_line[page] + 4) begin
          fail($sformatf("build of page %0d with %0d lines, %0d cycles after the last", page, score_lines[page],
                          cycle - score_last_line[page]));
        end
        if (cycle - score_last_line[page] < min_build_gap) begin
          min_build_gap = cycle - score_last_line[page];
        end
        pass_kind = PASS_BUILD;
        pass_page = page;
        pass_start = cycle;
        pass_lanes = '0;
        pass_stop_expected = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          if (knob_build_time[page][k] >= BUILD_CAP) begin
            pass_stop_expected = 1'b1;
          end
        end
        if (knob_notify[page] == NOTIFY_BUILD) begin
          schedule_notify(cycle + 10, knob_addr[page]);
        end
      end
      if (enc_pass_done != '0) begin
        if (pass_kind != PASS_BUILD && pass_kind != PASS_ENCODE) begin
          fail("pass_done outside a pass");
        end
        if ((pass_lanes & enc_pass_done) != '0) begin
          fail("second pass_done of a lane");
        end
        pass_lanes = pass_lanes | enc_pass_done;
        for (int k = 0; k < LANES; k++) begin
          if (enc_pass_done[k] && pass_kind == PASS_BUILD) begin
            score_build_unresolved[pass_page] = score_build_unresolved[pass_page] + enc_pass_unresolved[k];
          end
          if (enc_pass_done[k] && pass_kind == PASS_ENCODE) begin
            score_encode_unresolved[pass_page] = score_encode_unresolved[pass_page] + enc_pass_unresolved[k];
          end
        end
        if (&pass_lanes) begin
          pass_last = cycle;
          if (pass_kind == PASS_BUILD) begin
            pass_kind = PASS_DRAIN;
          end else begin
            score_encode_last[pass_page] = cycle;
            pass_kind = PASS_NONE;
          end
        end
      end

      // Move
      if (dict_move_start) begin
        if (pass_kind != PASS_CLEARED || cycle != clear_cycle + 1) begin
          fail("dict_move_start not right after ct_clear");
        end
        pass_kind = PASS_MOVE;
        move_done_cycle = -1;
        if (knob_notify[pass_page] == NOTIFY_MOVE) begin
          schedule_notify(cycle + 1, knob_addr[pass_page]);
        end
      end
      if (dict_move_done && pass_kind == PASS_MOVE) begin
        move_done_cycle = cycle;
      end
      if (enc_encode_start) begin
        if (pass_kind != PASS_MOVE || move_done_cycle < 0 || cycle != move_done_cycle + 1) begin
          fail("encode_start not right after dict_move_done");
        end
        if (enc_slot !== 1'(score_slot[pass_page])) begin
          fail("encode of the wrong slot");
        end
        pass_kind = PASS_ENCODE;
        pass_start = cycle;
        pass_lanes = '0;
        pass_stop_expected = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          if (knob_encode_time[pass_page][k] >= ENCODE_CAP) begin
            pass_stop_expected = 1'b1;
          end
        end
        if (knob_notify[pass_page] == NOTIFY_ENCODE) begin
          schedule_notify(cycle + 5, knob_addr[pass_page]);
        end
      end
      if (pass_kind == PASS_MOVE && (enc_build_start || enc_encode_start) && move_done_cycle < 0) begin
        fail("pass started during the move");
      end

      // Pack finish frees the slot at this edge
      if (pack_finished) begin
        if (packing_page < 0 || cycle != score_finish[packing_page]) begin
          fail("bench packer finished out of turn");
        end
        packing_page = -1;
        slots_held = slots_held - 1;
        finished_waiting = finished_waiting + 1;
        if (finished_waiting > max_waiting) begin
          max_waiting = finished_waiting;
        end
      end

      // Completion handshake at this edge
      previous_take = cpl_valid && cpl_ready;
      if (cpl_valid && cpl_ready) begin
        int page;
        if (waiting.size() == 0) begin
          fail("handshake of a completion never offered");
        end else begin
          page = waiting.pop_front();
          score_taken[page] = 1'b1;
          finished_waiting = finished_waiting - 1;
          pages_completed = pages_completed + 1;
        end
      end
      previous_valid = cpl_valid;
      previous_data = cpl_data;
    end
  end

  // Control side checker with a model of the registers
  bit model_enable;
  logic [12:0] model_headroom;
  bit write_pending;
  logic [1:0] expect_bresp;
  bit read_pending;
  logic [1:0] expect_rresp;
  logic [31:0] expect_rdata;
  int axi_writes;
  int axi_reads;

  function automatic bit mapped(input logic [11:0] addr);
    return addr[11:2] <= 10'd9;
  endfunction

  always @(posedge ctl_clk) begin
    if (cycle < 4) begin
      write_pending = 1'b0;
      read_pending = 1'b0;
    end else if (ctl_in_reset) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0 || axil_bvalid !== 1'b0
          || axil_rvalid !== 1'b0 || cfg_enable !== 1'b0) begin
        fail("AXI4-Lite handshake or enable high during a control reset");
      end
      model_enable = 1'b0;
      model_headroom = '0;
      write_pending = 1'b0;
      read_pending = 1'b0;
    end else begin
      if (axil_awready !== (axil_awvalid && axil_wvalid && !write_pending) || axil_wready !== axil_awready) begin
        fail("awready or wready wrong");
      end
      if (axil_arready !== !read_pending) begin
        fail("arready wrong");
      end
      if (axil_bvalid !== write_pending || (write_pending && axil_bresp !== expect_bresp)) begin
        fail($sformatf("write response %b %b, expected %b %b", axil_bvalid, axil_bresp, write_pending, expect_bresp));
      end
      if (axil_rvalid !== read_pending || (read_pending && (axil_rresp !== expect_rresp || axil_rdata !== expect_rdata))) begin
        fail($sformatf("read response %b %b %h, expected %b %b %h", axil_rvalid, axil_rresp, axil_rdata, read_pending,
                        expect_rresp, expect_rdata));
      end
      if (cfg_enable !== model_enable || cfg_headroom !== model_headroom) begin
        fail("CONFIG or HEADROOM level wrong");
      end

      if (axil_bvalid && axil_bready) begin
        write_pending = 1'b0;
      end
      if (axil_rvalid && axil_rready) begin
        read_pending = 1'b0;
      end
      if (axil_awready) begin
        logic [11:0] addr;
        addr = {axil_awaddr[11:2], 2'b00};
        axi_writes = axi_writes + 1;
        write_pending = 1'b1;
        expect_bresp = (addr == 12'h004 || addr == 12'h008) ? 2'b00 : 2'b10;
        if (addr == 12'h004 && axil_wstrb[0]) begin
          model_enable = axil_wdata[0];
        end
        if (addr == 12'h008 && axil_wstrb[0]) begin
          model_headroom[7:0] = axil_wdata[7:0];
        end
        if (addr == 12'h008 && axil_wstrb[1]) begin
          model_headroom[12:8] = axil_wdata[12:8];
        end
      end
      if (axil_arvalid && axil_arready) begin
        logic [11:0] addr;
        addr = {axil_araddr[11:2], 2'b00};
        axi_reads = axi_reads + 1;
        read_pending = 1'b1;
        expect_rresp = mapped(addr) ? 2'b00 : 2'b10;
        case (addr)
          12'h000: expect_rdata = 32'h5043_4501;
          12'h004: expect_rdata = {31'd0, model_enable};
          12'h008: expect_rdata = {19'd0, model_headroom};
          12'h00C: expect_rdata = 32'(LANES);
          12'h010: expect_rdata = {16'd0, pages_done};
          12'h014: expect_rdata = {16'd0, pages_aborted};
          12'h018: expect_rdata = {16'd0, pages_malformed};
          12'h01C: expect_rdata = {8'd0, build_unprobed};
          12'h020: expect_rdata = {8'd0, encode_unprobed};
          12'h024: expect_rdata = {31'd0, status_idle};
          default: expect_rdata = '0;
        endcase
      end
    end
  end

  // AXI4-Lite master
  // AXI4-Lite master
  // Inputs change at the falling control edge, and responses are sampled at the rising one.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int guard;
    @(negedge ctl_clk);
    axil_awaddr = addr;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    guard = 0;
    do begin
      @(posedge ctl_clk);
      guard = guard + 1;
    end while (!axil_awready && guard < 100);
    @(negedge ctl_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    do begin
      @(posedge ctl_clk);
      guard = guard + 1;
    end while (!axil_bvalid && guard < 100);
    response = axil_bresp;
    @(negedge ctl_clk);
    axil_bready = 1'b0;
    if (guard >= 100) begin
      fail("AXI4-Lite write never finished");
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] response);
    int guard;
    @(negedge ctl_clk);
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    guard = 0;
    do begin
      @(posedge ctl_clk);
      guard = guard + 1;
    end while (!axil_arready && guard < 100);
    @(negedge ctl_clk);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    do begin
      @(posedge ctl_clk);
      guard = guard + 1;
    end while (!axil_rvalid && guard < 100);
    data = axil_rdata;
    response = axil_rresp;
    @(negedge ctl_clk);
    axil_rready = 1'b0;
    if (guard >= 100) begin
      fail("AXI4-Lite read never finished");
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] resp);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(addr, data, response);
    if (data !== value || response !== resp) begin
      fail($sformatf("read of %h gave %h %b, expected %h %b", addr, data, response, value, resp));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strobe,
                              input logic [1:0] resp);
    logic [1:0] response;
    axi_write(addr, value, strobe, response);
    if (response !== resp) begin
      fail($sformatf("write of %h answered %b, expected %b", addr, response, resp));
    end
  endtask

  // Sequencing helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_pages(input int count);
    int guard;
    desc_limit = desc_limit + count;
    guard = 0;
    while ((desc_count < desc_limit || inflight.size() != 0 || waiting.size() != 0) && guard < 400000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    if (guard >= 400000) begin
      fail("pages did not finish");
    end
  endtask

  task automatic enable_core(input bit on);
    expect_write(12'h004, {31'd0, on}, 4'b0001, 2'b00);
  endtask

  // Register traffic beside a test
  localparam int BACKGROUND_NONE = 0;
  localparam int BACKGROUND_READS = 1;
  localparam int BACKGROUND_HEADROOM = 2;
  int background_mode;
  bit background_busy;

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    background_mode = BACKGROUND_NONE;
    background_busy = 1'b0;
    forever begin
      @(posedge ctl_clk);
      if (background_mode == BACKGROUND_READS) begin
        background_busy = 1'b1;
        axi_read(12'h010 + 12'(4 * $urandom_range(0, 5)), data, response);
        background_busy = 1'b0;
      end else if (background_mode == BACKGROUND_HEADROOM) begin
        background_busy = 1'b1;
        axi_write(12'h008, $urandom(), 4'($urandom()), response);
        repeat ($urandom_range(1, 200)) @(posedge ctl_clk);
        background_busy = 1'b0;
      end
    end
  end

  task automatic stop_background();
    background_mode = BACKGROUND_NONE;
    @(posedge ctl_clk);
    while (background_busy) begin
      @(posedge ctl_clk);
    end
  endtask

  // Tests
  task automatic test_register_map();
    $display("test: register map");
    expect_read(12'h000, 32'h5043_4501, 2'b00);
    expect_read(12'h004, 32'h0, 2'b00);
    expect_read(12'h008, 32'h0, 2'b00);
    expect_read(12'h00C, 32'(LANES), 2'b00);
    expect_read(12'h010, 32'h0, 2'b00);
    expect_read(12'h014, 32'h0, 2'b00);
    expect_read(12'h018, 32'h0, 2'b00);
    expect_read(12'h01C, 32'h0, 2'b00);
    expect_read(12'h020, 32'h0, 2'b00);
    expect_read(12'h024, 32'h1, 2'b00);
    expect_read(12'h028, 32'h0, 2'b10);
    expect_read(12'h100, 32'h0, 2'b10);
    expect_read(12'hFFC, 32'h0, 2'b10);
    expect_write(12'h000, 32'hFFFF_FFFF, 4'b1111, 2'b10);
    expect_read(12'h000, 32'h5043_4501, 2'b00);
    expect_write(12'h00C, 32'hFFFF_FFFF, 4'b1111, 2'b10);
    expect_write(12'h010, 32'h1234, 4'b1111, 2'b10);
    expect_write(12'h024, 32'h0, 4'b1111, 2'b10);
    expect_read(12'h010, 32'h0, 2'b00);
    expect_write(12'h02C, 32'h1, 4'b1111, 2'b10);
    expect_write(12'h804, 32'h1, 4'b1111, 2'b10);
    expect_read(12'h004, 32'h0, 2'b00);
    expect_write(12'h004, 32'hFFFF_FFFF, 4'b1111, 2'b00);
    expect_read(12'h004, 32'h1, 2'b00);
    expect_write(12'h004, 32'h0, 4'b1110, 2'b00);
    expect_read(12'h007, 32'h1, 2'b00);
    expect_write(12'h006, 32'h0, 4'b0001, 2'b00);
    expect_read(12'h004, 32'h0, 2'b00);
    expect_write(12'h008, 32'hFFFF_FFFF, 4'b0001, 2'b00);
    expect_read(12'h008, 32'h0000_00FF, 2'b00);
    expect_write(12'h008, 32'hFFFF_ABCD, 4'b0010, 2'b00);
    expect_read(12'h008, 32'h0000_0BFF, 2'b00);
    expect_write(12'h00B, 32'h0000_1234, 4'b1100, 2'b00);
    expect_read(12'h008, 32'h0000_0BFF, 2'b00);
    expect_write(12'h00B, 32'h0000_1234, 4'b1111, 2'b00);
    expect_read(12'h008, 32'h0000_1234, 2'b00);

    // Address without data waits, and the pair is then taken together
    @(negedge ctl_clk);
    axil_awaddr = 12'h008;
    axil_awvalid = 1'b1;
    repeat (5) @(posedge ctl_clk);
    @(negedge ctl_clk);
    axil_wdata = 32'h0000_0042;
    axil_wstrb = 4'b0011;
    axil_wvalid = 1'b1;
    @(posedge ctl_clk);
    if (!axil_awready) begin
      fail("write not taken with address and data");
    end
    @(negedge ctl_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;

    // Data without address waits too
    @(negedge ctl_clk);
    axil_bready = 1'b1;
    @(negedge ctl_clk);
    axil_bready = 1'b0;
    axil_wdata = 32'h1;
    axil_wstrb = 4'b0001;
    axil_wvalid = 1'b1;
    repeat (4) @(posedge ctl_clk);
    @(negedge ctl_clk);
    axil_awaddr = 12'h004;
    axil_awvalid = 1'b1;

    // Held responses block the next write and the next read
    axil_araddr = 12'h008;
    axil_arvalid = 1'b1;
    @(posedge ctl_clk);
    @(negedge ctl_clk);
    axil_awaddr = 12'h008;
    axil_wdata = 32'h0000_0077;
    axil_wstrb = 4'b0001;
    axil_araddr = 12'h004;
    repeat (6) @(posedge ctl_clk);
    @(negedge ctl_clk);
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    @(negedge ctl_clk);
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    @(posedge ctl_clk);
    if (!axil_awready || !axil_arready) begin
      fail("write or read not taken once the responses were taken");
    end
    @(negedge ctl_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    repeat (4) @(posedge ctl_clk);
    @(negedge ctl_clk);
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    repeat (3) @(posedge ctl_clk);
    @(negedge ctl_clk);
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    expect_read(12'h008, 32'h0000_0077, 2'b00);
    expect_read(12'h004, 32'h1, 2'b00);
    expect_write(12'h008, 32'h0000_0100, 4'b0011, 2'b00);
  endtask

  task automatic test_sequencing();
    int first;
    $display("test: sequencing and drains");
    first = desc_count;
    for (int n = first; n < first + 6; n++) begin
      default_knobs(n);
    end
    knob_dec_rate[first + 1] = LANES;
    knob_dec_delay[first + 1] = 50;
    knob_rx_length[first + 2] = 3;
    knob_dec_delay[first + 2] = 1;
    knob_idle_delay[first + 3] = 0;
    knob_queue_glitch[first + 4] = 1'b1;
    knob_move_delay[first + 5] = 1;
    run_pages(6);
  endtask

  task automatic test_caps();
    int first;
    $display("test: caps");
    first = desc_count;
    for (int n = first; n < first + 6; n++) begin
      default_knobs(n);
    end
    knob_build_time[first][2] = BUILD_CAP + 100;
    knob_build_unresolved[first][2] = 7;
    knob_build_time[first + 1][0] = BUILD_CAP - 1;
    knob_build_time[first + 1][LANES - 1] = BUILD_CAP - 1;
    knob_build_time[first + 2][1] = BUILD_CAP;
    knob_encode_time[first + 2][3 % LANES] = ENCODE_CAP + 1;
    knob_encode_unresolved[first + 2][3 % LANES] = lane_words(3 % LANES);
    knob_encode_time[first + 3][0] = ENCODE_CAP - 1;
    knob_encode_time[first + 4][LANES - 1] = ENCODE_CAP;
    for (int k = 0; k < LANES; k++) begin
      knob_build_time[first + 5][k] = BUILD_CAP + 5 + k;
      knob_build_unresolved[first + 5][k] = lane_words(k) - k;
      knob_encode_time[first + 5][k] = ENCODE_CAP + 5;
      knob_encode_unresolved[first + 5][k] = (k == 0) ? 0 : 3;
    end
    stops_seen = 0;
    run_pages(6);
    if (stops_seen != 6) begin
      fail($sformatf("%0d pass_stop pulses in the cap test, expected 6", stops_seen));
    end
  endtask

  task automatic test_notify_phases();
    int first;
    int kinds [13];
    $display("test: notify in each phase");
    kinds = '{NOTIFY_ACCEPT, NOTIFY_BEFORE_ACCEPT, NOTIFY_RECEIVE, NOTIFY_DECODE, NOTIFY_BUILD, NOTIFY_MOVE,
              NOTIFY_ENCODE, NOTIFY_PACK, NOTIFY_BEFORE_OFFER, NOTIFY_OFFER, NOTIFY_AFTER_OFFER, NOTIFY_HANDSHAKE,
              NOTIFY_NONE};
    first = desc_count;
    waiting_hits = 0;
    for (int i = 0; i < 13; i++) begin
      default_knobs(first + i);
      knob_notify[first + i] = kinds[i];
      knob_dec_delay[first + i] = 30;
      if (kinds[i] == NOTIFY_OFFER || kinds[i] == NOTIFY_BEFORE_OFFER || kinds[i] == NOTIFY_AFTER_OFFER
          || kinds[i] == NOTIFY_HANDSHAKE) begin
        knob_desc_gap[first + i] = 400;
      end
    end
    run_pages(13);
    for (int i = 0; i < 13; i++) begin
      if ((kinds[i] == NOTIFY_OFFER || kinds[i] == NOTIFY_BEFORE_OFFER || kinds[i] == NOTIFY_AFTER_OFFER)
          && score_offer_edge[first + i] != score_finish[first + i] + 1) begin
        fail($sformatf("offer edge of notify kind %0d missed", kinds[i]));
      end
    end
    if (waiting_hits == 0) begin
      fail("no notify while a descriptor waited");
    end

    // Malformed pages, one of them also aborted, and a notify that hits two pages
    first = desc_count;
    for (int i = 0; i < 6; i++) begin
      default_knobs(first + i);
    end
    knob_rx_malformed[first] = 1'b1;
    knob_dec_malformed[first + 1] = 1'b1;
    knob_dec_malformed[first + 2] = 1'b1;
    knob_notify[first + 2] = NOTIFY_ENCODE;
    knob_addr[first + 4] = knob_addr[first + 3];
    knob_notify[first + 3] = NOTIFY_BUILD;
    run_pages(6);
    if (!score_aborted[first + 4] || !score_aborted[first + 3] || !score_malformed[first + 2]) begin
      fail("double match or malformed page not seen");
    end
  endtask

  task automatic test_back_pressure();
    int first;
    int guard;
    int planned;
    int count_before;
    logic [31:0] data;
    $display("test: completion back-pressure");
    first = desc_count;
    for (int i = 0; i < 9; i++) begin
      default_knobs(first + i);
      knob_pack_time[first + i] = 5;
    end

    // Four completions wait, the next pages hold both slots, and a queued page is aborted
    ready_mode = READY_HOLD;
    desc_limit = desc_limit + 9;
    guard = 0;
    while (finished_waiting < 4 && guard < 100000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    wait_cycles(3000);
    if (max_waiting != 4 || finished_waiting != 4 || slots_held != 2 || desc_ready) begin
      fail($sformatf("%0d completions waiting and %0d slots held under back-pressure", finished_waiting, slots_held));
    end
    schedule_notify(cycle + 2, knob_addr[first + 2]);
    wait_cycles(5);

    // One handshake, and a notify at the edge at which the next completion is offered
    // Sequencer drives change at the falling edge, so a value set in cycle x is sampled at edge x.
    @(negedge clk);
    planned = cycle + 1;
    ready_force = 1'b1;
    schedule_notify(planned, knob_addr[first + 1]);
    @(negedge clk);
    ready_force = 1'b0;
    wait_cycles(12);
    if (score_offer_edge[first + 1] != planned) begin
      fail($sformatf("completion offered at edge %0d, planned %0d", score_offer_edge[first + 1], planned));
    end

    // A counter read at the edge of its update returns the old value
    // Edges that end an even cycle are also control edges.
    @(negedge clk);
    while (cycle % 2 == 0) begin
      @(negedge clk);
    end
    count_before = expect_done;
    planned = cycle + 1;
    ready_force = 1'b1;
    axil_araddr = 12'h010;
    axil_arvalid = 1'b1;
    schedule_notify(planned, knob_addr[first + 3]);
    @(negedge clk);
    ready_force = 1'b0;
    @(negedge clk);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    @(negedge clk);
    data = axil_rdata;
    if (!axil_rvalid || data != 32'(count_before)) begin
      fail($sformatf("counter read at its update gave %0d (valid %b), expected %0d", data, axil_rvalid, count_before));
    end
    @(negedge clk);
    axil_rready = 1'b0;
    wait_cycles(4);
    if (score_offer_edge[first + 2] != planned) begin
      fail($sformatf("completion offered at edge %0d, planned %0d", score_offer_edge[first + 2], planned));
    end
    expect_read(12'h010, 32'(count_before + 1), 2'b00);

    // A completion pushed at the edge at which another one leaves the queue
    @(negedge clk);
    ready_force = 1'b1;
    @(negedge clk);
    ready_force = 1'b0;
    guard = 0;
    while (packing_page != first + 6 && guard < 10000) begin
      @(negedge clk);
      guard = guard + 1;
    end
    planned = score_finish[first + 6];
    while (cycle < planned - 1) begin
      @(negedge clk);
    end
    ready_force = 1'b1;
    @(negedge clk);
    ready_force = 1'b0;
    wait_cycles(4);
    if (score_offer_edge[first + 4] != planned) begin
      fail($sformatf("completion offered at edge %0d, planned %0d with a push", score_offer_edge[first + 4], planned));
    end

    ready_mode = READY_RANDOM;
    ready_percent = 30;
    run_pages(0);
    ready_mode = READY_ALWAYS;
    if (score_aborted[first + 3] !== 1'b1 || score_aborted[first + 2] !== 1'b1 || score_aborted[first + 1] !== 1'b1
        || score_aborted[first] !== 1'b0 || score_aborted[first + 4] !== 1'b0) begin
      fail("queued or offered page not aborted as placed");
    end
  endtask

  task automatic test_control_reset();
    int first;
    int guard;
    int accepted;
    $display("test: control reset alone");
    first = desc_count;
    for (int i = 0; i < 4; i++) begin
      default_knobs(first + i);
    end
    desc_limit = desc_limit + 4;
    guard = 0;
    while (desc_count < first + 2 && guard < 100000) begin
      @(posedge clk);
      guard = guard + 1;
    end

    // A read with its response held and a write address without data, cut by the reset
    @(negedge ctl_clk);
    axil_araddr = 12'h000;
    axil_arvalid = 1'b1;
    axil_rready = 1'b0;
    @(posedge ctl_clk);
    @(negedge ctl_clk);
    axil_arvalid = 1'b0;
    axil_awaddr = 12'h004;
    axil_awvalid = 1'b1;
    @(negedge ctl_clk);
    ctl_rst_n = 1'b0;
    @(negedge ctl_clk);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    axil_awvalid = 1'b0;
    axil_rready = 1'b1;

    // A read offered in the last reset cycle waits, and is taken at the end of the first cycle after it
    @(negedge ctl_clk);
    axil_araddr = 12'h008;
    axil_arvalid = 1'b1;
    @(posedge ctl_clk);
    if (axil_arready) begin
      fail("read taken during the control reset");
    end
    @(posedge ctl_clk);
    if (!axil_arready) begin
      fail("read not taken in the first cycle after the control reset");
    end
    @(negedge ctl_clk);
    axil_arvalid = 1'b0;
    @(negedge ctl_clk);
    axil_rready = 1'b0;
    accepted = desc_count;

    // Pages in flight finish, and no further descriptor is taken until the enable is set
    wait_cycles(3000);
    if (desc_count != accepted || inflight.size() != 0) begin
      fail("descriptor taken or page left after a control reset");
    end
    enable_core(1'b1);
    run_pages(0);
  endtask

  task automatic test_core_reset(input int delay);
    int first;
    logic [31:0] data;
    logic [1:0] response;
    $display("test: core reset alone after %0d cycles", delay);
    first = desc_count;
    for (int i = 0; i < 6; i++) begin
      random_knobs(first + i);
      knob_desc_gap[first + i] = 0;
    end
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    desc_limit = desc_limit + 6;
    wait_cycles(delay);
    background_mode = BACKGROUND_READS;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(20);
    stop_background();
    run_pages(0);
    ready_mode = READY_ALWAYS;
  endtask

  task automatic test_random(input int count);
    int first;
    logic [1:0] response;
    $display("test: %0d random pages", count);
    first = desc_count;
    for (int i = 0; i < count; i++) begin
      random_knobs(first + i);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    random_notify_permille = 3;
    background_mode = BACKGROUND_HEADROOM;
    run_pages(count);
    stop_background();
    random_notify_permille = 0;
    ready_mode = READY_ALWAYS;
  endtask

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    desc_count = 0;
    desc_limit = 0;
    desc_valid = 1'b0;
    desc_data = '0;
    desc_page = 0;
    desc_wait = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_force = 1'b0;
    random_notify_permille = 0;
    min_build_gap = 1000;
    min_pack_gap = 1000;
    max_waiting = 0;
    pages_completed = 0;
    pages_dropped = 0;
    stops_seen = 0;
    offers_after_reset = 0;
    total_aborted = 0;
    total_malformed = 0;
    total_capped = 0;
    total_sent_aborted = 0;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    for (int n = 0; n < PAGES; n++) begin
      default_knobs(n);
    end
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (6) @(negedge clk);

    test_register_map();
    enable_core(1'b1);
    test_sequencing();
    test_caps();
    test_notify_phases();
    test_back_pressure();
    test_control_reset();
    test_core_reset(150);
    test_core_reset(700);
    test_core_reset(1);
    test_random(60);
    if (offers_after_reset == 0) begin
      fail("no descriptor offered in the first cycle after a core reset");
    end

    $display("pages completed %0d, dropped by resets %0d, AXI writes %0d, reads %0d", pages_completed, pages_dropped,
             axi_writes, axi_reads);
    $display("completions aborted %0d (%0d with output), malformed %0d, capped %0d", total_aborted, total_sent_aborted,
             total_malformed, total_capped);
    $display("least cycles from last line to build %0d, from encode to pack %0d, accepts right after reset %0d",
             min_build_gap, min_pack_gap, offers_after_reset);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
