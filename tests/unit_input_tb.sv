// Unit testbench of the input stage with its edge, attribute and allocator units
`timescale 1ns / 1ps
module unit_input_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic quiesce = 1'b0;
  logic scan_en = 1'b0;

  always #0.4715 clk = ~clk;

  // stream
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_first = 1'b0;
  logic         in_frame = 1'b0;
  logic [255:0] in_data = '0;

  // register sets, modelled here
  logic         set_valid = 1'b0;
  logic         current_set = 1'b0;
  logic         commit_pending = 1'b0;
  logic         target_free;
  logic         target_block = 1'b0;
  logic [511:0] region_bounds = '0;
  logic         apply_commit;
  logic         open_triangle;
  logic         input_close;
  logic         input_close_set;

  // plane path, modelled here
  logic         accept;
  logic         accepted;
  logic [1:0]   tri_kept;
  logic         tri_first_eye;
  logic [8:0]   tri_mask0;
  logic [8:0]   tri_mask1;
  logic [5:0]   tri_tag;
  logic         tri_set;
  logic [200:0] tri_edges0;
  logic [200:0] tri_edges1;
  logic [1:0]   tri_det_negative;
  logic [447:0] tri_const0;
  logic [447:0] tri_const1;
  logic [34:0]  det_first;
  logic [34:0]  det_second;
  logic         accept_slot_next = 1'b1;
  logic [1:0]   entry_take = 2'b00;
  logic [5:0]   entry_next0;
  logic [5:0]   entry_next1;

  // banks, modelled here
  logic         shared_write;
  logic [5:0]   shared_write_tag;
  logic [767:0] shared_write_data;
  logic [1:0]   release_valid = 2'b00;
  logic [2:0]   release_bank0 = 3'd0;
  logic [5:0]   release_index0 = 6'd0;
  logic [2:0]   release_bank1 = 3'd0;
  logic [5:0]   release_index1 = 6'd0;
  logic [1:0]   release_error;

  tsu_input_stage dut (.*);

  // ------------------------------------------------------------ bookkeeping

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(negedge clk) begin
    cycle = cycle + 1;
  end

  task automatic check(input string name, input logic [767:0] got, input logic [767:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", name, got, expected);
    end
  endtask

  task automatic check_true(input string name, input bit condition);
    check(name, 768'(condition), 768'd1);
  endtask

  // ------------------------------------------------------------ register set model

  int in_flight [2];
  int plane_close_due [$];
  int plane_close_set [$];

  assign target_free = (in_flight[~current_set] == 0) & ~target_block;

  int applies = 0;
  int opens = 0;
  int closes = 0;
  bit open_with_apply = 1'b0;
  longint apply_cycle = -1;
  longint open_cycle = -1;

  always @(posedge clk) begin
    if (apply_commit & open_triangle) begin
      open_with_apply = 1'b1;
    end
    if (apply_commit & ~(commit_pending & target_free)) begin
      open_with_apply = 1'b1;
    end
    if (open_triangle) begin
      in_flight[current_set]++;
      opens++;
      open_cycle = cycle;
    end
    if (input_close) begin
      in_flight[input_close_set]--;
      closes++;
    end
    for (int i = 0; i < plane_close_due.size(); i++) begin
      if (plane_close_due[i] == int'(cycle)) begin
        in_flight[plane_close_set[i]]--;
      end
    end
    if (apply_commit) begin
      current_set <= ~current_set;
      set_valid <= 1'b1;
      commit_pending <= 1'b0;
      applies++;
      apply_cycle = cycle;
    end
  end

  // ------------------------------------------------------------ stream driver

  typedef struct packed {
    logic         first;
    logic         frame;
    logic [255:0] data;
  } beat_t;

  beat_t  beat_queue [$];
  int     beat_number [$];
  bit     popped = 1'b0;
  longint beat_cycle [6];
  longint ready_low_after_beat4 = -1;
  bit     stream_idle = 1'b1;

  always @(negedge clk) begin
    if (popped) begin
      void'(beat_queue.pop_front());
      void'(beat_number.pop_front());
      popped = 1'b0;
    end
    if (beat_queue.size() > 0) begin
      in_valid = 1'b1;
      in_first = beat_queue[0].first;
      in_frame = beat_queue[0].frame;
      in_data = beat_queue[0].data;
    end else begin
      in_valid = 1'b0;
      in_first = 1'b0;
      in_frame = 1'b0;
    end
    stream_idle = beat_queue.size() == 0;
  end

  // acceptance, the plane path's view and the last-beat rules
  bit     slot_previous = 1'b0;
  bit     quiesce_previous = 1'b0;
  longint last_slot_cycle = -1;
  int     accepts = 0;
  longint accept_cycle = -1;
  logic [1:0]   got_kept;
  logic         got_first_eye;
  logic [8:0]   got_mask0;
  logic [8:0]   got_mask1;
  logic [5:0]   got_tag;
  logic         got_set;
  logic [200:0] got_edges0;
  logic [200:0] got_edges1;
  logic [1:0]   got_det_negative;
  logic [447:0] got_const0;
  logic [447:0] got_const1;
  logic [34:0]  got_det_first;
  logic [34:0]  got_det_second;
  bit     capture_second = 1'b0;
  logic [1356:0] fields_at_accept;
  int     rule_errors = 0;
  int     last_beat_waited = 0;

  // The plane path reads the triangle's fields in c0+1, with accepted, so
  // they must still hold their acceptance values then; the tag is read there.
  always @(posedge clk) begin
    if (accepted !== capture_second) begin
      rule_errors++;
      $display("rule: accepted is %b at cycle %0d, one cycle after accept it must be %b", accepted, cycle,
               capture_second);
    end
    if (capture_second) begin
      got_det_second = det_second;
      got_tag = tri_tag;
      if ({tri_kept, tri_first_eye, tri_mask0, tri_mask1, tri_set, tri_edges0, tri_edges1, tri_det_negative,
           tri_const0, tri_const1, det_first} !== fields_at_accept) begin
        rule_errors++;
        $display("rule: triangle fields changed in the cycle after accept (cycle %0d)", cycle);
      end
      capture_second = 1'b0;
    end
    if (in_valid & in_ready & beat_queue.size() > 0) begin
      popped = 1'b1;
      beat_cycle[beat_number[0]] = cycle;
    end
    if (accept) begin
      accepts++;
      accept_cycle = cycle;
      if (!slot_previous) begin
        rule_errors++;
        $display("rule: accept at cycle %0d without accept_slot_next before it", cycle);
      end
      if (!(in_valid & in_ready & ~in_first)) begin
        rule_errors++;
        $display("rule: accept at cycle %0d without the last beat", cycle);
      end
      got_kept = tri_kept;
      got_first_eye = tri_first_eye;
      got_mask0 = tri_mask0;
      got_mask1 = tri_mask1;
      got_set = tri_set;
      got_edges0 = tri_edges0;
      got_edges1 = tri_edges1;
      got_det_negative = tri_det_negative;
      got_const0 = tri_const0;
      got_const1 = tri_const1;
      got_det_first = det_first;
      fields_at_accept = {tri_kept, tri_first_eye, tri_mask0, tri_mask1, tri_set, tri_edges0, tri_edges1,
                          tri_det_negative, tri_const0, tri_const1, det_first};
      capture_second = 1'b1;
      plane_close_due.push_back(int'(cycle) + 40);
      plane_close_set.push_back(int'(tri_set));
    end
    if (quiesce & quiesce_previous & in_ready) begin
      rule_errors++;
      $display("rule: in_ready high under quiesce at cycle %0d", cycle);
    end
    slot_previous = accept_slot_next;
    if (accept_slot_next) begin
      last_slot_cycle = cycle;
    end
    quiesce_previous = quiesce;
  end

  // shared write
  longint shared_cycle = -1;
  logic [5:0]   got_shared_tag;
  logic [767:0] got_shared_data;
  bit     shared_data_next = 1'b0;

  always @(posedge clk) begin
    if (shared_data_next) begin
      got_shared_data = shared_write_data;
      shared_data_next = 1'b0;
    end
    if (shared_write) begin
      shared_cycle = cycle;
      got_shared_tag = shared_write_tag;
      shared_data_next = 1'b1;
    end
  end

  // release errors
  int error_pulses [2];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (release_error[p]) begin
        error_pulses[p]++;
      end
    end
  end

  // ------------------------------------------------------------ triangles

  // vertex v of eye e: 12.4 position, z and 1/w
  int          vx [2][3];
  int          vy [2][3];
  logic [31:0] vz [2][3];
  logic [31:0] vq [2][3];
  logic [31:0] attribute [3][8];

  function automatic logic [31:0] fp(input real value);
    logic [63:0] bits;
    bits = $realtobits(value);
    if (value == 0.0) begin
      return {bits[63], 31'd0};
    end
    return {bits[63], 8'(int'(bits[62:52]) - 1023 + 127), bits[51:29]};
  endfunction

  // value of an FP32 word, normal numbers and zero
  function automatic real value_of(input logic [31:0] word);
    real magnitude;
    int  exponent;
    if (word[30:23] == 8'd0) begin
      return 0.0;
    end
    magnitude = real'({1'b1, word[22:0]});
    exponent = int'(word[30:23]) - 150;
    while (exponent > 0) begin
      magnitude = magnitude * 2.0;
      exponent--;
    end
    while (exponent < 0) begin
      magnitude = magnitude / 2.0;
      exponent++;
    end
    return word[31] ? -magnitude : magnitude;
  endfunction

  task automatic set_vertices(input int e, input int x0, input int y0, input int x1, input int y1, input int x2, input int y2);
    vx[e][0] = x0;
    vy[e][0] = y0;
    vx[e][1] = x1;
    vy[e][1] = y1;
    vx[e][2] = x2;
    vy[e][2] = y2;
  endtask

  task automatic set_pixels(input int e, input int x0, input int y0, input int x1, input int y1, input int x2, input int y2);
    set_vertices(e, 16 * x0, 16 * y0, 16 * x1, 16 * y1, 16 * x2, 16 * y2);
  endtask

  task automatic default_values();
    for (int e = 0; e < 2; e++) begin
      for (int v = 0; v < 3; v++) begin
        vz[e][v] = fp(1.0 + v + 4 * e);
        vq[e][v] = fp(0.5 * (v + 1) + e);
      end
    end
    for (int v = 0; v < 3; v++) begin
      for (int k = 0; k < 8; k++) begin
        attribute[v][k] = fp(real'(k + 1) * (v == 1 ? 3.0 : 1.0) + (v == 2 ? 0.5 : 0.0));
      end
    end
  endtask

  function automatic logic [255:0] position_beat(input int v);
    logic [255:0] data;
    data = '0;
    for (int e = 0; e < 2; e++) begin
      data[96 * e +: 16] = 16'(vx[e][v]);
      data[96 * e + 16 +: 16] = 16'(vy[e][v]);
      data[96 * e + 32 +: 32] = vz[e][v];
      data[96 * e + 64 +: 32] = vq[e][v];
    end
    data[255:192] = 64'hdead_beef_0bad_f00d;
    return data;
  endfunction

  function automatic logic [255:0] attribute_beat(input int v);
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32 * k +: 32] = attribute[v][k];
    end
    return data;
  endfunction

  task automatic push_beat(input int number, input bit first, input bit frame, input logic [255:0] data);
    beat_t item;
    item.first = first;
    item.frame = frame;
    item.data = data;
    beat_queue.push_back(item);
    beat_number.push_back(number);
  endtask

  task automatic push_beats(input int from, input int to, input bit frame);
    for (int b = from; b <= to; b++) begin
      push_beat(b, b == 0, frame, (b % 2 == 0) ? position_beat(b / 2) : attribute_beat(b / 2));
    end
  endtask

  task automatic wait_idle();
    while (beat_queue.size() > 0) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic send_triangle(input bit frame);
    for (int b = 0; b < 6; b++) begin
      beat_cycle[b] = -1;
    end
    push_beats(0, 5, frame);
    wait_idle();
  endtask

  // ------------------------------------------------------------ reference arithmetic

  function automatic longint edge_a(input int e, input int k);
    return longint'(vy[e][(k + 1) % 3]) - longint'(vy[e][(k + 2) % 3]);
  endfunction

  function automatic longint edge_b(input int e, input int k);
    return longint'(vx[e][(k + 2) % 3]) - longint'(vx[e][(k + 1) % 3]);
  endfunction

  function automatic longint edge_c(input int e, input int k);
    int j;
    int m;
    j = (k + 1) % 3;
    m = (k + 2) % 3;
    return longint'(vx[e][j]) * longint'(vy[e][m]) - longint'(vx[e][m]) * longint'(vy[e][j]);
  endfunction

  function automatic longint determinant(input int e);
    return (longint'(vx[e][1]) - vx[e][0]) * (longint'(vy[e][2]) - vy[e][0])
         - (longint'(vx[e][2]) - vx[e][0]) * (longint'(vy[e][1]) - vy[e][0]);
  endfunction

  function automatic logic [200:0] expected_edges(input int e);
    logic [200:0] word;
    for (int k = 0; k < 3; k++) begin
      word[67 * k +: 17] = 17'(edge_a(e, k));
      word[67 * k + 17 +: 17] = 17'(edge_b(e, k));
      word[67 * k + 34 +: 33] = 33'(edge_c(e, k));
    end
    return word;
  endfunction

  // region bounds of set s and eye e, in 12.4
  int col [2][2][4];
  int row [2][2][4];

  task automatic set_bounds(input int s, input int e, input int c0, input int c1, input int c2, input int c3,
                            input int r0, input int r1, input int r2, input int r3);
    col[s][e][0] = c0;
    col[s][e][1] = c1;
    col[s][e][2] = c2;
    col[s][e][3] = c3;
    row[s][e][0] = r0;
    row[s][e][1] = r1;
    row[s][e][2] = r2;
    row[s][e][3] = r3;
    for (int i = 0; i < 4; i++) begin
      region_bounds[128 * (2 * s + e) + 16 * i +: 16] = 16'(col[s][e][i]);
      region_bounds[128 * (2 * s + e) + 64 + 16 * i +: 16] = 16'(row[s][e][i]);
    end
  endtask

  task automatic set_pixel_bounds(input int s, input int e, input int c1, input int c2, input int c3,
                                  input int r1, input int r2, input int r3);
    set_bounds(s, e, 0, 16 * c1, 16 * c2, 16 * c3, 0, 16 * r1, 16 * r2, 16 * r3);
  endtask

  // the interface's four-corner rule, literally
  function automatic logic [8:0] expected_mask(input int s, input int e);
    logic [8:0] mask;
    longint det;
    longint sign;
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    mask = '0;
    det = determinant(e);
    if (det == 0) begin
      return mask;
    end
    sign = det > 0 ? 1 : -1;
    x_min = vx[e][0];
    x_max = vx[e][0];
    y_min = vy[e][0];
    y_max = vy[e][0];
    for (int v = 1; v < 3; v++) begin
      x_min = vx[e][v] < x_min ? vx[e][v] : x_min;
      x_max = vx[e][v] > x_max ? vx[e][v] : x_max;
      y_min = vy[e][v] < y_min ? vy[e][v] : y_min;
      y_max = vy[e][v] > y_max ? vy[e][v] : y_max;
    end
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        int cx [2];
        int cy [2];
        bit outside;
        if (!(col[s][e][c] < col[s][e][c + 1] && row[s][e][r] < row[s][e][r + 1])) continue;
        if (!(col[s][e][c] <= x_max && col[s][e][c + 1] > x_min && row[s][e][r] <= y_max && row[s][e][r + 1] > y_min)) continue;
        cx[0] = col[s][e][c] > x_min ? col[s][e][c] : x_min;
        cx[1] = col[s][e][c + 1] - 1 < x_max ? col[s][e][c + 1] - 1 : x_max;
        cy[0] = row[s][e][r] > y_min ? row[s][e][r] : y_min;
        cy[1] = row[s][e][r + 1] - 1 < y_max ? row[s][e][r + 1] - 1 : y_max;
        outside = 1'b0;
        for (int k = 0; k < 3; k++) begin
          bit all_negative;
          all_negative = 1'b1;
          for (int i = 0; i < 2; i++) begin
            for (int j = 0; j < 2; j++) begin
              if (sign * (edge_a(e, k) * cx[i] + edge_b(e, k) * cy[j] + edge_c(e, k)) >= 0) begin
                all_negative = 1'b0;
              end
            end
          end
          outside = outside | all_negative;
        end
        mask[3 * r + c] = ~outside;
      end
    end
    return mask;
  endfunction

  function automatic logic [447:0] expected_const(input int e);
    logic [447:0] word;
    word[0 +: 32] = fp(real'(vx[e][0]) / 16.0);
    word[32 +: 32] = fp(real'(vy[e][0]) / 16.0);
    word[64 +: 32] = vz[e][0];
    word[96 +: 32] = vq[e][0];
    word[128 +: 32] = fp(real'(vx[e][1] - vx[e][0]) / 16.0);
    word[160 +: 32] = fp(real'(vy[e][1] - vy[e][0]) / 16.0);
    word[192 +: 32] = fp(real'(vx[e][2] - vx[e][0]) / 16.0);
    word[224 +: 32] = fp(real'(vy[e][2] - vy[e][0]) / 16.0);
    word[256 +: 32] = fp(value_of(vz[e][1]) - value_of(vz[e][0]));
    word[288 +: 32] = fp(value_of(vz[e][2]) - value_of(vz[e][0]));
    word[320 +: 32] = fp(value_of(vq[e][1]) - value_of(vq[e][0]));
    word[352 +: 32] = fp(value_of(vq[e][2]) - value_of(vq[e][0]));
    word[384 +: 32] = vq[e][1];
    word[416 +: 32] = vq[e][2];
    return word;
  endfunction

  function automatic logic [767:0] expected_shared();
    logic [767:0] word;
    for (int k = 0; k < 8; k++) begin
      word[32 * k +: 32] = attribute[0][k];
      word[256 + 32 * k +: 32] = fp(value_of(attribute[1][k]) - value_of(attribute[0][k]));
      word[512 + 32 * k +: 32] = fp(value_of(attribute[2][k]) - value_of(attribute[0][k]));
    end
    return word;
  endfunction

  function automatic int popcount9(input logic [8:0] bits);
    int n;
    n = 0;
    for (int i = 0; i < 9; i++) begin
      n += int'(bits[i]);
    end
    return n;
  endfunction

  // ------------------------------------------------------------ checks of one accepted triangle

  task automatic check_triangle(input string name, input int s);
    logic [8:0] mask [2];
    logic [1:0] kept;
    int first;
    for (int e = 0; e < 2; e++) begin
      mask[e] = expected_mask(s, e);
      kept[e] = (determinant(e) != 0) & (mask[e] != 9'd0);
    end
    first = kept[0] ? 0 : 1;
    check({name, " kept"}, 768'(got_kept), 768'(kept));
    check({name, " first eye"}, 768'(got_first_eye), 768'(first));
    check({name, " mask 0"}, 768'(got_mask0), 768'(kept[0] ? mask[0] : 9'd0));
    check({name, " mask 1"}, 768'(got_mask1), 768'(kept[1] ? mask[1] : 9'd0));
    check({name, " set"}, 768'(got_set), 768'(s));
    check({name, " edges 0"}, 768'(got_edges0), 768'(expected_edges(0)));
    check({name, " edges 1"}, 768'(got_edges1), 768'(expected_edges(1)));
    check({name, " det sign"}, 768'(got_det_negative), 768'({determinant(1) < 0, determinant(0) < 0}));
    check({name, " det first"}, 768'(got_det_first), 768'(35'($unsigned(determinant(first)))));
    if (kept == 2'b11) begin
      check({name, " det second"}, 768'(got_det_second), 768'(35'($unsigned(determinant(1)))));
    end
    for (int e = 0; e < 2; e++) begin
      if (kept[e]) begin
        check({name, $sformatf(" constants %0d", e)}, 768'(e == 0 ? got_const0 : got_const1), 768'(expected_const(e)));
      end
    end
    check({name, " shared write cycle"}, 768'(shared_cycle), 768'(accept_cycle + 5));
    check({name, " shared write tag"}, 768'(got_shared_tag), 768'(got_tag));
    check({name, " shared write data"}, got_shared_data, expected_shared());
  endtask

  // plane path stand-in: takes one entry per eye-region and returns them
  int taken_entries [2][$];

  task automatic take_entries(input logic [8:0] mask0, input logic [8:0] mask1);
    logic [8:0] masks [2];
    masks[0] = mask0;
    masks[1] = mask1;
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < popcount9(masks[e]); i++) begin
        @(negedge clk);
        taken_entries[e].push_back(e == 0 ? int'(entry_next0) : int'(entry_next1));
        entry_take[e] = 1'b1;
        @(negedge clk);
        entry_take = 2'b00;
        repeat (5) @(negedge clk);
      end
    end
  endtask

  // returns every entry taken so far and the last triangle's tag
  task automatic recycle(input logic [5:0] tag, input int regions);
    take_entries(got_mask0, got_mask1);
    for (int e = 0; e < 2; e++) begin
      while (taken_entries[e].size() > 0) begin
        @(negedge clk);
        release_valid = 2'b11;
        release_bank0 = e == 0 ? 3'd3 : 3'd6;
        release_index0 = 6'(taken_entries[e].pop_front());
        release_bank1 = 3'd1;
        release_index1 = tag;
        regions--;
        if (regions < 0) begin
          release_valid[1] = 1'b0;
        end
      end
    end
    @(negedge clk);
    release_valid = 2'b00;
  endtask

  task automatic release_one(input int port, input int bank, input int index);
    @(negedge clk);
    if (port == 0) begin
      release_valid[0] = 1'b1;
      release_bank0 = 3'(bank);
      release_index0 = 6'(index);
    end else begin
      release_valid[1] = 1'b1;
      release_bank1 = 3'(bank);
      release_index1 = 6'(index);
    end
    @(negedge clk);
    release_valid = 2'b00;
    repeat (2) @(negedge clk);
  endtask

  task automatic release_pair(input int bank0, input int index0, input int bank1, input int index1);
    @(negedge clk);
    release_valid = 2'b11;
    release_bank0 = 3'(bank0);
    release_index0 = 6'(index0);
    release_bank1 = 3'(bank1);
    release_index1 = 6'(index1);
    @(negedge clk);
    release_valid = 2'b00;
    repeat (2) @(negedge clk);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst = 1'b1;
    set_valid = 1'b0;
    current_set = 1'b0;
    in_flight[0] = 0;
    in_flight[1] = 0;
    plane_close_due.delete();
    plane_close_set.delete();
    taken_entries[0].delete();
    taken_entries[1].delete();
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // commit at the next frame token: set s gets the bounds prepared for it
  task automatic frame_commit();
    @(negedge clk);
    commit_pending = 1'b1;
  endtask

  // ------------------------------------------------------------ tests

  int accepts_before;
  int closes_before;
  int opens_before;
  int errors_before [2];
  longint wait_from;
  int tags_seen [$];

  initial begin
    default_values();
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < 2; e++) begin
        set_pixel_bounds(s, e, 600, 1400, 2000, 600, 1400, 2000);
      end
    end
    core_reset();

    // ---- no register set: accepted and dropped at once
    set_pixels(0, 10, 10, 20, 10, 10, 20);
    set_pixels(1, 10, 10, 20, 10, 10, 20);
    accepts_before = accepts;
    send_triangle(1'b0);
    check("no set: nothing accepted", 768'(accepts - accepts_before), 768'd0);
    check("no set: nothing opened", 768'(opens), 768'd0);
    check("no set: beat 5 right after beat 4", 768'(beat_cycle[5] - beat_cycle[4]), 768'd1);

    // ---- stray beats after a reset are dropped, then the frame token applies the commit
    push_beat(3, 1'b0, 1'b0, attribute_beat(1));
    push_beat(4, 1'b0, 1'b0, position_beat(2));
    target_block = 1'b1;
    frame_commit();
    push_beats(0, 5, 1'b1);
    repeat (12) @(posedge clk);
    check("frame: beat 1 held while the target set is busy", 768'(beat_queue.size()), 768'd5);
    check("frame: no apply while busy", 768'(applies), 768'd0);
    target_block = 1'b0;
    wait_idle();
    repeat (14) @(posedge clk);
    check("frame: stray beats dropped, one open", 768'(opens), 768'd1);
    check("frame: applied once", 768'(applies), 768'd1);
    check("frame: open after apply", 768'(open_cycle), 768'(apply_cycle + 1));
    check("frame: beat 1 after the apply", 768'(beat_cycle[1] > apply_cycle), 768'd1);
    check("frame: apply and open apart", 768'(open_with_apply), 768'd0);
    check("frame: triangle accepted", 768'(accepts), 768'd1);
    check_triangle("small triangle", 1);

    // ---- half view: boundaries 600 and 1400 on a 2000 x 2000 view
    // The diagonal meets regions 3 and 7 (1 and 5 in eye 1) only at a corner
    // just past their last position, so they are not covered.
    set_pixels(0, 0, 0, 2000, 0, 2000, 2000);
    set_pixels(1, 0, 0, 2000, 2000, 0, 2000);
    send_triangle(1'b0);
    check_triangle("half view", 1);
    check("half view regions below the diagonal", 768'(got_mask0), 768'(9'b100_110_111));
    check("half view regions above the diagonal", 768'(got_mask1), 768'(9'b111_011_001));
    check("half view coverage within 11 cycles of beat 4", 768'(beat_cycle[5] - beat_cycle[4] <= 13), 768'd1);

    // ---- the model's coverage cases, mirrored in eye 1
    set_pixels(0, 0, 0, 2000, 100, 100, 0);
    set_pixels(1, 0, 1900, 1900, 0, 2000, 2000);
    send_triangle(1'b0);
    check_triangle("sliver and corner cut", 1);
    check("sliver regions", 768'(got_mask0), 768'(9'b000_000_111));
    check("corner cut regions", 768'(got_mask1), 768'(9'b111_111_110));
    set_pixels(0, 700, 0, 2000, 1300, 2000, 1200);
    set_pixels(1, 2000, 1200, 2000, 1300, 700, 0);
    send_triangle(1'b0);
    check_triangle("strip both orientations", 1);
    check("strip regions", 768'(got_mask0), 768'(9'b000_110_010));

    // ---- an edge through the last corner of regions 3 and 7, both orientations
    // The diagonal y = x + 1 meets (9599, 9600) and (22399, 22400) exactly, so
    // those regions are covered, with det negative in eye 0 and positive in eye 1.
    set_vertices(0, 0, 1, 31999, 32000, 31999, 1);
    set_vertices(1, 0, 1, 31999, 1, 31999, 32000);
    send_triangle(1'b0);
    check_triangle("corner on the edge", 1);
    check("corner on the edge, negative det", 768'(got_mask0), 768'(9'b110_111_111));
    check("corner on the edge, positive det", 768'(got_mask1), 768'(9'b110_111_111));
    check("corner on the edge det signs", 768'(got_det_negative), 768'(2'b01));

    // ---- no region in eye 0, eye 1 first
    set_pixels(0, -20, 10, -10, 10, -10, 20);
    set_pixels(1, 10, 10, 20, 10, 10, 20);
    send_triangle(1'b0);
    check_triangle("no-region eye 0", 1);
    check("no-region eye 0 kept", 768'(got_kept), 768'(2'b10));

    // ---- zero area in eye 1
    set_pixels(0, 10, 10, 20, 10, 10, 20);
    set_pixels(1, 10, 10, 20, 20, 30, 30);
    send_triangle(1'b0);
    check_triangle("zero-area eye 1", 1);
    check("zero-area eye 1 kept", 768'(got_kept), 768'(2'b01));

    // ---- zero area in eye 0, negative det in eye 1
    set_pixels(0, 10, 10, 20, 20, 30, 30);
    set_pixels(1, 10, 10, 10, 20, 20, 10);
    send_triangle(1'b0);
    check_triangle("zero-area eye 0", 1);
    check("negative det", 768'(got_det_negative), 768'(2'b10));

    // ---- no eye kept: accepted after coverage, closed, nothing reserved
    set_pixels(0, 10, 10, 20, 20, 30, 30);
    set_pixels(1, -20, 10, -10, 10, -10, 20);
    accepts_before = accepts;
    closes_before = closes;
    send_triangle(1'b0);
    check("no kept eye: no accept", 768'(accepts - accepts_before), 768'd0);
    check("no kept eye: closed", 768'(closes - closes_before), 768'd1);

    // ---- extreme coordinates for the multipliers
    set_vertices(0, -32768, -32768, 32767, -32768, -32768, 32767);
    set_vertices(1, 32767, 32767, -32768, 32767, 32767, -32768);
    set_bounds(1, 0, -32768, -100, 100, 32767, -32768, -100, 100, 32767);
    set_bounds(1, 1, -32768, -100, 100, 32767, -32768, -100, 100, 32767);
    send_triangle(1'b0);
    check_triangle("extreme coordinates", 1);

    // ---- random triangles against the four-corner rule
    core_reset();
    frame_commit();
    for (int n = 0; n < 150; n++) begin
      for (int e = 0; e < 2; e++) begin
        int span;
        span = (n % 3 == 0) ? 65535 : ((n % 3 == 1) ? 4000 : 400);
        for (int v = 0; v < 3; v++) begin
          vx[e][v] = $urandom_range(span) - span / 2;
          vy[e][v] = $urandom_range(span) - span / 2;
        end
        if (n % 7 == 0) begin
          vx[e][2] = vx[e][1];
          vy[e][2] = vy[e][1];
        end
      end
      if (n % 10 == 0) begin
        for (int e = 0; e < 2; e++) begin
          int edges [4];
          for (int i = 0; i < 4; i++) begin
            edges[i] = $urandom_range(4000) - 2000;
          end
          set_bounds(1, e, edges[0], edges[1], edges[2], edges[3], -1000 + $urandom_range(50), edges[1] / 2, 300,
                     (n % 20 == 0) ? 200 : 1500);
        end
      end
      accepts_before = accepts;
      send_triangle(n == 0);
      if (accepts != accepts_before) begin
        check_triangle($sformatf("random %0d", n), 1);
        recycle(got_tag, popcount9(got_mask0) + popcount9(got_mask1));
      end else begin
        check($sformatf("random %0d dropped", n), 768'({expected_mask(1, 1) != 0 && determinant(1) != 0,
                                                        expected_mask(1, 0) != 0 && determinant(0) != 0}), 768'd0);
      end
    end
    check_true("random triangles reached the plane path", accepts > 60);
    repeat (4) @(negedge clk);
    check("random: every tag free again", 768'(tri_tag), 768'd0);
    check("random: every entry free again", 768'({dut.u_allocator.entries_free1, dut.u_allocator.entries_free0}), 768'({7'd64, 7'd64}));
    check("random: no release errors", 768'({error_pulses[1], error_pulses[0]}), 768'd0);
    check("last-beat rules", 768'(rule_errors), 768'd0);

    // ---- acceptance waits for accept_slot_next
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < 2; e++) begin
        set_pixel_bounds(s, e, 600, 1400, 2000, 600, 1400, 2000);
      end
    end
    set_pixels(0, 10, 10, 20, 10, 10, 20);
    set_pixels(1, 10, 10, 20, 10, 10, 20);
    accept_slot_next = 1'b0;
    accepts_before = accepts;
    push_beats(0, 5, 1'b0);
    repeat (30) @(posedge clk);
    check("no slot: last beat held", 768'(beat_queue.size()), 768'd1);
    check("no slot: in_ready low", 768'(in_ready), 768'd0);
    @(negedge clk);
    accept_slot_next = 1'b1;
    @(negedge clk);
    wait_from = last_slot_cycle;
    accept_slot_next = 1'b0;
    wait_idle();
    check("slot: accepted one cycle after the slot", 768'(accept_cycle - wait_from), 768'd1);
    check("slot: accepted", 768'(accepts - accepts_before), 768'd1);
    accept_slot_next = 1'b1;

    // ---- a grid of slots every six cycles
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          @(negedge clk);
          accept_slot_next = (cycle % 6) == 2;
        end
        accept_slot_next = 1'b1;
      end
      begin
        longint previous;
        previous = -1;
        for (int n = 0; n < 4; n++) begin
          send_triangle(1'b0);
          if (previous >= 0) begin
            check("grid: accepts on the six-cycle grid", 768'((accept_cycle - previous) % 6), 768'd0);
          end
          previous = accept_cycle;
        end
      end
    join
    check("grid: last-beat rules", 768'(rule_errors), 768'd0);

    // ---- abort by a new in_first: the open triangle is closed
    closes_before = closes;
    opens_before = opens;
    accepts_before = accepts;
    push_beats(0, 2, 1'b0);
    push_beats(0, 5, 1'b0);
    wait_idle();
    check("abort: closed", 768'(closes - closes_before), 768'd1);
    check("abort: two opens", 768'(opens - opens_before), 768'd2);
    check("abort: one accept", 768'(accepts - accepts_before), 768'd1);

    // ---- a commit withdrawn while its frame token waits: no apply, old set kept
    applies = 0;
    target_block = 1'b1;
    frame_commit();
    push_beats(0, 5, 1'b1);
    repeat (8) @(posedge clk);
    check("withdrawn: beat 1 held", 768'(beat_queue.size()), 768'd5);
    @(negedge clk);
    commit_pending = 1'b0;
    wait_idle();
    target_block = 1'b0;
    check("withdrawn: no apply", 768'(applies), 768'd0);
    check("withdrawn: triangle kept its set", 768'(got_set), 768'(current_set));

    // ---- quiesce holds in_ready low
    @(negedge clk);
    quiesce = 1'b1;
    push_beats(0, 5, 1'b0);
    repeat (10) @(posedge clk);
    check("quiesce: at most the beat of the cycle it rose", 768'(beat_queue.size() >= 5), 768'd1);
    @(negedge clk);
    quiesce = 1'b0;
    wait_idle();
    check("quiesce: rules", 768'(rule_errors), 768'd0);

    // ---- allocator after a reset: lowest tags and entries, counts, releases
    core_reset();
    check("reset: set invalid", 768'(set_valid), 768'd0);
    check("reset: entry 0 next", 768'({entry_next1, entry_next0}), 768'd0);
    set_pixels(0, 50, 50, 240, 50, 50, 240);
    set_pixels(1, 10, 10, 20, 10, 10, 20);
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < 2; e++) begin
        set_pixel_bounds(s, e, 100, 200, 300, 100, 200, 300);
      end
    end
    frame_commit();
    tags_seen.delete();
    for (int n = 0; n < 3; n++) begin
      send_triangle(n == 0);
      tags_seen.push_back(int'(got_tag));
      check($sformatf("allocator triangle %0d regions", n), 768'({got_mask1, got_mask0}), 768'({9'b000_000_001, 9'b001_011_111}));
      take_entries(got_mask0, got_mask1);
    end
    check("tags 0, 1, 2", 768'({tags_seen[2], tags_seen[1], tags_seen[0]}), 768'({32'd2, 32'd1, 32'd0}));
    check("eye 0 entries of triangle 1", 768'({taken_entries[0][11], taken_entries[0][6]}), 768'({32'd11, 32'd6}));
    check("eye 1 entries", 768'({taken_entries[1][2], taken_entries[1][1], taken_entries[1][0]}), 768'({32'd2, 32'd1, 32'd0}));
    check("tag count 7", 768'(dut.u_allocator.tag_count[1]), 768'd7);

    // shared releases: six one at a time, then the last with a pair on two tags
    errors_before[0] = error_pulses[0];
    errors_before[1] = error_pulses[1];
    for (int i = 0; i < 5; i++) begin
      release_one(0, 2, 0);
    end
    check("tag held by two counts", 768'(dut.u_allocator.tag_count[0]), 768'd2);
    release_pair(0, 0, 1, 0);
    check("two releases of one tag in a cycle count twice", 768'(dut.u_allocator.tag_count[0]), 768'd0);
    check("no errors so far", 768'({error_pulses[1] - errors_before[1], error_pulses[0] - errors_before[0]}), 768'd0);
    release_one(1, 1, 0);
    check("release of a tag at zero is an error", 768'(error_pulses[1] - errors_before[1]), 768'd1);
    check("tag at zero stays", 768'(dut.u_allocator.tag_count[0]), 768'd0);
    release_pair(0, 1, 1, 1);
    check("pair on a count of seven", 768'(dut.u_allocator.tag_count[1]), 768'd5);
    for (int i = 0; i < 6; i++) begin
      release_one(0, 0, 2);
    end
    errors_before[1] = error_pulses[1];
    release_pair(1, 2, 2, 2);
    check("pair on a count of one: count zero", 768'(dut.u_allocator.tag_count[2]), 768'd0);
    check("pair on a count of one: port 1 ignored", 768'(error_pulses[1] - errors_before[1]), 768'd1);
    repeat (4) @(negedge clk);
    check("tag 0 next again", 768'(tri_tag), 768'd0);

    // entries: free, double release in one cycle, both halves, free again
    errors_before[0] = error_pulses[0];
    errors_before[1] = error_pulses[1];
    release_one(0, 3, 0);
    repeat (3) @(negedge clk);
    check("entry 0 next after release", 768'(entry_next0), 768'd0);
    release_one(1, 4, 0);
    check("second half of a freed entry is an error", 768'(error_pulses[1] - errors_before[1]), 768'd1);
    release_pair(5, 1, 6, 1);
    check("two releases of one entry in a cycle: the second is an error",
          768'({error_pulses[1] - errors_before[1], error_pulses[0] - errors_before[0]}), 768'({32'd2, 32'd0}));
    repeat (3) @(negedge clk);
    check("eye 1 entry 1 next", 768'(entry_next1), 768'd1);
    release_pair(3, 5, 5, 2);
    check("releases in both eyes at once", 768'(error_pulses[0] - errors_before[0]), 768'd0);
    repeat (3) @(negedge clk);
    check("eye 0 lowest free", 768'(entry_next0), 768'd0);
    check("eye 1 lowest free", 768'(entry_next1), 768'd1);
    check("free and unreserved eye 0", 768'(dut.u_allocator.entries_free0), 768'(64 - 18 + 2));
    check("free and unreserved eye 1", 768'(dut.u_allocator.entries_free1), 768'(64 - 3 + 2));
    release_one(0, 7, 3);
    check("bank 7 release is left to the banks", 768'(error_pulses[0] - errors_before[0]), 768'd0);

    // ---- entries run out: nine regions per eye, seven fit in 63 entries
    core_reset();
    frame_commit();
    set_pixels(0, 0, 0, 2000, 0, 0, 2000);
    set_pixels(1, 0, 0, 2000, 0, 0, 2000);
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < 2; e++) begin
        set_pixel_bounds(s, e, 100, 200, 300, 100, 200, 300);
      end
    end
    accepts_before = accepts;
    for (int n = 0; n < 7; n++) begin
      send_triangle(n == 0);
      check($sformatf("nine regions %0d", n), 768'({popcount9(got_mask1), popcount9(got_mask0)}), 768'({32'd9, 32'd9}));
    end
    check("seven accepted", 768'(accepts - accepts_before), 768'd7);
    push_beats(0, 5, 1'b0);
    repeat (40) @(posedge clk);
    check("eighth waits for entries", 768'(beat_queue.size()), 768'd1);
    take_entries(9'h1ff, 9'h000);
    for (int i = 0; i < 8; i++) begin
      release_one(0, 3, taken_entries[0][i]);
    end
    repeat (20) @(posedge clk);
    check("eighth still waits for eye 1", 768'(beat_queue.size()), 768'd1);
    take_entries(9'h000, 9'h1ff);
    for (int i = 0; i < 8; i++) begin
      release_one(1, 6, taken_entries[1][i]);
    end
    wait_idle();
    check("eighth accepted", 768'(accepts - accepts_before), 768'd8);

    // ---- tags run out: 64 one-region triangles, the 65th waits for a release
    core_reset();
    frame_commit();
    set_pixels(0, 10, 10, 20, 10, 10, 20);
    set_pixels(1, -20, 10, -10, 10, -10, 20);
    accepts_before = accepts;
    for (int n = 0; n < 64; n++) begin
      send_triangle(n == 0);
      if (got_tag != 6'(n)) begin
        check($sformatf("tag %0d", n), 768'(got_tag), 768'(n));
      end
      take_entries(got_mask0, got_mask1);
      release_one(0, 3, taken_entries[0][n]);
    end
    check("64 accepted", 768'(accepts - accepts_before), 768'd64);
    push_beats(0, 5, 1'b0);
    repeat (40) @(posedge clk);
    check("65th waits for a tag", 768'(beat_queue.size()), 768'd1);
    release_one(1, 0, 37);
    wait_idle();
    check("65th accepted", 768'(accepts - accepts_before), 768'd65);
    check("freed tag taken", 768'(got_tag), 768'd37);

    check("final last-beat rules", 768'(rule_errors), 768'd0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unit_input_tb: %0d checks failed", failed);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "unit_input_tb: time-out");
  end

endmodule
