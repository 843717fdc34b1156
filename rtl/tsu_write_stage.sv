// Write and descriptor stage: gather registers of both eyes and the descriptor port
//
// An R job's twelve results leave the last FMA stage of two lanes (lanes 1 and 2
// of three, or both of two) in six cycles, two per cycle, and each goes straight
// into its field of the job's eye, so every gather field has exactly one source.
// The banks write the gathered entry at the edge that ends the job's last result
// cycle, and the descriptor register loads at the same edge.
module tsu_write_stage
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // results of the two gathering lanes, one cycle before their result registers
  input  logic [31:0]  gather_result_first,
  input  logic [31:0]  gather_result_second,

  // gather loads per eye, one per result cycle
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

    // One word per lane and result cycle, with the scissor, tag and region of
    // the job in the first group. The next R job of the same eye loads the first
    // group at the edge at which the macros sample the entry, so the write still
    // sees the old values.
    logic [31:0] gather_first0;
    logic [31:0] gather_first1;
    logic [31:0] gather_first2;
    logic [31:0] gather_first3;
    logic [31:0] gather_first4;
    logic [31:0] gather_first5;
    logic [31:0] gather_second0;
    logic [31:0] gather_second1;
    logic [31:0] gather_second2;
    logic [31:0] gather_second3;
    logic [31:0] gather_second4;
    logic [31:0] gather_second5;
    logic [63:0] gather_scissor;
    logic [5:0]  gather_tag_field;
    logic [3:0]  gather_region_field;

    always_ff @(posedge group_clk[0]) begin
      gather_first0 <= gather_result_first;
      gather_second0 <= gather_result_second;
      gather_scissor <= scissor;
      gather_tag_field <= gather_tag;
      gather_region_field <= gather_region;
    end

    always_ff @(posedge group_clk[1]) begin
      gather_first1 <= gather_result_first;
      gather_second1 <= gather_result_second;
    end

    always_ff @(posedge group_clk[2]) begin
      gather_first2 <= gather_result_first;
      gather_second2 <= gather_result_second;
    end

    always_ff @(posedge group_clk[3]) begin
      gather_first3 <= gather_result_first;
      gather_second3 <= gather_result_second;
    end

    always_ff @(posedge group_clk[4]) begin
      gather_first4 <= gather_result_first;
      gather_second4 <= gather_result_second;
    end

    always_ff @(posedge group_clk[5]) begin
      gather_first5 <= gather_result_first;
      gather_second5 <= gather_result_second;
    end

    // a', b', c' of the w2, w1, q and z planes, highest first
    logic [383:0] planes;

    if (LANES == 2) begin : g_two
      assign planes = {gather_second2, gather_second5, gather_first5,
                       gather_second0, gather_second4, gather_first4,
                       gather_first2, gather_second3, gather_first3,
                       gather_first0, gather_second1, gather_first1};
    end else begin : g_three
      assign planes = {gather_first1, gather_second3, gather_second2,
                       gather_first0, gather_second1, gather_second0,
                       gather_first3, gather_second5, gather_second4,
                       gather_first2, gather_first5, gather_first4};
    end

    logic [511:0] entry;

    assign entry = {54'd0, gather_region_field, gather_tag_field, gather_scissor, planes};

    if (eye == 0) begin : g_data0
      assign eye_write_data0 = entry;
    end else begin : g_data1
      assign eye_write_data1 = entry;
    end
  end

  // Bank write strobe. Only one R job writes at a time, so both eyes share the
  // entry of that job.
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

  // FIRST flag of the next descriptor
  // A single register, set by a core reset or pipeline clear and by a closing
  // descriptor, because the next triangle is accepted before these leave.
  logic first_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b1;
    end else if (desc_load) begin
      first_pending <= desc_last;
    end
  end

  // Descriptor port registers run on the ungated clock. desc_data loads every
  // cycle, because the rasterizer reads it only with desc_valid, so between
  // descriptors it shows the fields of the job in the descriptor slot.
  always_ff @(posedge clk) begin
    desc_data <= {35'd0, first_pending, desc_last, desc_det_negative, desc_tag, write_entry, desc_region,
                  desc_eye, desc_edges};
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
