// Triangle context of the plane path and the broadcast registers of the R jobs
//
// The values that R jobs and the descriptor read (x0, y0, z0, q0, edges, tag,
// set, det sign) are kept in two copies that alternate by triangle. Both load
// in the cycle after acceptance (c0+1), and the first E job starts at c0+2. The
// E job constants are kept once per eye slot, because the next triangle's load
// always comes after the last E job has read them: with three lanes the second
// E job reads them last at offset 17 (c0+25), and the next acceptance is never
// before c0+24 when both eyes are kept, so its load is seen from c0+26, nor
// before c0+18 when only the first is (last read c0+19). With two lanes the
// last reads are at offset 16 (c0+27 and c0+18) against acceptances at c0+36
// and c0+27. The broadcast registers take the region's offset, scale and the
// vertex position of the job one cycle before the lanes read them.
module tsu_plane_context
  import tsu_pkg::*;
(
  input  logic          clk,
  input  logic          scan_en,

  // the cycle after acceptance
  input  logic          accepted,
  input  logic          accept_parity,
  input  logic          tri_first_eye,
  input  logic [5:0]    tri_tag,
  input  logic          tri_set,
  input  logic [200:0]  tri_edges0,
  input  logic [200:0]  tri_edges1,
  input  logic [1:0]    tri_det_negative,
  input  logic [447:0]  tri_const0,
  input  logic [447:0]  tri_const1,

  input  logic [1535:0] region_params,

  // E job constants, words 4 to 13 (dx1 lowest), per eye slot
  output logic [319:0]  constants_first,
  output logic [319:0]  constants_second,

  // z0 and q0, index slot*2 + copy
  output logic [127:0]  base_z,
  output logic [127:0]  base_q,

  // broadcast registers
  input  logic          early_load,
  input  logic          early_column,
  input  logic          early_slot,
  input  logic          early_parity,
  input  logic          early_eye,
  input  logic [3:0]    early_region,
  input  logic          scale_load,
  input  logic          scale_parity,
  input  logic          scale_eye,
  input  logic [3:0]    scale_region,
  output logic [31:0]   bc_position,
  output logic [31:0]   bc_offset,
  output logic [31:0]   bc_position_row,
  output logic [31:0]   bc_offset_row,
  output logic [31:0]   bc_sx,
  output logic [31:0]   bc_sy,

  // fields of the write and descriptor stage
  input  logic          gather_parity,
  output logic [5:0]    gather_tag,
  output logic          gather_set,
  input  logic          desc_parity,
  input  logic          desc_eye,
  output logic [200:0]  desc_edges,
  output logic [5:0]    desc_tag,
  output logic          desc_det_negative,
  output logic          desc_set
);

  function automatic logic [1:0] region_column(input logic [3:0] region);
    case (region)
      4'd1, 4'd4, 4'd7: region_column = 2'd1;
      4'd2, 4'd5, 4'd8: region_column = 2'd2;
      default: region_column = 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] region_row(input logic [3:0] region);
    case (region)
      4'd3, 4'd4, 4'd5: region_row = 2'd1;
      4'd6, 4'd7, 4'd8: region_row = 2'd2;
      default: region_row = 2'd0;
    endcase
  endfunction

  // eye slots at acceptance
  logic [447:0] accept_first;
  logic [447:0] accept_second;

  assign accept_first = tri_first_eye ? tri_const1 : tri_const0;
  assign accept_second = tri_first_eye ? tri_const0 : tri_const1;

  // E job constants, one copy
  logic constants_clk;

  tsu_clock_gate u_constants_gate (
    .clk(clk),
    .enable(accepted),
    .scan_en(scan_en),
    .gated_clk(constants_clk)
  );

  logic [319:0] ctx_constants_first;
  logic [319:0] ctx_constants_second;

  always_ff @(posedge constants_clk) begin
    ctx_constants_first <= accept_first[447:128];
    ctx_constants_second <= accept_second[447:128];
  end

  assign constants_first = ctx_constants_first;
  assign constants_second = ctx_constants_second;

  // Two copies by triangle. With three lanes a copy is reloaded by the triangle
  // after next, at the earliest in the cycle that ends offset 23 of the last R
  // job that reads it (one-eye triangle of 3 jobs in between), which still sees
  // the old value. With two lanes that reload comes 15 cycles after the last read.
  logic copy0_clk;
  logic copy1_clk;

  tsu_clock_gate u_copy0_gate (
    .clk(clk),
    .enable(accepted & ~accept_parity),
    .scan_en(scan_en),
    .gated_clk(copy0_clk)
  );

  tsu_clock_gate u_copy1_gate (
    .clk(clk),
    .enable(accepted & accept_parity),
    .scan_en(scan_en),
    .gated_clk(copy1_clk)
  );

  logic [127:0] ctx_base_first0;
  logic [127:0] ctx_base_second0;
  logic [200:0] ctx_edges0_copy0;
  logic [200:0] ctx_edges1_copy0;
  logic [5:0]   ctx_tag0;
  logic         ctx_set0;
  logic [1:0]   ctx_det_negative0;
  logic [127:0] ctx_base_first1;
  logic [127:0] ctx_base_second1;
  logic [200:0] ctx_edges0_copy1;
  logic [200:0] ctx_edges1_copy1;
  logic [5:0]   ctx_tag1;
  logic         ctx_set1;
  logic [1:0]   ctx_det_negative1;

  always_ff @(posedge copy0_clk) begin
    ctx_base_first0 <= accept_first[127:0];
    ctx_base_second0 <= accept_second[127:0];
    ctx_edges0_copy0 <= tri_edges0;
    ctx_edges1_copy0 <= tri_edges1;
    ctx_tag0 <= tri_tag;
    ctx_set0 <= tri_set;
    ctx_det_negative0 <= tri_det_negative;
  end

  always_ff @(posedge copy1_clk) begin
    ctx_base_first1 <= accept_first[127:0];
    ctx_base_second1 <= accept_second[127:0];
    ctx_edges0_copy1 <= tri_edges0;
    ctx_edges1_copy1 <= tri_edges1;
    ctx_tag1 <= tri_tag;
    ctx_set1 <= tri_set;
    ctx_det_negative1 <= tri_det_negative;
  end

  // z0 and q0 are words 2 and 3
  assign base_z = {ctx_base_second1[95:64], ctx_base_second0[95:64], ctx_base_first1[95:64], ctx_base_first0[95:64]};
  assign base_q = {ctx_base_second1[127:96], ctx_base_second0[127:96], ctx_base_first1[127:96], ctx_base_first0[127:96]};

  // Early broadcast. With three lanes x0 and ox load before offset 2 and y0 and
  // oy before offset 7, into one register pair. Each value is read in the cycle
  // after its load, and y0/oy lives for that one cycle only, because the next R
  // job loads x0/ox at the end of it. With two lanes offx and offy both run at
  // offset 0, so the row pair has registers of its own and both pairs load
  // together.
  logic [63:0]  early_base;
  logic         early_set;
  logic [383:0] early_params;
  logic [1:0]   early_column_index;
  logic [1:0]   early_row_index;
  logic [31:0]  early_position;
  logic [31:0]  early_offset;
  logic [31:0]  early_row_offset;

  always_comb begin
    case ({early_parity, early_slot})
      2'b00: early_base = ctx_base_first0[63:0];
      2'b01: early_base = ctx_base_second0[63:0];
      2'b10: early_base = ctx_base_first1[63:0];
      default: early_base = ctx_base_second1[63:0];
    endcase
  end

  assign early_set = early_parity ? ctx_set1 : ctx_set0;
  assign early_params = region_params[{early_set, early_eye} * 384 +: 384];
  assign early_column_index = region_column(early_region);
  assign early_row_index = region_row(early_region);
  assign early_row_offset = early_params[(9 + 32'(early_row_index)) * 32 +: 32];
  assign early_position = early_column ? early_base[31:0] : early_base[63:32];
  assign early_offset = early_column ? early_params[(3 + 32'(early_column_index)) * 32 +: 32] : early_row_offset;

  logic early_clk;

  tsu_clock_gate u_early_gate (
    .clk(clk),
    .enable(early_load),
    .scan_en(scan_en),
    .gated_clk(early_clk)
  );

  always_ff @(posedge early_clk) begin
    bc_position <= early_position;
    bc_offset <= early_offset;
  end

  if (LANES == 2) begin : g_row
    always_ff @(posedge early_clk) begin
      bc_position_row <= early_base[63:32];
      bc_offset_row <= early_row_offset;
    end
  end else begin : g_no_row
    assign bc_position_row = '0;
    assign bc_offset_row = '0;
  end

  // Scale broadcast, loaded at offset 13 and read from 14 to 19 with three
  // lanes, loaded at offset 10 and read from 11 to 16 with two. The next R job
  // reloads it one job interval later, at the end of the last read.
  logic         scale_set;
  logic [383:0] scale_params;
  logic [1:0]   scale_column_index;
  logic [1:0]   scale_row_index;

  assign scale_set = scale_parity ? ctx_set1 : ctx_set0;
  assign scale_params = region_params[{scale_set, scale_eye} * 384 +: 384];
  assign scale_column_index = region_column(scale_region);
  assign scale_row_index = region_row(scale_region);

  logic scale_clk;

  tsu_clock_gate u_scale_gate (
    .clk(clk),
    .enable(scale_load),
    .scan_en(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    bc_sx <= scale_params[scale_column_index * 32 +: 32];
    bc_sy <= scale_params[(6 + 32'(scale_row_index)) * 32 +: 32];
  end

  // write and descriptor fields
  assign gather_tag = gather_parity ? ctx_tag1 : ctx_tag0;
  assign gather_set = gather_parity ? ctx_set1 : ctx_set0;
  assign desc_tag = desc_parity ? ctx_tag1 : ctx_tag0;
  assign desc_set = desc_parity ? ctx_set1 : ctx_set0;

  always_comb begin
    case ({desc_parity, desc_eye})
      2'b00: desc_edges = ctx_edges0_copy0;
      2'b01: desc_edges = ctx_edges1_copy0;
      2'b10: desc_edges = ctx_edges0_copy1;
      default: desc_edges = ctx_edges1_copy1;
    endcase
  end

  assign desc_det_negative = desc_parity ? ctx_det_negative1[desc_eye] : ctx_det_negative0[desc_eye];

endmodule
