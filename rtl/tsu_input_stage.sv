// Input stage: stream port, framing, frame tokens and the last beat's acceptance
//
// Beats are sampled into port registers at the pins and decoded there into
// one strobe per beat of an open triangle. in_ready is registered and decided
// a cycle ahead: it drops after beat 4 and rises for beat 5 once coverage is
// known, a tag and enough entries are free and the plane path offers a slot.
// A frame token with a commit pending holds beat 1 until the target set is
// empty, applies the commit and only then opens the triangle.
module tsu_input_stage (
  input  logic          clk,
  input  logic          rst,
  input  logic          quiesce,
  input  logic          scan_en,

  // stream
  input  logic          in_valid,
  output logic          in_ready,
  input  logic          in_first,
  input  logic          in_frame,
  input  logic [255:0]  in_data,

  // register sets
  input  logic          set_valid,
  input  logic          current_set,
  input  logic          commit_pending,
  input  logic          target_free,
  input  logic [511:0]  region_bounds,
  output logic          apply_commit,
  output logic          open_triangle,
  output logic          input_close,
  output logic          input_close_set,

  // plane path
  output logic          accept,
  output logic          accepted,
  output logic [1:0]    tri_kept,
  output logic          tri_first_eye,
  output logic [8:0]    tri_mask0,
  output logic [8:0]    tri_mask1,
  output logic [5:0]    tri_tag,
  output logic          tri_set,
  output logic [200:0]  tri_edges0,
  output logic [200:0]  tri_edges1,
  output logic [1:0]    tri_det_negative,
  output logic [447:0]  tri_const0,
  output logic [447:0]  tri_const1,
  output logic [34:0]   det_first,
  output logic [34:0]   det_second,
  input  logic          accept_slot_next,
  input  logic [1:0]    entry_take,
  output logic [5:0]    entry_next0,
  output logic [5:0]    entry_next1,

  // banks
  output logic          shared_write,
  output logic [5:0]    shared_write_tag,
  output logic [767:0]  shared_write_data,
  input  logic [1:0]    release_valid,
  input  logic [2:0]    release_bank0,
  input  logic [5:0]    release_index0,
  input  logic [2:0]    release_bank1,
  input  logic [5:0]    release_index1,
  output logic [1:0]    release_error
);

  // ------------------------------------------------------------ pin side

  // next beat expected from the open triangle, 0 while none is open
  logic [2:0] pin_count;
  logic       pin_accept;
  logic       frame_hold;

  assign pin_accept = in_valid & in_ready;
  assign frame_hold = in_first & in_frame & commit_pending;

  logic [2:0] pin_count_next;

  always_comb begin
    if (in_first) begin
      pin_count_next = 3'd1;
    end else if ((pin_count == 3'd0) | (pin_count == 3'd5)) begin
      pin_count_next = 3'd0;
    end else begin
      pin_count_next = pin_count + 3'd1;
    end
  end

  // The beat count takes in_first at the pin, so it runs on the ungated clock
  // and holds by a recirculating mux between accepted beats.
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_count <= 3'd0;
    end else if (pin_accept) begin
      pin_count <= pin_count_next;
    end
  end

  // Port registers: data, frame flag and the decoded beat of an open triangle.
  // They load every cycle with no mux because every reader of port_data waits
  // for a beat strobe, and the strobes are themselves decoded at the pin.
  logic [255:0] port_data;
  logic [5:0]   beat_next;
  logic [5:0]   beat;
  logic         beat0_hold;

  always_comb begin
    beat_next[0] = pin_accept & in_first;
    for (int k = 1; k < 6; k++) begin
      beat_next[k] = pin_accept & ~in_first & (pin_count == 3'(k));
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
    beat <= beat_next;
    beat0_hold <= pin_accept & frame_hold;
  end

  // ------------------------------------------------------------ frame token

  // A held beat 0 applies the commit once the target set is empty, and opens
  // its triangle in the next cycle so that it counts in the new set. A commit
  // withdrawn meanwhile is not applied.
  logic wait_token;
  logic waiting;
  logic open_after_apply;
  logic open_now;
  logic hold_release;

  assign waiting = (beat[0] & beat0_hold) | wait_token;
  assign apply_commit = waiting & commit_pending & target_free;
  assign hold_release = waiting & (~commit_pending | target_free);
  assign open_now = (beat[0] & ~beat0_hold) | (waiting & ~commit_pending) | open_after_apply;
  assign open_triangle = open_now & set_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_token <= 1'b0;
      open_after_apply <= 1'b0;
    end else begin
      wait_token <= waiting & commit_pending & ~target_free;
      open_after_apply <= apply_commit;
    end
  end

  // ------------------------------------------------------------ triangle state

  // live: counted in its set and not yet handed over; free: no set, dropped
  logic triangle_live;
  logic triangle_free;
  logic triangle_set;
  logic clk_triangle;

  tsu_clock_gate u_gate_triangle (.clk(clk), .enable(rst | open_now), .scan_en(scan_en), .gated_clk(clk_triangle));

  always_ff @(posedge clk_triangle) begin
    if (rst) begin
      triangle_free <= 1'b0;
      triangle_set <= 1'b0;
    end else begin
      triangle_free <= ~set_valid;
      triangle_set <= current_set;
    end
  end

  logic coverage_done;
  logic kept_any;

  logic triangle_live_next;

  always_comb begin
    if (open_now) begin
      triangle_live_next = set_valid;
    end else if (beat[0] | beat[5]) begin
      triangle_live_next = 1'b0;
    end else begin
      triangle_live_next = triangle_live;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      triangle_live <= 1'b0;
    end else begin
      triangle_live <= triangle_live_next;
    end
  end

  assign input_close = triangle_live & (beat[0] | (beat[5] & ~kept_any));
  assign input_close_set = triangle_set;
  assign tri_set = triangle_set;

  // ------------------------------------------------------------ last beat

  logic [5:0] tag_next;
  logic       tag_available;
  logic [6:0] entries_free0;
  logic [6:0] entries_free1;
  logic [3:0] count0;
  logic [3:0] count1;
  logic [4:0] count_total;
  logic       resources;
  logic       last_ok;

  assign resources = tag_available & (entries_free0 >= {3'd0, count0}) & (entries_free1 >= {3'd0, count1}) & accept_slot_next;
  assign last_ok = triangle_free | (coverage_done & (~kept_any | resources));

  // in_ready for the next cycle
  logic ready_next;
  logic accept_armed;

  always_comb begin
    if (pin_accept) begin
      if (in_first) begin
        ready_next = ~(in_frame & commit_pending);
      end else if (pin_count == 3'd4) begin
        ready_next = triangle_free;
      end else begin
        ready_next = 1'b1;
      end
    end else if (waiting) begin
      ready_next = hold_release;
    end else if (pin_count == 3'd5) begin
      ready_next = last_ok;
    end else begin
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | quiesce) begin
      in_ready <= 1'b0;
      accept_armed <= 1'b0;
    end else begin
      in_ready <= ready_next;
      accept_armed <= ~pin_accept & ~waiting & (pin_count == 3'd5) & triangle_live & coverage_done & kept_any & resources;
    end
  end

  // the last beat of a triangle with a kept eye
  logic [5:0] tag_at_accept;

  assign accept = in_valid & ~in_first & accept_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
    tag_at_accept <= tag_next;
  end

  // ------------------------------------------------------------ units

  logic [191:0] position0;
  logic [191:0] position1;
  logic [191:0] eye_constants0;
  logic [191:0] eye_constants1;
  logic [63:0]  base0;
  logic [63:0]  base1;

  tsu_edge_unit u_edge (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .beat0(beat[0]),
    .beat2(beat[2]),
    .beat4(beat[4]),
    .beat2_next(beat_next[2]),
    .beat4_next(beat_next[4]),
    .port_data(port_data),
    .set(triangle_set),
    .region_bounds(region_bounds),
    .done(coverage_done),
    .kept(tri_kept),
    .first_eye(tri_first_eye),
    .mask0(tri_mask0),
    .mask1(tri_mask1),
    .count0(count0),
    .count1(count1),
    .count_total(count_total),
    .edges0(tri_edges0),
    .edges1(tri_edges1),
    .det_negative(tri_det_negative),
    .det_first(det_first),
    .det_second(det_second),
    .position0(position0),
    .position1(position1)
  );

  assign kept_any = |tri_kept;

  tsu_attribute_unit u_attribute (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .port_data(port_data),
    .beat(beat),
    .position_next(beat_next[2] | beat_next[4]),
    .reserve(accepted),
    .reserve_tag(tag_at_accept),
    .eye_constants0(eye_constants0),
    .eye_constants1(eye_constants1),
    .base0(base0),
    .base1(base1),
    .shared_write(shared_write),
    .shared_write_tag(shared_write_tag),
    .shared_write_data(shared_write_data)
  );

  // x0, y0, z0, q0, dx1, dy1, dx2, dy2, d1z, d2z, d1q, d2q, q1, q2
  assign tri_const0 = {eye_constants0, position0[191:64], base0, position0[63:0]};
  assign tri_const1 = {eye_constants1, position1[191:64], base1, position1[63:0]};

  tsu_allocator u_allocator (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .reserve(accepted),
    .reserve_tag(tag_at_accept),
    .reserve_count({1'b0, count_total}),
    .reserve_entries0(count0),
    .reserve_entries1(count1),
    .tag_next(tag_next),
    .tag_available(tag_available),
    .entries_free0(entries_free0),
    .entries_free1(entries_free1),
    .entry_take(entry_take),
    .entry_next0(entry_next0),
    .entry_next1(entry_next1),
    .release_valid(release_valid),
    .release_bank0(release_bank0),
    .release_index0(release_index0),
    .release_bank1(release_bank1),
    .release_index1(release_index1),
    .release_error(release_error)
  );

  // The plane path loads its context from accepted, a cycle after acceptance,
  // when a release may already have moved tag_next.
  assign tri_tag = tag_at_accept;

endmodule
