// Count-table bank
// A probe passes the request register, which drives the memory address, then the compare stage, which merges the
// memory output with every write still in flight, and then the result register, which holds the answer and the
// row's new value for the write port. A chain extension sends its new entry to a four-entry pending buffer that
// drains whenever the write port is free. The next probe's row is matched against the result register, the pending
// buffer and the write port one cycle ahead, so the memory output passes a single 2:1 mux before the compare.

module pce_ct_bank
  import pce_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  ct_req_t     req,
  output ct_rsp_t     rsp,
  input  logic        clear,
  input  ct_move_t    move,
  output logic        event_valid,
  output logic [31:0] event_word,
  output logic        idle
);

  localparam int ROWS = 128;
  localparam int SLOTS = PENDING_DEPTH;

  // Request register, cycle t + 1
  ct_req_t request;

  // Compare stage, cycle t + 2
  ct_req_t compare;
  logic compare_hit_result;
  logic [SLOTS-1:0] compare_hit_pending;
  logic compare_hit_write;
  logic compare_use_forward;
  logic compare_row_valid;

  // Result register, cycle t + 3
  logic result_write;
  logic [6:0] result_row;
  ct_entry_t result_entry;
  logic result_entry_valid;

  // Write port of the previous cycle
  ct_entry_t last_entry;

  // Pending buffer
  logic [SLOTS-1:0] pending_valid;
  logic [SLOTS-1:0][6:0] pending_row;
  logic [SLOTS-1:0][31:0] pending_word;
  logic [SLOTS-1:0][7:0] pending_count;

  logic [ROWS-1:0] row_valid;

  logic [63:0] memory_data;

  // Free row
  logic [15:0] group_free;
  logic [15:0][2:0] group_top;
  logic [3:0] free_group;
  logic free_any;
  logic [6:0] free_row;

  // Pending slots
  logic pending_full;
  logic [SLOTS-1:0] allocate_select;
  logic [SLOTS-1:0] drain_select;
  logic drain;
  ct_entry_t [SLOTS-1:0] pending_entry;
  logic [SLOTS-1:0] pending_valid_next;

  // Write port
  logic port_write;
  logic [6:0] port_row;
  ct_entry_t port_entry;

  // Matches for the next probe
  logic [SLOTS-1:0][6:0] pending_row_next;
  logic hit_result_next;
  logic [SLOTS-1:0] match_pending_next;
  logic [SLOTS-1:0] hit_pending_next;
  logic hit_write_next;
  logic use_forward_next;

  // Forwarding
  logic pending_hit_any;
  ct_entry_t pending_forward;
  ct_entry_t forward_entry;
  ct_entry_t entry;
  logic entry_valid;

  // Outcome
  logic build;
  logic word_equal;
  logic [8:0] count_sum;
  logic [7:0] count_saturated;
  logic insert;
  logic update;
  logic other_word;
  logic retry;
  logic extend;
  logic counted;
  logic lookup_hit;
  logic write_back;
  logic count_event;
  logic [2:0] outcome;
  ct_entry_t entry_next;
  logic entry_valid_next;

  // Request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= '0;
    end else begin
      request <= req;
    end
  end

  pce_sram_1r1w #(
    .ROWS  (ROWS),
    .WIDTH (64)
  ) u_sram (
    .clk     (clk),
    .rd_en   (request.valid),
    .rd_row  (request.row),
    .rd_data (memory_data),
    .wr_en   (port_write),
    .wr_row  (port_row),
    .wr_data (port_entry),
    .wr_mask ({64{1'b1}})
  );

  // Highest invalid row, searched in groups of eight
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = ~&row_valid[8*g +: 8];
      group_top[g] = 3'd0;
      for (int b = 0; b < 8; b++) begin
        if (!row_valid[8*g + b]) begin
          group_top[g] = 3'(b);
        end
      end
    end
    free_group = 4'd0;
    for (int g = 0; g < 16; g++) begin
      if (group_free[g]) begin
        free_group = 4'(g);
      end
    end
    free_any = |group_free;
    free_row = {free_group, group_top[free_group]};
  end

  // Lowest free slot takes a new entry, lowest occupied slot drains
  always_comb begin
    pending_full = &pending_valid;
    allocate_select = '0;
    drain_select = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (!pending_valid[j]) begin
        allocate_select = '0;
        allocate_select[j] = 1'b1;
      end
      if (pending_valid[j]) begin
        drain_select = '0;
        drain_select[j] = 1'b1;
      end
    end
    drain = !result_write && (|pending_valid);
    for (int j = 0; j < SLOTS; j++) begin
      pending_entry[j] = '0;
      pending_entry[j].word = pending_word[j];
      pending_entry[j].count = pending_count[j];
    end
  end

  // The result register has the write port, the pending buffer takes the cycles it leaves
  always_comb begin
    port_write = result_write || drain;
    port_row = result_row;
    port_entry = result_entry;
    if (!result_write) begin
      port_row = '0;
      port_entry = '0;
      for (int j = 0; j < SLOTS; j++) begin
        port_row |= {7{drain_select[j]}} & pending_row[j];
        port_entry |= {64{drain_select[j]}} & pending_entry[j];
      end
    end
  end

  // Matches of the probe in the request register, one cycle ahead of its compare. A free slot is loaded with the
  // free row in every cycle, so it matches the entry that the probe now in the compare stage may allocate. The
  // pending hits take the buffer's next state, so the compare stage gets its selects straight from registers.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      pending_row_next[j] = pending_valid[j] ? pending_row[j] : free_row;
      match_pending_next[j] = request.valid && (request.row == pending_row_next[j]);
    end
    hit_result_next = request.valid && compare.valid && (request.row == compare.row);
    hit_write_next = request.valid && port_write && (request.row == port_row);
    hit_pending_next = match_pending_next & pending_valid_next;
    use_forward_next = hit_result_next || hit_write_next || (|hit_pending_next);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare <= '0;
      compare_hit_result <= 1'b0;
      compare_hit_pending <= '0;
      compare_hit_write <= 1'b0;
      compare_use_forward <= 1'b0;
      compare_row_valid <= 1'b0;
    end else begin
      compare <= request;
      compare_hit_result <= hit_result_next;
      compare_hit_pending <= hit_pending_next;
      compare_hit_write <= hit_write_next;
      compare_use_forward <= use_forward_next;
      compare_row_valid <= row_valid[request.row];
    end
  end

  // Forwarding. The result register holds the newest value of its row. A row is never both in the pending buffer
  // and the previous write, and the select of the memory output is a register.
  always_comb begin
    pending_hit_any = |compare_hit_pending;
    pending_forward = '0;
    for (int j = 0; j < SLOTS; j++) begin
      pending_forward |= {64{compare_hit_pending[j]}} & pending_entry[j];
    end
    if (compare_hit_result) begin
      forward_entry = result_entry;
    end else if (pending_hit_any) begin
      forward_entry = pending_forward;
    end else begin
      forward_entry = last_entry;
    end
    entry = compare_use_forward ? forward_entry : memory_data;
    entry_valid = compare_hit_result ? result_entry_valid : (compare_use_forward || compare_row_valid);
  end

  // Outcome
  always_comb begin
    build = compare.valid && !compare.encode;
    word_equal = entry_valid && (entry.word == compare.word);
    count_sum = {1'b0, entry.count} + {1'b0, compare.count};
    count_saturated = count_sum[8] ? 8'hFF : count_sum[7:0];

    insert = !entry_valid && !compare.depth2;
    update = word_equal;
    other_word = entry_valid && !word_equal;
    retry = other_word && entry.link_valid && !compare.depth2;
    extend = other_word && !entry.link_valid && !compare.depth2 && free_any && !pending_full;
    counted = insert || update || extend;
    lookup_hit = word_equal && entry.dict_valid;

    write_back = build && counted;
    count_event = build && ((update && (entry.count < 8'd2) && (count_saturated >= 8'd2)) ||
                            ((insert || extend) && (compare.count >= 8'd2)));

    if (compare.encode) begin
      outcome = lookup_hit ? CT_HIT : CT_MISS;
    end else if (counted) begin
      outcome = CT_COUNTED;
    end else if (retry) begin
      outcome = CT_RETRY;
    end else begin
      outcome = CT_DROPPED;
    end

    // New value of the probed row
    entry_next = '0;
    entry_next.word = entry_valid ? entry.word : compare.word;
    entry_next.count = entry_valid ? entry.count : compare.count;
    if (entry_valid) begin
      entry_next.link_valid = entry.link_valid;
      entry_next.link = entry.link;
      entry_next.dict_valid = entry.dict_valid;
      entry_next.dict_index = entry.dict_index;
    end
    if (build && update) begin
      entry_next.count = count_saturated;
    end
    if (build && extend) begin
      entry_next.link_valid = 1'b1;
      entry_next.link = free_row;
    end
    entry_valid_next = entry_valid || (build && insert);
  end

  // Result register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_write <= 1'b0;
      result_row <= '0;
      result_entry <= '0;
      result_entry_valid <= 1'b0;
      rsp <= '0;
      event_valid <= 1'b0;
      event_word <= '0;
    end else begin
      result_write <= write_back || move.valid;
      result_row <= move.valid ? move.row : compare.row;
      result_entry_valid <= move.valid || entry_valid_next;
      if (move.valid) begin
        result_entry <= '0;
        result_entry.word <= move.word;
        result_entry.dict_valid <= 1'b1;
        result_entry.dict_index <= move.index;
      end else begin
        result_entry <= entry_next;
      end
      rsp.valid <= compare.valid;
      rsp.outcome <= compare.valid ? outcome : 3'd0;
      rsp.link <= (build && retry) ? entry.link : 7'd0;
      rsp.index <= (compare.encode && lookup_hit) ? entry.dict_index : 6'd0;
      event_valid <= count_event;
      event_word <= compare.word;
    end
  end

  // Previous write, for the probe whose address was taken at the edge of that write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_entry <= '0;
    end else begin
      last_entry <= port_entry;
    end
  end

  // Pending buffer. A write-back of a pending row carries that entry's value, so the entry leaves the buffer
  // instead of draining later over the newer value.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      if (pending_valid[j]) begin
        pending_valid_next[j] = !(drain && drain_select[j]) && !(write_back && compare_hit_pending[j]);
      end else begin
        pending_valid_next[j] = build && extend && allocate_select[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= '0;
      pending_row <= '0;
      pending_word <= '0;
      pending_count <= '0;
    end else begin
      pending_valid <= pending_valid_next;
      for (int j = 0; j < SLOTS; j++) begin
        if (!pending_valid[j]) begin
          pending_row[j] <= free_row;
          pending_word[j] <= compare.word;
          pending_count[j] <= compare.count;
        end
      end
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= '0;
    end else if (clear) begin
      row_valid <= '0;
    end else begin
      if (build && insert) begin
        row_valid[compare.row] <= 1'b1;
      end
      if (build && extend) begin
        row_valid[free_row] <= 1'b1;
      end
      if (move.valid) begin
        row_valid[move.row] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !(req.valid || request.valid || compare.valid || result_write || (|pending_valid));
    end
  end

  // Interface rules
  a_latency: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    ($past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3)) === 1'b1 |-> rsp.valid == $past(req.valid, 3));
  a_home_row: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (req.valid && !req.depth2) |-> (word_hash(req.word) == {req.row, 2'(BANK)}));
  a_encode_depth: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (req.valid && req.encode) |-> !req.depth2);
  a_clear_idle: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    clear |-> !(req.valid || request.valid || compare.valid || result_write || move.valid || (|pending_valid)));
  a_move_alone: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    move.valid |-> !(req.valid || request.valid || compare.valid || (|pending_valid)));
  a_move_home: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    move.valid |-> (word_hash(move.word) == {move.row, 2'(BANK)}));

  // Forwarding invariants
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot_check
    a_pending_row_valid: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      pending_valid[j] |-> row_valid[pending_row[j]]);
    a_pending_apart: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      (pending_valid[j] && result_write) |-> (pending_row[j] != result_row));
    for (genvar k = j + 1; k < SLOTS; k++) begin : g_pair
      a_pending_unique: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
        (pending_valid[j] && pending_valid[k]) |-> (pending_row[j] != pending_row[k]));
    end
  end
  a_forward_one: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $onehot0({compare_hit_pending, compare_hit_write}));
  a_forward_select: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    compare.valid |-> (compare_hit_pending == ($past(match_pending_next) & pending_valid)));
  a_free_row: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    free_any |-> (!row_valid[free_row] && (&(row_valid | ~({ROWS{1'b1}} << ({1'b0, free_row} + 8'd1))))));
  a_spare_zero: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (compare.valid && entry_valid) |-> (entry.unused == 9'd0));
  a_full_table: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    free_any == !(&row_valid));

endmodule
