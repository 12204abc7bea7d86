// ----------------------------------------------------------------------
// oba_pkg.sv    Shared constants and types
// ----------------------------------------------------------------------

package oba_pkg;

  // ====================================================================
  // Sizes
  // ====================================================================

  localparam int CONTEXTS       = 13;
  localparam int KEY_BITS       = 21;
  localparam int ROOT_BITS      = 9;
  localparam int NODE_BITS      = 10;
  localparam int BRICK_BITS     = 13;
  localparam int SLOT_BITS      = 16;
  localparam int NODE_WORD_BITS = 128;
  localparam int SLICES         = 4;
  localparam int BRICK_COUNT    = 6144;

  // ====================================================================
  // Configuration set
  // ====================================================================

  typedef struct packed {
    logic [10:0]        image_width;
    logic [10:0]        image_height;
    logic [15:0]        band;
    logic [15:0]        band_step;
    logic [2:0][15:0]   position;
    logic [2:0][17:0]   dir_origin;
    logic [2:0][17:0]   dir_column;
    logic [2:0][17:0]   dir_row;
  } config_t;

  // ====================================================================
  // Memory test port of a macro wrapper
  // ====================================================================

  typedef struct packed {
    logic        sel;
    logic        ce;
    logic        we;
    logic [10:0] addr;
    logic        background;
  } sram_bist_t;

endpackage
