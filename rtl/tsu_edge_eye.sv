// Edge equations, determinant and exact region coverage of one eye
//
// Multiplier operands are registered, and each multiplier leaves a carry-save
// pair that the next cycle sums. Edge 2 and its constant come from beat 2,
// edges 0 and 1 from beat 4, and the determinant is the sum of the three
// constants a cycle after them. The coverage test takes one corner per edge
// and region: the multipliers form the A*x and B*y products of one column and
// one row per cycle, the next cycle adds the constants, and the 27 edge sums
// of a region are signed in one stage.
module tsu_edge_eye (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // beats, the decoded next beat and the coverage schedule
  input  logic               beat0,
  input  logic               beat2,
  input  logic               beat4,
  input  logic               beat2_next,
  input  logic               beat4_next,
  input  logic               stage_edge2,
  input  logic [10:1]        stage,
  input  logic signed [15:0] position_x,
  input  logic signed [15:0] position_y,
  input  logic               set,
  input  logic [127:0]       bounds_set0,
  input  logic [127:0]       bounds_set1,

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

  // One copy of the set flag per 16-bit field keeps the select fanout low.
  // The set is loaded when the triangle opens, long before the bounds are read.
  logic [7:0]         set_copy;
  logic signed [15:0] col [4];
  logic signed [15:0] row [4];

  always_ff @(posedge clk) begin
    set_copy <= {8{set}};
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      col[i] = set_copy[i] ? bounds_set1[16 * i +: 16] : bounds_set0[16 * i +: 16];
      row[i] = set_copy[i + 4] ? bounds_set1[64 + 16 * i +: 16] : bounds_set0[64 + 16 * i +: 16];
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

  // the upper corner is the last position inside the region, col[c+1] - 1
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      x_low_next[i] = (col[i] > x_min) ? col[i] : x_min;
      x_high_next[i] = (col[i + 1] <= x_max) ? col[i + 1] - 16'sd1 : x_max;
      y_low_next[i] = (row[i] > y_min) ? row[i] : y_min;
      y_high_next[i] = (row[i + 1] <= y_max) ? row[i + 1] - 16'sd1 : y_max;
      col_overlap_next[i] = (col[i] < col[i + 1]) & (col[i] <= x_max) & (col[i + 1] > x_min);
      row_overlap_next[i] = (row[i] < row[i + 1]) & (row[i] <= y_max) & (row[i + 1] > y_min);
    end
  end

  // ------------------------------------------------------------ operand registers

  // Beat picks, by bit: multiplicands x0 into 0 (beat 2), x1 into 0, position
  // x into 1, position x into 2 and x0 into 3; multipliers position y into 0,
  // y0 into 1 (beat 2), y1 into 1, y0 into 2 and position y into 3. Group
  // picks take the corners of one column and row, and corner_high tells which
  // corner of each group. Every pick is a register with at most 17 loads.
  logic [4:0] multiplicand_pick;
  logic [4:0] multiplier_pick;
  logic [3:0] coefficient_pick;
  logic [2:0] group_pick [6];
  logic [2:0] corner_high [6];
  logic       operand_load;
  logic       product_load;
  logic       clk_group_pick;

  // Operands load for beats 2 and 4 and in stages 4 to 6, and the products a
  // cycle later, which covers every cycle in which c2, c0, c1 or a corner
  // group takes a product. A beat 0 can only end these runs early.
  always_ff @(posedge clk) begin
    multiplicand_pick <= {beat4_next, beat4_next, beat2_next | beat4_next, beat4_next, beat2_next};
    multiplier_pick <= {beat4_next, beat4_next, beat4_next, beat2_next, beat2_next | beat4_next};
    coefficient_pick <= {~beat4_next, ~beat4_next, ~(beat2_next | beat4_next), ~(beat2_next | beat4_next)};
    operand_load <= beat2_next | beat4_next | stage[3] | stage[4] | stage[5];
    product_load <= operand_load;
  end

  // The group picks load from stage 3 until they are zero again, so they
  // always equal stage[5:3] of the cycle before, as with a free clock. The
  // gate also opens in reset to clear every copy. Only copy 0 keeps it open,
  // so a power-up with copy 0 at zero would otherwise carry the other copies'
  // random values into the operands of the first triangle.
  tsu_clock_gate u_gate_group_pick (.clk(clk), .enable(rst | stage[3] | (|group_pick[0])), .scan_en(scan_en), .gated_clk(clk_group_pick));

  always_ff @(posedge clk_group_pick) begin
    for (int i = 0; i < 6; i++) begin
      group_pick[i] <= stage[5:3];
    end
  end

  function automatic logic [16:0] pick17(input logic select, input logic [16:0] value);
    return value & {17{select}};
  endfunction

  function automatic logic [15:0] pick16(input logic select, input logic [15:0] value);
    return value & {16{select}};
  endfunction

  // C2 = x0*y1 - x1*y0 after beat 2, C0 = x1*y2 - x2*y1 and C1 = x2*y0 - x0*y2 after beat 4
  logic signed [16:0] multiplicand_next [4];
  logic signed [15:0] multiplier_next [6];
  logic signed [15:0] corner_low [6][3];
  logic signed [15:0] corner_top [6][3];

  always_comb begin
    multiplicand_next[0] = pick17(multiplicand_pick[0], 17'(x0)) | pick17(multiplicand_pick[1], 17'(x1)) | pick17(coefficient_pick[0], a0);
    multiplicand_next[1] = pick17(multiplicand_pick[2], 17'(position_x)) | pick17(coefficient_pick[1], a1);
    multiplicand_next[2] = pick17(multiplicand_pick[3], 17'(position_x)) | pick17(coefficient_pick[2], a2);
    multiplicand_next[3] = pick17(multiplicand_pick[4], 17'(x0)) | pick17(coefficient_pick[3], b0);

    for (int g = 0; g < 3; g++) begin
      for (int i = 0; i < 3; i++) begin
        corner_low[i][g] = x_low[g];
        corner_top[i][g] = x_high[g];
        corner_low[i + 3][g] = y_low[g];
        corner_top[i + 3][g] = y_high[g];
      end
    end
    for (int i = 0; i < 6; i++) begin
      multiplier_next[i] = 16'd0;
      for (int g = 0; g < 3; g++) begin
        multiplier_next[i] = multiplier_next[i] | pick16(group_pick[i][g], corner_high[i][g] ? corner_top[i][g] : corner_low[i][g]);
      end
    end
    multiplier_next[0] = multiplier_next[0] | pick16(multiplier_pick[0], position_y);
    multiplier_next[1] = multiplier_next[1] | pick16(multiplier_pick[1], y0) | pick16(multiplier_pick[2], y1);
    multiplier_next[2] = multiplier_next[2] | pick16(multiplier_pick[3], y0);
    multiplier_next[3] = multiplier_next[3] | pick16(multiplier_pick[4], position_y);
  end

  logic signed [16:0] multiplicand [6];
  logic signed [15:0] multiplier [6];
  logic               clk_operands;

  tsu_clock_gate u_gate_operands (.clk(clk), .enable(operand_load), .scan_en(scan_en), .gated_clk(clk_operands));

  always_ff @(posedge clk_operands) begin
    for (int i = 0; i < 4; i++) begin
      multiplicand[i] <= multiplicand_next[i];
    end
    multiplier <= multiplier_next;
  end

  // the last two multipliers only ever take B1 and B2
  assign multiplicand[4] = b1;
  assign multiplicand[5] = b2;

  // ------------------------------------------------------------ multipliers

  logic [32:0]  product_sum [6];
  logic [32:1]  product_carry [6];

  for (genvar i = 0; i < 6; i++) begin : g_multiplier
    tsu_edge_multiplier u_multiplier (
      .clk(clk),
      .scan_en(scan_en),
      .enable(product_load),
      .multiplicand(multiplicand[i]),
      .multiplier(multiplier[i]),
      .sum(product_sum[i]),
      .carry(product_carry[i])
    );
  end

  // ------------------------------------------------------------ edge constants

  // Every sum below is written as carry-save steps and a Kogge-Stone carry
  // tree. Synthesis made ripple adders of these multi-operand sums, which
  // missed the 0.833 ns clock by over 100 ps.
  function automatic logic [69:0] compress(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    logic [34:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[33:0], 1'b0, a ^ b ^ c};
  endfunction

  function automatic logic [34:0] prefix_add(input logic [34:0] a, input logic [34:0] b, input logic carry_in);
    logic [34:0] propagate;
    logic [34:0] group_generate;
    logic [34:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int span = 1; span < 35; span = span * 2) begin
      for (int i = 34; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    return propagate ^ {group_generate[33:0], carry_in};
  endfunction

  // difference of two carry-save products, whose biases cancel
  function automatic logic [32:0] product_difference(input logic [32:0] sum_a, input logic [32:1] carry_a,
                                                     input logic [32:0] sum_b, input logic [32:1] carry_b);
    logic [69:0] first;
    logic [69:0] second;
    logic [34:0] total;
    first = compress(35'(sum_a), 35'({carry_a, 1'b0}), 35'(~sum_b));
    second = compress(first[34:0], first[69:35], 35'({~carry_b, 1'b1}));
    total = prefix_add(second[34:0], second[69:35] | 35'd1, 1'b1);
    return total[32:0];
  endfunction

  logic signed [32:0] c0;
  logic signed [32:0] c1;
  logic signed [32:0] c2;
  logic               clk_edge2;
  logic               clk_edges;
  logic               clk_constants;
  logic               clk_det;

  tsu_clock_gate u_gate_edge2 (.clk(clk), .enable(stage_edge2), .scan_en(scan_en), .gated_clk(clk_edge2));
  tsu_clock_gate u_gate_edges (.clk(clk), .enable(stage[1]), .scan_en(scan_en), .gated_clk(clk_edges));
  tsu_clock_gate u_gate_constants (.clk(clk), .enable(stage[2]), .scan_en(scan_en), .gated_clk(clk_constants));
  tsu_clock_gate u_gate_det (.clk(clk), .enable(stage[3]), .scan_en(scan_en), .gated_clk(clk_det));

  always_ff @(posedge clk_edge2) begin
    c2 <= product_difference(product_sum[0], product_carry[0], product_sum[1], product_carry[1]);
  end

  always_ff @(posedge clk_edges) begin
    for (int i = 0; i < 3; i++) begin
      x_low[i] <= x_low_next[i];
      x_high[i] <= x_high_next[i];
      y_low[i] <= y_low_next[i];
      y_high[i] <= y_high_next[i];
    end
    col_overlap <= col_overlap_next;
    row_overlap <= row_overlap_next;
  end

  always_ff @(posedge clk_constants) begin
    c0 <= product_difference(product_sum[0], product_carry[0], product_sum[1], product_carry[1]);
    c1 <= product_difference(product_sum[2], product_carry[2], product_sum[3], product_carry[3]);
  end

  // determinant, its sign for the corner sums and the mask, and the corner
  // that maximises s*(A*x + B*y): high when A (or B) has the sign of det
  logic [34:0] det_next;
  logic [5:0]  coefficient_sign;
  logic        negative;
  logic [2:0]  negative_row;

  logic [69:0] det_pair;

  assign det_pair = compress(35'(c0), 35'(c1), 35'(c2));
  assign det_next = prefix_add(det_pair[34:0], det_pair[69:35], 1'b0);
  assign coefficient_sign = {b2[16], b1[16], b0[16], a2[16], a1[16], a0[16]};
  assign negative = det[34];

  always_ff @(posedge clk_det) begin
    det <= det_next;
    negative_row <= {3{det_next[34]}};
    for (int i = 0; i < 6; i++) begin
      corner_high[i] <= {3{coefficient_sign[i] == det_next[34]}};
    end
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

  // dx1 = B2, dy1 = -A2, dx2 = -B1, dy2 = A1; a zero keeps its positive sign.
  // The conversions have no register of their own: their integers hold until
  // the next triangle's beats, and the plane path's triangle context takes the
  // floats at acceptance, so the conversion lies in the context's load path.
  assign x0_float = x0_next;
  assign y0_float = y0_next;
  assign dx1_float = b2_float;
  assign dy1_float = {a2_float[31] ^ (|a2_float[30:0]), a2_float[30:0]};
  assign dx2_float = {b1_float[31] ^ (|b1_float[30:0]), b1_float[30:0]};
  assign dy2_float = a1_float;

  // ------------------------------------------------------------ corner sums

  // u = A*x + C and v = B*y for one column and row per cycle. With a negative
  // det, u is one less, so that the sign of u + v, inverted, tells s*(u + v) < 0.
  // The product bias less one is a constant, and the one comes back for a
  // positive det in the free low bit of the carry vector.
  logic signed [32:0] edge_constant [3];
  logic [33:0]        u_next [3];
  logic [31:0]        v_next [3];

  assign edge_constant[0] = c0;
  assign edge_constant[1] = c1;
  assign edge_constant[2] = c2;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [69:0] u_first;
      logic [69:0] u_second;
      logic [69:0] v_pair;
      logic [34:0] u_total;
      logic [34:0] v_total;
      u_first = compress(35'(product_sum[k]), 35'({product_carry[k], ~negative}), 35'(edge_constant[k]));
      u_second = compress(u_first[34:0], u_first[69:35], 35'h3_5555_FFFF);
      u_total = prefix_add(u_second[34:0], u_second[69:35], 1'b0);
      u_next[k] = u_total[33:0];
      v_pair = compress(35'(product_sum[k + 3][31:0]), 35'({product_carry[k + 3][31:1], 1'b0}), 35'h5556_0000);
      v_total = prefix_add(v_pair[34:0], v_pair[69:35], 1'b0);
      v_next[k] = v_total[31:0];
    end
  end

  logic signed [33:0] u [3][3];
  logic signed [31:0] v [3][3];

  for (genvar g = 0; g < 3; g++) begin : g_group
    logic signed [33:0] u_group [3];
    logic signed [31:0] v_group [3];
    logic               clk_group;

    tsu_clock_gate u_gate_group (.clk(clk), .enable(stage[g + 6]), .scan_en(scan_en), .gated_clk(clk_group));

    always_ff @(posedge clk_group) begin
      for (int k = 0; k < 3; k++) begin
        u_group[k] <= u_next[k];
        v_group[k] <= v_next[k];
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

  // one sum per region and edge, of which only the sign is used
  logic [2:0] edge_sign [9];

  for (genvar region = 0; region < 9; region++) begin : g_region
    for (genvar k = 0; k < 3; k++) begin : g_edge_sum
      logic [34:0] edge_sum;

      assign edge_sum = prefix_add(35'(u[k][region % 3]), 35'(v[k][region / 3]), 1'b0);
      assign edge_sign[region][k] = edge_sum[34];
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        logic outside;
        outside = |(edge_sign[3 * r + c] ^ {3{negative_row[r]}});
        mask_next[3 * r + c] = col_overlap[c] & row_overlap[r] & ~outside;
      end
    end
  end

  tsu_clock_gate u_gate_mask (.clk(clk), .enable(stage[9]), .scan_en(scan_en), .gated_clk(clk_mask));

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

  tsu_clock_gate u_gate_count (.clk(clk), .enable(stage[10]), .scan_en(scan_en), .gated_clk(clk_count));

  always_ff @(posedge clk_count) begin
    kept <= kept_next;
    mask <= kept_next ? covered : 9'd0;
    count <= kept_next ? count_next : 4'd0;
  end

endmodule
