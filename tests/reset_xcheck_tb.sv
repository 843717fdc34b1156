// Four-state reset check of the tsu RTL: control outputs must be known after reset
`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam int CLK_PERIOD = 943;
  localparam int PCLK_PERIOD = 5000;
  localparam int RESET_CLK_CYCLES = 4;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int POWER_UP_CLK_CYCLES = 26;

  // The core reset drains for 20 cycles and clears for 2 after the synchronizer, so
  // 64 cycles after release the core has left reset whatever the pulse length.
  localparam int SETTLE_CLK_CYCLES = 64;
  localparam int SETTLE_PCLK_CYCLES = 8;
  localparam int CHECK_CLK_CYCLES = 512;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // pclk starts off clk's grid, as the two clocks are asynchronous
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #1217;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  logic         in_ready;
  logic         desc_valid;
  logic [255:0] desc_data;
  logic         rd0_req_ready;
  logic         rd0_rsp_valid;
  logic [255:0] rd0_rsp_data;
  logic         rd1_req_ready;
  logic         rd1_rsp_valid;
  logic [255:0] rd1_rsp_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  tsu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .in_valid        (1'b0),
    .in_ready        (in_ready),
    .in_first        (1'b0),
    .in_frame        (1'b0),
    .in_data         ('0),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .rd0_req_valid   (1'b0),
    .rd0_req_ready   (rd0_req_ready),
    .rd0_req_bank    ('0),
    .rd0_req_entry   ('0),
    .rd0_req_release (1'b0),
    .rd0_rsp_valid   (rd0_rsp_valid),
    .rd0_rsp_data    (rd0_rsp_data),
    .rd1_req_valid   (1'b0),
    .rd1_req_ready   (rd1_req_ready),
    .rd1_req_bank    ('0),
    .rd1_req_entry   ('0),
    .rd1_req_release (1'b0),
    .rd1_rsp_valid   (rd1_rsp_valid),
    .rd1_rsp_data    (rd1_rsp_data),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       ('0),
    .apb_pwdata      ('0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  localparam int CONTROLS = 8;
  localparam string CONTROL_NAME [CONTROLS] = '{
    "in_ready", "desc_valid", "rd0_req_ready", "rd1_req_ready",
    "rd0_rsp_valid", "rd1_rsp_valid", "apb_pready", "apb_pslverr"
  };
  localparam int DATA = 4;
  localparam string DATA_NAME [DATA] = '{"desc_data", "rd0_rsp_data", "rd1_rsp_data", "apb_prdata"};

  wire [CONTROLS-1:0] controls = {apb_pslverr, apb_pready, rd1_rsp_valid, rd0_rsp_valid,
                                  rd1_req_ready, rd0_req_ready, desc_valid, in_ready};

  int unknown_samples [CONTROLS];
  time first_unknown [CONTROLS];
  int data_unknown [DATA];
  int reset_clk_cycles = RESET_CLK_CYCLES;
  int reset_pclk_cycles = RESET_PCLK_CYCLES;
  bit core_released;
  bit apb_released;

  // Reset pulses
  // Both resets are asserted from time zero with the clocks running and released on
  // their own clock, each after its own count of cycles (+reset_cycles=N stretches both).
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_clk_cycles));
    reset_pclk_cycles = reset_clk_cycles;
    if (reset_clk_cycles < RESET_CLK_CYCLES) $fatal(1, "reset pulse below the minimum of 4 cycles");
    fork
      begin
        repeat ((reset_clk_cycles > POWER_UP_CLK_CYCLES) ? reset_clk_cycles : POWER_UP_CLK_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        repeat (SETTLE_CLK_CYCLES) @(posedge clk);
        core_released = 1'b1;
      end
      begin
        repeat (reset_pclk_cycles) @(posedge pclk);
        @(negedge pclk) presetn = 1'b1;
        repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
        apb_released = 1'b1;
      end
    join
    $display("rst_n low for %0d clk cycles, presetn low for %0d pclk cycles, checks from %0t ps",
             reset_clk_cycles, reset_pclk_cycles, $time);

    repeat (CHECK_CLK_CYCLES) begin
      @(negedge clk);
      sample();
    end

    // a core reset of the tested length after power-up
    @(negedge clk) rst_n = 1'b0;
    repeat (reset_clk_cycles) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (SETTLE_CLK_CYCLES) @(posedge clk);
    repeat (CHECK_CLK_CYCLES) begin
      @(negedge clk);
      sample();
    end
    report();
  end

  // pclk outputs are also sampled on their own clock
  always @(negedge pclk) begin
    if (core_released && apb_released) sample();
  end

  task automatic sample();
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown_samples[index] == 0) first_unknown[index] = $time;
        unknown_samples[index]++;
      end
    end
    if ($isunknown(desc_data)) data_unknown[0]++;
    if ($isunknown(rd0_rsp_data)) data_unknown[1]++;
    if ($isunknown(rd1_rsp_data)) data_unknown[2]++;
    if ($isunknown(apb_prdata)) data_unknown[3]++;
  endtask

  task automatic report();
    int passed = 0;
    int failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] == 0) begin
        passed++;
        $display("%s known: pass", CONTROL_NAME[index]);
      end else begin
        failed++;
        $display("%s X or Z in %0d samples from %0t ps: FAIL", CONTROL_NAME[index],
                 unknown_samples[index], first_unknown[index]);
      end
    end
    for (int index = 0; index < DATA; index++) begin
      if (data_unknown[index] != 0) begin
        $display("note: %s has unknown bits in %0d samples", DATA_NAME[index], data_unknown[index]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("reset xcheck: %0d control outputs unknown after reset", failed);
    $finish;
  endtask

endmodule
