// Fibrolite-TSU top level
module tsu
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic         in_frame,
  input  logic [255:0] in_data,

  output logic         desc_valid,
  output logic [255:0] desc_data,

  input  logic         rd0_req_valid,
  output logic         rd0_req_ready,
  input  logic [2:0]   rd0_req_bank,
  input  logic [5:0]   rd0_req_entry,
  input  logic         rd0_req_release,
  output logic         rd0_rsp_valid,
  output logic [255:0] rd0_rsp_data,

  input  logic         rd1_req_valid,
  output logic         rd1_req_ready,
  input  logic [2:0]   rd1_req_bank,
  input  logic [5:0]   rd1_req_entry,
  input  logic         rd1_req_release,
  output logic         rd1_rsp_valid,
  output logic [255:0] rd1_rsp_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_reset_request;
  logic rst;
  logic quiesce;
  logic prst;

  tsu_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_pin(rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset_request)
  );

  tsu_core_reset u_core_reset (
    .clk(clk),
    .reset_request(core_reset_request),
    .quiesce(quiesce),
    .rst(rst)
  );

  // The input stage and the plane path stop at once, so that no descriptor of
  // a voided triangle leaves while accepted reads drain; the banks wait for rst.
  logic pipeline_clear;

  assign pipeline_clear = quiesce | rst;

  tsu_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n_pin(presetn),
    .scan_mode(scan_mode),
    .reset(prst)
  );

  // crossings between the APB side and the core
  logic commit_req;
  logic [1023:0] held_set;
  logic commit_ack;
  logic status_req;
  logic status_ack;
  logic [16:0] status_data;

  // register sets
  logic set_valid;
  logic current_set;
  logic commit_pending;
  logic target_free;
  logic [511:0] region_bounds;
  logic [1535:0] region_params;
  logic apply_commit;
  logic open_triangle;
  logic input_close;
  logic input_close_set;
  logic plane_close;
  logic plane_close_set;

  // acceptance
  logic accept;
  logic accepted;
  logic [1:0] tri_kept;
  logic tri_first_eye;
  logic [8:0] tri_mask0;
  logic [8:0] tri_mask1;
  logic [5:0] tri_tag;
  logic tri_set;
  logic [200:0] tri_edges0;
  logic [200:0] tri_edges1;
  logic [1:0] tri_det_negative;
  logic [447:0] tri_const0;
  logic [447:0] tri_const1;
  logic [34:0] det_first;
  logic [34:0] det_second;
  logic accept_slot_next;
  logic [1:0] entry_take;
  logic [5:0] entry_next0;
  logic [5:0] entry_next1;

  // bank writes
  logic [1:0] eye_write;
  logic [5:0] eye_write_entry0;
  logic [5:0] eye_write_entry1;
  logic [511:0] eye_write_data0;
  logic [511:0] eye_write_data1;
  logic shared_write;
  logic [5:0] shared_write_tag;
  logic [767:0] shared_write_data;

  // releases and errors
  logic [1:0] release_valid;
  logic [2:0] release_bank0;
  logic [5:0] release_index0;
  logic [2:0] release_bank1;
  logic [5:0] release_index1;
  logic [1:0] release_error;
  logic [1:0] bank7_error;

  tsu_apb_regs u_apb_regs (
    .pclk(pclk),
    .prst(prst),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .commit_req(commit_req),
    .held_set(held_set),
    .commit_ack(commit_ack),
    .status_req(status_req),
    .status_ack(status_ack),
    .status_data(status_data)
  );

  tsu_region_sets u_region_sets (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .commit_req(commit_req),
    .held_set(held_set),
    .commit_ack(commit_ack),
    .status_req(status_req),
    .status_ack(status_ack),
    .status_data(status_data),
    .apply_commit(apply_commit),
    .open_triangle(open_triangle),
    .input_close(input_close),
    .input_close_set(input_close_set),
    .plane_close(plane_close),
    .plane_close_set(plane_close_set),
    .release_error(release_error),
    .bank7_error(bank7_error),
    .set_valid(set_valid),
    .current_set(current_set),
    .commit_pending(commit_pending),
    .target_free(target_free),
    .region_bounds(region_bounds),
    .region_params(region_params)
  );

  tsu_input_stage u_input_stage (
    .clk(clk),
    .rst(pipeline_clear),
    .quiesce(quiesce),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_first(in_first),
    .in_frame(in_frame),
    .in_data(in_data),
    .set_valid(set_valid),
    .current_set(current_set),
    .commit_pending(commit_pending),
    .target_free(target_free),
    .region_bounds(region_bounds),
    .apply_commit(apply_commit),
    .open_triangle(open_triangle),
    .input_close(input_close),
    .input_close_set(input_close_set),
    .accept(accept),
    .accepted(accepted),
    .tri_kept(tri_kept),
    .tri_first_eye(tri_first_eye),
    .tri_mask0(tri_mask0),
    .tri_mask1(tri_mask1),
    .tri_tag(tri_tag),
    .tri_set(tri_set),
    .tri_edges0(tri_edges0),
    .tri_edges1(tri_edges1),
    .tri_det_negative(tri_det_negative),
    .tri_const0(tri_const0),
    .tri_const1(tri_const1),
    .det_first(det_first),
    .det_second(det_second),
    .accept_slot_next(accept_slot_next),
    .entry_take(entry_take),
    .entry_next0(entry_next0),
    .entry_next1(entry_next1),
    .shared_write(shared_write),
    .shared_write_tag(shared_write_tag),
    .shared_write_data(shared_write_data),
    .release_valid(release_valid),
    .release_bank0(release_bank0),
    .release_index0(release_index0),
    .release_bank1(release_bank1),
    .release_index1(release_index1),
    .release_error(release_error)
  );

  tsu_plane_path u_plane_path (
    .clk(clk),
    .rst(pipeline_clear),
    .scan_en(scan_en),
    .accept(accept),
    .accepted(accepted),
    .tri_kept(tri_kept),
    .tri_first_eye(tri_first_eye),
    .tri_mask0(tri_mask0),
    .tri_mask1(tri_mask1),
    .tri_tag(tri_tag),
    .tri_set(tri_set),
    .tri_edges0(tri_edges0),
    .tri_edges1(tri_edges1),
    .tri_det_negative(tri_det_negative),
    .tri_const0(tri_const0),
    .tri_const1(tri_const1),
    .det_first(det_first),
    .det_second(det_second),
    .accept_slot_next(accept_slot_next),
    .entry_take(entry_take),
    .entry_next0(entry_next0),
    .entry_next1(entry_next1),
    .region_bounds(region_bounds),
    .region_params(region_params),
    .plane_close(plane_close),
    .plane_close_set(plane_close_set),
    .eye_write(eye_write),
    .eye_write_entry0(eye_write_entry0),
    .eye_write_entry1(eye_write_entry1),
    .eye_write_data0(eye_write_data0),
    .eye_write_data1(eye_write_data1),
    .desc_valid(desc_valid),
    .desc_data(desc_data)
  );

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

  // Scan chains are stitched in the layout; until then the outputs are tied low
  assign scan_out = '0;

endmodule
