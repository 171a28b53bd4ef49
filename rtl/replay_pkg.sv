// ============================================================================
// replay_pkg.sv : shared sizes, entry format, stamp order
// ============================================================================
package replay_pkg;

  // sizes
  localparam int GUESTS     = 4;
  localparam int LANES      = 4;
  localparam int RING_DEPTH = 256;
  localparam int ADDR_W     = 8;
  localparam int PTR_W      = 9;
  localparam int STAMP_W    = 12;
  localparam int OFS_W      = 10;
  localparam int DATA_W     = 32;
  localparam int WORD_W     = 64;
  localparam int FIFO_DEPTH = 8;

  // log entry, 56 payload bits; the SRAM word adds the spare bit and 7 check bits
  typedef struct packed {
    logic [1:0]         cls;
    logic [STAMP_W-1:0] stamp;
    logic [OFS_W-1:0]   ofs;
    logic [DATA_W-1:0]  data;
  } entry_t;

  // lane FIFO word, 58 bits
  typedef struct packed {
    logic [1:0] guest;
    entry_t     entry;
  } fifo_word_t;

  // a strictly older than b, modulo 4096; valid while the span is below 2048
  function automatic logic stamp_before(input logic [STAMP_W-1:0] a, input logic [STAMP_W-1:0] b);
    logic [STAMP_W-1:0] diff;
    diff = a - b;
    return diff[STAMP_W-1];
  endfunction

  // a at or before b, modulo 4096
  function automatic logic stamp_at_or_before(input logic [STAMP_W-1:0] a, input logic [STAMP_W-1:0] b);
    return (a == b) || stamp_before(a, b);
  endfunction

endpackage
