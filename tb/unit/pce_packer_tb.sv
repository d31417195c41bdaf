// Unit testbench of the packer and the media output stage
`timescale 1ns / 1ps

module pce_packer_tb;
  import pce_pkg::*;

  // Settings
  int unsigned seed;
  int page_total;
  string test;
  int errors;
  int cycle;

  logic clk;
  logic reset_n;
  logic early_n;
  logic rst_n;

  logic start;
  logic start_slot;
  logic start_skip;
  logic [28:0] start_addr;
  logic [7:0] start_tag;
  logic [12:0] start_headroom;
  logic busy;
  logic finished;
  logic [7:0] result_beats;
  logic [3:0] result_class;
  logic [6:0] result_dict_count;
  logic result_headroom_short;
  line_size_t [LANES-1:0] line_size;
  logic [1:0][6:0] dict_count;
  logic dict_rd_req;
  logic [5:0] dict_rd_row;
  logic dict_rd_ack;
  logic [63:0] dict_rd_data;
  logic [LANES-1:0] rd_req;
  logic [LANES-1:0][6:0] rd_row;
  logic [LANES-1:0] rd_grant;
  logic [LANES-1:0] rd_word_valid;
  logic [LANES-1:0][2:0] rd_word_index;
  logic [LANES-1:0][63:0] rd_word_data;
  logic beat_valid;
  logic [255:0] beat_data;
  logic beat_last;
  logic tx_space;
  logic tx_last_taken;
  logic [255:0] media_out_data;
  logic media_out_valid;
  logic media_out_last;
  logic media_out_ready;

  pce_packer u_packer (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(1'b0),
    .start(start),
    .slot(start_slot),
    .skip(start_skip),
    .page_addr(start_addr),
    .tag(start_tag),
    .headroom(start_headroom),
    .busy(busy),
    .finished(finished),
    .result_beats(result_beats),
    .result_class(result_class),
    .result_dict_count(result_dict_count),
    .result_headroom_short(result_headroom_short),
    .line_size(line_size),
    .dict_count(dict_count),
    .dict_rd_req(dict_rd_req),
    .dict_rd_row(dict_rd_row),
    .dict_rd_ack(dict_rd_ack),
    .dict_rd_data(dict_rd_data),
    .rd_req(rd_req),
    .rd_row(rd_row),
    .rd_grant(rd_grant),
    .rd_word_valid(rd_word_valid),
    .rd_word_index(rd_word_index),
    .rd_word_data(rd_word_data),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .tx_space(tx_space),
    .tx_last_taken(tx_last_taken)
  );

  pce_media_tx u_media_tx (
    .clk(clk),
    .reset_n(reset_n),
    .early_n(early_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .tx_space(tx_space),
    .tx_last_taken(tx_last_taken),
    .media_out_data(media_out_data),
    .media_out_valid(media_out_valid),
    .media_out_last(media_out_last),
    .media_out_ready(media_out_ready)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // Core reset pipeline as at the top: early_n one edge after rst_n, reset_n one edge later
  always @(posedge clk) begin
    early_n <= rst_n;
    reset_n <= early_n;
  end

  // Random numbers (xorshift, the same sequence in every simulator)
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic logic [63:0] random_64();
    return {random_word(), random_word()};
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // Stand-ins for the page image, the new dictionary and the line sizes that the lanes report
  logic [511:0] image [2][64];
  logic [63:0] dictionary [64];
  logic [3:0] codes [2][64];

  typedef struct {
    int id;
    bit skip;
    bit slot;
    logic [28:0] addr;
    logic [7:0] tag;
    logic [12:0] headroom;
    int words;
    int kind;
    int ready_mode;
    int abort_delay;
  } page_t;

  typedef struct {
    int id;
    bit skip;
    bit slot;
    int beats;
    int size_class;
    int words;
    bit short_flag;
    int kind;
    int start_cycle;
  } result_t;

  typedef struct {
    bit slot;
    int index;
    logic [3:0] code;
  } report_t;

  logic [255:0] expect_data [$];
  bit expect_last [$];
  int expect_page [$];
  result_t expect_result [$];
  // Report queues, one for each lane. Fixed arrays stand in for an array of queues, whose push_back at a computed
  // index Verilator gets wrong.
  report_t report_fifo [LANES][64];
  int report_head [LANES];
  int report_tail [LANES];
  bit slot_busy [2];
  int last_taken_cycle [int];
  int abort_edge [int];
  int first_offer [int];
  int pages_finished;
  int pages_lost;
  int pages_dropped;
  int resets_done;
  bit reading_slot;

  int ready_mode;
  int background_pct;
  int dict_allow_pct;
  int grant_delay_pct;

  // Reference of one output page
  function automatic void expect_page_beats(page_t page);
    result_t result;
    logic [255:0] beat;
    logic [255:0] line_beats [$];
    int granules;
    int fill;
    int bytes;

    result.id = page.id;
    result.skip = page.skip;
    result.slot = page.slot;
    result.kind = page.kind;
    result.start_cycle = cycle;
    result.beats = 0;
    result.size_class = 0;
    result.words = 0;
    result.short_flag = 1'b0;

    if (!page.skip) begin
      granules = 0;
      for (int i = 0; i < 64; i++) begin
        granules += int'(codes[page.slot][i]) + 1;
      end
      result.beats = 2 + (page.words + 7) / 8 + (granules + 7) / 8;
      bytes = 32 * result.beats + int'(page.headroom);
      result.size_class = (bytes + 511) / 512;
      if (result.size_class > 9) begin
        result.size_class = 9;
      end
      result.short_flag = (bytes > 4608);
      result.words = page.words;

      beat = '0;
      beat[15:0] = 16'h5043;
      beat[19:16] = 4'(result.size_class);
      beat[26:20] = 7'(page.words);
      beat[60:32] = page.addr;
      beat[71:64] = page.tag;
      beat[79:72] = 8'(result.beats);
      expect_data.push_back(beat);
      expect_last.push_back(1'b0);
      expect_page.push_back(page.id);

      for (int i = 0; i < 64; i++) begin
        beat[4 * i +: 4] = codes[page.slot][i];
      end
      expect_data.push_back(beat);
      expect_last.push_back(1'b0);
      expect_page.push_back(page.id);

      for (int b = 0; b < (page.words + 7) / 8; b++) begin
        beat = '0;
        for (int g = 0; g < 8; g++) begin
          int d;
          d = 8 * b + g;
          if (d < page.words) begin
            beat[32 * g +: 32] = dictionary[32 * int'(page.slot) + d / 2][32 * (d % 2) +: 32];
          end
        end
        expect_data.push_back(beat);
        expect_last.push_back(1'b0);
        expect_page.push_back(page.id);
      end

      beat = '0;
      fill = 0;
      for (int i = 0; i < 64; i++) begin
        for (int g = 0; g <= int'(codes[page.slot][i]); g++) begin
          beat[32 * fill +: 32] = image[page.slot][i][32 * g +: 32];
          fill++;
          if (fill == 8) begin
            line_beats.push_back(beat);
            beat = '0;
            fill = 0;
          end
        end
      end
      if (fill != 0) begin
        line_beats.push_back(beat);
      end
      foreach (line_beats[n]) begin
        expect_data.push_back(line_beats[n]);
        expect_last.push_back(n == line_beats.size() - 1);
        expect_page.push_back(page.id);
      end
    end

    expect_result.push_back(result);
  endfunction

  // Page contents: kind 0 all raw, 1 all zero, 2 mixed, 3 short lines, 4 long lines
  function automatic page_t make_page(int id);
    page_t page;
    int choice;

    page.id = id;
    page.slot = 1'(id % 2);
    page.addr = 29'(random_word());
    page.tag = 8'(random_word());
    page.kind = int'(random_below(5));
    page.skip = (random_below(100) < 15);
    // Aborts after the start, before and after the header goes out
    page.abort_delay = (!page.skip && (random_below(100) < 20)) ? int'(random_below(40)) : -1;

    choice = int'(random_below(7));
    case (choice)
      0: page.words = 0;
      1: page.words = 1;
      2: page.words = 7;
      3: page.words = 8;
      4: page.words = 64;
      default: page.words = int'(random_below(65));
    endcase

    choice = int'(random_below(4));
    case (choice)
      0: page.headroom = 13'd0;
      1: page.headroom = 13'd8191;
      default: page.headroom = 13'(random_word());
    endcase

    page.ready_mode = int'(random_below(7));

    // Fixed pages first
    if (id == 0) begin
      page.kind = 0;
      page.words = 64;
      page.headroom = 13'd8191;
      page.skip = 1'b0;
    end else if (id == 1) begin
      page.kind = 1;
      page.words = 0;
      page.headroom = 13'd0;
      page.skip = 1'b0;
    end else if (id == 2) begin
      page.kind = 2;
      page.words = 1;
      page.skip = 1'b1;
    end else if (id == 3) begin
      page.kind = 2;
      page.words = 7;
      page.skip = 1'b0;
    end else if ((id >= 4) && (id <= 7)) begin
      // 32 B + H at 4608 and 4609 (138 beats), then at 512 and 513 (10 beats)
      page.kind = (id < 6) ? 0 : 1;
      page.words = (id < 6) ? 64 : 0;
      page.headroom = (id % 2 == 0) ? 13'd192 : 13'd193;
      page.skip = 1'b0;
    end
    if (id < 8) begin
      page.abort_delay = -1;
    end else if ((id == 8) || (id == 9)) begin
      // abort in the cycle after the start, and once the header has gone out
      page.skip = 1'b0;
      page.abort_delay = (id == 8) ? 0 : 30;
    end else if ((id >= 10) && (id <= 12)) begin
      // The last beat of page 10 waits 60 cycles, page 11 starts behind it and is aborted while its lines wait
      // in the window, and page 12 must not see them.
      page.kind = 2;
      page.skip = 1'b0;
      page.abort_delay = (id == 11) ? 20 : -1;
      page.ready_mode = 6;
    end
    return page;
  endfunction

  task automatic prepare_page(page_t page);
    int order [64];
    int s;

    s = int'(page.slot);
    for (int i = 0; i < 64; i++) begin
      case (page.kind)
        0: codes[s][i] = 4'd15;
        1: codes[s][i] = 4'd0;
        2: codes[s][i] = 4'(random_below(16));
        3: codes[s][i] = 4'(random_below(4));
        default: codes[s][i] = 4'(12 + random_below(4));
      endcase
      // granules past the line's size hold other data, which must not be sent
      for (int w = 0; w < 8; w++) begin
        image[s][i][64 * w +: 64] = random_64();
      end
    end
    for (int r = 0; r < 32; r++) begin
      dictionary[32 * s + r] = random_64();
    end
    dict_count[s] = 7'(page.words);

    // Each lane reports its own lines in a shuffled order
    for (int i = 0; i < 64; i++) begin
      order[i] = i;
    end
    for (int i = 63; i > 0; i--) begin
      int other;
      int swap;
      other = int'(random_below(i + 1));
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    for (int k = 0; k < LANES; k++) begin
      report_head[k] = 0;
      report_tail[k] = 0;
    end
    for (int n = 0; n < 64; n++) begin
      int k;
      k = order[n] % LANES;
      report_fifo[k][report_tail[k]].slot = page.slot;
      report_fifo[k][report_tail[k]].index = order[n];
      report_fifo[k][report_tail[k]].code = codes[s][order[n]];
      report_tail[k] = report_tail[k] + 1;
    end
  endtask

  function automatic bit reports_pending();
    for (int k = 0; k < LANES; k++) begin
      if (report_head[k] != report_tail[k]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Line-size reports
  always @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      line_size_t report_out;
      report_out.valid = 1'b0;
      report_out.slot = 1'(random_word());
      report_out.index = 6'(k);
      report_out.code = 4'(random_word());
      if (reset_n && (report_head[k] != report_tail[k]) && (random_below(2) == 0)) begin
        report_out.valid = 1'b1;
        report_out.slot = report_fifo[k][report_head[k]].slot;
        report_out.index = 6'(report_fifo[k][report_head[k]].index);
        report_out.code = report_fifo[k][report_head[k]].code;
        report_head[k] = report_head[k] + 1;
      end
      line_size[k] <= report_out;
    end
  end

  // Lane ports: 8-cycle bursts, word (t + k - i) mod 8 in cycle t, data 4 cycles later
  int burst_left [LANES];
  bit burst_packer [LANES];
  int burst_line [LANES];
  int burst_slot [LANES];
  logic [LANES-1:0] grant_q;
  logic [LANES-1:0] granted_q;
  bit pipe_valid [LANES][4];
  logic [2:0] pipe_index [LANES][4];
  logic [63:0] pipe_data [LANES][4];

  assign rd_grant = grant_q;

  function automatic bit packer_words_due();
    for (int k = 0; k < LANES; k++) begin
      if ((burst_left[k] != 0) && burst_packer[k]) begin
        return 1'b1;
      end
      for (int d = 0; d < 4; d++) begin
        if (pipe_valid[k][d]) begin
          return 1'b1;
        end
      end
      if (rd_word_valid[k]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    int now;
    now = cycle + 1;
    for (int k = 0; k < LANES; k++) begin
      bit issue_valid;
      logic [2:0] issue_index;
      logic [63:0] issue_data;

      if (!reset_n) begin
        burst_left[k] = 0;
        for (int d = 0; d < 4; d++) begin
          pipe_valid[k][d] <= 1'b0;
        end
        rd_word_valid[k] <= 1'b0;
        rd_word_index[k] <= '0;
        rd_word_data[k] <= '0;
        grant_q[k] <= 1'b0;
        granted_q[k] <= 1'b0;
      end else begin
        if (granted_q[k] && rd_req[k]) begin
          fail($sformatf("port %0d still requests in the cycle after its grant", k));
        end
        granted_q[k] <= rd_grant[k];

        if (rd_grant[k]) begin
          if (burst_left[k] != 0) begin
            fail($sformatf("port %0d granted during a burst", k));
          end
          burst_left[k] = 8;
          burst_packer[k] = 1'b1;
          burst_line[k] = int'(rd_row[k][5:0]);
          burst_slot[k] = int'(rd_row[k][6]);
          if ((burst_line[k] % LANES) != k) begin
            fail($sformatf("line %0d read through port %0d", burst_line[k], k));
          end
          if (rd_row[k][6] != reading_slot) begin
            fail($sformatf("port %0d reads slot %0d", k, rd_row[k][6]));
          end
        end

        issue_valid = 1'b0;
        issue_index = '0;
        issue_data = random_64();
        if (burst_left[k] != 0) begin
          issue_valid = burst_packer[k];
          issue_index = 3'(((now + k - burst_line[k]) % 8 + 8) % 8);
          issue_data = image[burst_slot[k]][burst_line[k]][64 * int'(issue_index) +: 64];
          burst_left[k] = burst_left[k] - 1;
        end

        pipe_valid[k][0] <= issue_valid;
        pipe_index[k][0] <= issue_index;
        pipe_data[k][0] <= issue_data;
        for (int d = 1; d < 4; d++) begin
          pipe_valid[k][d] <= pipe_valid[k][d - 1];
          pipe_index[k][d] <= pipe_index[k][d - 1];
          pipe_data[k][d] <= pipe_data[k][d - 1];
        end
        rd_word_valid[k] <= pipe_valid[k][3];
        rd_word_index[k] <= pipe_index[k][3];
        rd_word_data[k] <= pipe_valid[k][3] ? pipe_data[k][3] : random_64();

        // Registered grant, one cycle after the request is seen while the port is free. The lane's own bursts
        // take the port when the packer is not asking.
        grant_q[k] <= 1'b0;
        if (burst_left[k] == 0) begin
          if (rd_req[k]) begin
            grant_q[k] <= (random_below(100) >= grant_delay_pct);
          end else if (random_below(100) < background_pct) begin
            burst_left[k] = 8;
            burst_packer[k] = 1'b0;
            burst_line[k] = k;
            burst_slot[k] = 0;
          end
        end
      end
    end
  end

  // New-dictionary port: the move reads take the memory in some cycles
  logic dict_allow_q;

  assign dict_rd_ack = dict_rd_req && dict_allow_q;

  always @(posedge clk) begin
    dict_allow_q <= (random_below(100) < dict_allow_pct);
    if (dict_rd_req && dict_rd_ack) begin
      dict_rd_data <= dictionary[dict_rd_row];
    end else begin
      dict_rd_data <= random_64();
    end
  end

  // media_out_ready patterns: 0 always, 1 half, 2 mostly, 3 repeating 1 1 0, 4 long stalls, 5 rarely, 6 holding
  // each last beat for 60 cycles
  int stall_left;
  int last_hold;
  int pattern_step;

  // Called by the monitor before it takes a beat off the expected queue
  task automatic drive_ready();
    logic ready;
    bit next_last;
    ready = 1'b1;
    case (ready_mode)
      1: ready = (random_below(2) == 0);
      2: ready = (random_below(10) != 0);
      3: begin
        ready = (pattern_step != 2);
        pattern_step = (pattern_step + 1) % 3;
      end
      4: begin
        if (stall_left != 0) begin
          stall_left--;
          ready = 1'b0;
        end else if (random_below(50) == 0) begin
          stall_left = 20 + int'(random_below(40));
        end
      end
      5: ready = (random_below(10) == 0);
      6: begin
        if (media_out_valid && media_out_ready) begin
          next_last = (expect_last.size() > 1) && expect_last[1];
        end else begin
          next_last = (expect_last.size() > 0) && expect_last[0];
        end
        if (next_last && (last_hold < 60)) begin
          last_hold++;
          ready = 1'b0;
        end else if (!next_last) begin
          last_hold = 0;
        end
      end
      default: ready = 1'b1;
    endcase
    media_out_ready <= ready;
  endtask

  // Beat and completion monitor
  bit held_valid;
  logic [255:0] held_data;
  bit held_last;
  int busy_cycles [int];
  int finish_cycles [int];

  bit busy_before;
  int busy_start;
  int busy_count;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    drive_ready();
    if (!early_n && media_out_valid) begin
      fail("media_out_valid high while the core enters or leaves reset");
    end
    if (!early_n) begin
      held_valid = 1'b0;
    end
    if (reset_n && $isunknown({busy, finished, rd_req, dict_rd_req, beat_valid, beat_last, tx_space, tx_last_taken,
                               media_out_valid, media_out_last})) begin
      fail("control output unknown after reset");
    end
    if (reset_n) begin
      if (busy && !busy_before) begin
        busy_start = cycle;
      end
      if (!busy && busy_before) begin
        busy_cycles[busy_count] = cycle - busy_start;
        busy_count++;
      end
      busy_before = busy;

      if (held_valid && (!media_out_valid || (media_out_data != held_data) || (media_out_last != held_last))) begin
        fail("media_out changed while it waited for ready");
      end
      held_valid = media_out_valid && !media_out_ready;
      held_data = media_out_data;
      held_last = media_out_last;

      if (media_out_valid && (expect_page.size() != 0) && !first_offer.exists(expect_page[0])) begin
        first_offer[expect_page[0]] = cycle + 1;
        if (abort_edge.exists(expect_page[0]) && (abort_edge[expect_page[0]] <= cycle + 1 - 4)) begin
          fail($sformatf("page %0d sent although aborted at edge %0d, before its header at edge %0d", expect_page[0],
                         abort_edge[expect_page[0]], cycle + 1));
        end
      end

      if (media_out_valid && media_out_ready) begin
        if (expect_data.size() == 0) begin
          fail("beat sent with none expected");
        end else begin
          if (media_out_data !== expect_data[0]) begin
            fail($sformatf("page %0d beat wrong: got %h expected %h", expect_page[0], media_out_data, expect_data[0]));
          end
          if (media_out_last !== expect_last[0]) begin
            fail($sformatf("page %0d last flag %0d, expected %0d", expect_page[0], media_out_last, expect_last[0]));
          end
          if (expect_last[0]) begin
            last_taken_cycle[expect_page[0]] = cycle;
          end
          void'(expect_data.pop_front());
          void'(expect_last.pop_front());
          void'(expect_page.pop_front());
        end
      end

      if (finished) begin
        if (expect_result.size() == 0) begin
          fail("finished with no page started");
        end else begin
          result_t result;
          result = expect_result.pop_front();
          // A page aborted before its header was offered sends nothing and reports no beats
          if (!result.skip && !first_offer.exists(result.id)) begin
            if (!abort_edge.exists(result.id)) begin
              fail($sformatf("page %0d finished without sending and without an abort", result.id));
            end
            while ((expect_page.size() != 0) && (expect_page[0] == result.id)) begin
              void'(expect_data.pop_front());
              void'(expect_last.pop_front());
              void'(expect_page.pop_front());
            end
            result.skip = 1'b1;
            result.beats = 0;
            result.size_class = 0;
            result.words = 0;
            result.short_flag = 1'b0;
            pages_dropped++;
          end
          if ((expect_page.size() != 0) && (expect_page[0] <= result.id)) begin
            fail($sformatf("page %0d finished before page %0d was sent", result.id, expect_page[0]));
          end
          if ((int'(result_beats) != result.beats) || (int'(result_class) != result.size_class)
              || (int'(result_dict_count) != result.words) || (result_headroom_short != result.short_flag)) begin
            fail($sformatf("page %0d results %0d %0d %0d %0d, expected %0d %0d %0d %0d", result.id, result_beats,
                           result_class, result_dict_count, result_headroom_short, result.beats, result.size_class,
                           result.words, result.short_flag));
          end
          if (!result.skip && (cycle - last_taken_cycle[result.id] > 2)) begin
            fail($sformatf("page %0d finished %0d cycles after its last beat", result.id,
                           cycle - last_taken_cycle[result.id]));
          end
          // A page that sent nothing finishes only after its reads have drained (no later page runs yet)
          if (result.skip && ((|rd_req) || dict_rd_req || packer_words_due())) begin
            fail($sformatf("page %0d finished with line or dictionary reads outstanding", result.id));
          end
          finish_cycles[result.id] = cycle - result.start_cycle;
          slot_busy[result.slot] = 1'b0;
          pages_finished++;
        end
      end
    end
  end

  // Watchdog
  int quiet_cycles;

  always @(posedge clk) begin
    if (finished || !busy) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
    if (quiet_cycles == 20000) begin
      fail("no page finished for 20000 cycles");
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  end

  // Pages
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("pages=%d", page_total)) begin
      page_total = 40;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (random_state == 0) begin
      random_state = 1;
    end

    errors = 0;
    cycle = 0;
    pages_finished = 0;
    pages_lost = 0;
    pages_dropped = 0;
    resets_done = 0;
    slot_busy[0] = 1'b0;
    slot_busy[1] = 1'b0;
    reading_slot = 1'b0;
    held_valid = 1'b0;
    quiet_cycles = 0;
    busy_before = 1'b0;
    busy_count = 0;
    stall_left = 0;
    last_hold = 0;
    pattern_step = 0;
    start = 1'b0;
    start_slot = 1'b0;
    start_skip = 1'b0;
    start_addr = '0;
    start_tag = '0;
    start_headroom = '0;
    dict_count = '0;
    ready_mode = 0;
    if (test == "throughput") begin
      background_pct = 0;
      dict_allow_pct = 100;
      grant_delay_pct = 0;
    end else begin
      background_pct = 20;
      dict_allow_pct = 70;
      grant_delay_pct = 10;
    end
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 64; i++) begin
        codes[s][i] = 4'd0;
        image[s][i] = '0;
      end
    end
    for (int r = 0; r < 64; r++) begin
      dictionary[r] = '0;
    end
    for (int k = 0; k < LANES; k++) begin
      report_head[k] = 0;
      report_tail[k] = 0;
    end

    rst_n = 1'b0;
    early_n = 1'b0;
    reset_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int n = 0; n < page_total; n++) begin
      page_t page;
      page = make_page(n);
      if (test == "throughput") begin
        page.kind = n % 3;
        page.words = (page.kind == 0) ? 64 : ((page.kind == 1) ? 0 : 8);
        page.skip = 1'b0;
        page.abort_delay = -1;
        page.ready_mode = 0;
      end

      while (slot_busy[page.slot]) begin
        @(negedge clk);
      end
      prepare_page(page);
      while (reports_pending()) begin
        @(negedge clk);
      end
      @(negedge clk);
      while (busy) begin
        @(negedge clk);
      end

      ready_mode = page.ready_mode;
      start = 1'b1;
      start_slot = page.slot;
      start_skip = page.skip;
      start_addr = page.addr;
      start_tag = page.tag;
      start_headroom = page.headroom;
      slot_busy[page.slot] = 1'b1;
      if (!page.skip) begin
        reading_slot = page.slot;
      end
      expect_page_beats(page);
      @(negedge clk);
      start = 1'b0;
      start_addr = 29'(random_word());
      start_slot = 1'(random_word());
      if (page.abort_delay >= 0) begin
        repeat (page.abort_delay) @(negedge clk);
        start_skip = 1'b1;
        abort_edge[page.id] = cycle;
      end
      @(negedge clk);

      // Core reset at a random point of the page's output, at the minimum length of 4 edges
      if ((test == "reset") && (n % 3 == 2)) begin
        repeat (5 + int'(random_below(150))) @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        while (!reset_n) begin
          @(negedge clk);
        end
        pages_lost += expect_result.size();
        expect_data.delete();
        expect_last.delete();
        expect_page.delete();
        expect_result.delete();
        slot_busy[0] = 1'b0;
        slot_busy[1] = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          report_head[k] = 0;
          report_tail[k] = 0;
        end
        resets_done++;
      end
      if (cycle > 200000) begin
        break;
      end
    end

    while ((pages_finished + pages_lost < page_total) && (cycle < 200000)) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);

    if (pages_finished + pages_lost != page_total) begin
      fail($sformatf("%0d of %0d pages finished, %0d cut off by reset", pages_finished, page_total, pages_lost));
    end
    if ((test == "reset") && ((resets_done == 0) || (pages_finished == 0))) begin
      fail("the reset run reset nothing or finished nothing");
    end
    if (expect_data.size() != 0) begin
      fail($sformatf("%0d beats never sent", expect_data.size()));
    end

    if (test == "throughput") begin
      for (int n = 0; n < page_total; n++) begin
        $display("page %0d kind %0d: busy %0d cycles, start to finished %0d", n, n % 3, busy_cycles[n],
                 finish_cycles[n]);
      end
    end
    $display("LANES %0d, seed %0d, %0d pages (%0d dropped by a late abort), %0d cut off by %0d resets, %0d cycles",
             LANES, seed, pages_finished, pages_dropped, pages_lost, resets_done, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
