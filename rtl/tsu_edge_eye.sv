// Edge equations, determinant and exact region coverage of one eye
//
// Edge 2 (vertices 0 and 1) and its constant are formed after beat 2, edges 0
// and 1 and the determinant after beat 4. The coverage test then tests one
// corner per edge and region: six multipliers form the nine A*x and nine B*y
// products of the chosen corners over three cycles, one column and one row
// per cycle, and the 27 edge sums are signed in one stage.
module tsu_edge_eye (
  input  logic               clk,
  input  logic               scan_en,

  // beats in the port register and the coverage schedule
  input  logic               beat0,
  input  logic               beat2,
  input  logic               beat4,
  input  logic               stage_edge2,
  input  logic [7:1]         stage,
  input  logic signed [15:0] position_x,
  input  logic signed [15:0] position_y,
  input  logic [127:0]       bounds,

  output logic [200:0]       edges,
  output logic [34:0]        det,
  output logic [8:0]         mask,
  output logic               kept,
  output logic [3:0]         count,
  output logic [31:0]        x0_float,
  output logic [31:0]        y0_float,
  output logic [31:0]        dx1_float,
  output logic [31:0]        dy1_float,
  output logic [31:0]        dx2_float,
  output logic [31:0]        dy2_float
);

  // ------------------------------------------------------------ vertices

  logic signed [15:0] x0;
  logic signed [15:0] y0;
  logic signed [15:0] x1;
  logic signed [15:0] y1;
  logic               clk_vertex0;
  logic               clk_vertex1;

  tsu_clock_gate u_gate_vertex0 (.clk(clk), .enable(beat0), .scan_en(scan_en), .gated_clk(clk_vertex0));
  tsu_clock_gate u_gate_vertex1 (.clk(clk), .enable(beat2), .scan_en(scan_en), .gated_clk(clk_vertex1));

  always_ff @(posedge clk_vertex0) begin
    x0 <= position_x;
    y0 <= position_y;
  end

  // edge 2 from vertices 0 and 1
  logic signed [16:0] a2;
  logic signed [16:0] b2;

  always_ff @(posedge clk_vertex1) begin
    x1 <= position_x;
    y1 <= position_y;
    a2 <= 17'(y0) - 17'(position_y);
    b2 <= 17'(position_x) - 17'(x0);
  end

  // edges 0 and 1 and the bounding box, from vertex 2 in the port register
  logic signed [16:0] a0;
  logic signed [16:0] b0;
  logic signed [16:0] a1;
  logic signed [16:0] b1;
  logic signed [15:0] x_min;
  logic signed [15:0] x_max;
  logic signed [15:0] y_min;
  logic signed [15:0] y_max;
  logic signed [15:0] x_min_next;
  logic signed [15:0] x_max_next;
  logic signed [15:0] y_min_next;
  logic signed [15:0] y_max_next;
  logic               clk_vertex2;

  always_comb begin
    x_min_next = (x0 < x1) ? x0 : x1;
    x_max_next = (x0 < x1) ? x1 : x0;
    y_min_next = (y0 < y1) ? y0 : y1;
    y_max_next = (y0 < y1) ? y1 : y0;
    if (position_x < x_min_next) begin
      x_min_next = position_x;
    end
    if (position_x > x_max_next) begin
      x_max_next = position_x;
    end
    if (position_y < y_min_next) begin
      y_min_next = position_y;
    end
    if (position_y > y_max_next) begin
      y_max_next = position_y;
    end
  end

  tsu_clock_gate u_gate_vertex2 (.clk(clk), .enable(beat4), .scan_en(scan_en), .gated_clk(clk_vertex2));

  always_ff @(posedge clk_vertex2) begin
    a0 <= 17'(y1) - 17'(position_y);
    b0 <= 17'(position_x) - 17'(x1);
    a1 <= 17'(position_y) - 17'(y0);
    b1 <= 17'(x0) - 17'(position_x);
    x_min <= x_min_next;
    x_max <= x_max_next;
    y_min <= y_min_next;
    y_max <= y_max_next;
  end

  // ------------------------------------------------------------ region bounds

  logic signed [15:0] col [4];
  logic signed [15:0] row [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      col[i] = bounds[16 * i +: 16];
      row[i] = bounds[64 + 16 * i +: 16];
    end
  end

  // clipped corners and overlap of each column and row
  logic signed [15:0] x_low [3];
  logic signed [15:0] x_high [3];
  logic signed [15:0] y_low [3];
  logic signed [15:0] y_high [3];
  logic [2:0]         col_overlap;
  logic [2:0]         row_overlap;
  logic signed [15:0] x_low_next [3];
  logic signed [15:0] x_high_next [3];
  logic signed [15:0] y_low_next [3];
  logic signed [15:0] y_high_next [3];
  logic [2:0]         col_overlap_next;
  logic [2:0]         row_overlap_next;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      x_low_next[i] = (col[i] > x_min) ? col[i] : x_min;
      x_high_next[i] = (col[i + 1] < x_max) ? col[i + 1] : x_max;
      y_low_next[i] = (row[i] > y_min) ? row[i] : y_min;
      y_high_next[i] = (row[i + 1] < y_max) ? row[i + 1] : y_max;
      col_overlap_next[i] = (col[i] < col[i + 1]) & (col[i] <= x_max) & (col[i + 1] > x_min);
      row_overlap_next[i] = (row[i] < row[i + 1]) & (row[i] <= y_max) & (row[i + 1] > y_min);
    end
  end

  // ------------------------------------------------------------ multipliers

  logic signed [16:0] multiplicand [6];
  logic signed [15:0] multiplier [6];
  logic signed [24:0] partial_low [6];
  logic signed [24:0] partial_high [6];
  logic               corner_high [6];
  logic signed [15:0] corner [6];

  // corner maximising s*(A*x + B*y): the high side when A (or B) has the sign of det
  always_comb begin
    corner_high[0] = a0[16] == det[34];
    corner_high[1] = a1[16] == det[34];
    corner_high[2] = a2[16] == det[34];
    corner_high[3] = b0[16] == det[34];
    corner_high[4] = b1[16] == det[34];
    corner_high[5] = b2[16] == det[34];
    for (int k = 0; k < 3; k++) begin
      corner[k] = 16'd0;
      corner[k + 3] = 16'd0;
      for (int g = 0; g < 3; g++) begin
        if (stage[g + 2]) begin
          corner[k] = corner_high[k] ? x_high[g] : x_low[g];
          corner[k + 3] = corner_high[k + 3] ? y_high[g] : y_low[g];
        end
      end
    end
  end

  // operands: edge constants after beats 2 and 4, then the corner products
  always_comb begin
    multiplicand[0] = beat2 ? 17'(x0) : (beat4 ? 17'(x1) : a0);
    multiplier[0] = (beat2 | beat4) ? position_y : corner[0];
    multiplicand[1] = (beat2 | beat4) ? 17'(position_x) : a1;
    multiplier[1] = beat2 ? y0 : (beat4 ? y1 : corner[1]);
    multiplicand[2] = beat4 ? 17'(position_x) : a2;
    multiplier[2] = beat4 ? y0 : corner[2];
    multiplicand[3] = beat4 ? 17'(x0) : b0;
    multiplier[3] = beat4 ? position_y : corner[3];
    multiplicand[4] = b1;
    multiplier[4] = corner[4];
    multiplicand[5] = b2;
    multiplier[5] = corner[5];
  end

  for (genvar i = 0; i < 6; i++) begin : g_multiplier
    tsu_edge_multiplier u_multiplier (
      .clk(clk),
      .multiplicand(multiplicand[i]),
      .multiplier(multiplier[i]),
      .partial_low(partial_low[i]),
      .partial_high(partial_high[i])
    );
  end

  // products as 35-bit terms, high partial shifted by a byte
  logic signed [34:0] term_low [6];
  logic signed [34:0] term_high [6];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      term_low[i] = 35'(partial_low[i]);
      term_high[i] = 35'(partial_high[i]) <<< 8;
    end
  end

  // ------------------------------------------------------------ edge constants

  logic signed [32:0] c0;
  logic signed [32:0] c1;
  logic signed [32:0] c2;
  logic signed [34:0] pair01_sum;
  logic signed [34:0] pair23_sum;
  logic signed [34:0] det_sum;
  logic               clk_edge2;
  logic               clk_edges;

  // multipliers 0 and 1 give C2 after beat 2 and C0 after beat 4
  assign pair01_sum = term_high[0] + term_low[0] - term_high[1] - term_low[1];
  assign pair23_sum = term_high[2] + term_low[2] - term_high[3] - term_low[3];
  assign det_sum = term_high[0] + term_low[0] - term_high[1] - term_low[1] + term_high[2] + term_low[2] - term_high[3] - term_low[3] + 35'(c2);

  tsu_clock_gate u_gate_edge2 (.clk(clk), .enable(stage_edge2), .scan_en(scan_en), .gated_clk(clk_edge2));
  tsu_clock_gate u_gate_edges (.clk(clk), .enable(stage[1]), .scan_en(scan_en), .gated_clk(clk_edges));

  always_ff @(posedge clk_edge2) begin
    c2 <= pair01_sum[32:0];
  end

  always_ff @(posedge clk_edges) begin
    c0 <= pair01_sum[32:0];
    c1 <= pair23_sum[32:0];
    det <= det_sum;
    for (int i = 0; i < 3; i++) begin
      x_low[i] <= x_low_next[i];
      x_high[i] <= x_high_next[i];
      y_low[i] <= y_low_next[i];
      y_high[i] <= y_high_next[i];
    end
    col_overlap <= col_overlap_next;
    row_overlap <= row_overlap_next;
  end

  assign edges = {c2, b2, a2, c1, b1, a1, c0, b0, a0};

  // ------------------------------------------------------------ positions in FP32

  logic [31:0] x0_next;
  logic [31:0] y0_next;
  logic [31:0] b2_float;
  logic [31:0] a2_float;
  logic [31:0] b1_float;
  logic [31:0] a1_float;

  tsu_edge_to_float u_float_x0 (.value(17'(x0)), .result(x0_next));
  tsu_edge_to_float u_float_y0 (.value(17'(y0)), .result(y0_next));
  tsu_edge_to_float u_float_b2 (.value(b2), .result(b2_float));
  tsu_edge_to_float u_float_a2 (.value(a2), .result(a2_float));
  tsu_edge_to_float u_float_b1 (.value(b1), .result(b1_float));
  tsu_edge_to_float u_float_a1 (.value(a1), .result(a1_float));

  // dx1 = B2, dy1 = -A2, dx2 = -B1, dy2 = A1; a zero keeps its positive sign
  always_ff @(posedge clk_edge2) begin
    x0_float <= x0_next;
    y0_float <= y0_next;
    dx1_float <= b2_float;
    dy1_float <= {a2_float[31] ^ (|a2_float[30:0]), a2_float[30:0]};
  end

  always_ff @(posedge clk_edges) begin
    dx2_float <= {b1_float[31] ^ (|b1_float[30:0]), b1_float[30:0]};
    dy2_float <= a1_float;
  end

  // ------------------------------------------------------------ corner sums

  // Both terms are multiplied by the sign s of det, so an edge excludes a
  // region when their sum is negative: u = s*(A*x + C) and v = s*(B*y).
  logic               negate;
  logic [34:0]        flip;
  logic signed [32:0] edge_constant [3];
  logic signed [34:0] u_next [3];
  logic signed [34:0] v_next [3];

  assign negate = det[34];
  assign flip = {35{negate}};
  assign edge_constant[0] = c0;
  assign edge_constant[1] = c1;
  assign edge_constant[2] = c2;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      u_next[k] = (term_high[k] ^ flip) + (term_low[k] ^ flip) + (35'(edge_constant[k]) ^ flip) + 35'({negate, negate});
      v_next[k] = (term_high[k + 3] ^ flip) + (term_low[k + 3] ^ flip) + 35'({negate, 1'b0});
    end
  end

  logic signed [33:0] u [3][3];
  logic signed [31:0] v [3][3];

  for (genvar g = 0; g < 3; g++) begin : g_group
    logic signed [33:0] u_group [3];
    logic signed [31:0] v_group [3];
    logic               clk_group;

    tsu_clock_gate u_gate_group (.clk(clk), .enable(stage[g + 3]), .scan_en(scan_en), .gated_clk(clk_group));

    always_ff @(posedge clk_group) begin
      for (int k = 0; k < 3; k++) begin
        u_group[k] <= u_next[k][33:0];
        v_group[k] <= v_next[k][31:0];
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_edge
      assign u[k][g] = u_group[k];
      assign v[k][g] = v_group[k];
    end
  end

  // ------------------------------------------------------------ coverage mask

  logic [8:0] mask_next;
  logic [8:0] covered;
  logic       clk_mask;
  logic       clk_count;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        logic [34:0] edge_sum;
        logic        outside;
        outside = 1'b0;
        for (int k = 0; k < 3; k++) begin
          edge_sum = 35'(u[k][c]) + 35'(v[k][r]);
          outside = outside | edge_sum[34];
        end
        mask_next[3 * r + c] = col_overlap[c] & row_overlap[r] & ~outside;
      end
    end
  end

  tsu_clock_gate u_gate_mask (.clk(clk), .enable(stage[6]), .scan_en(scan_en), .gated_clk(clk_mask));

  always_ff @(posedge clk_mask) begin
    covered <= mask_next;
  end

  // kept eye, its regions and their number
  logic       kept_next;
  logic [3:0] count_next;

  assign kept_next = (det != 35'd0) & (covered != 9'd0);

  always_comb begin
    count_next = 4'd0;
    for (int i = 0; i < 9; i++) begin
      count_next = count_next + {3'd0, covered[i]};
    end
  end

  tsu_clock_gate u_gate_count (.clk(clk), .enable(stage[7]), .scan_en(scan_en), .gated_clk(clk_count));

  always_ff @(posedge clk_count) begin
    kept <= kept_next;
    mask <= kept_next ? covered : 9'd0;
    count <= kept_next ? count_next : 4'd0;
  end

endmodule
