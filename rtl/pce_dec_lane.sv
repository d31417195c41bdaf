// Decode lane. It takes a line from the receive unit and expands one word a cycle, word 15 first, by shifting the
// payload down by each word's field width, and looks dictionary words up in its own copy of the old dictionary.
// Decoded words go into the same line register at their own places above the payload, which always fits below them.
// A finished line moves to a write buffer, which the lane port sends in one 8-cycle burst while the next line
// expands, and a raw line (code 15) goes there as it came.

module pce_dec_lane
  import pce_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,

  input  logic line_valid,
  output logic line_ready,
  input  rx_line_t line,

  input  dict_write_t dict_write,
  input  logic [1:0][6:0] dict_count,

  output logic wr_req,
  output logic [6:0] wr_row,
  output logic [511:0] wr_line,
  input  logic wr_grant,
  input  logic wr_done,

  output logic line_done,
  output logic line_done_slot,
  output logic malformed,
  output logic malformed_slot
);

  // Line in expansion
  // The receive unit sends an encoded line with its tags' granule at the top, so the payload starts at bit 0 of the
  // line register. The tags are copied apart, word 15's at the top, and slot 15 holds them only until word 15 is
  // decoded, since a payload has at most 15 granules.
  logic cur_valid_q;
  logic cur_raw_q;
  logic cur_slot_q;
  logic [5:0] cur_index_q;
  logic [3:0] cur_code_q;
  logic [3:0] word_q;
  logic [31:0] tags_q;
  logic [15:0][31:0] body_q;
  logic [9:0] width_sum_q;
  logic line_ready_q;

  // Second stage, one word behind
  logic s2_valid_q;
  logic s2_first_q;
  logic s2_last_q;
  logic s2_dict_q;
  logic s2_half_q;
  logic s2_bad_q;
  logic [3:0] s2_word_q;
  logic [31:0] s2_value_q;
  logic bad_seen_q;
  logic malformed_q;
  logic malformed_slot_q;

  // Line whose last words are in flight
  logic expand_slot_q;
  logic [5:0] expand_index_q;
  logic [3:0] expand_code_q;

  // Write buffer
  logic [15:0][31:0] write_n_q;
  logic write_full_q;
  logic [6:0] write_row_q;
  logic write_req_q;

  // Field of the current word
  logic [1:0] tag;
  logic [31:0] field;
  logic [5:0] width;

  assign tag = tags_q[31:30];
  assign field = body_q[0];

  always_comb begin
    case (tag)
      TAG_ZERO: width = 6'd0;
      TAG_NARROW: width = 6'd8;
      TAG_DICT: width = 6'd6;
      default: width = 6'd32;
    endcase
  end

  // Flow control
  // Word 0 issues only when the write buffer is free, since the line moves into it at that edge. Its decoded value
  // follows a cycle later into the buffer's lowest slot, and word 1's, if still in the second stage, goes along
  // with the move.
  logic take;
  logic write_free;
  logic issue;
  logic issue_first;
  logic issue_last;
  logic move;
  logic patch;
  logic pass_raw;
  logic write_load;
  logic write_full_d;

  assign take = line_valid & line_ready_q;
  assign write_free = !write_full_q | wr_done;
  assign issue = cur_valid_q & !cur_raw_q & ((word_q != 4'd0) | write_free);
  assign issue_first = issue & (word_q == 4'd15);
  assign issue_last = issue & (word_q == 4'd0);
  assign move = issue_last;
  assign patch = s2_valid_q & s2_last_q;
  assign pass_raw = cur_valid_q & cur_raw_q & write_free;
  assign write_load = move | pass_raw;
  assign write_full_d = write_load | (write_full_q & !wr_done);

  // Line register
  logic cur_valid_d;
  logic [3:0] word_d;

  assign cur_valid_d = take | (cur_valid_q & !issue_last & !pass_raw);

  always_comb begin
    if (take) begin
      word_d = 4'd15;
    end else if (issue) begin
      word_d = word_q - 4'd1;
    end else begin
      word_d = word_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cur_valid_q <= 1'b0;
      cur_raw_q <= 1'b0;
      cur_slot_q <= 1'b0;
      cur_index_q <= 6'd0;
      cur_code_q <= 4'd0;
      word_q <= 4'd0;
      width_sum_q <= 10'd0;
      line_ready_q <= 1'b0;
    end else begin
      cur_valid_q <= cur_valid_d;
      word_q <= word_d;
      if (take) begin
        cur_raw_q <= line.code == CODE_RAW;
        cur_slot_q <= line.slot;
        cur_index_q <= line.index;
        cur_code_q <= line.code;
      end
      if (issue_first) begin
        width_sum_q <= {4'd0, width};
      end else if (issue) begin
        width_sum_q <= width_sum_q + {4'd0, width};
      end
      // Ready one cycle ahead: a line that reaches word 0 while the write buffer stays free issues it for sure, so
      // the next line can load behind it. A raw line keeps word 15.
      line_ready_q <= !cur_valid_d | ((word_d == 4'd0) & !write_full_d);
    end
  end

  assign line_ready = line_ready_q;

  // Tags
  logic tags_clk;

  pce_clock_gate u_tags_gate (
    .clk(clk),
    .enable(take | issue),
    .test_enable(test_enable),
    .gated_clk(tags_clk)
  );

  // No reset: the tags count only through cur_valid_q
  always_ff @(posedge tags_clk) begin
    tags_q <= take ? line.data[511:480] : {tags_q[29:0], 2'b00};
  end

  // Dictionary copy
  logic dict_read;
  logic [5:0] dict_row;
  logic [63:0] dict_data;

  assign dict_read = issue & (tag == TAG_DICT);
  assign dict_row = {cur_slot_q, field[5:1]};

  pce_sram_1r1w #(
    .ROWS(64),
    .WIDTH(64)
  ) u_old_dict (
    .clk(clk),
    .rd_en(dict_read),
    .rd_row(dict_row),
    .rd_data(dict_data),
    .wr_en(dict_write.valid),
    .wr_row(dict_write.row),
    .wr_data(dict_write.data),
    .wr_mask(dict_write.mask)
  );

  // First stage to second
  logic [31:0] value;

  always_comb begin
    case (tag)
      TAG_NARROW: value = {24'd0, field[7:0]};
      TAG_RAW: value = field;
      default: value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid_q <= 1'b0;
      s2_first_q <= 1'b0;
      s2_last_q <= 1'b0;
      s2_dict_q <= 1'b0;
      s2_half_q <= 1'b0;
      s2_bad_q <= 1'b0;
      s2_word_q <= 4'd0;
      s2_value_q <= 32'd0;
    end else begin
      s2_valid_q <= issue;
      if (issue) begin
        s2_first_q <= word_q == 4'd15;
        s2_last_q <= word_q == 4'd0;
        s2_dict_q <= tag == TAG_DICT;
        s2_half_q <= field[0];
        s2_bad_q <= (tag == TAG_DICT) & ({1'b0, field[5:0]} >= dict_count[cur_slot_q]);
        s2_word_q <= word_q;
        s2_value_q <= value;
      end
    end
  end

  // Decoded word
  // A dictionary index at or past the count gives the word 0.
  logic [31:0] dict_word;
  logic [31:0] word;
  logic length_bad;
  logic line_bad;

  assign dict_word = s2_half_q ? dict_data[63:32] : dict_data[31:0];
  assign word = s2_dict_q ? (s2_bad_q ? 32'd0 : dict_word) : s2_value_q;

  // The tags' payload must fill exactly the line's code + 1 granules, the first of them being the tags.
  assign length_bad = 5'((width_sum_q + 10'd31) >> 5) != {1'b0, expand_code_q};
  assign line_bad = (bad_seen_q & !s2_first_q) | s2_bad_q | length_bad;

  // Payload shifter and decoded words
  // Issuing word j shifts slots 0 to j - 1 down by its field width, and word j goes to slot j a cycle later. The
  // payload of words 0 to j - 1 is at most 32 j bits, so it never reaches a decoded word. A zero word moves nothing.
  logic [15:0] below_word;

  assign below_word = ~(16'hFFFF << word_q);

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic shift_slot;
    logic word_slot;
    logic slot_clk;
    logic [31:0] shifted;
    logic [31:0] slot_q;

    if (s < 15) begin : g_shift
      logic [57:0] upper;

      assign upper = {body_q[s + 1], body_q[s][31:6]};
      assign shifted = (tag == TAG_NARROW) ? upper[33:2] : ((tag == TAG_DICT) ? upper[31:0] : upper[57:26]);
    end else begin : g_top
      assign shifted = 32'd0;
    end

    assign shift_slot = issue & (tag != TAG_ZERO) & below_word[s];
    assign word_slot = s2_valid_q & !s2_last_q & (s2_word_q == 4'(s));

    pce_clock_gate u_gate (
      .clk(clk),
      .enable(take | shift_slot | word_slot),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    // No reset: the register counts only through cur_valid_q
    always_ff @(posedge slot_clk) begin
      if (take) begin
        slot_q <= line.data[32 * s +: 32];
      end else if (word_slot) begin
        slot_q <= word;
      end else begin
        slot_q <= shifted;
      end
    end

    assign body_q[s] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expand_slot_q <= 1'b0;
      expand_index_q <= 6'd0;
      expand_code_q <= 4'd0;
      bad_seen_q <= 1'b0;
      malformed_q <= 1'b0;
      malformed_slot_q <= 1'b0;
    end else begin
      if (issue_first) begin
        expand_slot_q <= cur_slot_q;
        expand_index_q <= cur_index_q;
        expand_code_q <= cur_code_q;
      end
      if (s2_valid_q) begin
        bad_seen_q <= (bad_seen_q & !s2_first_q) | s2_bad_q;
      end
      malformed_q <= patch & line_bad;
      malformed_slot_q <= expand_slot_q;
    end
  end

  assign malformed = malformed_q;
  assign malformed_slot = malformed_slot_q;

  // Write buffer, held from the request to the end of the burst
  // The buffer is stored inverted, because the kit's flops have only an inverted output, which then drives wr_line
  // with no inverter.
  for (genvar s = 0; s < 16; s++) begin : g_write
    logic load;
    logic slot_clk;
    logic [31:0] slot_line;
    logic [31:0] slot_n_q;

    if (s == 0) begin : g_low
      assign load = pass_raw | patch;
      assign slot_line = pass_raw ? body_q[0] : word;
    end else if (s == 1) begin : g_word_one
      assign load = write_load;
      assign slot_line = (move & s2_valid_q) ? word : body_q[1];
    end else begin : g_high
      assign load = write_load;
      assign slot_line = body_q[s];
    end

    pce_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    // No reset: the buffer counts only through write_full_q
    always_ff @(posedge slot_clk) begin
      slot_n_q <= ~slot_line;
    end

    assign write_n_q[s] = slot_n_q;
  end

  logic line_done_q;
  logic line_done_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_full_q <= 1'b0;
      write_row_q <= 7'd0;
      write_req_q <= 1'b0;
      line_done_q <= 1'b0;
      line_done_slot_q <= 1'b0;
    end else begin
      write_full_q <= write_full_d;
      write_req_q <= pass_raw | patch | (write_req_q & !wr_grant);
      if (pass_raw) begin
        write_row_q <= {cur_slot_q, cur_index_q};
      end else if (move) begin
        write_row_q <= {expand_slot_q, expand_index_q};
      end
      line_done_q <= wr_done;
      line_done_slot_q <= write_row_q[6];
    end
  end

  assign wr_req = write_req_q;
  assign wr_row = write_row_q;
  assign wr_line = ~write_n_q;
  assign line_done = line_done_q;
  assign line_done_slot = line_done_slot_q;

  // Checks
  a_lane_line: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    take |-> (int'(line.index) % LANES) == LANE);
  a_no_stall: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (cur_valid_q & !cur_raw_q & (word_q != 4'd0)) |-> issue);
  a_take_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    take |-> !cur_valid_q | issue_last);
  a_patch_full: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    patch |-> write_full_q & !write_req_q);
  a_write_done: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    wr_done |-> write_full_q & !write_req_q);

endmodule
