// On a core reset request we raise quiesce at once, which drops every ready,
// let the read pipeline drain for DRAIN_CYCLES cycles, and then hold rst for at
// least two cycles and until the request has gone. The all-zero state is the
// start of a drain, so a power-up without a request still clears the core once.
module tsu_core_reset (
  input  logic clk,
  input  logic reset_request,
  output logic quiesce,
  output logic rst
);

  localparam int DRAIN_CYCLES = 20;

  logic       running;
  logic       clearing;
  logic [4:0] count;
  logic       draining;
  logic       drain_done;
  logic       clear_done;

  assign draining = ~running & ~clearing;
  assign drain_done = count == 5'(DRAIN_CYCLES - 1);
  assign clear_done = count == 5'd1;

  always_ff @(posedge clk) begin
    if (clearing) begin
      running <= clear_done & ~reset_request;
      clearing <= ~clear_done | reset_request;
      count <= 5'd1;
    end else if (draining) begin
      running <= 1'b0;
      clearing <= drain_done;
      count <= drain_done ? 5'd0 : count + 5'd1;
    end else begin
      running <= ~reset_request;
      clearing <= 1'b0;
      count <= 5'd0;
    end
  end

  assign rst = clearing;
  assign quiesce = reset_request | ~running;

endmodule
