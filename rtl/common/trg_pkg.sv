// ------------------------------------------------------------------
// trg_pkg.sv                      Kylite-TRG shared constants
// ------------------------------------------------------------------
package trg_pkg;

  // Frame geometry
  localparam int ROWS        = 24;
  localparam int COLS        = 24;
  localparam int BEATS       = 144;
  localparam int READ_LEAD   = 8;
  localparam int PRIME_WAIT  = 12;

  // Candidates kept per quadrant, set from the first synthesis
  localparam int CAND_DEPTH  = 2;
  localparam int CAND_BITS   = 30;

  // State word fields of one patch
  localparam int BG_BITS     = 10;
  localparam int PERS_BITS   = 4;

endpackage
