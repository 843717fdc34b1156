// Allocator: shared tags with their counts and the entries of both eye banks
//
// Releases are registered on arrival and applied in the next cycle, where a
// release of a free entry or of a tag at zero is ignored and reported. Each
// eye keeps a count of entries that are free and not reserved, so the last
// beat's check needs no population count. The lowest free tag and entries
// come from two-stage find-first pipelines, which is safe because a tag is
// reserved at most once in six cycles and an eye takes at most one entry in
// six.
module tsu_allocator (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // reservation at acceptance
  input  logic       reserve,
  input  logic [5:0] reserve_tag,
  input  logic [5:0] reserve_count,
  input  logic [3:0] reserve_entries0,
  input  logic [3:0] reserve_entries1,
  output logic [5:0] tag_next,
  output logic       tag_available,
  output logic [6:0] entries_free0,
  output logic [6:0] entries_free1,

  // entries taken by the plane path
  input  logic [1:0] entry_take,
  output logic [5:0] entry_next0,
  output logic [5:0] entry_next1,

  // releases from the banks
  input  logic [1:0] release_valid,
  input  logic [2:0] release_bank0,
  input  logic [5:0] release_index0,
  input  logic [2:0] release_bank1,
  input  logic [5:0] release_index1,
  output logic [1:0] release_error
);

  // ------------------------------------------------------------ release registers

  // The index is registered one-hot, so that it selects a count or an entry
  // bit without a decoder and no flop drives the whole table.
  logic [1:0]  release_pending;
  logic [2:0]  release_bank [2];
  logic [63:0] release_select [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      release_pending <= 2'd0;
    end else begin
      release_pending <= release_valid;
    end
    release_bank[0] <= release_bank0;
    release_bank[1] <= release_bank1;
    release_select[0] <= 64'd1 << release_index0;
    release_select[1] <= 64'd1 << release_index1;
  end

  logic [1:0] shared_release;
  logic [1:0] entry_release;
  logic [1:0] release_eye;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      shared_release[p] = release_pending[p] & (release_bank[p] <= 3'd2);
      entry_release[p] = release_pending[p] & (release_bank[p] >= 3'd3) & (release_bank[p] <= 3'd6);
      release_eye[p] = release_bank[p] >= 3'd5;
    end
  end

  // ------------------------------------------------------------ tag counts

  logic [5:0] tag_count [64];
  logic [5:0] count_at [2];
  logic       same_tag;
  logic [1:0] tag_release_ok;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      count_at[p] = 6'd0;
      for (int t = 0; t < 64; t++) begin
        count_at[p] = count_at[p] | (tag_count[t] & {6{release_select[p][t]}});
      end
    end
  end

  assign same_tag = shared_release[0] & (|(release_select[0] & release_select[1]));
  assign tag_release_ok[0] = shared_release[0] & (count_at[0] != 6'd0);
  assign tag_release_ok[1] = shared_release[1] & (same_tag ? (count_at[1] > 6'd1) : (count_at[1] != 6'd0));

  // a reserved tag has count zero, so no release of it counts in the same cycle
  logic [5:0] tag_count_next [64];

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      logic [1:0] decrement;
      decrement = {1'b0, tag_release_ok[0] & release_select[0][t]} + {1'b0, tag_release_ok[1] & release_select[1][t]};
      if (rst) begin
        tag_count_next[t] = 6'd0;
      end else if (reserve & (reserve_tag == 6'(t))) begin
        tag_count_next[t] = reserve_count;
      end else begin
        tag_count_next[t] = tag_count[t] - {4'd0, decrement};
      end
    end
  end

  logic clk_tags;

  tsu_clock_gate u_gate_tags (.clk(clk), .enable(rst | reserve | (|shared_release)), .scan_en(scan_en), .gated_clk(clk_tags));

  always_ff @(posedge clk_tags) begin
    tag_count <= tag_count_next;
  end

  // ------------------------------------------------------------ entries

  logic [63:0] allocated [2];
  logic [1:0]  entry_release_ok;
  logic        same_entry;
  logic [5:0]  entry_next [2];

  logic [1:0] allocated_at [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < 2; e++) begin
        allocated_at[p][e] = |(allocated[e] & release_select[p]);
      end
    end
  end

  assign same_entry = entry_release[0] & (release_eye[0] == release_eye[1]) & (|(release_select[0] & release_select[1]));
  assign entry_release_ok[0] = entry_release[0] & allocated_at[0][release_eye[0]];
  assign entry_release_ok[1] = entry_release[1] & allocated_at[1][release_eye[1]] & ~same_entry;

  for (genvar e = 0; e < 2; e++) begin : g_eye
    logic [63:0] taken;
    logic [63:0] freed;
    logic [1:0]  freed_count;
    logic [3:0]  reserved;
    logic        clk_entries;

    always_comb begin
      taken = 64'd0;
      freed = 64'd0;
      if (entry_take[e]) begin
        taken[entry_next[e]] = 1'b1;
      end
      if (entry_release_ok[0] & (release_eye[0] == 1'(e))) begin
        freed = freed | release_select[0];
      end
      if (entry_release_ok[1] & (release_eye[1] == 1'(e))) begin
        freed = freed | release_select[1];
      end
    end

    tsu_clock_gate u_gate_entries (
      .clk(clk),
      .enable(rst | entry_take[e] | (entry_release[0] & (release_eye[0] == 1'(e))) | (entry_release[1] & (release_eye[1] == 1'(e)))),
      .scan_en(scan_en),
      .gated_clk(clk_entries)
    );

    logic [63:0] bits;

    always_ff @(posedge clk_entries) begin
      if (rst) begin
        bits <= 64'd0;
      end else begin
        bits <= (bits | taken) & ~freed;
      end
    end

    assign allocated[e] = bits;

    // free and not reserved
    logic [6:0] free_count;

    assign freed_count = {1'b0, entry_release_ok[0] & (release_eye[0] == 1'(e))} + {1'b0, entry_release_ok[1] & (release_eye[1] == 1'(e))};
    assign reserved = reserve ? ((e == 0) ? reserve_entries0 : reserve_entries1) : 4'd0;

    // The release checks settle late in the cycle, so both increments are
    // formed beside them from the reserved count, and the checks only pick one.
    logic [6:0] free_base;

    assign free_base = free_count - {3'd0, reserved};

    always_ff @(posedge clk) begin
      if (rst) begin
        free_count <= 7'd64;
      end else if (freed_count[1]) begin
        free_count <= free_base + 7'd2;
      end else if (freed_count[0]) begin
        free_count <= free_base + 7'd1;
      end else begin
        free_count <= free_base;
      end
    end

    if (e == 0) begin : g_free0
      assign entries_free0 = free_count;
    end else begin : g_free1
      assign entries_free1 = free_count;
    end

    // lowest free entry, by groups of eight and then across groups
    logic [7:0] group_free;
    logic [2:0] group_index [8];

    always_ff @(posedge clk) begin
      for (int g = 0; g < 8; g++) begin
        group_free[g] <= ~&bits[8 * g +: 8];
        group_index[g] <= lowest_clear(bits[8 * g +: 8]);
      end
    end

    logic [5:0] lowest;

    always_ff @(posedge clk) begin
      lowest <= lowest_group(group_free, group_index);
    end

    assign entry_next[e] = lowest;
  end

  assign entry_next0 = entry_next[0];
  assign entry_next1 = entry_next[1];

  // ------------------------------------------------------------ lowest free tag

  logic [63:0] tag_busy;
  logic [7:0]  tag_group_free;
  logic [2:0]  tag_group_index [8];

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      tag_busy[t] = tag_count[t] != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      tag_group_free[g] <= ~&tag_busy[8 * g +: 8];
      tag_group_index[g] <= lowest_clear(tag_busy[8 * g +: 8]);
    end
    tag_next <= lowest_group(tag_group_free, tag_group_index);
    tag_available <= |tag_group_free;
  end

  // ------------------------------------------------------------ release errors

  always_ff @(posedge clk) begin
    if (rst) begin
      release_error <= 2'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        release_error[p] <= (shared_release[p] & ~tag_release_ok[p]) | (entry_release[p] & ~entry_release_ok[p]);
      end
    end
  end

  // find-first functions

  function automatic logic [2:0] lowest_clear(input logic [7:0] bits);
    lowest_clear = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!bits[i]) begin
        lowest_clear = 3'(i);
      end
    end
  endfunction

  function automatic logic [5:0] lowest_group(input logic [7:0] free, input logic [2:0] index [8]);
    lowest_group = 6'd0;
    for (int g = 7; g >= 0; g--) begin
      if (free[g]) begin
        lowest_group = {3'(g), index[g]};
      end
    end
  endfunction

endmodule
