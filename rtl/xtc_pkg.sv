// Shared sizes and pipeline tags
package xtc_pkg;

  localparam int LANES = 12;
  localparam int CHANNELS = 37;
  localparam int SAMPLES = 72;
  localparam int GROUPS = 6;
  localparam int FRAME_CYCLES = 38;
  localparam int BANKS = 6;
  localparam int CREDITS = 32;
  localparam int FRAME_CREDITS = 12;
  localparam int BEAT_CREDITS = 4;
  localparam int PARAM_BASE = 384;

  // Control that travels with each cycle of a frame
  typedef struct packed {
    logic       read;
    logic       first;
    logic       last;
    logic       slot_cycle;
    logic       take_i;
    logic       take_k;
    logic       half;
    logic       macro;
    logic       adapt;
    logic       final_frame;
    logic [5:0] channel;
    logic [2:0] group;
  } tag_t;

endpackage
