// The banks with the allocator that takes their releases, as in the top level
module banks_release (
  input  logic           clk,
  input  logic           rst,
  input  logic           allocator_rst,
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

  input  logic           reserve,
  input  logic [5:0]     reserve_tag,
  input  logic [5:0]     reserve_count,
  input  logic [3:0]     reserve_entries0,
  input  logic [3:0]     reserve_entries1,
  output logic [5:0]     tag_next,
  output logic           tag_available,
  output logic [6:0]     entries_free0,
  output logic [6:0]     entries_free1,
  input  logic [1:0]     entry_take,
  output logic [5:0]     entry_next0,
  output logic [5:0]     entry_next1,

  output logic [1:0]     release_error,
  output logic [1:0]     bank7_error
);

  logic [1:0] release_valid;
  logic [2:0] release_bank0;
  logic [5:0] release_index0;
  logic [2:0] release_bank1;
  logic [5:0] release_index1;

  tsu_banks u_banks (
    .clk(clk),
    .rst(rst),
    .quiesce(quiesce),
    .scan_en(scan_en),
    .rd0_req_valid(rd0_req_valid),
    .rd0_req_ready(rd0_req_ready),
    .rd0_req_bank(rd0_req_bank),
    .rd0_req_entry(rd0_req_entry),
    .rd0_req_release(rd0_req_release),
    .rd0_rsp_valid(rd0_rsp_valid),
    .rd0_rsp_data(rd0_rsp_data),
    .rd1_req_valid(rd1_req_valid),
    .rd1_req_ready(rd1_req_ready),
    .rd1_req_bank(rd1_req_bank),
    .rd1_req_entry(rd1_req_entry),
    .rd1_req_release(rd1_req_release),
    .rd1_rsp_valid(rd1_rsp_valid),
    .rd1_rsp_data(rd1_rsp_data),
    .eye_write(eye_write),
    .eye_write_entry0(eye_write_entry0),
    .eye_write_entry1(eye_write_entry1),
    .eye_write_data0(eye_write_data0),
    .eye_write_data1(eye_write_data1),
    .shared_write(shared_write),
    .shared_write_tag(shared_write_tag),
    .shared_write_data(shared_write_data),
    .release_valid(release_valid),
    .release_bank0(release_bank0),
    .release_index0(release_index0),
    .release_bank1(release_bank1),
    .release_index1(release_index1),
    .bank7_error(bank7_error)
  );

  // The top level resets the allocator with the pipeline, so its reset is an input of its own here
  tsu_allocator u_allocator (
    .clk(clk),
    .rst(allocator_rst),
    .scan_en(scan_en),
    .reserve(reserve),
    .reserve_tag(reserve_tag),
    .reserve_count(reserve_count),
    .reserve_entries0(reserve_entries0),
    .reserve_entries1(reserve_entries1),
    .tag_next(tag_next),
    .tag_available(tag_available),
    .entries_free0(entries_free0),
    .entries_free1(entries_free1),
    .entry_take(entry_take),
    .entry_next0(entry_next0),
    .entry_next1(entry_next1),
    .release_valid(release_valid),
    .release_bank0(release_bank0),
    .release_index0(release_index0),
    .release_bank1(release_bank1),
    .release_index1(release_index1),
    .release_error(release_error)
  );

endmodule
