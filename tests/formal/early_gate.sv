// Both sides of the early gate proof: the plane path with and without its environment model

// Every 32-bit word of the triangle constants and region parameters is one free bit repeated,
// because pdr does not finish with full words. The early registers take bit k of a word into
// bit k and no control reads these words, so a difference with full words also shows here.
function automatic logic [447:0] spread_constants(input logic [13:0] bits);
  for (int word = 0; word < 14; word++) begin
    spread_constants[word * 32 +: 32] = {32{bits[word]}};
  end
endfunction

function automatic logic [767:0] spread_params(input logic [23:0] bits);
  for (int word = 0; word < 24; word++) begin
    spread_params[word * 32 +: 32] = {32{bits[word]}};
  end
endfunction

// Original side, holding the only copy of the acceptance and region set model
module plane_env
  import tsu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // triangle at acceptance
  input  logic          arm,
  input  logic          last_beat,
  input  logic [1:0]    tri_kept,
  input  logic          tri_first_eye,
  input  logic [8:0]    tri_mask0,
  input  logic [8:0]    tri_mask1,
  input  logic [5:0]    tri_tag,
  input  logic          tri_set,
  input  logic [200:0]  tri_edges0,
  input  logic [200:0]  tri_edges1,
  input  logic [1:0]    tri_det_negative,
  input  logic [13:0]   const_bits0,
  input  logic [13:0]   const_bits1,
  input  logic [34:0]   det_first,
  input  logic [34:0]   det_second,
  input  logic [5:0]    entry_next0,
  input  logic [5:0]    entry_next1,

  // commits
  input  logic [1:0]    commit,
  input  logic [23:0]   commit_bits,
  input  logic [511:0]  region_bounds,

  output logic          accept,
  output logic          accepted,
  output logic [1535:0] region_params,
  output logic          accept_slot_next,
  output logic [1:0]    entry_take,
  output logic          plane_close,
  output logic          plane_close_set,
  output logic [1:0]    eye_write,
  output logic [5:0]    eye_write_entry0,
  output logic [5:0]    eye_write_entry1,
  output logic [511:0]  eye_write_data0,
  output logic [511:0]  eye_write_data1,
  output logic          desc_valid,
  output logic [255:0]  desc_data
);

  // The input stage arms accept one cycle ahead, only with accept_slot_next and never
  // during a pipeline clear. Its other arming terms are left free.
  logic env_armed;

  always_ff @(posedge clk) begin
    env_armed <= ~rst & arm & accept_slot_next;
  end

  assign accept = last_beat & env_armed;

  // The input stage registers accept, and the plane path loads its context a cycle later.
  always_ff @(posedge clk) begin
    accepted <= ~rst & accept;
  end

  // A set may load unless a triangle of it was accepted after the sequencer last offered an
  // acceptance slot. The region sets load a set only when none of its triangles is in flight,
  // and a triangle is in flight from its opening, before acceptance, to its plane close, which
  // comes after its last R job has started and so after the next offered slot. Every load the
  // region sets make is therefore allowed here, and more: the pipeline clear empties the
  // model although the region sets keep their counts. The set is the one that the context
  // takes with accepted, since the inputs here are free in every cycle.
  logic [1:0]   env_busy;
  logic [767:0] env_params [2];

  for (genvar set = 0; set < 2; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (rst) begin
        env_busy[set] <= 1'b0;
      end else if (accepted && tri_set == set) begin
        env_busy[set] <= 1'b1;
      end else if (accept_slot_next) begin
        env_busy[set] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (commit[set] && !env_busy[set]) begin
        env_params[set] <= spread_params(commit_bits);
      end
    end

    assign region_params[set * 768 +: 768] = env_params[set];
  end

  tsu_plane_path u_plane_path (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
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
    .tri_const0(spread_constants(const_bits0)),
    .tri_const1(spread_constants(const_bits1)),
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

endmodule

// Mutant side, taking accept, accepted and region_params from the original side
module plane_bare
  import tsu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // environment inputs of the other side, unused here
  input  logic          arm,
  input  logic          last_beat,
  input  logic [1:0]    commit,
  input  logic [23:0]   commit_bits,

  input  logic [1:0]    tri_kept,
  input  logic          tri_first_eye,
  input  logic [8:0]    tri_mask0,
  input  logic [8:0]    tri_mask1,
  input  logic [5:0]    tri_tag,
  input  logic          tri_set,
  input  logic [200:0]  tri_edges0,
  input  logic [200:0]  tri_edges1,
  input  logic [1:0]    tri_det_negative,
  input  logic [13:0]   const_bits0,
  input  logic [13:0]   const_bits1,
  input  logic [34:0]   det_first,
  input  logic [34:0]   det_second,
  input  logic [5:0]    entry_next0,
  input  logic [5:0]    entry_next1,
  input  logic [511:0]  region_bounds,

  input  logic          accept,
  input  logic          accepted,
  input  logic [1535:0] region_params,
  output logic          accept_slot_next,
  output logic [1:0]    entry_take,
  output logic          plane_close,
  output logic          plane_close_set,
  output logic [1:0]    eye_write,
  output logic [5:0]    eye_write_entry0,
  output logic [5:0]    eye_write_entry1,
  output logic [511:0]  eye_write_data0,
  output logic [511:0]  eye_write_data1,
  output logic          desc_valid,
  output logic [255:0]  desc_data
);

  tsu_plane_path u_plane_path (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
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
    .tri_const0(spread_constants(const_bits0)),
    .tri_const1(spread_constants(const_bits1)),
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

endmodule
