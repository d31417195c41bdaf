// One-read one-write memory on a register file macro

module pce_sram_1r1w
  import pce_pkg::*;
#(
  parameter int ROWS = 128,
  parameter int WIDTH = 64
) (
  input  logic                    clk,
  input  logic                    rd_en,
  input  logic [$clog2(ROWS)-1:0] rd_row,
  output logic [WIDTH-1:0]        rd_data,
  input  logic                    wr_en,
  input  logic [$clog2(ROWS)-1:0] wr_row,
  input  logic [WIDTH-1:0]        wr_data,
  input  logic [WIDTH-1:0]        wr_mask
);

  if (ROWS == 128) begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (rd_en),
      .raddr_in  (rd_row),
      .rdata_out (rd_data),
      .wclk      (clk),
      .wen_in    (wr_en),
      .waddr_in  (wr_row),
      .wdata_in  (wr_data),
      .wmask_in  (wr_mask)
    );
  end else begin : g_macro
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (rd_en),
      .raddr_in  (rd_row),
      .rdata_out (rd_data),
      .wclk      (clk),
      .wen_in    (wr_en),
      .waddr_in  (wr_row),
      .wdata_in  (wr_data),
      .wmask_in  (wr_mask)
    );
  end

endmodule
