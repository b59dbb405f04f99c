// Bootes-AGU shared constants

package agu_pkg;

  // sizing parameter of the slice reorder FIFO, mirrored by the top
  localparam int REORDER_DEPTH = 7;

  // scale queue entries per slice
  localparam int SCALE_QUEUE_DEPTH = 32;

  // entry queue and scheduler windows
  localparam int ENTRY_QUEUE_DEPTH = 64;
  localparam int WINDOW_DEPTH = 16;

  // output beat buffer and beat table
  localparam int BEAT_SLOTS = 4;
  localparam int BEAT_TABLE_DEPTH = 16;

  // write starvation limit in cycles
  localparam int STARVE_LIMIT = 8;

endpackage
