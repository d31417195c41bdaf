// Unit bench of the encode lanes, with behavioural lane ports, count table and page control

`timescale 1ns/1ps

module pce_enc_lane_tb;
  import pce_pkg::*;

  // Clock and schedule
  logic clk = 1'b0;
  logic reset_n = 1'b0;
  int unsigned cycle = 0;
  logic [2:0] ct_phase;
  int errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign ct_phase = 3'(cycle % CT_SLOTS);

  // Lanes
  logic build_start;
  logic encode_start;
  logic pass_stop;
  logic slot;
  logic [LANES-1:0] pass_done;
  logic [LANES-1:0][9:0] pass_unresolved;
  logic [LANES-1:0] rd_req;
  logic [LANES-1:0][6:0] rd_row;
  logic [LANES-1:0] rd_grant;
  logic [LANES-1:0] rd_word_valid;
  logic [LANES-1:0][2:0] rd_word_index;
  logic [LANES-1:0][63:0] rd_word_data;
  logic [LANES-1:0] wr_req;
  logic [LANES-1:0][6:0] wr_row;
  logic [LANES-1:0][511:0] wr_line;
  logic [LANES-1:0] wr_grant;
  logic [LANES-1:0] wr_done;
  ct_req_t [LANES-1:0] ct_req;
  ct_rsp_t [LANES-1:0] ct_rsp;
  logic [511:0] dict_mask;
  line_size_t [LANES-1:0] line_size;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pce_enc_lane #(
      .LANE(k)
    ) u_enc_lane (
      .clk(clk),
      .reset_n(reset_n),
      .test_enable(1'b0),
      .ct_phase(ct_phase),
      .build_start(build_start),
      .encode_start(encode_start),
      .pass_stop(pass_stop),
      .slot(slot),
      .pass_done(pass_done[k]),
      .pass_unresolved(pass_unresolved[k]),
      .rd_req(rd_req[k]),
      .rd_row(rd_row[k]),
      .rd_grant(rd_grant[k]),
      .rd_word_valid(rd_word_valid[k]),
      .rd_word_index(rd_word_index[k]),
      .rd_word_data(rd_word_data[k]),
      .wr_req(wr_req[k]),
      .wr_row(wr_row[k]),
      .wr_line(wr_line[k]),
      .wr_grant(wr_grant[k]),
      .wr_done(wr_done[k]),
      .ct_req(ct_req[k]),
      .ct_rsp(ct_rsp[k]),
      .dict_mask(dict_mask),
      .line_size(line_size[k])
    );
  end

  // Page image, row 64 s + i, word j of the line
  logic [63:0] image [128][8];
  int interfere = 0;

  // Lane ports: grants one cycle after the decision, 8 requests, data 4 cycles after each request
  int read_left [LANES];
  logic read_lane [LANES];
  logic [6:0] read_row [LANES];
  logic [2:0] read_word [LANES];
  logic request_valid [LANES];
  logic [6:0] request_row [LANES];
  logic [2:0] request_word [LANES];
  logic [3:0] data_valid [LANES];
  logic [3:0][2:0] data_index [LANES];
  logic [3:0][63:0] data_bits [LANES];
  int write_left [LANES];
  logic write_lane [LANES];
  logic [6:0] write_row [LANES];
  logic [2:0] write_word [LANES];
  logic [511:0] write_held [LANES];
  logic [6:0] write_held_row [LANES];
  logic write_holding [LANES];
  logic [6:0] read_held_row [LANES];
  logic read_holding [LANES];
  int read_pass [128];
  int pass_number = 0;
  logic packer_turn;

  always @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < LANES; k++) begin
        rd_grant[k] <= 1'b0;
        wr_grant[k] <= 1'b0;
        wr_done[k] <= 1'b0;
        read_left[k] <= 0;
        read_lane[k] <= 1'b0;
        request_valid[k] <= 1'b0;
        data_valid[k] <= '0;
        write_left[k] <= 0;
        write_lane[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        rd_grant[k] <= 1'b0;
        wr_grant[k] <= 1'b0;
        wr_done[k] <= 1'b0;

        // Read burst, the packer takes some decisions
        packer_turn = ($urandom % 100) < 32'(interfere);
        if (read_left[k] <= 1 && (rd_req[k] || packer_turn)) begin
          read_left[k] <= 8;
          read_lane[k] <= !packer_turn;
          if (!packer_turn) begin
            read_row[k] <= rd_row[k];
            read_word[k] <= 3'(cycle + 2 + k - rd_row[k]);
            rd_grant[k] <= 1'b1;
            read_pass[rd_row[k]] <= pass_number;
          end
        end else if (read_left[k] > 0) begin
          read_left[k] <= read_left[k] - 1;
          read_word[k] <= read_word[k] + 3'd1;
        end

        request_valid[k] <= (read_left[k] > 0) && read_lane[k];
        request_row[k] <= read_row[k];
        request_word[k] <= read_word[k];
        if (request_valid[k] && 3'(request_row[k] + request_word[k]) != 3'(cycle + k)) begin
          $display("ERROR: lane %0d reads word %0d of row %0d outside its bank slot", k, request_word[k], request_row[k]);
          errors++;
        end
        data_valid[k] <= {data_valid[k][2:0], request_valid[k]};
        data_index[k] <= {data_index[k][2:0], request_word[k]};
        data_bits[k] <= {data_bits[k][2:0], image[request_row[k]][request_word[k]]};

        // Write burst, decode writes take the port when the lane does not ask
        packer_turn = ($urandom % 100) < 32'(interfere);
        if (write_left[k] <= 1 && (wr_req[k] || packer_turn)) begin
          write_left[k] <= 8;
          write_lane[k] <= wr_req[k];
          write_row[k] <= wr_row[k];
          write_word[k] <= 3'(cycle + 2 + k - wr_row[k]);
          wr_grant[k] <= wr_req[k];
        end else if (write_left[k] > 0) begin
          write_left[k] <= write_left[k] - 1;
          write_word[k] <= write_word[k] + 3'd1;
        end
        if (write_left[k] > 0 && write_lane[k]) begin
          if (3'(write_row[k] + write_word[k]) != 3'(cycle + k + 1)) begin
            $display("ERROR: lane %0d writes word %0d of row %0d outside its bank slot", k, write_word[k], write_row[k]);
            errors++;
          end
          image[write_row[k]][write_word[k]] = wr_line[k][64*write_word[k]+:64];
          if (write_left[k] == 1) begin
            wr_done[k] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      rd_word_valid[k] = data_valid[k][3];
      rd_word_index[k] = data_index[k][3];
      rd_word_data[k] = data_bits[k][3];
    end
  end

  // Port rules: requests hold until their grant, write lines hold until their last word
  always @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < LANES; k++) begin
        read_holding[k] <= 1'b0;
        write_holding[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (read_holding[k] && (!rd_req[k] || rd_row[k] != read_held_row[k])) begin
          $display("ERROR: lane %0d dropped or changed its read request before the grant", k);
          errors++;
        end
        read_holding[k] <= rd_req[k] && !rd_grant[k];
        read_held_row[k] <= rd_row[k];
        if (write_holding[k] && (wr_line[k] != write_held[k] || wr_row[k] != write_held_row[k])) begin
          $display("ERROR: lane %0d changed its write line before the burst ended", k);
          errors++;
        end
        if (wr_req[k] && !write_holding[k]) begin
          write_holding[k] <= 1'b1;
          write_held[k] <= wr_line[k];
          write_held_row[k] <= wr_row[k];
        end
        if (wr_done[k]) begin
          write_holding[k] <= 1'b0;
        end
      end
    end
  end

  // Every output but the write line is known from the first cycle after a reset edge (four-state simulators)
  always @(posedge clk) begin
    if (cycle >= 2) begin
      for (int k = 0; k < LANES; k++) begin
        if ($isunknown({pass_done[k], pass_unresolved[k], rd_req[k], rd_row[k], wr_req[k], wr_row[k], ct_req[k],
                        line_size[k]})) begin
          $display("ERROR: lane %0d has an unknown output in cycle %0d", k, cycle);
          errors++;
        end
      end
    end
  end

  // Count table: each probe is answered in its cycle of issue, the answer reaches the lane 4 cycles later
  logic [127:0] table_valid [4];
  logic [31:0] table_word [4][128];
  logic [7:0] table_count [4][128];
  logic [6:0] table_link [4][128];
  logic table_link_valid [4][128];
  logic table_dict [4][128];
  logic [5:0] table_index [4][128];
  logic [31:0] dictionary [64];
  int dictionary_count = 0;
  int counted_words = 0;
  int dropped_words = 0;
  int probes = 0;
  int lookups = 0;
  int pair_probes [LANES][4];
  ct_rsp_t [LANES-1:0] answer_now;
  ct_rsp_t [2:0][LANES-1:0] answer_pipe;

  function automatic ct_rsp_t probe(input int bank, input ct_req_t request);
    logic [6:0] row;
    logic [6:0] free_row;
    logic free_any;
    logic [7:0] previous_count;
    int sum;
    probe = '0;
    probe.valid = 1'b1;
    row = request.row;
    if (request.encode) begin
      lookups++;
      if (table_valid[bank][row] && table_word[bank][row] == request.word && table_dict[bank][row]) begin
        probe.outcome = CT_HIT;
        probe.index = table_index[bank][row];
      end else begin
        probe.outcome = CT_MISS;
      end
      return probe;
    end
    probes++;
    previous_count = 8'd0;
    if (!table_valid[bank][row]) begin
      if (request.depth2) begin
        $display("ERROR: second probe at an invalid row");
        errors++;
      end
      table_valid[bank][row] = 1'b1;
      table_word[bank][row] = request.word;
      table_count[bank][row] = request.count;
      table_link_valid[bank][row] = 1'b0;
      probe.outcome = CT_COUNTED;
    end else if (table_word[bank][row] == request.word) begin
      previous_count = table_count[bank][row];
      sum = int'(previous_count) + int'(request.count);
      table_count[bank][row] = (sum > 255) ? 8'd255 : 8'(sum);
      probe.outcome = CT_COUNTED;
    end else if (table_link_valid[bank][row] && !request.depth2) begin
      probe.outcome = CT_RETRY;
      probe.link = table_link[bank][row];
    end else if (!request.depth2) begin
      free_any = 1'b0;
      free_row = '0;
      for (int r = 0; r < 128; r++) begin
        if (!table_valid[bank][r]) begin
          free_any = 1'b1;
          free_row = 7'(r);
        end
      end
      if (free_any) begin
        table_valid[bank][free_row] = 1'b1;
        table_word[bank][free_row] = request.word;
        table_count[bank][free_row] = request.count;
        table_link_valid[bank][free_row] = 1'b0;
        table_link_valid[bank][row] = 1'b1;
        table_link[bank][row] = free_row;
        probe.outcome = CT_COUNTED;
      end else begin
        probe.outcome = CT_DROPPED;
      end
    end else begin
      probe.outcome = CT_DROPPED;
    end

    if (probe.outcome == CT_COUNTED) begin
      counted_words += int'(request.count);
      if (previous_count < 8'd2 && int'(previous_count) + int'(request.count) >= 2) begin
        if (dictionary_count < 64 && !dict_mask[word_hash(request.word)]) begin
          dictionary[dictionary_count] = request.word;
          dict_mask[word_hash(request.word)] = 1'b1;
          dictionary_count++;
        end
      end
    end else if (probe.outcome == CT_DROPPED) begin
      dropped_words += int'(request.count);
    end
  endfunction

  logic probes_closed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      answer_pipe <= '0;
      ct_rsp <= '0;
    end else begin
      answer_now = '0;
      for (int k = 0; k < LANES; k++) begin
        if (ct_req[k].valid && probes_closed) begin
          $display("ERROR: lane %0d probes after the cap", k);
          errors++;
        end
        if (ct_req[k].valid && ((cycle + k) % CT_SLOTS) >= 4) begin
          $display("ERROR: lane %0d probes in a cycle in which it owns no bank", k);
          errors++;
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        for (int k = 0; k < LANES; k++) begin
          if (ct_req[k].valid && ((cycle + k) % CT_SLOTS) == bank) begin
            if (int'(word_hash(ct_req[k].word)) % 4 != bank) begin
              $display("ERROR: lane %0d probes bank %0d with a word of another bank", k, bank);
              errors++;
            end
            answer_now[k] = probe(bank, ct_req[k]);
            pair_probes[k][bank]++;
          end
        end
      end
      answer_pipe <= {answer_pipe[1:0], answer_now};
      ct_rsp <= answer_pipe[2];
    end
  end

  task automatic move_dictionary();
    for (int bank = 0; bank < 4; bank++) begin
      table_valid[bank] = '0;
    end
    for (int d = 0; d < dictionary_count; d++) begin
      automatic logic [8:0] hash = word_hash(dictionary[d]);
      table_valid[hash[1:0]][hash[8:2]] = 1'b1;
      table_word[hash[1:0]][hash[8:2]] = dictionary[d];
      table_dict[hash[1:0]][hash[8:2]] = 1'b1;
      table_index[hash[1:0]][hash[8:2]] = 6'(d);
    end
  endtask

  // Line codes
  logic [3:0] reported_code [64];
  int reported_pass [64];

  always @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (line_size[k].valid) begin
        if (reported_pass[line_size[k].index] == pass_number) begin
          $display("ERROR: line %0d reported twice", line_size[k].index);
          errors++;
        end
        if (line_size[k].slot != slot || (int'(line_size[k].index) % LANES) != k) begin
          $display("ERROR: lane %0d reports line %0d of slot %0d", k, line_size[k].index, line_size[k].slot);
          errors++;
        end
        reported_pass[line_size[k].index] <= pass_number;
        reported_code[line_size[k].index] <= line_size[k].code;
      end
    end
  end

  // Reference line format
  function automatic logic [1:0] word_tag(input logic [31:0] word, output logic [31:0] payload);
    payload = word;
    if (word == 32'd0) begin
      return TAG_ZERO;
    end
    if (word[31:8] == 24'd0) begin
      return TAG_NARROW;
    end
    for (int d = 0; d < dictionary_count; d++) begin
      if (dictionary[d] == word) begin
        payload = 32'(d);
        return TAG_DICT;
      end
    end
    return TAG_RAW;
  endfunction

  function automatic int tag_width(input logic [1:0] tag);
    case (tag)
      TAG_ZERO: return 0;
      TAG_NARROW: return 8;
      TAG_DICT: return 6;
      default: return 32;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input int bits);
    field_mask = (bits >= 32) ? 32'hFFFF_FFFF : ((32'd1 << bits) - 32'd1);
  endfunction

  function automatic logic [3:0] reference_line(input logic [31:0] words [16], output logic [543:0] bits);
    logic [543:0] payload_bits;
    logic [31:0] tags;
    logic [31:0] payload;
    logic [31:0] mask;
    logic [1:0] tag;
    int field_bits;
    int total;
    int granules;
    payload_bits = '0;
    tags = '0;
    total = 0;
    for (int j = 0; j < 16; j++) begin
      tag = word_tag(words[j], payload);
      tags[2*j+:2] = tag;
      field_bits = tag_width(tag);
      mask = field_mask(field_bits);
      payload = payload & mask;
      payload_bits = payload_bits << field_bits;
      payload_bits[31:0] = payload_bits[31:0] | payload;
      total += field_bits;
    end
    bits = (payload_bits << 32) | 544'(tags);
    granules = (32 + total + 31) / 32;
    return (granules >= 16) ? CODE_RAW : 4'(granules - 1);
  endfunction

  // Decodes a written line and checks every word's format against the encoding rule
  function automatic int check_decoded(input int line, input logic [31:0] words [16], input logic [3:0] code,
                                       input logic [511:0] bits);
    logic [511:0] rest;
    logic [1:0] tag;
    logic [31:0] field;
    logic [31:0] payload;
    int field_bits;
    int total;
    int raw_dictionary;
    rest = bits >> 32;
    total = 0;
    raw_dictionary = 0;
    for (int j = 15; j >= 0; j--) begin
      tag = bits[2*j+:2];
      field_bits = tag_width(tag);
      field = rest[31:0] & field_mask(field_bits);
      rest = rest >> field_bits;
      total += field_bits;
      case (tag)
        TAG_ZERO: field = 32'd0;
        TAG_DICT: field = (field < 32'(dictionary_count)) ? dictionary[field] : 32'hDEAD_BEEF;
        default: ;
      endcase
      if (field != words[j]) begin
        $display("ERROR: line %0d word %0d decodes to %h, page has %h", line, j, field, words[j]);
        errors++;
      end
      if (word_tag(words[j], payload) != tag) begin
        if (!(word_tag(words[j], payload) == TAG_DICT && tag == TAG_RAW)) begin
          $display("ERROR: line %0d word %0d has tag %0d", line, j, tag);
          errors++;
        end
        raw_dictionary++;
      end
    end
    if (rest != '0) begin
      $display("ERROR: line %0d has bits above its payload", line);
      errors++;
    end
    if (code != 4'((32 + total + 31) / 32 - 1)) begin
      $display("ERROR: line %0d code %0d, its tags need %0d granules", line, code, (32 + total + 31) / 32);
      errors++;
    end
    return raw_dictionary;
  endfunction

  // Pages
  logic [31:0] page [1024];

  logic [15:0] codes_seen = '0;

  // Pages: one repeated word, random words, 64 words twice among distinct ones, pointers with one upper half, a mix
  // of zero, narrow, pooled and random words, and lines of 0 to 16 raw words that walk through every line code
  task automatic make_page(input string kind);
    int pool [48];
    int choice;
    int place;
    int spare;
    for (int p = 0; p < 48; p++) begin
      pool[p] = $urandom | 32'h0100_0000;
    end
    for (int w = 0; w < 1024; w++) begin
      choice = $urandom % 100;
      case (kind)
        "repeat": page[w] = 32'h3F80_0000;
        "random", "few": page[w] = $urandom | 32'h0000_1000;
        "pointer": page[w] = (w % 2 == 1) ? 32'h0000_7F3A : ($urandom & 32'hFFFF_FFF8);
        "codes": begin
          if (w % 16 < (w / 16) % 17) begin
            page[w] = $urandom | 32'h0100_0000;
          end else begin
            case ((w / 16) / 17)
              0: page[w] = (w % 16 == (w / 16) % 17) ? 32'h3F80_0000 : 32'((w % 2) * 32'h41);
              1: page[w] = 32'd0;
              2: page[w] = 32'(3 * (w % 16) + 1);
              default: page[w] = 32'h3F80_0000;
            endcase
          end
        end
        default: begin
          if (choice < 35) begin
            page[w] = 32'd0;
          end else if (choice < 50) begin
            page[w] = 32'($urandom % 256);
          end else if (choice < 85) begin
            page[w] = pool[$urandom % 48];
          end else begin
            page[w] = $urandom;
          end
        end
      endcase
    end
    if (kind == "few") begin
      for (int d = 0; d < 64; d++) begin
        place = $urandom % 1024;
        spare = $urandom % 1024;
        page[spare] = page[place];
      end
    end
  endtask

  task automatic load_page(input int page_slot);
    for (int i = 0; i < 64; i++) begin
      for (int j = 0; j < 8; j++) begin
        image[64*page_slot+i][j] = {page[16*i+2*j+1], page[16*i+2*j]};
      end
    end
  endtask

  // Page control: inputs change and outputs are sampled at the falling edge. The start pulse comes in cycle 0 of
  // the pass and the stop pulse in cycle cap.
  task automatic wait_pass(input int cap, input int stop_at, output int cycles, output int unresolved);
    logic [LANES-1:0] finished;
    int elapsed;
    finished = '0;
    unresolved = 0;
    elapsed = 0;
    while (finished != '1 && elapsed <= 3000) begin
      @(negedge clk);
      elapsed++;
      build_start = 1'b0;
      encode_start = 1'b0;
      probes_closed = probes_closed | pass_stop;
      pass_stop = (stop_at > 0 && elapsed == stop_at) || (elapsed == cap);
      for (int k = 0; k < LANES; k++) begin
        if (pass_done[k]) begin
          if (finished[k]) begin
            $display("ERROR: lane %0d reports the end of a pass twice", k);
            errors++;
          end
          finished[k] = 1'b1;
          unresolved += int'(pass_unresolved[k]);
        end
      end
      cycles = elapsed;
    end
    if (finished != '1) begin
      $display("ERROR: pass did not end");
      errors++;
    end
    @(negedge clk);
    pass_stop = 1'b0;
    probes_closed = 1'b0;
  endtask

  task automatic run_page(input string kind, input int page_slot, input int build_stop, input int encode_stop);
    int build_cycles;
    int encode_cycles;
    int build_unresolved;
    int encode_unresolved;
    int busiest;
    int expected;
    int candidates;
    int unread;
    int raw_dictionary;
    int encoded_lines;
    int raw_lines;
    logic [31:0] words [16];
    logic [543:0] bits;
    logic [3:0] code;

    make_page(kind);
    load_page(page_slot);
    for (int bank = 0; bank < 4; bank++) begin
      table_valid[bank] = '0;
    end
    dict_mask = '0;
    dictionary_count = 0;
    counted_words = 0;
    dropped_words = 0;
    probes = 0;
    lookups = 0;
    for (int k = 0; k < LANES; k++) begin
      for (int bank = 0; bank < 4; bank++) begin
        pair_probes[k][bank] = 0;
      end
    end
    pass_number++;

    // Build
    @(negedge clk);
    slot = 1'(page_slot);
    build_start = 1'b1;
    wait_pass(BUILD_CAP, build_stop, build_cycles, build_unresolved);
    busiest = 0;
    for (int k = 0; k < LANES; k++) begin
      for (int bank = 0; bank < 4; bank++) begin
        busiest = (pair_probes[k][bank] > busiest) ? pair_probes[k][bank] : busiest;
      end
    end

    candidates = 0;
    unread = 0;
    for (int i = 0; i < 64; i++) begin
      if (read_pass[64*page_slot+i] == pass_number) begin
        for (int j = 0; j < 16; j++) begin
          candidates += (page[16*i+j][31:8] != 24'd0) ? 1 : 0;
        end
      end else begin
        unread++;
      end
    end
    expected = candidates - counted_words - dropped_words + 16 * unread;
    if (build_unresolved != expected) begin
      $display("ERROR: build leaves %0d words unresolved, expected %0d", build_unresolved, expected);
      errors++;
    end
    if (build_stop == 0 && build_cycles < BUILD_CAP && build_unresolved != 0) begin
      $display("ERROR: build without a cap leaves %0d words unresolved", build_unresolved);
      errors++;
    end
    for (int d = 0; d < dictionary_count; d++) begin
      automatic int seen = 0;
      for (int w = 0; w < 1024; w++) begin
        seen += (page[w] == dictionary[d]) ? 1 : 0;
      end
      if (seen < 2 || dictionary[d][31:8] == 24'd0) begin
        $display("ERROR: dictionary word %h occurs %0d times", dictionary[d], seen);
        errors++;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int r = 0; r < 128; r++) begin
        if (table_valid[bank][r]) begin
          automatic int seen = 0;
          for (int w = 0; w < 1024; w++) begin
            seen += (page[w] == table_word[bank][r]) ? 1 : 0;
          end
          if (table_count[bank][r] > 8'(seen > 255 ? 255 : seen)) begin
            $display("ERROR: count %0d of %h exceeds its %0d copies", table_count[bank][r], table_word[bank][r], seen);
            errors++;
          end
        end
      end
    end

    // Dictionary move
    move_dictionary();
    repeat (4) @(negedge clk);

    // Encode
    pass_number++;
    @(negedge clk);
    encode_start = 1'b1;
    wait_pass(ENCODE_CAP, encode_stop, encode_cycles, encode_unresolved);
    repeat (4) @(negedge clk);

    raw_dictionary = 0;
    encoded_lines = 0;
    raw_lines = 0;
    for (int i = 0; i < 64; i++) begin
      for (int j = 0; j < 16; j++) begin
        words[j] = page[16*i+j];
      end
      code = reference_line(words, bits);
      if (reported_pass[i] != pass_number) begin
        $display("ERROR: line %0d has no code", i);
        errors++;
      end else if (reported_code[i] == CODE_RAW) begin
        raw_lines++;
        for (int j = 0; j < 8; j++) begin
          if (image[64*page_slot+i][j] != {words[2*j+1], words[2*j]}) begin
            $display("ERROR: raw line %0d was overwritten", i);
            errors++;
          end
        end
        if (code != CODE_RAW && encode_unresolved == 0) begin
          $display("ERROR: line %0d sent raw, reference code %0d", i, code);
          errors++;
        end
      end else begin
        encoded_lines++;
        if (encode_unresolved == 0) begin
          if (reported_code[i] != code) begin
            $display("ERROR: line %0d code %0d, reference %0d", i, reported_code[i], code);
            errors++;
          end
          for (int j = 0; j < 8; j++) begin
            if (image[64*page_slot+i][j] != bits[64*j+:64]) begin
              $display("ERROR: line %0d word %0d is %h, reference %h", i, j, image[64*page_slot+i][j], bits[64*j+:64]);
              errors++;
            end
          end
        end
        raw_dictionary += check_decoded(i, words, reported_code[i],
                                        {image[64*page_slot+i][7], image[64*page_slot+i][6],
                                         image[64*page_slot+i][5], image[64*page_slot+i][4],
                                         image[64*page_slot+i][3], image[64*page_slot+i][2],
                                         image[64*page_slot+i][1], image[64*page_slot+i][0]});
      end
    end
    for (int i = 0; i < 64; i++) begin
      codes_seen[reported_code[i]] = 1'b1;
    end
    if (raw_dictionary > encode_unresolved) begin
      $display("ERROR: %0d dictionary words coded raw, %0d words reported without a lookup", raw_dictionary,
             encode_unresolved);
      errors++;
    end

    $display("PAGE %s slot %0d: build %0d cycles (%0d probes, busiest lane and bank %0d, %0d unresolved), dictionary %0d words, encode %0d cycles (%0d lookups, %0d unprobed), %0d encoded and %0d raw lines",
             kind, page_slot, build_cycles, probes, busiest, build_unresolved, dictionary_count, encode_cycles, lookups,
             encode_unresolved, encoded_lines, raw_lines);
    repeat (8) @(negedge clk);
  endtask

  // Sequence
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("interfere=%d", interfere));
    void'($urandom(seed));
    build_start = 1'b0;
    encode_start = 1'b0;
    pass_stop = 1'b0;
    slot = 1'b0;
    dict_mask = '0;
    for (int r = 0; r < 128; r++) begin
      for (int j = 0; j < 8; j++) begin
        image[r][j] = '0;
      end
    end

    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(negedge clk);

    run_page("repeat", 0, 0, 0);
    run_page("random", 1, 0, 0);
    run_page("few", 0, 0, 0);
    run_page("pointer", 1, 0, 0);
    run_page("mixed", 0, 0, 0);
    run_page("codes", 1, 0, 0);
    run_page("mixed", 1, 60, 30);
    run_page("random", 0, 90, 0);

    if (codes_seen != 16'hFFFF) begin
      $display("ERROR: line codes seen %b, every code expected", codes_seen);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("bench failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
