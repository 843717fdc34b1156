// The banks hold the seven macros with their address registers, the bank
// arbitration and the two read ports. Every cycle the request at the head of
// each port is arbitrated per macro. A bank write always wins, two reads of one
// macro take turns (port 0 first after reset), and a loser retries in the next
// cycle. Releases and bank-7 errors are reported in the cycle of the grant.
module tsu_banks (
  input  logic           clk,
  input  logic           rst,
  input  logic           quiesce,
  input  logic           scan_en,

  input  logic           rd0_req_valid,
  output logic           rd0_req_ready,
  input  logic [2:0]     rd0_req_bank,
  input  logic [5:0]     rd0_req_entry,
  input  logic           rd0_req_release,
  output logic           rd0_rsp_valid,
  output logic [255:0]   rd0_rsp_data,

  input  logic           rd1_req_valid,
  output logic           rd1_req_ready,
  input  logic [2:0]     rd1_req_bank,
  input  logic [5:0]     rd1_req_entry,
  input  logic           rd1_req_release,
  output logic           rd1_rsp_valid,
  output logic [255:0]   rd1_rsp_data,

  input  logic [1:0]     eye_write,
  input  logic [5:0]     eye_write_entry0,
  input  logic [5:0]     eye_write_entry1,
  input  logic [511:0]   eye_write_data0,
  input  logic [511:0]   eye_write_data1,
  input  logic           shared_write,
  input  logic [5:0]     shared_write_tag,
  input  logic [767:0]   shared_write_data,

  output logic [1:0]     release_valid,
  output logic [2:0]     release_bank0,
  output logic [5:0]     release_index0,
  output logic [2:0]     release_bank1,
  output logic [5:0]     release_index1,
  output logic [1:0]     bank7_error
);

  localparam int BANKS = 7;

  logic [1:0]             head_valid;
  logic [2:0]             head_bank [2];
  logic [5:0]             head_entry [2];
  logic [1:0]             head_release;
  logic [1:0]             grant;
  logic [1:0]             head_bank7;
  logic [BANKS-1:0]       write_request;
  logic [5:0]             write_entry [BANKS];
  logic [BANKS-1:0]       want0;
  logic [BANKS-1:0]       want1;
  logic [BANKS-1:0]       grant0;
  logic [BANKS-1:0]       grant1;
  logic [BANKS-1:0]       access;
  logic [BANKS-1:0]       read_conflict;
  logic                   turn;
  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0]       bank_write;
  logic [5:0]             bank_address [BANKS];
  logic [BANKS-1:0][255:0] bank_data;

  // read ports
  tsu_read_port u_port0 (
    .clk(clk),
    .rst(rst),
    .quiesce(quiesce),
    .scan_en(scan_en),
    .req_valid(rd0_req_valid),
    .req_ready(rd0_req_ready),
    .req_bank(rd0_req_bank),
    .req_entry(rd0_req_entry),
    .req_release(rd0_req_release),
    .head_valid(head_valid[0]),
    .head_bank(head_bank[0]),
    .head_entry(head_entry[0]),
    .head_release(head_release[0]),
    .grant(grant[0]),
    .bank_data(bank_data),
    .rsp_valid(rd0_rsp_valid),
    .rsp_data(rd0_rsp_data)
  );

  tsu_read_port u_port1 (
    .clk(clk),
    .rst(rst),
    .quiesce(quiesce),
    .scan_en(scan_en),
    .req_valid(rd1_req_valid),
    .req_ready(rd1_req_ready),
    .req_bank(rd1_req_bank),
    .req_entry(rd1_req_entry),
    .req_release(rd1_req_release),
    .head_valid(head_valid[1]),
    .head_bank(head_bank[1]),
    .head_entry(head_entry[1]),
    .head_release(head_release[1]),
    .grant(grant[1]),
    .bank_data(bank_data),
    .rsp_valid(rd1_rsp_valid),
    .rsp_data(rd1_rsp_data)
  );

  // write requests, granted in the cycle before the macro write
  assign write_request[2:0] = {3{shared_write}};
  assign write_request[4:3] = {2{eye_write[0]}};
  assign write_request[6:5] = {2{eye_write[1]}};
  assign write_entry[0] = shared_write_tag;
  assign write_entry[1] = shared_write_tag;
  assign write_entry[2] = shared_write_tag;
  assign write_entry[3] = eye_write_entry0;
  assign write_entry[4] = eye_write_entry0;
  assign write_entry[5] = eye_write_entry1;
  assign write_entry[6] = eye_write_entry1;

  // arbitration per macro, port 0 first while turn is low
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    assign want0[bank] = head_valid[0] & (head_bank[0] == bank);
    assign want1[bank] = head_valid[1] & (head_bank[1] == bank);
    assign grant0[bank] = want0[bank] & ~write_request[bank] & ~(want1[bank] & turn);
    assign grant1[bank] = want1[bank] & ~write_request[bank] & ~(want0[bank] & ~turn);
    assign access[bank] = write_request[bank] | grant0[bank] | grant1[bank];
    assign read_conflict[bank] = want0[bank] & want1[bank] & ~write_request[bank];
  end

  // bank 7 has no macro and never waits
  assign head_bank7[0] = head_valid[0] & (head_bank[0] == 3'd7);
  assign head_bank7[1] = head_valid[1] & (head_bank[1] == 3'd7);
  assign grant[0] = |grant0 | head_bank7[0];
  assign grant[1] = |grant1 | head_bank7[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
    end else begin
      turn <= turn ^ (|read_conflict);
    end
  end

  // releases and errors
  assign release_valid[0] = grant[0] & head_release[0] & ~head_bank7[0];
  assign release_valid[1] = grant[1] & head_release[1] & ~head_bank7[1];
  assign release_bank0 = head_bank[0];
  assign release_index0 = head_entry[0];
  assign release_bank1 = head_bank[1];
  assign release_index1 = head_entry[1];
  assign bank7_error = head_bank7;

  // address and enable registers beside each macro
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
    end else begin
      bank_enable <= access;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_address
    logic       address_clk;
    logic       write;
    logic [5:0] address;

    tsu_clock_gate u_address_gate (
      .clk(clk),
      .enable(access[bank]),
      .scan_en(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      write <= write_request[bank];
      if (write_request[bank]) begin
        address <= write_entry[bank];
      end else if (grant0[bank]) begin
        address <= head_entry[0];
      end else begin
        address <= head_entry[1];
      end
    end

    assign bank_write[bank] = write;
    assign bank_address[bank] = address;
  end

  // macros, written straight from the write stage registers
  tsu_sram u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(bank_enable[0]),
    .write_enable(bank_write[0]),
    .address(bank_address[0]),
    .write_data(shared_write_data[255:0]),
    .read_data(bank_data[0])
  );

  tsu_sram u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(bank_enable[1]),
    .write_enable(bank_write[1]),
    .address(bank_address[1]),
    .write_data(shared_write_data[511:256]),
    .read_data(bank_data[1])
  );

  tsu_sram u_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(bank_enable[2]),
    .write_enable(bank_write[2]),
    .address(bank_address[2]),
    .write_data(shared_write_data[767:512]),
    .read_data(bank_data[2])
  );

  tsu_sram u_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(bank_enable[3]),
    .write_enable(bank_write[3]),
    .address(bank_address[3]),
    .write_data(eye_write_data0[255:0]),
    .read_data(bank_data[3])
  );

  tsu_sram u_bank4 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(bank_enable[4]),
    .write_enable(bank_write[4]),
    .address(bank_address[4]),
    .write_data(eye_write_data0[511:256]),
    .read_data(bank_data[4])
  );

  tsu_sram u_bank5 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(bank_enable[5]),
    .write_enable(bank_write[5]),
    .address(bank_address[5]),
    .write_data(eye_write_data1[255:0]),
    .read_data(bank_data[5])
  );

  tsu_sram u_bank6 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(bank_enable[6]),
    .write_enable(bank_write[6]),
    .address(bank_address[6]),
    .write_data(eye_write_data1[511:256]),
    .read_data(bank_data[6])
  );

endmodule
