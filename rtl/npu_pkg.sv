package npu_pkg;

  // lanes per convolution; a slot is 2304 / MAC_LANES cycles
  localparam int MAC_LANES = 8;
  localparam int SLOT_CYCLES = 2304 / MAC_LANES;

  // conv2 accumulator close to output register, in cycles
  localparam int SKIP_LATENCY = 6;

  localparam int TILE_SCAN_CHAINS = 8;
  localparam int TRUNK_SCAN_CHAINS = 16;

endpackage
