// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int COMPARED = 256;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Tester clock on both clock ports, shift mode
  always #5 clock = ~clock;

  pce dut (
    .clk             (clock),
    .rst_n           (1'b1),
    .ctl_clk         (clock),
    .ctl_rst_n       (1'b1),
    .media_in_data   (256'd0),
    .media_in_valid  (1'b0),
    .media_in_last   (1'b0),
    .media_in_ready  (),
    .media_out_data  (),
    .media_out_valid (),
    .media_out_last  (),
    .media_out_ready (1'b0),
    .desc_data       (64'd0),
    .desc_valid      (1'b0),
    .desc_ready      (),
    .cpl_data        (),
    .cpl_valid       (),
    .cpl_ready       (1'b0),
    .wnotify_addr    (29'd0),
    .wnotify_valid   (1'b0),
    .axil_awaddr     (12'd0),
    .axil_awvalid    (1'b0),
    .axil_awready    (),
    .axil_wdata      (32'd0),
    .axil_wstrb      (4'd0),
    .axil_wvalid     (1'b0),
    .axil_wready     (),
    .axil_bresp      (),
    .axil_bvalid     (),
    .axil_bready     (1'b0),
    .axil_araddr     (12'd0),
    .axil_arvalid    (1'b0),
    .axil_arready    (),
    .axil_rdata      (),
    .axil_rresp      (),
    .axil_rvalid     (),
    .axil_rready     (1'b0),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int length [CHAINS];
  int longest = 0;
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [31:0] state [CHAINS];

  // One xorshift sequence for each chain, so that no two chains carry the same bits
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    int passed;
    int failed;
    logic expected;

    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("FAIL chain %0d: no length given", c);
        $error("scan shift cannot run");
        $finish;
      end
      longest = (length[c] > longest) ? length[c] : longest;
      state[c] = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h0101_0101);
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    // After e edges the chain output holds the bit shifted in at edge e - length, inverted once for every
    // flop, since each scan flop passes its QN on to the next.
    for (int e = 0; e < longest + COMPARED; e++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (e >= length[c] && e < length[c] + COMPARED) begin
          expected = pattern[c][e - length[c]] ^ length[c][0];
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = e - length[c];
            end
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c].push_back(next_bit(c));
        scan_in[c] = pattern[c][e];
      end
      @(posedge clock);
      @(negedge clock);
    end

    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0) begin
        passed++;
        $display("pass chain %0d: %0d flops, %0d bits compared", c, length[c], COMPARED);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d", c, length[c], mismatches[c],
                 COMPARED, first_mismatch[c]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
