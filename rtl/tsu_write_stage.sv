// Write and descriptor stage: gather registers of both eyes and the descriptor port
//
// An R job's twelve results leave the last FMA stage of lanes 1 and 2 at offsets
// 17 to 22, two per cycle, and each goes straight into its field of the job's
// eye, so every gather field has exactly one source. The banks write the
// gathered entry at the edge that ends offset 23, and the descriptor register
// loads at the same edge.
module tsu_write_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [31:0]  lane1_result_next,
  input  logic [31:0]  lane2_result_next,

  // gather loads per eye, for the results of offsets 14 to 19
  input  logic [1:0]   gather_load0,
  input  logic [1:0]   gather_load1,
  input  logic [1:0]   gather_load2,
  input  logic [1:0]   gather_load3,
  input  logic [1:0]   gather_load4,
  input  logic [1:0]   gather_load5,
  input  logic [3:0]   gather_region,
  input  logic [5:0]   gather_tag,
  input  logic         gather_set,
  input  logic [511:0] region_bounds,

  // eye banks
  input  logic [1:0]   write_strobe_next,
  input  logic [5:0]   write_entry,
  output logic [1:0]   eye_write,
  output logic [5:0]   eye_write_entry0,
  output logic [5:0]   eye_write_entry1,
  output logic [511:0] eye_write_data0,
  output logic [511:0] eye_write_data1,

  // descriptor
  input  logic         desc_load,
  input  logic         desc_eye,
  input  logic [3:0]   desc_region,
  input  logic [200:0] desc_edges,
  input  logic [5:0]   desc_tag,
  input  logic         desc_det_negative,
  input  logic         desc_set,
  input  logic         desc_last,
  output logic         desc_valid,
  output logic [255:0] desc_data,
  output logic         plane_close,
  output logic         plane_close_set
);

  logic [1:0] gather_column;
  logic [1:0] gather_row;

  always_comb begin
    case (gather_region)
      4'd1, 4'd4, 4'd7: gather_column = 2'd1;
      4'd2, 4'd5, 4'd8: gather_column = 2'd2;
      default: gather_column = 2'd0;
    endcase
  end

  always_comb begin
    case (gather_region)
      4'd3, 4'd4, 4'd5: gather_row = 2'd1;
      4'd6, 4'd7, 4'd8: gather_row = 2'd2;
      default: gather_row = 2'd0;
    endcase
  end

  // gather registers of each eye
  for (genvar eye = 0; eye < 2; eye++) begin : g_eye
    logic [1:0]   load [6];
    logic [127:0] bounds;
    logic [63:0]  scissor;

    assign load[0] = gather_load0;
    assign load[1] = gather_load1;
    assign load[2] = gather_load2;
    assign load[3] = gather_load3;
    assign load[4] = gather_load4;
    assign load[5] = gather_load5;

    // scissor {row[r+1], row[r], col[c+1], col[c]}
    assign bounds = region_bounds[{gather_set, eye[0]} * 128 +: 128];
    assign scissor = {bounds[64 + (32'(gather_row) + 1) * 16 +: 16], bounds[64 + 32'(gather_row) * 16 +: 16],
                      bounds[(32'(gather_column) + 1) * 16 +: 16], bounds[32'(gather_column) * 16 +: 16]};

    logic group_clk [6];

    for (genvar group = 0; group < 6; group++) begin : g_group
      tsu_clock_gate u_gather_gate (
        .clk(clk),
        .enable(load[group][eye]),
        .scan_en(scan_en),
        .gated_clk(group_clk[group])
      );
    end

    // a', b', c' of the z, q, w1 and w2 planes
    logic [31:0] gather_z_a;
    logic [31:0] gather_z_b;
    logic [31:0] gather_z_c;
    logic [31:0] gather_q_a;
    logic [31:0] gather_q_b;
    logic [31:0] gather_q_c;
    logic [31:0] gather_w1_a;
    logic [31:0] gather_w1_b;
    logic [31:0] gather_w1_c;
    logic [31:0] gather_w2_a;
    logic [31:0] gather_w2_b;
    logic [31:0] gather_w2_c;
    logic [63:0] gather_scissor;
    logic [5:0]  gather_tag_field;
    logic [3:0]  gather_region_field;

    // Offset 14 results, with the scissor, tag and region of the job. The next R
    // job of the same eye loads this group at the edge that ends offset 23, the
    // same edge at which the macros sample the entry, so the write still sees
    // the old values.
    always_ff @(posedge group_clk[0]) begin
      gather_w1_c <= lane1_result_next;
      gather_w1_a <= lane2_result_next;
      gather_scissor <= scissor;
      gather_tag_field <= gather_tag;
      gather_region_field <= gather_region;
    end

    always_ff @(posedge group_clk[1]) begin
      gather_w2_c <= lane1_result_next;
      gather_w1_b <= lane2_result_next;
    end

    always_ff @(posedge group_clk[2]) begin
      gather_z_c <= lane1_result_next;
      gather_w2_a <= lane2_result_next;
    end

    always_ff @(posedge group_clk[3]) begin
      gather_q_c <= lane1_result_next;
      gather_w2_b <= lane2_result_next;
    end

    always_ff @(posedge group_clk[4]) begin
      gather_z_a <= lane1_result_next;
      gather_q_a <= lane2_result_next;
    end

    always_ff @(posedge group_clk[5]) begin
      gather_z_b <= lane1_result_next;
      gather_q_b <= lane2_result_next;
    end

    logic [511:0] entry;

    assign entry = {54'd0, gather_region_field, gather_tag_field, gather_scissor,
                    gather_w2_c, gather_w2_b, gather_w2_a, gather_w1_c, gather_w1_b, gather_w1_a,
                    gather_q_c, gather_q_b, gather_q_a, gather_z_c, gather_z_b, gather_z_a};

    if (eye == 0) begin : g_data0
      assign eye_write_data0 = entry;
    end else begin : g_data1
      assign eye_write_data1 = entry;
    end
  end

  // Bank write strobe. Only one R job is at offset 22 at a time, so both eyes
  // share the entry of that job.
  logic [1:0] gather_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_write <= 2'b00;
    end else begin
      gather_write <= write_strobe_next;
    end
  end

  assign eye_write = gather_write;

  assign eye_write_entry0 = write_entry;
  assign eye_write_entry1 = write_entry;

  // descriptor port register
  logic desc_clk;

  tsu_clock_gate u_desc_gate (
    .clk(clk),
    .enable(desc_load),
    .scan_en(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_data <= {37'd0, desc_det_negative, desc_tag, write_entry, desc_region, desc_eye, desc_edges};
  end

  logic desc_close;
  logic desc_close_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      desc_close <= 1'b0;
    end else begin
      desc_valid <= desc_load;
      desc_close <= desc_load & desc_last;
    end
  end

  always_ff @(posedge clk) begin
    desc_close_set <= desc_set;
  end

  assign plane_close = desc_close;
  assign plane_close_set = desc_close_set;

endmodule
