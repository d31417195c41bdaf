// Control registers on the AXI4-Lite port. A write is taken when address and data are both valid, and a read
// when no read response is waiting, each answered one cycle later. CONFIG and HEADROOM go to the core as levels,
// and the core's counters are read directly, since both clocks come from one source.

module pce_ctl_regs
  import pce_pkg::*;
(
  input  logic ctl_clk,
  input  logic reset_n,
  input  logic early_n,

  input  logic [11:0] axil_awaddr,
  input  logic axil_awvalid,
  output logic axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  input  logic axil_wvalid,
  output logic axil_wready,
  output logic [1:0] axil_bresp,
  output logic axil_bvalid,
  input  logic axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic axil_arvalid,
  output logic axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,
  output logic axil_rvalid,
  input  logic axil_rready,

  output logic cfg_enable,
  output logic [12:0] cfg_headroom,
  input  logic [15:0] pages_done,
  input  logic [15:0] pages_aborted,
  input  logic [15:0] pages_malformed,
  input  logic [23:0] build_unprobed,
  input  logic [23:0] encode_unprobed,
  input  logic status_idle
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_HEADROOM = 12'h008;
  localparam logic [11:0] ADDR_LANES = 12'h00C;
  localparam logic [11:0] ADDR_PAGES_DONE = 12'h010;
  localparam logic [11:0] ADDR_PAGES_ABORTED = 12'h014;
  localparam logic [11:0] ADDR_PAGES_MALFORMED = 12'h018;
  localparam logic [11:0] ADDR_BUILD_UNPROBED = 12'h01C;
  localparam logic [11:0] ADDR_ENCODE_UNPROBED = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;

  logic config_enable_q;
  logic [12:0] headroom_q;
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic rvalid_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;

  logic [11:0] write_addr;
  logic [11:0] read_addr;
  logic write_take;
  logic write_writable;
  logic read_take;
  logic read_mapped;
  logic [31:0] read_value;

  // Bits 1 and 0 of an address and the upper data bits are ignored.
  logic unused_bits;
  assign unused_bits = ^{axil_awaddr[1:0], axil_araddr[1:0], axil_wdata[31:13], axil_wstrb[3:2]};

  assign write_addr = {axil_awaddr[11:2], 2'b00};
  assign read_addr = {axil_araddr[11:2], 2'b00};

  // Accept
  // The second reset stage also gates both ready outputs, because the first cycle after early_n rises is
  // still in reset while every register already holds its reset value.
  assign write_take = early_n && reset_n && axil_awvalid && axil_wvalid && !bvalid_q;
  assign axil_awready = write_take;
  assign axil_wready = write_take;
  assign axil_arready = early_n && reset_n && !rvalid_q;
  assign read_take = axil_arvalid && axil_arready;

  // Write
  assign write_writable = write_addr == ADDR_CONFIG || write_addr == ADDR_HEADROOM;

  always_ff @(posedge ctl_clk) begin
    if (!reset_n) begin
      config_enable_q <= 1'b0;
      headroom_q <= '0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      if (write_take) begin
        bvalid_q <= 1'b1;
        bresp_q <= write_writable ? RESP_OKAY : RESP_SLVERR;
        if (write_addr == ADDR_CONFIG && axil_wstrb[0]) begin
          config_enable_q <= axil_wdata[0];
        end
        if (write_addr == ADDR_HEADROOM && axil_wstrb[0]) begin
          headroom_q[7:0] <= axil_wdata[7:0];
        end
        if (write_addr == ADDR_HEADROOM && axil_wstrb[1]) begin
          headroom_q[12:8] <= axil_wdata[12:8];
        end
      end else if (axil_bvalid && axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign axil_bvalid = bvalid_q && early_n;
  assign axil_bresp = bresp_q;

  // Read
  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    case (read_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CONFIG: read_value[0] = config_enable_q;
      ADDR_HEADROOM: read_value[12:0] = headroom_q;
      ADDR_LANES: read_value[3:0] = 4'(LANES);
      ADDR_PAGES_DONE: read_value[15:0] = pages_done;
      ADDR_PAGES_ABORTED: read_value[15:0] = pages_aborted;
      ADDR_PAGES_MALFORMED: read_value[15:0] = pages_malformed;
      ADDR_BUILD_UNPROBED: read_value[23:0] = build_unprobed;
      ADDR_ENCODE_UNPROBED: read_value[23:0] = encode_unprobed;
      ADDR_STATUS: read_value[0] = status_idle;
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (!reset_n) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      rdata_q <= '0;
    end else begin
      if (read_take) begin
        rvalid_q <= 1'b1;
        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        rdata_q <= read_value;
      end else if (axil_rvalid && axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign axil_rvalid = rvalid_q && early_n;
  assign axil_rresp = rresp_q;
  assign axil_rdata = rdata_q;

  // Levels to the core
  // The enable drops at the first edge of a control reset, so the core takes no descriptor from then on.
  assign cfg_enable = config_enable_q && early_n;
  assign cfg_headroom = headroom_q;

endmodule
