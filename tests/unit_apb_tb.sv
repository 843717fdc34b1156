// APB register unit testbench, run against the core side of the region sets and a stub input stage
module unit_apb_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] RELEASE_ERRORS = 12'h008;

  logic pclk = 1'b0;
  logic clk = 1'b0;
  logic presetn = 1'b0;
  logic prst;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic          pwrite = 1'b0;
  logic [11:0]   paddr = '0;
  logic [31:0]   pwdata = '0;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;

  logic          commit_req;
  logic [1023:0] held_set;
  logic          commit_ack;
  logic          status_req;
  logic          status_ack;
  logic [16:0]   status_data;

  logic          apply_commit = 1'b0;
  logic          open_triangle = 1'b0;
  logic          input_close = 1'b0;
  logic          input_close_set = 1'b0;
  logic          plane_close = 1'b0;
  logic          plane_close_set = 1'b0;
  logic [1:0]    release_error = '0;
  logic [1:0]    bank7_error = '0;
  logic          set_valid;
  logic          current_set;
  logic          commit_pending;
  logic          target_free;
  logic [511:0]  region_bounds;
  logic [1535:0] region_params;

  tsu_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n_pin(presetn),
    .scan_mode(1'b0),
    .reset(prst)
  );

  tsu_apb_regs dut (
    .pclk(pclk),
    .prst(prst),
    .scan_en(scan_en),
    .apb_psel(psel),
    .apb_penable(penable),
    .apb_pwrite(pwrite),
    .apb_paddr(paddr),
    .apb_pwdata(pwdata),
    .apb_prdata(prdata),
    .apb_pready(pready),
    .apb_pslverr(pslverr),
    .commit_req(commit_req),
    .held_set(held_set),
    .commit_ack(commit_ack),
    .status_req(status_req),
    .status_ack(status_ack),
    .status_data(status_data)
  );

  tsu_region_sets u_core (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .commit_req(commit_req),
    .held_set(held_set),
    .commit_ack(commit_ack),
    .status_req(status_req),
    .status_ack(status_ack),
    .status_data(status_data),
    .apply_commit(apply_commit),
    .open_triangle(open_triangle),
    .input_close(input_close),
    .input_close_set(input_close_set),
    .plane_close(plane_close),
    .plane_close_set(plane_close_set),
    .release_error(release_error),
    .bank7_error(bank7_error),
    .set_valid(set_valid),
    .current_set(current_set),
    .commit_pending(commit_pending),
    .target_free(target_free),
    .region_bounds(region_bounds),
    .region_params(region_params)
  );

  // pclk 5.2 times slower than clk, and unrelated to it
  always #26 pclk = ~pclk;
  always #5 clk = ~clk;

  initial begin
    #50_000_000;
    $fatal(1, "watchdog expired");
  end

  int passed = 0;
  int failed = 0;

  task automatic result(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    while (!pready) begin
      @(posedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  // register map of one eye as the held set lays it out
  function automatic bit word_listed(input int word);
    return word < 8 || (word < 24 && word % 4 != 3);
  endfunction

  function automatic int word_offset(input int eye, input int word);
    if (word < 4) begin
      return eye * 512 + word * 16;
    end else if (word < 8) begin
      return eye * 512 + 64 + (word - 4) * 16;
    end else begin
      return eye * 512 + 128 + (word / 4 - 2) * 96 + (word % 4) * 32;
    end
  endfunction

  function automatic logic [11:0] word_address(input int eye, input int word);
    return 12'(12'h100 + eye * 12'h80 + word * 4);
  endfunction

  bit [31:0]   written [2][32];
  bit [1023:0] expected_shadow;

  task automatic write_all(input int seed_shift);
    bit error;
    expected_shadow = '0;
    for (int eye = 0; eye < 2; eye++) begin
      for (int word = 0; word < 24; word++) begin
        if (word_listed(word)) begin
          written[eye][word] = $urandom;
          apb_write(word_address(eye, word), written[eye][word], error);
          if (word < 8) begin
            expected_shadow[word_offset(eye, word) +: 16] = written[eye][word][15:0];
          end else begin
            expected_shadow[word_offset(eye, word) +: 32] = written[eye][word];
          end
        end
      end
    end
  endtask

  task automatic check_all(output int mismatches);
    logic [31:0] data;
    bit error;
    mismatches = 0;
    for (int eye = 0; eye < 2; eye++) begin
      for (int word = 0; word < 24; word++) begin
        if (word_listed(word)) begin
          apb_read(word_address(eye, word), data, error);
          if (error || data !== (word < 8 ? {16'd0, expected_shadow[word_offset(eye, word) +: 16]} : expected_shadow[word_offset(eye, word) +: 32])) begin
            mismatches++;
            $display("      eye %0d word %0d read %h", eye, word, data);
          end
        end
      end
    end
  endtask

  task automatic read_status(output logic [31:0] data);
    bit error;
    apb_read(STATUS, data, error);
  endtask

  // wait for STATUS to show a value, in pclk cycles
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, output int waited);
    logic [31:0] data;
    waited = 0;
    read_status(data);
    while ((data & mask) !== value && waited < limit) begin
      read_status(data);
      waited += 3;
    end
  endtask

  // stub input stage, applying a pending commit at a frame token once the target set is free
  task automatic frame_token(input int limit, output bit applied);
    int waited;
    applied = 1'b0;
    waited = 0;
    @(posedge clk);
    #1;
    while (!(commit_pending && target_free) && waited < limit) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (commit_pending && target_free) begin
      apply_commit = 1'b1;
      @(posedge clk);
      #1;
      apply_commit = 1'b0;
      applied = 1'b1;
    end
  endtask

  task automatic core_pulse(input bit open, input bit close_input, input bit close_input_set, input bit close_plane,
                            input bit close_plane_set);
    @(posedge clk);
    #1;
    open_triangle = open;
    input_close = close_input;
    input_close_set = close_input_set;
    plane_close = close_plane;
    plane_close_set = close_plane_set;
    @(posedge clk);
    #1;
    open_triangle = 1'b0;
    input_close = 1'b0;
    plane_close = 1'b0;
  endtask

  function automatic bit set_matches(input int set, input bit [1023:0] expected);
    bit match;
    match = 1'b1;
    for (int eye = 0; eye < 2; eye++) begin
      if (region_bounds[(set * 2 + eye) * 128 +: 128] !== expected[eye * 512 +: 128]) begin
        match = 1'b0;
      end
      if (region_params[(set * 2 + eye) * 384 +: 384] !== expected[eye * 512 + 128 +: 384]) begin
        match = 1'b0;
      end
    end
    return match;
  endfunction

  logic [31:0] data;
  bit          error;
  bit          ok;
  bit          applied;
  int          count;
  int          waited;
  int          start_cycle;
  bit [1023:0] first_set;
  bit [1023:0] second_set;
  bit [1023:0] held_before;

  int pclk_cycle = 0;

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  initial begin
    // both resets at power-up
    repeat (4) @(posedge pclk);
    rst = 1'b0;
    #1;
    start_cycle = pclk_cycle;
    presetn = 1'b1;
    while (!pready) begin
      @(posedge pclk);
      #1;
    end
    result("pready rises within 4 pclk cycles of presetn", pclk_cycle - start_cycle <= 4);

    // shadows reset to zero
    expected_shadow = '0;
    check_all(count);
    result("shadow registers read zero after reset", count == 0);

    // every shadow register written and read back
    write_all(0);
    check_all(count);
    result("every shadow register written and read", count == 0);

    // control and status reads
    apb_read(CTRL, data, error);
    ok = data == 0 && !error;
    apb_write(CTRL, 32'h0000_0000, error);
    ok = ok && !error && !commit_req;
    read_status(data);
    ok = ok && data == 32'h0;
    apb_read(RELEASE_ERRORS, data, error);
    ok = ok && data == 0 && !error;
    result("CTRL reads 0, STATUS and RELEASE_ERRORS idle", ok);

    // pslverr for unlisted addresses and read-only registers
    ok = 1'b1;
    for (int index = 0; index < 16; index++) begin
      logic [11:0] address;
      address = index == 0 ? 12'h00c : index == 1 ? 12'h010 : index == 2 ? 12'h0fc : index == 3 ? 12'h12c
              : index == 4 ? 12'h13c : index == 5 ? 12'h14c : index == 6 ? 12'h15c : index == 7 ? 12'h160
              : index == 8 ? 12'h17c : index == 9 ? 12'h1ac : index == 10 ? 12'h1e0 : index == 11 ? 12'h200
              : index == 12 ? 12'h101 : index == 13 ? 12'h102 : index == 14 ? 12'h182 : 12'hffc;
      apb_write(address, 32'hdead_beef, error);
      if (!error) begin
        ok = 1'b0;
        $display("      write to %h gave no pslverr", address);
      end
      apb_read(address, data, error);
      if (!error || data != 0) begin
        ok = 1'b0;
        $display("      read of %h gave no pslverr", address);
      end
    end
    apb_write(STATUS, 32'h3, error);
    ok = ok && error;
    apb_write(RELEASE_ERRORS, 32'h1, error);
    ok = ok && error;
    apb_read(STATUS, data, error);
    ok = ok && !error;
    check_all(count);
    result("pslverr for unlisted addresses and read-only registers, nothing changed", ok && count == 0 && !commit_req);

    // first commit goes to set 0
    first_set = expected_shadow;
    apb_write(CTRL, 32'h1, error);
    read_status(data);
    ok = !error && data[0] && held_set == first_set;
    write_all(1);
    apb_write(CTRL, 32'h1, error);
    ok = ok && error && held_set == first_set;
    result("COMMIT sets COMMIT_BUSY and loads the held set; COMMIT while busy is refused", ok);

    frame_token(200, applied);
    wait_status(32'h3, 32'h2, 40, waited);
    ok = applied && set_valid && current_set == 1'b0 && set_matches(0, first_set) && waited <= 20;
    check_all(count);
    result("commit applied to set 0, COMMIT_BUSY clears, SET_VALID shows", ok && count == 0);

    // second commit goes to set 1
    second_set = expected_shadow;
    apb_write(CTRL, 32'h1, error);
    frame_token(200, applied);
    wait_status(32'h3, 32'h2, 40, waited);
    ok = !error && applied && current_set == 1'b1 && set_matches(1, second_set) && set_matches(0, first_set);
    result("second commit goes to set 1, set 0 kept", ok);

    // the target set waits for its triangles
    repeat (4) begin
      core_pulse(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    end
    write_all(2);
    apb_write(CTRL, 32'h1, error);
    frame_token(200, applied);
    ok = applied && current_set == 1'b0 && !target_free && set_matches(0, expected_shadow);
    first_set = expected_shadow;
    write_all(3);
    apb_write(CTRL, 32'h1, error);
    frame_token(50, applied);
    ok = ok && !applied && commit_pending;
    core_pulse(1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    ok = ok && !target_free;
    core_pulse(1'b0, 1'b1, 1'b0, 1'b1, 1'b1);
    ok = ok && !target_free;
    core_pulse(1'b0, 1'b1, 1'b1, 1'b1, 1'b1);
    ok = ok && target_free;
    frame_token(50, applied);
    ok = ok && applied && current_set == 1'b1 && set_matches(1, expected_shadow) && set_matches(0, first_set);
    second_set = expected_shadow;
    wait_status(32'h1, 32'h0, 40, waited);
    result("commit waits until the target set has no triangles in flight", ok);

    // release error count through the status handshake
    start_cycle = pclk_cycle;
    @(posedge clk);
    #1;
    release_error = 2'b11;
    bank7_error = 2'b01;
    @(posedge clk);
    #1;
    release_error = 2'b00;
    bank7_error = 2'b10;
    @(posedge clk);
    #1;
    bank7_error = 2'b00;
    start_cycle = pclk_cycle;
    data = 0;
    while (data != 4 && pclk_cycle - start_cycle < 40) begin
      apb_read(RELEASE_ERRORS, data, error);
    end
    result("RELEASE_ERRORS counts release and bank-7 errors within 20 pclk cycles", data == 4 && pclk_cycle - start_cycle <= 20);

    @(posedge clk);
    #1;
    release_error = 2'b11;
    bank7_error = 2'b11;
    repeat (16400) @(posedge clk);
    #1;
    release_error = 2'b00;
    bank7_error = 2'b00;
    repeat (30) @(posedge pclk);
    apb_read(RELEASE_ERRORS, data, error);
    result("RELEASE_ERRORS saturates at ffff", data == 32'hffff);

    // prst in mid-commit
    held_before = held_set;
    write_all(4);
    apb_write(CTRL, 32'h1, error);
    ok = commit_req && held_set == expected_shadow;
    held_before = held_set;
    presetn = 1'b0;
    start_cycle = pclk_cycle;
    while (pready && pclk_cycle - start_cycle < 10) begin
      @(posedge pclk);
      #1;
    end
    ok = ok && pclk_cycle - start_cycle <= 3;
    repeat (4) @(posedge pclk);
    ok = ok && !commit_req;
    repeat (4) @(posedge clk);
    ok = ok && !commit_pending;
    frame_token(20, applied);
    ok = ok && !applied;

    // an apply_commit that comes too late for the withdrawn request is ignored as well
    @(posedge clk);
    #1;
    apply_commit = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    apply_commit = 1'b0;
    ok = ok && set_matches(0, first_set) && set_matches(1, second_set) && held_set == held_before && !commit_ack;
    presetn = 1'b1;
    expected_shadow = '0;
    check_all(count);
    read_status(data);
    result("prst in mid-commit: request withdrawn, shadows cleared, held set kept", ok && count == 0 && data == 32'h2
           && set_matches(1, second_set) && set_matches(0, first_set) && current_set == 1'b1);

    // core reset clears SET_VALID and the count
    @(posedge clk);
    #1;
    rst = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    rst = 1'b0;
    wait_status(32'h2, 32'h0, 40, waited);
    apb_read(RELEASE_ERRORS, data, error);
    ok = waited <= 20 && data == 0 && !set_valid;
    write_all(5);
    apb_write(CTRL, 32'h1, error);
    frame_token(200, applied);
    wait_status(32'h3, 32'h2, 40, waited);
    ok = ok && applied && current_set == 1'b0 && set_matches(0, expected_shadow);
    result("core reset clears SET_VALID and the count; next commit goes to set 0", ok);

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
