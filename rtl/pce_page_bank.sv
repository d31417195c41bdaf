// One page-image bank with the register stage beside its memory

module pce_page_bank
  import pce_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        rd_en,
  input  logic [6:0]  rd_row,
  input  logic        wr_en,
  input  logic [6:0]  wr_row,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic        bank_rd_en;
  logic [6:0]  bank_rd_row;
  logic        bank_wr_en;
  logic [6:0]  bank_wr_row;
  logic [63:0] bank_wr_data;

  // Bank register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_rd_en <= 1'b0;
      bank_rd_row <= 7'd0;
      bank_wr_en <= 1'b0;
      bank_wr_row <= 7'd0;
      bank_wr_data <= 64'd0;
    end else begin
      bank_rd_en <= rd_en;
      bank_rd_row <= rd_row;
      bank_wr_en <= wr_en;
      bank_wr_row <= wr_row;
      bank_wr_data <= wr_data;
    end
  end

  pce_sram_1r1w #(
    .ROWS  (128),
    .WIDTH (64)
  ) u_sram (
    .clk     (clk),
    .rd_en   (bank_rd_en),
    .rd_row  (bank_rd_row),
    .rd_data (rd_data),
    .wr_en   (bank_wr_en),
    .wr_row  (bank_wr_row),
    .wr_data (bank_wr_data),
    .wr_mask ({64{1'b1}})
  );

endmodule
