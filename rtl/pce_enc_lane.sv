// An encode lane reads its own lines of the page through its lane port, in 8-cycle bursts into four line buffers,
// and serves the build and encode passes. In build it passes over zero and narrow words and moves the others, two a
// cycle (the halves of one line word), into the window, which merges equal words and probes the count table. In
// encode it looks up the words whose bucket is set in the dictionary mask, then packs each line and writes it back
// unless it stays raw.

module pce_enc_lane
  import pce_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,
  input  logic [2:0] ct_phase,

  input  logic build_start,
  input  logic encode_start,
  input  logic pass_stop,
  input  logic slot,
  output logic pass_done,
  output logic [9:0] pass_unresolved,

  output logic rd_req,
  output logic [6:0] rd_row,
  input  logic rd_grant,
  input  logic rd_word_valid,
  input  logic [2:0] rd_word_index,
  input  logic [63:0] rd_word_data,
  output logic wr_req,
  output logic [6:0] wr_row,
  output logic [511:0] wr_line,
  input  logic wr_grant,
  input  logic wr_done,

  output ct_req_t ct_req,
  input  ct_rsp_t ct_rsp,
  input  logic [511:0] dict_mask,

  output line_size_t line_size
);

  localparam int BUFFERS = 4;
  localparam int BUFFER_BITS = 2;
  localparam int LINES = (64 - LANE + LANES - 1) / LANES;

  localparam logic [1:0] CLASS_ZERO = 2'd0;
  localparam logic [1:0] CLASS_NARROW = 2'd1;
  localparam logic [1:0] CLASS_RAW = 2'd2;
  localparam logic [1:0] CLASS_LOOKUP = 2'd3;

  function automatic logic [BUFFER_BITS-1:0] next_buffer(input logic [BUFFER_BITS-1:0] buffer);
    next_buffer = (buffer == BUFFER_BITS'(BUFFERS - 1)) ? '0 : buffer + 1'b1;
  endfunction

  function automatic logic [7:0] lowest_one(input logic [7:0] bits);
    logic [7:0] below;
    below = bits << 1;
    for (int shift = 1; shift < 8; shift = shift * 2) begin
      below = below | (below << shift);
    end
    lowest_one = bits & ~below;
  endfunction

  function automatic logic [2:0] pair_number(input logic [7:0] one_hot);
    pair_number = '0;
    for (int p = 0; p < 8; p++) begin
      if (one_hot[p]) begin
        pair_number = pair_number | 3'(p);
      end
    end
  endfunction

  // Pass state
  logic pass_active;
  logic pass_encode;
  logic pass_slot;
  logic stopped;
  logic pass_clear;
  logic stop_now;

  assign pass_clear = build_start | encode_start;
  assign stop_now = pass_stop & pass_active & ~stopped;

  // Line buffers
  logic [BUFFERS-1:0] buffer_busy;
  logic [BUFFERS-1:0] buffer_granted;
  logic [BUFFERS-1:0] buffer_taken;
  logic [BUFFERS-1:0][5:0] buffer_line;
  logic [BUFFERS-1:0][7:0] buffer_classified;
  logic [BUFFERS-1:0][15:0][1:0] buffer_class;
  logic [BUFFERS-1:0][15:0] buffer_remaining;
  logic [BUFFERS-1:0][15:0] buffer_pending;
  logic [BUFFERS-1:0][15:0][3:0] buffer_slot;
  logic [BUFFERS-1:0][7:0][63:0] buffer_data;

  // Window and line packer
  logic [1:0] take_valid;
  logic [1:0][31:0] take_word;
  logic [1:0][BUFFER_BITS+3:0] take_tag;
  logic [1:0] reserve;
  logic [4:0] credit;
  logic [1:0] land_valid;
  logic [1:0][3:0] land_slot;
  logic [1:0][BUFFER_BITS+3:0] land_tag;
  logic [1:0][3:0] query_slot;
  logic [1:0] query_hit;
  logic [1:0] query_unprobed;
  logic [1:0][5:0] query_index;
  logic [WINDOW-1:0] resolved;
  logic release_valid;
  logic [BUFFER_BITS-1:0] release_buffer;
  logic [7:0] counted;
  logic window_empty;
  logic window_quiet;
  logic pair_valid;
  logic pair_ready;
  logic [1:0] unprobed;
  logic packer_busy;

  // Read requests
  logic [4:0] lines_left;
  logic [5:0] request_line;
  logic [BUFFER_BITS-1:0] request_buffer;
  logic grant_now;
  logic [BUFFER_BITS-1:0] request_buffer_next;
  logic [4:0] lines_left_next;
  logic [5:0] request_line_next;
  logic read_allowed;
  logic raise;

  always_comb begin
    grant_now = rd_req & rd_grant;
    request_buffer_next = grant_now ? next_buffer(request_buffer) : request_buffer;
    lines_left_next = lines_left - 5'(grant_now);
    request_line_next = grant_now ? request_line + 6'(LANES) : request_line;
    read_allowed = pass_active & (pass_encode | ~(stopped | pass_stop));
    raise = (~rd_req | grant_now) & read_allowed & (lines_left_next != 5'd0)
            & ~buffer_busy[request_buffer_next];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_req <= 1'b0;
      rd_row <= '0;
      lines_left <= '0;
      request_line <= '0;
      request_buffer <= '0;
    end else if (pass_clear) begin
      rd_req <= 1'b0;
      lines_left <= 5'(LINES);
      request_line <= 6'(LANE);
      request_buffer <= '0;
    end else begin
      rd_req <= (rd_req & ~grant_now) | raise;
      if (raise) begin
        rd_row <= {pass_slot, request_line_next};
      end
      lines_left <= lines_left_next;
      request_line <= request_line_next;
      request_buffer <= request_buffer_next;
    end
  end

  // Arriving words
  logic [BUFFER_BITS-1:0] receive_buffer;
  logic [2:0] receive_count;
  logic arrival_valid;
  logic [BUFFER_BITS-1:0] arrival_buffer;
  logic [2:0] arrival_index;
  logic [1:0] arrival_zero;
  logic [1:0] arrival_narrow;
  logic [1:0][8:0] arrival_hash;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      receive_buffer <= '0;
      receive_count <= '0;
      arrival_valid <= 1'b0;
      arrival_buffer <= '0;
      arrival_index <= '0;
      arrival_zero <= '0;
      arrival_narrow <= '0;
      arrival_hash <= '0;
    end else if (pass_clear) begin
      receive_buffer <= '0;
      receive_count <= '0;
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= rd_word_valid;
      if (rd_word_valid) begin
        receive_count <= receive_count + 3'd1;
        if (receive_count == 3'd7) begin
          receive_buffer <= next_buffer(receive_buffer);
        end
        arrival_buffer <= receive_buffer;
        arrival_index <= rd_word_index;
        for (int x = 0; x < 2; x++) begin
          arrival_zero[x] <= rd_word_data[32*x+:32] == 32'd0;
          arrival_narrow[x] <= word_is_narrow(rd_word_data[32*x+:32]);
          arrival_hash[x] <= word_hash(rd_word_data[32*x+:32]);
        end
      end
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic word_load;
      logic word_clk;

      assign word_load = (rd_word_valid & (receive_buffer == BUFFER_BITS'(b)) & (rd_word_index == 3'(w)))
                         | ~reset_n;

      pce_clock_gate u_clock_gate (
        .clk(clk),
        .enable(word_load),
        .test_enable(test_enable),
        .gated_clk(word_clk)
      );

      logic [63:0] word_bits;

      always_ff @(posedge word_clk) begin
        if (!reset_n) begin
          word_bits <= '0;
        end else begin
          word_bits <= rd_word_data;
        end
      end

      assign buffer_data[b][w] = word_bits;
    end
  end

  // Classification
  logic [1:0][1:0] word_class;
  logic [1:0] word_take;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      if (arrival_zero[x]) begin
        word_class[x] = CLASS_ZERO;
      end else if (arrival_narrow[x]) begin
        word_class[x] = CLASS_NARROW;
      end else if (pass_encode & dict_mask[arrival_hash[x]]) begin
        word_class[x] = CLASS_LOOKUP;
      end else begin
        word_class[x] = CLASS_RAW;
      end
      word_take[x] = arrival_valid & (pass_encode ? (word_class[x] == CLASS_LOOKUP) : word_class[x][1]);
    end
  end

  // Words into the window, both halves of the lowest line word with words left. A take reserves two credits even
  // for one word, so that the credits do not wait for the pick, and the window returns what it does not use.
  logic [BUFFER_BITS-1:0] take_buffer;
  logic [BUFFERS-1:0] take_select;
  logic [15:0] remaining;
  logic [7:0][63:0] take_data;
  logic [7:0] remaining_pairs;
  logic [7:0] pick;
  logic [1:0] pick_words;
  logic pick_any;
  logic pick_go;
  logic take_done;
  logic [63:0] pick_data;

  always_comb begin
    remaining = '0;
    take_data = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (take_select[b]) begin
        remaining = remaining | buffer_remaining[b];
        take_data = take_data | buffer_data[b];
      end
    end
    for (int p = 0; p < 8; p++) begin
      remaining_pairs[p] = remaining[2*p] | remaining[2*p+1];
    end
    pick = lowest_one(remaining_pairs);
    pick_any = |remaining_pairs;
    pick_words = '0;
    pick_data = '0;
    for (int p = 0; p < 8; p++) begin
      if (pick[p]) begin
        pick_words = pick_words | remaining[2*p+:2];
        pick_data = pick_data | take_data[p];
      end
    end
    pick_go = pass_active & (pass_encode | ~stopped) & pick_any & (credit >= 5'd2);
    take_done = buffer_busy[take_buffer] & ~buffer_taken[take_buffer] & (&buffer_classified[take_buffer])
                & ~pick_any;
    reserve = pick_go ? 2'd2 : 2'd0;
  end

  logic take_clk;

  pce_clock_gate u_take_gate (
    .clk(clk),
    .enable(pick_go | ~reset_n),
    .test_enable(test_enable),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    if (!reset_n) begin
      take_word <= '0;
      take_tag <= '0;
    end else begin
      take_word[0] <= pick_data[31:0];
      take_word[1] <= pick_data[63:32];
      take_tag[0] <= {take_buffer, pair_number(pick), 1'b0};
      take_tag[1] <= {take_buffer, pair_number(pick), 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_valid <= '0;
      take_buffer <= '0;
      take_select <= BUFFERS'(1);
    end else if (pass_clear) begin
      take_valid <= '0;
      take_buffer <= '0;
      take_select <= BUFFERS'(1);
    end else begin
      take_valid <= pick_go ? pick_words : 2'b00;
      if (take_done) begin
        take_buffer <= next_buffer(take_buffer);
        take_select <= {take_select[BUFFERS-2:0], take_select[BUFFERS-1]};
      end
    end
  end

  // Pairs to the line packer, word 15 first
  logic [BUFFER_BITS-1:0] pack_buffer;
  logic [2:0] pack_pair;
  logic [1:0][1:0] pair_class;
  logic [1:0][3:0] pair_slot;
  logic [1:0] pair_pending;
  logic [1:0] pair_answered;
  logic pair_go;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      pair_class[x] = buffer_class[pack_buffer][2*pack_pair+x];
      pair_slot[x] = buffer_slot[pack_buffer][2*pack_pair+x];
      pair_pending[x] = buffer_pending[pack_buffer][2*pack_pair+x];
      pair_answered[x] = (pair_class[x] != CLASS_LOOKUP) | resolved[pair_slot[x]];
    end
    pair_valid = pass_active & pass_encode & buffer_busy[pack_buffer] & buffer_classified[pack_buffer][pack_pair]
                 & ~|pair_pending & (&pair_answered)
                 & ((pack_pair != 3'd0) | buffer_taken[pack_buffer]);
    pair_go = pair_valid & pair_ready;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pack_buffer <= '0;
      pack_pair <= '0;
    end else if (pass_clear) begin
      pack_buffer <= '0;
      pack_pair <= 3'd7;
    end else if (pair_go) begin
      pack_pair <= pack_pair - 3'd1;
      if (pack_pair == 3'd0) begin
        pack_buffer <= next_buffer(pack_buffer);
      end
    end
  end

  // Buffer state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_busy <= '0;
      buffer_granted <= '0;
      buffer_taken <= '0;
      buffer_line <= '0;
      buffer_classified <= '0;
      buffer_class <= '0;
      buffer_remaining <= '0;
      buffer_pending <= '0;
      buffer_slot <= '0;
    end else if (pass_clear) begin
      buffer_busy <= '0;
      buffer_granted <= '0;
      buffer_taken <= '0;
      buffer_classified <= '0;
      buffer_remaining <= '0;
      buffer_pending <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (raise & (request_buffer_next == BUFFER_BITS'(b))) begin
          buffer_busy[b] <= 1'b1;
          buffer_taken[b] <= 1'b0;
          buffer_line[b] <= request_line_next;
          buffer_classified[b] <= '0;
          buffer_remaining[b] <= '0;
          buffer_pending[b] <= '0;
        end else begin
          if (grant_now & (request_buffer == BUFFER_BITS'(b))) begin
            buffer_granted[b] <= 1'b1;
          end
          if (rd_word_valid & (receive_count == 3'd7) & (receive_buffer == BUFFER_BITS'(b))) begin
            buffer_granted[b] <= 1'b0;
          end

          if (take_done & (take_buffer == BUFFER_BITS'(b))) begin
            buffer_taken[b] <= 1'b1;
            if (!pass_encode) begin
              buffer_busy[b] <= 1'b0;
            end
          end
          if (pair_go & (pack_pair == 3'd0) & (pack_buffer == BUFFER_BITS'(b))) begin
            buffer_busy[b] <= 1'b0;
          end

          if (pick_go & (take_buffer == BUFFER_BITS'(b))) begin
            for (int p = 0; p < 8; p++) begin
              if (pick[p]) begin
                buffer_remaining[b][2*p+:2] <= 2'b00;
              end
            end
          end

          if (arrival_valid & (arrival_buffer == BUFFER_BITS'(b))) begin
            buffer_classified[b][arrival_index] <= 1'b1;
            for (int x = 0; x < 2; x++) begin
              buffer_class[b][2*arrival_index+x] <= word_class[x];
              if (word_take[x]) begin
                buffer_remaining[b][2*arrival_index+x] <= 1'b1;
              end
              if (pass_encode & (word_class[x] == CLASS_LOOKUP)) begin
                buffer_pending[b][2*arrival_index+x] <= 1'b1;
              end
            end
          end

          for (int x = 0; x < 2; x++) begin
            if (pass_encode & land_valid[x] & (land_tag[x][BUFFER_BITS+3:4] == BUFFER_BITS'(b))) begin
              buffer_slot[b][land_tag[x][3:0]] <= land_slot[x];
              buffer_pending[b][land_tag[x][3:0]] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Window
  pce_enc_window #(
    .LANE(LANE),
    .BUFFER_BITS(BUFFER_BITS)
  ) u_window (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .ct_phase(ct_phase),
    .clear(pass_clear),
    .encode(pass_encode),
    .stop(stop_now),
    .stopped(stopped),
    .take_valid(take_valid),
    .take_word(take_word),
    .take_tag(take_tag),
    .reserve(reserve),
    .credit(credit),
    .land_valid(land_valid),
    .land_slot(land_slot),
    .land_tag(land_tag),
    .query_slot(query_slot),
    .query_hit(query_hit),
    .query_unprobed(query_unprobed),
    .query_index(query_index),
    .resolved(resolved),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .ct_req(ct_req),
    .ct_rsp(ct_rsp),
    .counted(counted),
    .empty(window_empty),
    .quiet(window_quiet)
  );

  // Line packer
  pce_enc_line_packer #(
    .BUFFER_BITS(BUFFER_BITS)
  ) u_line_packer (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .clear(pass_clear),
    .slot(pass_slot),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_first(pack_pair == 3'd7),
    .pair_last(pack_pair == 3'd0),
    .pair_index(pack_pair),
    .pair_line(buffer_line[pack_buffer]),
    .pair_buffer(pack_buffer),
    .pair_data(buffer_data[pack_buffer][pack_pair]),
    .pair_class(pair_class),
    .pair_slot(pair_slot),
    .query_slot(query_slot),
    .query_hit(query_hit),
    .query_unprobed(query_unprobed),
    .query_index(query_index),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .unprobed(unprobed),
    .wr_req(wr_req),
    .wr_row(wr_row),
    .wr_line(wr_line),
    .wr_grant(wr_grant),
    .wr_done(wr_done),
    .line_size(line_size),
    .busy(packer_busy)
  );

  // Words left unresolved
  logic [9:0] unresolved;
  logic [1:0] candidate;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      candidate[x] = arrival_valid & ~arrival_zero[x] & ~arrival_narrow[x];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unresolved <= '0;
    end else if (pass_clear) begin
      unresolved <= '0;
    end else if (pass_encode) begin
      unresolved <= unresolved + 10'(unprobed[0]) + 10'(unprobed[1]);
    end else begin
      unresolved <= unresolved + 10'(candidate[0]) + 10'(candidate[1]) - 10'(counted);
    end
  end

  // End of the pass
  logic build_finished;
  logic build_capped;
  logic encode_finished;
  logic finished;

  always_comb begin
    build_finished = ~pass_encode & ~stopped & (lines_left == 5'd0) & ~rd_req & ~|buffer_busy & ~arrival_valid
                     & ~|take_valid & window_empty & window_quiet;
    build_capped = ~pass_encode & stopped & ~rd_req & ~|buffer_granted & ~arrival_valid & ~|take_valid
                   & window_quiet;
    encode_finished = pass_encode & (lines_left == 5'd0) & ~rd_req & ~|buffer_busy & ~packer_busy & window_quiet;
    finished = pass_active & ~pass_clear & (build_finished | build_capped | encode_finished);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_active <= 1'b0;
      pass_encode <= 1'b0;
      pass_slot <= 1'b0;
      stopped <= 1'b0;
      pass_done <= 1'b0;
      pass_unresolved <= '0;
    end else if (pass_clear) begin
      pass_active <= 1'b1;
      pass_encode <= encode_start;
      pass_slot <= slot;
      stopped <= 1'b0;
      pass_done <= 1'b0;
      pass_unresolved <= '0;
    end else begin
      pass_done <= finished;
      if (stop_now) begin
        stopped <= 1'b1;
      end
      if (finished) begin
        pass_active <= 1'b0;
        pass_unresolved <= pass_encode ? unresolved : unresolved + {1'b0, lines_left, 4'd0};
      end
    end
  end

  // Checks
  a_read_protocol: assert property (@(posedge clk) disable iff (!reset_n)
    (!rd_grant || rd_req) && (!rd_word_valid || buffer_granted[receive_buffer]));

  a_build_resolved: assert property (@(posedge clk) disable iff (!reset_n)
    (finished && build_finished) |-> unresolved == 10'd0);

endmodule
