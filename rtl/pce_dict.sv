// Dictionary allocator and new-dictionary memory
// Words whose count reached 2 arrive from the four count-table banks, and after a stage that reads their buckets in
// the mask, the words of one cycle take the next indices in bank order while the dictionary, the bucket and the
// write queue have room. The queue writes one word a cycle, through a write register, into its half of a
// new-dictionary row. After the count table is cleared, every dictionary word is read back and sent to its bank as a
// move write to its home row.

module pce_dict
  import pce_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           build_start,
  input  logic                           slot,
  input  logic [CT_BANKS-1:0]            event_valid,
  input  logic [CT_BANKS-1:0][31:0]      event_word,
  output logic [511:0]                   mask,
  output logic                           queue_empty,
  input  logic                           move_start,
  output ct_move_t [CT_BANKS-1:0]        move,
  output logic                           move_done,
  output logic [1:0][6:0]                dict_count,
  input  logic                           pk_rd_req,
  input  logic [5:0]                     pk_rd_row,
  output logic                           pk_rd_ack,
  output logic [63:0]                    pk_rd_data
);

  localparam int QUEUE = DICT_QUEUE_DEPTH;

  logic build_slot;

  // Input register
  logic [CT_BANKS-1:0] input_valid;
  logic [CT_BANKS-1:0][31:0] input_word;
  logic [CT_BANKS-1:0][8:0] input_hash;
  logic [CT_BANKS-1:0] input_masked;
  logic [CT_BANKS-1:0] input_same;

  // Decision stage
  logic [CT_BANKS-1:0] decide_valid;
  logic [CT_BANKS-1:0][31:0] decide_word;
  logic [CT_BANKS-1:0][6:0] decide_row;
  logic [CT_BANKS-1:0] decide_masked;
  logic [CT_BANKS-1:0] decide_same;
  logic [CT_BANKS-1:0] decide_taken;

  logic [6:0] words;
  logic [3:0] count_room;
  logic [3:0] queue_room;
  logic [CT_BANKS-1:0] candidate;
  logic [CT_BANKS-1:0][2:0] preceding;
  logic [2:0] candidate_total;
  logic [CT_BANKS-1:0] take;
  logic [2:0] taken;

  // Write queue
  logic [QUEUE-1:0][31:0] queue_word;
  logic [QUEUE-1:0][5:0] queue_index;
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic queue_write;
  logic [31:0] head_word;
  logic [5:0] head_index;

  // Write register in front of the memory
  logic write_valid;
  logic [5:0] write_row;
  logic [31:0] write_word;
  logic write_high;

  // Move
  logic move_active;
  logic [6:0] move_next;
  logic [6:0] move_total;
  logic move_last_read;
  logic read_valid;
  logic read_last;
  logic read_half;
  logic [5:0] read_index;
  logic [31:0] read_word;
  logic [8:0] read_hash;
  logic move_last;

  // Memory ports
  logic memory_rd_en;
  logic [5:0] memory_rd_row;
  logic [63:0] memory_rd_data;

  // Bucket lookup of the arriving words. A word of the same bucket in the decision stage has not set its mask bit
  // yet, so the match is kept and joined with that word's outcome in the next cycle.
  always_comb begin
    for (int c = 0; c < CT_BANKS; c++) begin
      input_hash[c] = word_hash(input_word[c]);
      input_masked[c] = mask[{input_hash[c][8:2], 2'(c)}];
      input_same[c] = decide_valid[c] && (input_hash[c][8:2] == decide_row[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= '0;
      input_word <= '0;
      decide_valid <= '0;
      decide_word <= '0;
      decide_row <= '0;
      decide_masked <= '0;
      decide_same <= '0;
      decide_taken <= '0;
    end else begin
      input_valid <= event_valid;
      input_word <= event_word;
      decide_valid <= input_valid;
      decide_word <= input_word;
      for (int c = 0; c < CT_BANKS; c++) begin
        decide_row[c] <= input_hash[c][8:2];
      end
      decide_masked <= input_masked;
      decide_same <= input_same;
      decide_taken <= take;
    end
  end

  // Indices in bank order
  always_comb begin
    words = dict_count[build_slot];
    for (int k = 0; k < 4; k++) begin
      count_room[k] = words < 7'(DICT_WORDS - k);
      queue_room[k] = queue_count < 4'(QUEUE - k);
    end
    for (int c = 0; c < CT_BANKS; c++) begin
      candidate[c] = decide_valid[c] && !decide_masked[c] && !(decide_same[c] && decide_taken[c]);
    end
    candidate_total = 3'd0;
    for (int c = 0; c < CT_BANKS; c++) begin
      preceding[c] = candidate_total;
      candidate_total = candidate_total + {2'd0, candidate[c]};
    end
    taken = 3'd0;
    for (int c = 0; c < CT_BANKS; c++) begin
      take[c] = candidate[c] && count_room[preceding[c][1:0]] && queue_room[preceding[c][1:0]];
      taken = taken + {2'd0, take[c]};
    end
  end

  // Mask and dictionary counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      build_slot <= 1'b0;
      mask <= '0;
      dict_count <= '0;
    end else if (build_start) begin
      build_slot <= slot;
      mask <= '0;
      dict_count[slot] <= 7'd0;
    end else begin
      for (int c = 0; c < CT_BANKS; c++) begin
        if (take[c]) begin
          mask[{decide_row[c], 2'(c)}] <= 1'b1;
        end
      end
      dict_count[build_slot] <= words + {4'd0, taken};
    end
  end

  // Write queue
  always_comb begin
    queue_write = queue_count != 4'd0;
    head_word = queue_word[queue_head];
    head_index = queue_index[queue_head];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_word <= '0;
      queue_index <= '0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      for (int c = 0; c < CT_BANKS; c++) begin
        if (take[c]) begin
          queue_word[queue_tail + preceding[c]] <= decide_word[c];
          queue_index[queue_tail + preceding[c]] <= words[5:0] + {3'd0, preceding[c]};
        end
      end
      queue_tail <= queue_tail + taken;
      queue_head <= queue_head + {2'd0, queue_write};
      queue_count <= queue_count + {1'd0, taken} - {3'd0, queue_write};
    end
  end

  // The memory's write pins load 32 bits of mask each, so they are driven from a register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_row <= 6'd0;
      write_word <= 32'd0;
      write_high <= 1'b0;
    end else begin
      write_valid <= queue_write;
      write_row <= {build_slot, head_index[5:1]};
      write_word <= head_word;
      write_high <= head_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_empty <= 1'b1;
    end else begin
      queue_empty <= !((|event_valid) || (|input_valid) || (|decide_valid) || queue_write || write_valid);
    end
  end

  // Move reads, one word a cycle. Word d lies in half d mod 2 of row 32 s + d / 2.
  always_comb begin
    move_last_read = move_next == move_total - 7'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      move_active <= 1'b0;
      move_next <= 7'd0;
      move_total <= 7'd0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_half <= 1'b0;
      read_index <= 6'd0;
    end else if (move_start) begin
      move_active <= dict_count[build_slot] != 7'd0;
      move_next <= 7'd0;
      move_total <= dict_count[build_slot];
      read_valid <= 1'b0;
      read_last <= dict_count[build_slot] == 7'd0;
      read_half <= 1'b0;
      read_index <= 6'd0;
    end else begin
      if (move_active) begin
        move_next <= move_next + 7'd1;
        move_active <= !move_last_read;
      end
      read_valid <= move_active;
      read_last <= move_active && move_last_read;
      read_half <= move_next[0];
      read_index <= move_next[5:0];
    end
  end

  always_comb begin
    read_word = read_half ? memory_rd_data[63:32] : memory_rd_data[31:0];
    read_hash = word_hash(read_word);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      move <= '0;
      move_last <= 1'b0;
      move_done <= 1'b0;
    end else begin
      for (int c = 0; c < CT_BANKS; c++) begin
        move[c].valid <= read_valid && (read_hash[1:0] == 2'(c));
        move[c].row <= read_valid ? read_hash[8:2] : 7'd0;
        move[c].word <= read_valid ? read_word : 32'd0;
        move[c].index <= read_valid ? read_index : 6'd0;
      end
      move_last <= read_last;
      move_done <= move_last;
    end
  end

  // The move reads the memory between build and encode, so it goes ahead of the packer.
  always_comb begin
    pk_rd_ack = pk_rd_req && !move_active;
    memory_rd_en = move_active || pk_rd_req;
    memory_rd_row = move_active ? {build_slot, move_next[5:1]} : pk_rd_row;
  end

  assign pk_rd_data = memory_rd_data;

  pce_sram_1r1w #(
    .ROWS  (64),
    .WIDTH (64)
  ) u_new_dict (
    .clk     (clk),
    .rd_en   (memory_rd_en),
    .rd_row  (memory_rd_row),
    .rd_data (memory_rd_data),
    .wr_en   (write_valid),
    .wr_row  (write_row),
    .wr_data ({write_word, write_word}),
    .wr_mask ({{32{write_high}}, {32{!write_high}}})
  );

  // Interface rules
  for (genvar c = 0; c < CT_BANKS; c++) begin : g_bank_check
    a_event_bank: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      input_valid[c] |-> (input_hash[c][1:0] == 2'(c)));
  end
  a_start_quiet: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    build_start |-> !((|input_valid) || (|decide_valid) || queue_write || write_valid || move_active));
  a_move_after_queue: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    move_start |-> (!queue_write && !write_valid && !(|decide_valid) && !(|input_valid) && !move_active));
  a_queue_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    queue_count <= 4'(QUEUE));
  a_count_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (dict_count[0] <= 7'(DICT_WORDS)) && (dict_count[1] <= 7'(DICT_WORDS)));
  a_mask_count: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $countones(mask) == 32'(dict_count[build_slot]));

endmodule
