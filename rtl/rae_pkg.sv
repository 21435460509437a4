// ============================================================================
// rae_pkg.sv -- shared sizes and record layouts
// ============================================================================

package rae_pkg;

  // sizing
  localparam int LANES        = 6;
  localparam int TAPS         = 8;
  localparam int PARTS        = 4;
  localparam int ACC_W        = 16;

  // sample timing
  localparam int EPOCH_SAMPLES = 4092;
  localparam int PART_STAGGER  = 1023;
  localparam int START_SAMPLE  = 64;
  localparam int LOAD_DEADLINE = 5;
  localparam int LOSS_CYCLES   = 40;

  // link widths
  localparam int SEED_W = 64;
  localparam int RES_W  = 48;
  localparam int LD_W   = 48;

  // scan
  localparam int PART_CHAINS = 6;
  localparam int TOP_CHAINS  = PARTS * PART_CHAINS + 1;

endpackage
