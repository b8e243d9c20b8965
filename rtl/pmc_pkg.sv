// =============================================================================
// pmc_pkg.sv : shared sizes and encodings
// =============================================================================

package pmc_pkg;

  // Sizing
  localparam int BUFFER_ENTRIES   = 2;
  localparam int BANK_QUEUE_DEPTH = 4;
  localparam int XLATE_QUEUE_DEPTH = 3;
  localparam int RESULT_CREDITS   = 3;
  localparam int RSP_CREDITS      = 7;
  localparam int MEM_AR_CREDITS   = 2;
  localparam int MEM_AW_CREDITS   = 2;

  // Address fields
  localparam int POINTER_BITS = 24;
  localparam int HANDLE_BITS  = 16;
  localparam int OFFSET_BITS  = 16;
  localparam int BEAT_BITS    = 256;
  localparam int HALF_BITS    = 128;

  // AXI source field of the 6-bit ID
  localparam logic [2:0] SOURCE_XLATE = 3'd4;

  // Translation status
  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_UNKNOWN   = 2'd1;
  localparam logic [1:0] STATUS_RANGE     = 2'd2;
  localparam logic [1:0] STATUS_TABLE_ERR = 2'd3;

  // APB invalidate commands
  localparam logic [1:0] COMMAND_HANDLE = 2'd1;
  localparam logic [1:0] COMMAND_LINK   = 2'd2;
  localparam logic [1:0] COMMAND_ALL    = 2'd3;

endpackage
