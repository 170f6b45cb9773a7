// ============================================================================
// uoq_pkg.sv : shared sizes of the queues and ports
// ============================================================================

package uoq_pkg;

  // queue sizes
  localparam int BYTEQ_ROWS    = 64;
  localparam int UOPQ_ENTRIES  = 256;
  localparam int UOPQ_BANKS    = 4;

  // decoder and rename contracts
  localparam int ROUND_TRIP    = 16;
  localparam int REN_CREDITS   = 24;

  // port widths
  localparam int WINDOWS       = 4;
  localparam int SLOTS         = 6;
  localparam int SLOT_BITS     = 72;
  localparam int UOP_BITS      = 64;

endpackage
