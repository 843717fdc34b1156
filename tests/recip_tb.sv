// Reciprocal unit testbench: one det a cycle, each result checked against the vector file
module recip_tb;

  localparam int LATENCY = tsu_pkg::RECIP_LATENCY;
  localparam int MAX_VECTORS = 8192;
  localparam logic [66:0] UNUSED = '1;

  logic clk = 1'b0;
  logic [34:0] det = '0;
  logic [31:0] rdet;
  logic [66:0] vectors [MAX_VECTORS];
  int count;
  int passed;
  int failed;

  tsu_recip dut (
    .clk(clk),
    .det(det),
    .rdet(rdet)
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

    // drive on the falling edge, check LATENCY rising edges later
    passed = 0;
    failed = 0;
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        check(cycle - LATENCY);
      end
      det = cycle < count ? vectors[cycle][66:32] : '0;
    end

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  task automatic check(input int index);
    if (rdet === vectors[index][31:0]) begin
      passed++;
    end else begin
      failed++;
      $display("vector %0d: det %h gave rdet %h, expected %h", index, vectors[index][66:32], rdet, vectors[index][31:0]);
    end
  endtask

endmodule
