// Page recompression engine.
// Pages enter on the media input port, are decoded by the decode lanes into the banked page image,
// counted into the count table to choose a new dictionary, re-encoded by the encode lanes and sent by
// the packer on the media output port. Page control sequences the passes, and the control registers
// run on ctl_clk.

module pce
  import pce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic [255:0] media_in_data,
  input  logic         media_in_valid,
  input  logic         media_in_last,
  output logic         media_in_ready,
  output logic [255:0] media_out_data,
  output logic         media_out_valid,
  output logic         media_out_last,
  input  logic         media_out_ready,
  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,
  output logic [63:0]  cpl_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  input  logic [28:0]  wnotify_addr,
  input  logic         wnotify_valid,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets and test
  logic core_early_n;
  logic core_reset_n;
  logic ctl_early_n;
  logic ctl_reset_n;
  logic test_enable;

  // Schedule
  logic [2:0] page_phase;
  logic [2:0] ct_phase;

  // Configuration and counters
  logic        cfg_enable;
  logic [12:0] cfg_headroom;
  logic [15:0] pages_done;
  logic [15:0] pages_aborted;
  logic [15:0] pages_malformed;
  logic [23:0] build_unprobed;
  logic [23:0] encode_unprobed;
  logic        status_idle;

  // Receive
  logic                  rx_start;
  logic                  rx_slot;
  logic                  rx_busy;
  logic                  rx_done;
  logic                  rx_done_malformed;
  logic                  rx_done_slot;
  logic [LANES-1:0]      rx_line_valid;
  logic [LANES-1:0]      rx_line_ready;
  rx_line_t              rx_line;
  dict_write_t           rx_dict_write;
  logic [1:0][6:0]       rx_dict_count;

  // Decode lanes
  logic [LANES-1:0]        dec_wr_req;
  logic [LANES-1:0][6:0]   dec_wr_row;
  logic [LANES-1:0][511:0] dec_wr_line;
  logic [LANES-1:0]        dec_wr_grant;
  logic [LANES-1:0]        dec_wr_done;
  logic [LANES-1:0]        dec_line_done;
  logic [LANES-1:0]        dec_line_done_slot;
  logic [LANES-1:0]        dec_malformed;
  logic [LANES-1:0]        dec_malformed_slot;

  // Encode lanes
  logic                    enc_build_start;
  logic                    enc_encode_start;
  logic                    enc_pass_stop;
  logic                    enc_slot;
  logic [LANES-1:0]        enc_pass_done;
  logic [LANES-1:0][9:0]   enc_pass_unresolved;
  logic [LANES-1:0]        enc_rd_req;
  logic [LANES-1:0][6:0]   enc_rd_row;
  logic [LANES-1:0]        enc_rd_grant;
  logic [LANES-1:0]        enc_rd_word_valid;
  logic [LANES-1:0]        enc_wr_req;
  logic [LANES-1:0][6:0]   enc_wr_row;
  logic [LANES-1:0][511:0] enc_wr_line;
  logic [LANES-1:0]        enc_wr_grant;
  logic [LANES-1:0]        enc_wr_done;
  ct_req_t [LANES-1:0]     enc_ct_req;
  ct_rsp_t [LANES-1:0]     enc_ct_rsp;
  line_size_t [LANES-1:0]  enc_line_size;

  // Lane port read words, to the encode lane and the packer alike
  logic [LANES-1:0][2:0]  port_rd_word_index;
  logic [LANES-1:0][63:0] port_rd_word_data;

  // Page crossbar
  logic [LANES-1:0]       lane_rd_en;
  logic [LANES-1:0][6:0]  lane_rd_row;
  logic [LANES-1:0]       lane_wr_en;
  logic [LANES-1:0][6:0]  lane_wr_row;
  logic [LANES-1:0][63:0] lane_wr_data;
  logic [LANES-1:0]       lane_rd_valid;
  logic [LANES-1:0][63:0] lane_rd_data;
  logic [7:0]             bank_rd_en;
  logic [7:0][6:0]        bank_rd_row;
  logic [7:0]             bank_wr_en;
  logic [7:0][6:0]        bank_wr_row;
  logic [7:0][63:0]       bank_wr_data;
  logic [7:0][63:0]       bank_rd_data;

  // Count table
  ct_req_t [CT_BANKS-1:0]        ct_bank_req;
  ct_rsp_t [CT_BANKS-1:0]        ct_bank_rsp;
  logic                          ct_clear;
  logic [CT_BANKS-1:0]           ct_event_valid;
  logic [CT_BANKS-1:0][31:0]     ct_event_word;
  logic [CT_BANKS-1:0]           ct_idle;

  // Dictionary
  logic                      dict_build_start;
  logic                      dict_slot;
  logic [511:0]              dict_mask;
  logic                      dict_queue_empty;
  logic                      dict_move_start;
  ct_move_t [CT_BANKS-1:0]   dict_move;
  logic                      dict_move_done;
  logic [1:0][6:0]           dict_count;
  logic                      dict_rd_req;
  logic [5:0]                dict_rd_row;
  logic                      dict_rd_ack;
  logic [63:0]               dict_rd_data;

  // Packer
  logic                   pack_start;
  logic                   pack_slot;
  logic                   pack_skip;
  logic [28:0]            pack_page_addr;
  logic [7:0]             pack_tag;
  logic [12:0]            pack_headroom;
  logic                   pack_busy;
  logic                   pack_finished;
  logic [7:0]             pack_beats;
  logic [3:0]             pack_class;
  logic [6:0]             pack_dict_count;
  logic                   pack_headroom_short;
  logic [LANES-1:0]       pack_rd_req;
  logic [LANES-1:0][6:0]  pack_rd_row;
  logic [LANES-1:0]       pack_rd_grant;
  logic [LANES-1:0]       pack_rd_word_valid;

  // Media output
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         tx_space;
  logic         tx_last_taken;

  // Test enable of every clock gate
  assign test_enable = scan_en | test_mode;

  // The scan chains are stitched after placement, which replaces this tie.
  assign scan_out = 16'd0;

  // Resets
  pce_reset_pipe u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .early_n    (core_early_n),
    .reset_n    (core_reset_n)
  );

  pce_reset_pipe u_ctl_reset (
    .clk        (ctl_clk),
    .reset_in_n (ctl_rst_n),
    .early_n    (ctl_early_n),
    .reset_n    (ctl_reset_n)
  );

  // Schedule
  pce_schedule u_schedule (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .page_phase (page_phase),
    .ct_phase   (ct_phase)
  );

  // Control registers
  pce_ctl_regs u_ctl_regs (
    .ctl_clk         (ctl_clk),
    .reset_n         (ctl_reset_n),
    .early_n         (ctl_early_n),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .cfg_enable      (cfg_enable),
    .cfg_headroom    (cfg_headroom),
    .pages_done      (pages_done),
    .pages_aborted   (pages_aborted),
    .pages_malformed (pages_malformed),
    .build_unprobed  (build_unprobed),
    .encode_unprobed (encode_unprobed),
    .status_idle     (status_idle)
  );

  // Page control
  pce_page_ctl u_page_ctl (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .early_n             (core_early_n),
    .desc_data           (desc_data),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .cpl_data            (cpl_data),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .wnotify_addr        (wnotify_addr),
    .wnotify_valid       (wnotify_valid),
    .cfg_enable          (cfg_enable),
    .cfg_headroom        (cfg_headroom),
    .pages_done          (pages_done),
    .pages_aborted       (pages_aborted),
    .pages_malformed     (pages_malformed),
    .build_unprobed      (build_unprobed),
    .encode_unprobed     (encode_unprobed),
    .status_idle         (status_idle),
    .rx_start            (rx_start),
    .rx_slot             (rx_slot),
    .rx_busy             (rx_busy),
    .rx_done             (rx_done),
    .rx_done_malformed   (rx_done_malformed),
    .rx_done_slot        (rx_done_slot),
    .dec_line_done       (dec_line_done),
    .dec_line_done_slot  (dec_line_done_slot),
    .dec_malformed       (dec_malformed),
    .dec_malformed_slot  (dec_malformed_slot),
    .enc_build_start     (enc_build_start),
    .enc_encode_start    (enc_encode_start),
    .enc_pass_stop       (enc_pass_stop),
    .enc_slot            (enc_slot),
    .enc_pass_done       (enc_pass_done),
    .enc_pass_unresolved (enc_pass_unresolved),
    .ct_idle             (ct_idle),
    .ct_clear            (ct_clear),
    .dict_build_start    (dict_build_start),
    .dict_slot           (dict_slot),
    .dict_queue_empty    (dict_queue_empty),
    .dict_move_start     (dict_move_start),
    .dict_move_done      (dict_move_done),
    .pack_start          (pack_start),
    .pack_slot           (pack_slot),
    .pack_skip           (pack_skip),
    .pack_page_addr      (pack_page_addr),
    .pack_tag            (pack_tag),
    .pack_headroom       (pack_headroom),
    .pack_busy           (pack_busy),
    .pack_finished       (pack_finished),
    .pack_beats          (pack_beats),
    .pack_class          (pack_class),
    .pack_dict_count     (pack_dict_count),
    .pack_headroom_short (pack_headroom_short)
  );

  // Media input and receive
  pce_media_rx u_media_rx (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .early_n        (core_early_n),
    .test_enable    (test_enable),
    .media_in_data  (media_in_data),
    .media_in_valid (media_in_valid),
    .media_in_last  (media_in_last),
    .media_in_ready (media_in_ready),
    .start          (rx_start),
    .start_slot     (rx_slot),
    .busy           (rx_busy),
    .done           (rx_done),
    .done_malformed (rx_done_malformed),
    .done_slot      (rx_done_slot),
    .line_valid     (rx_line_valid),
    .line_ready     (rx_line_ready),
    .line           (rx_line),
    .dict_write     (rx_dict_write),
    .dict_count     (rx_dict_count)
  );

  // Decode lanes
  for (genvar k = 0; k < LANES; k++) begin : g_dec_lane
    pce_dec_lane #(
      .LANE (k)
    ) u_dec_lane (
      .clk            (clk),
      .reset_n        (core_reset_n),
      .test_enable    (test_enable),
      .line_valid     (rx_line_valid[k]),
      .line_ready     (rx_line_ready[k]),
      .line           (rx_line),
      .dict_write     (rx_dict_write),
      .dict_count     (rx_dict_count),
      .wr_req         (dec_wr_req[k]),
      .wr_row         (dec_wr_row[k]),
      .wr_line        (dec_wr_line[k]),
      .wr_grant       (dec_wr_grant[k]),
      .wr_done        (dec_wr_done[k]),
      .line_done      (dec_line_done[k]),
      .line_done_slot (dec_line_done_slot[k]),
      .malformed      (dec_malformed[k]),
      .malformed_slot (dec_malformed_slot[k])
    );
  end

  // Lane ports: reads for the encode lane (0) and the packer (1), writes for the encode lane (0)
  // and the decode lane (1)
  for (genvar k = 0; k < LANES; k++) begin : g_lane_port
    pce_lane_port #(
      .LANE (k)
    ) u_lane_port (
      .clk           (clk),
      .reset_n       (core_reset_n),
      .page_phase    (page_phase),
      .rd_req        ({pack_rd_req[k], enc_rd_req[k]}),
      .rd_row        ({pack_rd_row[k], enc_rd_row[k]}),
      .rd_grant      ({pack_rd_grant[k], enc_rd_grant[k]}),
      .rd_word_valid ({pack_rd_word_valid[k], enc_rd_word_valid[k]}),
      .rd_word_index (port_rd_word_index[k]),
      .rd_word_data  (port_rd_word_data[k]),
      .wr_req        ({dec_wr_req[k], enc_wr_req[k]}),
      .wr_row        ({dec_wr_row[k], enc_wr_row[k]}),
      .wr_line       ({dec_wr_line[k], enc_wr_line[k]}),
      .wr_grant      ({dec_wr_grant[k], enc_wr_grant[k]}),
      .wr_done       ({dec_wr_done[k], enc_wr_done[k]}),
      .xbar_rd_en    (lane_rd_en[k]),
      .xbar_rd_row   (lane_rd_row[k]),
      .xbar_wr_en    (lane_wr_en[k]),
      .xbar_wr_row   (lane_wr_row[k]),
      .xbar_wr_data  (lane_wr_data[k]),
      .xbar_rd_valid (lane_rd_valid[k]),
      .xbar_rd_data  (lane_rd_data[k])
    );
  end

  // Page crossbar and banks
  pce_xbar u_xbar (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .page_phase    (page_phase),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_row   (lane_rd_row),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_row   (lane_wr_row),
    .lane_wr_data  (lane_wr_data),
    .lane_rd_valid (lane_rd_valid),
    .lane_rd_data  (lane_rd_data),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_row   (bank_rd_row),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_row   (bank_wr_row),
    .bank_wr_data  (bank_wr_data),
    .bank_rd_data  (bank_rd_data)
  );

  for (genvar b = 0; b < 8; b++) begin : g_page_bank
    pce_page_bank u_page_bank (
      .clk     (clk),
      .reset_n (core_reset_n),
      .rd_en   (bank_rd_en[b]),
      .rd_row  (bank_rd_row[b]),
      .wr_en   (bank_wr_en[b]),
      .wr_row  (bank_wr_row[b]),
      .wr_data (bank_wr_data[b]),
      .rd_data (bank_rd_data[b])
    );
  end

  // Encode lanes
  for (genvar k = 0; k < LANES; k++) begin : g_enc_lane
    pce_enc_lane #(
      .LANE (k)
    ) u_enc_lane (
      .clk             (clk),
      .reset_n         (core_reset_n),
      .test_enable     (test_enable),
      .ct_phase        (ct_phase),
      .build_start     (enc_build_start),
      .encode_start    (enc_encode_start),
      .pass_stop       (enc_pass_stop),
      .slot            (enc_slot),
      .pass_done       (enc_pass_done[k]),
      .pass_unresolved (enc_pass_unresolved[k]),
      .rd_req          (enc_rd_req[k]),
      .rd_row          (enc_rd_row[k]),
      .rd_grant        (enc_rd_grant[k]),
      .rd_word_valid   (enc_rd_word_valid[k]),
      .rd_word_index   (port_rd_word_index[k]),
      .rd_word_data    (port_rd_word_data[k]),
      .wr_req          (enc_wr_req[k]),
      .wr_row          (enc_wr_row[k]),
      .wr_line         (enc_wr_line[k]),
      .wr_grant        (enc_wr_grant[k]),
      .wr_done         (enc_wr_done[k]),
      .ct_req          (enc_ct_req[k]),
      .ct_rsp          (enc_ct_rsp[k]),
      .dict_mask       (dict_mask),
      .line_size       (enc_line_size[k])
    );
  end

  // Count table
  pce_ct_xbar u_ct_xbar (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .ct_phase (ct_phase),
    .lane_req (enc_ct_req),
    .bank_req (ct_bank_req),
    .bank_rsp (ct_bank_rsp),
    .lane_rsp (enc_ct_rsp)
  );

  for (genvar c = 0; c < CT_BANKS; c++) begin : g_ct_bank
    pce_ct_bank #(
      .BANK (c)
    ) u_ct_bank (
      .clk         (clk),
      .reset_n     (core_reset_n),
      .req         (ct_bank_req[c]),
      .rsp         (ct_bank_rsp[c]),
      .clear       (ct_clear),
      .move        (dict_move[c]),
      .event_valid (ct_event_valid[c]),
      .event_word  (ct_event_word[c]),
      .idle        (ct_idle[c])
    );
  end

  // Dictionary
  pce_dict u_dict (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .build_start (dict_build_start),
    .slot        (dict_slot),
    .event_valid (ct_event_valid),
    .event_word  (ct_event_word),
    .mask        (dict_mask),
    .queue_empty (dict_queue_empty),
    .move_start  (dict_move_start),
    .move        (dict_move),
    .move_done   (dict_move_done),
    .dict_count  (dict_count),
    .pk_rd_req   (dict_rd_req),
    .pk_rd_row   (dict_rd_row),
    .pk_rd_ack   (dict_rd_ack),
    .pk_rd_data  (dict_rd_data)
  );

  // Packer and media output
  pce_packer u_packer (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .test_enable           (test_enable),
    .start                 (pack_start),
    .slot                  (pack_slot),
    .skip                  (pack_skip),
    .page_addr             (pack_page_addr),
    .tag                   (pack_tag),
    .headroom              (pack_headroom),
    .busy                  (pack_busy),
    .finished              (pack_finished),
    .result_beats          (pack_beats),
    .result_class          (pack_class),
    .result_dict_count     (pack_dict_count),
    .result_headroom_short (pack_headroom_short),
    .line_size             (enc_line_size),
    .dict_count            (dict_count),
    .dict_rd_req           (dict_rd_req),
    .dict_rd_row           (dict_rd_row),
    .dict_rd_ack           (dict_rd_ack),
    .dict_rd_data          (dict_rd_data),
    .rd_req                (pack_rd_req),
    .rd_row                (pack_rd_row),
    .rd_grant              (pack_rd_grant),
    .rd_word_valid         (pack_rd_word_valid),
    .rd_word_index         (port_rd_word_index),
    .rd_word_data          (port_rd_word_data),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_last             (beat_last),
    .tx_space              (tx_space),
    .tx_last_taken         (tx_last_taken)
  );

  pce_media_tx u_media_tx (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .early_n         (core_early_n),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .tx_space        (tx_space),
    .tx_last_taken   (tx_last_taken),
    .media_out_data  (media_out_data),
    .media_out_valid (media_out_valid),
    .media_out_last  (media_out_last),
    .media_out_ready (media_out_ready)
  );

endmodule
