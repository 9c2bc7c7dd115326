// Shared types of rdm

package rdm_pkg;

  // Fixed sizes
  localparam int LLR_BITS      = 8;
  localparam int WORD_LANES    = 16;
  localparam int WORD_BITS     = 128;
  localparam int BANK_ROWS     = 256;
  localparam int LAYOUTS       = 8;
  localparam int LOGICAL_BANKS = 8;
  localparam int DESCRIPTORS   = 128;
  localparam int SLOTS         = 8;

  // Layout register fields
  typedef struct packed {
    logic        code;            // 0 LDPC, 1 turbo
    logic        bg;              // 0 BG1, 1 BG2
    logic [3:0]  qm;
    logic [2:0]  banks;           // interleaved logical banks, 1 to 7
    logic [8:0]  rows;            // rows in each interleaved bank, 1 to 256
    logic [8:0]  zc;
    logic [12:0] k;
    logic [14:0] ncb;
    logic [11:0] words;
    logic [14:0] filler_start;
    logic [14:0] filler_count;
  } layout_t;

  // Descriptor fields
  typedef struct packed {
    logic [2:0]  layout;
    logic [1:0]  rv;
    logic        prior;
    logic        save;
    logic [7:0]  start_row;
    logic [16:0] e;
  } descriptor_t;

  // Block context, fixed at acceptance and carried to the formatter
  typedef struct packed {
    logic        parity;
    logic [6:0]  index;
    descriptor_t descriptor;
    layout_t     layout;
  } block_t;

  // Word request from the input stage to the combiner
  typedef struct packed {
    logic [2:0]   slot;           // scoreboard entry of the block
    logic         parity;
    logic [2:0]   layout;
    logic [2:0]   bank;           // logical bank
    logic [7:0]   row;            // start_row + logical row
    logic [15:0]  mask;
    logic [127:0] llr;
    logic         last;           // last request of the block
  } request_t;

  // Read-and-clear request from a formatter
  typedef struct packed {
    logic [2:0]   slot;           // scoreboard entry of the block
    logic [2:0]   bank;           // logical bank
    logic [7:0]   row;            // start_row + logical row
  } read_t;

  // Unpack a layout from its four register words
  function automatic layout_t layout_from_words(input logic [127:0] words);
    layout_t result;
    result.code         = words[0];
    result.bg           = words[1];
    result.qm           = words[7:4];
    result.banks        = words[10:8];
    result.rows         = words[24:16];
    result.zc           = words[32+8:32];
    result.k            = words[32+28:32+16];
    result.ncb          = words[64+14:64];
    result.words        = words[64+27:64+16];
    result.filler_start = words[96+14:96];
    result.filler_count = words[96+30:96+16];
    return result;
  endfunction

  // Unpack a descriptor from its 64-bit table entry
  function automatic descriptor_t descriptor_from_entry(input logic [63:0] entry);
    descriptor_t result;
    result.layout    = entry[2:0];
    result.rv        = entry[5:4];
    result.prior     = entry[8];
    result.save      = entry[9];
    result.start_row = entry[23:16];
    result.e         = entry[32+16:32];
    return result;
  endfunction

endpackage
