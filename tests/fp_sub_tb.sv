// Pipelined check of tsu_fp_sub against the model's vectors
`timescale 1ns / 1ps
module fp_sub_tb;

  localparam int DEPTH = 8192;
  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] result;
  logic        load_operands = 1'b1;
  logic        load_sum = 1'b1;

  logic [95:0] vectors [DEPTH];
  int          count;
  int          issued;
  int          passed;
  int          failed;

  tsu_fp_sub dut (
    .clk(clk),
    .scan_en(1'b0),
    .load_operands(load_operands),
    .load_sum(load_sum),
    .a(a),
    .b(b),
    .result(result)
  );

  // The clock stops after the last check, which ends the run without a $finish note.
  logic done = 1'b0;
  logic vectors_done = 1'b0;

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
    $readmemh("tests/cases/fp/sub.hex", vectors);
    count = 0;
    while (count < DEPTH && vectors[count] != '1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors read from tests/cases/fp/sub.hex");
    end
  end

  // One vector a cycle from the rising edge, as the operand registers give them.
  initial begin
    a = 32'd0;
    b = 32'd0;
    issued = 0;
    passed = 0;
    failed = 0;
  end

  always @(posedge clk) begin
    if (vectors_done) begin
      // the hold check drives the operands
    end else if (issued < count) begin
      a <= vectors[issued][95:64];
      b <= vectors[issued][63:32];
    end else begin
      a <= 32'd0;
      b <= 32'd0;
    end
    issued <= issued + 1;
  end

  // After the edge that issued vector i, the output shows vector i - LATENCY.
  always @(negedge clk) begin
    int index;
    index = issued - 1 - LATENCY;
    if (count > 0 && index >= 0 && index < count && !vectors_done) begin
      if (result === vectors[index][31:0]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("mismatch %0d: %h %h gave %h, expected %h", index, vectors[index][95:64], vectors[index][63:32], result, vectors[index][31:0]);
        end
      end
    end
    if (count > 0 && index == count - 1) begin
      if (failed != 0) begin
        $fatal(1, "%0d passed, %0d failed", passed, failed);
      end
      vectors_done = 1'b1;
    end
  end

  // Hold check: with its load low each stage keeps its value while the
  // operands change, and the held stage 1 reaches the result when stage 2
  // loads. Loads and operands change at the falling edge, clear of the
  // gated clocks.
  task automatic expect_result(input logic [31:0] expected, input string step);
    @(negedge clk);
    if (result === expected) begin
      passed++;
    end else begin
      failed++;
      $display("hold check, %s: gave %h, expected %h", step, result, expected);
    end
  endtask

  initial begin
    logic [31:0] last;
    wait (vectors_done);
    last = vectors[count - 1][31:0];
    load_operands = 1'b0;
    load_sum = 1'b0;
    a = vectors[0][95:64];
    b = vectors[0][63:32];
    for (int i = 0; i < 4; i++) begin
      expect_result(last, "both stages held");
    end

    load_operands = 1'b1;
    expect_result(last, "stage 1 loads, stage 2 held");

    load_operands = 1'b0;
    a = vectors[1][95:64];
    b = vectors[1][63:32];
    expect_result(last, "both stages held, new operands");

    load_sum = 1'b1;
    expect_result(vectors[0][31:0], "stage 2 takes the held stage 1");

    load_sum = 1'b0;
    for (int i = 0; i < 3; i++) begin
      expect_result(vectors[0][31:0], "both stages held again");
    end

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    done = 1'b1;
  end

  // watchdog
  initial begin
    repeat (20000) @(posedge clk);
    $fatal(1, "watchdog expired, %0d passed, %0d failed", passed, failed);
  end

endmodule
