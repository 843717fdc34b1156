// Plane path testbench: triangles from tests/cases/plane against the model's entries
`timescale 1ns / 1ps
module unit_plane_tb;
  import tsu_pkg::*;

  localparam int MAX_TRIANGLES = 256;
  localparam int MAX_DESCRIPTORS = 4096;
  localparam int TIMEOUT = 100000;

  // The first E job starts two cycles after acceptance and the first R job two
  // job slots later, so its descriptor is valid DESC_OFFSET cycles after the
  // R job's start.
  localparam int DESC_OFFSET = PLANE_LATENCY - 2 - 2 * JOB_INTERVAL;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  logic          accept;
  logic          accepted;
  logic [1:0]    tri_kept;
  logic          tri_first_eye;
  logic [8:0]    tri_mask0;
  logic [8:0]    tri_mask1;
  logic [5:0]    tri_tag;
  logic          tri_set;
  logic [200:0]  tri_edges0;
  logic [200:0]  tri_edges1;
  logic [1:0]    tri_det_negative;
  logic [447:0]  tri_const0;
  logic [447:0]  tri_const1;
  logic [34:0]   det_first;
  logic [34:0]   det_second;
  logic          accept_slot_next;
  logic [1:0]    entry_take;
  logic [5:0]    entry_next0;
  logic [5:0]    entry_next1;
  logic [511:0]  region_bounds;
  logic [1535:0] region_params;
  logic          plane_close;
  logic          plane_close_set;
  logic [1:0]    eye_write;
  logic [5:0]    eye_write_entry0;
  logic [5:0]    eye_write_entry1;
  logic [511:0]  eye_write_data0;
  logic [511:0]  eye_write_data1;
  logic          desc_valid;
  logic [255:0]  desc_data;

  tsu_plane_path dut (.*);

  // vectors
  logic [2047:0] regions [1];
  logic [2047:0] triangles [MAX_TRIANGLES];
  logic [767:0]  expected [MAX_DESCRIPTORS];
  int            triangle_count;
  int            descriptor_count;

  initial begin
    for (int i = 0; i < MAX_TRIANGLES; i++) begin
      triangles[i] = '1;
    end
    for (int i = 0; i < MAX_DESCRIPTORS; i++) begin
      expected[i] = '1;
    end
    $readmemh("tests/cases/plane/regions.hex", regions);
    $readmemh("tests/cases/plane/triangles.hex", triangles);
    $readmemh("tests/cases/plane/expect.hex", expected);
    triangle_count = 0;
    while (triangle_count < MAX_TRIANGLES && triangles[triangle_count] != '1) begin
      triangle_count++;
    end
    descriptor_count = 0;
    while (descriptor_count < MAX_DESCRIPTORS && expected[descriptor_count] != '1) begin
      descriptor_count++;
    end
  end

  assign region_bounds = regions[0][511:0];
  assign region_params = regions[0][2047:512];

  // triangle fields
  function automatic logic [7:0] field_gap(input logic [2047:0] line);
    return line[1398 +: 8];
  endfunction

  function automatic int field_count(input logic [2047:0] line);
    return int'(line[1406 +: 8]);
  endfunction

  function automatic int field_jobs(input logic [2047:0] line);
    return 2 + int'(line[1406 +: 8]);
  endfunction

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // clock
  logic done = 1'b0;

  initial begin
    while (!done) begin
      #0.4715 clk = ~clk;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Allocator stand-in: the next entry of an eye is offered only in the cycle of a
  // take, so a capture in any other cycle shows as a wrong entry.
  logic [5:0] entry_counter [2];

  assign entry_next0 = entry_take[0] ? entry_counter[0] : 6'h3f ^ entry_counter[1];
  assign entry_next1 = entry_take[1] ? entry_counter[1] : 6'h3f ^ entry_counter[0];

  // Input stage stand-in: a last beat is accepted in the cycle after
  // accept_slot_next, once the triangle's gap has passed. The fields hold in the
  // cycle after, with accepted, and carry junk in every other cycle.
  int  next_triangle = 0;
  int  available = 0;
  bit  slot_seen = 1'b0;
  int  accept_cycle [MAX_TRIANGLES];
  int  first_descriptor [MAX_TRIANGLES];
  logic [2047:0] current;

  task automatic drive_junk();
    tri_kept = 2'($urandom);
    tri_first_eye = 1'($urandom);
    tri_mask0 = 9'($urandom);
    tri_mask1 = 9'($urandom);
    tri_tag = 6'($urandom);
    tri_set = 1'($urandom);
    tri_edges0 = {7{$urandom}};
    tri_edges1 = {7{$urandom}};
    tri_det_negative = 2'($urandom);
    tri_const0 = {14{$urandom}};
    tri_const1 = {14{$urandom}};
    det_first = {$urandom, $urandom};
  endtask

  initial begin
    accept = 1'b0;
    accepted = 1'b0;
    drive_junk();
    det_second = {$urandom, $urandom};
    entry_counter[0] = 6'd5;
    entry_counter[1] = 6'd40;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    forever begin
      @(negedge clk);
      accepted = accept;
      if (!accept) begin
        drive_junk();
      end
      det_second = {$urandom, $urandom};
      if (accept) begin
        det_second = current[1333 +: 35];
      end
      accept = 1'b0;
      if (slot_seen && next_triangle < triangle_count && cycle >= available) begin
        current = triangles[next_triangle];
        accept = 1'b1;
        tri_edges0 = current[0 +: 201];
        tri_edges1 = current[201 +: 201];
        tri_const0 = current[402 +: 448];
        tri_const1 = current[850 +: 448];
        det_first = current[1298 +: 35];
        tri_mask0 = current[1368 +: 9];
        tri_mask1 = current[1377 +: 9];
        tri_tag = current[1386 +: 6];
        tri_set = current[1392];
        tri_kept = current[1393 +: 2];
        tri_first_eye = current[1395];
        tri_det_negative = current[1396 +: 2];
        accept_cycle[next_triangle] = cycle;
        next_triangle++;
        if (next_triangle < triangle_count) begin
          available = cycle + int'(field_gap(triangles[next_triangle]));
        end
      end
      slot_seen = accept_slot_next;
    end
  end

  // event records by cycle
  logic [5:0]   take_entry [int];
  bit           take_eye [int];
  bit           write_eye [int];
  logic [5:0]   write_entry [int];
  int           takes = 0;
  int           writes = 0;

  always @(posedge clk) begin
    if (!rst) begin
      check(entry_take != 2'b11, $sformatf("cycle %0d: entry_take of both eyes", cycle));
      if (entry_take != 2'b00) begin
        take_eye[cycle] = entry_take[1];
        take_entry[cycle] = entry_take[1] ? entry_next1 : entry_next0;
        entry_counter[entry_take[1]] <= entry_counter[entry_take[1]] + 6'd1;
        takes++;
      end
      check(eye_write != 2'b11, $sformatf("cycle %0d: eye_write of both eyes", cycle));
      if (eye_write != 2'b00) begin
        write_eye[cycle] = eye_write[1];
        write_entry[cycle] = eye_write[1] ? eye_write_entry1 : eye_write_entry0;
        writes++;
      end
    end
  end

  // descriptors
  int seen = 0;
  int owner = 0;
  int owner_left = 0;
  int closes = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (plane_close) begin
        closes++;
      end
      if (desc_valid) begin
        logic [255:0] want;
        logic [511:0] entry_want;
        logic [511:0] entry_data;
        bit           eye;
        int           start;

        if (seen >= descriptor_count) begin
          check(1'b0, $sformatf("cycle %0d: descriptor beyond the expected %0d", cycle, descriptor_count));
        end else begin
          while (owner_left == 0) begin
            owner_left = field_count(triangles[owner]);
            if (owner_left == 0) begin
              owner++;
            end else begin
              first_descriptor[owner] = cycle;
              check(cycle == accept_cycle[owner] + PLANE_LATENCY,
                    $sformatf("triangle %0d: first descriptor at c0+%0d, not c0+%0d", owner,
                              cycle - accept_cycle[owner], PLANE_LATENCY));
            end
          end

          want = expected[seen][255:0];
          entry_want = expected[seen][767:256];
          eye = want[201];
          start = cycle - DESC_OFFSET;

          // entry taken at the R job start, write strobe one cycle before the
          // descriptor, data in the descriptor's cycle
          check(take_eye.exists(start) && take_eye[start] == eye,
                $sformatf("descriptor %0d: no entry_take of eye %0d at job start", seen, eye));
          if (take_entry.exists(start)) begin
            want[211:206] = take_entry[start];
          end
          check(desc_data == want, $sformatf("descriptor %0d: data %h, expected %h", seen, desc_data, want));
          check(write_eye.exists(cycle - 1) && write_eye[cycle - 1] == eye,
                $sformatf("descriptor %0d: eye_write not at offset %0d", seen, DESC_OFFSET - 1));
          check(write_entry.exists(cycle - 1) && write_entry[cycle - 1] == want[211:206],
                $sformatf("descriptor %0d: eye_write entry", seen));
          if (write_eye.exists(cycle - 1)) begin
            entry_data = write_eye[cycle - 1] ? eye_write_data1 : eye_write_data0;
          end else begin
            entry_data = '0;
          end
          check(entry_data == entry_want, $sformatf("descriptor %0d: entry data %h, expected %h", seen, entry_data, entry_want));

          owner_left--;
          check(plane_close == (owner_left == 0), $sformatf("descriptor %0d: plane_close %0d", seen, plane_close));
          if (owner_left == 0) begin
            check(plane_close_set == triangles[owner][1392], $sformatf("descriptor %0d: plane_close_set", seen));
            owner++;
          end
          seen++;
        end
      end else begin
        check(!plane_close, $sformatf("cycle %0d: plane_close without a descriptor", cycle));
      end
    end
  end

  // end of run
  initial begin
    wait (!rst);
    while (seen < descriptor_count && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (60) @(posedge clk);

    check(seen == descriptor_count, $sformatf("%0d of %0d descriptors seen", seen, descriptor_count));
    check(next_triangle == triangle_count, $sformatf("%0d of %0d triangles accepted", next_triangle, triangle_count));
    check(takes == descriptor_count, $sformatf("%0d entry takes for %0d descriptors", takes, descriptor_count));
    check(writes == descriptor_count, $sformatf("%0d eye writes for %0d descriptors", writes, descriptor_count));
    check(closes == triangle_count, $sformatf("%0d plane closes for %0d triangles", closes, triangle_count));

    // A triangle offered without a gap is accepted as soon as the previous one's
    // jobs have issued: two jobs plus one per covered eye-region.
    for (int i = 1; i < next_triangle; i++) begin
      if (field_gap(triangles[i]) == 0) begin
        check(accept_cycle[i] - accept_cycle[i - 1] == JOB_INTERVAL * field_jobs(triangles[i - 1]),
              $sformatf("triangle %0d: accepted %0d cycles after the previous, expected %0d", i,
                        accept_cycle[i] - accept_cycle[i - 1], JOB_INTERVAL * field_jobs(triangles[i - 1])));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    done = 1'b1;
    if (failed != 0) begin
      $fatal(1, "plane path testbench failed");
    end
  end

endmodule
