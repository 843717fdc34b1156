// Scan shift of the tsu netlist: each chain must return its pattern after exactly its length
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_CLOCK, written from the chain file
  `include "scan_chains.svh"

  localparam int SHIFT_HALF_PERIOD = 5;

  function automatic int longest_chain();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    end
    return length;
  endfunction

  // Three phases per chain (walking one, walking zero, PRBS31), each longer than any chain
  localparam int PHASE = longest_chain() + 32;
  localparam int STREAM = 3 * 2 * PHASE;
  localparam int CYCLES = STREAM + PHASE;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_HALF_PERIOD) clk = ~clk;
  always #(SHIFT_HALF_PERIOD) pclk = ~pclk;

  tsu dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pclk            (pclk),
    .presetn         (1'b1),
    .in_valid        (1'b0),
    .in_ready        (),
    .in_first        (1'b0),
    .in_frame        (1'b0),
    .in_data         ('0),
    .desc_valid      (),
    .desc_data       (),
    .rd0_req_valid   (1'b0),
    .rd0_req_ready   (),
    .rd0_req_bank    ('0),
    .rd0_req_entry   ('0),
    .rd0_req_release (1'b0),
    .rd0_rsp_valid   (),
    .rd0_rsp_data    (),
    .rd1_req_valid   (1'b0),
    .rd1_req_ready   (),
    .rd1_req_bank    ('0),
    .rd1_req_entry   ('0),
    .rd1_req_release (1'b0),
    .rd1_rsp_valid   (),
    .rd1_rsp_data    (),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       ('0),
    .apb_pwdata      ('0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  bit stream   [CHAINS][STREAM];
  bit observed [CHAINS][CYCLES];

  // Each chain gets its own marker position and PRBS seed, so two chains that are
  // crossed over between scan_in and scan_out do not pass for one another.
  function automatic int marker_position(int chain);
    return PHASE + 4 * chain;
  endfunction

  task automatic build_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] lfsr = 31'h2545_f491 ^ 31'(chain * 32'h0101_0101 + 1);
      for (int bit_index = 0; bit_index < 2 * PHASE; bit_index++) begin
        stream[chain][bit_index] = (bit_index == marker_position(chain));
        stream[chain][2 * PHASE + bit_index] = (bit_index != marker_position(chain));
      end
      for (int bit_index = 4 * PHASE; bit_index < STREAM; bit_index++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        stream[chain][bit_index] = lfsr[0];
      end
    end
  endtask

  // Shift
  // scan_out is sampled and scan_in driven at the falling edge, so bit c of the stream
  // is taken at the next rising edge and seen at the output LENGTH samples later.
  initial begin
    build_streams();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < STREAM ? stream[chain][cycle] : 1'b0;
      end
    end
    check_chains();
  end

  // Compare
  task automatic check_chains();
    int passed = 0;
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN_LENGTH[chain];
      bit inverting = length[0];
      bit idle = observed[chain][PHASE];
      int measured = -1;
      int mismatches = 0;
      int first_mismatch = -1;
      string verdict;
      string expected_sense;
      string measured_sense;
      string measured_text;

      // The chain holds zeros from the walking-one phase by sample PHASE, so the first
      // change after it is the marker.
      for (int cycle = PHASE + 1; cycle < 3 * PHASE; cycle++) begin
        if (observed[chain][cycle] != idle) begin
          measured = cycle - marker_position(chain);
          break;
        end
      end

      for (int cycle = length; cycle < STREAM + length; cycle++) begin
        if (observed[chain][cycle] != (stream[chain][cycle - length] ^ inverting)) begin
          if (first_mismatch < 0) first_mismatch = cycle - length;
          mismatches++;
        end
      end

      if (measured == length && idle == inverting && mismatches == 0) begin
        passed++;
        verdict = "pass";
      end else begin
        failed++;
        verdict = "FAIL";
      end
      expected_sense = inverting ? "inverting" : "non-inverting";
      measured_sense = idle ? "inverting" : "non-inverting";
      measured_text = measured < 0 ? "no marker" : $sformatf("%0d flops %s", measured, measured_sense);
      $display("chain %0d %s expected %0d flops %s, measured %s, mismatches %0d%s: %s",
               chain, CHAIN_CLOCK[chain], length, expected_sense, measured_text, mismatches,
               first_mismatch < 0 ? "" : $sformatf(" from bit %0d", first_mismatch), verdict);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scan shift: %0d broken chains", failed);
    $finish;
  endtask

endmodule
