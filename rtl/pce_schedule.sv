// Global lane schedule phases

module pce_schedule
  import pce_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  output logic [2:0] page_phase,
  output logic [2:0] ct_phase
);

  localparam logic [2:0] CT_LAST = 3'(CT_SLOTS - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      page_phase <= 3'd0;
      ct_phase <= 3'd0;
    end else begin
      page_phase <= page_phase + 3'd1;
      if (ct_phase == CT_LAST) begin
        ct_phase <= 3'd0;
      end else begin
        ct_phase <= ct_phase + 3'd1;
      end
    end
  end

endmodule
