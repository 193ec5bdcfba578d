package dfe_pkg;

  localparam int SAMPLES = 50;
  localparam int SAMPLE_BITS = 8;
  localparam int LEVELS = 4;
  localparam int ENTRIES = 16;
  localparam int SCAN_CHAINS = 16;

  // error-sliced symbols per block, set from the first placed tile
  localparam int ERR_SLICERS = 22;
  localparam int ERR_FIRST = (SAMPLES - ERR_SLICERS) / 2;

endpackage
