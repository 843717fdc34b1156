// Behavioural model of the fakeram7_64x256 macro for simulation

// Access trace that a testbench can switch on to see every enabled cycle of every macro
package fakeram_trace;

  typedef struct {
    int           macro;
    logic         enable;
    logic         write;
    logic [5:0]   address;
    logic [255:0] data;
  } access_t;

  bit enabled = 1'b0;
  access_t accesses[$];
  string instances[$];

  // The macro number is the digit after the last "bank" in the instance path (u_bank3 in the
  // RTL, and in a netlist that keeps the instance names). Anything else gives -1.
  function automatic int macro_number(string path);
    for (int i = path.len() - 5; i >= 0; i--)
      if (path.substr(i, i + 3) == "bank" && path[i + 4] >= "0" && path[i + 4] <= "9")
        return int'(path[i + 4]) - int'("0");
    return -1;
  endfunction

endpackage

module fakeram7_64x256 (
   output reg [255:0] rd_out,
   input [5:0] addr_in,
   input we_in,
   input [255:0] wd_in,
   input clk,
   input ce_in
);

  reg [255:0] memory [0:63];

  // one access per rising edge, whole words only; rd_out holds between reads
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // trace
  string path;
  int macro;

  initial begin
    path = $sformatf("%m");
    macro = fakeram_trace::macro_number(path);
    fakeram_trace::instances.push_back(path);
  end

  // an unknown enable is traced too, so that the testbench sees it
  always @(posedge clk) begin
    if (fakeram_trace::enabled && ce_in !== 1'b0)
      fakeram_trace::accesses.push_back('{macro, ce_in, we_in, addr_in, wd_in});
  end

endmodule
