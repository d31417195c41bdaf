// Page-bank crossbar between the lane ports and the eight page banks.
// In cycle t lane k owns bank (t + k) mod 8, so every bank takes at most one lane and the routing
// follows the phase alone. Requests go through the crossbar register (cycle t + 1) and the bank
// register to the memory, and the memory output comes back through an 8:1 mux into the lane's data
// register in cycle t + 4.

module pce_xbar
  import pce_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [2:0]             page_phase,
  input  logic [LANES-1:0]       lane_rd_en,
  input  logic [LANES-1:0][6:0]  lane_rd_row,
  input  logic [LANES-1:0]       lane_wr_en,
  input  logic [LANES-1:0][6:0]  lane_wr_row,
  input  logic [LANES-1:0][63:0] lane_wr_data,
  output logic [LANES-1:0]       lane_rd_valid,
  output logic [LANES-1:0][63:0] lane_rd_data,
  output logic [7:0]             bank_rd_en,
  output logic [7:0][6:0]        bank_rd_row,
  output logic [7:0]             bank_wr_en,
  output logic [7:0][6:0]        bank_wr_row,
  output logic [7:0][63:0]       bank_wr_data,
  input  logic [7:0][63:0]       bank_rd_data
);

  // Bit d set in cycles t with t mod 8 = d. Bank b takes lane k when bit (b - k) mod 8 is set.
  logic [7:0] phase_select;
  logic [7:0] phase_select_next;
  logic [7:0][LANES-1:0] forward_select;

  // Lane k takes the output of bank b in this cycle, only for a read issued 3 cycles ago
  logic [LANES-1:0][7:0] return_take;
  logic [LANES-1:0][7:0] return_take_next;

  // Read issued to the memory, cycle t + 2
  logic [7:0] bank_rd_pending;

  logic [7:0]             bank_rd_en_next;
  logic [7:0][6:0]        bank_rd_row_next;
  logic [7:0]             bank_wr_en_next;
  logic [7:0][6:0]        bank_wr_row_next;
  logic [7:0][63:0]       bank_wr_data_next;
  logic [LANES-1:0]       lane_rd_valid_next;
  logic [LANES-1:0][63:0] lane_rd_data_next;

  // Selects
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      phase_select_next[d] = (page_phase + 3'd1) == 3'(d);
    end
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < LANES; k++) begin
        forward_select[b][k] = phase_select[(b - k + 8) % 8];
      end
    end
    for (int k = 0; k < LANES; k++) begin
      for (int b = 0; b < 8; b++) begin
        return_take_next[k][b] = phase_select[(b - k + 10) % 8] & bank_rd_pending[b];
      end
    end
  end

  // Lane to bank
  always_comb begin
    bank_rd_en_next = '0;
    bank_rd_row_next = '0;
    bank_wr_en_next = '0;
    bank_wr_row_next = '0;
    bank_wr_data_next = '0;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < LANES; k++) begin
        bank_rd_en_next[b] |= forward_select[b][k] & lane_rd_en[k];
        bank_rd_row_next[b] |= {7{forward_select[b][k] & lane_rd_en[k]}} & lane_rd_row[k];
        bank_wr_en_next[b] |= forward_select[b][k] & lane_wr_en[k];
        bank_wr_row_next[b] |= {7{forward_select[b][k] & lane_wr_en[k]}} & lane_wr_row[k];
        bank_wr_data_next[b] |= {64{forward_select[b][k] & lane_wr_en[k]}} & lane_wr_data[k];
      end
    end
  end

  // Bank to lane
  always_comb begin
    lane_rd_valid_next = '0;
    lane_rd_data_next = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int b = 0; b < 8; b++) begin
        lane_rd_valid_next[k] |= return_take[k][b];
        lane_rd_data_next[k] |= {64{return_take[k][b]}} & bank_rd_data[b];
      end
    end
  end

  // The phase select leaves reset with the pattern of phase 0, which the schedule holds in the
  // first cycle after reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_select <= 8'd1;
      return_take <= '0;
      bank_rd_pending <= '0;
      bank_rd_en <= '0;
      bank_rd_row <= '0;
      bank_wr_en <= '0;
      bank_wr_row <= '0;
      bank_wr_data <= '0;
      lane_rd_valid <= '0;
      lane_rd_data <= '0;
    end else begin
      phase_select <= phase_select_next;
      return_take <= return_take_next;
      bank_rd_pending <= bank_rd_en;
      bank_rd_en <= bank_rd_en_next;
      bank_rd_row <= bank_rd_row_next;
      bank_wr_en <= bank_wr_en_next;
      bank_wr_row <= bank_wr_row_next;
      bank_wr_data <= bank_wr_data_next;
      lane_rd_valid <= lane_rd_valid_next;
      lane_rd_data <= lane_rd_data_next;
    end
  end

  // Every bank is requested by at most one lane, its owner by the schedule
  for (genvar b = 0; b < 8; b++) begin : g_bank_check
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      a_forward_select: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
        forward_select[b][k] == ((page_phase + 3'(k)) == 3'(b)));
    end
    a_one_reader: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      $countones(forward_select[b] & lane_rd_en) <= 1);
    a_one_writer: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      $countones(forward_select[b] & lane_wr_en) <= 1);
  end

  // Read data exactly 4 cycles after the request
  for (genvar k = 0; k < LANES; k++) begin : g_lane_check
    a_read_latency: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      ($past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4)) === 1'b1 |-> lane_rd_valid[k] == $past(lane_rd_en[k], 4));
  end

endmodule
