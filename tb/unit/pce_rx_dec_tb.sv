// Unit bench of the receive unit and the decode lanes

`timescale 1ns / 1ps

module pce_rx_dec_tb;
  import pce_pkg::*;

  localparam int MAX_PAGES = 128;
  localparam int MAX_BEATS = 144;

  // Page kinds
  localparam int KIND_GOOD = 0;
  localparam int KIND_MAGIC = 1;
  localparam int KIND_COUNT = 2;
  localparam int KIND_EARLY = 3;
  localparam int KIND_LATE = 4;
  localparam int KIND_LENGTH = 5;
  localparam int KIND_INDEX = 6;

  // Line profiles
  localparam int LINE_ZERO = 0;
  localparam int LINE_NARROW = 1;
  localparam int LINE_DICT = 2;
  localparam int LINE_RAW_WORDS = 3;
  localparam int LINE_MIXED = 4;
  localparam int LINE_RAW = 5;
  localparam int LINE_LONG = 6;
  localparam int LINE_RAW_TAGS = 7;

  // Run settings
  int seed = 1;
  int pages = 40;
  int gap_max = 3;
  int grant_max = 4;
  int malformed = 0;
  int profile = 0;
  int reset_at = 0;
  int timeout = 40000;
  int max_cycles = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic early_n;
  logic reset_n;

  always #0.5 clk = ~clk;

  pce_reset_pipe u_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .early_n(early_n),
    .reset_n(reset_n)
  );

  // Receive unit
  logic [255:0] media_in_data = '0;
  logic media_in_valid = 1'b0;
  logic media_in_last = 1'b0;
  logic media_in_ready;
  logic start = 1'b0;
  logic start_slot = 1'b0;
  logic busy;
  logic done;
  logic done_malformed;
  logic done_slot;
  logic [LANES-1:0] line_valid;
  logic [LANES-1:0] line_ready;
  rx_line_t line;
  dict_write_t dict_write;
  logic [1:0][6:0] dict_count;

  pce_media_rx u_media_rx (
    .clk(clk),
    .reset_n(reset_n),
    .early_n(early_n),
    .test_enable(1'b0),
    .media_in_data(media_in_data),
    .media_in_valid(media_in_valid),
    .media_in_last(media_in_last),
    .media_in_ready(media_in_ready),
    .start(start),
    .start_slot(start_slot),
    .busy(busy),
    .done(done),
    .done_malformed(done_malformed),
    .done_slot(done_slot),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line(line),
    .dict_write(dict_write),
    .dict_count(dict_count)
  );

  // Decode lanes, each with a stand-in for its lane port
  logic [LANES-1:0] lane_wr_req;
  logic [LANES-1:0][6:0] lane_wr_row;
  logic [LANES-1:0][511:0] lane_wr_line;
  logic [LANES-1:0] lane_wr_grant;
  logic [LANES-1:0] lane_wr_done;
  logic [LANES-1:0] lane_line_done;
  logic [LANES-1:0] lane_line_done_slot;
  logic [LANES-1:0] lane_malformed;
  logic [LANES-1:0] lane_malformed_slot;
  int port_errors = 0;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pce_dec_lane #(
      .LANE(k)
    ) u_dec_lane (
      .clk(clk),
      .reset_n(reset_n),
      .test_enable(1'b0),
      .line_valid(line_valid[k]),
      .line_ready(line_ready[k]),
      .line(line),
      .dict_write(dict_write),
      .dict_count(dict_count),
      .wr_req(lane_wr_req[k]),
      .wr_row(lane_wr_row[k]),
      .wr_line(lane_wr_line[k]),
      .wr_grant(lane_wr_grant[k]),
      .wr_done(lane_wr_done[k]),
      .line_done(lane_line_done[k]),
      .line_done_slot(lane_line_done_slot[k]),
      .malformed(lane_malformed[k]),
      .malformed_slot(lane_malformed_slot[k])
    );

    // Port stand-in with the lane port's timing: a decision in cycle d, the grant in d + 1, eight word loads in
    // d + 1 to d + 8 and wr_done in d + 9. Random refusals stand for the encode lane's write-backs.
    int loads_left;
    logic grant_q;
    logic done_q;
    logic [511:0] held_line;
    logic [6:0] held_row;

    assign lane_wr_grant[k] = grant_q;
    assign lane_wr_done[k] = done_q;

    always @(posedge clk) begin
      if (reset_n !== 1'b1) begin
        grant_q <= 1'b0;
        done_q <= 1'b0;
        loads_left = 0;
      end else begin
        grant_q <= 1'b0;
        done_q <= 1'b0;
        if (loads_left > 0 && (lane_wr_line[k] !== held_line || lane_wr_row[k] !== held_row)) begin
          $error("lane %0d: write line changed during its burst", k);
          port_errors++;
        end
        if (loads_left == 1) begin
          done_q <= 1'b1;
        end
        if (loads_left <= 1 && lane_wr_req[k] === 1'b1 && $urandom_range(0, grant_max) == 0) begin
          grant_q <= 1'b1;
          held_line = lane_wr_line[k];
          held_row = lane_wr_row[k];
          loads_left = 8;
        end else if (loads_left > 0) begin
          loads_left--;
        end
      end
    end
  end

  // Pages
  logic [255:0] page_beat [MAX_PAGES][MAX_BEATS];
  int page_beats [MAX_PAGES];
  int page_kind [MAX_PAGES];
  logic [31:0] expect_word [MAX_PAGES][1024];
  bit expect_check [MAX_PAGES][64];
  bit expect_rx_bad [MAX_PAGES];
  bit expect_lane_bad [MAX_PAGES];
  int page_start_cycle [MAX_PAGES];
  int page_end_cycle [MAX_PAGES];

  // Page under construction
  logic [31:0] gen_dict [64];
  logic [1:0] gen_tag [16];
  logic [31:0] gen_field [16];
  logic [31:0] gen_word [1024];
  logic [3:0] gen_code [64];
  logic [31:0] gen_stream [$];
  int gen_line_end [64];

  function automatic int pick_tag(input int line_profile, input int count);
    int r;
    int tag;
    r = int'($urandom_range(0, 99));
    case (line_profile)
      LINE_ZERO: tag = (r < 90) ? 0 : 1;
      LINE_NARROW: tag = (r < 20) ? 0 : (r < 85) ? 1 : (r < 95) ? 2 : 3;
      LINE_DICT: tag = (r < 10) ? 0 : (r < 25) ? 1 : (r < 90) ? 2 : 3;
      LINE_RAW_WORDS: tag = (r < 10) ? 1 : (r < 20) ? 2 : 3;
      LINE_LONG: tag = (r < 78) ? 3 : (r < 90) ? 1 : (r < 95) ? 2 : 0;
      default: tag = r % 4;
    endcase
    if (tag == 2 && count == 0) begin
      tag = 1;
    end
    return tag;
  endfunction

  function automatic logic [31:0] random_word();
    int r;
    r = int'($urandom_range(0, 9));
    if (r == 0) begin
      return {24'd0, 8'($urandom())};
    end else if (r == 1) begin
      return 32'd0;
    end
    return $urandom();
  endfunction

  int previous_kind = KIND_GOOD;

  task automatic make_page(input int p, input int kind);
    int count;
    int header_count;
    int line_profile;
    int bad_line;
    int length_line;
    int length_variant;
    int word_index;
    int position;
    int granules;
    int dict_beats;
    int line_beats;
    int total;
    int cut;
    int received;
    bit zero_rest;
    logic [543:0] bits;
    logic [255:0] beat;
    int r;

    // Dictionary
    r = int'($urandom_range(0, 9));
    if (profile == 1) begin
      count = 0;
    end else if (profile == 2) begin
      count = 64;
    end else if (r == 0) begin
      count = 0;
    end else if (r == 1) begin
      count = 64;
    end else begin
      count = int'($urandom_range(1, 63));
    end
    // After a page with a bad line among its last ones, a page without a dictionary reaches the lanes while they still
    // expand that line
    if ((previous_kind == KIND_INDEX || previous_kind == KIND_LENGTH) && $urandom_range(0, 1) == 0) begin
      count = 0;
    end
    if (kind == KIND_INDEX && count == 64) begin
      count = int'($urandom_range(0, 63));
    end
    for (int d = 0; d < 64; d++) begin
      gen_dict[d] = random_word();
    end

    // The last lines of a page are chosen often, since the next page's first lines then share the lanes with them
    bad_line = int'($urandom_range(0, 1) == 0 ? $urandom_range(0, 63) : $urandom_range(60, 63));
    length_line = int'($urandom_range(0, 1) == 0 ? $urandom_range(0, 63) : $urandom_range(60, 63));
    length_variant = int'($urandom_range(0, 2));

    // Lines
    gen_stream.delete();
    for (int i = 0; i < 64; i++) begin
      case (profile)
        1: line_profile = LINE_ZERO;
        2: line_profile = LINE_RAW;
        3: line_profile = int'($urandom_range(LINE_NARROW, LINE_DICT));
        default: line_profile = int'($urandom_range(LINE_ZERO, LINE_LONG));
      endcase
      if ((kind == KIND_INDEX && i == bad_line) || (kind == KIND_LENGTH && i == length_line)) begin
        line_profile = LINE_ZERO;
      end
      if (kind == KIND_LENGTH && i == length_line && length_variant == 2) begin
        line_profile = LINE_RAW_TAGS;
      end

      for (int j = 0; j < 16; j++) begin
        word_index = 16 * i + j;
        if (line_profile == LINE_RAW || line_profile == LINE_RAW_TAGS) begin
          gen_tag[j] = 2'd3;
        end else begin
          gen_tag[j] = 2'(pick_tag(line_profile, count));
        end
        case (gen_tag[j])
          2'd0: begin
            gen_field[j] = 32'd0;
            gen_word[word_index] = 32'd0;
          end
          2'd1: begin
            gen_field[j] = {24'd0, 8'($urandom())};
            gen_word[word_index] = gen_field[j];
          end
          2'd2: begin
            gen_field[j] = 32'($urandom_range(0, count - 1));
            gen_word[word_index] = gen_dict[gen_field[j]];
          end
          default: begin
            gen_field[j] = random_word();
            gen_word[word_index] = gen_field[j];
          end
        endcase
      end
      if (kind == KIND_INDEX && i == bad_line) begin
        r = int'($urandom_range(0, 15));
        gen_tag[r] = 2'd2;
        if ($urandom_range(0, 1) == 0) begin
          gen_field[r] = 32'(count);
        end else begin
          gen_field[r] = 32'($urandom_range(count, 63));
        end
        gen_word[16 * i + r] = 32'd0;
      end

      // L = (P << 32) | T, word 15's field lowest in P
      bits = '0;
      for (int j = 0; j < 16; j++) begin
        bits[2 * j +: 2] = gen_tag[j];
      end
      position = 32;
      for (int j = 15; j >= 0; j--) begin
        case (gen_tag[j])
          2'd1: begin
            bits[position +: 8] = gen_field[j][7:0];
            position += 8;
          end
          2'd2: begin
            bits[position +: 6] = gen_field[j][5:0];
            position += 6;
          end
          2'd3: begin
            bits[position +: 32] = gen_field[j];
            position += 32;
          end
          default: begin
          end
        endcase
      end
      granules = (position + 31) / 32;

      if (line_profile == LINE_RAW_TAGS) begin
        // Tags of 16 raw words call for 17 granules, far more than any code below 15 gives
        gen_code[i] = ($urandom_range(0, 1) == 0) ? 4'd0 : 4'($urandom_range(1, 14));
        for (int g = 0; g <= int'(gen_code[i]); g++) begin
          gen_stream.push_back(bits[32 * g +: 32]);
        end
      end else if (line_profile == LINE_RAW || granules >= 16) begin
        gen_code[i] = CODE_RAW;
        for (int j = 0; j < 16; j++) begin
          gen_stream.push_back(gen_word[16 * i + j]);
        end
      end else if (kind == KIND_LENGTH && i == length_line && (length_variant == 1 || granules == 1)) begin
        gen_code[i] = 4'(granules);
        for (int g = 0; g < granules; g++) begin
          gen_stream.push_back(bits[32 * g +: 32]);
        end
        gen_stream.push_back(32'd0);
      end else if (kind == KIND_LENGTH && i == length_line) begin
        gen_code[i] = 4'(granules - 2);
        for (int g = 0; g < granules - 1; g++) begin
          gen_stream.push_back(bits[32 * g +: 32]);
        end
      end else begin
        gen_code[i] = 4'(granules - 1);
        for (int g = 0; g < granules; g++) begin
          gen_stream.push_back(bits[32 * g +: 32]);
        end
      end
      gen_line_end[i] = gen_stream.size();
    end

    // Header, with random bits in every ignored field
    header_count = count;
    if (kind == KIND_COUNT) begin
      header_count = ($urandom_range(0, 1) == 0) ? 65 : int'($urandom_range(66, 127));
    end
    for (int g = 0; g < 8; g++) begin
      beat[32 * g +: 32] = $urandom();
    end
    beat[15:0] = MAGIC;
    if (kind == KIND_MAGIC) begin
      beat[15:0] = MAGIC ^ 16'($urandom_range(1, 65535));
    end
    beat[26:20] = 7'(header_count);
    page_beat[p][0] = beat;

    // Line sizes
    for (int i = 0; i < 64; i++) begin
      beat[4 * i +: 4] = gen_code[i];
    end
    page_beat[p][1] = beat;

    // Dictionary
    dict_beats = (count + 7) / 8;
    for (int b = 0; b < dict_beats; b++) begin
      for (int g = 0; g < 8; g++) begin
        beat[32 * g +: 32] = (8 * b + g < count) ? gen_dict[8 * b + g] : 32'd0;
      end
      page_beat[p][2 + b] = beat;
    end

    // Line granules
    line_beats = (gen_stream.size() + 7) / 8;
    for (int b = 0; b < line_beats; b++) begin
      for (int g = 0; g < 8; g++) begin
        beat[32 * g +: 32] = (8 * b + g < gen_stream.size()) ? gen_stream[8 * b + g] : 32'd0;
      end
      page_beat[p][2 + dict_beats + b] = beat;
    end
    total = 2 + dict_beats + line_beats;
    page_beats[p] = total;

    // Expected lines
    for (int w = 0; w < 1024; w++) begin
      expect_word[p][w] = gen_word[w];
    end
    for (int i = 0; i < 64; i++) begin
      expect_check[p][i] = 1'b1;
    end
    expect_rx_bad[p] = 1'b0;
    expect_lane_bad[p] = 1'b0;

    case (kind)
      KIND_MAGIC, KIND_COUNT: begin
        expect_rx_bad[p] = 1'b1;
        for (int w = 0; w < 1024; w++) begin
          expect_word[p][w] = 32'd0;
        end
      end
      KIND_EARLY: begin
        expect_rx_bad[p] = 1'b1;
        if ($urandom_range(0, 3) == 0) begin
          cut = int'($urandom_range(0, 1 + dict_beats));
        end else begin
          cut = int'($urandom_range(0, total - 2));
        end
        page_beats[p] = cut + 1;
        received = (cut + 1 - 2 - dict_beats) * 8;
        zero_rest = 1'b0;
        for (int i = 0; i < 64; i++) begin
          if (cut < 2 + dict_beats || gen_line_end[i] > received) begin
            zero_rest = 1'b1;
          end
          if (zero_rest) begin
            for (int j = 0; j < 16; j++) begin
              expect_word[p][16 * i + j] = 32'd0;
            end
          end
        end
      end
      KIND_LATE: begin
        expect_rx_bad[p] = 1'b1;
        r = int'($urandom_range(1, 3));
        for (int b = 0; b < r; b++) begin
          for (int g = 0; g < 8; g++) begin
            beat[32 * g +: 32] = $urandom();
          end
          page_beat[p][total + b] = beat;
        end
        page_beats[p] = total + r;
      end
      KIND_LENGTH: begin
        expect_lane_bad[p] = 1'b1;
        expect_check[p][length_line] = 1'b0;
      end
      KIND_INDEX: begin
        expect_lane_bad[p] = 1'b1;
      end
      default: begin
      end
    endcase
    page_kind[p] = kind;
    previous_kind = kind;
  endtask

  // Source of the media input, which offers the next page's beats as soon as the previous page's last beat is taken
  int src_page = 0;
  int src_beat = 0;
  int gap_left = 0;
  bit rx_open = 1'b0;
  int protocol_errors = 0;
  int beats_taken = 0;
  int cycle = 0;
  int next_start = 0;

  always @(posedge clk) begin
    cycle++;
    if (reset_n !== 1'b1) begin
      rx_open = 1'b0;
      if (src_page < next_start) begin
        src_page = next_start;
        src_beat = 0;
      end
    end
    if (media_in_valid && media_in_ready === 1'b1) begin
      if (!rx_open) begin
        $error("beat of page %0d taken while no page is received", src_page);
        protocol_errors++;
      end
      beats_taken++;
      src_beat++;
      if (media_in_last) begin
        rx_open = 1'b0;
        src_page++;
        src_beat = 0;
      end
      gap_left = int'($urandom_range(0, gap_max));
    end
    if (start && reset_n === 1'b1) begin
      rx_open = 1'b1;
    end
    if (!media_in_valid || media_in_ready === 1'b1 || reset_n !== 1'b1) begin
      if (gap_left > 0) begin
        gap_left--;
        media_in_valid <= 1'b0;
      end else if (src_page < pages) begin
        media_in_valid <= 1'b1;
        media_in_data <= page_beat[src_page][src_beat];
        media_in_last <= src_beat == page_beats[src_page] - 1;
      end else begin
        media_in_valid <= 1'b0;
      end
    end
  end

  // Page control stand-in
  bit slot_busy [2];
  int slot_page [2];

  always @(posedge clk) begin
    start <= 1'b0;
    if (reset_n === 1'b1 && early_n === 1'b1 && !start && busy === 1'b0 && next_start < pages
        && next_start == src_page && !slot_busy[next_start % 2]) begin
      start <= 1'b1;
      start_slot <= 1'(next_start % 2);
      slot_busy[next_start % 2] = 1'b1;
      slot_page[next_start % 2] = next_start;
      page_start_cycle[next_start] = cycle;
      next_start++;
    end
  end

  // No control output is unknown once the reset has acted
  int unknown_errors = 0;

  always @(posedge clk) begin
    if (reset_n === 1'b1 && $isunknown({media_in_ready, busy, done, done_malformed, done_slot, line_valid, dict_write.valid,
                                        lane_wr_req, lane_line_done, lane_malformed, line_ready})) begin
      if (unknown_errors < 4) begin
        $error("unknown control output at cycle %0d", cycle);
      end
      unknown_errors++;
    end
  end

  // Collected lines and page checks
  logic [511:0] got_line [2][64];
  bit got_mark [2][64];
  bit slot_done [2];
  bit slot_rx_bad [2];
  bit slot_lane_bad [2];
  int slot_lines [2];
  int pages_checked = 0;
  int pages_abandoned = 0;
  int errors = 0;
  int last_progress = 0;

  task automatic check_page(input int s);
    int p;
    int line_errors;
    p = slot_page[s];
    line_errors = 0;
    for (int i = 0; i < 64; i++) begin
      if (!got_mark[s][i]) begin
        $error("page %0d: line %0d was not written", p, i);
        line_errors++;
      end else if (expect_check[p][i]) begin
        for (int j = 0; j < 16; j++) begin
          if (got_line[s][i][32 * j +: 32] !== expect_word[p][16 * i + j]) begin
            if (line_errors < 8) begin
              $error("page %0d kind %0d: word %0d of line %0d is %h, expected %h", p, page_kind[p], j, i,
                     got_line[s][i][32 * j +: 32], expect_word[p][16 * i + j]);
            end
            line_errors++;
          end
        end
      end
    end
    if (slot_rx_bad[s] != expect_rx_bad[p]) begin
      $error("page %0d kind %0d: receive flag %0d, expected %0d", p, page_kind[p], slot_rx_bad[s], expect_rx_bad[p]);
      line_errors++;
    end
    if (slot_lane_bad[s] != expect_lane_bad[p]) begin
      $error("page %0d kind %0d: lane flag %0d, expected %0d", p, page_kind[p], slot_lane_bad[s], expect_lane_bad[p]);
      line_errors++;
    end
    if (line_errors > 0) begin
      errors++;
    end
    page_end_cycle[p] = cycle;
    pages_checked++;
  endtask

  always @(posedge clk) begin
    if (reset_n !== 1'b1) begin
      for (int s = 0; s < 2; s++) begin
        if (slot_busy[s]) begin
          pages_abandoned++;
          slot_busy[s] = 1'b0;
        end
        slot_done[s] = 1'b0;
        slot_rx_bad[s] = 1'b0;
        slot_lane_bad[s] = 1'b0;
        slot_lines[s] = 0;
        for (int i = 0; i < 64; i++) begin
          got_mark[s][i] = 1'b0;
        end
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_wr_done[k]) begin
          if (got_mark[lane_wr_row[k][6]][lane_wr_row[k][5:0]]) begin
            $error("row %0d written twice", lane_wr_row[k]);
            errors++;
          end
          got_line[lane_wr_row[k][6]][lane_wr_row[k][5:0]] = lane_wr_line[k];
          got_mark[lane_wr_row[k][6]][lane_wr_row[k][5:0]] = 1'b1;
        end
        if (lane_line_done[k]) begin
          slot_lines[lane_line_done_slot[k]]++;
        end
        if (lane_malformed[k]) begin
          slot_lane_bad[lane_malformed_slot[k]] = 1'b1;
        end
      end
      if (done) begin
        if (slot_done[done_slot]) begin
          $error("second done for slot %0d", done_slot);
          errors++;
        end
        slot_done[done_slot] = 1'b1;
        slot_rx_bad[done_slot] = done_malformed;
      end
      for (int s = 0; s < 2; s++) begin
        if (slot_busy[s] && slot_done[s] && slot_lines[s] == 64) begin
          check_page(s);
          last_progress = cycle;
          slot_busy[s] = 1'b0;
          slot_done[s] = 1'b0;
          slot_rx_bad[s] = 1'b0;
          slot_lane_bad[s] = 1'b0;
          slot_lines[s] = 0;
          for (int i = 0; i < 64; i++) begin
            got_mark[s][i] = 1'b0;
          end
        end else if (slot_lines[s] > 64) begin
          $error("slot %0d: more than 64 lines", s);
          errors++;
          slot_lines[s] = 0;
        end
      end
    end
  end

  // Run
  int kind;
  int total_errors;
  int interval_sum;
  int interval_count;
  int latency_sum;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pages=%d", pages));
    void'($value$plusargs("gap=%d", gap_max));
    void'($value$plusargs("grant=%d", grant_max));
    void'($value$plusargs("malformed=%d", malformed));
    void'($value$plusargs("profile=%d", profile));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (pages > MAX_PAGES) begin
      pages = MAX_PAGES;
    end
    void'($urandom(seed));

    // Malformed pages go in turn through every kind, each followed by a good page
    kind = KIND_GOOD;
    for (int p = 0; p < pages; p++) begin
      if (malformed != 0 && p % 2 == 1) begin
        kind = 1 + ((p / 2) % 6);
      end else begin
        kind = KIND_GOOD;
      end
      make_page(p, kind);
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    while (pages_checked + pages_abandoned < pages) begin
      @(posedge clk);
      if (reset_at != 0 && cycle == reset_at) begin
        rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
      end
      if (cycle - last_progress > timeout) begin
        $error("no page finished in %0d cycles (checked %0d, started %0d, source at page %0d beat %0d)", timeout,
               pages_checked, next_start, src_page, src_beat);
        break;
      end
    end
    repeat (20) @(posedge clk);

    latency_sum = 0;
    for (int p = 0; p < pages; p++) begin
      if (page_end_cycle[p] > 0) begin
        latency_sum += page_end_cycle[p] - page_start_cycle[p];
      end
    end
    if (pages_checked > 0) begin
      $display("mean cycles from start to the last line written %0d", latency_sum / pages_checked);
    end

    interval_sum = 0;
    interval_count = 0;
    for (int p = 3; p < pages; p++) begin
      if (page_end_cycle[p] > 0 && page_end_cycle[p - 1] > 0) begin
        interval_sum += page_end_cycle[p] - page_end_cycle[p - 1];
        interval_count++;
      end
    end
    if (interval_count > 0) begin
      $display("cycles per page %0d (mean over %0d pages), %0d beats taken in %0d cycles", interval_sum / interval_count,
               interval_count, beats_taken, cycle);
      if (max_cycles != 0 && interval_sum / interval_count > max_cycles) begin
        $error("%0d cycles per page, more than %0d", interval_sum / interval_count, max_cycles);
        errors++;
      end
    end

    total_errors = errors + protocol_errors + unknown_errors;
    total_errors += port_errors;
    if (pages_checked + pages_abandoned < pages) begin
      total_errors++;
    end
    $display("lanes %0d, seed %0d: %0d pages checked, %0d abandoned at reset", LANES, seed, pages_checked,
             pages_abandoned);
    $display("%0d passed, %0d failed", pages_checked - errors, errors + (pages - pages_checked - pages_abandoned));
    if (total_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
