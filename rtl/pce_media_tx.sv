// Media output stage
// The output register drives the port pins, and a skid register beside it takes the beat that the packer sends in a
// cycle in which the output register stays full. The packer sends only while the registered space flag is set, so
// no beat is lost when media_out_ready falls. media_out_ready reaches only the output register's load enable, the
// next state of the valid, last, skid and space flags, and one capture flop.
module pce_media_tx
  import pce_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic early_n,
  input  logic beat_valid,
  input  logic [255:0] beat_data,
  input  logic beat_last,
  output logic tx_space,
  output logic tx_last_taken,
  output logic [255:0] media_out_data,
  output logic media_out_valid,
  output logic media_out_last,
  input  logic media_out_ready
);

  logic [255:0] out_data_q;
  logic out_last_q;
  logic out_valid_q;
  logic [255:0] skid_data_q;
  logic skid_last_q;
  logic skid_valid_q;
  logic space_q;
  logic ready_q;
  logic offered_last_q;

  logic send;
  logic incoming;
  logic free;
  logic hold;

  // media_out_ready enters each term through a single gate, since it arrives late
  assign send = beat_valid && space_q;
  assign incoming = skid_valid_q || send;
  assign free = !out_valid_q || (early_n && media_out_ready);
  assign hold = out_valid_q && !(early_n && media_out_ready);

  // Beat data
  // No reset, since a beat counts only with its valid flag. Both registers, and their last flags, load whenever
  // they are free, whether a beat comes or not, so that no enable waits for the packer's beat_valid. The skid
  // register's enable does not depend on media_out_ready at all.
  always_ff @(posedge clk) begin
    if (free) begin
      out_data_q <= skid_valid_q ? skid_data_q : beat_data;
    end
    if (space_q) begin
      skid_data_q <= beat_data;
    end
  end

  // Flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_last_q <= 1'b0;
      out_valid_q <= 1'b0;
      skid_last_q <= 1'b0;
      skid_valid_q <= 1'b0;
      space_q <= 1'b1;
    end else begin
      if (free) begin
        out_last_q <= skid_valid_q ? skid_last_q : beat_last;
      end
      if (space_q) begin
        skid_last_q <= beat_last;
      end
      out_valid_q <= hold || incoming;
      skid_valid_q <= hold && incoming;
      space_q <= !(hold && incoming);
    end
  end

  // Last beat taken, one cycle after the edge that took it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      offered_last_q <= 1'b0;
    end else begin
      ready_q <= media_out_ready;
      offered_last_q <= out_valid_q && out_last_q && early_n;
    end
  end

  assign tx_space = space_q;
  assign tx_last_taken = ready_q && offered_last_q;
  assign media_out_data = out_data_q;
  assign media_out_valid = out_valid_q && early_n;
  assign media_out_last = out_last_q;

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(skid_valid_q && send));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) skid_valid_q |-> out_valid_q);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) space_q == !skid_valid_q);

endmodule
