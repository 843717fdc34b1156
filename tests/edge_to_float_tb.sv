// Every 12.4 value through tsu_edge_to_float against the simulator's own FP32 of value / 16
module edge_to_float_tb;

  logic signed [16:0] value;
  logic [31:0]        result;
  logic [31:0]        expected;
  int                 passed;
  int                 failed;

  tsu_edge_to_float dut (.value(value), .result(result));

  // Every value / 16 has at most 17 significant bits, so each conversion below is exact.
  initial begin
    passed = 0;
    failed = 0;
    for (int number = -(1 << 16); number < 1 << 16; number++) begin
      value = 17'(number);
      #1;
      expected = $shortrealtobits(shortreal'(real'(number) / 16.0));
      if (result === expected && real'($bitstoshortreal(result)) * 16.0 == real'(number)) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("value %0d: result %h, expected %h", number, result, expected);
        end
      end
    end

    if (failed != 0 || passed != 1 << 17) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
