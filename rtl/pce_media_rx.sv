// Receive unit. It takes one compressed page at a time from the media input port, checks the header and the page
// length, writes the dictionary into every old-dictionary copy and hands the 64 lines in order to the decode lanes.
// Beats pass the input register and a two-beat skid buffer, and lines are cut from a window of four beats by a
// rotator on the registered granule pointer.

module pce_media_rx
  import pce_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic early_n,
  input  logic test_enable,

  input  logic [255:0] media_in_data,
  input  logic media_in_valid,
  input  logic media_in_last,
  output logic media_in_ready,

  input  logic start,
  input  logic start_slot,
  output logic busy,
  output logic done,
  output logic done_malformed,
  output logic done_slot,

  output logic [LANES-1:0] line_valid,
  input  logic [LANES-1:0] line_ready,
  output rx_line_t line,

  output dict_write_t dict_write,
  output logic [1:0][6:0] dict_count
);

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_SIZES,
    PARSE_DICT,
    PARSE_LINES,
    PARSE_DRAIN
  } parse_state_t;

  // Input register
  // These flops have no reset, so that every pin drives one flop and nothing else. Their contents count only when
  // took_q, which is reset, says that the port was ready at the edge that loaded them.
  logic [255:0] in_data_q;
  logic in_valid_q;
  logic in_last_q;

  always_ff @(posedge clk) begin
    in_data_q <= media_in_data;
    in_valid_q <= media_in_valid;
    in_last_q <= media_in_last;
  end

  // Port handshake
  logic ready_q;
  logic took_q;
  logic receiving_q;
  logic port_slot_q;
  logic beat_in;
  logic receiving_d;
  logic [1:0] skid_count_q;
  logic [1:0] skid_count_d;
  logic pop;

  assign media_in_ready = ready_q & early_n;
  assign beat_in = in_valid_q & took_q;
  assign receiving_d = start | (receiving_q & !(beat_in & in_last_q));
  assign busy = receiving_q;

  // Ready is high in every second cycle at most. The last bit of a beat is seen only in the cycle after the beat was
  // taken, and the beat that follows a last one belongs to a page whose descriptor is not yet accepted.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      took_q <= 1'b0;
      receiving_q <= 1'b0;
      port_slot_q <= 1'b0;
    end else begin
      ready_q <= receiving_d & !ready_q & (skid_count_d <= 2'd1);
      took_q <= media_in_ready;
      receiving_q <= receiving_d;
      if (start) begin
        port_slot_q <= start_slot;
      end
    end
  end

  // Skid buffer
  logic skid_write_q;
  logic skid_read_q;
  logic [1:0] skid_last_q;
  logic [1:0] skid_slot_q;
  logic [1:0][255:0] skid_data;
  logic head_valid;
  logic [255:0] head_data;
  logic head_last;
  logic head_slot;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic load;
    logic gated_clk;
    logic [255:0] data_q;

    assign load = (beat_in & (skid_write_q == 1'(e))) | !reset_n;

    pce_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        data_q <= '0;
      end else begin
        data_q <= in_data_q;
      end
    end

    assign skid_data[e] = data_q;
  end

  assign skid_count_d = skid_count_q + {1'b0, beat_in} - {1'b0, pop};
  assign head_valid = skid_count_q != 2'd0;
  assign head_data = skid_data[skid_read_q];
  assign head_last = skid_last_q[skid_read_q];
  assign head_slot = skid_slot_q[skid_read_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      skid_count_q <= 2'd0;
      skid_last_q <= 2'b00;
      skid_slot_q <= 2'b00;
    end else begin
      skid_count_q <= skid_count_d;
      if (beat_in) begin
        skid_write_q <= !skid_write_q;
        skid_last_q[skid_write_q] <= in_last_q;
        skid_slot_q[skid_write_q] <= port_slot_q;
      end
      if (pop) begin
        skid_read_q <= !skid_read_q;
      end
    end
  end

  // Page state
  parse_state_t state_q;
  parse_state_t state_d;
  logic page_slot_q;
  logic page_ended_q;
  logic page_bad_q;
  logic [6:0] dict_words_q;
  logic [4:0] dict_row_q;
  logic [1:0][6:0] dict_count_q;

  // Line emitter state
  logic lines_q;
  logic zero_q;
  logic [5:0] line_index_q;
  logic [LANE_BITS-1:0] lane_q;
  logic [255:0] code_q;
  logic [4:0] need_q;
  logic have_line_q;
  logic [4:0] pointer_q;
  logic [4:0] avail_q;
  logic [1:0] window_write_q;

  // Output line
  rx_line_t line_q;
  logic [LANES-1:0] line_valid_q;
  logic out_last_q;
  logic out_bad_q;

  // Header fields
  logic [6:0] header_count;
  logic header_ok;

  assign header_count = head_data[26:20];
  assign header_ok = (head_data[15:0] == MAGIC) & (header_count <= 7'd64);

  // Dictionary rows, two words in each
  logic [4:0] dict_last_row;
  logic dict_row_end;
  logic dict_beat_end;

  assign dict_last_row = 5'((dict_words_q - 7'd1) >> 1);
  assign dict_row_end = dict_row_q == dict_last_row;
  assign dict_beat_end = (dict_row_q[1:0] == 2'd3) | dict_row_end;

  // Line emitter
  // The granule count of the current line and whether the window holds it are registered, because the second one
  // selects all 512 data bits of the output line.
  logic [3:0] code;
  logic [4:0] need_d;
  logic [4:0] avail_d;
  logic transfer;
  logic out_free;
  logic emit;
  logic emit_zero;
  logic early;
  logic last_line;
  logic window_load;

  function automatic logic [4:0] line_need(input logic [3:0] line_code);
    line_need = (line_code == CODE_RAW) ? 5'd16 : {1'b0, line_code} + 5'd1;
  endfunction

  assign code = code_q[3:0];
  assign transfer = |(line_valid_q & line_ready);
  assign out_free = !(|line_valid_q) | transfer;
  assign emit = lines_q & out_free & (zero_q | have_line_q | page_ended_q);
  assign emit_zero = zero_q | !have_line_q;
  assign early = !zero_q & !have_line_q;
  assign last_line = line_index_q == 6'd63;
  assign window_load = (state_q == PARSE_LINES) & lines_q & !zero_q & !have_line_q & !page_ended_q & head_valid;

  // Parser
  logic header_take;
  logic sizes_load;
  logic dict_load;
  logic start_lines;
  logic start_zero;

  always_comb begin
    state_d = state_q;
    pop = 1'b0;
    header_take = 1'b0;
    sizes_load = 1'b0;
    dict_load = 1'b0;
    start_lines = 1'b0;
    start_zero = 1'b0;
    case (state_q)
      PARSE_HEADER: begin
        if (head_valid) begin
          pop = 1'b1;
          header_take = 1'b1;
          if (!header_ok | head_last) begin
            start_lines = 1'b1;
            start_zero = 1'b1;
            state_d = PARSE_DRAIN;
          end else begin
            state_d = PARSE_SIZES;
          end
        end
      end
      PARSE_SIZES: begin
        if (head_valid) begin
          pop = 1'b1;
          sizes_load = 1'b1;
          if (head_last) begin
            start_lines = 1'b1;
            start_zero = 1'b1;
            state_d = PARSE_DRAIN;
          end else if (dict_words_q == 7'd0) begin
            start_lines = 1'b1;
            state_d = PARSE_LINES;
          end else begin
            state_d = PARSE_DICT;
          end
        end
      end
      PARSE_DICT: begin
        if (head_valid) begin
          dict_load = 1'b1;
          if (dict_beat_end) begin
            pop = 1'b1;
            if (head_last) begin
              start_lines = 1'b1;
              start_zero = 1'b1;
              state_d = PARSE_DRAIN;
            end else if (dict_row_end) begin
              start_lines = 1'b1;
              state_d = PARSE_LINES;
            end
          end
        end
      end
      PARSE_LINES: begin
        pop = window_load;
        if (emit & last_line) begin
          state_d = page_ended_q ? PARSE_HEADER : PARSE_DRAIN;
        end
      end
      default: begin
        pop = head_valid & !page_ended_q;
        if (page_ended_q & !lines_q) begin
          state_d = PARSE_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= PARSE_HEADER;
      page_slot_q <= 1'b0;
      page_ended_q <= 1'b0;
      page_bad_q <= 1'b0;
      dict_words_q <= 7'd0;
      dict_row_q <= 5'd0;
      dict_count_q <= '0;
    end else begin
      state_q <= state_d;

      if (header_take) begin
        page_slot_q <= head_slot;
        page_ended_q <= head_last;
        page_bad_q <= !header_ok | head_last;
        dict_words_q <= header_count;
        dict_row_q <= 5'd0;
        dict_count_q[head_slot] <= header_count;
      end else begin
        if (pop & head_last) begin
          page_ended_q <= 1'b1;
        end
        if (start_zero | (emit & early) | (emit & last_line & !page_ended_q)) begin
          page_bad_q <= 1'b1;
        end
        if (dict_load) begin
          dict_row_q <= dict_row_q + 5'd1;
        end
      end
    end
  end

  // Code table, shifted by one line at every emitted line
  logic code_load;
  logic code_clk;

  assign code_load = sizes_load | emit | !reset_n;

  pce_clock_gate u_code_gate (
    .clk(clk),
    .enable(code_load),
    .test_enable(test_enable),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    if (!reset_n) begin
      code_q <= '0;
    end else if (sizes_load) begin
      code_q <= head_data;
    end else begin
      code_q <= {4'd0, code_q[255:4]};
    end
  end

  // Window of four beats
  logic [31:0][31:0] granule;

  for (genvar b = 0; b < 4; b++) begin : g_window
    logic load;
    logic gated_clk;
    logic [255:0] data_q;

    assign load = (window_load & (window_write_q == 2'(b))) | !reset_n;

    pce_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        data_q <= '0;
      end else begin
        data_q <= head_data;
      end
    end

    assign granule[8 * b +: 8] = data_q;
  end

  // Window pointers
  always_comb begin
    if (start_lines) begin
      avail_d = 5'd0;
    end else if (window_load) begin
      avail_d = avail_q + 5'd8;
    end else if (emit & !emit_zero) begin
      avail_d = avail_q - need_q;
    end else begin
      avail_d = avail_q;
    end
    if (sizes_load) begin
      need_d = line_need(head_data[3:0]);
    end else if (emit) begin
      need_d = line_need(code_q[7:4]);
    end else begin
      need_d = need_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      need_q <= 5'd1;
      have_line_q <= 1'b0;
      avail_q <= 5'd0;
    end else begin
      need_q <= need_d;
      have_line_q <= avail_d >= need_d;
      avail_q <= avail_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lines_q <= 1'b0;
      zero_q <= 1'b0;
      line_index_q <= 6'd0;
      lane_q <= '0;
      pointer_q <= 5'd0;
      window_write_q <= 2'd0;
    end else if (start_lines) begin
      lines_q <= 1'b1;
      zero_q <= start_zero;
      line_index_q <= 6'd0;
      lane_q <= '0;
      pointer_q <= 5'd0;
      window_write_q <= 2'd0;
    end else begin
      if (window_load) begin
        window_write_q <= window_write_q + 2'd1;
      end
      if (emit) begin
        line_index_q <= line_index_q + 6'd1;
        lane_q <= (lane_q == LANE_BITS'(LANES - 1)) ? '0 : lane_q + 1'b1;
        if (last_line) begin
          lines_q <= 1'b0;
        end
        if (early) begin
          zero_q <= 1'b1;
        end
        if (!emit_zero) begin
          pointer_q <= pointer_q + need_q;
        end
      end
    end
  end

  // Granule rotator
  // The line starts at granule pointer_q of the circular window. The stages shift by 16, 8, 4, 2 and 1 granules and
  // keep only the granules that later stages can still reach.
  logic [30:0][31:0] rotate_16;
  logic [22:0][31:0] rotate_8;
  logic [18:0][31:0] rotate_4;
  logic [16:0][31:0] rotate_2;
  logic [15:0][31:0] rotate_1;
  logic [511:0] emit_data;

  always_comb begin
    for (int g = 0; g < 31; g++) begin
      rotate_16[g] = pointer_q[4] ? granule[(g + 16) % 32] : granule[g];
    end
    for (int g = 0; g < 23; g++) begin
      rotate_8[g] = pointer_q[3] ? rotate_16[g + 8] : rotate_16[g];
    end
    for (int g = 0; g < 19; g++) begin
      rotate_4[g] = pointer_q[2] ? rotate_8[g + 4] : rotate_8[g];
    end
    for (int g = 0; g < 17; g++) begin
      rotate_2[g] = pointer_q[1] ? rotate_4[g + 2] : rotate_4[g];
    end
    for (int g = 0; g < 16; g++) begin
      rotate_1[g] = pointer_q[0] ? rotate_2[g + 1] : rotate_2[g];
    end
  end

  // Granules past the line's length are passed on. A lane reads no bit above its tags' payload, so they matter only
  // in a malformed line, whose words are never sent.
  assign emit_data = emit_zero ? 512'd0 : rotate_1;

  // Output line register
  logic line_load;
  logic line_clk;

  assign line_load = emit | !reset_n;

  pce_clock_gate u_line_gate (
    .clk(clk),
    .enable(line_load),
    .test_enable(test_enable),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!reset_n) begin
      line_q <= '0;
    end else begin
      line_q.slot <= page_slot_q;
      line_q.index <= line_index_q;
      line_q.code <= emit_zero ? 4'd0 : code;
      line_q.data <= emit_data;
    end
  end

  assign line = line_q;
  assign line_valid = line_valid_q;

  // Hand-out and page done
  logic done_q;
  logic done_malformed_q;
  logic done_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid_q <= '0;
      out_last_q <= 1'b0;
      out_bad_q <= 1'b0;
      done_q <= 1'b0;
      done_malformed_q <= 1'b0;
      done_slot_q <= 1'b0;
    end else begin
      if (emit) begin
        line_valid_q <= LANES'(1) << lane_q;
        out_last_q <= last_line;
        out_bad_q <= page_bad_q | early | (last_line & !page_ended_q);
      end else if (transfer) begin
        line_valid_q <= '0;
      end
      done_q <= transfer & out_last_q;
      if (transfer & out_last_q) begin
        done_malformed_q <= out_bad_q;
        done_slot_q <= line_q.slot;
      end
    end
  end

  assign done = done_q;
  assign done_malformed = done_malformed_q;
  assign done_slot = done_slot_q;

  // Dictionary write, whole rows
  logic dict_valid_q;
  logic [5:0] dict_write_row_q;
  logic [63:0] dict_data_q;
  logic dict_data_load;
  logic dict_clk;

  assign dict_data_load = dict_load | !reset_n;

  pce_clock_gate u_dict_gate (
    .clk(clk),
    .enable(dict_data_load),
    .test_enable(test_enable),
    .gated_clk(dict_clk)
  );

  always_ff @(posedge dict_clk) begin
    if (!reset_n) begin
      dict_data_q <= 64'd0;
    end else begin
      dict_data_q <= head_data[64 * dict_row_q[1:0] +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dict_valid_q <= 1'b0;
      dict_write_row_q <= 6'd0;
    end else begin
      dict_valid_q <= dict_load;
      dict_write_row_q <= {page_slot_q, dict_row_q};
    end
  end

  assign dict_write.valid = dict_valid_q;
  assign dict_write.row = dict_write_row_q;
  assign dict_write.data = dict_data_q;
  assign dict_write.mask = {64{1'b1}};
  assign dict_count = dict_count_q;

  // Checks
  a_start_idle: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    start |-> !receiving_q);
  a_skid_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    beat_in |-> (skid_count_q != 2'd2) | pop);
  a_window_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    window_load |-> avail_q <= 5'd15);

endmodule
