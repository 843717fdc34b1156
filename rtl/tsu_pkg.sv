// Fibrolite-TSU shared parameters and field layouts
package tsu_pkg;

  // sizes
  localparam int LANES = 3;
  localparam int ENTRIES = 64;
  localparam int TAGS = 64;
  localparam int REGIONS = 9;
  localparam int SCAN_CHAINS = 8;

  // plane path timing, in core clock cycles
  localparam int FMA_LATENCY = 4;
  localparam int RECIP_LATENCY = 12;
  localparam int SUB_LATENCY = 3;
  localparam int JOB_INTERVAL = 6;
  localparam int PLANE_LATENCY = 37;
  localparam int READ_LATENCY = 5;

  // FP32 constants
  localparam logic [31:0] FP_ONE = 32'h3f80_0000;
  localparam logic [31:0] FP_MINUS_ONE = 32'hbf80_0000;
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_QNAN = 32'h7fc0_0000;

endpackage
