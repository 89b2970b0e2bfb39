// Sizes shared by the top level and the slice.
package tse_pkg;

  localparam int NUM_TERMS = 10;                    // 6 to 10
  localparam int TABLE_SIZE = 1 << NUM_TERMS;
  localparam int TABLE_WORDS = TABLE_SIZE / 32;

  // SCAN CHAINS
  localparam int SLICE_CHAINS = 8;
  localparam int CORE_CHAINS = 12;                  // top's own clk_core flops
  localparam int APB_CHAINS = 6;                    // top's own pclk flops
  localparam int TOP_CHAINS = CORE_CHAINS + APB_CHAINS;
  localparam int SCAN_CHAINS = TOP_CHAINS + 4 * SLICE_CHAINS;

endpackage
