// A read port of the banks holds the port register with its skid register, the
// bank select pipeline and the crossbar and output registers. A request waits
// in the port register until it is granted, and a second one can wait behind
// it in the skid register, so the ready can be a register. Once granted, the
// word comes back exactly four cycles later, so responses keep request order.
module tsu_read_port (
  input  logic             clk,
  input  logic             rst,
  input  logic             quiesce,
  input  logic             scan_en,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [2:0]       req_bank,
  input  logic [5:0]       req_entry,
  input  logic             req_release,

  output logic             head_valid,
  output logic [2:0]       head_bank,
  output logic [5:0]       head_entry,
  output logic             head_release,
  input  logic             grant,

  input  logic [6:0][255:0] bank_data,

  output logic             rsp_valid,
  output logic [255:0]     rsp_data
);

  logic         accept;
  logic         head_free;
  logic         head_load;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         skid_load;
  logic [2:0]   skid_bank;
  logic [5:0]   skid_entry;
  logic         skid_release;
  logic [6:0]   grant_select;
  logic         access_valid;
  logic [6:0]   access_select;
  logic         mux_valid;
  logic [6:0]   mux_select;
  logic [255:0] mux_data;
  logic         crossbar_valid;
  logic         crossbar_clk;
  logic [255:0] crossbar_data;

  // port register and skid
  assign accept = req_valid & req_ready;
  assign head_free = ~head_valid | grant;
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = accept & ~head_free;
  assign skid_valid_next = ~head_free & (skid_valid | accept);

  // The port and skid registers sit at the pins on the ungated clock, so they
  // hold by a recirculating mux. A waiting request must not follow the pins.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_bank <= skid_valid ? skid_bank : req_bank;
      head_entry <= skid_valid ? skid_entry : req_entry;
      head_release <= skid_valid ? skid_release : req_release;
    end
    if (skid_load) begin
      skid_bank <= req_bank;
      skid_entry <= req_entry;
      skid_release <= req_release;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      head_valid <= ~head_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
      req_ready <= ~quiesce & ~skid_valid_next;
    end
  end

  // one-hot macro select, registered ahead of the crossbar
  always_comb begin
    grant_select = '0;
    if (grant && head_bank != 3'd7) begin
      grant_select[head_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    access_select <= grant_select;
    mux_select <= access_select;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      mux_valid <= 1'b0;
      crossbar_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      access_valid <= grant;
      mux_valid <= access_valid;
      crossbar_valid <= mux_valid;
      rsp_valid <= crossbar_valid;
    end
  end

  // crossbar mux
  always_comb begin
    mux_data = '0;
    for (int bank = 0; bank < 7; bank++) begin
      mux_data = mux_data | (bank_data[bank] & {256{mux_select[bank]}});
    end
  end

  // crossbar and output registers
  tsu_clock_gate u_crossbar_gate (
    .clk(clk),
    .enable(mux_valid),
    .scan_en(scan_en),
    .gated_clk(crossbar_clk)
  );

  always_ff @(posedge crossbar_clk) begin
    crossbar_data <= mux_data;
  end

  // The output register loads every cycle without a mux. The crossbar register
  // changes only with a new word, so rsp_data still holds the last word between
  // responses and its flops toggle only when a word arrives.
  always_ff @(posedge clk) begin
    rsp_data <= crossbar_data;
  end

endmodule
