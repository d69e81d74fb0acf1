// Gerenuk-PPS shared types
package pps_pkg;

  localparam int SLOT_W      = 7;
  localparam int HANDLE_W    = 24;
  localparam int LINE_W      = 5;
  localparam int ADDR_W      = 40;
  localparam int BEAT_W      = 128;
  localparam int ENTRY_W     = 64;
  localparam int PORTS       = 4;
  localparam int SCAN_CHAINS = 16;

  // draw entry fields
  localparam int FHANDLE_LSB = 40;
  localparam int VHANDLE_LSB = 16;
  localparam int TILE_END_BIT = 15;

  // looked-up draw
  typedef struct packed {
    logic              tile_end;
    logic [14:0]       index;
    logic [SLOT_W-1:0] vslot;
    logic [SLOT_W-1:0] fslot;
  } draw_t;

endpackage
