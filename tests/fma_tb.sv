// Pipelined check of tsu_fma against the model's vectors
`timescale 1ns / 1ps
module fma_tb;

  localparam int DEPTH = 16384;
  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] result_next;

  logic [127:0] vectors [DEPTH];
  int           count;
  int           issued;
  int           passed;
  int           failed;

  tsu_fma dut (
    .clk(clk),
    .a(a),
    .b(b),
    .c(c),
    .result_next(result_next)
  );

  // The clock stops after the last check, which ends the run without a $finish note.
  logic done = 1'b0;

  initial begin
    while (!done) begin
      #0.4715 clk = ~clk;
    end
  end

  // An all-ones word never occurs as a vector, so it marks the end of the file.
  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      vectors[i] = '1;
    end
    $readmemh("tests/cases/fp/fma.hex", vectors);
    count = 0;
    while (count < DEPTH && vectors[count] != '1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors read from tests/cases/fp/fma.hex");
    end
  end

  // One vector a cycle from the rising edge, as the operand registers give them.
  initial begin
    a = 32'd0;
    b = 32'd0;
    c = 32'd0;
    issued = 0;
    passed = 0;
    failed = 0;
  end

  always @(posedge clk) begin
    if (issued < count) begin
      a <= vectors[issued][127:96];
      b <= vectors[issued][95:64];
      c <= vectors[issued][63:32];
    end else begin
      a <= 32'd0;
      b <= 32'd0;
      c <= 32'd0;
    end
    issued <= issued + 1;
  end

  // After the edge that issued vector i, the output shows vector i - LATENCY.
  always @(negedge clk) begin
    int index;
    index = issued - 1 - LATENCY;
    if (count > 0 && index >= 0 && index < count) begin
      if (result_next === vectors[index][31:0]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("mismatch %0d: %h %h %h gave %h, expected %h", index, vectors[index][127:96], vectors[index][95:64], vectors[index][63:32], result_next, vectors[index][31:0]);
        end
      end
    end
    if (count > 0 && index == count - 1) begin
      if (failed != 0) begin
        $fatal(1, "%0d passed, %0d failed", passed, failed);
      end
      $display("%0d passed, %0d failed", passed, failed);
      done = 1'b1;
    end
  end

  // watchdog
  initial begin
    repeat (20000) @(posedge clk);
    $fatal(1, "watchdog expired, %0d passed, %0d failed", passed, failed);
  end

endmodule
