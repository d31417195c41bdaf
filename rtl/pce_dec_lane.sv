// Decode lane. It takes a line from the receive unit and expands one word a cycle, word 15 first, by shifting the
// payload down by each word's field width, and looks dictionary words up in its own copy of the old dictionary. The
// expanded line goes to a write buffer, which the lane port sends in one 8-cycle burst while the next line expands.
// A line of code 15 is raw and goes to the write buffer as it came.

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
  // Bits 31:0 of the body hold the tags, word 15's at the top, and bits 511:32 the payload, word 15's field lowest.
  logic cur_valid_q;
  logic cur_raw_q;
  logic cur_slot_q;
  logic [5:0] cur_index_q;
  logic [3:0] cur_code_q;
  logic [3:0] word_q;
  logic [511:0] body_q;
  logic [9:0] width_sum_q;
  logic line_ready_q;

  // Second stage, one word behind
  logic s2_valid_q;
  logic s2_first_q;
  logic s2_last_q;
  logic s2_dict_q;
  logic s2_half_q;
  logic s2_bad_q;
  logic [31:0] s2_value_q;
  logic bad_seen_q;

  // Expansion buffer and its line
  logic [511:0] expand_q;
  logic expand_full_q;
  logic expand_slot_q;
  logic [5:0] expand_index_q;
  logic [3:0] expand_code_q;

  // Write buffer
  logic [511:0] write_q;
  logic write_full_q;
  logic [6:0] write_row_q;
  logic write_req_q;

  // Field of the current word
  logic [1:0] tag;
  logic [31:0] field;
  logic [5:0] width;

  assign tag = body_q[31:30];
  assign field = body_q[63:32];

  always_comb begin
    case (tag)
      TAG_ZERO: width = 6'd0;
      TAG_NARROW: width = 6'd8;
      TAG_DICT: width = 6'd6;
      default: width = 6'd32;
    endcase
  end

  // Flow control
  logic take;
  logic issue;
  logic issue_first;
  logic issue_last;
  logic line_complete;
  logic write_free;
  logic move;
  logic pass_raw;
  logic write_load;
  logic expand_full_d;

  assign take = line_valid & line_ready_q;
  assign line_complete = expand_full_q | (s2_valid_q & s2_last_q);
  assign write_free = !write_full_q | wr_done;
  assign move = line_complete & write_free;
  assign expand_full_d = line_complete & !move;
  assign pass_raw = cur_valid_q & cur_raw_q & !s2_valid_q & !expand_full_q & write_free;
  assign write_load = move | pass_raw;

  // A line starts only when the expansion buffer is free for its first word. Words after the first never wait.
  assign issue = cur_valid_q & !cur_raw_q & !((word_q == 4'd15) & expand_full_d);
  assign issue_first = issue & (word_q == 4'd15);
  assign issue_last = issue & (word_q == 4'd0);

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
      // Ready one cycle ahead: a line in its last word issues it for sure, so the next line can load behind it. A raw
      // line keeps word 15.
      line_ready_q <= !cur_valid_d | (word_d == 4'd0);
    end
  end

  assign line_ready = line_ready_q;

  // Payload shifter
  logic [511:0] body_d;
  logic body_load;
  logic body_clk;

  always_comb begin
    body_d[31:0] = {body_q[29:0], 2'b00};
    case (tag)
      TAG_ZERO: body_d[511:32] = body_q[511:32];
      TAG_NARROW: body_d[511:32] = {8'd0, body_q[511:40]};
      TAG_DICT: body_d[511:32] = {6'd0, body_q[511:38]};
      default: body_d[511:32] = {32'd0, body_q[511:64]};
    endcase
  end

  assign body_load = take | issue | !reset_n;

  pce_clock_gate u_body_gate (
    .clk(clk),
    .enable(body_load),
    .test_enable(test_enable),
    .gated_clk(body_clk)
  );

  always_ff @(posedge body_clk) begin
    if (!reset_n) begin
      body_q <= '0;
    end else if (take) begin
      body_q <= line.data;
    end else begin
      body_q <= body_d;
    end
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
      s2_value_q <= 32'd0;
    end else begin
      s2_valid_q <= issue;
      if (issue) begin
        s2_first_q <= word_q == 4'd15;
        s2_last_q <= word_q == 4'd0;
        s2_dict_q <= tag == TAG_DICT;
        s2_half_q <= field[0];
        s2_bad_q <= (tag == TAG_DICT) & ({1'b0, field[5:0]} >= dict_count[cur_slot_q]);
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

  // Expansion buffer
  logic expand_load;
  logic expand_clk;

  assign expand_load = s2_valid_q | !reset_n;

  pce_clock_gate u_expand_gate (
    .clk(clk),
    .enable(expand_load),
    .test_enable(test_enable),
    .gated_clk(expand_clk)
  );

  always_ff @(posedge expand_clk) begin
    if (!reset_n) begin
      expand_q <= '0;
    end else begin
      expand_q <= {expand_q[479:0], word};
    end
  end

  logic malformed_q;
  logic malformed_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expand_full_q <= 1'b0;
      expand_slot_q <= 1'b0;
      expand_index_q <= 6'd0;
      expand_code_q <= 4'd0;
      bad_seen_q <= 1'b0;
      malformed_q <= 1'b0;
      malformed_slot_q <= 1'b0;
    end else begin
      expand_full_q <= expand_full_d;
      if (issue_first) begin
        expand_slot_q <= cur_slot_q;
        expand_index_q <= cur_index_q;
        expand_code_q <= cur_code_q;
      end
      if (s2_valid_q) begin
        bad_seen_q <= (bad_seen_q & !s2_first_q) | s2_bad_q;
      end
      malformed_q <= s2_valid_q & s2_last_q & line_bad;
      malformed_slot_q <= expand_slot_q;
    end
  end

  assign malformed = malformed_q;
  assign malformed_slot = malformed_slot_q;

  // Write buffer, held from the request to the end of the burst
  logic [511:0] write_d;
  logic write_gate_enable;
  logic write_clk;

  always_comb begin
    if (pass_raw) begin
      write_d = body_q;
    end else if (expand_full_q) begin
      write_d = expand_q;
    end else begin
      write_d = {expand_q[479:0], word};
    end
  end

  assign write_gate_enable = write_load | !reset_n;

  pce_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_gate_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!reset_n) begin
      write_q <= '0;
    end else begin
      write_q <= write_d;
    end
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
      write_full_q <= write_load | (write_full_q & !wr_done);
      write_req_q <= write_load | (write_req_q & !wr_grant);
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
  assign wr_line = write_q;
  assign line_done = line_done_q;
  assign line_done_slot = line_done_slot_q;

  // Checks
  a_lane_line: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    take |-> (int'(line.index) % LANES) == LANE);
  a_no_stall: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (cur_valid_q & !cur_raw_q & (word_q != 4'd15)) |-> issue);
  a_expand_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (s2_valid_q & s2_first_q) |-> !expand_full_q);
  a_write_done: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    wr_done |-> write_full_q & !write_req_q);

endmodule
