// Receive unit. It takes one compressed page at a time from the media input port, checks the header and the page
// length, writes the dictionary into every old-dictionary copy and hands the 64 lines in order to the decode lanes.
// A beat waits in the input register until a one-beat skid buffer takes it, and the parser reads the skid buffer.
// Each line is gathered in a 16-granule line register, one piece of a beat a cycle through a rotator, and moves on
// to the output register for its lane.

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

  // Port handshake
  logic ready_q;
  logic took_q;
  logic receiving_q;
  logic port_slot_q;
  logic beat_in;
  logic receiving_d;
  logic in_hold_q;
  logic in_hold_d;
  logic in_beat;
  logic move;
  logic skid_full_q;
  logic skid_full_d;
  logic pop;

  // Input register
  // Every pin drives one flop and nothing else. The register loads only at an edge that can take a beat and has
  // no reset, since took_q, which is reset, says whether that edge took one.
  logic in_clk;
  logic [255:0] in_data_q;
  logic in_valid_q;
  logic in_last_q;
  logic in_slot_q;

  assign media_in_ready = ready_q & early_n;
  assign beat_in = in_valid_q & took_q;
  assign receiving_d = start | (receiving_q & !(beat_in & in_last_q));
  assign busy = receiving_q;

  pce_clock_gate u_in_gate (
    .clk(clk),
    .enable(media_in_ready),
    .test_enable(test_enable),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= media_in_data;
    in_valid_q <= media_in_valid;
    in_last_q <= media_in_last;
    in_slot_q <= port_slot_q;
  end

  // Skid buffer
  // A beat moves on from the input register once the skid buffer is free. Ready is high in every second cycle at
  // most, and only when at most one beat will be held at the end of this cycle, so the input register is always
  // free again when the next beat arrives. The last bit of a beat is seen only in the cycle after the beat was
  // taken, and the beat that follows a last one belongs to a page whose descriptor is not yet accepted.
  logic skid_clk;
  logic [255:0] head_data;
  logic head_last;
  logic head_slot;
  logic head_valid;

  assign in_beat = beat_in | in_hold_q;
  assign move = in_beat & (!skid_full_q | pop);
  assign in_hold_d = in_beat & !move;
  assign skid_full_d = move | (skid_full_q & !pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      took_q <= 1'b0;
      receiving_q <= 1'b0;
      port_slot_q <= 1'b0;
      in_hold_q <= 1'b0;
      skid_full_q <= 1'b0;
    end else begin
      ready_q <= receiving_d & !ready_q & !(in_hold_d & skid_full_d);
      took_q <= media_in_ready;
      receiving_q <= receiving_d;
      in_hold_q <= in_hold_d;
      skid_full_q <= skid_full_d;
      if (start) begin
        port_slot_q <= start_slot;
      end
    end
  end

  pce_clock_gate u_skid_gate (
    .clk(clk),
    .enable(move),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  // No reset: the beat counts only through skid_full_q
  always_ff @(posedge skid_clk) begin
    head_data <= in_data_q;
    head_last <= in_last_q;
    head_slot <= in_slot_q;
  end

  assign head_valid = skid_full_q;

  // Page state
  parse_state_t state_q;
  parse_state_t state_d;
  logic page_slot_q;
  logic page_ended_q;
  logic page_bad_q;
  logic [6:0] dict_words_q;
  logic [4:0] dict_row_q;
  logic [1:0][6:0] dict_count_q;

  // Line state
  logic lines_q;
  logic zero_q;
  logic [5:0] line_index_q;
  logic [LANE_BITS-1:0] lane_q;
  logic [6:0] piece_index_q;
  logic [3:0] code_q;
  logic [4:0] need_q;
  logic [3:0] gathered_code_q;
  logic [2:0] head_pointer_q;
  logic [4:0] fill_q;
  logic gathered_q;

  // Output line
  rx_line_t line_n_q;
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

  // Gathering
  // In each cycle the line takes the granules of the head beat from head_pointer_q on, up to the end of the beat or
  // of the line. A gathered line waits in the line register for the output register, and the next line starts in
  // the cycle in which it moves on.
  logic [4:0] beat_end;
  logic piece;
  logic piece_ends_line;
  logic piece_ends_beat;
  logic [15:0] piece_span;
  logic [15:0] piece_granules;
  logic encoded;
  logic transfer;
  logic out_free;
  logic emit;
  logic emit_zero;
  logic early;
  logic last_line;

  function automatic logic [4:0] line_need(input logic [3:0] line_code);
    line_need = (line_code == CODE_RAW) ? 5'd16 : {1'b0, line_code} + 5'd1;
  endfunction

  assign beat_end = fill_q + 5'd8 - {2'd0, head_pointer_q};
  assign piece = (state_q == PARSE_LINES) & lines_q & !zero_q & !piece_index_q[6] & (!gathered_q | emit)
               & !page_ended_q & head_valid;
  assign piece_ends_line = need_q <= beat_end;
  assign piece_ends_beat = (need_q >= beat_end) | (piece_index_q[5:0] == 6'd63);
  assign piece_span = (16'hFFFF << fill_q) & ~(16'hFFFF << need_q) & ~(16'hFFFF << beat_end);
  assign encoded = !need_q[4];
  assign piece_granules = encoded ? {piece_span[0], piece_span[15:1]} : piece_span;

  assign transfer = |(line_valid_q & line_ready);
  assign out_free = !(|line_valid_q) | transfer;
  assign emit = lines_q & out_free & (zero_q | gathered_q | page_ended_q);
  assign emit_zero = !gathered_q;
  assign early = !zero_q & !gathered_q;
  assign last_line = line_index_q == 6'd63;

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
        // The beat that ends line 63 goes even if granules follow, which are padding or belong to a late end
        pop = piece & piece_ends_beat;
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

  // Code table, read at every gathered line for the next one
  // No reset: it counts only from the line-size beat on, which also gives line 0's code directly.
  logic code_clk;
  logic [63:0][3:0] code_table_q;
  logic [5:0] next_index;

  pce_clock_gate u_code_gate (
    .clk(clk),
    .enable(sizes_load),
    .test_enable(test_enable),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_table_q <= head_data;
  end

  assign next_index = piece_index_q[5:0] + 6'd1;

  // Line emitter
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lines_q <= 1'b0;
      zero_q <= 1'b0;
      line_index_q <= 6'd0;
      lane_q <= '0;
      piece_index_q <= 7'd0;
      code_q <= 4'd0;
      need_q <= 5'd1;
      gathered_code_q <= 4'd0;
      head_pointer_q <= 3'd0;
      fill_q <= 5'd0;
      gathered_q <= 1'b0;
    end else begin
      if (sizes_load) begin
        code_q <= head_data[3:0];
        need_q <= line_need(head_data[3:0]);
      end else if (piece & piece_ends_line) begin
        code_q <= code_table_q[next_index];
        need_q <= line_need(code_table_q[next_index]);
      end

      if (start_lines) begin
        lines_q <= 1'b1;
        zero_q <= start_zero;
        line_index_q <= 6'd0;
        lane_q <= '0;
        piece_index_q <= 7'd0;
        head_pointer_q <= 3'd0;
        fill_q <= 5'd0;
        gathered_q <= 1'b0;
      end else begin
        if (piece) begin
          head_pointer_q <= piece_ends_beat ? 3'd0 : (head_pointer_q + need_q[2:0] - fill_q[2:0]);
          fill_q <= piece_ends_line ? 5'd0 : beat_end;
        end
        if (piece & piece_ends_line) begin
          piece_index_q <= piece_index_q + 7'd1;
          gathered_code_q <= code_q;
          gathered_q <= 1'b1;
        end else if (emit) begin
          gathered_q <= 1'b0;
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
        end
      end
    end
  end

  // Line register
  // A raw line holds its granule g at granule g. An encoded line holds it at granule (g - 1) mod 16, which puts the
  // tags at the top and lets a lane take the payload from bit 0. The head beat is rotated so that its granule
  // head_pointer_q lands there for g = fill_q. Granules past the line's length keep older data. A lane reads no bit
  // above its tags' payload, so they matter only in a malformed line, whose words are never sent.
  logic [7:0][31:0] head_granules;
  logic [2:0] rotation;
  logic [7:0][31:0] rotate_one;
  logic [7:0][31:0] rotate_two;
  logic [7:0][31:0] rotate_four;
  logic [15:0][31:0] gather_q;

  assign head_granules = head_data;
  assign rotation = fill_q[2:0] - head_pointer_q - {2'd0, encoded};

  for (genvar g = 0; g < 8; g++) begin : g_rotate
    assign rotate_one[g] = rotation[0] ? head_granules[(g + 7) % 8] : head_granules[g];
    assign rotate_two[g] = rotation[1] ? rotate_one[(g + 6) % 8] : rotate_one[g];
    assign rotate_four[g] = rotation[2] ? rotate_two[(g + 4) % 8] : rotate_two[g];
  end

  for (genvar g = 0; g < 16; g++) begin : g_gather
    logic granule_clk;
    logic [31:0] granule_q;

    pce_clock_gate u_gate (
      .clk(clk),
      .enable(piece & piece_granules[g]),
      .test_enable(test_enable),
      .gated_clk(granule_clk)
    );

    // No reset: the line counts only through gathered_q
    always_ff @(posedge granule_clk) begin
      granule_q <= rotate_four[g % 8];
    end

    assign gather_q[g] = granule_q;
  end

  // Output line register
  // No reset: it counts only through line_valid_q. A zero line has code 0 and data 0. The register is stored
  // inverted, because the kit's flops have only an inverted output, which then drives the line bus with no inverter.
  logic line_clk;

  pce_clock_gate u_line_gate (
    .clk(clk),
    .enable(emit),
    .test_enable(test_enable),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_n_q.slot <= !page_slot_q;
    line_n_q.index <= ~line_index_q;
    line_n_q.code <= emit_zero ? 4'hF : ~gathered_code_q;
    line_n_q.data <= emit_zero ? {512{1'b1}} : ~gather_q;
  end

  assign line = ~line_n_q;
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
        done_slot_q <= line.slot;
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
  logic dict_clk;

  pce_clock_gate u_dict_gate (
    .clk(clk),
    .enable(dict_load),
    .test_enable(test_enable),
    .gated_clk(dict_clk)
  );

  // No reset: the row counts only through dict_valid_q
  always_ff @(posedge dict_clk) begin
    dict_data_q <= head_data[64 * dict_row_q[1:0] +: 64];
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
  a_input_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    media_in_ready |-> !in_hold_d);
  a_gather_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    piece |-> (fill_q < need_q) & (need_q <= 5'd16));

endmodule
