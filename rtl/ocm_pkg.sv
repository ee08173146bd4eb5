// Shared sizes, operation codes and response fields of the memory.
package ocm_pkg;

  // SIZES
  localparam int NUM_CLIENTS     = 4;
  localparam int NUM_BANKS       = 4;
  localparam int WORD_BITS       = 256;
  localparam int BE_BITS         = WORD_BITS / 8;
  localparam int ADDR_BITS       = 12;
  localparam int BANK_ADDR_BITS  = 10;
  localparam int ROW_BITS        = 8;
  localparam int GROUPS          = 4;
  localparam int CODEWORDS       = 4;
  localparam int CODE_BITS       = 72;
  localparam int CHECK_BITS      = 8;
  localparam int LOGICAL_COLS    = 288;
  localparam int PHYS_COLS       = 290;
  localparam int COL_BITS        = 9;
  localparam int ENTRY_BITS      = 21;
  localparam int STATUS_BITS     = 18;

  // SIZING AND TIMING
  localparam int MERGE_ENTRIES       = 2;   // range 1 to 4
  localparam int READ_LATENCY        = 7;   // acceptance edge to sampling edge
  localparam int SCRUB_STARVE_CYCLES = 64;

  // SCAN
  localparam int TOP_SCAN_CHAINS  = 24;     // [7:0] top, [8+4*b+j] bank b
  localparam int TOP_OWN_CHAINS   = 8;
  localparam int BANK_SCAN_CHAINS = 4;

  // BANK OPERATIONS
  typedef enum logic [3:0] {
    OP_READ       = 4'd0,
    OP_WRITE      = 4'd1,
    OP_MERGE      = 4'd2,
    OP_SCRUB_READ = 4'd3,
    OP_BIST_WRITE = 4'd4,
    OP_BIST_READ  = 4'd5,
    OP_REPAIR     = 4'd6,
    OP_CFG_WRITE  = 4'd7,
    OP_CFG_READ   = 4'd8
  } bank_op_e;

  // CLIENT RESPONSE STATUS
  localparam logic [1:0] RSP_OK      = 2'd0;
  localparam logic [1:0] RSP_CE      = 2'd1;
  localparam logic [1:0] RSP_UE      = 2'd2;
  localparam logic [1:0] RSP_REFUSED = 2'd3;

  // REPAIR ENTRY FIELDS
  localparam int ENTRY_FAIL0       = 0;     // [8:0]
  localparam int ENTRY_FAIL0_VALID = 9;
  localparam int ENTRY_FAIL1       = 10;    // [18:10]
  localparam int ENTRY_FAIL1_VALID = 19;
  localparam int ENTRY_UNREPAIRABLE = 20;

endpackage
