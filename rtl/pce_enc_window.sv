// The window of an encode lane holds up to 16 distinct words that wait for the count table. A word taken from a line
// buffer is compared with every entry in one cycle and, in the next, merged into an equal entry or given a free one.
// Each cycle the oldest waiting entry of the bank that the lane owns two cycles later is selected, and the cycle after
// that it is issued from the probe register. A build probe leaves the window when it is issued and travels with its
// answer, and a retry waits in a register of its bank, ahead of the window. Encode entries stay, and keep their answer
// until the lines that use it have been packed.

module pce_enc_window
  import pce_pkg::*;
#(
  parameter int LANE = 0,
  parameter int BUFFER_BITS = 2
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,
  input  logic [2:0] ct_phase,
  input  logic clear,
  input  logic encode,
  input  logic stop,
  input  logic stopped,

  input  logic [1:0] take_valid,
  input  logic [1:0][31:0] take_word,
  input  logic [1:0][BUFFER_BITS+3:0] take_tag,
  input  logic [1:0] reserve,
  output logic [4:0] credit,

  output logic [1:0] land_valid,
  output logic [1:0][3:0] land_slot,
  output logic [1:0][BUFFER_BITS+3:0] land_tag,

  input  logic [1:0][3:0] query_slot,
  output logic [1:0] query_hit,
  output logic [1:0] query_unprobed,
  output logic [1:0][5:0] query_index,
  output logic [WINDOW-1:0] resolved,
  input  logic release_valid,
  input  logic [BUFFER_BITS-1:0] release_buffer,

  output ct_req_t ct_req,
  input  ct_rsp_t ct_rsp,

  output logic [7:0] counted,
  output logic empty,
  output logic quiet
);

  localparam int W = WINDOW;
  localparam int AGE_BITS = W * (W - 1) / 2;
  localparam int FLIGHT = 6;
  // The select reads a registered bank and works two cycles ahead of the probe register, so the bank is taken from
  // the phase three cycles ahead
  localparam int AHEAD = (LANE + 3) % CT_SLOTS;

  function automatic int age_index(input int first, input int second);
    age_index = first * (2 * W - first - 1) / 2 + (second - first - 1);
  endfunction

  function automatic logic [W-1:0] lowest_one(input logic [W-1:0] bits);
    logic [W-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < W; shift = shift * 2) begin
      below = below | (below << shift);
    end
    lowest_one = bits & ~below;
  endfunction

  function automatic logic [W-1:0] highest_one(input logic [W-1:0] bits);
    logic [W-1:0] above;
    above = bits >> 1;
    for (int shift = 1; shift < W; shift = shift * 2) begin
      above = above | (above >> shift);
    end
    highest_one = bits & ~above;
  endfunction

  function automatic logic [3:0] slot_number(input logic [W-1:0] one_hot);
    slot_number = '0;
    for (int e = 0; e < W; e++) begin
      if (one_hot[e]) begin
        slot_number = slot_number | 4'(e);
      end
    end
  endfunction

  function automatic logic [4:0] popcount(input logic [W-1:0] bits);
    popcount = '0;
    for (int e = 0; e < W; e++) begin
      popcount = popcount + 5'(bits[e]);
    end
  endfunction

  // Entries
  logic [W-1:0] entry_valid;
  logic [W-1:0][31:0] entry_word;
  logic [W-1:0][3:0] entry_bank;
  logic [W-1:0][7:0] entry_count;
  logic [W-1:0] entry_waiting;
  logic [W-1:0] entry_resolved;
  logic [W-1:0] entry_hit;
  logic [W-1:0] entry_unprobed;
  logic [W-1:0][BUFFER_BITS-1:0] entry_buffer;
  logic [AGE_BITS-1:0] older;

  // Merge stage registers
  logic [1:0] merge_valid;
  logic [1:0][31:0] merge_word;
  logic [1:0][BUFFER_BITS+3:0] merge_tag;
  logic [1:0][1:0] merge_bank;
  logic [1:0][W-1:0] merge_match;
  logic [1:0][1:0] merge_previous;
  logic merge_pair;
  logic [1:0][W-1:0] land_last;

  // Issue and answers
  logic [3:0] target;
  logic [W-1:0] issue_slot;
  logic issue_retry;
  logic [3:0] issue_bank;
  logic [FLIGHT-1:0] flight_valid;
  logic [FLIGHT-1:0][3:0] flight_slot;
  logic [FLIGHT-1:1][31:0] flight_word;
  logic [FLIGHT-1:1][7:0] flight_count;
  logic [FLIGHT-1:1][3:0] flight_bank;
  ct_rsp_t answer;

  // Build retries, one for each bank
  logic [3:0] retry_valid;
  logic [3:0][31:0] retry_word;
  logic [3:0][7:0] retry_count;
  logic [3:0][6:0] retry_row;

  // Credits
  logic [4:0] freed_count;
  logic [1:0] returned_count;

  // Compare stage
  logic [1:0][W-1:0] compare_window;
  logic [1:0][1:0] compare_previous;
  logic compare_pair;
  logic [1:0][8:0] take_hash;

  always_comb begin
    take_hash[0] = word_hash(take_word[0]);
    take_hash[1] = word_hash(take_word[1]);
    for (int x = 0; x < 2; x++) begin
      for (int e = 0; e < W; e++) begin
        compare_window[x][e] = entry_valid[e] & (take_word[x] == entry_word[e]);
      end
      for (int y = 0; y < 2; y++) begin
        compare_previous[x][y] = merge_valid[y] & (take_word[x] == merge_word[y]);
      end
    end
    compare_pair = take_word[0] == take_word[1];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= '0;
    end else begin
      merge_valid <= clear ? 2'b00 : take_valid;
    end
  end

  logic merge_clk;

  pce_clock_gate u_merge_gate (
    .clk(clk),
    .enable((|take_valid) | ~reset_n),
    .test_enable(test_enable),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (!reset_n) begin
      merge_word <= '0;
      merge_tag <= '0;
      merge_bank <= '0;
      merge_match <= '0;
      merge_previous <= '0;
      merge_pair <= 1'b0;
    end else begin
      merge_word <= take_word;
      merge_tag <= take_tag;
      merge_bank[0] <= take_hash[0][1:0];
      merge_bank[1] <= take_hash[1][1:0];
      merge_match <= compare_window;
      merge_previous <= compare_previous;
      merge_pair <= compare_pair;
    end
  end

  // Merge stage
  logic land_enable;
  logic [W-1:0] mergeable;
  logic [W-1:0] free_low;
  logic [W-1:0] free_high;
  logic [1:0][W-1:0] match;
  logic [1:0] merged;
  logic fold;
  logic [1:0] allocate;
  logic [1:0][W-1:0] new_entry;
  logic [1:0][W-1:0] taken;
  logic [1:0][W-1:0] land;

  // The credits leave a free entry for every word in this stage, two different ones for a pair, so each word is
  // written into its free entry before it is known to need it, and only the valid bit waits for the merge.
  assign land_enable = encode | ~stopped;

  always_comb begin
    for (int e = 0; e < W; e++) begin
      mergeable[e] = entry_valid[e] & (encode | (~issue_slot[e] & ~(&entry_count[e][7:1])));
    end
    free_low = lowest_one(~entry_valid);
    free_high = highest_one(~entry_valid);

    for (int x = 0; x < 2; x++) begin
      match[x] = merge_match[x];
      if (merge_previous[x][0]) begin
        match[x] = match[x] | land_last[0];
      end
      if (merge_previous[x][1]) begin
        match[x] = match[x] | land_last[1];
      end
      match[x] = match[x] & mergeable & {W{merge_valid[x] & land_enable}};
      merged[x] = |match[x];
    end

    fold = merge_valid[0] & merge_valid[1] & merge_pair;
    allocate[0] = merge_valid[0] & land_enable & ~merged[0];
    allocate[1] = merge_valid[1] & land_enable & ~fold & ~merged[1];
    new_entry[0] = allocate[0] ? free_low : '0;
    new_entry[1] = allocate[1] ? free_high : '0;
    taken[0] = merge_valid[0] ? free_low : '0;
    taken[1] = merge_valid[1] ? free_high : '0;
    land[0] = merged[0] ? match[0] : free_low;
    if (fold) begin
      land[1] = land[0];
    end else if (merged[1]) begin
      land[1] = match[1];
    end else begin
      land[1] = free_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      land_last <= '0;
    end else if (clear) begin
      land_last <= '0;
    end else begin
      land_last <= land;
    end
  end

  assign land_valid = merge_valid & {2{land_enable}};
  assign land_slot[0] = slot_number(land[0]);
  assign land_slot[1] = slot_number(land[1]);
  assign land_tag = merge_tag;

  // Oldest waiting entry of the bank owned two cycles ahead
  logic [3:0] phase_sum;
  logic [3:0] target_next;
  logic [W-1:0] candidate;
  logic [W-1:0] oldest;

  always_comb begin
    phase_sum = 4'(ct_phase) + 4'(AHEAD);
    if (phase_sum >= 4'(CT_SLOTS)) begin
      phase_sum = phase_sum - 4'(CT_SLOTS);
    end
    target_next = (phase_sum < 4'd4) ? (4'b0001 << phase_sum[1:0]) : 4'b0000;
  end

  always_comb begin
    for (int e = 0; e < W; e++) begin
      candidate[e] = entry_valid[e] & entry_waiting[e] & (|(entry_bank[e] & target));
    end
    for (int e = 0; e < W; e++) begin
      oldest[e] = candidate[e];
      for (int j = 0; j < W; j++) begin
        if (j < e) begin
          oldest[e] = oldest[e] & (~candidate[j] | ~older[age_index(j, e)]);
        end else if (j > e) begin
          oldest[e] = oldest[e] & (~candidate[j] | older[age_index(e, j)]);
        end
      end
    end
  end

  // A retry is older than every waiting entry of its bank, so it goes first
  logic retry_ready;

  assign retry_ready = ~encode & (|(retry_valid & target));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      target <= '0;
      issue_slot <= '0;
      issue_retry <= 1'b0;
      issue_bank <= '0;
    end else begin
      target <= target_next;
      issue_slot <= (clear | retry_ready) ? '0 : oldest;
      issue_retry <= ~clear & retry_ready;
      issue_bank <= target;
    end
  end

  // Probe register
  logic stop_any;
  logic issue;
  ct_req_t request;
  logic [8:0] request_home;
  logic [3:0] request_bank;

  assign stop_any = stop | stopped;
  assign issue = ((|issue_slot) | issue_retry) & ~stop_any & ~clear;

  always_comb begin
    request = '0;
    for (int e = 0; e < W; e++) begin
      if (issue_slot[e]) begin
        request.word = request.word | entry_word[e];
        request.count = request.count | entry_count[e];
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (issue_retry & issue_bank[b]) begin
        request.row = request.row | retry_row[b];
        request.word = request.word | retry_word[b];
        request.count = request.count | retry_count[b];
      end
    end
    request_home = word_hash(request.word);
    if (!issue_retry) begin
      request.row = request_home[8:2];
    end
    request.valid = issue;
    request.encode = encode;
    request.depth2 = issue_retry;
    if (encode) begin
      request.count = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ct_req <= '0;
      request_bank <= '0;
      flight_valid <= '0;
      flight_slot <= '0;
      answer <= '0;
    end else begin
      ct_req <= request;
      request_bank <= issue_bank;
      flight_valid <= {flight_valid[FLIGHT-2:0], issue};
      flight_slot <= {flight_slot[FLIGHT-2:0], slot_number(issue_slot)};
      answer <= ct_rsp;
    end
  end

  // Words and counts of build probes in flight, for retries and the unresolved count
  logic flight_clk;

  pce_clock_gate u_flight_gate (
    .clk(clk),
    .enable(ct_req.valid | (|flight_valid[FLIGHT-2:0]) | ~reset_n),
    .test_enable(test_enable),
    .gated_clk(flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    if (!reset_n) begin
      flight_word <= '0;
      flight_count <= '0;
      flight_bank <= '0;
    end else begin
      flight_word <= {flight_word[FLIGHT-2:1], ct_req.word};
      flight_count <= {flight_count[FLIGHT-2:1], ct_req.count};
      flight_bank <= {flight_bank[FLIGHT-2:1], request_bank};
    end
  end

  // Answers in the result register
  logic [W-1:0] answer_slot;
  logic answer_done;
  logic answer_retry;
  logic answer_hit;
  logic [W-1:0] release_slot;
  logic [W-1:0] free_now;
  logic issue_free;
  logic release_pending;
  logic [BUFFER_BITS-1:0] release_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_pending <= 1'b0;
      release_line <= '0;
    end else begin
      release_pending <= release_valid & ~clear;
      release_line <= release_buffer;
    end
  end

  always_comb begin
    answer_slot = '0;
    answer_slot[flight_slot[FLIGHT-1]] = answer.valid & encode;
    answer_done = answer.valid & ~encode & ((answer.outcome == CT_COUNTED) | (answer.outcome == CT_DROPPED));
    answer_retry = answer.valid & ~encode & (answer.outcome == CT_RETRY);
    answer_hit = encode & (answer.outcome == CT_HIT);
    for (int e = 0; e < W; e++) begin
      release_slot[e] = release_pending & entry_valid[e] & (entry_buffer[e] == release_line)
                        & ~match[0][e] & ~match[1][e];
    end
    issue_free = issue & ~encode & ~issue_retry;
    free_now = release_slot;
  end

  // Retries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retry_valid <= '0;
      retry_word <= '0;
      retry_count <= '0;
      retry_row <= '0;
    end else if (clear) begin
      retry_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (issue & issue_retry & issue_bank[b]) begin
          retry_valid[b] <= 1'b0;
        end
        if (answer_retry & ~stop_any & flight_bank[FLIGHT-1][b]) begin
          retry_valid[b] <= 1'b1;
          retry_word[b] <= flight_word[FLIGHT-1];
          retry_count[b] <= flight_count[FLIGHT-1];
          retry_row[b] <= answer.link;
        end
      end
    end
  end

  // Entry state

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_count <= '0;
      entry_waiting <= '0;
      entry_resolved <= '0;
      entry_hit <= '0;
      entry_unprobed <= '0;
      entry_buffer <= '0;
    end else if (clear) begin
      entry_valid <= '0;
      entry_waiting <= '0;
    end else begin
      for (int e = 0; e < W; e++) begin
        if (taken[0][e] | taken[1][e]) begin
          entry_valid[e] <= new_entry[0][e] | new_entry[1][e];
          entry_waiting[e] <= ~(encode & stop_any);
          entry_resolved[e] <= encode & stop_any;
          entry_hit[e] <= 1'b0;
          entry_unprobed[e] <= encode & stop_any;
          if (taken[0][e]) begin
            entry_count[e] <= fold ? 8'd2 : 8'd1;
            entry_buffer[e] <= merge_tag[0][BUFFER_BITS+3:4];
          end else begin
            entry_count[e] <= 8'd1;
            entry_buffer[e] <= merge_tag[1][BUFFER_BITS+3:4];
          end
        end else begin
          if (free_now[e]) begin
            entry_valid[e] <= 1'b0;
          end

          if (match[0][e] | match[1][e]) begin
            if (encode) begin
              entry_buffer[e] <= merge_tag[0][BUFFER_BITS+3:4];
            end else begin
              entry_count[e] <= entry_count[e] + 8'(match[0][e]) + 8'(match[1][e]);
            end
          end

          if (issue & issue_slot[e]) begin
            entry_waiting[e] <= 1'b0;
            if (!encode) begin
              entry_valid[e] <= 1'b0;
            end
          end

          // Entries still waiting at the encode cap are coded raw
          if (encode & stop & entry_waiting[e]) begin
            entry_waiting[e] <= 1'b0;
            entry_resolved[e] <= 1'b1;
            entry_unprobed[e] <= 1'b1;
          end

          if (answer_slot[e]) begin
            entry_resolved[e] <= 1'b1;
            entry_hit[e] <= answer_hit;
            entry_count[e] <= {2'b00, answer.index};
          end
        end
      end
    end
  end

  // Word and bank of each entry, loaded only when the entry may be taken
  for (genvar e = 0; e < W; e++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = taken[0][e] | taken[1][e] | ~reset_n;

    pce_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [31:0] word_bits;
    logic [3:0] bank_bits;

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        word_bits <= '0;
        bank_bits <= '0;
      end else if (taken[0][e]) begin
        word_bits <= merge_word[0];
        bank_bits <= 4'b0001 << merge_bank[0];
      end else begin
        word_bits <= merge_word[1];
        bank_bits <= 4'b0001 << merge_bank[1];
      end
    end

    assign entry_word[e] = word_bits;
    assign entry_bank[e] = bank_bits;
  end

  // A new entry is younger than every other, and word 0 of a pair is older than word 1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < W; i++) begin
        for (int j = i + 1; j < W; j++) begin
          if ((taken[0][i] | taken[1][i]) & (taken[0][j] | taken[1][j])) begin
            older[age_index(i, j)] <= taken[0][i];
          end else if (taken[0][i] | taken[1][i]) begin
            older[age_index(i, j)] <= 1'b0;
          end else if (taken[0][j] | taken[1][j]) begin
            older[age_index(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // Credits count the free entries less two for each take on its way in
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= 5'(W);
      freed_count <= '0;
      returned_count <= '0;
      counted <= '0;
    end else if (clear) begin
      credit <= 5'(W);
      freed_count <= '0;
      returned_count <= '0;
      counted <= '0;
    end else begin
      credit <= credit + freed_count + 5'(returned_count) + 5'(issue_free) - 5'(reserve);
      freed_count <= popcount(free_now);
      returned_count <= ((|merge_valid) ? 2'd2 : 2'd0) - {1'b0, allocate[0]} - {1'b0, allocate[1]};
      counted <= answer_done ? flight_count[FLIGHT-1] : 8'd0;
    end
  end

  // Lookups of the line packer
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      query_hit[x] = entry_hit[query_slot[x]];
      query_unprobed[x] = entry_unprobed[query_slot[x]];
      query_index[x] = entry_count[query_slot[x]][5:0];
    end
  end

  assign resolved = entry_resolved;
  assign empty = ~|entry_valid & ~|retry_valid;
  assign quiet = ~|merge_valid & ~|flight_valid & ~answer.valid & (counted == 8'd0) & ~release_pending;

  // Checks
  logic [3:0] owned_sum;
  logic [8:0] request_hash;

  always_comb begin
    owned_sum = 4'(ct_phase) + 4'(LANE % CT_SLOTS);
    if (owned_sum >= 4'(CT_SLOTS)) begin
      owned_sum = owned_sum - 4'(CT_SLOTS);
    end
    request_hash = word_hash(ct_req.word);
  end

  // Every count-table answer arrives exactly 4 cycles after its request (design review R4)
  a_answer_latency: assert property (@(posedge clk) disable iff (!reset_n) ct_rsp.valid == flight_valid[4]);

  a_answer_kind: assert property (@(posedge clk) disable iff (!reset_n)
    answer.valid |-> (encode ? (answer.outcome == CT_HIT || answer.outcome == CT_MISS)
                             : (answer.outcome == CT_COUNTED || answer.outcome == CT_DROPPED
                                || answer.outcome == CT_RETRY)));

  a_owned_bank: assert property (@(posedge clk) disable iff (!reset_n)
    ct_req.valid |-> (owned_sum < 4'd4 && request_hash[1:0] == owned_sum[1:0]
                      && (ct_req.depth2 || request_hash[8:2] == ct_req.row)));

  a_single_match: assert property (@(posedge clk) disable iff (!reset_n)
    $onehot0(match[0]) && $onehot0(match[1]));

  a_free_entry: assert property (@(posedge clk) disable iff (!reset_n)
    (!merge_valid[0] || free_low != '0) && (!merge_valid[1] || free_high != '0)
    && (!(merge_valid[0] && merge_valid[1]) || free_low != free_high));

  a_retry_free: assert property (@(posedge clk) disable iff (!reset_n)
    (answer_retry && !stop_any)
      |-> (retry_valid & flight_bank[FLIGHT-1] & ~(issue && issue_retry ? issue_bank : 4'b0000)) == '0);

  a_issue_bank: assert property (@(posedge clk) disable iff (!reset_n)
    issue |-> (4'b0001 << request_home[1:0]) == issue_bank);

  a_release_resolved: assert property (@(posedge clk) disable iff (!reset_n)
    (release_slot & ~entry_resolved) == '0);

endmodule
