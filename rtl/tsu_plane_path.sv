// Plane path: sequencer, contexts, reciprocal, FMA lanes and the write stage
//
// Every kept eye runs one E job for its planes and one R job per covered region,
// all on a static modulo schedule of LANES lanes with a job every JOB_INTERVAL
// cycles (two lanes and 9 cycles, or three lanes and 6). The sequencer selects
// the lane operands from the contexts, the slot registers and the broadcast
// registers, and the write stage gathers the R results into the eye banks and
// the descriptor port PLANE_LATENCY cycles after acceptance.
module tsu_plane_path
  import tsu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // acceptance, and the accepted flag a cycle later
  input  logic          accept,
  input  logic          accepted,
  input  logic [1:0]    tri_kept,
  input  logic          tri_first_eye,
  input  logic [8:0]    tri_mask0,
  input  logic [8:0]    tri_mask1,
  input  logic [5:0]    tri_tag,
  input  logic          tri_set,
  input  logic [200:0]  tri_edges0,
  input  logic [200:0]  tri_edges1,
  input  logic [1:0]    tri_det_negative,
  input  logic [447:0]  tri_const0,
  input  logic [447:0]  tri_const1,
  input  logic [34:0]   det_first,
  input  logic [34:0]   det_second,
  output logic          accept_slot_next,

  // allocator
  output logic [1:0]    entry_take,
  input  logic [5:0]    entry_next0,
  input  logic [5:0]    entry_next1,

  // region sets
  input  logic [511:0]  region_bounds,
  input  logic [1535:0] region_params,
  output logic          plane_close,
  output logic          plane_close_set,

  // eye banks
  output logic [1:0]    eye_write,
  output logic [5:0]    eye_write_entry0,
  output logic [5:0]    eye_write_entry1,
  output logic [511:0]  eye_write_data0,
  output logic [511:0]  eye_write_data1,

  // descriptor port
  output logic          desc_valid,
  output logic [255:0]  desc_data
);

  // Operand sources per lane. With two lanes the sequencer's lane-2 selects
  // are one bit wide and unused.
  localparam bit TWO_LANES = LANES == 2;
  localparam int LANE0_A_INPUTS = TWO_LANES ? 25 : 14;
  localparam int LANE0_B_INPUTS = TWO_LANES ? 14 : 16;
  localparam int LANE0_C_INPUTS = TWO_LANES ? 14 : 10;
  localparam int LANE1_A_INPUTS = TWO_LANES ? 26 : 14;
  localparam int LANE1_B_INPUTS = TWO_LANES ? 14 : 13;
  localparam int LANE1_C_INPUTS = TWO_LANES ? 6 : 8;
  localparam int LANE2_A_INPUTS = TWO_LANES ? 1 : 15;
  localparam int LANE2_B_INPUTS = TWO_LANES ? 1 : 14;
  localparam int LANE2_C_INPUTS = TWO_LANES ? 1 : 3;
  localparam int SLOTS = TWO_LANES ? 5 : 6;
  localparam int RECIP_READERS = TWO_LANES ? 2 : 1;

  function automatic logic [63:0] negate_pair(input logic [63:0] pair);
    return pair ^ {1'b1, 31'd0, 1'b1, 31'd0};
  endfunction

  // sequencer
  logic                      accept_parity;
  logic [LANE0_A_INPUTS-1:0] lane0_a_select_next;
  logic [LANE0_B_INPUTS-1:0] lane0_b_select_next;
  logic [LANE0_C_INPUTS-1:0] lane0_c_select_next;
  logic [LANE1_A_INPUTS-1:0] lane1_a_select_next;
  logic [LANE1_B_INPUTS-1:0] lane1_b_select_next;
  logic [LANE1_C_INPUTS-1:0] lane1_c_select_next;
  logic [LANE2_A_INPUTS-1:0] lane2_a_select_next;
  logic [LANE2_B_INPUTS-1:0] lane2_b_select_next;
  logic [LANE2_C_INPUTS-1:0] lane2_c_select_next;
  logic [3:0]                recip_select_first;
  logic [34:0]               recip_det;
  logic                      recip_load;
  logic                      recip_valid;
  logic                      rdet_first_load;
  logic                      rdet_second_load;
  logic [SLOTS-1:0]          slot_load;
  logic [1:0]                mza_load;
  logic [1:0]                weight1_load;
  logic [1:0]                weight2_load;
  logic [1:0]                z_load;
  logic [1:0]                q_load;
  logic                      early_load;
  logic                      early_column;
  logic                      early_slot;
  logic                      early_parity;
  logic                      early_eye;
  logic [3:0]                early_region;
  logic                      scale_load;
  logic                      scale_parity;
  logic                      scale_eye;
  logic [3:0]                scale_region;
  logic [1:0]                gather_load0;
  logic [1:0]                gather_load1;
  logic [1:0]                gather_load2;
  logic [1:0]                gather_load3;
  logic [1:0]                gather_load4;
  logic [1:0]                gather_load5;
  logic                      gather_parity;
  logic [3:0]                gather_region;
  logic [1:0]                write_strobe_next;
  logic [5:0]                write_entry;
  logic                      desc_load;
  logic                      desc_eye;
  logic [3:0]                desc_region;
  logic                      desc_parity;
  logic                      desc_last;

  tsu_sequencer #(
    .LANE0_A_INPUTS(LANE0_A_INPUTS),
    .LANE0_B_INPUTS(LANE0_B_INPUTS),
    .LANE0_C_INPUTS(LANE0_C_INPUTS),
    .LANE1_A_INPUTS(LANE1_A_INPUTS),
    .LANE1_B_INPUTS(LANE1_B_INPUTS),
    .LANE1_C_INPUTS(LANE1_C_INPUTS),
    .LANE2_A_INPUTS(LANE2_A_INPUTS),
    .LANE2_B_INPUTS(LANE2_B_INPUTS),
    .LANE2_C_INPUTS(LANE2_C_INPUTS),
    .SLOTS(SLOTS)
  ) u_sequencer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .accept(accept),
    .accepted(accepted),
    .tri_kept(tri_kept),
    .tri_first_eye(tri_first_eye),
    .tri_mask0(tri_mask0),
    .tri_mask1(tri_mask1),
    .accept_slot_next(accept_slot_next),
    .accept_parity(accept_parity),
    .entry_take(entry_take),
    .entry_next0(entry_next0),
    .entry_next1(entry_next1),
    .lane0_a_select_next(lane0_a_select_next),
    .lane0_b_select_next(lane0_b_select_next),
    .lane0_c_select_next(lane0_c_select_next),
    .lane1_a_select_next(lane1_a_select_next),
    .lane1_b_select_next(lane1_b_select_next),
    .lane1_c_select_next(lane1_c_select_next),
    .lane2_a_select_next(lane2_a_select_next),
    .lane2_b_select_next(lane2_b_select_next),
    .lane2_c_select_next(lane2_c_select_next),
    .recip_select_first(recip_select_first),
    .recip_load(recip_load),
    .recip_valid(recip_valid),
    .rdet_first_load(rdet_first_load),
    .rdet_second_load(rdet_second_load),
    .slot_load(slot_load),
    .mza_load(mza_load),
    .weight1_load(weight1_load),
    .weight2_load(weight2_load),
    .z_load(z_load),
    .q_load(q_load),
    .early_load(early_load),
    .early_column(early_column),
    .early_slot(early_slot),
    .early_parity(early_parity),
    .early_eye(early_eye),
    .early_region(early_region),
    .scale_load(scale_load),
    .scale_parity(scale_parity),
    .scale_eye(scale_eye),
    .scale_region(scale_region),
    .gather_load0(gather_load0),
    .gather_load1(gather_load1),
    .gather_load2(gather_load2),
    .gather_load3(gather_load3),
    .gather_load4(gather_load4),
    .gather_load5(gather_load5),
    .gather_parity(gather_parity),
    .gather_region(gather_region),
    .write_strobe_next(write_strobe_next),
    .write_entry(write_entry),
    .desc_load(desc_load),
    .desc_eye(desc_eye),
    .desc_region(desc_region),
    .desc_parity(desc_parity),
    .desc_last(desc_last)
  );

  // triangle context and broadcast registers
  logic [319:0] constants_first;
  logic [319:0] constants_second;
  logic [127:0] base_z;
  logic [127:0] base_q;
  logic [31:0]  bc_position;
  logic [31:0]  bc_offset;
  logic [31:0]  bc_position_row;
  logic [31:0]  bc_offset_row;
  logic [31:0]  bc_sx;
  logic [31:0]  bc_sy;
  logic [5:0]   gather_tag;
  logic         gather_set;
  logic [200:0] desc_edges;
  logic [5:0]   desc_tag;
  logic         desc_det_negative;
  logic         desc_set;

  tsu_plane_context u_plane_context (
    .clk(clk),
    .scan_en(scan_en),
    .accepted(accepted),
    .accept_parity(accept_parity),
    .tri_first_eye(tri_first_eye),
    .tri_tag(tri_tag),
    .tri_set(tri_set),
    .tri_edges0(tri_edges0),
    .tri_edges1(tri_edges1),
    .tri_det_negative(tri_det_negative),
    .tri_const0(tri_const0),
    .tri_const1(tri_const1),
    .region_params(region_params),
    .constants_first(constants_first),
    .constants_second(constants_second),
    .base_z(base_z),
    .base_q(base_q),
    .early_load(early_load),
    .early_column(early_column),
    .early_slot(early_slot),
    .early_parity(early_parity),
    .early_eye(early_eye),
    .early_region(early_region),
    .scale_load(scale_load),
    .scale_parity(scale_parity),
    .scale_eye(scale_eye),
    .scale_region(scale_region),
    .bc_position(bc_position),
    .bc_offset(bc_offset),
    .bc_position_row(bc_position_row),
    .bc_offset_row(bc_offset_row),
    .bc_sx(bc_sx),
    .bc_sy(bc_sy),
    .gather_parity(gather_parity),
    .gather_tag(gather_tag),
    .gather_set(gather_set),
    .desc_parity(desc_parity),
    .desc_eye(desc_eye),
    .desc_edges(desc_edges),
    .desc_tag(desc_tag),
    .desc_det_negative(desc_det_negative),
    .desc_set(desc_set)
  );

  // E job constants as {second, first} pairs
  logic [63:0] dx1;
  logic [63:0] dy1;
  logic [63:0] dx2;
  logic [63:0] dy2;
  logic [63:0] d1z;
  logic [63:0] d2z;
  logic [63:0] d1q;
  logic [63:0] d2q;
  logic [63:0] q1;
  logic [63:0] q2;

  assign dx1 = {constants_second[0*32 +: 32], constants_first[0*32 +: 32]};
  assign dy1 = {constants_second[1*32 +: 32], constants_first[1*32 +: 32]};
  assign dx2 = {constants_second[2*32 +: 32], constants_first[2*32 +: 32]};
  assign dy2 = {constants_second[3*32 +: 32], constants_first[3*32 +: 32]};
  assign d1z = {constants_second[4*32 +: 32], constants_first[4*32 +: 32]};
  assign d2z = {constants_second[5*32 +: 32], constants_first[5*32 +: 32]};
  assign d1q = {constants_second[6*32 +: 32], constants_first[6*32 +: 32]};
  assign d2q = {constants_second[7*32 +: 32], constants_first[7*32 +: 32]};
  assign q1 = {constants_second[8*32 +: 32], constants_first[8*32 +: 32]};
  assign q2 = {constants_second[9*32 +: 32], constants_first[9*32 +: 32]};

  // reciprocal: the first eye's determinant in c0, the second's in c0+1
  logic [31:0] recip_rdet;
  logic [RECIP_READERS-1:0][31:0] recip_lane_rdet;
  logic        recip_rdet_valid;

  // determinant select, one select copy per slice
  assign recip_det[8:0] = recip_select_first[0] ? det_first[8:0] : det_second[8:0];
  assign recip_det[17:9] = recip_select_first[1] ? det_first[17:9] : det_second[17:9];
  assign recip_det[26:18] = recip_select_first[2] ? det_first[26:18] : det_second[26:18];
  assign recip_det[34:27] = recip_select_first[3] ? det_first[34:27] : det_second[34:27];

  tsu_recip #(
    .LANE_COPIES(RECIP_READERS)
  ) u_recip (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .det_load(recip_load),
    .det_valid(recip_valid),
    .det(recip_det),
    .rdet(recip_rdet),
    .lane_rdet(recip_lane_rdet),
    .result_valid(recip_rdet_valid)
  );

  // lanes and their results
  logic [31:0] lane0_result;
  logic [31:0] lane1_result;
  logic [31:0] lane2_result;
  logic [31:0] lane0_result_next;
  logic [31:0] lane1_result_next;
  logic [31:0] lane2_result_next;

  logic [LANE0_A_INPUTS*32-1:0] lane0_a_sources;
  logic [LANE0_B_INPUTS*32-1:0] lane0_b_sources;
  logic [LANE0_C_INPUTS*32-1:0] lane0_c_sources;
  logic [LANE1_A_INPUTS*32-1:0] lane1_a_sources;
  logic [LANE1_B_INPUTS*32-1:0] lane1_b_sources;
  logic [LANE1_C_INPUTS*32-1:0] lane1_c_sources;

  tsu_plane_lane #(
    .A_INPUTS(LANE0_A_INPUTS),
    .B_INPUTS(LANE0_B_INPUTS),
    .C_INPUTS(LANE0_C_INPUTS)
  ) u_lane0 (
    .clk(clk),
    .a_sources(lane0_a_sources),
    .b_sources(lane0_b_sources),
    .c_sources(lane0_c_sources),
    .a_select_next(lane0_a_select_next),
    .b_select_next(lane0_b_select_next),
    .c_select_next(lane0_c_select_next),
    .result_next(lane0_result_next),
    .result(lane0_result)
  );

  tsu_plane_lane #(
    .A_INPUTS(LANE1_A_INPUTS),
    .B_INPUTS(LANE1_B_INPUTS),
    .C_INPUTS(LANE1_C_INPUTS)
  ) u_lane1 (
    .clk(clk),
    .a_sources(lane1_a_sources),
    .b_sources(lane1_b_sources),
    .c_sources(lane1_c_sources),
    .a_select_next(lane1_a_select_next),
    .b_select_next(lane1_b_select_next),
    .c_select_next(lane1_c_select_next),
    .result_next(lane1_result_next),
    .result(lane1_result)
  );

  // eye context and slot registers
  logic [31:0]         rdet_first;
  logic [31:0]         rdet_second;
  logic [SLOTS*32-1:0] slot_results;
  logic [SLOTS*32-1:0] slots;
  logic [31:0]         plane_a_result;
  logic [31:0]         plane_b_result;
  logic [31:0]         gather_result_first;
  logic [31:0]         gather_result_second;
  logic [63:0]         mza;
  logic [63:0]         aw1;
  logic [63:0]         bw1;
  logic [63:0]         aw2;
  logic [63:0]         bw2;
  logic [63:0]         az;
  logic [63:0]         bz;
  logic [63:0]         aq;
  logic [63:0]         bq;

  tsu_eye_context #(
    .SLOTS(SLOTS)
  ) u_eye_context (
    .clk(clk),
    .scan_en(scan_en),
    .slot_results(slot_results),
    .plane_a_result(plane_a_result),
    .plane_b_result(plane_b_result),
    .mza_result(lane0_result),
    .recip_rdet(recip_rdet),
    .rdet_first_load(rdet_first_load),
    .rdet_second_load(rdet_second_load),
    .slot_load(slot_load),
    .mza_load(mza_load),
    .weight1_load(weight1_load),
    .weight2_load(weight2_load),
    .z_load(z_load),
    .q_load(q_load),
    .rdet_first(rdet_first),
    .rdet_second(rdet_second),
    .slots(slots),
    .mza(mza),
    .aw1(aw1),
    .bw1(bw1),
    .aw2(aw2),
    .bw2(bw2),
    .az(az),
    .bz(bz),
    .aq(aq),
    .bq(bq)
  );

  // Lane sources, index 0 in the lowest word, in the order of the sequencer's
  // select decode. A slot word is named by the offset of the operation whose
  // result it holds, and with two lanes also by its lane.
  if (LANES == 2) begin : g_two
    logic [31:0] slot_lane0_offset0;
    logic [31:0] slot_lane0_offset4;
    logic [31:0] slot_lane1_offset0;
    logic [31:0] slot_lane1_offset11;
    logic [31:0] slot_lane1_offset4;

    assign slot_results = {lane1_result, lane1_result, lane1_result, lane0_result, lane0_result};
    assign slot_lane0_offset0 = slots[0*32 +: 32];
    assign slot_lane0_offset4 = slots[1*32 +: 32];
    assign slot_lane1_offset0 = slots[2*32 +: 32];
    assign slot_lane1_offset11 = slots[3*32 +: 32];
    assign slot_lane1_offset4 = slots[4*32 +: 32];

    // a values of the planes come from lane 0, b values from lane 1
    assign plane_a_result = lane0_result;
    assign plane_b_result = lane1_result;
    assign gather_result_first = lane0_result_next;
    assign gather_result_second = lane1_result_next;

    assign lane0_a_sources = {aw2, aw1, bq, bz, aq, az, bc_position, slot_lane1_offset11, lane0_result,
                              q1, d1z, d1q, d2q, d2z};
    assign lane0_b_sources = {bc_sx, slot_lane1_offset0, slot_lane0_offset0, lane0_result, FP_MINUS_ONE,
                              negate_pair(dy1), rdet_second, rdet_first, recip_lane_rdet[0], dy2, dy1};
    assign lane0_c_sources = {lane0_result, slot_lane0_offset4, base_q, base_z, slot_lane0_offset0 ^ 32'h8000_0000,
                              lane0_result ^ 32'h8000_0000, bc_offset, FP_MINUS_ZERO};

    assign lane1_a_sources = {bq, bw2, bz, bw1, aw2, aw1, bc_position_row, slot_lane1_offset11, lane0_result,
                              lane1_result, q2, d2z, d2q, d1q, d1z};
    assign lane1_b_sources = {bc_sy, slot_lane1_offset0, slot_lane0_offset0, lane0_result, FP_MINUS_ONE,
                              negate_pair(dx2), rdet_second, rdet_first, recip_lane_rdet[1], dx1, dx2};
    assign lane1_c_sources = {lane1_result, slot_lane1_offset4, slot_lane1_offset0 ^ 32'h8000_0000,
                              lane1_result ^ 32'h8000_0000, bc_offset_row, FP_MINUS_ZERO};

    assign lane2_result = '0;
    assign lane2_result_next = '0;
  end else begin : g_three
    logic [31:0] slot_offset2;
    logic [31:0] slot_offset7;
    logic [31:0] slot_offset9;
    logic [31:0] slot_offset10;
    logic [31:0] slot_offset11;
    logic [31:0] slot_offset12;

    assign slot_results = {6{lane0_result}};
    assign slot_offset2 = slots[0*32 +: 32];
    assign slot_offset7 = slots[1*32 +: 32];
    assign slot_offset9 = slots[2*32 +: 32];
    assign slot_offset10 = slots[3*32 +: 32];
    assign slot_offset11 = slots[4*32 +: 32];
    assign slot_offset12 = slots[5*32 +: 32];

    // a values of the planes come from lane 1, b values from lane 2
    assign plane_a_result = lane1_result;
    assign plane_b_result = lane2_result;
    assign gather_result_first = lane1_result_next;
    assign gather_result_second = lane2_result_next;

    logic [LANE2_A_INPUTS*32-1:0] lane2_a_sources;
    logic [LANE2_B_INPUTS*32-1:0] lane2_b_sources;
    logic [LANE2_C_INPUTS*32-1:0] lane2_c_sources;

    assign lane0_a_sources = {slot_offset2, bc_position, q2, q1, d1q, d2q, d1z, d2z};
    assign lane0_b_sources = {aq, az, aw2, aw1, FP_MINUS_ONE, rdet_second, rdet_first, recip_lane_rdet[0], dx2, dy1};
    assign lane0_c_sources = {base_q, base_z, bc_offset, FP_MINUS_ZERO};

    assign lane1_a_sources = {bc_sy, bc_sx, slot_offset7, bw2, bw1, lane1_result, slot_offset12, slot_offset11, d1q, d1z};
    assign lane1_b_sources = {az, bq, bz, slot_offset7, rdet_second, rdet_first, negate_pair(dy1), dy2};
    assign lane1_c_sources = {slot_offset12, slot_offset11, slot_offset10, slot_offset9, slot_offset9 ^ 32'h8000_0000,
                              negate_pair(mza), FP_MINUS_ZERO};

    assign lane2_a_sources = {bc_sy, bc_sx, aq, bw1, aw1, lane2_result, slot_offset12, slot_offset11, d2q, d2z};
    assign lane2_b_sources = {bq, bw2, aw2, bc_sy, bc_sx, rdet_second, rdet_first, negate_pair(dx2), dx1};
    assign lane2_c_sources = {slot_offset10 ^ 32'h8000_0000, slot_offset7 ^ 32'h8000_0000, FP_MINUS_ZERO};

    tsu_plane_lane #(
      .A_INPUTS(LANE2_A_INPUTS),
      .B_INPUTS(LANE2_B_INPUTS),
      .C_INPUTS(LANE2_C_INPUTS)
    ) u_lane2 (
      .clk(clk),
      .a_sources(lane2_a_sources),
      .b_sources(lane2_b_sources),
      .c_sources(lane2_c_sources),
      .a_select_next(lane2_a_select_next),
      .b_select_next(lane2_b_select_next),
      .c_select_next(lane2_c_select_next),
      .result_next(lane2_result_next),
      .result(lane2_result)
    );
  end

  // The reciprocal's stages hold between valid determinants, so its output is
  // stale in every cycle but the one that its valid bit marks. Each taker of
  // the result is checked against that bit: the two captures of recip_rdet in
  // their own cycle, and the lanes' copies at b operand input 4 one cycle after
  // the select.
  localparam int RECIP_B_INPUT = 4;

  logic check_recip_lane_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_recip_lane_read <= 1'b0;
    end else begin
      check_recip_lane_read <= lane0_b_select_next[RECIP_B_INPUT] | (TWO_LANES && lane1_b_select_next[RECIP_B_INPUT]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rdet_first_load || rdet_second_load || check_recip_lane_read) || recip_rdet_valid)
        else $error("reciprocal output taken in a cycle without a valid result");
    end
  end

  // write and descriptor stage
  tsu_write_stage u_write_stage (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .gather_result_first(gather_result_first),
    .gather_result_second(gather_result_second),
    .gather_load0(gather_load0),
    .gather_load1(gather_load1),
    .gather_load2(gather_load2),
    .gather_load3(gather_load3),
    .gather_load4(gather_load4),
    .gather_load5(gather_load5),
    .gather_region(gather_region),
    .gather_tag(gather_tag),
    .gather_set(gather_set),
    .region_bounds(region_bounds),
    .write_strobe_next(write_strobe_next),
    .write_entry(write_entry),
    .eye_write(eye_write),
    .eye_write_entry0(eye_write_entry0),
    .eye_write_entry1(eye_write_entry1),
    .eye_write_data0(eye_write_data0),
    .eye_write_data1(eye_write_data1),
    .desc_load(desc_load),
    .desc_eye(desc_eye),
    .desc_region(desc_region),
    .desc_edges(desc_edges),
    .desc_tag(desc_tag),
    .desc_det_negative(desc_det_negative),
    .desc_set(desc_set),
    .desc_last(desc_last),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .plane_close(plane_close),
    .plane_close_set(plane_close_set)
  );

endmodule
