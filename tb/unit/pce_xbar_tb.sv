// Unit testbench of the lane ports, the page crossbar and the page banks
`timescale 1ns / 1ps

module pce_xbar_tb;
  import pce_pkg::*;

  localparam int RANDOM_CYCLES = 3000;
  localparam int WATCHDOG_CYCLES = 20000;

  typedef enum int {FILL, RANDOM, DRAIN, READBACK, FINISH} stage_t;

  typedef struct {
    int         start;
    logic [6:0] row;
    logic       owner;
  } burst_t;

  typedef struct {
    int          due;
    logic        owner;
    logic [2:0]  word;
    logic [63:0] data;
  } expect_t;

  logic clk;
  logic reset_n;

  // Requesters
  logic [LANES-1:0][1:0]        rd_req;
  logic [LANES-1:0][1:0][6:0]   rd_row;
  logic [LANES-1:0][1:0]        rd_grant;
  logic [LANES-1:0][1:0]        rd_word_valid;
  logic [LANES-1:0][2:0]        rd_word_index;
  logic [LANES-1:0][63:0]       rd_word_data;
  logic [LANES-1:0][1:0]        wr_req;
  logic [LANES-1:0][1:0][6:0]   wr_row;
  logic [LANES-1:0][1:0][511:0] wr_line;
  logic [LANES-1:0][1:0]        wr_grant;
  logic [LANES-1:0][1:0]        wr_done;

  // Crossbar
  logic [2:0]             page_phase;
  logic [2:0]             ct_phase;
  logic [LANES-1:0]       lane_rd_en;
  logic [LANES-1:0][6:0]  lane_rd_row;
  logic [LANES-1:0]       lane_wr_en;
  logic [LANES-1:0][6:0]  lane_wr_row;
  logic [LANES-1:0][63:0] lane_wr_data;
  logic [LANES-1:0]       lane_rd_valid;
  logic [LANES-1:0][63:0] lane_rd_data;
  logic [7:0]             bank_rd_en;
  logic [7:0][6:0]        bank_rd_row;
  logic [7:0]             bank_wr_en;
  logic [7:0][6:0]        bank_wr_row;
  logic [7:0][63:0]       bank_wr_data;
  logic [7:0][63:0]       bank_rd_data;

  pce_schedule u_schedule (
    .clk        (clk),
    .reset_n    (reset_n),
    .page_phase (page_phase),
    .ct_phase   (ct_phase)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane_port
    pce_lane_port #(
      .LANE (k)
    ) u_lane_port (
      .clk           (clk),
      .reset_n       (reset_n),
      .page_phase    (page_phase),
      .rd_req        (rd_req[k]),
      .rd_row        (rd_row[k]),
      .rd_grant      (rd_grant[k]),
      .rd_word_valid (rd_word_valid[k]),
      .rd_word_index (rd_word_index[k]),
      .rd_word_data  (rd_word_data[k]),
      .wr_req        (wr_req[k]),
      .wr_row        (wr_row[k]),
      .wr_line       (wr_line[k]),
      .wr_grant      (wr_grant[k]),
      .wr_done       (wr_done[k]),
      .xbar_rd_en    (lane_rd_en[k]),
      .xbar_rd_row   (lane_rd_row[k]),
      .xbar_wr_en    (lane_wr_en[k]),
      .xbar_wr_row   (lane_wr_row[k]),
      .xbar_wr_data  (lane_wr_data[k]),
      .xbar_rd_valid (lane_rd_valid[k]),
      .xbar_rd_data  (lane_rd_data[k])
    );
  end

  pce_xbar u_xbar (
    .clk           (clk),
    .reset_n       (reset_n),
    .page_phase    (page_phase),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_row   (lane_rd_row),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_row   (lane_wr_row),
    .lane_wr_data  (lane_wr_data),
    .lane_rd_valid (lane_rd_valid),
    .lane_rd_data  (lane_rd_data),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_row   (bank_rd_row),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_row   (bank_wr_row),
    .bank_wr_data  (bank_wr_data),
    .bank_rd_data  (bank_rd_data)
  );

  for (genvar b = 0; b < 8; b++) begin : g_page_bank
    pce_page_bank u_page_bank (
      .clk     (clk),
      .reset_n (reset_n),
      .rd_en   (bank_rd_en[b]),
      .rd_row  (bank_rd_row[b]),
      .wr_en   (bank_wr_en[b]),
      .wr_row  (bank_wr_row[b]),
      .wr_data (bank_wr_data[b]),
      .rd_data (bank_rd_data[b])
    );
  end

  // Reference page image and bench state
  logic [63:0] model [128][8];
  burst_t rd_bursts [LANES][4];
  burst_t wr_bursts [LANES][4];
  int rd_head [LANES];
  int rd_tail [LANES];
  int wr_head [LANES];
  int wr_tail [LANES];
  expect_t expects [LANES][8];
  int expect_head [LANES];
  int expect_tail [LANES];
  int rd_last_start [LANES];
  int wr_last_start [LANES];
  logic [LANES-1:0][1:0] rd_req_before;
  logic [LANES-1:0][1:0] wr_req_before;
  logic [LANES-1:0][1:0] wr_held;
  int next_row [LANES];
  int row_step;

  stage_t stage;
  int unsigned seed;
  int errors;
  int cycle;
  int stage_cycle;
  int words_checked;
  int words_written;
  int rd_burst_count;
  int wr_burst_count;
  int back_to_back;
  int same_cycle_words;
  int t;

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int w = 0; w < 16; w++) begin
      line[32 * w +: 32] = $urandom();
    end
    return line;
  endfunction

  function automatic logic [2:0] word_at(input int cycle_number, input int lane, input logic [6:0] row);
    return 3'(cycle_number + lane - int'(row[2:0]));
  endfunction

  function automatic bit rows_done();
    for (int k = 0; k < LANES; k++) begin
      if (next_row[k] < 128) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit bench_idle();
    for (int k = 0; k < LANES; k++) begin
      if (rd_req[k] != 2'b00 || wr_req[k] != 2'b00 || wr_held[k] != 2'b00) begin
        return 0;
      end
      if (rd_head[k] != rd_tail[k] || wr_head[k] != wr_tail[k] || expect_head[k] != expect_tail[k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Clock and reset
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    reset_n = 1'b0;
    rd_req = '0;
    rd_row = '0;
    wr_req = '0;
    wr_row = '0;
    wr_line = '0;
    wr_held = '0;
    rd_req_before = '0;
    wr_req_before = '0;
    for (int k = 0; k < LANES; k++) begin
      rd_last_start[k] = -100;
      wr_last_start[k] = -100;
      next_row[k] = k;
    end
    row_step = LANES;
    stage = FILL;
  end

  // Each edge checks the outputs of the cycle that ends there and then drives the next cycle
  always @(posedge clk) begin
    if (cycle == 0) begin
      void'($urandom(seed));
    end
    cycle++;
    if (cycle == 6) begin
      reset_n <= 1'b1;
    end
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
    if (reset_n) begin
      check_cycle();
      drive_cycle();
      t++;
    end
  end

  task automatic check_cycle();
    burst_t burst;
    expect_t entry;
    logic [2:0] word;
    bit free;
    bit any_before;
    bit done_expected;

    if (page_phase !== 3'(t)) begin
      fail($sformatf("page phase %0d in cycle %0d", page_phase, t));
    end

    for (int k = 0; k < LANES; k++) begin

      // No unknown handshake
      if ($isunknown({rd_grant[k], rd_word_valid[k], wr_grant[k], wr_done[k]})) begin
        fail($sformatf("lane %0d: unknown grant, valid or done", k));
      end

      // Read grant, decided in the cycle before
      free = (rd_last_start[k] + 7) <= t;
      any_before = rd_req_before[k] != 2'b00;
      if (rd_grant[k] == 2'b11) begin
        fail($sformatf("lane %0d: two read grants", k));
      end
      if (rd_grant[k] != 2'b00) begin
        if (!free) begin
          fail($sformatf("lane %0d: read grant during a burst", k));
        end
        for (int o = 0; o < 2; o++) begin
          if (rd_grant[k][o] && !rd_req_before[k][o]) begin
            fail($sformatf("lane %0d: read grant to owner %0d without a request", k, o));
          end
        end
        if (rd_grant[k][0] && rd_req_before[k][1]) begin
          fail($sformatf("lane %0d: read grant to the encode lane while the packer asked", k));
        end
        burst.start = t + 1;
        burst.owner = rd_grant[k][1];
        burst.row = rd_row[k][burst.owner];
        if (rd_last_start[k] + 8 == burst.start) begin
          back_to_back++;
        end
        rd_last_start[k] = burst.start;
        rd_bursts[k][rd_tail[k] % 4] = burst;
        rd_tail[k]++;
        rd_burst_count++;
      end else if (free && any_before) begin
        fail($sformatf("lane %0d: read request left waiting on a free port", k));
      end

      // Write grant, encode lane first
      free = (wr_last_start[k] + 7) <= t;
      any_before = wr_req_before[k] != 2'b00;
      if (wr_grant[k] == 2'b11) begin
        fail($sformatf("lane %0d: two write grants", k));
      end
      if (wr_grant[k] != 2'b00) begin
        if (!free) begin
          fail($sformatf("lane %0d: write grant during a burst", k));
        end
        for (int o = 0; o < 2; o++) begin
          if (wr_grant[k][o] && !wr_req_before[k][o]) begin
            fail($sformatf("lane %0d: write grant to owner %0d without a request", k, o));
          end
        end
        if (wr_grant[k][1] && wr_req_before[k][0]) begin
          fail($sformatf("lane %0d: write grant to the decode lane while the encode lane asked", k));
        end
        burst.start = t + 1;
        burst.owner = wr_grant[k][1];
        burst.row = wr_row[k][burst.owner];
        if (wr_last_start[k] + 8 == burst.start) begin
          back_to_back++;
        end
        wr_last_start[k] = burst.start;
        wr_bursts[k][wr_tail[k] % 4] = burst;
        wr_tail[k]++;
        wr_burst_count++;
      end else if (free && any_before) begin
        fail($sformatf("lane %0d: write request left waiting on a free port", k));
      end

      // Reads issued in this cycle see the page image before this cycle's writes
      if (rd_head[k] != rd_tail[k] && rd_bursts[k][rd_head[k] % 4].start <= t) begin
        burst = rd_bursts[k][rd_head[k] % 4];
        word = word_at(t, k, burst.row);
        entry.due = t + 4;
        entry.owner = burst.owner;
        entry.word = word;
        entry.data = model[burst.row][word];
        expects[k][expect_tail[k] % 8] = entry;
        expect_tail[k]++;
        if (t == burst.start + 7) begin
          rd_head[k]++;
        end
      end

      // Writes issued in this cycle
      if (rd_head[k] != rd_tail[k] && wr_head[k] != wr_tail[k]) begin
        if (rd_bursts[k][rd_head[k] % 4].start <= t && wr_bursts[k][wr_head[k] % 4].start <= t
            && rd_bursts[k][rd_head[k] % 4].row == wr_bursts[k][wr_head[k] % 4].row) begin
          same_cycle_words++;
        end
      end
      for (int o = 0; o < 2; o++) begin
        done_expected = 0;
        burst = wr_bursts[k][wr_head[k] % 4];
        if (wr_head[k] != wr_tail[k] && burst.start <= t && burst.owner == 1'(o)) begin
          done_expected = t == burst.start + 7;
        end
        if (wr_done[k][o] !== done_expected) begin
          fail($sformatf("lane %0d: write done of owner %0d is %b", k, o, wr_done[k][o]));
        end
      end
      if (wr_head[k] != wr_tail[k] && wr_bursts[k][wr_head[k] % 4].start <= t) begin
        burst = wr_bursts[k][wr_head[k] % 4];
        word = word_at(t, k, burst.row);
        model[burst.row][word] = wr_line[k][burst.owner][64 * word +: 64];
        words_written++;
        if (t == burst.start + 7) begin
          wr_head[k]++;
        end
      end

      // Read data, exactly 4 cycles after each request
      if (expect_head[k] != expect_tail[k] && expects[k][expect_head[k] % 8].due == t) begin
        entry = expects[k][expect_head[k] % 8];
        expect_head[k]++;
        if (rd_word_valid[k] != (entry.owner ? 2'b10 : 2'b01)) begin
          fail($sformatf("lane %0d: read valid %b, owner %0d expected", k, rd_word_valid[k], entry.owner));
        end else if (rd_word_index[k] !== entry.word) begin
          fail($sformatf("lane %0d: word %0d, %0d expected", k, rd_word_index[k], entry.word));
        end else if (rd_word_data[k] !== entry.data) begin
          fail($sformatf("lane %0d: word %0d data %h, %h expected", k, entry.word, rd_word_data[k], entry.data));
        end else begin
          words_checked++;
        end
      end else if (rd_word_valid[k] != 2'b00) begin
        fail($sformatf("lane %0d: read valid %b with no request 4 cycles before", k, rd_word_valid[k]));
      end
    end
  endtask

  task automatic drive_cycle();
    int chance;
    int row;
    stage_cycle++;

    case (stage)
      FILL: begin
        if (bench_idle() && rows_done()) begin
          stage = RANDOM;
          stage_cycle = 0;
        end
      end
      RANDOM: begin
        if (stage_cycle == RANDOM_CYCLES) begin
          stage = DRAIN;
          stage_cycle = 0;
        end
      end
      DRAIN: begin
        if (bench_idle()) begin
          stage = READBACK;
          stage_cycle = 0;
          row_step = 1;
          for (int k = 0; k < LANES; k++) begin
            next_row[k] = 0;
          end
        end
      end
      READBACK: begin
        if (bench_idle() && rows_done()) begin
          stage = FINISH;
        end
      end
      default: begin
      end
    endcase

    if (stage == FINISH) begin
      if (words_checked < 128 * 8 * LANES) begin
        fail($sformatf("only %0d words checked", words_checked));
      end
      if (back_to_back == 0) begin
        fail("no back-to-back burst was seen");
      end
      if (same_cycle_words == 0) begin
        fail("no word was read and written in one cycle");
      end
      $display("lanes %0d: %0d read bursts, %0d write bursts, %0d back to back, %0d words read and written in one cycle, %0d words written, %0d read words checked",
               LANES, rd_burst_count, wr_burst_count, back_to_back, same_cycle_words, words_written, words_checked);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
      end
      $finish;
    end

    chance = (stage == RANDOM) ? 60 : 100;
    rd_req_before <= rd_req;
    wr_req_before <= wr_req;

    for (int k = 0; k < LANES; k++) begin
      for (int o = 0; o < 2; o++) begin

        // Read requester: holds until the grant, then drops or moves to a new row
        if (rd_grant[k][o] || !rd_req[k][o]) begin
          rd_req[k][o] <= 1'b0;
          if (stage == RANDOM && $urandom_range(99) < chance) begin
            rd_req[k][o] <= 1'b1;
            rd_row[k][o] <= 7'($urandom_range(127));
          end else if (stage == READBACK && next_row[k] < 128) begin
            row = next_row[k];
            next_row[k] += row_step;
            rd_req[k][o] <= 1'b1;
            rd_row[k][o] <= 7'(row);
          end
        end

        // Write requester: holds its line until the burst is done
        if (wr_grant[k][o]) begin
          wr_req[k][o] <= 1'b0;
        end
        if (wr_done[k][o]) begin
          wr_held[k][o] = 1'b0;
        end
        if (!wr_req[k][o] && !wr_held[k][o]) begin
          if ((stage == RANDOM && $urandom_range(99) < chance) || (stage == FILL && next_row[k] < 128)) begin
            wr_req[k][o] <= 1'b1;
            wr_held[k][o] = 1'b1;
            wr_line[k][o] <= random_line();
            if (stage == FILL) begin
              row = next_row[k];
              next_row[k] += row_step;
              wr_row[k][o] <= 7'(row);
            end else begin
              wr_row[k][o] <= 7'($urandom_range(127));
            end
          end else begin
            wr_line[k][o] <= 'x;
          end
        end
      end
    end
  endtask

endmodule
