// Page control of the engine. A descriptor takes one of two page slots, and its page then moves through
// receive and decode, the count-table passes (build, dictionary move, encode) and pack, one page at a time in
// each and in descriptor order. Every write notify is compared with the registered address of each page in
// flight, in a slot or in the completion queue. The completion register takes the notify of the edge at which
// it is loaded, so a page is committed only once its completion is offered.

module pce_page_ctl
  import pce_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic early_n,

  input  logic [63:0] desc_data,
  input  logic desc_valid,
  output logic desc_ready,

  output logic [63:0] cpl_data,
  output logic cpl_valid,
  input  logic cpl_ready,

  input  logic [28:0] wnotify_addr,
  input  logic wnotify_valid,

  input  logic cfg_enable,
  input  logic [12:0] cfg_headroom,
  output logic [15:0] pages_done,
  output logic [15:0] pages_aborted,
  output logic [15:0] pages_malformed,
  output logic [23:0] build_unprobed,
  output logic [23:0] encode_unprobed,
  output logic status_idle,

  output logic rx_start,
  output logic rx_slot,
  input  logic rx_busy,
  input  logic rx_done,
  input  logic rx_done_malformed,
  input  logic rx_done_slot,

  input  logic [LANES-1:0] dec_line_done,
  input  logic [LANES-1:0] dec_line_done_slot,
  input  logic [LANES-1:0] dec_malformed,
  input  logic [LANES-1:0] dec_malformed_slot,

  output logic enc_build_start,
  output logic enc_encode_start,
  output logic enc_pass_stop,
  output logic enc_slot,
  input  logic [LANES-1:0] enc_pass_done,
  input  logic [LANES-1:0][9:0] enc_pass_unresolved,

  input  logic [CT_BANKS-1:0] ct_idle,
  output logic ct_clear,
  output logic dict_build_start,
  output logic dict_slot,
  input  logic dict_queue_empty,
  output logic dict_move_start,
  input  logic dict_move_done,

  output logic pack_start,
  output logic pack_slot,
  output logic pack_skip,
  output logic [28:0] pack_page_addr,
  output logic [7:0] pack_tag,
  output logic [12:0] pack_headroom,
  input  logic pack_busy,
  input  logic pack_finished,
  input  logic [7:0] pack_beats,
  input  logic [3:0] pack_class,
  input  logic [6:0] pack_dict_count,
  input  logic pack_headroom_short
);

  // The completion register counts as one of the waiting completions.
  localparam int QUEUE_DEPTH = COMPLETION_DEPTH - 1;
  // A page has 1,024 words and six lanes report at most 10 bits each.
  localparam int UNPROBED_BITS = 11;
  localparam int LANE_SUM_BITS = 13;
  localparam int CAP_BITS = $clog2((BUILD_CAP > ENCODE_CAP) ? BUILD_CAP : ENCODE_CAP);
  localparam int LINE_PULSE_BITS = $clog2(LANES + 1);

  // A pass that reads the page image starts WRITE_DRAIN cycles after the last write pulse of the pass before.
  localparam int WRITE_DRAIN = 4;

  // The dictionary unit takes a bank's last event a few cycles after the bank turns idle, so the clear waits
  // until banks and queue have been idle for IDLE_HOLD cycles in a row.
  localparam int IDLE_HOLD = 4;

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_RECEIVE = 3'd1;
  localparam logic [2:0] SLOT_DECODED = 3'd2;
  localparam logic [2:0] SLOT_PASSES = 3'd3;
  localparam logic [2:0] SLOT_ENCODED = 3'd4;
  localparam logic [2:0] SLOT_PACK = 3'd5;

  localparam logic [2:0] TABLE_IDLE = 3'd0;
  localparam logic [2:0] TABLE_BUILD = 3'd1;
  localparam logic [2:0] TABLE_DRAIN = 3'd2;
  localparam logic [2:0] TABLE_CLEAR = 3'd3;
  localparam logic [2:0] TABLE_MOVE = 3'd4;
  localparam logic [2:0] TABLE_ENCODE = 3'd5;
  localparam logic [2:0] TABLE_WRITE_DRAIN = 3'd6;

  function automatic logic [UNPROBED_BITS-1:0] add_page(input logic [UNPROBED_BITS-1:0] total,
                                                        input logic [LANE_SUM_BITS-1:0] amount);
    logic [LANE_SUM_BITS:0] sum;
    sum = (LANE_SUM_BITS + 1)'(total) + (LANE_SUM_BITS + 1)'(amount);
    if (sum[LANE_SUM_BITS:UNPROBED_BITS] != '0) begin
      add_page = '1;
    end else begin
      add_page = sum[UNPROBED_BITS-1:0];
    end
  endfunction

  // Only the low part's adder is in series. The high part's increment and its all-ones test come from the
  // register alone.
  function automatic logic [23:0] add_saturated(input logic [23:0] total, input logic [UNPROBED_BITS-1:0] amount);
    logic [UNPROBED_BITS:0] low;
    logic [23-UNPROBED_BITS:0] high_next;
    logic high_full;
    low = (UNPROBED_BITS + 1)'(total[UNPROBED_BITS-1:0]) + (UNPROBED_BITS + 1)'(amount);
    high_next = total[23:UNPROBED_BITS] + 1'b1;
    high_full = &total[23:UNPROBED_BITS];
    if (!low[UNPROBED_BITS]) begin
      add_saturated = {total[23:UNPROBED_BITS], low[UNPROBED_BITS-1:0]};
    end else if (high_full) begin
      add_saturated = '1;
    end else begin
      add_saturated = {high_next, low[UNPROBED_BITS-1:0]};
    end
  endfunction

  // Page slots
  logic [1:0][2:0] slot_state;
  logic [1:0][28:0] slot_addr;
  logic [1:0][7:0] slot_tag;
  logic [1:0][12:0] slot_headroom;
  logic [1:0] slot_aborted;
  logic [1:0] slot_malformed;
  logic [1:0] slot_rx_done;
  logic [1:0][6:0] slot_lines;
  logic [1:0][1:0] slot_drain;
  logic [1:0][UNPROBED_BITS-1:0] slot_build_unprobed;
  logic [1:0][UNPROBED_BITS-1:0] slot_encode_unprobed;
  logic [1:0] slot_used;

  logic alloc_ptr;
  logic table_ptr;
  logic pack_ptr;

  // Receive
  logic rx_pending;
  logic rx_start_q;
  logic rx_slot_q;
  logic desc_take;

  // Count-table passes
  logic [2:0] table_state;
  logic [CAP_BITS-1:0] cap_left;
  logic cap_running;
  logic [LANES-1:0] lane_finished;
  logic lanes_finished;
  logic [1:0] idle_hold;
  logic [1:0] write_drain;
  logic build_go;
  logic passes_end;
  logic build_start_q;
  logic encode_start_q;
  logic pass_stop_q;
  logic clear_q;
  logic move_start_q;

  // Unresolved words of each pass
  logic [LANES-1:0][9:0] unresolved_q;
  logic unresolved_valid_q;
  logic unresolved_encode_q;
  logic unresolved_slot_q;
  logic [LANE_SUM_BITS-1:0] lane_sum;
  logic [LANE_SUM_BITS-1:0] lane_sum_q;
  logic lane_sum_valid_q;
  logic lane_sum_encode_q;
  logic lane_sum_slot_q;

  // Pack
  logic pack_go;
  logic pack_start_q;
  logic packing_q;
  logic queue_room;

  // Completion queue
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0][28:0] entry_addr;
  logic [QUEUE_DEPTH-1:0][7:0] entry_tag;
  logic [QUEUE_DEPTH-1:0][3:0] entry_class;
  logic [QUEUE_DEPTH-1:0][6:0] entry_dict_count;
  logic [QUEUE_DEPTH-1:0] entry_headroom_short;
  logic [QUEUE_DEPTH-1:0][7:0] entry_beats;
  logic [QUEUE_DEPTH-1:0][UNPROBED_BITS-1:0] entry_build_unprobed;
  logic [QUEUE_DEPTH-1:0][UNPROBED_BITS-1:0] entry_encode_unprobed;
  logic [QUEUE_DEPTH-1:0] entry_aborted;
  logic [QUEUE_DEPTH-1:0] entry_malformed;
  logic [QUEUE_DEPTH-1:0] entry_write;
  logic queue_push;
  logic queue_pop;
  logic page_sent;
  logic head_aborted;
  logic head_malformed;

  // Completion register
  logic cpl_valid_q;
  logic [28:0] cpl_addr_q;
  logic cpl_build_capped_q;
  logic cpl_encode_capped_q;
  logic [7:0] cpl_tag_q;
  logic [3:0] cpl_class_q;
  logic cpl_aborted_q;
  logic cpl_malformed_q;
  logic [6:0] cpl_dict_count_q;
  logic cpl_headroom_short_q;
  logic [7:0] cpl_beats_q;
  logic cpl_take;

  // Counters
  logic [15:0] pages_done_q;
  logic [15:0] pages_aborted_q;
  logic [15:0] pages_malformed_q;
  logic [23:0] build_unprobed_q;
  logic [23:0] encode_unprobed_q;
  logic offer_q;
  logic [15:0] pages_aborted_now;
  logic [15:0] pages_malformed_now;

  // Notify compare
  logic desc_match;
  logic [1:0] slot_match;
  logic [QUEUE_DEPTH-1:0] entry_match;

  // Decode pulses
  logic [1:0][LINE_PULSE_BITS-1:0] line_pulses;
  logic [1:0] malformed_pulse;
  logic [1:0] decode_complete;

  // Descriptor fields other than address and tag are ignored.
  logic unused_desc_bits;
  assign unused_desc_bits = ^{desc_data[63:40], desc_data[31:29]};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_used[s] = slot_state[s] != SLOT_FREE;
    end
  end

  // Descriptor port
  // The second reset stage also gates ready, because every register still holds its reset value in the
  // first cycle after early_n rises, and that cycle is still in reset.
  assign desc_ready = early_n && reset_n && cfg_enable && !slot_used[alloc_ptr] && !rx_pending && !rx_busy;
  assign desc_take = desc_valid && desc_ready;

  // Notify compare
  // Only the notify port and the descriptor address arrive late in the cycle. Every other operand is a register.
  always_comb begin
    desc_match = wnotify_valid && wnotify_addr == desc_data[28:0];
    for (int s = 0; s < 2; s++) begin
      slot_match[s] = wnotify_valid && slot_used[s] && wnotify_addr == slot_addr[s];
    end
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      entry_match[e] = wnotify_valid && entry_valid[e] && wnotify_addr == entry_addr[e];
    end
  end

  // Decode pulses by slot
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      line_pulses[s] = '0;
      malformed_pulse[s] = rx_done && rx_done_malformed && rx_done_slot == 1'(s);
      for (int k = 0; k < LANES; k++) begin
        if (dec_line_done[k] && dec_line_done_slot[k] == 1'(s)) begin
          line_pulses[s] = line_pulses[s] + 1'b1;
        end
        if (dec_malformed[k] && dec_malformed_slot[k] == 1'(s)) begin
          malformed_pulse[s] = 1'b1;
        end
      end
      decode_complete[s] = slot_rx_done[s] && slot_lines[s] == 7'd64;
    end
  end

  // Receive
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rx_pending <= 1'b0;
      rx_start_q <= 1'b0;
      rx_slot_q <= 1'b0;
      alloc_ptr <= 1'b0;
    end else begin
      rx_start_q <= desc_take;
      if (desc_take) begin
        rx_pending <= 1'b1;
        rx_slot_q <= alloc_ptr;
        alloc_ptr <= !alloc_ptr;
      end else if (rx_busy) begin
        rx_pending <= 1'b0;
      end
    end
  end

  assign rx_start = rx_start_q;
  assign rx_slot = rx_slot_q;

  // Unresolved words
  always_comb begin
    lane_sum = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_sum = lane_sum + LANE_SUM_BITS'(unresolved_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unresolved_q <= '0;
      unresolved_valid_q <= 1'b0;
      unresolved_encode_q <= 1'b0;
      unresolved_slot_q <= 1'b0;
      lane_sum_q <= '0;
      lane_sum_valid_q <= 1'b0;
      lane_sum_encode_q <= 1'b0;
      lane_sum_slot_q <= 1'b0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (enc_pass_done[k]) begin
          unresolved_q[k] <= enc_pass_unresolved[k];
        end else begin
          unresolved_q[k] <= '0;
        end
      end
      unresolved_valid_q <= |enc_pass_done;
      unresolved_encode_q <= table_state == TABLE_ENCODE;
      unresolved_slot_q <= table_ptr;
      lane_sum_q <= lane_sum;
      lane_sum_valid_q <= unresolved_valid_q;
      lane_sum_encode_q <= unresolved_encode_q;
      lane_sum_slot_q <= unresolved_slot_q;
    end
  end

  // Page slots
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_state <= {SLOT_FREE, SLOT_FREE};
      slot_addr <= '0;
      slot_tag <= '0;
      slot_headroom <= '0;
      slot_aborted <= '0;
      slot_malformed <= '0;
      slot_rx_done <= '0;
      slot_lines <= '0;
      slot_drain <= '0;
      slot_build_unprobed <= '0;
      slot_encode_unprobed <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        slot_aborted[s] <= slot_aborted[s] || slot_match[s];
        if (malformed_pulse[s]) begin
          slot_malformed[s] <= 1'b1;
        end

        // Unresolved words, three cycles after the lanes report them
        if (lane_sum_valid_q && lane_sum_slot_q == 1'(s)) begin
          if (lane_sum_encode_q) begin
            slot_encode_unprobed[s] <= add_page(slot_encode_unprobed[s], lane_sum_q);
          end else begin
            slot_build_unprobed[s] <= add_page(slot_build_unprobed[s], lane_sum_q);
          end
        end

        case (slot_state[s])
          // A free slot takes the descriptor port in every cycle, so only the state depends on the accept.
          SLOT_FREE: begin
            slot_addr[s] <= desc_data[28:0];
            slot_tag[s] <= desc_data[39:32];
            slot_headroom[s] <= cfg_headroom;
            slot_aborted[s] <= desc_match;
            slot_malformed[s] <= 1'b0;
            slot_rx_done[s] <= 1'b0;
            slot_lines[s] <= '0;
            slot_drain[s] <= '0;
            slot_build_unprobed[s] <= '0;
            slot_encode_unprobed[s] <= '0;
            if (desc_take && alloc_ptr == 1'(s)) begin
              slot_state[s] <= SLOT_RECEIVE;
            end
          end
          SLOT_RECEIVE: begin
            slot_lines[s] <= slot_lines[s] + 7'(line_pulses[s]);
            if (rx_done && rx_done_slot == 1'(s)) begin
              slot_rx_done[s] <= 1'b1;
            end

            // The line count is a cycle behind the last write pulse, so the slot turns decoded two cycles
            // after it is seen complete and build can start WRITE_DRAIN cycles after that pulse.
            if (decode_complete[s]) begin
              if (slot_drain[s] == 2'(WRITE_DRAIN - 3)) begin
                slot_state[s] <= SLOT_DECODED;
              end else begin
                slot_drain[s] <= slot_drain[s] + 1'b1;
              end
            end
          end
          SLOT_DECODED: begin
            if (build_go && table_ptr == 1'(s)) begin
              slot_state[s] <= SLOT_PASSES;
            end
          end
          SLOT_PASSES: begin
            if (passes_end && table_ptr == 1'(s)) begin
              slot_state[s] <= SLOT_ENCODED;
            end
          end
          SLOT_ENCODED: begin
            if (pack_go && pack_ptr == 1'(s)) begin
              slot_state[s] <= SLOT_PACK;
            end
          end
          SLOT_PACK: begin
            if (queue_push && pack_ptr == 1'(s)) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
          default: begin
            slot_state[s] <= SLOT_FREE;
          end
        endcase
      end
    end
  end

  // Count-table passes
  assign lanes_finished = &(lane_finished | enc_pass_done);
  assign build_go = table_state == TABLE_IDLE && slot_state[table_ptr] == SLOT_DECODED;
  assign passes_end = table_state == TABLE_WRITE_DRAIN && write_drain == 2'(WRITE_DRAIN - 2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_state <= TABLE_IDLE;
      table_ptr <= 1'b0;
      cap_left <= '0;
      cap_running <= 1'b0;
      lane_finished <= '0;
      idle_hold <= '0;
      write_drain <= '0;
      build_start_q <= 1'b0;
      encode_start_q <= 1'b0;
      pass_stop_q <= 1'b0;
      clear_q <= 1'b0;
      move_start_q <= 1'b0;
    end else begin
      build_start_q <= 1'b0;
      encode_start_q <= 1'b0;
      clear_q <= 1'b0;
      move_start_q <= 1'b0;
      lane_finished <= lane_finished | enc_pass_done;

      // Cap
      // The stop pulse comes exactly BUILD_CAP or ENCODE_CAP cycles after the start pulse, unless every lane
      // has finished by then.
      pass_stop_q <= cap_running && cap_left == '0 && !lanes_finished;
      if (cap_running) begin
        if (cap_left == '0) begin
          cap_running <= 1'b0;
        end else begin
          cap_left <= cap_left - 1'b1;
        end
      end

      case (table_state)
        TABLE_IDLE: begin
          if (build_go) begin
            build_start_q <= 1'b1;
            cap_left <= CAP_BITS'(BUILD_CAP - 1);
            cap_running <= 1'b1;
            lane_finished <= '0;
            table_state <= TABLE_BUILD;
          end
        end
        TABLE_BUILD: begin
          if (lanes_finished) begin
            cap_running <= 1'b0;
            idle_hold <= '0;
            table_state <= TABLE_DRAIN;
          end
        end
        TABLE_DRAIN: begin
          if (&ct_idle && dict_queue_empty) begin
            if (idle_hold == 2'(IDLE_HOLD - 1)) begin
              clear_q <= 1'b1;
              table_state <= TABLE_CLEAR;
            end else begin
              idle_hold <= idle_hold + 1'b1;
            end
          end else begin
            idle_hold <= '0;
          end
        end
        TABLE_CLEAR: begin
          move_start_q <= 1'b1;
          table_state <= TABLE_MOVE;
        end
        TABLE_MOVE: begin
          if (dict_move_done) begin
            encode_start_q <= 1'b1;
            cap_left <= CAP_BITS'(ENCODE_CAP - 1);
            cap_running <= 1'b1;
            lane_finished <= '0;
            table_state <= TABLE_ENCODE;
          end
        end
        TABLE_ENCODE: begin
          if (lanes_finished) begin
            cap_running <= 1'b0;
            write_drain <= 2'd1;
            table_state <= TABLE_WRITE_DRAIN;
          end
        end
        TABLE_WRITE_DRAIN: begin
          if (passes_end) begin
            table_ptr <= !table_ptr;
            table_state <= TABLE_IDLE;
          end else begin
            write_drain <= write_drain + 1'b1;
          end
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  assign enc_build_start = build_start_q;
  assign enc_encode_start = encode_start_q;
  assign enc_pass_stop = pass_stop_q;
  assign enc_slot = table_ptr;
  assign dict_build_start = build_start_q;
  assign dict_slot = table_ptr;
  assign ct_clear = clear_q | build_start_q;
  assign dict_move_start = move_start_q;

  // Pack
  // A page is packed only when its completion will find room among the waiting ones.
  assign queue_room = !(&entry_valid) || !cpl_valid_q;
  assign pack_go = slot_state[pack_ptr] == SLOT_ENCODED && queue_room && !pack_busy;
  // The packing flag mirrors the PACK state of the pack slot, so the queue enables need no slot multiplexer.
  assign queue_push = pack_finished && packing_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pack_start_q <= 1'b0;
      packing_q <= 1'b0;
      pack_ptr <= 1'b0;
    end else begin
      pack_start_q <= pack_go;
      if (pack_go) begin
        packing_q <= 1'b1;
      end else if (queue_push) begin
        packing_q <= 1'b0;
        pack_ptr <= !pack_ptr;
      end
    end
  end

  assign pack_start = pack_start_q;
  assign pack_slot = pack_ptr;
  assign pack_skip = slot_aborted[pack_ptr] || slot_malformed[pack_ptr];
  assign pack_page_addr = slot_addr[pack_ptr];
  assign pack_tag = slot_tag[pack_ptr];
  assign pack_headroom = slot_headroom[pack_ptr];

  // Completion queue
  // Entries shift toward entry 0, which is always the oldest, so the completion register and the counters
  // take it without a multiplexer.
  assign page_sent = pack_beats != '0;
  assign queue_pop = entry_valid[0] && !cpl_valid_q;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_pop) begin
        entry_write[e] = entry_valid[e] && (e == QUEUE_DEPTH - 1 || !entry_valid[(e + 1) % QUEUE_DEPTH]);
      end else begin
        entry_write[e] = !entry_valid[e] && (e == 0 || entry_valid[(e + QUEUE_DEPTH - 1) % QUEUE_DEPTH]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_addr <= '0;
      entry_tag <= '0;
      entry_class <= '0;
      entry_dict_count <= '0;
      entry_headroom_short <= '0;
      entry_beats <= '0;
      entry_build_unprobed <= '0;
      entry_encode_unprobed <= '0;
      entry_aborted <= '0;
      entry_malformed <= '0;
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (queue_push && entry_write[e]) begin
          entry_valid[e] <= 1'b1;
          entry_addr[e] <= slot_addr[pack_ptr];
          entry_tag[e] <= slot_tag[pack_ptr];
          entry_class[e] <= page_sent ? pack_class : '0;
          entry_dict_count[e] <= page_sent ? pack_dict_count : '0;
          entry_headroom_short[e] <= page_sent && pack_headroom_short;
          entry_beats[e] <= pack_beats;
          entry_build_unprobed[e] <= slot_build_unprobed[pack_ptr];
          entry_encode_unprobed[e] <= slot_encode_unprobed[pack_ptr];
          entry_aborted[e] <= slot_aborted[pack_ptr] || slot_match[pack_ptr];
          entry_malformed[e] <= slot_malformed[pack_ptr];
        end else if (queue_pop && e < QUEUE_DEPTH - 1) begin
          entry_valid[e] <= entry_valid[e + 1];
          entry_addr[e] <= entry_addr[e + 1];
          entry_tag[e] <= entry_tag[e + 1];
          entry_class[e] <= entry_class[e + 1];
          entry_dict_count[e] <= entry_dict_count[e + 1];
          entry_headroom_short[e] <= entry_headroom_short[e + 1];
          entry_beats[e] <= entry_beats[e + 1];
          entry_build_unprobed[e] <= entry_build_unprobed[e + 1];
          entry_encode_unprobed[e] <= entry_encode_unprobed[e + 1];
          entry_aborted[e] <= entry_aborted[e + 1] || entry_match[e + 1];
          entry_malformed[e] <= entry_malformed[e + 1];
        end else if (queue_pop) begin
          entry_valid[e] <= 1'b0;
        end else begin
          entry_aborted[e] <= entry_aborted[e] || entry_match[e];
        end
      end
    end
  end

  // Completion register
  // The status takes the notify of the loading edge, which is the last edge at which the page is in flight.
  assign head_aborted = entry_aborted[0] || entry_match[0];
  assign head_malformed = entry_malformed[0] && !head_aborted;
  assign cpl_take = cpl_valid && cpl_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_valid_q <= 1'b0;
      cpl_addr_q <= '0;
      cpl_build_capped_q <= 1'b0;
      cpl_encode_capped_q <= 1'b0;
      cpl_tag_q <= '0;
      cpl_class_q <= '0;
      cpl_aborted_q <= 1'b0;
      cpl_malformed_q <= 1'b0;
      cpl_dict_count_q <= '0;
      cpl_headroom_short_q <= 1'b0;
      cpl_beats_q <= '0;
    end else begin
      if (queue_pop) begin
        cpl_valid_q <= 1'b1;
        cpl_addr_q <= entry_addr[0];
        cpl_build_capped_q <= entry_build_unprobed[0] != '0;
        cpl_encode_capped_q <= entry_encode_unprobed[0] != '0;
        cpl_tag_q <= entry_tag[0];
        cpl_class_q <= entry_class[0];
        cpl_aborted_q <= head_aborted;
        cpl_malformed_q <= head_malformed;
        cpl_dict_count_q <= entry_dict_count[0];
        cpl_headroom_short_q <= entry_headroom_short[0];
        cpl_beats_q <= entry_beats[0];
      end else if (cpl_take) begin
        cpl_valid_q <= 1'b0;
      end
    end
  end

  assign cpl_valid = cpl_valid_q && early_n;
  assign cpl_data[28:0] = cpl_addr_q;
  assign cpl_data[29] = cpl_build_capped_q;
  assign cpl_data[30] = cpl_encode_capped_q;
  assign cpl_data[31] = 1'b0;
  assign cpl_data[39:32] = cpl_tag_q;
  assign cpl_data[43:40] = cpl_class_q;
  assign cpl_data[47:44] = cpl_aborted_q ? STATUS_ABORTED : (cpl_malformed_q ? STATUS_MALFORMED : STATUS_DONE);
  assign cpl_data[54:48] = cpl_dict_count_q;
  assign cpl_data[55] = cpl_headroom_short_q;
  assign cpl_data[63:56] = cpl_beats_q;

  // Counters, at the first offer of each completion
  // The status is known only at the edge that loads the completion register, so the aborted and malformed
  // counts take it from that register one cycle later. Their outputs add it in that cycle already, which keeps
  // the notify off the counters' carry logic.
  assign pages_aborted_now = pages_aborted_q + 16'(offer_q && cpl_aborted_q);
  assign pages_malformed_now = pages_malformed_q + 16'(offer_q && cpl_malformed_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offer_q <= 1'b0;
      pages_done_q <= '0;
      pages_aborted_q <= '0;
      pages_malformed_q <= '0;
      build_unprobed_q <= '0;
      encode_unprobed_q <= '0;
    end else begin
      offer_q <= queue_pop;
      pages_aborted_q <= pages_aborted_now;
      pages_malformed_q <= pages_malformed_now;
      if (queue_pop) begin
        pages_done_q <= pages_done_q + 1'b1;
        build_unprobed_q <= add_saturated(build_unprobed_q, entry_build_unprobed[0]);
        encode_unprobed_q <= add_saturated(encode_unprobed_q, entry_encode_unprobed[0]);
      end
    end
  end

  // Status to the control domain
  // The control domain reads these levels directly, and they read 0 (idle 1) in every cycle of a core reset.
  assign pages_done = early_n ? pages_done_q : '0;
  assign pages_aborted = early_n ? pages_aborted_now : '0;
  assign pages_malformed = early_n ? pages_malformed_now : '0;
  assign build_unprobed = early_n ? build_unprobed_q : '0;
  assign encode_unprobed = early_n ? encode_unprobed_q : '0;
  assign status_idle = !early_n || (!(|slot_used) && !(|entry_valid) && !cpl_valid_q);

  // Queue bound
  queue_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    queue_push |-> |entry_write);

endmodule
