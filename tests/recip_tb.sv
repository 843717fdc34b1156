// Reciprocal unit testbench: every vector once in back-to-back cycles, then again with gaps
module recip_tb;

  localparam int LATENCY = tsu_pkg::RECIP_LATENCY;
  localparam int MAX_VECTORS = 8192;
  localparam logic [66:0] UNUSED = '1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic det_load = 1'b0;
  logic det_valid = 1'b0;
  logic [34:0] det = '0;
  logic [31:0] rdet;
  logic result_valid;
  logic [66:0] vectors [MAX_VECTORS];
  logic [31:0] last_valid;
  bit have_result = 1'b0;
  int count;
  int passed;
  int failed;

  tsu_recip dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .det_load(det_load),
    .det_valid(det_valid),
    .det(det),
    .rdet(rdet),
    .result_valid(result_valid)
  );

  always #5 clk = ~clk;

  initial begin
    #10_000_000;
    $fatal(1, "watchdog expired");
  end

  // An all-ones word marks the end of the file, because det = -1 never gives rdet = ffffffff.
  initial begin
    foreach (vectors[index]) begin
      vectors[index] = UNUSED;
    end
    $readmemh("tests/cases/recip/vectors.hex", vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count] != UNUSED) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors read");
    end

    passed = 0;
    failed = 0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    quiet_after_reset();
    run(0);
    run(1);

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Without a valid determinant no result may come out, whatever stage 1
  // loads, from the first cycle after reset on.
  task automatic quiet_after_reset();
    for (int cycle = 0; cycle < LATENCY + 4; cycle++) begin
      det_load = 1'($urandom);
      det_valid = 1'b0;
      det = 35'($urandom) ^ (35'($urandom) << 32);
      @(negedge clk);
      if (result_valid === 1'b0) begin
        passed++;
      end else begin
        failed++;
        $display("cycle %0d after reset: result_valid %b without a valid determinant", cycle, result_valid);
      end
    end
    det_load = 1'b0;
  endtask

  // Drive on the falling edge and follow each det through a queue of LATENCY
  // entries. With gaps, a cycle without a vector drives a random det, with the
  // stage 1 load at random, and the output must hold the last valid result.
  task automatic run(input bit gaps);
    int issued = 0;
    int expected [$];
    bit [LATENCY-1:0] in_flight = '0;
    int index;

    for (int cycle = 0; issued < count || in_flight != '0; cycle++) begin
      @(negedge clk);
      if (in_flight[LATENCY-1]) begin
        index = expected.pop_front();
        check(index, 1'b1);
        last_valid = rdet;
        have_result = 1'b1;
      end else if (have_result) begin
        if (result_valid !== 1'b0 || rdet !== last_valid) begin
          failed++;
          $display("gap after vector %0d: rdet %h, valid %b, held %h", issued, rdet, result_valid, last_valid);
        end
      end
      det_valid = issued < count && (!gaps || $urandom_range(2) == 0);
      if (det_valid) begin
        det = vectors[issued][66:32];
        det_load = 1'b1;
        expected.push_back(issued);
        issued++;
      end else begin
        det = {$urandom, $urandom};
        det_load = gaps ? 1'($urandom) : 1'b0;
      end
      in_flight = {in_flight[LATENCY-2:0], det_valid};
    end
  endtask

  task automatic check(input int index, input bit valid);
    if (rdet === vectors[index][31:0] && result_valid === valid) begin
      passed++;
    end else begin
      failed++;
      $display("vector %0d: det %h gave rdet %h (valid %b), expected %h", index, vectors[index][66:32], rdet,
               result_valid, vectors[index][31:0]);
    end
  endtask

endmodule
