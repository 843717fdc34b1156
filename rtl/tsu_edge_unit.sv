// Edge unit: both eyes' edges, determinants and coverage before the last beat
//
// The schedule runs from beat 4 in the port register (stage 1 is the next
// cycle) to stage 10, where the kept eyes and their region counts are
// registered, so coverage is known 11 cycles after beat 4. A new beat 0 stops
// the schedule of the triangle before it.
module tsu_edge_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat0,
  input  logic         beat2,
  input  logic         beat4,
  input  logic         beat2_next,
  input  logic         beat4_next,
  input  logic [255:0] port_data,
  input  logic         set,
  input  logic [511:0] region_bounds,

  output logic         done,
  output logic [1:0]   kept,
  output logic         first_eye,
  output logic [8:0]   mask0,
  output logic [8:0]   mask1,
  output logic [3:0]   count0,
  output logic [3:0]   count1,
  output logic [4:0]   count_total,
  output logic [200:0] edges0,
  output logic [200:0] edges1,
  output logic [1:0]   det_negative,
  output logic [34:0]  det_first,
  output logic [34:0]  det_second,
  output logic [191:0] position0,
  output logic [191:0] position1
);

  // schedule
  logic [1:0]  edge2_delay;
  logic        stage_edge2;
  logic [10:1] stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge2_delay <= 2'd0;
      stage <= 10'd0;
      done <= 1'b0;
    end else begin
      edge2_delay <= {edge2_delay[0], beat2};
      stage[1] <= beat4 & ~beat0;
      for (int i = 2; i < 11; i++) begin
        stage[i] <= stage[i - 1] & ~beat0;
      end
      done <= ~beat0 & (done | stage[10]);
    end
  end

  assign stage_edge2 = edge2_delay[1];

  // eyes
  logic [34:0] det [2];
  logic [3:0]  count [2];
  logic [8:0]  mask [2];
  logic [1:0]  kept_eye;
  logic [31:0] x0_float [2];
  logic [31:0] y0_float [2];
  logic [31:0] dx1_float [2];
  logic [31:0] dy1_float [2];
  logic [31:0] dx2_float [2];
  logic [31:0] dy2_float [2];
  logic [200:0] edges [2];

  for (genvar e = 0; e < 2; e++) begin : g_eye
    tsu_edge_eye u_eye (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .beat0(beat0),
      .beat2(beat2),
      .beat4(beat4),
      .beat2_next(beat2_next),
      .beat4_next(beat4_next),
      .stage_edge2(stage_edge2),
      .stage(stage),
      .position_x(port_data[96 * e +: 16]),
      .position_y(port_data[96 * e + 16 +: 16]),
      .set(set),
      .bounds_set0(region_bounds[128 * e +: 128]),
      .bounds_set1(region_bounds[256 + 128 * e +: 128]),
      .edges(edges[e]),
      .det(det[e]),
      .mask(mask[e]),
      .kept(kept_eye[e]),
      .count(count[e]),
      .x0_float(x0_float[e]),
      .y0_float(y0_float[e]),
      .dx1_float(dx1_float[e]),
      .dy1_float(dy1_float[e]),
      .dx2_float(dx2_float[e]),
      .dy2_float(dy2_float[e])
    );
  end

  // first kept eye and triangle totals
  assign kept = kept_eye;
  assign first_eye = ~kept_eye[0];
  assign mask0 = mask[0];
  assign mask1 = mask[1];
  assign count0 = count[0];
  assign count1 = count[1];
  assign count_total = {1'b0, count[0]} + {1'b0, count[1]};
  assign edges0 = edges[0];
  assign edges1 = edges[1];
  assign det_negative = {det[1][34], det[0][34]};
  // Two copies of eye 0's kept flag split the det_first select. They trail
  // kept by a cycle, which is before any acceptance can read det_first.
  logic [1:0] first_copy;

  always_ff @(posedge clk) begin
    first_copy <= {2{kept_eye[0]}};
  end

  assign det_first[17:0] = first_copy[0] ? det[0][17:0] : det[1][17:0];
  assign det_first[34:18] = first_copy[1] ? det[0][34:18] : det[1][34:18];
  assign det_second = det[1];
  assign position0 = {dy2_float[0], dx2_float[0], dy1_float[0], dx1_float[0], y0_float[0], x0_float[0]};
  assign position1 = {dy2_float[1], dx2_float[1], dy1_float[1], dx1_float[1], y0_float[1], x0_float[1]};

endmodule
