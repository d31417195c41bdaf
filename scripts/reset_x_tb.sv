// Control outputs of pce after both resets, from an unknown start
`timescale 1ns / 1ps

module reset_x_tb;

  // Core reset for its minimum of 4 clk edges sampled low, the control reset for its minimum of 2 ctl_clk edges
  localparam int CORE_RESET_EDGES = 4;
  localparam int CTL_RESET_EDGES = 2;
  localparam int IDLE_EDGES = 64;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  // Data inputs stay unknown, handshakes are idle and sinks are ready
  logic [255:0] media_in_data = 'x;
  logic [63:0] desc_data = 'x;
  logic [28:0] wnotify_addr = 'x;
  logic [11:0] axil_awaddr = 'x;
  logic [31:0] axil_wdata = 'x;
  logic [3:0] axil_wstrb = 'x;
  logic [11:0] axil_araddr = 'x;

  wire media_in_ready;
  wire [255:0] media_out_data;
  wire media_out_valid;
  wire media_out_last;
  wire desc_ready;
  wire [63:0] cpl_data;
  wire cpl_valid;
  wire axil_awready;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  wire axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;
  wire [15:0] scan_out;

  pce dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_n),
    .media_in_data   (media_in_data),
    .media_in_valid  (1'b0),
    .media_in_last   (1'b0),
    .media_in_ready  (media_in_ready),
    .media_out_data  (media_out_data),
    .media_out_valid (media_out_valid),
    .media_out_last  (media_out_last),
    .media_out_ready (1'b1),
    .desc_data       (desc_data),
    .desc_valid      (1'b0),
    .desc_ready      (desc_ready),
    .cpl_data        (cpl_data),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (1'b1),
    .wnotify_addr    (wnotify_addr),
    .wnotify_valid   (1'b0),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (1'b0),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (1'b0),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (1'b1),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (1'b0),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (1'b1),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // Clocks: ctl_clk is clk divided by 2 and rises with every odd edge of clk
  always begin
    #0.5;
    clk = 1'b1;
    ctl_clk = ~ctl_clk;
    #0.5;
    clk = 1'b0;
  end

  localparam int OUTPUTS = 12;
  string names [OUTPUTS] = '{"media_in_ready", "media_out_valid", "media_out_last", "desc_ready", "cpl_valid",
                             "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp", "axil_arready",
                             "axil_rvalid", "axil_rresp"};
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];

  function automatic logic [1:0] output_value(int index);
    case (index)
      0: return {1'b0, media_in_ready};
      1: return {1'b0, media_out_valid};
      2: return {1'b0, media_out_last};
      3: return {1'b0, desc_ready};
      4: return {1'b0, cpl_valid};
      5: return {1'b0, axil_awready};
      6: return {1'b0, axil_wready};
      7: return {1'b0, axil_bvalid};
      8: return axil_bresp;
      9: return {1'b0, axil_arready};
      10: return {1'b0, axil_rvalid};
      default: return axil_rresp;
    endcase
  endfunction

  initial begin
    int clk_edges;
    int ctl_edges;
    bit core_sampled_high;
    bit ctl_sampled_high;
    int passed;
    int failed;

    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
    end

    // Both resets held for their minimum length, then released. The registers take a reset through two
    // stages of their domain's reset pipeline, so the check starts after the first edge of each clock at
    // which its reset input is sampled high again.
    clk_edges = 0;
    ctl_edges = 0;
    core_sampled_high = 0;
    ctl_sampled_high = 0;
    while (!core_sampled_high || !ctl_sampled_high) begin
      @(posedge clk);
      clk_edges++;
      core_sampled_high = rst_n;
      if (clk_edges % 2 == 1) begin
        ctl_edges++;
        ctl_sampled_high = ctl_rst_n;
      end
      #0.1;
      if (clk_edges >= CORE_RESET_EDGES) begin
        rst_n = 1'b1;
      end
      if (ctl_edges >= CTL_RESET_EDGES) begin
        ctl_rst_n = 1'b1;
      end
    end
    $display("rst_n low for %0d clk edges, ctl_rst_n low for %0d ctl_clk edges, checked from clk edge %0d on",
             CORE_RESET_EDGES, CTL_RESET_EDGES, clk_edges);

    // From here on every control output must be 0 or 1, sampled after every edge and before the next
    repeat (IDLE_EDGES) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(output_value(i))) begin
          unknown[i]++;
          if (first_unknown[i] < 0) begin
            first_unknown[i] = clk_edges;
          end
        end
      end
      @(posedge clk);
      clk_edges++;
      #0.1;
    end

    passed = 0;
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        passed++;
        $display("pass %s: known in all %0d cycles", names[i], IDLE_EDGES);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d cycles, first after edge %0d", names[i], unknown[i], IDLE_EDGES,
                 first_unknown[i]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
