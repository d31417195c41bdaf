// Unit bench of the count-table banks, their crossbar and the dictionary unit

module pce_ct_bank_tb;
  import pce_pkg::*;

  localparam int M = CT_SLOTS;
  localparam int ROWS = 128;
  localparam int SLOTS = PENDING_DEPTH;
  localparam int HISTORY = 16;
  localparam int WATCHDOG = 400000;

  localparam int MODE_OFF = 0;
  localparam int MODE_HOT = 1;
  localparam int MODE_FILL = 2;
  localparam int MODE_ENCODE = 3;
  localparam int MODE_SCRIPT = 4;
  localparam int MODE_CHAIN = 5;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #0.5 clk = ~clk;

  // Units under test
  logic [2:0] page_phase;
  logic [2:0] ct_phase;
  ct_req_t [LANES-1:0] lane_req;
  ct_req_t [CT_BANKS-1:0] bank_req;
  ct_rsp_t [CT_BANKS-1:0] bank_rsp;
  ct_rsp_t [LANES-1:0] lane_rsp;
  logic clear;
  ct_move_t [CT_BANKS-1:0] move;
  logic [CT_BANKS-1:0] event_valid;
  logic [CT_BANKS-1:0][31:0] event_word;
  logic [CT_BANKS-1:0] idle;
  logic build_start;
  logic build_slot;
  logic [511:0] mask;
  logic queue_empty;
  logic move_start;
  logic move_done;
  logic [1:0][6:0] dict_count;
  logic pk_rd_req;
  logic [5:0] pk_rd_row;
  logic pk_rd_ack;
  logic [63:0] pk_rd_data;

  pce_schedule u_schedule (
    .clk        (clk),
    .reset_n    (reset_n),
    .page_phase (page_phase),
    .ct_phase   (ct_phase)
  );

  pce_ct_xbar u_ct_xbar (
    .clk      (clk),
    .reset_n  (reset_n),
    .ct_phase (ct_phase),
    .lane_req (lane_req),
    .bank_req (bank_req),
    .bank_rsp (bank_rsp),
    .lane_rsp (lane_rsp)
  );

  for (genvar c = 0; c < CT_BANKS; c++) begin : g_ct_bank
    pce_ct_bank #(
      .BANK (c)
    ) u_ct_bank (
      .clk         (clk),
      .reset_n     (reset_n),
      .req         (bank_req[c]),
      .rsp         (bank_rsp[c]),
      .clear       (clear),
      .move        (move[c]),
      .event_valid (event_valid[c]),
      .event_word  (event_word[c]),
      .idle        (idle[c])
    );
  end

  pce_dict u_dict (
    .clk         (clk),
    .reset_n     (reset_n),
    .build_start (build_start),
    .slot        (build_slot),
    .event_valid (event_valid),
    .event_word  (event_word),
    .mask        (mask),
    .queue_empty (queue_empty),
    .move_start  (move_start),
    .move        (move),
    .move_done   (move_done),
    .dict_count  (dict_count),
    .pk_rd_req   (pk_rd_req),
    .pk_rd_row   (pk_rd_row),
    .pk_rd_ack   (pk_rd_ack),
    .pk_rd_data  (pk_rd_data)
  );

  // Internal state, read for the table checks and for coverage
  logic [CT_BANKS-1:0][ROWS-1:0] peek_valid;
  logic [CT_BANKS-1:0] peek_rd_en;
  logic [CT_BANKS-1:0][6:0] peek_rd_row;
  logic [CT_BANKS-1:0] peek_wr_en;
  logic [CT_BANKS-1:0][6:0] peek_wr_row;
  logic [CT_BANKS-1:0][63:0] peek_wr_data;
  logic [CT_BANKS-1:0][63:0] peek_wr_mask;
  logic [CT_BANKS-1:0] peek_s3_write;
  logic [CT_BANKS-1:0][6:0] peek_s3_row;
  logic [CT_BANKS-1:0][63:0] peek_s3_entry;
  logic [CT_BANKS-1:0][SLOTS-1:0] peek_pending_valid;
  logic [CT_BANKS-1:0][SLOTS-1:0][6:0] peek_pending_row;
  logic [CT_BANKS-1:0][SLOTS-1:0][31:0] peek_pending_word;
  logic [CT_BANKS-1:0][SLOTS-1:0][7:0] peek_pending_count;
  logic [CT_BANKS-1:0] peek_s2_valid;
  logic [CT_BANKS-1:0] peek_hit_result;
  logic [CT_BANKS-1:0][SLOTS-1:0] peek_hit_pending;
  logic [CT_BANKS-1:0] peek_hit_write;

  for (genvar c = 0; c < CT_BANKS; c++) begin : g_peek
    assign peek_valid[c] = g_ct_bank[c].u_ct_bank.row_valid;
    assign peek_rd_en[c] = g_ct_bank[c].u_ct_bank.u_sram.rd_en;
    assign peek_rd_row[c] = g_ct_bank[c].u_ct_bank.u_sram.rd_row;
    assign peek_wr_en[c] = g_ct_bank[c].u_ct_bank.u_sram.wr_en;
    assign peek_wr_row[c] = g_ct_bank[c].u_ct_bank.u_sram.wr_row;
    assign peek_wr_data[c] = g_ct_bank[c].u_ct_bank.u_sram.wr_data;
    assign peek_wr_mask[c] = g_ct_bank[c].u_ct_bank.u_sram.wr_mask;
    assign peek_s3_write[c] = g_ct_bank[c].u_ct_bank.result_write;
    assign peek_s3_row[c] = g_ct_bank[c].u_ct_bank.result_row;
    assign peek_s3_entry[c] = g_ct_bank[c].u_ct_bank.result_entry;
    assign peek_pending_valid[c] = g_ct_bank[c].u_ct_bank.pending_valid;
    assign peek_pending_row[c] = g_ct_bank[c].u_ct_bank.pending_row;
    assign peek_pending_word[c] = g_ct_bank[c].u_ct_bank.pending_word;
    assign peek_pending_count[c] = g_ct_bank[c].u_ct_bank.pending_count;
    assign peek_s2_valid[c] = g_ct_bank[c].u_ct_bank.compare.valid;
    assign peek_hit_result[c] = g_ct_bank[c].u_ct_bank.compare_hit_result;
    assign peek_hit_pending[c] = g_ct_bank[c].u_ct_bank.compare_hit_pending;
    assign peek_hit_write[c] = g_ct_bank[c].u_ct_bank.compare_hit_write;
  end

  logic peek_dict_wr_en;
  logic [5:0] peek_dict_wr_row;
  logic [63:0] peek_dict_wr_data;
  logic [63:0] peek_dict_wr_mask;
  logic [CT_BANKS-1:0] peek_dict_same;
  logic [CT_BANKS-1:0] peek_dict_taken;
  logic [CT_BANKS-1:0] peek_dict_decide;

  assign peek_dict_wr_en = u_dict.u_new_dict.wr_en;
  assign peek_dict_wr_row = u_dict.u_new_dict.wr_row;
  assign peek_dict_wr_data = u_dict.u_new_dict.wr_data;
  assign peek_dict_wr_mask = u_dict.u_new_dict.wr_mask;
  assign peek_dict_same = u_dict.decide_same;
  assign peek_dict_taken = u_dict.decide_taken;
  assign peek_dict_decide = u_dict.decide_valid;

  // Random numbers, the same in every simulator
  int unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned below(int unsigned n);
    return rand32() % n;
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  // A word of bank b and home row r, neither zero nor narrow
  function automatic logic [31:0] word_for(int bank, int row);
    logic [31:0] w;
    logic [8:0] bucket;
    w = rand32();
    if (w[31:9] == 23'd0) begin
      w[20] = 1'b1;
    end
    bucket = {7'(row), 2'(bank)};
    w[8:0] = bucket ^ w[17:9] ^ w[26:18] ^ {4'b0000, w[31:27]};
    return w;
  endfunction

  int errors = 0;
  int cycle = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Reference of the banks: the table as the probes leave it one by one, and the occupancy of the pending buffer
  ct_entry_t ref_entry[CT_BANKS][ROWS];
  bit ref_valid[CT_BANKS][ROWS];
  bit ref_pending_valid[CT_BANKS][SLOTS];
  int ref_pending_row[CT_BANKS][SLOTS];
  bit ref_port_busy[CT_BANKS];
  ct_req_t request_history[CT_BANKS][HISTORY];
  ct_rsp_t expect_rsp[CT_BANKS];
  bit expect_event[CT_BANKS];
  logic [31:0] expect_event_word[CT_BANKS];
  ct_rsp_t answer[CT_BANKS][HISTORY];
  logic [SLOTS-1:0] previous_pending_valid[CT_BANKS];

  // Shadow of each memory, from its write port
  logic [63:0] shadow[CT_BANKS][ROWS];

  // Reference of the dictionary unit
  bit ref_mask[512];
  int ref_count[2];
  logic [31:0] ref_dict[2][DICT_WORDS];
  int ref_queue;
  int ref_slot;
  bit event_history_valid[HISTORY][CT_BANKS];
  logic [31:0] event_history_word[HISTORY][CT_BANKS];
  logic [63:0] dict_shadow[64];
  bit dict_shadow_written[64][2];

  // Lanes
  ct_req_t lane_sent[LANES][HISTORY];
  int lane_sent_bank[LANES][HISTORY];
  int outstanding = 0;

  typedef struct {
    ct_req_t request;
    int ready;
  } retry_t;

  retry_t retry_queue[CT_BANKS][$];
  ct_req_t script[CT_BANKS][$];
  logic [31:0] lookup_pool[CT_BANKS][$];

  int mode = MODE_OFF;
  bit serve_retries = 1'b1;
  int valid_percent = 90;
  int hot_rows[CT_BANKS][4];
  logic [31:0] hot_words[CT_BANKS][4][5];
  int hot_row_count = 3;
  int hot_word_count = 4;
  int big_count_percent = 3;
  int fill_event_percent = 20;

  // Move and packer-read checks
  int move_expect_next = 0;
  bit move_window = 1'b0;
  bit pk_pending = 1'b0;
  int pk_pending_row = 0;

  // Coverage of the cases that the streams must reach
  int cover_outcome[8];
  int cover_forward_result = 0;
  int cover_forward_pending = 0;
  int cover_forward_write = 0;
  int cover_forward_new = 0;
  int cover_drop_full_buffer = 0;
  int cover_drop_no_row = 0;
  int cover_depth2_count = 0;
  int cover_saturate = 0;
  int cover_kill = 0;
  int cover_kill_drain = 0;
  int cover_dict_full = 0;
  int cover_dict_queue = 0;
  int cover_dict_mask = 0;
  int cover_dict_same = 0;
  int cover_dict_several = 0;
  int cover_encode_hit = 0;
  int cover_encode_miss_mask = 0;

  function automatic int highest_free(int b);
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (!ref_valid[b][r]) begin
        return r;
      end
    end
    return -1;
  endfunction

  // One probe at the compare stage of bank b, in order
  task automatic reference_probe(int b, ct_req_t p, output ct_rsp_t r, output bit count_event, output bit wrote);
    ct_entry_t e;
    bit v;
    bit full;
    int free_row;
    int allocate_slot;
    int drain_slot;
    int kill_slot;
    logic [8:0] sum;
    int new_row;

    r = '0;
    count_event = 1'b0;
    wrote = 1'b0;
    new_row = -1;

    full = 1'b1;
    allocate_slot = -1;
    drain_slot = -1;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (!ref_pending_valid[b][j]) begin
        full = 1'b0;
        allocate_slot = j;
      end else begin
        drain_slot = j;
      end
    end
    free_row = highest_free(b);

    if (p.valid) begin
      r.valid = 1'b1;
      v = ref_valid[b][p.row];
      e = ref_entry[b][p.row];
      if (p.encode) begin
        if (v && e.word == p.word && e.dict_valid) begin
          r.outcome = CT_HIT;
          r.index = e.dict_index;
        end else begin
          r.outcome = CT_MISS;
        end
      end else if (!v) begin
        if (!p.depth2) begin
          e = '0;
          e.word = p.word;
          e.count = p.count;
          ref_entry[b][p.row] = e;
          ref_valid[b][p.row] = 1'b1;
          r.outcome = CT_COUNTED;
          count_event = p.count >= 8'd2;
          wrote = 1'b1;
        end else begin
          r.outcome = CT_DROPPED;
        end
      end else if (e.word == p.word) begin
        sum = {1'b0, e.count} + {1'b0, p.count};
        if (sum[8]) begin
          cover_saturate++;
        end
        count_event = (e.count < 8'd2) && (sum >= 9'd2);
        e.count = sum[8] ? 8'hFF : sum[7:0];
        ref_entry[b][p.row] = e;
        r.outcome = CT_COUNTED;
        wrote = 1'b1;
        if (p.depth2) begin
          cover_depth2_count++;
        end
      end else if (p.depth2) begin
        r.outcome = CT_DROPPED;
      end else if (e.link_valid) begin
        r.outcome = CT_RETRY;
        r.link = e.link;
      end else if (free_row >= 0 && !full) begin
        e.link_valid = 1'b1;
        e.link = 7'(free_row);
        ref_entry[b][p.row] = e;
        e = '0;
        e.word = p.word;
        e.count = p.count;
        ref_entry[b][free_row] = e;
        ref_valid[b][free_row] = 1'b1;
        new_row = free_row;
        r.outcome = CT_COUNTED;
        count_event = p.count >= 8'd2;
        wrote = 1'b1;
      end else begin
        r.outcome = CT_DROPPED;
        if (full) begin
          cover_drop_full_buffer++;
        end else begin
          cover_drop_no_row++;
        end
      end
      cover_outcome[r.outcome]++;
    end

    // Pending buffer: a write-back of a pending row takes that entry out, a free write port drains the lowest slot
    kill_slot = -1;
    if (wrote) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (ref_pending_valid[b][j] && ref_pending_row[b][j] == int'(p.row)) begin
          kill_slot = j;
        end
      end
    end
    if (kill_slot >= 0) begin
      cover_kill++;
      ref_pending_valid[b][kill_slot] = 1'b0;
    end
    if (!ref_port_busy[b] && drain_slot >= 0) begin
      if (drain_slot == kill_slot) begin
        cover_kill_drain++;
      end
      ref_pending_valid[b][drain_slot] = 1'b0;
    end
    if (new_row >= 0) begin
      ref_pending_valid[b][allocate_slot] = 1'b1;
      ref_pending_row[b][allocate_slot] = new_row;
    end
  endtask

  // A row's value as the bank holds it: the memory, under the pending buffer and the result register
  function automatic logic [63:0] effective_entry(int b, int row);
    logic [63:0] e;
    ct_entry_t p;
    e = shadow[b][row];
    for (int j = 0; j < SLOTS; j++) begin
      if (peek_pending_valid[b][j] && peek_pending_row[b][j] == 7'(row)) begin
        p = '0;
        p.word = peek_pending_word[b][j];
        p.count = peek_pending_count[b][j];
        e = p;
      end
    end
    if (peek_s3_write[b] && peek_s3_row[b] == 7'(row)) begin
      e = peek_s3_entry[b];
    end
    return e;
  endfunction

  task automatic check_table(int b, string when);
    logic [63:0] e;
    for (int row = 0; row < ROWS; row++) begin
      if (peek_valid[b][row] !== ref_valid[b][row]) begin
        fail($sformatf("%s: bank %0d row %0d valid %b, expected %b", when, b, row, peek_valid[b][row],
                       ref_valid[b][row]));
      end else if (ref_valid[b][row]) begin
        e = effective_entry(b, row);
        if (e !== ref_entry[b][row]) begin
          fail($sformatf("%s: bank %0d row %0d holds %h, expected %h", when, b, row, e, ref_entry[b][row]));
        end
      end
    end
  endtask

  // Dictionary decisions, two cycles after the banks' event registers, in bank order
  task automatic reference_dict(int slot_now);
    int taken;
    int start_queue;
    logic [8:0] h;
    int events;
    taken = 0;
    events = 0;
    start_queue = ref_queue;
    for (int c = 0; c < CT_BANKS; c++) begin
      if (event_history_valid[(cycle - 2) % HISTORY][c]) begin
        events++;
        h = word_hash(event_history_word[(cycle - 2) % HISTORY][c]);
        if (ref_mask[h]) begin
          cover_dict_mask++;
        end else if (ref_count[slot_now] >= DICT_WORDS) begin
          cover_dict_full++;
        end else if (start_queue + taken >= DICT_QUEUE_DEPTH) begin
          cover_dict_queue++;
        end else begin
          ref_dict[slot_now][ref_count[slot_now]] = event_history_word[(cycle - 2) % HISTORY][c];
          ref_count[slot_now]++;
          ref_mask[h] = 1'b1;
          taken++;
        end
      end
    end
    if (events > 1) begin
      cover_dict_several++;
    end
    ref_queue = start_queue + taken - ((start_queue > 0) ? 1 : 0);
  endtask

  // Probe of a stream for bank b in the coming cycle
  function automatic ct_req_t stream_probe(int b);
    ct_req_t p;
    int h;
    int row;
    p = '0;
    if (serve_retries && retry_queue[b].size() > 0 && retry_queue[b][0].ready <= cycle + 1 && chance(70)) begin
      p = retry_queue[b].pop_front().request;
      return p;
    end
    case (mode)
      MODE_HOT: begin
        if (chance(valid_percent)) begin
          h = int'(below(hot_row_count));
          p.valid = 1'b1;
          p.row = 7'(hot_rows[b][h]);
          p.word = hot_words[b][h][below(hot_word_count)];
          p.count = chance(big_count_percent) ? 8'(200 + below(56)) : 8'(1 + below(3));
          if (chance(2)) begin
            p.depth2 = 1'b1;
            p.row = 7'(below(ROWS));
          end
        end
      end
      MODE_FILL: begin
        if (chance(valid_percent)) begin
          row = int'(below(ROWS));
          p.valid = 1'b1;
          p.row = 7'(row);
          if (lookup_pool[b].size() > 0 && chance(30)) begin
            p.word = lookup_pool[b][below(lookup_pool[b].size())];
            p.row = 7'(word_hash(p.word) >> 2);
          end else begin
            p.word = word_for(b, row);
            lookup_pool[b].push_back(p.word);
          end
          p.count = chance(fill_event_percent) ? 8'd2 : 8'd1;
        end
      end
      // Rows next to the free end of the table, which were just taken or are about to be
      MODE_CHAIN: begin
        if (chance(valid_percent)) begin
          row = highest_free(b);
          if (row < 0 || chance(40)) begin
            row = int'(below(ROWS));
          end else begin
            row = row + int'(below(4));
            if (row >= ROWS) begin
              row = ROWS - 1;
            end
          end
          p.valid = 1'b1;
          p.row = 7'(row);
          if (chance(25)) begin
            for (int i = 0; i < lookup_pool[b].size(); i++) begin
              if (word_hash(lookup_pool[b][lookup_pool[b].size() - 1 - i]) >> 2 == 9'(row)) begin
                p.word = lookup_pool[b][lookup_pool[b].size() - 1 - i];
                break;
              end
              if (i > 40) begin
                break;
              end
            end
          end
          if (p.word == 32'd0) begin
            p.word = word_for(b, row);
            lookup_pool[b].push_back(p.word);
          end
          p.count = chance(fill_event_percent) ? 8'd2 : 8'd1;
        end
      end
      MODE_ENCODE: begin
        if (chance(valid_percent) && lookup_pool[b].size() > 0) begin
          p.valid = 1'b1;
          p.encode = 1'b1;
          if (chance(15)) begin
            p.word = word_for(b, int'(below(ROWS)));
          end else begin
            p.word = lookup_pool[b][below(lookup_pool[b].size())];
          end
          p.row = 7'(word_hash(p.word) >> 2);
          p.count = 8'd1;
        end
      end
      MODE_SCRIPT: begin
        if (script[b].size() > 0) begin
          p = script[b].pop_front();
        end
      end
      default: begin
      end
    endcase
    return p;
  endfunction

  // Checks, reference and lanes, at every edge; the values seen are those of the cycle that the edge ends
  always @(posedge clk) begin
    ct_rsp_t r;
    bit ev;
    bit wrote;
    ct_req_t p;
    int b;
    int t;
    ct_req_t [LANES-1:0] next_req;
    logic [2:0] next_phase;
    int dict_slot_now;

    if (reset_n) begin
      if ($isunknown({bank_req, bank_rsp, lane_rsp, event_valid, event_word, idle, mask, queue_empty, move, move_done,
                      dict_count, pk_rd_ack})) begin
        fail("an output is unknown");
      end

      // Banks against the reference of the previous cycle
      for (int c = 0; c < CT_BANKS; c++) begin
        if (bank_rsp[c].valid !== expect_rsp[c].valid ||
            (expect_rsp[c].valid && bank_rsp[c] !== expect_rsp[c])) begin
          fail($sformatf("bank %0d answer %h, expected %h", c, bank_rsp[c], expect_rsp[c]));
        end
        if (event_valid[c] !== expect_event[c] || (expect_event[c] && event_word[c] !== expect_event_word[c])) begin
          fail($sformatf("bank %0d event %b %h, expected %b %h", c, event_valid[c], event_word[c], expect_event[c],
                         expect_event_word[c]));
        end
        check_table(c, "every cycle");
        if (peek_s2_valid[c]) begin
          cover_forward_result += peek_hit_result[c] ? 1 : 0;
          cover_forward_pending += (!peek_hit_result[c] && peek_hit_pending[c] != '0) ? 1 : 0;
          cover_forward_write += (!peek_hit_result[c] && peek_hit_write[c]) ? 1 : 0;
        end
      end

      // Dictionary against its reference of the previous cycle
      for (int h = 0; h < 512; h++) begin
        if (mask[h] !== ref_mask[h]) begin
          fail($sformatf("mask bucket %0d is %b, expected %b", h, mask[h], ref_mask[h]));
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (int'(dict_count[s]) != ref_count[s]) begin
          fail($sformatf("slot %0d dictionary count %0d, expected %0d", s, dict_count[s], ref_count[s]));
        end
      end
      for (int c = 0; c < CT_BANKS; c++) begin
        if (peek_dict_decide[c] && peek_dict_same[c] && peek_dict_taken[c]) begin
          cover_dict_same++;
        end
      end

      // Moves, in index order, one a cycle
      for (int c = 0; c < CT_BANKS; c++) begin
        if (move[c].valid) begin
          if (!move_window || move_expect_next >= ref_count[ref_slot]) begin
            fail($sformatf("move of %h outside the move", move[c].word));
          end else begin
            if (move[c].word !== ref_dict[ref_slot][move_expect_next] || int'(move[c].index) != move_expect_next ||
                word_hash(move[c].word) != {move[c].row, 2'(c)}) begin
              fail($sformatf("move %h row %0d bank %0d index %0d, expected %h index %0d", move[c].word,
                             move[c].row, c, move[c].index, ref_dict[ref_slot][move_expect_next], move_expect_next));
            end
            move_expect_next++;
          end
        end
      end
      if ($countones({move[3].valid, move[2].valid, move[1].valid, move[0].valid}) > 1) begin
        fail("two moves in one cycle");
      end
      if (move_done) begin
        if (!move_window || move_expect_next != ref_count[ref_slot]) begin
          fail($sformatf("move done after %0d of %0d words", move_expect_next, ref_count[ref_slot]));
        end
        move_window = 1'b0;
      end

      // Packer reads
      if (pk_pending) begin
        for (int half = 0; half < 2; half++) begin
          if (dict_shadow_written[pk_pending_row][half] &&
              pk_rd_data[32*half +: 32] !== dict_shadow[pk_pending_row][32*half +: 32]) begin
            fail($sformatf("packer read of row %0d gives %h, expected %h", pk_pending_row, pk_rd_data,
                           dict_shadow[pk_pending_row]));
          end
        end
        pk_pending = 1'b0;
      end
      if (pk_rd_req && pk_rd_ack) begin
        pk_pending = 1'b1;
        pk_pending_row = int'(pk_rd_row);
      end
      if (pk_rd_ack && !pk_rd_req) begin
        fail("packer ack without a request");
      end

      // Reference of this cycle's compare stages
      dict_slot_now = ref_slot;
      if (build_start) begin
        for (int h = 0; h < 512; h++) begin
          ref_mask[h] = 1'b0;
        end
        ref_slot = int'(build_slot);
        ref_count[ref_slot] = 0;
      end else begin
        reference_dict(dict_slot_now);
      end
      for (int c = 0; c < CT_BANKS; c++) begin
        event_history_valid[cycle % HISTORY][c] = event_valid[c];
        event_history_word[cycle % HISTORY][c] = event_word[c];
      end

      for (int c = 0; c < CT_BANKS; c++) begin
        p = request_history[c][(cycle - 2) % HISTORY];
        if (p.valid && !peek_hit_result[c] && (peek_hit_pending[c] & ~previous_pending_valid[c]) != '0) begin
          cover_forward_new++;
        end
        previous_pending_valid[c] = peek_pending_valid[c];
        reference_probe(c, p, r, ev, wrote);
        expect_rsp[c] = r;
        expect_event[c] = ev;
        expect_event_word[c] = p.word;
        answer[c][(cycle - 2) % HISTORY] = r;
        if (p.valid && p.encode) begin
          if (r.outcome == CT_HIT) begin
            cover_encode_hit++;
          end else if (ref_mask[word_hash(p.word)]) begin
            cover_encode_miss_mask++;
          end
        end
        ref_port_busy[c] = wrote || move[c].valid;
        if (move[c].valid) begin
          ref_entry[c][move[c].row] = '0;
          ref_entry[c][move[c].row].word = move[c].word;
          ref_entry[c][move[c].row].dict_valid = 1'b1;
          ref_entry[c][move[c].row].dict_index = move[c].index;
          ref_valid[c][move[c].row] = 1'b1;
        end
        if (clear) begin
          for (int row = 0; row < ROWS; row++) begin
            ref_valid[c][row] = 1'b0;
          end
        end
        request_history[c][cycle % HISTORY] = bank_req[c];

        // Memory shadow
        if (peek_wr_en[c]) begin
          shadow[c][peek_wr_row[c]] = (shadow[c][peek_wr_row[c]] & ~peek_wr_mask[c]) |
                                      (peek_wr_data[c] & peek_wr_mask[c]);
        end
      end
      if (peek_dict_wr_en) begin
        dict_shadow[peek_dict_wr_row] = (dict_shadow[peek_dict_wr_row] & ~peek_dict_wr_mask) |
                                        (peek_dict_wr_data & peek_dict_wr_mask);
        dict_shadow_written[peek_dict_wr_row][0] |= peek_dict_wr_mask[0];
        dict_shadow_written[peek_dict_wr_row][1] |= peek_dict_wr_mask[32];
      end

      // Lanes: answers exactly 4 cycles after each request, retries in a later slot
      for (int k = 0; k < LANES; k++) begin
        t = (cycle - 4) % HISTORY;
        if (cycle >= 4 && lane_sent[k][t].valid) begin
          b = lane_sent_bank[k][t];
          if (lane_rsp[k] !== answer[b][t]) begin
            fail($sformatf("lane %0d answer %h, expected %h from bank %0d", k, lane_rsp[k], answer[b][t], b));
          end
          outstanding--;
          if (answer[b][t].outcome == CT_RETRY && !lane_sent[k][t].encode) begin
            retry_t retry;
            retry.request = lane_sent[k][t];
            retry.request.depth2 = 1'b1;
            retry.request.row = answer[b][t].link;
            retry.ready = cycle + 1;
            retry_queue[b].push_back(retry);
          end
        end else if (lane_rsp[k].valid !== 1'b0) begin
          fail($sformatf("lane %0d answer without a request", k));
        end
      end

      // Requests of the coming cycle, each lane for the bank that it owns then
      next_phase = (ct_phase == 3'(M - 1)) ? 3'd0 : ct_phase + 3'd1;
      for (int k = 0; k < LANES; k++) begin
        next_req[k] = '0;
        b = (int'(next_phase) + k) % M;
        if (b < CT_BANKS) begin
          next_req[k] = stream_probe(b);
        end
        lane_sent[k][(cycle + 1) % HISTORY] = next_req[k];
        lane_sent_bank[k][(cycle + 1) % HISTORY] = b;
        if (next_req[k].valid) begin
          outstanding++;
        end
      end
      lane_req <= next_req;
    end
    cycle++;
  end

  // Sequences drive their inputs just after an edge, so every input holds for the whole cycle that follows
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) step();
  endtask

  // Until every answer is back and the banks and the dictionary queue report idle, for one to eight cycles
  task automatic drain();
    int quiet;
    int needed;
    mode = MODE_OFF;
    quiet = 0;
    needed = 1 + int'(below(8));
    while (quiet < needed) begin
      step();
      if (!serve_retries) begin
        for (int c = 0; c < CT_BANKS; c++) begin
          retry_queue[c].delete();
        end
      end
      if (outstanding == 0 && (&idle) && queue_empty && retry_queue[0].size() == 0 && retry_queue[1].size() == 0 &&
          retry_queue[2].size() == 0 && retry_queue[3].size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic pulse_clear();
    clear = 1'b1;
    step();
    clear = 1'b0;
    step();
  endtask

  task automatic start_build(int slot);
    pulse_clear();
    build_slot = 1'(slot);
    build_start = 1'b1;
    step();
    build_start = 1'b0;
    for (int c = 0; c < CT_BANKS; c++) begin
      lookup_pool[c].delete();
      script[c].delete();
    end
    wait_cycles(2);
  endtask

  task automatic new_hot_set();
    for (int c = 0; c < CT_BANKS; c++) begin
      for (int h = 0; h < 4; h++) begin
        hot_rows[c][h] = int'(below(ROWS));
        for (int w = 0; w < 5; w++) begin
          hot_words[c][h][w] = word_for(c, hot_rows[c][h]);
          lookup_pool[c].push_back(hot_words[c][h][w]);
        end
      end
    end
  endtask

  // Clear, move every dictionary word home, and check the table
  task automatic move_dictionary();
    int start_cycle;
    int reads;
    pulse_clear();
    for (int c = 0; c < CT_BANKS; c++) begin
      check_table(c, "after clear");
    end
    move_expect_next = 0;
    move_window = 1'b1;
    move_start = 1'b1;
    pk_rd_req = 1'b1;
    pk_rd_row = {1'(1 - ref_slot), 5'd0};
    start_cycle = cycle;
    step();
    move_start = 1'b0;
    reads = 0;
    while (move_window && cycle < start_cycle + 100) begin
      if (pk_rd_ack) begin
        reads++;
      end
      if (pk_rd_ack && cycle <= start_cycle + ref_count[ref_slot]) begin
        fail("packer read taken during the move");
      end
      step();
    end
    pk_rd_req = 1'b0;
    if (move_window) begin
      fail("no move done");
    end
    if (reads == 0) begin
      fail("packer read never taken after the move");
    end
    wait_cycles(3);
    for (int c = 0; c < CT_BANKS; c++) begin
      check_table(c, "after move");
    end
  endtask

  task automatic check_dictionary_memory(int slot);
    for (int d = 0; d < ref_count[slot]; d++) begin
      if (dict_shadow[32 * slot + d / 2][32 * (d % 2) +: 32] !== ref_dict[slot][d]) begin
        fail($sformatf("slot %0d dictionary word %0d is %h, expected %h", slot, d,
                       dict_shadow[32 * slot + d / 2][32 * (d % 2) +: 32], ref_dict[slot][d]));
      end
    end
  endtask

  task automatic packer_reads(int slot);
    for (int r = 0; r < 32; r++) begin
      pk_rd_req = 1'b1;
      pk_rd_row = 6'(32 * slot + r);
      step();
      if (chance(30)) begin
        pk_rd_req = 1'b0;
        step();
      end
    end
    pk_rd_req = 1'b0;
    wait_cycles(2);
  endtask

  // Build of one page in a mode, then move and encode
  task automatic page(int slot, int build_mode, int build_cycles, int encode_cycles);
    start_build(slot);
    if (build_mode == MODE_HOT) begin
      new_hot_set();
    end
    serve_retries = chance(75);
    mode = build_mode;
    for (int part = 0; part < build_cycles / 100; part++) begin
      valid_percent = (part == 0) ? 100 : 40 + int'(below(61));
      wait_cycles(100);
    end
    drain();
    serve_retries = 1'b1;
    for (int c = 0; c < CT_BANKS; c++) begin
      check_table(c, "after build");
    end
    check_dictionary_memory(slot);
    packer_reads(slot);
    move_dictionary();
    mode = MODE_ENCODE;
    valid_percent = 80;
    wait_cycles(encode_cycles);
    drain();
  endtask

  // Ten chain extensions in consecutive cycles. With a probe in every cycle the write port is never free, so the
  // buffer fills after four. The fifth and sixth are dropped, the sixth leaves the port free for one drain, and the
  // seventh and eighth extend again until the ninth and tenth find the buffer full.
  task automatic pending_burst();
    int b;
    int rows[12];
    int drops;
    int start_cycle;
    start_build(0);
    b = int'(below(CT_BANKS));
    for (int i = 0; i < 12; i++) begin
      ct_req_t p;
      rows[i] = 10 * i + int'(below(10));
      p = '0;
      p.valid = 1'b1;
      p.row = 7'(rows[i]);
      p.word = word_for(b, rows[i]);
      p.count = 8'd1;
      script[b].push_back(p);
    end
    mode = MODE_SCRIPT;
    wait_cycles(20);
    drain();
    for (int i = 0; i < 10; i++) begin
      ct_req_t p;
      p = '0;
      p.valid = 1'b1;
      p.row = 7'(rows[i]);
      p.word = word_for(b, rows[i]);
      p.count = 8'd1;
      script[b].push_back(p);
    end
    drops = cover_drop_full_buffer;
    start_cycle = cycle;
    mode = MODE_SCRIPT;
    while (script[b].size() > 0 && cycle < start_cycle + 50) begin
      step();
    end
    drain();
    if (LANES >= CT_BANKS ? (cover_drop_full_buffer - drops != 4) : (cover_drop_full_buffer == drops)) begin
      fail($sformatf("burst of 10 extensions dropped %0d for a full buffer", cover_drop_full_buffer - drops));
    end
    for (int c = 0; c < CT_BANKS; c++) begin
      check_table(c, "after burst");
    end
  endtask

  function automatic bit owned(int bank, int phase);
    return ((bank - phase) % M + M) % M < LANES;
  endfunction

  // Two dictionary candidates in one bucket (R4), one pair back to back and one pair apart
  task automatic one_bucket();
    int b;
    int b_apart;
    int row;
    int row_apart;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] first_apart;
    logic [31:0] second_apart;
    ct_req_t p;
    int reads[CT_BANKS];
    int home_reads;
    int hits;
    int misses;
    int same_before;
    int start_cycle;

    start_build(1);
    same_before = cover_dict_same;
    b = int'(below(CT_BANKS));
    b_apart = (b + 1) % CT_BANKS;
    row = int'(below(ROWS));
    row_apart = int'(below(ROWS));
    first = word_for(b, row);
    second = word_for(b, row);
    first_apart = word_for(b_apart, row_apart);
    second_apart = word_for(b_apart, row_apart);

    // The first pair goes out in consecutive cycles, so both words meet in the dictionary's pipeline
    while (!owned(b, int'(ct_phase) + 1) || !owned(b, int'(ct_phase) + 2)) begin
      step();
    end
    p = '0;
    p.valid = 1'b1;
    p.row = 7'(row);
    p.count = 8'd2;
    p.word = first;
    script[b].push_back(p);
    p.word = second;
    script[b].push_back(p);

    p.row = 7'(row_apart);
    p.count = 8'd1;
    p.word = first_apart;
    script[b_apart].push_back(p);
    script[b_apart].push_back(p);
    p.word = second_apart;
    script[b_apart].push_back(p);
    mode = MODE_SCRIPT;
    wait_cycles(30);
    script[b_apart].push_back(p);
    wait_cycles(30);
    drain();

    if (cover_dict_same == same_before) begin
      fail("one bucket: the second word did not meet the first in the dictionary's pipeline");
    end
    if (ref_count[1] != 2 || !((ref_dict[1][0] === first && ref_dict[1][1] === first_apart) ||
                               (ref_dict[1][0] === first_apart && ref_dict[1][1] === first))) begin
      fail($sformatf("one bucket: dictionary %0d words %h %h", ref_count[1], ref_dict[1][0], ref_dict[1][1]));
    end
    move_dictionary();

    // Each lookup is one read of the home row and answers in its own slot
    for (int c = 0; c < CT_BANKS; c++) begin
      reads[c] = 0;
    end
    home_reads = 0;
    p = '0;
    p.valid = 1'b1;
    p.encode = 1'b1;
    p.row = 7'(row);
    p.word = first;
    script[b].push_back(p);
    p.word = second;
    script[b].push_back(p);
    p.row = 7'(row_apart);
    p.word = first_apart;
    script[b_apart].push_back(p);
    p.word = second_apart;
    script[b_apart].push_back(p);
    hits = cover_encode_hit;
    misses = cover_encode_miss_mask;
    start_cycle = cycle;
    mode = MODE_SCRIPT;
    while (cycle < start_cycle + 20) begin
      for (int c = 0; c < CT_BANKS; c++) begin
        reads[c] += peek_rd_en[c] ? 1 : 0;
      end
      home_reads += (peek_rd_en[b] && peek_rd_row[b] == 7'(row)) ? 1 : 0;
      home_reads += (peek_rd_en[b_apart] && peek_rd_row[b_apart] == 7'(row_apart)) ? 1 : 0;
      step();
    end
    drain();
    if (reads[b] != 2 || reads[b_apart] != 2 || home_reads != 4) begin
      fail($sformatf("one bucket: %0d and %0d reads for 2 lookups each, %0d of the home rows", reads[b],
                     reads[b_apart], home_reads));
    end
    if (cover_encode_hit - hits != 2 || cover_encode_miss_mask - misses != 2) begin
      fail("one bucket: lookups did not answer hit for the first word and miss for the second");
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    for (int i = 0; i < 8; i++) begin
      cover_outcome[i] = 0;
    end
    for (int c = 0; c < CT_BANKS; c++) begin
      ref_port_busy[c] = 1'b0;
      previous_pending_valid[c] = '0;
      expect_rsp[c] = '0;
      expect_event[c] = 1'b0;
      expect_event_word[c] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        ref_pending_valid[c][j] = 1'b0;
        ref_pending_row[c][j] = 0;
      end
      for (int row = 0; row < ROWS; row++) begin
        ref_valid[c][row] = 1'b0;
        ref_entry[c][row] = '0;
        shadow[c][row] = 'x;
      end
      for (int t = 0; t < HISTORY; t++) begin
        request_history[c][t] = '0;
        answer[c][t] = '0;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      for (int t = 0; t < HISTORY; t++) begin
        lane_sent[k][t] = '0;
        lane_sent_bank[k][t] = 0;
      end
    end
    for (int t = 0; t < HISTORY; t++) begin
      for (int c = 0; c < CT_BANKS; c++) begin
        event_history_valid[t][c] = 1'b0;
        event_history_word[t][c] = '0;
      end
    end
    for (int h = 0; h < 512; h++) begin
      ref_mask[h] = 1'b0;
    end
    for (int r = 0; r < 64; r++) begin
      dict_shadow[r] = 'x;
      dict_shadow_written[r][0] = 1'b0;
      dict_shadow_written[r][1] = 1'b0;
    end
    ref_count[0] = 0;
    ref_count[1] = 0;
    ref_queue = 0;
    ref_slot = 0;

    lane_req = '0;
    clear = 1'b0;
    build_start = 1'b0;
    build_slot = 1'b0;
    move_start = 1'b0;
    pk_rd_req = 1'b0;
    pk_rd_row = '0;
    wait_cycles(6);
    reset_n = 1'b1;
    wait_cycles(2);

    page(0, MODE_HOT, 3000, 600);
    hot_row_count = 2;
    hot_word_count = 5;
    page(1, MODE_HOT, 2000, 400);
    fill_event_percent = 20;
    page(0, MODE_FILL, 2500, 600);
    fill_event_percent = 60;
    page(1, MODE_FILL, 1500, 300);
    fill_event_percent = 10;
    page(0, MODE_CHAIN, 2000, 300);
    fill_event_percent = 100;
    page(1, MODE_FILL, 600, 200);
    pending_burst();
    one_bucket();
    hot_row_count = 4;
    hot_word_count = 3;
    big_count_percent = 20;
    page(0, MODE_HOT, 2000, 300);

    $display("outcomes: counted %0d dropped %0d retry %0d hit %0d miss %0d", cover_outcome[CT_COUNTED],
             cover_outcome[CT_DROPPED], cover_outcome[CT_RETRY], cover_outcome[CT_HIT], cover_outcome[CT_MISS]);
    $display("forwarded: result %0d pending %0d new entry %0d previous write %0d", cover_forward_result,
             cover_forward_pending, cover_forward_new, cover_forward_write);
    $display("drops: full buffer %0d no free row %0d", cover_drop_full_buffer, cover_drop_no_row);
    $display("chains: depth-2 counts %0d saturations %0d pending write-backs %0d (%0d while draining)",
             cover_depth2_count, cover_saturate, cover_kill, cover_kill_drain);
    $display("dictionary: rejected full %0d queue %0d mask %0d, same bucket in flight %0d, cycles with several %0d",
             cover_dict_full, cover_dict_queue, cover_dict_mask, cover_dict_same, cover_dict_several);
    $display("encode: hit %0d miss in a dictionary bucket %0d", cover_encode_hit, cover_encode_miss_mask);

    // Every case the streams are meant to reach
    if (cover_outcome[CT_COUNTED] == 0 || cover_outcome[CT_DROPPED] == 0 || cover_outcome[CT_RETRY] == 0 ||
        cover_outcome[CT_HIT] == 0 || cover_outcome[CT_MISS] == 0) begin
      fail("an outcome was never reached");
    end
    if (cover_forward_result == 0 || cover_forward_pending == 0 || cover_forward_new == 0 ||
        cover_forward_write == 0) begin
      fail("a forwarding source was never used");
    end
    if (cover_drop_full_buffer == 0 || cover_drop_no_row == 0 || cover_depth2_count == 0 || cover_saturate == 0 ||
        cover_kill == 0) begin
      fail("a chain case was never reached");
    end
    if (cover_dict_full == 0 || cover_dict_queue == 0 || cover_dict_mask == 0 || cover_dict_same == 0 ||
        cover_dict_several == 0 || cover_encode_miss_mask == 0) begin
      fail("a dictionary case was never reached");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("count-table bench failed");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL: watchdog");
    $error("count-table bench did not finish");
    $finish;
  end

endmodule
