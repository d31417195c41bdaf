// Page port of one lane, with one read burst and one write burst at a time.
// A burst for line i issues one request in each of 8 consecutive cycles and in cycle t asks for
// word (t + LANE - i) mod 8, which lies in the bank that the lane owns in that cycle.
// Grants are registered, and the next burst is chosen while the last word of the current one is
// loaded, so bursts follow each other without a gap. Read requests carry their owner and word
// along a 4-deep tag pipeline to meet the data.

module pce_lane_port
  import pce_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [2:0]        page_phase,
  input  logic [1:0]        rd_req,
  input  logic [1:0][6:0]   rd_row,
  output logic [1:0]        rd_grant,
  output logic [1:0]        rd_word_valid,
  output logic [2:0]        rd_word_index,
  output logic [63:0]       rd_word_data,
  input  logic [1:0]        wr_req,
  input  logic [1:0][6:0]   wr_row,
  input  logic [1:0][511:0] wr_line,
  output logic [1:0]        wr_grant,
  output logic [1:0]        wr_done,
  output logic              xbar_rd_en,
  output logic [6:0]        xbar_rd_row,
  output logic              xbar_wr_en,
  output logic [6:0]        xbar_wr_row,
  output logic [63:0]       xbar_wr_data,
  input  logic              xbar_rd_valid,
  input  logic [63:0]       xbar_rd_data
);

  // Word of the first request, two cycles after the decision
  localparam logic [2:0] FIRST_OFFSET = 3'(LANE + 2);

  // Bank owned in the next cycle
  localparam logic [2:0] NEXT_BANK = 3'(LANE + 1);

  // Read burst
  logic [3:0] rd_left;
  logic       rd_owner;
  logic [6:0] rd_burst_row;
  logic [2:0] rd_word;
  logic       rd_load;
  logic       rd_start;
  logic       rd_start_owner;
  logic [6:0] rd_start_row;

  // Read tags, cycles t to t + 3
  logic [3:0]      rd_tag_owner;
  logic [3:0][2:0] rd_tag_word;
  logic            rd_out_owner;

  // Write burst
  logic [3:0] wr_left;
  logic       wr_owner;
  logic [6:0] wr_burst_row;
  logic [2:0] wr_word;
  logic       wr_load;
  logic       wr_start;
  logic       wr_start_owner;
  logic [6:0] wr_start_row;

  // Read arbitration, packer first
  assign rd_load = rd_left != 4'd0;
  assign rd_start = (rd_left <= 4'd1) & (|rd_req);
  assign rd_start_owner = rd_req[1];
  assign rd_start_row = rd_row[rd_start_owner];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_left <= 4'd0;
      rd_owner <= 1'b0;
      rd_burst_row <= 7'd0;
      rd_word <= 3'd0;
      rd_grant <= 2'b00;
    end else begin
      if (rd_start) begin
        rd_left <= 4'd8;
        rd_owner <= rd_start_owner;
        rd_burst_row <= rd_start_row;
        rd_word <= page_phase + FIRST_OFFSET - rd_start_row[2:0];
      end else if (rd_load) begin
        rd_left <= rd_left - 4'd1;
        rd_word <= rd_word + 3'd1;
      end
      rd_grant[0] <= rd_start & !rd_start_owner;
      rd_grant[1] <= rd_start & rd_start_owner;
    end
  end

  // Read request register and tags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xbar_rd_en <= 1'b0;
      xbar_rd_row <= 7'd0;
      rd_tag_owner <= '0;
      rd_tag_word <= '0;
      rd_out_owner <= 1'b0;
      rd_word_index <= 3'd0;
    end else begin
      xbar_rd_en <= rd_load;
      xbar_rd_row <= rd_burst_row;
      rd_tag_owner <= {rd_tag_owner[2:0], rd_owner};
      rd_tag_word <= {rd_tag_word[2:0], rd_word};
      rd_out_owner <= rd_tag_owner[3];
      rd_word_index <= rd_tag_word[3];
    end
  end

  // Read data
  assign rd_word_valid[0] = xbar_rd_valid & !rd_out_owner;
  assign rd_word_valid[1] = xbar_rd_valid & rd_out_owner;
  assign rd_word_data = xbar_rd_data;

  // Write arbitration, encode lane first
  assign wr_load = wr_left != 4'd0;
  assign wr_start = (wr_left <= 4'd1) & (|wr_req);
  assign wr_start_owner = !wr_req[0];
  assign wr_start_row = wr_row[wr_start_owner];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_left <= 4'd0;
      wr_owner <= 1'b0;
      wr_burst_row <= 7'd0;
      wr_word <= 3'd0;
      wr_grant <= 2'b00;
      wr_done <= 2'b00;
    end else begin
      if (wr_start) begin
        wr_left <= 4'd8;
        wr_owner <= wr_start_owner;
        wr_burst_row <= wr_start_row;
        wr_word <= page_phase + FIRST_OFFSET - wr_start_row[2:0];
      end else if (wr_load) begin
        wr_left <= wr_left - 4'd1;
        wr_word <= wr_word + 3'd1;
      end
      wr_grant[0] <= wr_start & !wr_start_owner;
      wr_grant[1] <= wr_start & wr_start_owner;
      wr_done[0] <= wr_load & (wr_left == 4'd1) & !wr_owner;
      wr_done[1] <= wr_load & (wr_left == 4'd1) & wr_owner;
    end
  end

  // Write request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xbar_wr_en <= 1'b0;
      xbar_wr_row <= 7'd0;
      xbar_wr_data <= 64'd0;
    end else begin
      xbar_wr_en <= wr_load;
      xbar_wr_row <= wr_burst_row;
      if (wr_load) begin
        xbar_wr_data <= wr_line[wr_owner][64 * wr_word +: 64];
      end else begin
        xbar_wr_data <= 64'd0;
      end
    end
  end

  // Every request goes to the bank that the lane owns in its cycle
  a_read_bank: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !rd_load || ((rd_burst_row[2:0] + rd_word) == (page_phase + NEXT_BANK)));
  a_write_bank: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !wr_load || ((wr_burst_row[2:0] + wr_word) == (page_phase + NEXT_BANK)));

endmodule
