// An encode lane reads its own lines of the page through its lane port, in 8-cycle bursts into two line buffers used
// in turn, and serves the build and encode passes. In build it passes over zero and narrow words and moves the
// others into the window, one a cycle or an equal pair together, straight from the arriving line word when nothing
// older waits and otherwise from the buffer. In encode it does the same with the words whose bucket is set in the
// dictionary mask, and once every answer of a line is in, it packs the line two words a cycle from the buffer and
// writes it back unless it stays raw. A buffer takes the next read as soon as its line starts to be packed.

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

  localparam int LINES = (64 - LANE + LANES - 1) / LANES;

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
  logic [1:0] buffer_busy;
  logic [1:0] buffer_granted;
  logic [1:0] buffer_taken;
  logic [1:0] buffer_generation;
  logic [1:0][5:0] buffer_line;
  logic [1:0][3:0] buffer_arrived;
  logic [1:0][15:0] buffer_remaining;
  logic [1:0][15:0] buffer_lookup;
  logic [1:0][7:0] buffer_equal;
  logic [1:0][15:0][3:0] buffer_slot;
  logic [1:0][7:0][63:0] buffer_data;

  // Window and line packer
  logic take_valid;
  logic [31:0] take_word;
  logic take_both;
  logic [5:0] take_tag;
  logic room;
  logic land_valid;
  logic [3:0] land_slot;
  logic land_both;
  logic [4:0] land_tag;
  logic [1:0][3:0] query_slot;
  logic [1:0] query_hit;
  logic [1:0] query_unprobed;
  logic [1:0][5:0] query_index;
  logic [1:0] answered;
  logic release_valid;
  logic [1:0] release_line;
  logic [7:0] counted;
  logic window_empty;
  logic window_quiet;
  logic pair_ready;
  logic packer_busy;
  logic packer_line_ready;

  // Read requests
  logic [4:0] lines_left;
  logic [5:0] request_line;
  logic request_buffer;
  logic grant_now;
  logic request_buffer_next;
  logic [4:0] lines_left_next;
  logic [5:0] request_line_next;
  logic read_allowed;
  logic raise;

  always_comb begin
    grant_now = rd_req & rd_grant;
    request_buffer_next = request_buffer ^ grant_now;
    lines_left_next = lines_left - 5'(grant_now);
    request_line_next = grant_now ? request_line + 6'(LANES) : request_line;
    read_allowed = pass_active & (pass_encode | ~(stopped | pass_stop));
    raise = (~rd_req | grant_now) & read_allowed & (lines_left_next != 5'd0) & ~buffer_busy[request_buffer_next];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_req <= 1'b0;
      rd_row <= '0;
      lines_left <= '0;
      request_line <= '0;
      request_buffer <= 1'b0;
    end else if (pass_clear) begin
      rd_req <= 1'b0;
      lines_left <= 5'(LINES);
      request_line <= 6'(LANE);
      request_buffer <= 1'b0;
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
  logic receive_buffer;
  logic [2:0] receive_count;
  logic arrival_valid;
  logic arrival_buffer;
  logic [2:0] arrival_pair;
  logic [1:0] arrival_zero;
  logic [1:0] arrival_narrow;
  logic [1:0][8:0] arrival_hash;
  logic arrival_equal;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      receive_buffer <= 1'b0;
      receive_count <= '0;
      arrival_valid <= 1'b0;
    end else if (pass_clear) begin
      receive_buffer <= 1'b0;
      receive_count <= '0;
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= rd_word_valid;
      if (rd_word_valid) begin
        receive_count <= receive_count + 3'd1;
        if (receive_count == 3'd7) begin
          receive_buffer <= ~receive_buffer;
        end
      end
    end
  end

  // Data registers without reset: they count only through the valid flags
  logic arrival_clk;

  pce_clock_gate u_arrival_gate (
    .clk(clk),
    .enable(rd_word_valid),
    .test_enable(test_enable),
    .gated_clk(arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_buffer <= receive_buffer;
    arrival_pair <= rd_word_index;
    arrival_equal <= rd_word_data[31:0] == rd_word_data[63:32];
    for (int x = 0; x < 2; x++) begin
      arrival_zero[x] <= rd_word_data[32*x+:32] == 32'd0;
      arrival_narrow[x] <= word_is_narrow(rd_word_data[32*x+:32]);
      arrival_hash[x] <= word_hash(rd_word_data[32*x+:32]);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic word_load;
      logic word_clk;
      logic [63:0] word_bits;

      assign word_load = rd_word_valid & (receive_buffer == 1'(b)) & (rd_word_index == 3'(w));

      pce_clock_gate u_clock_gate (
        .clk(clk),
        .enable(word_load),
        .test_enable(test_enable),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_bits <= rd_word_data;
      end

      assign buffer_data[b][w] = word_bits;
    end
  end

  // Classification
  logic [1:0] arrival_lookup;
  logic [1:0] arrival_candidate;
  logic [1:0] arrival_wide;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      arrival_lookup[x] = pass_encode & ~arrival_zero[x] & ~arrival_narrow[x] & dict_mask[arrival_hash[x]];
      arrival_wide[x] = arrival_valid & ~arrival_zero[x] & ~arrival_narrow[x];
      arrival_candidate[x] = pass_encode ? arrival_valid & arrival_lookup[x] : arrival_wide[x];
    end
  end

  // Words into the window. An arriving pair goes straight in when its line is the one being taken and has no words
  // left over, else its words stay in the buffer and are taken in order, lowest first. The two words of a pair go in
  // together when they are equal.
  logic take_buffer;
  logic take_allowed;
  logic [15:0] remaining;
  logic [7:0] remaining_pairs;
  logic [7:0] pick;
  logic [2:0] pick_pair;
  logic [1:0] pick_words;
  logic pick_high;
  logic pick_both;
  logic arrival_high;
  logic arrival_both;
  logic arrival_left;
  logic direct_go;
  logic port_go;
  logic take_done;
  logic pack_active;
  logic pack_buffer;
  logic [2:0] pack_pair;
  logic [1:0][7:0] buffer_pairs;
  logic [1:0][7:0] buffer_pick;
  logic [1:0][7:0] take_select;
  logic [1:0][63:0] buffer_pair;
  logic [63:0] port_data;
  logic [63:0] pack_data;

  always_comb begin
    take_allowed = pass_active & (pass_encode | ~stopped);

    // Straight from the arriving pair
    arrival_high = ~arrival_candidate[0];
    arrival_both = &arrival_candidate & arrival_equal;
    arrival_left = &arrival_candidate & ~arrival_equal;
    direct_go = take_allowed & room & (|arrival_candidate) & (arrival_buffer == take_buffer)
                & ~|buffer_remaining[take_buffer];

    // From the buffer, lowest pair first
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 8; p++) begin
        buffer_pairs[b][p] = buffer_remaining[b][2*p] | buffer_remaining[b][2*p+1];
      end
      buffer_pick[b] = lowest_one(buffer_pairs[b]);
    end
    remaining = buffer_remaining[take_buffer];
    remaining_pairs = buffer_pairs[take_buffer];
    pick = buffer_pick[take_buffer];
    pick_pair = pair_number(pick);
    pick_words = remaining[2*pick_pair+:2];
    pick_high = ~pick_words[0];
    pick_both = &pick_words & buffer_equal[take_buffer][pick_pair];
    port_go = take_allowed & room & (|remaining_pairs);

    // The line is taken with its last word, so that the next line goes straight in from its first pair
    take_done = buffer_busy[take_buffer] & ~buffer_taken[take_buffer] & ~|remaining_pairs
                & ((buffer_arrived[take_buffer] == 4'd8)
                   | ((buffer_arrived[take_buffer] == 4'd7) & arrival_valid & (arrival_buffer == take_buffer)
                      & ~(|arrival_candidate & ~(direct_go & ~arrival_left))));

    // One pair port for each buffer, so that taking from one buffer and packing from the other go on together. An
    // arriving pair is taken from its buffer, in the cycle after it was written, when no older word waits.
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 8; p++) begin
        if (pack_active & (pack_buffer == 1'(b))) begin
          take_select[b][p] = pack_pair == 3'(p);
        end else if (|buffer_pairs[b]) begin
          take_select[b][p] = buffer_pick[b][p];
        end else begin
          take_select[b][p] = arrival_pair == 3'(p);
        end
      end
      buffer_pair[b] = '0;
      for (int p = 0; p < 8; p++) begin
        if (take_select[b][p]) begin
          buffer_pair[b] = buffer_pair[b] | buffer_data[b][p];
        end
      end
    end
    port_data = buffer_pair[take_buffer];
    pack_data = buffer_pair[pack_buffer];
  end

  logic take_clk;

  pce_clock_gate u_take_gate (
    .clk(clk),
    .enable(direct_go | port_go),
    .test_enable(test_enable),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_word <= (direct_go ? arrival_high : pick_high) ? port_data[63:32] : port_data[31:0];
    if (direct_go) begin
      take_both <= arrival_both;
      take_tag <= {take_buffer, buffer_generation[take_buffer], arrival_pair, arrival_high};
    end else begin
      take_both <= pick_both;
      take_tag <= {take_buffer, buffer_generation[take_buffer], pick_pair, pick_high};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_valid <= 1'b0;
      take_buffer <= 1'b0;
    end else if (pass_clear) begin
      take_valid <= 1'b0;
      take_buffer <= 1'b0;
    end else begin
      take_valid <= direct_go | port_go;
      if (take_done) begin
        take_buffer <= ~take_buffer;
      end
    end
  end

  // Packing, word 15 first, once every word of the line has its answer
  logic pack_ready;
  logic pack_start;
  logic pair_go;
  logic [1:0] pack_tag;
  logic [5:0] pack_line;
  logic [1:0] pair_lookup;
  logic [1:0] pair_dict;
  logic [1:0] unprobed;

  // Every word of the line has arrived, has been taken and has landed in the window, every lookup among them is
  // answered, and the line packer takes the line without a stall
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pack_ready <= 1'b0;
    end else begin
      pack_ready <= pass_active & pass_encode & ~pass_clear & ~pack_active & ~pack_start & packer_line_ready
                    & buffer_busy[pack_buffer] & (buffer_arrived[pack_buffer] == 4'd8)
                    & ~|buffer_remaining[pack_buffer] & ~(take_valid & (take_tag[5] == pack_buffer))
                    & ~(land_valid & (land_tag[4] == pack_buffer)) & answered[pack_buffer];
    end
  end

  assign pack_start = pack_ready & ~pack_active;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      pair_lookup[x] = buffer_lookup[pack_buffer][2*pack_pair+x];
      query_slot[x] = buffer_slot[pack_buffer][2*pack_pair+x];
      pair_dict[x] = pair_lookup[x] & query_hit[x];
    end
    pair_go = pack_active & pair_ready;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pack_active <= 1'b0;
      pack_buffer <= 1'b0;
      pack_pair <= '0;
      pack_tag <= '0;
      pack_line <= '0;
      unprobed <= '0;
    end else if (pass_clear) begin
      pack_active <= 1'b0;
      pack_buffer <= 1'b0;
      pack_pair <= 3'd7;
      unprobed <= '0;
    end else begin
      if (pack_start) begin
        pack_active <= 1'b1;
        pack_tag <= {pack_buffer, buffer_generation[pack_buffer]};
        pack_line <= buffer_line[pack_buffer];
      end
      if (pair_go) begin
        pack_pair <= pack_pair - 3'd1;
        if (pack_pair == 3'd0) begin
          pack_active <= 1'b0;
          pack_buffer <= ~pack_buffer;
        end
      end
      for (int x = 0; x < 2; x++) begin
        unprobed[x] <= pair_go & pair_lookup[x] & query_unprobed[x];
      end
    end
  end

  assign release_valid = pair_go & (pack_pair == 3'd0);
  assign release_line = pack_tag;

  // Buffer state. A line is packed one pair a cycle without a stall, so the buffer takes the next read request as
  // packing starts: the first word of that read comes at least 7 cycles later, with the last pair.

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_busy <= '0;
      buffer_granted <= '0;
      buffer_taken <= '0;
      buffer_generation <= '0;
      buffer_arrived <= '0;
      buffer_remaining <= '0;
    end else if (pass_clear) begin
      buffer_busy <= '0;
      buffer_granted <= '0;
      buffer_taken <= '0;
      buffer_arrived <= '0;
      buffer_remaining <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (raise & (request_buffer_next == 1'(b))) begin
          buffer_busy[b] <= 1'b1;
          buffer_taken[b] <= 1'b0;
          buffer_generation[b] <= ~buffer_generation[b];
          buffer_arrived[b] <= '0;
          buffer_remaining[b] <= '0;
        end else begin
          if (grant_now & (request_buffer == 1'(b))) begin
            buffer_granted[b] <= 1'b1;
          end
          if (rd_word_valid & (receive_count == 3'd7) & (receive_buffer == 1'(b))) begin
            buffer_granted[b] <= 1'b0;
          end

          if (take_done & (take_buffer == 1'(b))) begin
            buffer_taken[b] <= 1'b1;
            if (!pass_encode) begin
              buffer_busy[b] <= 1'b0;
            end
          end
          if (pack_start & (pack_buffer == 1'(b))) begin
            buffer_busy[b] <= 1'b0;
          end

          // Slices are written at constant offsets, since a variable one is read differently by other tools
          for (int pair = 0; pair < 8; pair++) begin
            if (port_go & (take_buffer == 1'(b)) & (pick_pair == 3'(pair))) begin
              buffer_remaining[b][2*pair+:2] <= (pick_both | pick_high) ? 2'b00 : {pick_words[1], 1'b0};
            end
          end

          if (arrival_valid & (arrival_buffer == 1'(b))) begin
            buffer_arrived[b] <= buffer_arrived[b] + 4'd1;
            for (int pair = 0; pair < 8; pair++) begin
              if (arrival_pair == 3'(pair)) begin
                if (direct_go) begin
                  buffer_remaining[b][2*pair+:2] <= {arrival_left, 1'b0};
                end else begin
                  buffer_remaining[b][2*pair+:2] <= arrival_candidate;
                end
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (raise & (request_buffer_next == 1'(b))) begin
        buffer_line[b] <= request_line_next;
      end
      if (arrival_valid & (arrival_buffer == 1'(b))) begin
        for (int pair = 0; pair < 8; pair++) begin
          if (arrival_pair == 3'(pair)) begin
            buffer_lookup[b][2*pair+:2] <= arrival_lookup;
          end
        end
        buffer_equal[b][arrival_pair] <= arrival_equal;
      end
    end
  end

  // Window entry of each lookup word, written when the word lands. The entries are held inverted, as the flip-flops
  // have only an inverted output.
  for (genvar b = 0; b < 2; b++) begin : g_slot
    for (genvar w = 0; w < 16; w++) begin : g_word
      logic slot_load;
      logic slot_clk;
      logic [3:0] slot_bits_n;

      assign slot_load = land_valid & pass_encode & (land_tag[4] == 1'(b)) & (land_tag[3:1] == 3'(w / 2))
                         & (land_both | (land_tag[0] == 1'(w % 2)));

      pce_clock_gate u_clock_gate (
        .clk(clk),
        .enable(slot_load),
        .test_enable(test_enable),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_bits_n <= ~land_slot;
      end

      assign buffer_slot[b][w] = ~slot_bits_n;
    end
  end

  // Window
  pce_enc_window #(
    .LANE(LANE)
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
    .take_both(take_both),
    .take_tag(take_tag),
    .room(room),
    .land_valid(land_valid),
    .land_slot(land_slot),
    .land_both(land_both),
    .land_tag(land_tag),
    .query_slot(query_slot),
    .query_hit(query_hit),
    .query_unprobed(query_unprobed),
    .query_index(query_index),
    .answered_clear({pack_start & pack_buffer, pack_start & ~pack_buffer}),
    .answered(answered),
    .release_valid(release_valid),
    .release_line(release_line),
    .ct_req(ct_req),
    .ct_rsp(ct_rsp),
    .counted(counted),
    .empty(window_empty),
    .quiet(window_quiet)
  );

  // Line packer
  pce_enc_line_packer u_line_packer (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .clear(pass_clear),
    .slot(pass_slot),
    .pair_valid(pack_active),
    .pair_ready(pair_ready),
    .pair_first(pack_pair == 3'd7),
    .pair_last(pack_pair == 3'd0),
    .pair_index(pack_pair),
    .pair_line(pack_line),
    .pair_data(pack_data),
    .pair_dict(pair_dict),
    .pair_dict_index(query_index),
    .wr_req(wr_req),
    .wr_row(wr_row),
    .wr_line(wr_line),
    .wr_grant(wr_grant),
    .wr_done(wr_done),
    .line_size(line_size),
    .line_ready(packer_line_ready),
    .busy(packer_busy)
  );

  // Words left unresolved
  logic [9:0] unresolved;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unresolved <= '0;
    end else if (pass_clear) begin
      unresolved <= '0;
    end else if (pass_encode) begin
      unresolved <= unresolved + 10'(unprobed[0]) + 10'(unprobed[1]);
    end else begin
      unresolved <= unresolved + 10'(arrival_wide[0]) + 10'(arrival_wide[1]) - 10'(counted);
    end
  end

  // End of the pass
  logic build_finished;
  logic build_capped;
  logic encode_finished;
  logic finished;

  always_comb begin
    build_finished = ~pass_encode & ~stopped & (lines_left == 5'd0) & ~rd_req & ~|buffer_busy & ~arrival_valid
                     & ~take_valid & window_empty & window_quiet;
    build_capped = ~pass_encode & stopped & ~rd_req & ~|buffer_granted & ~arrival_valid & ~take_valid
                   & window_quiet;
    encode_finished = pass_encode & (lines_left == 5'd0) & ~rd_req & ~|buffer_busy & ~pack_active & ~packer_busy
                      & ~|unprobed & window_quiet;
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
  a_read_protocol: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (!rd_grant || rd_req) && (!rd_word_valid || buffer_granted[receive_buffer]));

  a_build_resolved: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (finished && build_finished) |-> unresolved == 10'd0);

  // A word of the next line never overwrites a pair that is still to be packed
  a_reopen_order: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (rd_word_valid && pack_active && receive_buffer == pack_buffer)
      |-> (rd_word_index > pack_pair || (rd_word_index == pack_pair && pair_go)));

  // A take never meets packing in one buffer, as both share the buffer's pair port
  a_take_port: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(direct_go && port_go) && !((direct_go || port_go) && pack_active && pack_buffer == take_buffer));

endmodule
