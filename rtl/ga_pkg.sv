// ============================================================================
// ga_pkg.sv : shared constants of the geometry assembler
// ============================================================================
package ga_pkg;

  // ---- sizes ---------------------------------------------------------------
  localparam int LANES        = 8;
  localparam int PIXEL_BITS   = 16;
  localparam int TAG_BITS     = 25;
  localparam int FRAME_BITS   = 22;

  // ---- row tracker lookup results ------------------------------------------
  localparam logic [2:0] RESULT_HELD = 3'd0;
  localparam logic [2:0] RESULT_NEW  = 3'd1;
  localparam logic [2:0] RESULT_DUP  = 3'd2;
  localparam logic [2:0] RESULT_LATE = 3'd3;
  localparam logic [2:0] RESULT_WAIT = 3'd4;

  // ---- tap row sources -----------------------------------------------------
  localparam logic [1:0] SOURCE_CURRENT = 2'd0;
  localparam logic [1:0] SOURCE_OTHER   = 2'd1;
  localparam logic [1:0] SOURCE_ZERO    = 2'd2;

endpackage
