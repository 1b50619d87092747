// Shared sizes of the load-store unit

package vlsu_pkg;

  // Array sizes
  localparam int LANES = 8;
  localparam int STREAMS = 4;
  localparam int LOAD_SLOTS = 64;
  localparam int STORE_SLOTS = 16;
  localparam int LINE_BYTES = 64;

  // Lane timing seen from the top
  localparam int DRAIN_LATENCY = 4;
  localparam int RELEASE_WINDOW = 8;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 6;
  localparam int TOP_CORE_SCAN_CHAINS = 20;
  localparam int TOP_AHB_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_AHB_SCAN_CHAINS;

  // Width codes
  localparam logic [1:0] WIDTH_8 = 2'd0;
  localparam logic [1:0] WIDTH_16 = 2'd1;
  localparam logic [1:0] WIDTH_32 = 2'd2;
  localparam logic [1:0] WIDTH_64 = 2'd3;

endpackage
