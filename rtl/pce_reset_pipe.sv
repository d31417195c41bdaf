// Two-stage synchronous reset pipeline

module pce_reset_pipe
  import pce_pkg::*;
(
  input  logic clk,
  input  logic reset_in_n,
  output logic early_n,
  output logic reset_n
);

  // No reset here, since these flops produce it
  always_ff @(posedge clk) begin
    early_n <= reset_in_n;
    reset_n <= early_n;
  end

endmodule
