// Slice-wide types and constants

package cce_pkg;

  // Tile geometry
  localparam int TILE_MAX = 64;
  localparam int BAND_HEIGHT = 32;
  localparam int MAX_BANDS = TILE_MAX / BAND_HEIGHT;
  localparam int GROUP_WIDTH = 4;
  localparam int MAX_GROUPS = TILE_MAX / GROUP_WIDTH;
  localparam int MAX_BARS = MAX_BANDS * TILE_MAX;
  localparam int GLYPH_MAX_PIXELS = 1024;

  // Signature CRC
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [63:0] CRC_INIT = 64'hFFFF_FFFF_FFFF_FFFF;

  // Cache sizes of the client
  localparam int GLYPH_SLOTS = 4000;
  localparam int BAR_SLOTS = 32768;
  localparam int SHORT_SLOTS = 16384;

  // Bar kinds in the result table
  localparam logic [1:0] BAR_HIT = 2'd0;
  localparam logic [1:0] SHORT_HIT = 2'd1;
  localparam logic [1:0] SHORT_MISS = 2'd2;

  // Layer choice
  localparam logic [1:0] LAYER_RESIDUAL = 2'd0;
  localparam logic [1:0] LAYER_BANDS = 2'd1;
  localparam logic [1:0] LAYER_SUBCODEC = 2'd2;
  localparam logic [1:0] LAYER_NONE = 2'd3;

  // ClearCodec flags
  localparam logic [7:0] FLAG_GLYPH_INDEX = 8'h01;
  localparam logic [7:0] FLAG_GLYPH_HIT = 8'h02;
  localparam logic [7:0] FLAG_CACHE_RESET = 8'h04;

  // Tile descriptor as carried in tuser
  typedef struct packed {
    logic [5:0] height_m1;
    logic [5:0] width_m1;
    logic [11:0] y;
    logic [11:0] x;
  } tile_desc_t;

  // One pixel of the analysis stream
  typedef struct packed {
    logic first;
    logic last;
    logic buffer;
    logic [5:0] row;
    logic [5:0] col;
    logic [23:0] color;
    tile_desc_t desc;
  } pixel_beat_t;

  // Column-group job for a bar engine
  typedef struct packed {
    logic buffer;
    logic [5:0] first_row;
    logic [5:0] rows;
    logic [3:0] group;
    logic [2:0] columns;
    logic [23:0] background;
  } bar_job_t;

  // Lookup request from a bar engine
  typedef struct packed {
    logic [63:0] full_sig;
    logic [63:0] short_sig;
    logic [5:0] y_on;
    logic [5:0] y_off;
  } bar_lookup_t;

  // Per-bar result held for emission
  typedef struct packed {
    logic [1:0] kind;
    logic [14:0] slot;
    logic [5:0] y_on;
    logic [5:0] y_off;
  } bar_result_t;

endpackage
