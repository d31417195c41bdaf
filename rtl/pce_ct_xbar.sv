// Count-table crossbar between the encode lanes and the four count-table banks
// In cycle t bank c takes lane (c - t) mod CT_SLOTS when that lane exists, so the select follows the phase alone.
// The bank answers in its result register 3 cycles later, and the return crossbar register hands the answer to the
// lane that sent the request, in cycle t + 4.

module pce_ct_xbar
  import pce_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [2:0]              ct_phase,
  input  ct_req_t [LANES-1:0]     lane_req,
  output ct_req_t [CT_BANKS-1:0]  bank_req,
  input  ct_rsp_t [CT_BANKS-1:0]  bank_rsp,
  output ct_rsp_t [LANES-1:0]     lane_rsp
);

  function automatic int phase_mod(input int value);
    phase_mod = ((value % CT_SLOTS) + CT_SLOTS) % CT_SLOTS;
  endfunction

  // Bit d set in cycles t with t mod CT_SLOTS = d
  logic [CT_SLOTS-1:0] phase_select;
  logic [CT_SLOTS-1:0] phase_select_next;

  logic [CT_BANKS-1:0][LANES-1:0] forward_select;
  logic [LANES-1:0][CT_BANKS-1:0] return_select;
  ct_rsp_t [LANES-1:0] lane_rsp_next;
  logic [LANES-1:0] lane_valid;

  // Lane k owns bank c in phase c - k, and takes its answer 3 cycles later
  always_comb begin
    for (int d = 0; d < CT_SLOTS; d++) begin
      phase_select_next[d] = ct_phase == 3'(phase_mod(d - 1));
    end
    for (int c = 0; c < CT_BANKS; c++) begin
      for (int k = 0; k < LANES; k++) begin
        forward_select[c][k] = phase_select[phase_mod(c - k)];
        return_select[k][c] = phase_select[phase_mod(c - k + 3)];
      end
    end
  end

  // Lane to bank
  always_comb begin
    bank_req = '0;
    for (int c = 0; c < CT_BANKS; c++) begin
      for (int k = 0; k < LANES; k++) begin
        bank_req[c] |= {$bits(ct_req_t){forward_select[c][k]}} & lane_req[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_valid[k] = lane_req[k].valid;
    end
  end

  // Bank to lane
  always_comb begin
    lane_rsp_next = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int c = 0; c < CT_BANKS; c++) begin
        lane_rsp_next[k] |= {$bits(ct_rsp_t){return_select[k][c]}} & bank_rsp[c];
      end
    end
  end

  // The phase select leaves reset with the pattern of phase 0, which the schedule holds in the first cycle after
  // reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_select <= CT_SLOTS'(1);
      lane_rsp <= '0;
    end else begin
      phase_select <= phase_select_next;
      lane_rsp <= lane_rsp_next;
    end
  end

  // Lane k owns bank (t + k) mod CT_SLOTS and requests no other, and no bank has two owners (R1)
  a_phase_range: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    ct_phase < 3'(CT_SLOTS));
  a_phase_select: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    phase_select == (CT_SLOTS'(1) << ct_phase));

  for (genvar k = 0; k < LANES; k++) begin : g_lane_check
    a_owner: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      lane_req[k].valid |-> ((32'(ct_phase) + k) % CT_SLOTS < CT_BANKS));
    for (genvar c = 0; c < CT_BANKS; c++) begin : g_bank
      a_select: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
        forward_select[c][k] == ((32'(ct_phase) + k) % CT_SLOTS == c));
    end
    for (genvar m = k + 1; m < LANES; m++) begin : g_pair
      a_one_owner: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
        (lane_req[k].valid && lane_req[m].valid) |->
          ((32'(ct_phase) + k) % CT_SLOTS != (32'(ct_phase) + m) % CT_SLOTS));
    end

    // Every request is answered exactly 4 cycles later, and only then
    a_latency: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      ($past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4)) === 1'b1 |-> lane_rsp[k].valid == $past(lane_req[k].valid, 4));
  end

  for (genvar c = 0; c < CT_BANKS; c++) begin : g_bank_check
    a_one_request: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      $countones(forward_select[c] & lane_valid) <= 1);
  end

endmodule
