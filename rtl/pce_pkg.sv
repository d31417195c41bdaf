// Sizes, formats and shared types of the page recompression engine

`ifndef PCE_LANES
`define PCE_LANES 4
`endif

package pce_pkg;

  // Lanes and banks
  localparam int LANES = `PCE_LANES;
  localparam int PAGE_BANKS = 8;
  localparam int CT_BANKS = 4;
  localparam int CT_SLOTS = (LANES > CT_BANKS) ? LANES : CT_BANKS;
  localparam int LANE_BITS = (LANES > 4) ? 3 : 2;

  // Passes
  localparam int BUILD_CAP = 400;
  localparam int ENCODE_CAP = 200;
  localparam int WINDOW = 16;
  localparam int PENDING_DEPTH = 4;
  localparam int DICT_QUEUE_DEPTH = 8;
  localparam int COMPLETION_DEPTH = 4;
  localparam int DICT_WORDS = 64;

  // Format
  localparam logic [15:0] MAGIC = 16'h5043;
  localparam logic [31:0] BLOCK_ID = 32'h5043_4501;
  localparam logic [3:0] CODE_RAW = 4'd15;

  localparam logic [1:0] TAG_ZERO = 2'd0;
  localparam logic [1:0] TAG_NARROW = 2'd1;
  localparam logic [1:0] TAG_DICT = 2'd2;
  localparam logic [1:0] TAG_RAW = 2'd3;

  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_ABORTED = 4'd1;
  localparam logic [3:0] STATUS_MALFORMED = 4'd2;

  function automatic logic [8:0] word_hash(input logic [31:0] word);
    word_hash = word[8:0] ^ word[17:9] ^ word[26:18] ^ {4'b0000, word[31:27]};
  endfunction

  function automatic logic word_is_narrow(input logic [31:0] word);
    word_is_narrow = (word[31:8] == 24'd0);
  endfunction

  // Count-table probe and answer
  localparam logic [2:0] CT_COUNTED = 3'd0;
  localparam logic [2:0] CT_DROPPED = 3'd1;
  localparam logic [2:0] CT_RETRY = 3'd2;
  localparam logic [2:0] CT_HIT = 3'd3;
  localparam logic [2:0] CT_MISS = 3'd4;

  typedef struct packed {
    logic        valid;
    logic        encode;
    logic        depth2;
    logic [6:0]  row;
    logic [31:0] word;
    logic [7:0]  count;
  } ct_req_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  outcome;
    logic [6:0]  link;
    logic [5:0]  index;
  } ct_rsp_t;

  // Count-table entry
  typedef struct packed {
    logic [8:0]  unused;
    logic        dict_valid;
    logic [5:0]  dict_index;
    logic        link_valid;
    logic [6:0]  link;
    logic [7:0]  count;
    logic [31:0] word;
  } ct_entry_t;

  // Line from the receive unit to a decode lane
  typedef struct packed {
    logic         slot;
    logic [5:0]   index;
    logic [3:0]   code;
    logic [511:0] data;
  } rx_line_t;

  // Write into every copy of the old dictionary
  typedef struct packed {
    logic        valid;
    logic [5:0]  row;
    logic [63:0] data;
    logic [63:0] mask;
  } dict_write_t;

  // Line code from an encode lane to the packer
  typedef struct packed {
    logic       valid;
    logic       slot;
    logic [5:0] index;
    logic [3:0] code;
  } line_size_t;

  // Dictionary word moved to its home row
  typedef struct packed {
    logic        valid;
    logic [6:0]  row;
    logic [31:0] word;
    logic [5:0]  index;
  } ct_move_t;

endpackage
