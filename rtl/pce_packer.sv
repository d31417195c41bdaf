// Output page packer
// A started page first sums its 64 line sizes for the length and size class of the header, while the lines are
// already read through the lane ports, one burst per port at a time. The header, the line-size beat and the
// dictionary beats go out first. Each line is then shifted to its granule offset in the stream and merged into a
// three-beat granule window, whose lowest beat is sent once it is full or the page has ended. A page whose skip
// input is set at start, or rises before its header is sent, sends nothing.
module pce_packer
  import pce_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,
  input  logic start,
  input  logic slot,
  input  logic skip,
  input  logic [28:0] page_addr,
  input  logic [7:0] tag,
  input  logic [12:0] headroom,
  output logic busy,
  output logic finished,
  output logic [7:0] result_beats,
  output logic [3:0] result_class,
  output logic [6:0] result_dict_count,
  output logic result_headroom_short,
  input  line_size_t [LANES-1:0] line_size,
  input  logic [1:0][6:0] dict_count,
  output logic dict_rd_req,
  output logic [5:0] dict_rd_row,
  input  logic dict_rd_ack,
  input  logic [63:0] dict_rd_data,
  output logic [LANES-1:0] rd_req,
  output logic [LANES-1:0][6:0] rd_row,
  input  logic [LANES-1:0] rd_grant,
  input  logic [LANES-1:0] rd_word_valid,
  input  logic [LANES-1:0][2:0] rd_word_index,
  input  logic [LANES-1:0][63:0] rd_word_data,
  output logic beat_valid,
  output logic [255:0] beat_data,
  output logic beat_last,
  input  logic tx_space,
  input  logic tx_last_taken
);

  localparam int OFFSET_COPIES = 4;

  localparam logic [1:0] PORT_IDLE = 2'd0;
  localparam logic [1:0] PORT_REQUEST = 2'd1;
  localparam logic [1:0] PORT_FILL = 2'd2;
  localparam logic [1:0] PORT_FULL = 2'd3;

  // Granule count of all lines starts at 64 + 7, so that its bits [10:3] give ceil(G / 8)
  localparam logic [10:0] TOTAL_START = 11'd71;

  logic phase_header_q;
  logic phase_sizes_q;
  logic phase_dict_q;
  logic phase_lines_q;
  logic phase_skip_q;
  logic page_slot_q;
  logic [28:0] page_addr_q;
  logic [7:0] tag_q;
  logic [12:0] headroom_q;
  logic [6:0] dict_words_q;
  logic skip_q;
  logic pending_last_q;
  logic finished_q;
  logic [7:0] result_beats_q;
  logic [3:0] result_class_q;
  logic [6:0] result_dict_count_q;
  logic result_short_q;

  logic idle;
  logic page_start;
  logic cancel;
  logic drained;
  logic header_valid;
  logic header_send;
  logic sizes_send;
  logic last_send;
  logic skip_done;

  logic [1:0][63:0][3:0] table_codes;
  logic [255:0] sizes_beat;

  logic summing_q;
  logic [3:0] sum_step_q;
  logic [7:0][3:0] group_codes_q;
  logic [6:0] group_sum_q;
  logic [10:0] granule_total_q;
  logic [7:0] beats_q;
  logic [13:0] bytes_q;
  logic [3:0] class_q;
  logic short_q;
  logic header_ready_q;
  logic [6:0] group_sum;
  logic [255:0] header_beat;

  logic [5:0] dict_rows_q;
  logic [5:0] dict_row_q;
  logic dict_more_q;
  logic dict_busy_q;
  logic dict_full_q;
  logic dict_last_q;
  logic dict_arrive_q;
  logic [4:0] dict_arrive_row_q;
  logic dict_reading;
  logic dict_take;
  logic dict_send;
  logic dict_final_row;
  logic [63:0] dict_word;
  logic [255:0] dict_beat;

  logic [LANES-1:0] port_idle;
  logic [LANES-1:0] port_full;
  logic [LANES-1:0] port_take;
  logic [LANES-1:0][4:0] port_granules;
  logic [LANES-1:0][511:0] port_line;

  logic taking_q;
  logic [5:0] take_line_q;
  logic [LANES-1:0] take_port_q;
  logic [2:0] offset_sum_q;
  logic [2:0] offset_next;
  logic [OFFSET_COPIES-1:0][2:0] offset_q;
  logic take_ready;
  logic [511:0] take_data;
  logic [4:0] take_granules;
  logic take_load;
  logic [767:0] shift_none;
  logic [767:0] shift_one;
  logic [767:0] shift_two;
  logic [767:0] shift_four;
  logic [767:0] moved_one;
  logic [767:0] moved_two;
  logic [767:0] moved_four;

  logic stage_valid_q;
  logic stage_last_q;
  logic [4:0] stage_granules_q;
  logic [767:0] stage_q;
  logic stage_clk;

  logic [767:0] window_q;
  logic [4:0] fill_q;
  logic lines_done_q;
  logic window_ready;
  logic window_last;
  logic emit;
  logic append;
  logic window_load;
  logic [4:0] fill_after;
  logic [767:0] window_kept;
  logic [767:0] window_next;
  logic window_clk;

  // Control

  assign idle = !(phase_header_q || phase_sizes_q || phase_dict_q || phase_lines_q || phase_skip_q);
  assign page_start = start && idle && !skip;
  assign header_send = header_valid && tx_space;
  assign sizes_send = phase_sizes_q && tx_space;
  assign last_send = emit && window_last;

  // The header waits until the previous page's last beat has been taken, so that the output register takes it at
  // once and the port offers it in the next cycle. An abort stops the page until then, and the bursts and
  // dictionary reads in flight drain before the page finishes.
  assign header_valid = phase_header_q && header_ready_q && !skip_q && !pending_last_q;
  assign cancel = phase_header_q && skip_q;
  assign drained = (&port_idle) && !dict_arrive_q;
  assign skip_done = phase_skip_q && drained && !pending_last_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skip_q <= 1'b0;
    end else begin
      skip_q <= skip;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      page_slot_q <= 1'b0;
      page_addr_q <= '0;
      tag_q <= '0;
      headroom_q <= '0;
      dict_words_q <= '0;
    end else if (start && idle) begin
      page_slot_q <= slot;
      page_addr_q <= page_addr;
      tag_q <= tag;
      headroom_q <= headroom;
      dict_words_q <= dict_count[slot];
    end
  end

  // Phases, one flag each
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_header_q <= 1'b0;
      phase_sizes_q <= 1'b0;
      phase_dict_q <= 1'b0;
      phase_lines_q <= 1'b0;
      phase_skip_q <= 1'b0;
    end else begin
      if (page_start) begin
        phase_header_q <= 1'b1;
      end else if (header_send || cancel) begin
        phase_header_q <= 1'b0;
      end

      if (header_send) begin
        phase_sizes_q <= 1'b1;
      end else if (sizes_send) begin
        phase_sizes_q <= 1'b0;
      end

      if (sizes_send && (dict_words_q != 7'd0)) begin
        phase_dict_q <= 1'b1;
      end else if (dict_send && dict_last_q) begin
        phase_dict_q <= 1'b0;
      end

      if ((sizes_send && (dict_words_q == 7'd0)) || (dict_send && dict_last_q)) begin
        phase_lines_q <= 1'b1;
      end else if (last_send) begin
        phase_lines_q <= 1'b0;
      end

      if ((start && idle && skip) || cancel) begin
        phase_skip_q <= 1'b1;
      end else if (skip_done) begin
        phase_skip_q <= 1'b0;
      end
    end
  end

  // Completion of the page

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_last_q <= 1'b0;
      finished_q <= 1'b0;
      result_beats_q <= '0;
      result_class_q <= '0;
      result_dict_count_q <= '0;
      result_short_q <= 1'b0;
    end else begin
      if (last_send) begin
        pending_last_q <= 1'b1;
        result_beats_q <= beats_q;
        result_class_q <= class_q;
        result_dict_count_q <= dict_words_q;
        result_short_q <= short_q;
      end else if (tx_last_taken) begin
        pending_last_q <= 1'b0;
      end

      if (skip_done) begin
        result_beats_q <= '0;
        result_class_q <= '0;
        result_dict_count_q <= '0;
        result_short_q <= 1'b0;
      end

      finished_q <= (pending_last_q && tx_last_taken) || skip_done;
    end
  end

  assign busy = !idle;
  assign finished = finished_q;
  assign result_beats = result_beats_q;
  assign result_class = result_class_q;
  assign result_dict_count = result_dict_count_q;
  assign result_headroom_short = result_short_q;

  // Line-size table, one clock gate for each slot and lane

  for (genvar s = 0; s < 2; s++) begin : g_table_slot
    for (genvar k = 0; k < LANES; k++) begin : g_table_lane
      localparam int COUNT = (64 - k + LANES - 1) / LANES;
      logic write;
      logic group_clk;
      logic [COUNT-1:0][3:0] code_q;

      assign write = line_size[k].valid && (line_size[k].slot == 1'(s));

      pce_clock_gate u_gate (
        .clk(clk),
        .enable(write || !reset_n),
        .test_enable(test_enable),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        if (!reset_n) begin
          code_q <= '0;
        end else begin
          for (int m = 0; m < COUNT; m++) begin
            if (write && (line_size[k].index == 6'(k + LANES * m))) begin
              code_q[m] <= line_size[k].code;
            end
          end
        end
      end

      for (genvar m = 0; m < COUNT; m++) begin : g_entry
        assign table_codes[s][k + LANES * m] = code_q[m];
      end
    end
  end

  assign sizes_beat = table_codes[page_slot_q];

  // Length and size class

  always_comb begin
    group_sum = '0;
    for (int g = 0; g < 8; g++) begin
      group_sum = group_sum + 7'(group_codes_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      summing_q <= 1'b0;
      sum_step_q <= '0;
      group_codes_q <= '0;
      group_sum_q <= '0;
      granule_total_q <= '0;
      beats_q <= '0;
      bytes_q <= '0;
      class_q <= '0;
      short_q <= 1'b0;
      header_ready_q <= 1'b0;
    end else if (page_start) begin
      summing_q <= 1'b1;
      sum_step_q <= '0;
      granule_total_q <= TOTAL_START;
      header_ready_q <= 1'b0;
    end else if (summing_q) begin
      sum_step_q <= sum_step_q + 4'd1;

      if (sum_step_q < 4'd8) begin
        group_codes_q <= sizes_beat[32 * sum_step_q[2:0] +: 32];
      end

      if ((sum_step_q >= 4'd1) && (sum_step_q <= 4'd8)) begin
        group_sum_q <= group_sum;
      end

      if ((sum_step_q >= 4'd2) && (sum_step_q <= 4'd9)) begin
        granule_total_q <= granule_total_q + 11'(group_sum_q);
      end

      if (sum_step_q == 4'd10) begin
        beats_q <= 8'd2 + 8'((dict_words_q + 7'd7) >> 3) + granule_total_q[10:3];
      end

      if (sum_step_q == 4'd11) begin
        bytes_q <= {1'b0, beats_q, 5'd0} + 14'(headroom_q);
      end

      if (sum_step_q == 4'd12) begin
        short_q <= (bytes_q > 14'd4608);
        class_q <= (bytes_q > 14'd4608) ? 4'd9 : (4'(bytes_q[12:9]) + 4'(bytes_q[8:0] != 9'd0));
        header_ready_q <= 1'b1;
        summing_q <= 1'b0;
      end
    end
  end

  always_comb begin
    header_beat = '0;
    header_beat[15:0] = MAGIC;
    header_beat[19:16] = class_q;
    header_beat[26:20] = dict_words_q;
    header_beat[60:32] = page_addr_q;
    header_beat[71:64] = tag_q;
    header_beat[79:72] = beats_q;
  end

  // Dictionary beats, four rows of the new dictionary each

  assign dict_reading = phase_header_q || phase_sizes_q || phase_dict_q;
  assign dict_send = phase_dict_q && dict_full_q && tx_space;
  assign dict_rd_req = dict_reading && dict_more_q && ((dict_row_q[1:0] != 2'd0) || !dict_busy_q || dict_send);
  assign dict_rd_row = {page_slot_q, dict_row_q[4:0]};
  assign dict_take = dict_rd_req && dict_rd_ack;
  assign dict_final_row = ({1'b0, dict_arrive_row_q} == (dict_rows_q - 6'd1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dict_rows_q <= '0;
      dict_row_q <= '0;
      dict_more_q <= 1'b0;
      dict_busy_q <= 1'b0;
      dict_full_q <= 1'b0;
      dict_last_q <= 1'b0;
      dict_arrive_q <= 1'b0;
      dict_arrive_row_q <= '0;
    end else if (page_start) begin
      dict_rows_q <= 6'((dict_count[slot] + 7'd1) >> 1);
      dict_row_q <= '0;
      dict_more_q <= (dict_count[slot] != 7'd0);
      dict_busy_q <= 1'b0;
      dict_full_q <= 1'b0;
      dict_last_q <= 1'b0;
      dict_arrive_q <= 1'b0;
    end else begin
      dict_arrive_q <= dict_take;
      if (dict_take) begin
        dict_row_q <= dict_row_q + 6'd1;
        dict_more_q <= ((dict_row_q + 6'd1) != dict_rows_q);
        dict_arrive_row_q <= dict_row_q[4:0];
      end

      if (dict_take && (dict_row_q[1:0] == 2'd0)) begin
        dict_busy_q <= 1'b1;
      end else if (dict_send) begin
        dict_busy_q <= 1'b0;
      end

      if (dict_arrive_q && ((dict_arrive_row_q[1:0] == 2'd3) || dict_final_row)) begin
        dict_full_q <= 1'b1;
        dict_last_q <= dict_final_row;
      end else if (dict_send) begin
        dict_full_q <= 1'b0;
      end
    end
  end

  // Word 2r + 1 of row r is past the dictionary when D is odd
  assign dict_word[31:0] = dict_rd_data[31:0];
  assign dict_word[63:32] = ({1'b0, dict_arrive_row_q, 1'b1} < dict_words_q) ? dict_rd_data[63:32] : 32'd0;

  for (genvar q = 0; q < 4; q++) begin : g_dict_word
    logic load;
    logic word_clk;
    logic [63:0] word_q;

    assign load = dict_arrive_q && ((dict_arrive_row_q[1:0] == 2'(q)) || (dict_arrive_row_q[1:0] == 2'd0));

    pce_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    // No reset: the first row of a beat clears the other three, and the beat counts only through dict_full_q
    always_ff @(posedge word_clk) begin
      word_q <= (dict_arrive_row_q[1:0] == 2'(q)) ? dict_word : 64'd0;
    end

    assign dict_beat[64 * q +: 64] = word_q;
  end

  // Line bursts, one line buffer for each lane port

  for (genvar k = 0; k < LANES; k++) begin : g_port
    localparam int COUNT = (64 - k + LANES - 1) / LANES;
    logic [1:0] state_q;
    logic [4:0] number_q;
    logic [5:0] line_q;
    logic [2:0] words_q;
    logic [1:0][3:0] slot_code_q;
    logic [4:0] granules_q;
    logic [1:0][31:0][3:0] codes;

    for (genvar s = 0; s < 2; s++) begin : g_code_slot
      for (genvar m = 0; m < 32; m++) begin : g_code
        if (m < COUNT) begin : g_used
          assign codes[s][m] = table_codes[s][k + LANES * m];
        end else begin : g_unused
          assign codes[s][m] = 4'd0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state_q <= PORT_IDLE;
        number_q <= '0;
        line_q <= '0;
        words_q <= '0;
        slot_code_q <= '0;
        granules_q <= '0;
      end else begin
        // Size of the port's current line, two cycles after number_q moves and before its first word
        slot_code_q[0] <= codes[0][number_q];
        slot_code_q[1] <= codes[1][number_q];
        granules_q <= 5'(slot_code_q[page_slot_q]) + 5'd1;

        if (page_start) begin
          state_q <= PORT_REQUEST;
          number_q <= '0;
          line_q <= 6'(k);
        end else begin
          case (state_q)
            PORT_REQUEST: begin
              if (rd_grant[k]) begin
                state_q <= PORT_FILL;
                words_q <= '0;
              end
            end
            PORT_FILL: begin
              if (rd_word_valid[k]) begin
                words_q <= words_q + 3'd1;
                if (words_q == 3'd7) begin
                  state_q <= PORT_FULL;
                end
              end
            end
            PORT_FULL: begin
              if (port_take[k]) begin
                number_q <= number_q + 5'd1;
                line_q <= 6'(line_q + LANES);
                state_q <= (number_q == 5'(COUNT - 1)) ? PORT_IDLE : PORT_REQUEST;
              end else if (phase_skip_q) begin
                state_q <= PORT_IDLE;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end

    // Granules at or above the line's size are not part of the stream and are stored as 0
    for (genvar j = 0; j < 8; j++) begin : g_word
      logic load;
      logic word_clk;
      logic [63:0] word_q;
      logic [63:0] word_masked;

      assign load = rd_word_valid[k] && (rd_word_index[k] == 3'(j));
      assign word_masked[31:0] = (5'(2 * j) < granules_q) ? rd_word_data[k][31:0] : 32'd0;
      assign word_masked[63:32] = (5'(2 * j + 1) < granules_q) ? rd_word_data[k][63:32] : 32'd0;

      pce_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(test_enable),
        .gated_clk(word_clk)
      );

      // No reset: a line counts only once all 8 words have been written
      always_ff @(posedge word_clk) begin
        word_q <= word_masked;
      end

      assign port_line[k][64 * j +: 64] = word_q;
    end

    assign rd_req[k] = (state_q == PORT_REQUEST);
    assign rd_row[k] = {page_slot_q, line_q};
    assign port_idle[k] = (state_q == PORT_IDLE);
    assign port_full[k] = (state_q == PORT_FULL);
    assign port_granules[k] = granules_q;

    assert property (@(posedge clk) disable iff (!reset_n) rd_grant[k] |-> (state_q == PORT_REQUEST));
    assert property (@(posedge clk) disable iff (!reset_n) rd_word_valid[k] |-> (state_q == PORT_FILL));
  end

  // Lines in order into the shift stage

  always_comb begin
    take_data = '0;
    take_granules = '0;
    for (int k = 0; k < LANES; k++) begin
      if (take_port_q[k]) begin
        take_data = take_data | port_line[k];
        take_granules = take_granules | port_granules[k];
      end
    end
  end

  assign offset_next = offset_sum_q + take_granules[2:0];
  assign take_ready = |(take_port_q & port_full);
  assign take_load = taking_q && take_ready && (!stage_valid_q || append);
  assign port_take = take_port_q & {LANES{take_load}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taking_q <= 1'b0;
      take_line_q <= '0;
      take_port_q <= '0;
      offset_sum_q <= '0;
      offset_q <= '0;
    end else if (page_start) begin
      taking_q <= 1'b1;
      take_line_q <= '0;
      take_port_q <= LANES'(1);
      offset_sum_q <= '0;
      offset_q <= '0;
    end else if (cancel) begin
      taking_q <= 1'b0;
    end else if (take_load) begin
      taking_q <= (take_line_q != 6'd63);
      take_line_q <= take_line_q + 6'd1;
      take_port_q <= {take_port_q[LANES-2:0], take_port_q[LANES-1]};
      offset_sum_q <= offset_next;
      for (int c = 0; c < OFFSET_COPIES; c++) begin
        offset_q[c] <= offset_next;
      end
    end
  end

  // Log shifter to the line's granule offset within its first beat. Each copy of the offset register drives
  // the selects of one quarter of the bits, to cut its fanout, and offset_sum_q feeds only the adder.
  assign shift_none = {256'd0, take_data};
  assign moved_one = {shift_none[735:0], 32'd0};
  assign moved_two = {shift_one[703:0], 64'd0};
  assign moved_four = {shift_two[639:0], 128'd0};

  for (genvar c = 0; c < OFFSET_COPIES; c++) begin : g_shift
    localparam int LOW = c * 768 / OFFSET_COPIES;
    localparam int WIDTH = 768 / OFFSET_COPIES;

    assign shift_one[LOW +: WIDTH] = offset_q[c][0] ? moved_one[LOW +: WIDTH] : shift_none[LOW +: WIDTH];
    assign shift_two[LOW +: WIDTH] = offset_q[c][1] ? moved_two[LOW +: WIDTH] : shift_one[LOW +: WIDTH];
    assign shift_four[LOW +: WIDTH] = offset_q[c][2] ? moved_four[LOW +: WIDTH] : shift_two[LOW +: WIDTH];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q <= 1'b0;
      stage_last_q <= 1'b0;
      stage_granules_q <= '0;
    end else if (phase_skip_q) begin
      stage_valid_q <= 1'b0;
    end else if (take_load) begin
      stage_valid_q <= 1'b1;
      stage_last_q <= (take_line_q == 6'd63);
      stage_granules_q <= take_granules;
    end else if (append) begin
      stage_valid_q <= 1'b0;
    end
  end

  pce_clock_gate u_stage_gate (
    .clk(clk),
    .enable(take_load),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  // No reset: the stage counts only through stage_valid_q
  always_ff @(posedge stage_clk) begin
    stage_q <= shift_four;
  end

  // Granule window, sent from its low end. A line joins only while fewer than 8 granules wait, so the window never
  // holds more than 23.

  assign window_ready = (fill_q >= 5'd8) || (lines_done_q && (fill_q != 5'd0));
  assign window_last = lines_done_q && (fill_q <= 5'd8);
  assign emit = phase_lines_q && window_ready && tx_space;
  assign fill_after = emit ? ((fill_q >= 5'd8) ? (fill_q - 5'd8) : 5'd0) : fill_q;
  // Same as fill_after < 8, written so that tx_space passes few gates
  assign append = stage_valid_q && ((fill_q < 5'd8) || (phase_lines_q && tx_space && (fill_q[4:3] == 2'b01)));
  assign window_load = emit || append || phase_skip_q;
  assign window_kept = emit ? {256'd0, window_q[767:256]} : window_q;
  assign window_next = phase_skip_q ? 768'd0 : (window_kept | (append ? stage_q : 768'd0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_q <= '0;
      lines_done_q <= 1'b0;
    end else if (page_start || phase_skip_q) begin
      fill_q <= '0;
      lines_done_q <= 1'b0;
    end else begin
      fill_q <= fill_after + (append ? stage_granules_q : 5'd0);
      if (append && stage_last_q) begin
        lines_done_q <= 1'b1;
      end
    end
  end

  pce_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_load || !reset_n),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!reset_n) begin
      window_q <= '0;
    end else begin
      window_q <= window_next;
    end
  end

  // Beat to the media output stage

  assign beat_valid = header_valid
                    || phase_sizes_q
                    || (phase_dict_q && dict_full_q)
                    || (phase_lines_q && window_ready);
  assign beat_last = phase_lines_q && window_ready && window_last;
  assign beat_data = ({256{phase_header_q}} & header_beat)
                   | ({256{phase_sizes_q}} & sizes_beat)
                   | ({256{phase_dict_q}} & dict_beat)
                   | ({256{phase_lines_q}} & window_q[255:0]);

  // Checks

  assert property (@(posedge clk) disable iff (!reset_n) start |-> idle);
  assert property (@(posedge clk) disable iff (!reset_n) tx_last_taken |-> pending_last_q);
  assert property (@(posedge clk) disable iff (!reset_n) dict_rd_ack |-> dict_rd_req);
  assert property (@(posedge clk) disable iff (!reset_n) (start && !skip) |-> (dict_count[slot] <= 7'd64));
  assert property (@(posedge clk) disable iff (!reset_n) fill_q <= 5'd23);
  assert property (@(posedge clk) disable iff (!reset_n) last_send |-> !pending_last_q);
  assert property (@(posedge clk) disable iff (!reset_n)
                   $onehot0({phase_header_q, phase_sizes_q, phase_dict_q, phase_lines_q, phase_skip_q}));

  for (genvar k = 0; k < LANES; k++) begin : g_size_check
    assert property (@(posedge clk) disable iff (!reset_n)
                     line_size[k].valid |-> ((32'(line_size[k].index) % LANES) == k));
  end

endmodule
