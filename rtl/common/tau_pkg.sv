// ----------------------------------------------------------------------------
// tau_pkg.sv  Shared sizes and constants of Windflower-TAU
// ----------------------------------------------------------------------------
package tau_pkg;

  // Entry and key
  localparam int ENTRY_W = 64;
  localparam int KEY_W   = 30;
  localparam int KEY_LSB = 34;

  // Slices and run buffers
  localparam int SLICES_MAX = 8;
  localparam int RUN_DEPTH  = 2048;
  localparam int RUN_AW     = 11;
  localparam int MACROS     = 16;

  // Counts and status
  localparam int COUNT_W     = 16;
  localparam int STAT_COUNTS = 10;

  // Pipeline depths
  localparam int TRANSFORM_LATENCY = 5;

  // Crossbar links
  localparam int XB_INGRESS_DEPTH = 8;
  localparam int XB_RX_DEPTH      = 8;

  // Scan chains of the top's own logic
  localparam int TOP_CHAINS = 8;

endpackage
