// Sequencer of the plane path: job order, job history and the slot tables
//
// Jobs start on a grid of JOB_INTERVAL cycles counted by a one-hot phase
// register, and every job start falls in phase 0. The job to start is chosen in
// the last phase and shifted into the job history, so the job at offset o of any
// cycle is history entry (o - phase) / JOB_INTERVAL. The slot table of the lane
// count in use is decoded from the history one cycle ahead into one-hot operand
// selects, context loads and write strobes.
module tsu_sequencer
  import tsu_pkg::*;
#(
  parameter int LANE0_A_INPUTS = 14,
  parameter int LANE0_B_INPUTS = 16,
  parameter int LANE0_C_INPUTS = 10,
  parameter int LANE1_A_INPUTS = 14,
  parameter int LANE1_B_INPUTS = 13,
  parameter int LANE1_C_INPUTS = 8,
  parameter int LANE2_A_INPUTS = 15,
  parameter int LANE2_B_INPUTS = 14,
  parameter int LANE2_C_INPUTS = 3,
  parameter int SLOTS = 6
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // acceptance, and the accepted flag a cycle later
  input  logic                      accept,
  input  logic                      accepted,
  input  logic [1:0]                tri_kept,
  input  logic                      tri_first_eye,
  input  logic [8:0]                tri_mask0,
  input  logic [8:0]                tri_mask1,
  output logic                      accept_slot_next,
  output logic                      accept_parity,

  // allocator
  output logic [1:0]                entry_take,
  input  logic [5:0]                entry_next0,
  input  logic [5:0]                entry_next1,

  // operand selects for the next cycle
  output logic [LANE0_A_INPUTS-1:0] lane0_a_select_next,
  output logic [LANE0_B_INPUTS-1:0] lane0_b_select_next,
  output logic [LANE0_C_INPUTS-1:0] lane0_c_select_next,
  output logic [LANE1_A_INPUTS-1:0] lane1_a_select_next,
  output logic [LANE1_B_INPUTS-1:0] lane1_b_select_next,
  output logic [LANE1_C_INPUTS-1:0] lane1_c_select_next,
  output logic [LANE2_A_INPUTS-1:0] lane2_a_select_next,
  output logic [LANE2_B_INPUTS-1:0] lane2_b_select_next,
  output logic [LANE2_C_INPUTS-1:0] lane2_c_select_next,

  // reciprocal input select, captures and slot registers
  output logic [3:0]                recip_select_first,
  output logic                      recip_load,
  output logic                      recip_valid,
  output logic                      rdet_first_load,
  output logic                      rdet_second_load,
  output logic [SLOTS-1:0]          slot_load,

  // eye context loads, per eye slot
  output logic [1:0]                mza_load,
  output logic [1:0]                weight1_load,
  output logic [1:0]                weight2_load,
  output logic [1:0]                z_load,
  output logic [1:0]                q_load,

  // broadcast registers
  output logic                      early_load,
  output logic                      early_column,
  output logic                      early_slot,
  output logic                      early_parity,
  output logic                      early_eye,
  output logic [3:0]                early_region,
  output logic                      scale_load,
  output logic                      scale_parity,
  output logic                      scale_eye,
  output logic [3:0]                scale_region,

  // write and descriptor stage
  output logic [1:0]                gather_load0,
  output logic [1:0]                gather_load1,
  output logic [1:0]                gather_load2,
  output logic [1:0]                gather_load3,
  output logic [1:0]                gather_load4,
  output logic [1:0]                gather_load5,
  output logic                      gather_parity,
  output logic [3:0]                gather_region,
  output logic [1:0]                write_strobe_next,
  output logic [5:0]                write_entry,
  output logic                      desc_load,
  output logic                      desc_eye,
  output logic [3:0]                desc_region,
  output logic                      desc_parity,
  output logic                      desc_last
);

  localparam int LAST = JOB_INTERVAL - 1;
  localparam int DEPTH = LANES == 2 ? 3 : 4;

  // The slot tables hold for these lane counts and latencies only.
  if (LANES != 2 && LANES != 3) begin : g_lanes_check
    $error("tsu_pkg sets LANES = %0d, but the plane path has slot tables for 2 and 3 lanes only", LANES);
  end

  if (FMA_LATENCY != 4 || RECIP_LATENCY != 13) begin : g_latency_check
    $error("the slot tables need FMA_LATENCY = 4 and RECIP_LATENCY = 13, tsu_pkg has %0d and %0d",
           FMA_LATENCY, RECIP_LATENCY);
  end

  function automatic logic [3:0] lowest_region(input logic [8:0] mask);
    lowest_region = 4'd0;
    for (int i = 8; i >= 0; i--) begin
      if (mask[i]) begin
        lowest_region = 4'(i);
      end
    end
  endfunction

  // phase of the job grid
  logic [LAST:0] seq_phase;
  logic [LAST:0] phase_next;

  assign phase_next = {seq_phase[LAST-1:0], seq_phase[LAST]};

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_phase <= {{LAST{1'b0}}, 1'b1};
    end else begin
      seq_phase <= phase_next;
    end
  end

  // triangle being issued
  logic       seq_pending_second;
  logic       seq_second_kept;
  logic [8:0] seq_mask_first;
  logic [8:0] seq_mask_second;
  logic       seq_first_eye;
  logic       seq_parity;

  // job history, entry 0 is the job that started in the last phase 0
  logic [DEPTH-1:0] seq_job_valid;
  logic [DEPTH-1:0] seq_job_region_job;
  logic [DEPTH-1:0] seq_job_slot;
  logic [DEPTH-1:0] seq_job_eye;
  logic [DEPTH-1:0] seq_job_parity;
  logic [DEPTH-1:0] seq_job_last;
  logic [3:0]       seq_job_region [DEPTH];
  logic [5:0]       seq_job_entry0;
  logic [5:0]       seq_job_entry [1:DEPTH-1];

  // next job
  logic       next_valid;
  logic       next_region_job;
  logic       next_slot;
  logic       next_eye;
  logic       next_parity;
  logic       next_last;
  logic [3:0] next_region;
  logic       pending_second_next;
  logic       second_kept_next;
  logic [8:0] mask_first_next;
  logic [8:0] mask_second_next;
  logic       first_eye_next;
  logic [8:0] accept_mask_first;
  logic [8:0] accept_mask_second;

  assign accept_parity = ~seq_parity;
  assign accept_mask_first = tri_first_eye ? tri_mask1 : tri_mask0;
  assign accept_mask_second = tri_kept[~tri_first_eye] ? (tri_first_eye ? tri_mask0 : tri_mask1) : 9'd0;

  always_comb begin
    next_valid = 1'b0;
    next_region_job = 1'b0;
    next_slot = 1'b0;
    next_eye = seq_first_eye;
    next_parity = seq_parity;
    next_last = 1'b0;
    next_region = 4'd0;
    pending_second_next = seq_pending_second;
    second_kept_next = seq_second_kept;
    mask_first_next = seq_mask_first;
    mask_second_next = seq_mask_second;
    first_eye_next = seq_first_eye;

    if (accepted) begin
      next_valid = 1'b1;
      next_eye = tri_first_eye;
      next_parity = ~seq_parity;
      pending_second_next = 1'b1;
      second_kept_next = tri_kept[~tri_first_eye];
      mask_first_next = accept_mask_first;
      mask_second_next = accept_mask_second;
      first_eye_next = tri_first_eye;
    end else if (seq_pending_second) begin
      // the idle slot of a one-eye triangle issues nothing
      next_valid = seq_second_kept;
      next_slot = 1'b1;
      next_eye = ~seq_first_eye;
      pending_second_next = 1'b0;
    end else if (seq_mask_first != 9'd0) begin
      next_valid = 1'b1;
      next_region_job = 1'b1;
      next_region = lowest_region(seq_mask_first);
      mask_first_next = seq_mask_first & (seq_mask_first - 9'd1);
      next_last = (mask_first_next == 9'd0) & (seq_mask_second == 9'd0);
    end else if (seq_mask_second != 9'd0) begin
      next_valid = 1'b1;
      next_region_job = 1'b1;
      next_slot = 1'b1;
      next_eye = ~seq_first_eye;
      next_region = lowest_region(seq_mask_second);
      mask_second_next = seq_mask_second & (seq_mask_second - 9'd1);
      next_last = mask_second_next == 9'd0;
    end
  end

  // issue group: loads at the end of the last phase
  logic issue_clk;

  tsu_clock_gate u_issue_gate (
    .clk(clk),
    .enable(seq_phase[LAST] | rst),
    .scan_en(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      seq_pending_second <= 1'b0;
      seq_mask_first <= 9'd0;
      seq_mask_second <= 9'd0;
      seq_parity <= 1'b0;
      seq_job_valid <= '0;
    end else begin
      seq_pending_second <= pending_second_next;
      seq_mask_first <= mask_first_next;
      seq_mask_second <= mask_second_next;
      seq_parity <= next_parity;
      seq_job_valid <= {seq_job_valid[DEPTH-2:0], next_valid};
    end
  end

  always_ff @(posedge issue_clk) begin
    seq_second_kept <= second_kept_next;
    seq_first_eye <= first_eye_next;
    seq_job_region_job <= {seq_job_region_job[DEPTH-2:0], next_region_job};
    seq_job_slot <= {seq_job_slot[DEPTH-2:0], next_slot};
    seq_job_eye <= {seq_job_eye[DEPTH-2:0], next_eye};
    seq_job_parity <= {seq_job_parity[DEPTH-2:0], next_parity};
    seq_job_last <= {seq_job_last[DEPTH-2:0], next_last};
    seq_job_region[0] <= next_region;
    seq_job_entry[1] <= seq_job_entry0;
    for (int i = 1; i < DEPTH; i++) begin
      seq_job_region[i] <= seq_job_region[i-1];
    end
    for (int i = 2; i < DEPTH; i++) begin
      seq_job_entry[i] <= seq_job_entry[i-1];
    end
  end

  // entry of an R job, taken in its first cycle
  logic entry_clk;

  tsu_clock_gate u_entry_gate (
    .clk(clk),
    .enable(seq_phase[0] & seq_job_valid[0] & seq_job_region_job[0]),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    seq_job_entry0 <= seq_job_eye[0] ? entry_next1 : entry_next0;
  end

  // acceptance window and entry takes
  logic pending_any;

  assign pending_any = seq_pending_second | (seq_mask_first != 9'd0) | (seq_mask_second != 9'd0);

  // The last beat is accepted in the phase before the last (c0), and the job
  // is chosen from the registered accepted flag in the last phase, so the
  // stream's valid reaches no job record. The first job starts at c0+2.
  logic       seq_accept_slot;
  logic [1:0] seq_entry_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_accept_slot <= 1'b0;
      seq_entry_take <= 2'b00;
    end else begin
      seq_accept_slot <= seq_phase[LAST-3] & ~pending_any;
      seq_entry_take[0] <= seq_phase[LAST] & next_valid & next_region_job & ~next_eye;
      seq_entry_take[1] <= seq_phase[LAST] & next_valid & next_region_job & next_eye;
    end
  end

  assign accept_slot_next = seq_accept_slot;
  assign entry_take = seq_entry_take;

  // The first eye's determinant enters the reciprocal in the acceptance
  // phase (c0), the second's in the last phase. The select is a copy of the
  // phase before, so that acceptance stays off the reciprocal's first stage.
  // Four copies, one per slice of eight or nine bits of the determinant, keep
  // each under the broadcast load limit, buffers included.
  logic [3:0] sel_recip_first;

  always_ff @(posedge clk) begin
    sel_recip_first <= {4{seq_phase[LAST-2]}};
  end

  assign recip_select_first = sel_recip_first;

  // Reciprocal stage 1 loads in every offered acceptance slot (c0) and in the
  // cycle after it (c0+1). The input stage arms accept only one cycle after
  // accept_slot_next, so the load covers every accept while it still comes
  // straight from a register, as the stage 1 clock gate needs. The valid bit
  // marks exactly the determinants of kept eyes: accept in c0, and the
  // registered accepted flag with a kept second eye in c0+1.
  logic seq_recip_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_recip_load <= 1'b0;
    end else begin
      seq_recip_load <= seq_accept_slot | (seq_recip_load & seq_phase[LAST-1]);
    end
  end

  assign recip_load = seq_recip_load;
  assign recip_valid = accept | (accepted & tri_kept[~tri_first_eye]);

  // slot tables
  if (LANES == 3) begin : g_three
    // Lane 0 runs offsets 2 to 12: in the next cycle that is offset 2 of job 0
    // when this is phase 1, and an offset of job 1 otherwise.
    logic lane0_valid;
    logic lane0_region_job;
    logic lane0_slot;
    logic lane0_parity;

    assign lane0_valid = seq_phase[1] ? seq_job_valid[0] : seq_job_valid[1];
    assign lane0_region_job = seq_phase[1] ? seq_job_region_job[0] : seq_job_region_job[1];
    assign lane0_slot = seq_phase[1] ? seq_job_slot[0] : seq_job_slot[1];
    assign lane0_parity = seq_phase[1] ? seq_job_parity[0] : seq_job_parity[1];

    // Lanes 1 and 2 run offsets 14 to 19: offset 19 of job 3 when this is phase 0,
    // an offset of job 2 otherwise.
    logic lane12_valid;
    logic lane12_region_job;
    logic lane12_slot;

    assign lane12_valid = seq_phase[0] ? seq_job_valid[3] : seq_job_valid[2];
    assign lane12_region_job = seq_phase[0] ? seq_job_region_job[3] : seq_job_region_job[2];
    assign lane12_slot = seq_phase[0] ? seq_job_slot[3] : seq_job_slot[2];

    // Lane 0 sources. a: d2z, d1z, d2q, d1q, q1, q2 (first and second slot each),
    // bc_position, slot_offset2. b: dy1, dx2 (per slot), reciprocal output,
    // rdet_first, rdet_second, -1.0, aw1, aw2, az, aq (per slot). c: -0, bc_offset,
    // z0 and q0 (per slot and copy, index slot*2 + copy).
    logic lane0_e;
    logic lane0_r;

    assign lane0_e = lane0_valid & ~lane0_region_job;
    assign lane0_r = lane0_valid & lane0_region_job;

    always_comb begin
      lane0_a_select_next = '0;
      lane0_b_select_next = '0;
      lane0_c_select_next = '0;

      // E job: mza, mzb, mqa, mqb, t1, t2
      lane0_a_select_next[0 + lane0_slot] = lane0_e & phase_next[2];
      lane0_a_select_next[2 + lane0_slot] = lane0_e & phase_next[1];
      lane0_a_select_next[4 + lane0_slot] = lane0_e & phase_next[3];
      lane0_a_select_next[6 + lane0_slot] = lane0_e & phase_next[4];
      lane0_a_select_next[8 + lane0_slot] = lane0_e & phase_next[5];
      lane0_a_select_next[10 + lane0_slot] = lane0_e & phase_next[0];
      lane0_b_select_next[0 + lane0_slot] = lane0_e & (phase_next[2] | phase_next[3]);
      lane0_b_select_next[2 + lane0_slot] = lane0_e & (phase_next[1] | phase_next[4]);
      lane0_b_select_next[4] = lane0_e & ~lane0_slot & phase_next[5];
      lane0_b_select_next[5] = lane0_e & ~lane0_slot & phase_next[0];
      lane0_b_select_next[6] = lane0_e & lane0_slot & (phase_next[5] | phase_next[0]);
      lane0_c_select_next[0] = lane0_e | (lane0_r & (phase_next[3] | phase_next[4]));

      // R job: offx, offy, then p of w1, w2, z, q
      lane0_a_select_next[12] = lane0_r & (phase_next[2] | phase_next[1]);
      lane0_a_select_next[13] = lane0_r & (phase_next[3] | phase_next[4] | phase_next[5] | phase_next[0]);
      lane0_b_select_next[7] = lane0_r & (phase_next[2] | phase_next[1]);
      lane0_b_select_next[8 + lane0_slot] = lane0_r & phase_next[3];
      lane0_b_select_next[10 + lane0_slot] = lane0_r & phase_next[4];
      lane0_b_select_next[12 + lane0_slot] = lane0_r & phase_next[5];
      lane0_b_select_next[14 + lane0_slot] = lane0_r & phase_next[0];
      lane0_c_select_next[1] = lane0_r & (phase_next[2] | phase_next[1]);
      lane0_c_select_next[2 + 2 * lane0_slot + lane0_parity] = lane0_r & phase_next[5];
      lane0_c_select_next[6 + 2 * lane0_slot + lane0_parity] = lane0_r & phase_next[0];
    end

    // Lane 1 sources. a: d1z, d1q (per slot), slot_offset11, slot_offset12, own
    // result, bw1, bw2 (per slot), slot_offset7, bc_sx, bc_sy. b: dy2, -dy1 (per
    // slot), rdet_first, rdet_second, slot_offset7, bz, bq, az (per slot). c: -0,
    // -mza (per slot), -slot_offset9, slot_offset9, 10, 11, 12.
    logic lane12_e;
    logic lane12_r;

    assign lane12_e = lane12_valid & ~lane12_region_job;
    assign lane12_r = lane12_valid & lane12_region_job;

    always_comb begin
      lane1_a_select_next = '0;
      lane1_b_select_next = '0;
      lane1_c_select_next = '0;

      // E job: nza, nqa, aw1, aw2, az, aq
      lane1_a_select_next[0 + lane12_slot] = lane12_e & phase_next[2];
      lane1_a_select_next[2 + lane12_slot] = lane12_e & phase_next[3];
      lane1_a_select_next[4] = lane12_e & phase_next[4];
      lane1_a_select_next[5] = lane12_e & phase_next[5];
      lane1_a_select_next[6] = lane12_e & (phase_next[0] | phase_next[1]);
      lane1_b_select_next[0 + lane12_slot] = lane12_e & (phase_next[2] | phase_next[3] | phase_next[4]);
      lane1_b_select_next[2 + lane12_slot] = lane12_e & phase_next[5];
      lane1_b_select_next[4 + lane12_slot] = lane12_e & (phase_next[0] | phase_next[1]);
      lane1_c_select_next[1 + lane12_slot] = lane12_e & phase_next[2];
      lane1_c_select_next[3] = lane12_e & phase_next[3];
      lane1_c_select_next[0] = (lane12_e & (phase_next[4] | phase_next[5] | phase_next[0] | phase_next[1])) |
                               (lane12_r & (phase_next[0] | phase_next[1]));

      // R job: c' of w1, w2, z, q, then a' and b' of z
      lane1_a_select_next[7 + lane12_slot] = lane12_r & phase_next[2];
      lane1_a_select_next[9 + lane12_slot] = lane12_r & phase_next[3];
      lane1_a_select_next[11] = lane12_r & (phase_next[4] | phase_next[5]);
      lane1_a_select_next[12] = lane12_r & phase_next[0];
      lane1_a_select_next[13] = lane12_r & phase_next[1];
      lane1_b_select_next[6] = lane12_r & (phase_next[2] | phase_next[3]);
      lane1_b_select_next[7 + lane12_slot] = lane12_r & (phase_next[4] | phase_next[1]);
      lane1_b_select_next[9 + lane12_slot] = lane12_r & phase_next[5];
      lane1_b_select_next[11 + lane12_slot] = lane12_r & phase_next[0];
      lane1_c_select_next[4] = lane12_r & phase_next[2];
      lane1_c_select_next[5] = lane12_r & phase_next[3];
      lane1_c_select_next[6] = lane12_r & phase_next[4];
      lane1_c_select_next[7] = lane12_r & phase_next[5];
    end

    // Lane 2 sources. a: d2z, d2q (per slot), slot_offset11, slot_offset12, own
    // result, aw1, bw1, aq (per slot), bc_sx, bc_sy. b: dx1, -dx2 (per slot),
    // rdet_first, rdet_second, bc_sx, bc_sy, aw2, bw2, bq (per slot). c: -0,
    // -slot_offset7, -slot_offset10.
    always_comb begin
      lane2_a_select_next = '0;
      lane2_b_select_next = '0;
      lane2_c_select_next = '0;

      // E job: nzb, nqb, bw1, bw2, bz, bq
      lane2_a_select_next[0 + lane12_slot] = lane12_e & phase_next[2];
      lane2_a_select_next[2 + lane12_slot] = lane12_e & phase_next[3];
      lane2_a_select_next[4] = lane12_e & phase_next[4];
      lane2_a_select_next[5] = lane12_e & phase_next[5];
      lane2_a_select_next[6] = lane12_e & (phase_next[0] | phase_next[1]);
      lane2_b_select_next[0 + lane12_slot] = lane12_e & (phase_next[2] | phase_next[3] | phase_next[5]);
      lane2_b_select_next[2 + lane12_slot] = lane12_e & phase_next[4];
      lane2_b_select_next[4 + lane12_slot] = lane12_e & (phase_next[0] | phase_next[1]);
      lane2_c_select_next[1] = lane12_e & phase_next[2];
      lane2_c_select_next[2] = lane12_e & phase_next[3];
      lane2_c_select_next[0] = (lane12_e & (phase_next[4] | phase_next[5] | phase_next[0] | phase_next[1])) | lane12_r;

      // R job: a' of w1, b' of w1, a' of w2, b' of w2, a' of q, b' of q
      lane2_a_select_next[7 + lane12_slot] = lane12_r & phase_next[2];
      lane2_a_select_next[9 + lane12_slot] = lane12_r & phase_next[3];
      lane2_a_select_next[11 + lane12_slot] = lane12_r & phase_next[0];
      lane2_a_select_next[13] = lane12_r & phase_next[4];
      lane2_a_select_next[14] = lane12_r & (phase_next[5] | phase_next[1]);
      lane2_b_select_next[6] = lane12_r & (phase_next[2] | phase_next[0]);
      lane2_b_select_next[7] = lane12_r & phase_next[3];
      lane2_b_select_next[8 + lane12_slot] = lane12_r & phase_next[4];
      lane2_b_select_next[10 + lane12_slot] = lane12_r & phase_next[5];
      lane2_b_select_next[12 + lane12_slot] = lane12_r & phase_next[1];
    end

    // The reciprocal of the first eye is in its output register at offset 11 of the
    // first E job (phase 5), the second eye's one cycle later (phase 0, the second
    // E job is then job 1). Each is read until offset 19 of its own E job.
    assign rdet_first_load = seq_phase[5] & seq_job_valid[1] & ~seq_job_region_job[1] & ~seq_job_slot[1];
    assign rdet_second_load = seq_phase[0] & seq_job_valid[1] & ~seq_job_region_job[1] & seq_job_slot[1];

    // Lane-0 results of offsets 2, 7, 9, 10, 11 and 12 sit in the result register
    // four cycles after issue, in phases 0, 5, 1, 2, 3 and 4.
    assign slot_load[0] = seq_phase[0] & seq_job_valid[1];
    assign slot_load[1] = seq_phase[5] & seq_job_valid[1];
    assign slot_load[2] = seq_phase[1] & seq_job_valid[2];
    assign slot_load[3] = seq_phase[2] & seq_job_valid[2];
    assign slot_load[4] = seq_phase[3] & seq_job_valid[2];
    assign slot_load[5] = seq_phase[4] & seq_job_valid[2];

    // eye context: mza at offset 6, the a and b pairs at offsets 20 to 23
    logic       e_job1;
    logic       e_job3;

    assign e_job1 = seq_job_valid[1] & ~seq_job_region_job[1];
    assign e_job3 = seq_job_valid[3] & ~seq_job_region_job[3];

    assign mza_load[0] = seq_phase[0] & e_job1 & ~seq_job_slot[1];
    assign mza_load[1] = seq_phase[0] & e_job1 & seq_job_slot[1];
    assign weight1_load[0] = seq_phase[2] & e_job3 & ~seq_job_slot[3];
    assign weight1_load[1] = seq_phase[2] & e_job3 & seq_job_slot[3];
    assign weight2_load[0] = seq_phase[3] & e_job3 & ~seq_job_slot[3];
    assign weight2_load[1] = seq_phase[3] & e_job3 & seq_job_slot[3];
    assign z_load[0] = seq_phase[4] & e_job3 & ~seq_job_slot[3];
    assign z_load[1] = seq_phase[4] & e_job3 & seq_job_slot[3];
    assign q_load[0] = seq_phase[5] & e_job3 & ~seq_job_slot[3];
    assign q_load[1] = seq_phase[5] & e_job3 & seq_job_slot[3];

    // x0 and ox load at offset 1 (job 0, phase 1), y0 and oy at offset 6 (job 1,
    // phase 0). sx and sy load at offset 13 (job 2, phase 1).
    logic r_job0;
    logic r_job1;
    logic r_job2;
    logic r_job3;

    assign r_job0 = seq_job_valid[0] & seq_job_region_job[0];
    assign r_job1 = seq_job_valid[1] & seq_job_region_job[1];
    assign r_job2 = seq_job_valid[2] & seq_job_region_job[2];
    assign r_job3 = seq_job_valid[3] & seq_job_region_job[3];

    assign early_load = (seq_phase[1] & r_job0) | (seq_phase[0] & r_job1);
    assign early_column = seq_phase[1];
    assign early_slot = seq_phase[1] ? seq_job_slot[0] : seq_job_slot[1];
    assign early_parity = seq_phase[1] ? seq_job_parity[0] : seq_job_parity[1];
    assign early_eye = seq_phase[1] ? seq_job_eye[0] : seq_job_eye[1];
    assign early_region = seq_phase[1] ? seq_job_region[0] : seq_job_region[1];

    assign scale_load = seq_phase[1] & r_job2;
    assign scale_parity = seq_job_parity[2];
    assign scale_eye = seq_job_eye[2];
    assign scale_region = seq_job_region[2];

    // R results leave the last FMA stage at offsets 17 to 22, lanes 1 and 2 together
    assign gather_load0[0] = seq_phase[5] & r_job2 & ~seq_job_eye[2];
    assign gather_load0[1] = seq_phase[5] & r_job2 & seq_job_eye[2];
    assign gather_load1[0] = seq_phase[0] & r_job3 & ~seq_job_eye[3];
    assign gather_load1[1] = seq_phase[0] & r_job3 & seq_job_eye[3];
    assign gather_load2[0] = seq_phase[1] & r_job3 & ~seq_job_eye[3];
    assign gather_load2[1] = seq_phase[1] & r_job3 & seq_job_eye[3];
    assign gather_load3[0] = seq_phase[2] & r_job3 & ~seq_job_eye[3];
    assign gather_load3[1] = seq_phase[2] & r_job3 & seq_job_eye[3];
    assign gather_load4[0] = seq_phase[3] & r_job3 & ~seq_job_eye[3];
    assign gather_load4[1] = seq_phase[3] & r_job3 & seq_job_eye[3];
    assign gather_load5[0] = seq_phase[4] & r_job3 & ~seq_job_eye[3];
    assign gather_load5[1] = seq_phase[4] & r_job3 & seq_job_eye[3];
    assign gather_parity = seq_job_parity[2];
    assign gather_region = seq_job_region[2];

    // eye_write is registered from offset 21, the descriptor loads at offset 22
    // with the last results
    assign write_strobe_next[0] = seq_phase[3] & r_job3 & ~seq_job_eye[3];
    assign write_strobe_next[1] = seq_phase[3] & r_job3 & seq_job_eye[3];
    assign write_entry = seq_job_entry[3];
    assign desc_load = seq_phase[4] & r_job3;
    assign desc_eye = seq_job_eye[3];
    assign desc_region = seq_job_region[3];
    assign desc_parity = seq_job_parity[3];
    assign desc_last = seq_job_last[3];

  end else begin : g_two
    // Both lanes use offsets 0, 4, 8, 10, 11, 12, 14, 15 and 16, one in each
    // phase, for either job kind. Offset 0 of the next cycle belongs to the job
    // chosen at the end of this one. An R job can only follow a triangle that
    // is still issuing, which rules out an acceptance, so the pending state
    // alone tells whether it will be an R job and which. Otherwise the lanes
    // run E operands at offset 0 whether or not a job starts, and nothing
    // reads their results unless one did.
    logic       upcoming_region_job;
    logic       upcoming_slot;
    logic       upcoming_eye;
    logic [3:0] upcoming_region;

    assign upcoming_region_job = ~seq_pending_second & ((seq_mask_first != 9'd0) | (seq_mask_second != 9'd0));
    assign upcoming_slot = seq_pending_second | ((seq_mask_first == 9'd0) & (seq_mask_second != 9'd0));
    assign upcoming_eye = upcoming_slot ? ~seq_first_eye : seq_first_eye;
    assign upcoming_region = lowest_region((seq_mask_first != 9'd0) ? seq_mask_first : seq_mask_second);

    // job at the lanes in the next cycle: offsets 4 and 8 of job 0, 10 to 16 of job 1
    logic lane_e;
    logic lane_r;
    logic lane_slot;
    logic lane_parity;

    always_comb begin
      if (phase_next[0]) begin
        lane_e = ~upcoming_region_job;
        lane_r = upcoming_region_job;
        lane_slot = upcoming_slot;
        lane_parity = seq_parity;
      end else if (phase_next[4] | phase_next[8]) begin
        lane_e = seq_job_valid[0] & ~seq_job_region_job[0];
        lane_r = seq_job_valid[0] & seq_job_region_job[0];
        lane_slot = seq_job_slot[0];
        lane_parity = seq_job_parity[0];
      end else begin
        lane_e = seq_job_valid[1] & ~seq_job_region_job[1];
        lane_r = seq_job_valid[1] & seq_job_region_job[1];
        lane_slot = seq_job_slot[1];
        lane_parity = seq_job_parity[1];
      end
    end

    // Lane 0 sources. a: d2z, d2q, d1q, d1z, q1 (per slot), own result, slot
    // of lane 1 offset 11, bc_position, az, aq, bz, bq, aw1, aw2 (per slot).
    // b: dy1, dy2 (per slot), reciprocal output, rdet_first, rdet_second, -dy1
    // (per slot), -1.0, own result, slot of lane 0 offset 0, slot of lane 1
    // offset 0, bc_sx. c: -0, bc_offset, minus own result, minus slot of lane 0
    // offset 0, z0 and q0 (per slot and copy, index slot*2 + copy), slot of
    // lane 0 offset 4, own result.
    always_comb begin
      lane0_a_select_next = '0;
      lane0_b_select_next = '0;
      lane0_c_select_next = '0;

      // E job: mza, mqa, nqa, nza, t1, aq, az, aw1, aw2
      lane0_a_select_next[0 + lane_slot] = lane_e & phase_next[0];
      lane0_a_select_next[2 + lane_slot] = lane_e & phase_next[4];
      lane0_a_select_next[4 + lane_slot] = lane_e & phase_next[8];
      lane0_a_select_next[6 + lane_slot] = lane_e & phase_next[1];
      lane0_a_select_next[8 + lane_slot] = lane_e & phase_next[2];
      lane0_a_select_next[10] = lane_e & (phase_next[3] | phase_next[5] | phase_next[6]);
      lane0_a_select_next[11] = lane_e & phase_next[7];
      lane0_b_select_next[0 + lane_slot] = lane_e & (phase_next[0] | phase_next[4]);
      lane0_b_select_next[2 + lane_slot] = lane_e & (phase_next[8] | phase_next[1] | phase_next[6]);
      lane0_b_select_next[4] = lane_e & ~lane_slot & phase_next[2];
      lane0_b_select_next[5] = lane_e & ~lane_slot & (phase_next[3] | phase_next[5]);
      lane0_b_select_next[6] = lane_e & lane_slot & (phase_next[2] | phase_next[3] | phase_next[5]);
      lane0_b_select_next[7 + lane_slot] = lane_e & phase_next[7];
      lane0_c_select_next[2] = lane_e & phase_next[8];
      lane0_c_select_next[3] = lane_e & phase_next[1];
      lane0_c_select_next[0] = (lane_e & ~(phase_next[8] | phase_next[1])) |
                               (lane_r & (phase_next[2] | phase_next[5] | phase_next[6] | phase_next[7]));

      // R job: offx, p of z, p of q, c' of z, a' of z, c' of q, a' of q, w1, w2
      lane0_a_select_next[12] = lane_r & phase_next[0];
      lane0_a_select_next[13 + lane_slot] = lane_r & (phase_next[4] | phase_next[2]);
      lane0_a_select_next[15 + lane_slot] = lane_r & (phase_next[8] | phase_next[5]);
      lane0_a_select_next[17 + lane_slot] = lane_r & phase_next[1];
      lane0_a_select_next[19 + lane_slot] = lane_r & phase_next[3];
      lane0_a_select_next[21 + lane_slot] = lane_r & phase_next[6];
      lane0_a_select_next[23 + lane_slot] = lane_r & phase_next[7];
      lane0_b_select_next[9] = lane_r & phase_next[0];
      lane0_b_select_next[10] = lane_r & phase_next[4];
      lane0_b_select_next[11] = lane_r & phase_next[8];
      lane0_b_select_next[12] = lane_r & (phase_next[1] | phase_next[3]);
      lane0_b_select_next[13] = lane_r & (phase_next[2] | phase_next[5] | phase_next[6] | phase_next[7]);
      lane0_c_select_next[1] = lane_r & phase_next[0];
      lane0_c_select_next[4 + 2 * lane_slot + lane_parity] = lane_r & phase_next[4];
      lane0_c_select_next[8 + 2 * lane_slot + lane_parity] = lane_r & phase_next[8];
      lane0_c_select_next[12] = lane_r & phase_next[1];
      lane0_c_select_next[13] = lane_r & phase_next[3];
    end

    // Lane 1 sources. a: d1z, d1q, d2q, d2z, q2 (per slot), own result, lane 0
    // result, slot of lane 1 offset 11, bc_position_row, aw1, aw2, bw1, bz,
    // bw2, bq (per slot). b: dx2, dx1 (per slot), reciprocal output,
    // rdet_first, rdet_second, -dx2 (per slot), -1.0, lane 0 result, slot of
    // lane 0 offset 0, slot of lane 1 offset 0, bc_sy. c: -0, bc_offset_row,
    // minus own result, minus slot of lane 1 offset 0, slot of lane 1 offset 4,
    // own result.
    always_comb begin
      lane1_a_select_next = '0;
      lane1_b_select_next = '0;
      lane1_c_select_next = '0;

      // E job: mzb, mqb, nqb, nzb, t2, bq, bz, bw1, bw2
      lane1_a_select_next[0 + lane_slot] = lane_e & phase_next[0];
      lane1_a_select_next[2 + lane_slot] = lane_e & phase_next[4];
      lane1_a_select_next[4 + lane_slot] = lane_e & phase_next[8];
      lane1_a_select_next[6 + lane_slot] = lane_e & phase_next[1];
      lane1_a_select_next[8 + lane_slot] = lane_e & phase_next[2];
      lane1_a_select_next[10] = lane_e & (phase_next[3] | phase_next[5]);
      lane1_a_select_next[11] = lane_e & phase_next[6];
      lane1_a_select_next[12] = lane_e & phase_next[7];
      lane1_b_select_next[0 + lane_slot] = lane_e & (phase_next[0] | phase_next[4]);
      lane1_b_select_next[2 + lane_slot] = lane_e & (phase_next[8] | phase_next[1] | phase_next[7]);
      lane1_b_select_next[4] = lane_e & ~lane_slot & phase_next[2];
      lane1_b_select_next[5] = lane_e & ~lane_slot & (phase_next[3] | phase_next[5]);
      lane1_b_select_next[6] = lane_e & lane_slot & (phase_next[2] | phase_next[3] | phase_next[5]);
      lane1_b_select_next[7 + lane_slot] = lane_e & phase_next[6];
      lane1_c_select_next[2] = lane_e & phase_next[8];
      lane1_c_select_next[3] = lane_e & phase_next[1];
      lane1_c_select_next[0] = (lane_e & ~(phase_next[8] | phase_next[1])) |
                               (lane_r & ~(phase_next[0] | phase_next[1] | phase_next[3]));

      // R job: offy, p of w1, p of w2, c' of w1, b' of z, c' of w2, b' of q, w1, w2
      lane1_a_select_next[13] = lane_r & phase_next[0];
      lane1_a_select_next[14 + lane_slot] = lane_r & phase_next[4];
      lane1_a_select_next[16 + lane_slot] = lane_r & phase_next[8];
      lane1_a_select_next[18 + lane_slot] = lane_r & (phase_next[1] | phase_next[6]);
      lane1_a_select_next[20 + lane_slot] = lane_r & phase_next[2];
      lane1_a_select_next[22 + lane_slot] = lane_r & (phase_next[3] | phase_next[7]);
      lane1_a_select_next[24 + lane_slot] = lane_r & phase_next[5];
      lane1_b_select_next[9] = lane_r & phase_next[0];
      lane1_b_select_next[10] = lane_r & phase_next[4];
      lane1_b_select_next[11] = lane_r & phase_next[8];
      lane1_b_select_next[12] = lane_r & (phase_next[1] | phase_next[3]);
      lane1_b_select_next[13] = lane_r & (phase_next[2] | phase_next[5] | phase_next[6] | phase_next[7]);
      lane1_c_select_next[1] = lane_r & phase_next[0];
      lane1_c_select_next[4] = lane_r & phase_next[1];
      lane1_c_select_next[5] = lane_r & phase_next[3];
    end

    assign lane2_a_select_next = '0;
    assign lane2_b_select_next = '0;
    assign lane2_c_select_next = '0;

    // job history taps by kind
    logic e_job0;
    logic e_job1;
    logic e_job2;
    logic r_job0;
    logic r_job1;
    logic r_job2;

    assign e_job0 = seq_job_valid[0] & ~seq_job_region_job[0];
    assign e_job1 = seq_job_valid[1] & ~seq_job_region_job[1];
    assign e_job2 = seq_job_valid[2] & ~seq_job_region_job[2];
    assign r_job0 = seq_job_valid[0] & seq_job_region_job[0];
    assign r_job1 = seq_job_valid[1] & seq_job_region_job[1];
    assign r_job2 = seq_job_valid[2] & seq_job_region_job[2];

    // The first eye's reciprocal is in the output register at offset 11 of the
    // first E job (phase 2), the second eye's one cycle later (offset 3 of the
    // second E job, phase 3). Each is read until offset 14 of its own E job.
    assign rdet_first_load = seq_phase[2] & e_job1 & ~seq_job_slot[1];
    assign rdet_second_load = seq_phase[3] & e_job0 & seq_job_slot[0];

    // Slot registers: lane 0 offset 0 (mza, offx), lane 0 offset 4 (p of z),
    // lane 1 offset 0 (mzb, offy), lane 1 offset 11 (t2) and lane 1 offset 4
    // (p of w1), each loaded in the cycle its result sits in the lane result
    // register.
    assign slot_load[0] = seq_phase[4] & seq_job_valid[0];
    assign slot_load[1] = seq_phase[8] & r_job0;
    assign slot_load[2] = seq_phase[4] & seq_job_valid[0];
    assign slot_load[3] = seq_phase[6] & e_job1;
    assign slot_load[4] = seq_phase[8] & r_job0;

    // eye context: the q pair at offset 16, z at 18, w1 at 19, w2 at 20
    assign mza_load = 2'b00;
    assign q_load[0] = seq_phase[7] & e_job1 & ~seq_job_slot[1];
    assign q_load[1] = seq_phase[7] & e_job1 & seq_job_slot[1];
    assign z_load[0] = seq_phase[0] & e_job2 & ~seq_job_slot[2];
    assign z_load[1] = seq_phase[0] & e_job2 & seq_job_slot[2];
    assign weight1_load[0] = seq_phase[1] & e_job2 & ~seq_job_slot[2];
    assign weight1_load[1] = seq_phase[1] & e_job2 & seq_job_slot[2];
    assign weight2_load[0] = seq_phase[2] & e_job2 & ~seq_job_slot[2];
    assign weight2_load[1] = seq_phase[2] & e_job2 & seq_job_slot[2];

    // x0, ox, y0 and oy load together before offset 0 for the upcoming R job,
    // sx and sy at offset 10 (job 1, phase 1) for offsets 11 to 16.
    assign early_load = seq_phase[LAST] & upcoming_region_job;
    assign early_column = 1'b1;
    assign early_slot = upcoming_slot;
    assign early_parity = seq_parity;
    assign early_eye = upcoming_eye;
    assign early_region = upcoming_region;

    assign scale_load = seq_phase[1] & r_job1;
    assign scale_parity = seq_job_parity[1];
    assign scale_eye = seq_job_eye[1];
    assign scale_region = seq_job_region[1];

    // R results leave the last FMA stage at offsets 13, 14, 15, 17, 18 and 19,
    // lanes 0 and 1 together
    assign gather_load0[0] = seq_phase[4] & r_job1 & ~seq_job_eye[1];
    assign gather_load0[1] = seq_phase[4] & r_job1 & seq_job_eye[1];
    assign gather_load1[0] = seq_phase[5] & r_job1 & ~seq_job_eye[1];
    assign gather_load1[1] = seq_phase[5] & r_job1 & seq_job_eye[1];
    assign gather_load2[0] = seq_phase[6] & r_job1 & ~seq_job_eye[1];
    assign gather_load2[1] = seq_phase[6] & r_job1 & seq_job_eye[1];
    assign gather_load3[0] = seq_phase[8] & r_job1 & ~seq_job_eye[1];
    assign gather_load3[1] = seq_phase[8] & r_job1 & seq_job_eye[1];
    assign gather_load4[0] = seq_phase[0] & r_job2 & ~seq_job_eye[2];
    assign gather_load4[1] = seq_phase[0] & r_job2 & seq_job_eye[2];
    assign gather_load5[0] = seq_phase[1] & r_job2 & ~seq_job_eye[2];
    assign gather_load5[1] = seq_phase[1] & r_job2 & seq_job_eye[2];
    assign gather_parity = seq_job_parity[1];
    assign gather_region = seq_job_region[1];

    // eye_write is registered from offset 18, the descriptor loads at offset 19
    // with the last results
    assign write_strobe_next[0] = seq_phase[0] & r_job2 & ~seq_job_eye[2];
    assign write_strobe_next[1] = seq_phase[0] & r_job2 & seq_job_eye[2];
    assign write_entry = seq_job_entry[2];
    assign desc_load = seq_phase[1] & r_job2;
    assign desc_eye = seq_job_eye[2];
    assign desc_region = seq_job_region[2];
    assign desc_parity = seq_job_parity[2];
    assign desc_last = seq_job_last[2];
  end

  // an acceptance outside the window would lose the triangle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!accept || (seq_phase[LAST-1] && !pending_any))
        else $error("accept outside the job slot window");
    end
  end

  // the operand muxes are AND-OR trees, so two selects at once would mix operands
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(lane0_a_select_next) && $onehot0(lane0_b_select_next) && $onehot0(lane0_c_select_next) &&
              $onehot0(lane1_a_select_next) && $onehot0(lane1_b_select_next) && $onehot0(lane1_c_select_next) &&
              $onehot0(lane2_a_select_next) && $onehot0(lane2_b_select_next) && $onehot0(lane2_c_select_next))
        else $error("more than one operand select of a lane in one cycle");
    end
  end

endmodule
