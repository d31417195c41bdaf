// The window of an encode lane holds up to 16 distinct words for the count table. A taken word is compared with every
// entry in one cycle and, in the next, merged into an equal entry (in build only one that still waits) or written into
// a free one; the two words of a pair come together when they are equal. Each cycle the oldest waiting entry of the
// bank owned two cycles later is selected and then issued from the probe register. An entry stays until its answer:
// in build it leaves when counted or dropped and waits again for a retry, in encode it keeps the answer until the lines
// that use it have been packed.

module pce_enc_window
  import pce_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,
  input  logic [2:0] ct_phase,
  input  logic clear,
  input  logic encode,
  input  logic stop,
  input  logic stopped,

  // Word in the take register, with its line tag and place
  input  logic take_valid,
  input  logic [31:0] take_word,
  input  logic take_both,
  input  logic [5:0] take_tag,
  output logic room,

  // Entry of the word in the merge stage, with its buffer and place
  output logic land_valid,
  output logic [3:0] land_slot,
  output logic land_both,
  output logic [4:0] land_tag,

  input  logic [1:0][3:0] query_slot,
  output logic [1:0] query_hit,
  output logic [1:0] query_unprobed,
  output logic [1:0][5:0] query_index,
  input  logic [1:0] answered_clear,
  output logic [1:0] answered,
  input  logic release_valid,
  input  logic [1:0] release_line,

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
  logic [W-1:0][1:0] entry_bank;
  logic [W-1:0] entry_depth2;
  logic [W-1:0] entry_waiting;

  // Build and encode share two fields of each entry. The first holds the multiplicity in build and the answer in
  // encode, the second the link row of a retry in build and the answer state and the lines that use the entry in
  // encode. An entry takes at most 15 equal words, and a further one starts a new entry.
  logic [W-1:0][7:0] entry_count;
  logic [W-1:0][6:0] entry_row;
  logic [W-1:0] entry_hit;
  logic [W-1:0] entry_unprobed;
  logic [W-1:0] entry_resolved;
  logic [W-1:0][1:0] entry_line;
  logic [W-1:0][1:0] entry_used;

  always_comb begin
    for (int e = 0; e < W; e++) begin
      entry_hit[e] = entry_count[e][7];
      entry_unprobed[e] = entry_count[e][6];
      entry_resolved[e] = entry_row[e][0];
      entry_line[e] = entry_row[e][2:1];
      entry_used[e] = entry_row[e][4:3];
    end
  end
  logic [AGE_BITS-1:0] older;

  // Merge stage registers
  logic merge_valid;
  logic [31:0] merge_word;
  logic merge_both;
  logic [5:0] merge_tag;
  logic [1:0] merge_bank;
  logic [W-1:0] merge_match;
  logic merge_previous;
  logic [W-1:0] land_last;

  // Issue and answers
  logic [3:0] target;
  logic [W-1:0] issue_slot;
  logic [FLIGHT-1:0] flight_valid;
  logic [FLIGHT-1:0][3:0] flight_slot;
  ct_rsp_t answer;
  logic stop_any;
  logic issue;

  assign stop_any = stop | stopped;
  assign issue = (|issue_slot) & ~stop_any & ~clear;

  // Compare stage
  logic [W-1:0] compare_window;
  logic compare_previous;

  always_comb begin
    for (int e = 0; e < W; e++) begin
      compare_window[e] = entry_valid[e] & (take_word == entry_word[e]);
    end
    compare_previous = merge_valid & (take_word == merge_word);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= take_valid & ~clear;
    end
  end

  logic merge_clk;

  pce_clock_gate u_merge_gate (
    .clk(clk),
    .enable(take_valid),
    .test_enable(test_enable),
    .gated_clk(merge_clk)
  );

  // Data registers without reset: they count only through the valid flags
  always_ff @(posedge merge_clk) begin
    merge_word <= take_word;
    merge_both <= take_both;
    merge_tag <= take_tag;
    merge_bank <= 2'(word_hash(take_word));
    merge_match <= compare_window;
    merge_previous <= compare_previous;
  end

  // Merge stage
  logic land_enable;
  logic [W-1:0] mergeable;
  logic [W-1:0] free;
  logic [W-1:0] match;
  logic merged;
  logic allocate;
  logic [W-1:0] new_entry;
  logic [W-1:0] land;

  // The word is written into the lowest free entry before the merge is known, and only the valid bit waits for the
  // merge. An entry that is issued or in flight takes no further word.
  assign land_enable = encode | ~stopped;

  always_comb begin
    free = lowest_one(~entry_valid);
    for (int e = 0; e < W; e++) begin
      mergeable[e] = entry_valid[e] & (encode | (entry_waiting[e] & ~issue_slot[e] & (entry_count[e][3:0] < 4'd14)));
    end
    match = merge_match | (merge_previous ? land_last : '0);
    // A word can have two waiting entries after a retry, so only one of them takes it
    match = lowest_one(match & mergeable & {W{merge_valid & land_enable}});
    merged = |match;
    allocate = merge_valid & land_enable & ~merged;
    new_entry = allocate ? free : '0;
    land = merged ? match : free;
  end

  always_ff @(posedge clk) begin
    land_last <= (merge_valid & land_enable) ? land : '0;
  end

  assign land_valid = merge_valid & land_enable;
  assign land_slot = slot_number(land);
  assign land_both = merge_both;
  assign land_tag = {merge_tag[5], merge_tag[3:0]};

  // Free entries for the take decision, less the words on their way in
  logic [4:0] free_entries;
  logic allocate_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_entries <= 5'(W);
      allocate_last <= 1'b0;
    end else begin
      free_entries <= popcount(~entry_valid);
      allocate_last <= allocate & ~clear;
    end
  end

  assign room = free_entries > 5'(allocate_last) + 5'(merge_valid) + 5'(take_valid);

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
      candidate[e] = entry_valid[e] & entry_waiting[e] & target[entry_bank[e]];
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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      target <= '0;
      issue_slot <= '0;
    end else begin
      target <= target_next;
      issue_slot <= (clear | stop_any) ? '0 : oldest;
    end
  end

  // Probe register
  ct_req_t request;
  logic request_depth2;
  logic [6:0] request_row;

  always_comb begin
    request = '0;
    request_depth2 = 1'b0;
    request_row = '0;
    for (int e = 0; e < W; e++) begin
      if (issue_slot[e]) begin
        request.word = request.word | entry_word[e];
        request.count[3:0] = request.count[3:0] | entry_count[e][3:0];
        request_row = request_row | entry_row[e];
        request_depth2 = request_depth2 | entry_depth2[e];
      end
    end
    request.row = request_depth2 ? request_row : 7'(word_hash(request.word) >> 2);
    request.valid = issue;
    request.encode = encode;
    request.depth2 = request_depth2;
    if (encode) begin
      request.count = '0;
    end
  end

  // The probe register holds the request inverted, as the flip-flops have only an inverted output
  ct_req_t request_data_n;
  logic request_valid;
  ct_rsp_t answer_data;
  logic answer_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      flight_valid <= '0;
      answer_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      flight_valid <= {flight_valid[FLIGHT-2:0], issue};
      answer_valid <= ct_rsp.valid;
    end
  end

  always_ff @(posedge clk) begin
    request_data_n <= ~request;
    flight_slot <= {flight_slot[FLIGHT-2:0], slot_number(issue_slot)};
    answer_data <= ct_rsp;
  end

  always_comb begin
    ct_req = ~request_data_n;
    ct_req.valid = request_valid;
    answer = answer_data;
    answer.valid = answer_valid;
  end

  // Answers in the result register
  logic [W-1:0] answer_slot;
  logic answer_done;
  logic answer_retry;
  logic answer_hit;
  logic [3:0] answer_count;
  logic [W-1:0] release_slot;
  logic release_pending;
  logic [1:0] release_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_pending <= 1'b0;
      release_tag <= '0;
    end else begin
      release_pending <= release_valid & ~clear;
      release_tag <= release_line;
    end
  end

  always_comb begin
    answer_slot = '0;
    answer_slot[flight_slot[FLIGHT-1]] = answer.valid;
    answer_done = ~encode & ((answer.outcome == CT_COUNTED) | (answer.outcome == CT_DROPPED));
    answer_retry = ~encode & (answer.outcome == CT_RETRY);
    answer_hit = encode & (answer.outcome == CT_HIT);
    answer_count = '0;
    for (int e = 0; e < W; e++) begin
      if (answer_slot[e]) begin
        answer_count = answer_count | entry_count[e][3:0];
      end
      release_slot[e] = release_pending & entry_valid[e] & (entry_line[e] == release_tag) & ~match[e];
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_waiting <= '0;
    end else if (clear) begin
      entry_valid <= '0;
      entry_waiting <= '0;
    end else begin
      for (int e = 0; e < W; e++) begin
        if (new_entry[e]) begin
          entry_valid[e] <= 1'b1;
          entry_waiting[e] <= ~(encode & stop_any);
        end else begin
          if (release_slot[e]) begin
            entry_valid[e] <= 1'b0;
          end
          if (issue & issue_slot[e]) begin
            entry_waiting[e] <= 1'b0;
          end
          // Entries still waiting at the encode cap are coded raw
          if (encode & stop) begin
            entry_waiting[e] <= 1'b0;
          end
          if (answer_slot[e] & answer_retry) begin
            entry_waiting[e] <= ~stop_any;
          end
          if (answer_slot[e] & answer_done) begin
            entry_valid[e] <= 1'b0;
          end
        end
      end
    end
  end

  // The other fields are set when an entry is written, so they need no reset
  always_ff @(posedge clk) begin
    for (int e = 0; e < W; e++) begin
      if (new_entry[e]) begin
        entry_depth2[e] <= 1'b0;
        if (encode) begin
          entry_row[e] <= {2'b00, merge_tag[5], ~merge_tag[5], merge_tag[5:4], stop_any};
        end
      end else if (encode) begin
        for (int b = 0; b < 2; b++) begin
          if (answered_clear[b]) begin
            entry_row[e][3+b] <= 1'b0;
          end
        end
        if (match[e]) begin
          entry_row[e][2:1] <= merge_tag[5:4];
          entry_row[e][3+int'(merge_tag[5])] <= 1'b1;
        end
        if ((stop & entry_waiting[e]) | answer_slot[e]) begin
          entry_row[e][0] <= 1'b1;
        end
      end else begin
        if (answer_slot[e] & answer_retry) begin
          entry_depth2[e] <= 1'b1;
          entry_row[e] <= answer.link;
        end
      end
    end
  end

  // Word and bank of each entry, written into the free entry that the word may take
  for (genvar e = 0; e < W; e++) begin : g_entry
    logic entry_clk;
    logic [31:0] word_bits;
    logic [1:0] bank_bits;

    pce_clock_gate u_clock_gate (
      .clk(clk),
      .enable(merge_valid & free[e]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_bits <= merge_word;
      bank_bits <= merge_bank;
    end

    assign entry_word[e] = word_bits;
    assign entry_bank[e] = bank_bits;

    // The count field is always written whole, at allocation, merge, cap or answer
    logic count_load;
    logic count_clk;
    logic [7:0] count_bits;

    assign count_load = new_entry[e] | (encode ? ((stop & entry_waiting[e]) | answer_slot[e]) : match[e]);

    pce_clock_gate u_count_gate (
      .clk(clk),
      .enable(count_load),
      .test_enable(test_enable),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (new_entry[e]) begin
        count_bits <= encode ? {1'b0, stop_any, 6'd0} : {6'd0, merge_both, ~merge_both};
      end else if (!encode) begin
        count_bits <= {4'd0, count_bits[3:0] + {2'd0, merge_both, ~merge_both}};
      end else if (answer_slot[e]) begin
        count_bits <= {answer_hit, 1'b0, answer.index};
      end else begin
        count_bits <= {1'b0, 1'b1, 6'd0};
      end
    end

    assign entry_count[e] = count_bits;
  end

  // Lines of each buffer that use an entry still waiting for its answer
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      answered[b] = 1'b1;
      for (int e = 0; e < W; e++) begin
        answered[b] = answered[b] & ~(entry_valid[e] & entry_used[e][b] & ~entry_resolved[e]);
      end
    end
  end

  // A new entry is younger than every other
  always_ff @(posedge clk) begin
    for (int i = 0; i < W; i++) begin
      for (int j = i + 1; j < W; j++) begin
        if (merge_valid & free[i]) begin
          older[age_index(i, j)] <= 1'b0;
        end else if (merge_valid & free[j]) begin
          older[age_index(i, j)] <= 1'b1;
        end
      end
    end
  end

  // Multiplicity of build words that were counted or dropped
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counted <= '0;
    end else if (clear) begin
      counted <= '0;
    end else begin
      counted <= (answer.valid & answer_done) ? {4'd0, answer_count} : 8'd0;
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

  assign empty = ~|entry_valid;
  assign quiet = ~|merge_valid & ~|flight_valid & ~answer.valid & (counted == 8'd0) & ~release_pending
                 & ~(|issue_slot & ~stop_any);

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
  a_answer_latency: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    ct_rsp.valid == flight_valid[4]);

  a_answer_kind: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    answer.valid |-> (encode ? (answer.outcome == CT_HIT || answer.outcome == CT_MISS)
                             : (answer.outcome == CT_COUNTED || answer.outcome == CT_DROPPED
                                || answer.outcome == CT_RETRY)));

  a_answer_entry: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    answer.valid |-> ((answer_slot & entry_valid & ~entry_waiting & ~(encode ? entry_resolved : '0)) != '0));

  a_owned_bank: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    ct_req.valid |-> (owned_sum < 4'd4 && request_hash[1:0] == owned_sum[1:0]
                      && (ct_req.depth2 || request_hash[8:2] == ct_req.row)));

  a_free_entry: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !allocate || free != '0);

  a_merge_waiting: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (match & ~entry_valid) == '0 && (encode || (match & ~entry_waiting) == '0));

  a_release_resolved: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !encode || (release_slot & ~entry_resolved) == '0);

endmodule
