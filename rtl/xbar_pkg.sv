// Sizes of the net-exchange crossbar
package xbar_pkg;

  // sizing parameter
  localparam int BCAST_WIDTH = 64;
  localparam int UP_WIDTH = BCAST_WIDTH / 2;

  // clusters and tile network
  localparam int CLUSTER_BITS = 8;
  localparam int QUADRANT_CLUSTERS = 8;
  localparam int QUADRANTS = 4;
  localparam int CLUSTERS = QUADRANTS * QUADRANT_CLUSTERS;
  localparam int LOCAL_WIDTH = QUADRANT_CLUSTERS * CLUSTER_BITS;
  localparam int TILE_WIDTH = 32;
  localparam int TRACE_WIDTH = CLUSTERS * CLUSTER_BITS;

  // schedule
  localparam int STEPS = 256;
  localparam int STEP_BITS = 8;
  localparam int WORD_BITS = 128;
  localparam int DESTS_PER_MACRO = 16;
  localparam int SELECT_BITS = WORD_BITS / DESTS_PER_MACRO;

  // partition sources and destinations
  localparam int QUADRANT_SOURCES = LOCAL_WIDTH + BCAST_WIDTH;
  localparam int QUADRANT_DESTS = LOCAL_WIDTH + UP_WIDTH;
  localparam int GLOBAL_SOURCES = QUADRANTS * UP_WIDTH + TILE_WIDTH;
  localparam int GLOBAL_DESTS = BCAST_WIDTH + TILE_WIDTH;
  localparam int QUADRANT_MACROS = (QUADRANT_DESTS + DESTS_PER_MACRO - 1) / DESTS_PER_MACRO;
  localparam int GLOBAL_MACROS = (GLOBAL_DESTS + DESTS_PER_MACRO - 1) / DESTS_PER_MACRO;

  // trees per copy of the input registers
  localparam int GROUP_DESTS = LOCAL_WIDTH / 2;
  localparam int QUADRANT_GROUPS = (QUADRANT_DESTS + GROUP_DESTS - 1) / GROUP_DESTS;
  localparam int GLOBAL_GROUPS = (GLOBAL_DESTS + GROUP_DESTS - 1) / GROUP_DESTS;

  // load bus
  localparam int LOAD_TARGETS = 5;
  localparam int LOAD_BITS = 32;
  localparam int LOAD_BEATS = WORD_BITS / LOAD_BITS;
  localparam int LOAD_BEAT_BITS = 2;
  localparam int LOAD_MACRO_BITS = 3;

  // scan chains
  localparam int PARTITION_CHAINS = 10;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = QUADRANTS * PARTITION_CHAINS + PARTITION_CHAINS + TOP_CHAINS;

endpackage
