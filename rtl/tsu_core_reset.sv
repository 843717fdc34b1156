// Core reset sequence: quiesce at once, let accepted reads drain for 20 cycles,
// then hold rst for at least two cycles and until the request has gone.
//
// The state is a plain history of the synchronized request, with no reset of
// its own, so a request held for HISTORY cycles brings every flop to a known
// value from any power-up state. A rise of the request seen within the last
// DRAIN_CYCLES + 1 cycles keeps the core quiet, which covers short pulses.
module tsu_core_reset (
  input  logic clk,
  input  logic reset_request,
  output logic quiesce,
  output logic rst
);

  localparam int DRAIN_CYCLES = 20;
  localparam int HISTORY = DRAIN_CYCLES + 2;

  logic [HISTORY-1:0] request_history;
  logic [HISTORY-2:0] rise_seen;
  logic               recent_rise;
  logic               held_through_drain;
  logic               drain_end;

  always_ff @(posedge clk) begin
    request_history <= {request_history[HISTORY-2:0], reset_request};
  end

  // rise k cycles ago
  for (genvar k = 0; k < HISTORY - 1; k++) begin : g_rise
    assign rise_seen[k] = request_history[k] & ~request_history[k+1];
  end

  assign recent_rise = |rise_seen;

  // clear while a request that has lasted through the whole drain is still present
  assign held_through_drain = (&request_history[DRAIN_CYCLES-1:0]) & reset_request;

  // two clear cycles after the drain of every request
  assign drain_end = rise_seen[DRAIN_CYCLES-1] | rise_seen[DRAIN_CYCLES];

  assign rst = held_through_drain | drain_end;
  assign quiesce = reset_request | recent_rise | rst;

endmodule
