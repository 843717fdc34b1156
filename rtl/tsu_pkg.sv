// Fibrolite-TSU shared parameters and field layouts

// FMA lanes of the plane path, 2 unless a build sets TSU_LANES (3 is the other schedule)
`ifndef TSU_LANES
`define TSU_LANES 2
`endif

package tsu_pkg;

  // sizes
  localparam int LANES = `TSU_LANES;
  localparam int ENTRIES = 64;
  localparam int TAGS = 64;
  localparam int REGIONS = 9;
  localparam int SCAN_CHAINS = 8;

  // plane path timing, in core clock cycles
  localparam int FMA_LATENCY = 4;
  localparam int RECIP_LATENCY = 13;
  localparam int SUB_LATENCY = 2;
  // A LANES value without a schedule gets zeros here and stops elaboration in tsu_sequencer.
  localparam int JOB_INTERVAL = LANES == 2 ? 9 : LANES == 3 ? 6 : 0;
  localparam int PLANE_LATENCY = LANES == 2 ? 39 : LANES == 3 ? 36 : 0;
  localparam int READ_LATENCY = 5;

  // FP32 constants
  localparam logic [31:0] FP_ONE = 32'h3f80_0000;
  localparam logic [31:0] FP_MINUS_ONE = 32'hbf80_0000;
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_QNAN = 32'h7fc0_0000;

endpackage
