// The line packer of an encode lane codes a line two words a cycle and writes it back over its own row. Pairs come
// from word 15 down to word 0 with their dictionary answers. Word 15's payload sits just above the tags and each
// further payload above the last, so every field lands at its final place: a small funnel shifter joins the pair to
// the unfinished granule, and finished granules go to the fill register. A finished line moves to the write register
// unless it needs 16 granules or more, and its code goes to the packer.

module pce_enc_line_packer
  import pce_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,
  input  logic clear,
  input  logic slot,

  input  logic pair_valid,
  output logic pair_ready,
  input  logic pair_first,
  input  logic pair_last,
  input  logic [2:0] pair_index,
  input  logic [5:0] pair_line,
  input  logic [63:0] pair_data,
  input  logic [1:0] pair_dict,
  input  logic [1:0][5:0] pair_dict_index,

  output logic wr_req,
  output logic [6:0] wr_row,
  output logic [511:0] wr_line,
  input  logic wr_grant,
  input  logic wr_done,
  output line_size_t line_size,
  output logic line_ready,
  output logic busy
);

  // Granules 1 to 14 hold payload, granule 0 the tags
  localparam int GRANULES = 15;
  localparam int PAYLOAD_BITS = 32 * (GRANULES - 1);

  function automatic logic [6:0] width(input logic [1:0] tag);
    case (tag)
      TAG_ZERO: width = 7'd0;
      TAG_NARROW: width = 7'd8;
      TAG_DICT: width = 7'd6;
      default: width = 7'd32;
    endcase
  endfunction

  // Append stage
  logic append_valid;
  logic append_first;
  logic append_last;
  logic [2:0] append_index;
  logic [1:0][1:0] append_tag;
  logic [1:0][31:0] append_payload;

  // Line being filled
  logic [PAYLOAD_BITS-1:0] fill_bits;
  logic [31:0] tag_bits;
  logic [31:0] staging;
  logic [4:0] staging_width;
  logic [4:0] granule;
  logic [9:0] payload_width;
  logic [3:0] line_code;
  logic line_raw;
  logic result_valid;
  logic [5:0] result_line;
  logic write_busy;

  logic transfer;
  logic append_go;
  logic pair_go;

  assign transfer = result_valid & (line_raw | ~write_busy | wr_done);
  assign append_go = append_valid & ~(append_first & result_valid & ~transfer);
  assign pair_ready = ~append_valid | append_go;
  assign pair_go = pair_valid & pair_ready;

  // Tags and payloads
  logic [1:0][1:0] tag;
  logic [1:0][31:0] payload;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      if (pair_data[32*x+:32] == 32'd0) begin
        tag[x] = TAG_ZERO;
        payload[x] = '0;
      end else if (word_is_narrow(pair_data[32*x+:32])) begin
        tag[x] = TAG_NARROW;
        payload[x] = {24'd0, pair_data[32*x+:8]};
      end else if (pair_dict[x]) begin
        tag[x] = TAG_DICT;
        payload[x] = {26'd0, pair_dict_index[x]};
      end else begin
        tag[x] = TAG_RAW;
        payload[x] = pair_data[32*x+:32];
      end
    end
  end

  logic append_clk;

  pce_clock_gate u_append_gate (
    .clk(clk),
    .enable(pair_go),
    .test_enable(test_enable),
    .gated_clk(append_clk)
  );

  // Data registers without reset: they count only through the valid flags
  always_ff @(posedge append_clk) begin
    append_first <= pair_first;
    append_last <= pair_last;
    append_index <= pair_index;
    append_tag <= tag;
    append_payload <= payload;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      append_valid <= 1'b0;
    end else if (clear) begin
      append_valid <= 1'b0;
    end else begin
      if (~append_valid | append_go) begin
        append_valid <= pair_go;
      end
    end
  end

  // The pair's two payloads, the higher word's lowest
  logic [63:0] pair_bits;
  logic [4:0] base_width;
  logic [4:0] base_granule;
  logic [95:0] joined;
  logic [6:0] joined_width;
  logic [9:0] width_next;
  logic [3:0] code_next;

  always_comb begin
    case (append_tag[1])
      TAG_ZERO: pair_bits = {32'd0, append_payload[0]};
      TAG_NARROW: pair_bits = {24'd0, append_payload[0], append_payload[1][7:0]};
      TAG_DICT: pair_bits = {26'd0, append_payload[0], append_payload[1][5:0]};
      default: pair_bits = {append_payload[0], append_payload[1]};
    endcase
    base_width = staging_width;
    base_granule = granule;
    joined = {32'd0, pair_bits} << base_width;
    joined[31:0] = joined[31:0] | staging;
    joined_width = 7'(base_width) + width(append_tag[0]) + width(append_tag[1]);
    width_next = payload_width + 10'(width(append_tag[0])) + 10'(width(append_tag[1]));
    if (width_next > 10'(PAYLOAD_BITS)) begin
      code_next = CODE_RAW;
    end else begin
      code_next = width_next[8:5] + 4'(|width_next[4:0]);
    end
  end

  // Each granule is written whole, and an unfinished one again with the next pair
  for (genvar g = 1; g < GRANULES; g++) begin : g_granule
    logic [2:0] take;
    logic granule_clk;
    logic [31:0] granule_bits;

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        take[k] = (base_granule == 5'(g - k)) & (joined_width > 7'(32 * k));
      end
    end

    pce_clock_gate u_clock_gate (
      .clk(clk),
      .enable(append_go & (append_first | (|take))),
      .test_enable(test_enable),
      .gated_clk(granule_clk)
    );

    always_ff @(posedge granule_clk) begin
      granule_bits <= ({32{take[0]}} & joined[31:0]) | ({32{take[1]}} & joined[63:32])
                      | ({32{take[2]}} & joined[95:64]);
    end

    assign fill_bits[32*(g-1)+:32] = granule_bits;
  end

  // The unfinished granule starts empty above the tags at the end of every line
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staging_width <= '0;
      granule <= 5'd1;
      payload_width <= '0;
      result_valid <= 1'b0;
    end else if (clear) begin
      staging_width <= '0;
      granule <= 5'd1;
      payload_width <= '0;
      result_valid <= 1'b0;
    end else begin
      if (append_go) begin
        if (append_last) begin
          staging_width <= '0;
          granule <= 5'd1;
          payload_width <= '0;
        end else begin
          staging_width <= joined_width[4:0];
          granule <= base_granule + 5'(joined_width[6:5]);
          payload_width <= width_next;
        end
      end
      result_valid <= (result_valid & ~transfer) | (append_go & append_last);
    end
  end

  always_ff @(posedge clk) begin
    if (clear | (append_go & append_last)) begin
      staging <= '0;
    end else if (append_go) begin
      case (joined_width[6:5])
        2'd0: staging <= joined[31:0];
        2'd1: staging <= joined[63:32];
        default: staging <= joined[95:64];
      endcase
    end
    if (append_go) begin
      // A constant offset for each slice, since a variable one is read differently by other tools
      for (int pair = 0; pair < 8; pair++) begin
        if (append_index == 3'(pair)) begin
          tag_bits[4*pair+:4] <= {append_tag[1], append_tag[0]};
        end
      end
      line_code <= code_next;
    end
    if (append_go & append_last) begin
      result_line <= pair_line;
    end
  end

  // Write-back and line code
  assign line_raw = line_code == CODE_RAW;

  logic [PAYLOAD_BITS-1:0] write_payload;
  logic [31:0] write_tags;
  logic [31:0] write_tags_n;
  logic write_load;

  assign write_load = transfer & ~line_raw;

  for (genvar slice = 0; slice < PAYLOAD_BITS / 64; slice++) begin : g_write
    logic slice_clk;
    logic [63:0] slice_bits_n;

    pce_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_load),
      .test_enable(test_enable),
      .gated_clk(slice_clk)
    );

    // Held inverted, as the flip-flops have only an inverted output
    always_ff @(posedge slice_clk) begin
      slice_bits_n <= ~fill_bits[64*slice+:64];
    end

    assign write_payload[64*slice+:64] = ~slice_bits_n;
  end

  logic tags_clk;

  pce_clock_gate u_tags_gate (
    .clk(clk),
    .enable(write_load),
    .test_enable(test_enable),
    .gated_clk(tags_clk)
  );

  always_ff @(posedge tags_clk) begin
    write_tags_n <= ~tag_bits;
  end

  assign write_tags = ~write_tags_n;

  assign wr_line = {32'd0, write_payload, write_tags};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_req <= 1'b0;
      wr_row <= '0;
      write_busy <= 1'b0;
      line_size <= '0;
    end else if (clear) begin
      wr_req <= 1'b0;
      write_busy <= 1'b0;
      line_size <= '0;
    end else begin
      line_size <= '0;
      if (transfer) begin
        line_size.valid <= 1'b1;
        line_size.slot <= slot;
        line_size.index <= result_line;
        line_size.code <= line_code;
      end

      if (transfer & ~line_raw) begin
        wr_req <= 1'b1;
        wr_row <= {slot, result_line};
        write_busy <= 1'b1;
      end else begin
        if (wr_grant) begin
          wr_req <= 1'b0;
        end
        if (wr_done) begin
          write_busy <= 1'b0;
        end
      end
    end
  end

  // A line started now goes through without a stall: nothing waits in the append stage, and the last line's result
  // has moved or moves now to the write register
  assign line_ready = ~append_valid & (~result_valid | transfer);
  assign busy = append_valid | result_valid | write_busy;

  a_write_protocol: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (!wr_grant || wr_req) && (!wr_done || (write_busy && !wr_req)));

  // A line goes through without a stall, which the lane's early read into the buffer relies on
  a_no_stall: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(append_valid && !append_go));

endmodule
