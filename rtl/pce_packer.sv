// Output page packer
// A started page sums its 64 line sizes for the header while its dictionary rows and first lines are already read.
// Lines are read in order into three line buffers, each through the lane port of its line, and are stored rotated
// by their granule offset in the page, so that dictionary rows and then line halves enter a two-beat granule window
// at its fill without a shifter. After the header and the line-size beat, the window's lowest beat is sent whenever
// it is full or its part of the page has ended, and a page aborted before its header is sent sends nothing.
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

  // Three lines in flight keep a page near 5 cycles a line, since a burst takes about 14 cycles from request to
  // its last word. No two of them share a lane port, because every build has at least three lanes.
  localparam int BUFFERS = 3;

  localparam logic [1:0] BUFFER_IDLE = 2'd0;
  localparam logic [1:0] BUFFER_REQUEST = 2'd1;
  localparam logic [1:0] BUFFER_FILL = 2'd2;
  localparam logic [1:0] BUFFER_FULL = 2'd3;

  // Granule count of all lines starts at 64 + 7, so that its bits [10:3] give ceil(G / 8)
  localparam logic [10:0] TOTAL_START = 11'd71;

  logic phase_header_q;
  logic phase_sizes_q;
  logic phase_body_q;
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

  logic dict_part_q;
  logic [5:0] dict_rows_q;
  logic [5:0] dict_row_q;
  logic dict_more_q;
  logic dict_arrive_q;
  logic dict_arrive_last_q;
  logic dict_arrive_single_q;
  logic dict_appended_q;
  logic dict_take;
  logic dict_room;
  logic dict_append;
  logic dict_switch;

  logic reading_q;
  logic [6:0] claim_line_q;
  logic [BUFFERS-1:0] claim_buffer_q;
  logic [LANES-1:0] claim_port_q;
  logic [2:0] claim_offset_q;
  logic claim;
  logic [4:0] claim_granules;
  logic [BUFFERS-1:0] buffer_free;
  logic [BUFFERS-1:0] buffer_request;
  logic [BUFFERS-1:0][5:0] buffer_index;
  logic [BUFFERS-1:0][LANES-1:0] buffer_port;
  logic [BUFFERS-1:0] buffer_idle;
  logic [BUFFERS-1:0] buffer_full;
  logic [BUFFERS-1:0][4:0] buffer_granules;
  logic [BUFFERS-1:0][2:0] buffer_offset;
  logic [BUFFERS-1:0][1:0][7:0][31:0] buffer_line;
  logic [BUFFERS-1:0] buffer_done;

  logic taking_q;
  logic [5:0] take_line_q;
  logic [BUFFERS-1:0] take_buffer_q;
  logic take_half_q;
  logic [4:0] take_granules;
  logic [3:0] take_count;
  logic take_last_half;
  logic line_append;
  logic [7:0][31:0] line_half;
  logic [2:0] take_offset;

  logic [4:0] fill_q;
  logic lines_done_q;
  logic window_ready;
  logic window_last;
  logic emit;
  logic room;
  logic append;
  logic [3:0] append_count;
  logic [4:0] fill_after;
  logic [7:0][31:0] window_low_q;
  logic [7:0][31:0] window_high_q;
  logic [7:0] above_fill;
  logic [7:0] granule_sent;
  logic high_clk;

  // Control

  assign idle = !(phase_header_q || phase_sizes_q || phase_body_q || phase_skip_q);
  assign page_start = start && idle && !skip;
  assign header_send = header_valid && tx_space;
  assign sizes_send = phase_sizes_q && tx_space;
  assign last_send = emit && window_last;

  // The header waits until the previous page's last beat has been taken, so that the output register takes it at
  // once and the port offers it in the next cycle. An abort stops the page until then, and the bursts and
  // dictionary reads in flight drain before the page finishes.
  assign header_valid = phase_header_q && header_ready_q && !skip_q && !pending_last_q;
  assign cancel = phase_header_q && skip_q;
  assign drained = (&buffer_idle) && !dict_arrive_q;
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
      phase_body_q <= 1'b0;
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

      if (sizes_send) begin
        phase_body_q <= 1'b1;
      end else if (last_send) begin
        phase_body_q <= 1'b0;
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

  // Line-size table
  // Each 4-bit entry has its own clock gate, so that its flops take the code with no multiplexer. Reset opens every
  // gate and zeroes the shared code.

  for (genvar k = 0; k < LANES; k++) begin : g_table_lane
    localparam int COUNT = (64 - k + LANES - 1) / LANES;
    logic [3:0] code;

    assign code = reset_n ? line_size[k].code : 4'd0;

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic write;

      assign write = line_size[k].valid && (line_size[k].slot == 1'(s));

      for (genvar m = 0; m < COUNT; m++) begin : g_entry
        logic entry_clk;
        logic [3:0] code_q;

        pce_clock_gate u_gate (
          .clk(clk),
          .enable((write && (line_size[k].index == 6'(k + LANES * m))) || !reset_n),
          .test_enable(test_enable),
          .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          code_q <= code;
        end

        assign table_codes[s][k + LANES * m] = code_q;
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

  // Dictionary rows, two words each, straight into the window
  // A row is read only if the window can take it when it arrives without sending a beat first. Once every row is
  // in, the window sends its last dictionary beat, so that line 0 starts a beat.

  assign dict_room = dict_arrive_q ? (fill_q < 5'd6) : (fill_q < 5'd8);
  assign dict_rd_req = dict_more_q && !phase_skip_q && dict_room;
  assign dict_rd_row = {page_slot_q, dict_row_q[4:0]};
  assign dict_take = dict_rd_req && dict_rd_ack;
  assign dict_append = dict_arrive_q && !phase_skip_q;
  assign dict_switch = dict_part_q && dict_appended_q && ((fill_q == 5'd0) || (emit && (fill_q <= 5'd8)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dict_part_q <= 1'b0;
      dict_rows_q <= '0;
      dict_row_q <= '0;
      dict_more_q <= 1'b0;
      dict_arrive_q <= 1'b0;
      dict_arrive_last_q <= 1'b0;
      dict_arrive_single_q <= 1'b0;
      dict_appended_q <= 1'b0;
    end else if (page_start) begin
      dict_part_q <= (dict_count[slot] != 7'd0);
      dict_rows_q <= 6'((dict_count[slot] + 7'd1) >> 1);
      dict_row_q <= '0;
      dict_more_q <= (dict_count[slot] != 7'd0);
      dict_arrive_q <= 1'b0;
      dict_appended_q <= 1'b0;
    end else begin
      dict_arrive_q <= dict_take;
      if (dict_take) begin
        dict_row_q <= dict_row_q + 6'd1;
        dict_more_q <= ((dict_row_q + 6'd1) != dict_rows_q);
        dict_arrive_last_q <= ((dict_row_q + 6'd1) == dict_rows_q);
        dict_arrive_single_q <= ((dict_row_q + 6'd1) == dict_rows_q) && dict_words_q[0];
      end

      if (cancel) begin
        dict_more_q <= 1'b0;
      end

      if (dict_append && dict_arrive_last_q) begin
        dict_appended_q <= 1'b1;
      end

      if (dict_switch) begin
        dict_part_q <= 1'b0;
      end
    end
  end

  // Line buffers
  // Line i goes to buffer i mod 3 through lane port i mod LANES. A buffer asks for its next line in the cycle in
  // which its last half enters the window. Each half is stored rotated by the line's granule offset within a beat,
  // which the claims sum in line order, so that it enters the window without a shifter: granule g of the line lies
  // in half g / 8 at granule (g + offset) mod 8.

  assign claim = reading_q && !claim_line_q[6] && (|(claim_buffer_q & buffer_free));
  assign claim_granules = 5'(sizes_beat[4 * claim_line_q[5:0] +: 4]) + 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading_q <= 1'b0;
      claim_line_q <= '0;
      claim_buffer_q <= '0;
      claim_port_q <= '0;
      claim_offset_q <= '0;
    end else if (page_start) begin
      reading_q <= 1'b1;
      claim_line_q <= '0;
      claim_buffer_q <= BUFFERS'(1);
      claim_port_q <= LANES'(1);
      claim_offset_q <= '0;
    end else if (cancel) begin
      reading_q <= 1'b0;
    end else if (claim) begin
      claim_line_q <= claim_line_q + 7'd1;
      claim_buffer_q <= {claim_buffer_q[BUFFERS-2:0], claim_buffer_q[BUFFERS-1]};
      claim_port_q <= {claim_port_q[LANES-2:0], claim_port_q[LANES-1]};
      claim_offset_q <= claim_offset_q + claim_granules[2:0];
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic [1:0] state_q;
    logic [5:0] line_q;
    logic [LANES-1:0] port_q;
    logic [4:0] granules_q;
    logic [2:0] offset_q;
    logic [2:0] words_q;
    logic granted;
    logic word_valid;
    logic [2:0] word_index;
    logic [63:0] word_data;
    logic [1:0][31:0] word_granules;
    logic [2:0] first;
    logic [7:0] placed;

    always_comb begin
      word_index = '0;
      word_data = '0;
      for (int k = 0; k < LANES; k++) begin
        if (port_q[k]) begin
          word_index = word_index | rd_word_index[k];
          word_data = word_data | rd_word_data[k];
        end
      end
    end

    assign granted = (state_q == BUFFER_REQUEST) && (|(port_q & rd_grant));
    assign word_valid = (state_q == BUFFER_FILL) && (|(port_q & rd_word_valid));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state_q <= BUFFER_IDLE;
        line_q <= '0;
        port_q <= '0;
        granules_q <= '0;
        offset_q <= '0;
        words_q <= '0;
      end else begin
        if (claim && claim_buffer_q[b]) begin
          state_q <= BUFFER_REQUEST;
          line_q <= claim_line_q[5:0];
          port_q <= claim_port_q;
          granules_q <= claim_granules;
          offset_q <= claim_offset_q;
        end else if (buffer_done[b] || (phase_skip_q && (state_q == BUFFER_FULL))) begin
          state_q <= BUFFER_IDLE;
        end else if (granted) begin
          state_q <= BUFFER_FILL;
          words_q <= '0;
        end else if (word_valid) begin
          words_q <= words_q + 3'd1;
          if (words_q == 3'd7) begin
            state_q <= BUFFER_FULL;
          end
        end
      end
    end

    // Word j holds granules 2j and 2j + 1. At an odd offset the low one lands on an odd granule, so the halves
    // swap and every even granule of the buffer always takes bits [31:0].
    assign word_granules[0] = offset_q[0] ? word_data[63:32] : word_data[31:0];
    assign word_granules[1] = offset_q[0] ? word_data[31:0] : word_data[63:32];
    assign first = {word_index[1:0], 1'b0} + offset_q;
    assign placed = (8'd1 << first) | (8'd1 << (first + 3'd1));

    for (genvar h = 0; h < 2; h++) begin : g_half
      for (genvar g = 0; g < 8; g++) begin : g_granule
        logic load;
        logic granule_clk;
        logic [31:0] granule_q;

        assign load = word_valid && (word_index[2] == 1'(h)) && placed[g];

        pce_clock_gate u_gate (
          .clk(clk),
          .enable(load),
          .test_enable(test_enable),
          .gated_clk(granule_clk)
        );

        // No reset: a line counts only once all 8 words have been written
        always_ff @(posedge granule_clk) begin
          granule_q <= word_granules[g % 2];
        end

        assign buffer_line[b][h][g] = granule_q;
      end
    end

    assign buffer_request[b] = (state_q == BUFFER_REQUEST);
    assign buffer_index[b] = line_q;
    assign buffer_port[b] = port_q;
    assign buffer_idle[b] = (state_q == BUFFER_IDLE);
    assign buffer_full[b] = (state_q == BUFFER_FULL);
    assign buffer_free[b] = buffer_idle[b] || buffer_done[b];
    assign buffer_granules[b] = granules_q;
    assign buffer_offset[b] = offset_q;
    assign buffer_done[b] = line_append && take_last_half && take_buffer_q[b];

    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (|(port_q & rd_word_valid)) |-> (state_q == BUFFER_FILL));
  end

  for (genvar k = 0; k < LANES; k++) begin : g_port
    logic [BUFFERS-1:0] asking;

    always_comb begin
      rd_row[k] = {page_slot_q, 6'd0};
      for (int b = 0; b < BUFFERS; b++) begin
        asking[b] = buffer_request[b] && buffer_port[b][k];
        if (asking[b]) begin
          rd_row[k][5:0] = rd_row[k][5:0] | buffer_index[b];
        end
      end
    end

    assign rd_req[k] = |asking;

    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $onehot0(asking));
  end

  // Lines in order into the window, one half a cycle

  always_comb begin
    take_granules = '0;
    take_offset = '0;
    line_half = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (take_buffer_q[b]) begin
        take_granules = take_granules | buffer_granules[b];
        take_offset = take_offset | buffer_offset[b];
        line_half = line_half | buffer_line[b][take_half_q];
      end
    end
  end

  assign take_last_half = take_half_q || (take_granules <= 5'd8);
  assign take_count = take_half_q ? 4'(take_granules - 5'd8) : (take_last_half ? take_granules[3:0] : 4'd8);
  assign line_append = taking_q && !dict_part_q && (|(take_buffer_q & buffer_full)) && room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taking_q <= 1'b0;
      take_line_q <= '0;
      take_buffer_q <= '0;
      take_half_q <= 1'b0;
    end else if (page_start) begin
      taking_q <= 1'b1;
      take_line_q <= '0;
      take_buffer_q <= BUFFERS'(1);
      take_half_q <= 1'b0;
    end else if (cancel) begin
      taking_q <= 1'b0;
    end else if (line_append) begin
      take_half_q <= !take_last_half;
      if (take_last_half) begin
        taking_q <= (take_line_q != 6'd63);
        take_line_q <= take_line_q + 6'd1;
        take_buffer_q <= {take_buffer_q[BUFFERS-2:0], take_buffer_q[BUFFERS-1]};
      end
    end
  end

  // Granule window
  // Granules at and above the fill are free and may hold anything, since every append overwrites them from its
  // first granule on and a partly filled beat is sent with its free granules as 0. An append of up to 8 granules
  // needs a fill below 8 after this cycle's beat, so the fill never exceeds 15. A line half then covers the low
  // granules from the fill up and the high granules below it, and a dictionary row takes the pair at the fill.

  assign window_ready = (fill_q >= 5'd8) || ((fill_q != 5'd0) && (lines_done_q || (dict_part_q && dict_appended_q)));
  assign window_last = lines_done_q && (fill_q <= 5'd8);
  assign emit = phase_body_q && window_ready && tx_space;
  assign room = (fill_q < 5'd8) || emit;
  assign append = dict_append || line_append;
  assign append_count = dict_append ? (dict_arrive_single_q ? 4'd1 : 4'd2) : take_count;
  assign fill_after = emit ? ((fill_q >= 5'd8) ? (fill_q - 5'd8) : 5'd0) : fill_q;
  assign above_fill = 8'hFF << fill_q[2:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_q <= '0;
      lines_done_q <= 1'b0;
    end else if (page_start || phase_skip_q) begin
      fill_q <= '0;
      lines_done_q <= 1'b0;
    end else begin
      fill_q <= fill_after + (append ? 5'(append_count) : 5'd0);
      if (line_append && take_last_half && (take_line_q == 6'd63)) begin
        lines_done_q <= 1'b1;
      end
    end
  end

  // No reset: the window counts only through fill_q
  for (genvar g = 0; g < 8; g++) begin : g_window
    logic take_line;
    logic take_dict;
    logic low_clk;
    logic [31:0] granule_q;

    assign take_line = line_append && above_fill[g];
    assign take_dict = dict_append && (fill_q[2:1] == 2'(g / 2));
    assign granule_sent[g] = phase_body_q && ((fill_q >= 5'd8) || !above_fill[g]);

    pce_clock_gate u_low_gate (
      .clk(clk),
      .enable(take_line || take_dict || emit),
      .test_enable(test_enable),
      .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (take_line) begin
        granule_q <= line_half[g];
      end else if (take_dict) begin
        granule_q <= dict_rd_data[32 * (g % 2) +: 32];
      end else begin
        granule_q <= window_high_q[g];
      end
    end

    assign window_low_q[g] = granule_q;
  end

  pce_clock_gate u_high_gate (
    .clk(clk),
    .enable(line_append),
    .test_enable(test_enable),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk) begin
    window_high_q <= line_half;
  end

  // Beat to the media output stage

  assign beat_valid = header_valid || phase_sizes_q || (phase_body_q && window_ready);
  assign beat_last = phase_body_q && window_ready && window_last;

  for (genvar g = 0; g < 8; g++) begin : g_beat
    assign beat_data[32 * g +: 32] = ({32{phase_header_q}} & header_beat[32 * g +: 32])
                                   | ({32{phase_sizes_q}} & sizes_beat[32 * g +: 32])
                                   | ({32{granule_sent[g]}} & window_low_q[g]);
  end

  // Checks

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) start |-> idle);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) tx_last_taken |-> pending_last_q);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) dict_rd_ack |-> dict_rd_req);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (start && !skip) |-> (dict_count[slot] <= 7'd64));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) fill_q <= 5'd15);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) dict_append |-> (fill_q < 5'd8));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(dict_append && line_append));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(dict_append && emit));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) line_append |-> (take_offset == fill_q[2:0]));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) last_send |-> !pending_last_q);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   $onehot0({phase_header_q, phase_sizes_q, phase_body_q, phase_skip_q}));

  for (genvar k = 0; k < LANES; k++) begin : g_size_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                     line_size[k].valid |-> ((32'(line_size[k].index) % LANES) == k));
  end

endmodule
