// Banks unit testbench, checked in every cycle against a cycle model of the ports, arbitration and macros
module unit_banks_tb;

  localparam int LATENCY = tsu_pkg::READ_LATENCY;

  typedef struct {
    bit [2:0] bank;
    bit [5:0] entry;
    bit       release_flag;
    int       accepted;
  } request_t;

  typedef struct {
    int       port;
    int       bank;
    int       entry;
    int       accepted;
  } read_t;

  typedef struct {
    int         due;
    bit [255:0] data;
    int         accepted;
  } response_t;

  typedef struct {
    int bank;
    int entry;
  } write_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic reset_request;
  logic quiesce;
  logic rst;

  logic [1:0]     req_valid = '0;
  logic [1:0]     req_ready;
  logic [2:0]     req_bank [2];
  logic [5:0]     req_entry [2];
  logic [1:0]     req_release = '0;
  logic [1:0]     rsp_valid;
  logic [255:0]   rsp_data [2];

  logic [1:0]     eye_write = '0;
  logic [5:0]     eye_write_entry0 = '0;
  logic [5:0]     eye_write_entry1 = '0;
  logic [511:0]   eye_write_data0 = '0;
  logic [511:0]   eye_write_data1 = '0;
  logic           shared_write = 1'b0;
  logic [5:0]     shared_write_tag = '0;
  logic [767:0]   shared_write_data = '0;

  logic [1:0]     release_valid;
  logic [2:0]     release_bank [2];
  logic [5:0]     release_index [2];
  logic [1:0]     bank7_error;

  // core reset chain as in the top level
  tsu_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n_pin(rst_n),
    .scan_mode(1'b0),
    .reset(reset_request)
  );

  tsu_core_reset u_core_reset (
    .clk(clk),
    .reset_request(reset_request),
    .quiesce(quiesce),
    .rst(rst)
  );

  tsu_banks dut (
    .clk(clk),
    .rst(rst),
    .quiesce(quiesce),
    .scan_en(scan_en),
    .rd0_req_valid(req_valid[0]),
    .rd0_req_ready(req_ready[0]),
    .rd0_req_bank(req_bank[0]),
    .rd0_req_entry(req_entry[0]),
    .rd0_req_release(req_release[0]),
    .rd0_rsp_valid(rsp_valid[0]),
    .rd0_rsp_data(rsp_data[0]),
    .rd1_req_valid(req_valid[1]),
    .rd1_req_ready(req_ready[1]),
    .rd1_req_bank(req_bank[1]),
    .rd1_req_entry(req_entry[1]),
    .rd1_req_release(req_release[1]),
    .rd1_rsp_valid(rsp_valid[1]),
    .rd1_rsp_data(rsp_data[1]),
    .eye_write(eye_write),
    .eye_write_entry0(eye_write_entry0),
    .eye_write_entry1(eye_write_entry1),
    .eye_write_data0(eye_write_data0),
    .eye_write_data1(eye_write_data1),
    .shared_write(shared_write),
    .shared_write_tag(shared_write_tag),
    .shared_write_data(shared_write_data),
    .release_valid(release_valid),
    .release_bank0(release_bank[0]),
    .release_index0(release_index[0]),
    .release_bank1(release_bank[1]),
    .release_index1(release_index[1]),
    .bank7_error(bank7_error)
  );

  // a lone wrapper for the scan hold-off
  logic         lone_enable = 1'b0;
  logic         lone_write = 1'b0;
  logic [5:0]   lone_address = '0;
  logic [255:0] lone_write_data = '0;
  logic [255:0] lone_read_data;

  tsu_sram u_lone (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(lone_enable),
    .write_enable(lone_write),
    .address(lone_address),
    .write_data(lone_write_data),
    .read_data(lone_read_data)
  );

  always #5 clk = ~clk;

  initial begin
    #20_000_000;
    $fatal(1, "watchdog expired");
  end

  // cycle n starts with rising edge n
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reference model
  bit [255:0] memory [7][64];
  request_t   queue [2][$];
  read_t      reads [$];
  write_t     writes [$];
  response_t  responses [2][$];
  bit         model_ready [2];
  bit         turn;
  bit [255:0] last_data [2];
  bit         data_seen [2];
  bit         checking = 1'b0;
  int         errors = 0;
  int         last_latency [2];
  int         last_grant [2];
  int         last_bank7 [2];
  int         rst_cycles = 0;
  int         drained_at_rst = 1;

  function automatic bit [255:0] write_word(int bank);
    case (bank)
      0: return shared_write_data[255:0];
      1: return shared_write_data[511:256];
      2: return shared_write_data[767:512];
      3: return eye_write_data0[255:0];
      4: return eye_write_data0[511:256];
      5: return eye_write_data1[255:0];
      default: return eye_write_data1[511:256];
    endcase
  endfunction

  task automatic mismatch(input string what);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  always @(negedge clk) begin
    bit       write_request [7];
    int       write_entry [7];
    bit       granted [2];
    bit       conflict;
    write_t   write;

    // macro accesses at the edge that ends this cycle
    foreach (reads[index]) begin
      response_t response;
      response.due = cycle + 3;
      response.data = reads[index].bank == 7 ? '0 : memory[reads[index].bank][reads[index].entry];
      response.accepted = reads[index].accepted;
      responses[reads[index].port].push_back(response);
    end
    reads.delete();
    foreach (writes[index]) begin
      memory[writes[index].bank][writes[index].entry] = write_word(writes[index].bank);
    end
    writes.delete();

    if (rst) begin
      rst_cycles++;
      if (checking && (queue[0].size() != 0 || queue[1].size() != 0 || responses[0].size() != 0 || responses[1].size() != 0)) begin
        drained_at_rst = 0;
      end
      checking = 1'b1;
      queue[0].delete();
      queue[1].delete();
      responses[0].delete();
      responses[1].delete();
      turn = 1'b0;
      model_ready[0] = 1'b0;
      model_ready[1] = 1'b0;
    end else if (checking) begin
      // outputs of this cycle
      for (int port = 0; port < 2; port++) begin
        bit expect_valid;
        expect_valid = responses[port].size() != 0 && responses[port][0].due == cycle;
        if (rsp_valid[port] !== expect_valid) begin
          mismatch($sformatf("port %0d rsp_valid %b, expected %b", port, rsp_valid[port], expect_valid));
        end
        if (expect_valid) begin
          last_data[port] = responses[port][0].data;
          data_seen[port] = 1'b1;
          last_latency[port] = cycle - responses[port][0].accepted;
          void'(responses[port].pop_front());
        end
        if (data_seen[port] && rsp_data[port] !== last_data[port]) begin
          mismatch($sformatf("port %0d rsp_data differs", port));
        end
        if (req_ready[port] !== model_ready[port]) begin
          mismatch($sformatf("port %0d ready %b, expected %b", port, req_ready[port], model_ready[port]));
        end
      end

      // writes win their macros
      for (int bank = 0; bank < 7; bank++) begin
        write_request[bank] = bank < 3 ? shared_write : bank < 5 ? eye_write[0] : eye_write[1];
        write_entry[bank] = bank < 3 ? shared_write_tag : bank < 5 ? eye_write_entry0 : eye_write_entry1;
        if (write_request[bank]) begin
          write.bank = bank;
          write.entry = write_entry[bank];
          writes.push_back(write);
        end
      end

      // read arbitration
      conflict = 1'b0;
      for (int port = 0; port < 2; port++) begin
        int other;
        other = 1 - port;
        granted[port] = 1'b0;
        if (queue[port].size() != 0) begin
          int bank;
          bank = queue[port][0].bank;
          if (bank == 7) begin
            granted[port] = 1'b1;
          end else if (!write_request[bank]) begin
            if (queue[other].size() != 0 && queue[other][0].bank == bank) begin
              conflict = 1'b1;
              granted[port] = turn == port;
            end else begin
              granted[port] = 1'b1;
            end
          end
        end
      end
      if (conflict) begin
        turn = ~turn;
      end

      for (int port = 0; port < 2; port++) begin
        bit expect_release;
        bit expect_bank7;
        expect_release = granted[port] && queue[port][0].release_flag && queue[port][0].bank != 7;
        expect_bank7 = granted[port] && queue[port][0].bank == 7;
        if (release_valid[port] !== expect_release) begin
          mismatch($sformatf("port %0d release_valid %b, expected %b", port, release_valid[port], expect_release));
        end
        if (expect_release && (release_bank[port] !== queue[port][0].bank || release_index[port] !== queue[port][0].entry)) begin
          mismatch($sformatf("port %0d release of %0d/%0d, expected %0d/%0d", port, release_bank[port], release_index[port],
                             queue[port][0].bank, queue[port][0].entry));
        end
        if (bank7_error[port] !== expect_bank7) begin
          mismatch($sformatf("port %0d bank7_error %b, expected %b", port, bank7_error[port], expect_bank7));
        end
        if (granted[port]) begin
          read_t read;
          read.port = port;
          read.bank = queue[port][0].bank;
          read.entry = queue[port][0].entry;
          read.accepted = queue[port][0].accepted;
          reads.push_back(read);
          last_grant[port] = cycle;
          if (expect_bank7) begin
            last_bank7[port] = cycle;
          end
          void'(queue[port].pop_front());
        end
        if (req_valid[port] && req_ready[port]) begin
          request_t request;
          request.bank = req_bank[port];
          request.entry = req_entry[port];
          request.release_flag = req_release[port];
          request.accepted = cycle;
          queue[port].push_back(request);
        end
        if (queue[port].size() > 2) begin
          mismatch($sformatf("port %0d holds %0d requests", port, queue[port].size()));
        end
        model_ready[port] = !quiesce && queue[port].size() < 2;
      end
    end
  end

  // stimulus helpers, all driven just after the rising edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic idle();
    req_valid = '0;
    eye_write = '0;
    shared_write = 1'b0;
  endtask

  task automatic request(input int port, input int bank, input int entry, input bit release_flag);
    req_valid[port] = 1'b1;
    req_bank[port] = 3'(bank);
    req_entry[port] = 6'(entry);
    req_release[port] = release_flag;
  endtask

  function automatic bit [255:0] random_word();
    bit [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[part * 32 +: 32] = $urandom;
    end
    return word;
  endfunction

  // an eye write in this cycle, its data in the next
  bit [511:0] pending_eye_data [2];
  bit [767:0] pending_shared_data;
  bit         pending_eye [2];
  bit         pending_shared;

  task automatic write_eye(input int eye, input int entry);
    eye_write[eye] = 1'b1;
    if (eye == 0) begin
      eye_write_entry0 = 6'(entry);
    end else begin
      eye_write_entry1 = 6'(entry);
    end
    pending_eye_data[eye] = {random_word(), random_word()};
    pending_eye[eye] = 1'b1;
  endtask

  task automatic write_shared(input int tag);
    shared_write = 1'b1;
    shared_write_tag = 6'(tag);
    pending_shared_data = {random_word(), random_word(), random_word()};
    pending_shared = 1'b1;
  endtask

  // write data follows one cycle after the write request, as from the write stage
  always @(posedge clk) begin
    if (pending_eye[0]) begin
      eye_write_data0 <= pending_eye_data[0];
    end
    if (pending_eye[1]) begin
      eye_write_data1 <= pending_eye_data[1];
    end
    if (pending_shared) begin
      shared_write_data <= pending_shared_data;
    end
  end

  task automatic end_cycle();
    pending_eye[0] = eye_write[0];
    pending_eye[1] = eye_write[1];
    pending_shared = shared_write;
    next_cycle();
    idle();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      end_cycle();
    end
  endtask

  // results
  int passed = 0;
  int failed = 0;
  int errors_before;

  task automatic begin_test();
    errors_before = errors;
  endtask

  task automatic end_test(input string name, input bit condition);
    if (condition && errors == errors_before) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  task automatic drain();
    wait_cycles(12);
  endtask

  // core reset by the pin
  task automatic pin_reset(input int low_cycles);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    rst_n = 1'b1;
  endtask

  int accept_cycle;
  int fall_cycle;
  int rise_cycle;
  int ready_low_cycle;
  int ready_high_cycle;
  int first_rst_cycle;
  int latency_ok;
  bit [31:0] scan_word;

  initial begin
    idle();
    req_bank[0] = '0;
    req_bank[1] = '0;
    req_entry[0] = '0;
    req_entry[1] = '0;

    // power-up reset
    wait_cycles(6);
    rst_n = 1'b1;
    while (req_ready !== 2'b11) begin
      end_cycle();
    end

    // fill every macro, back to back
    begin_test();
    for (int entry = 0; entry < 64; entry++) begin
      write_eye(0, entry);
      write_eye(1, 63 - entry);
      write_shared(entry);
      end_cycle();
    end
    drain();
    end_test("fill by back-to-back writes", 1'b1);

    // one read per port on different macros
    begin_test();
    latency_ok = 1;
    for (int bank = 0; bank < 7; bank++) begin
      request(0, bank, 5 + bank, 1'b0);
      request(1, 6 - bank == bank ? 0 : 6 - bank, 40 - bank, 1'b0);
      end_cycle();
      drain();
      if (last_latency[0] != LATENCY || last_latency[1] != LATENCY) begin
        latency_ok = 0;
      end
    end
    end_test("reads on both ports without conflict, latency 5", latency_ok == 1);

    // same macro on both ports, port 0 first after reset
    begin_test();
    pin_reset(4);
    while (req_ready !== 2'b11) begin
      end_cycle();
    end
    latency_ok = 1;
    for (int round = 0; round < 4; round++) begin
      request(0, 3, round, 1'b0);
      request(1, 3, 60 - round, 1'b0);
      end_cycle();
      drain();
      if (round % 2 == 0 && (last_latency[0] != LATENCY || last_latency[1] != LATENCY + 1)) begin
        latency_ok = 0;
      end
      if (round % 2 == 1 && (last_latency[0] != LATENCY + 1 || last_latency[1] != LATENCY)) begin
        latency_ok = 0;
      end
    end
    end_test("port against port alternates, port 0 first", latency_ok == 1);

    // read meets a bank write in its arbitration cycle
    begin_test();
    latency_ok = 1;
    for (int bank = 0; bank < 7; bank++) begin
      request(0, bank, 9, 1'b0);
      end_cycle();
      if (bank < 3) begin
        write_shared(9);
      end else begin
        write_eye(bank < 5 ? 0 : 1, 9);
      end
      end_cycle();
      drain();
      if (last_latency[0] != LATENCY + 1) begin
        latency_ok = 0;
      end
    end
    end_test("read against a bank write waits one cycle and sees the new word", latency_ok == 1);

    // a stream with valid held high
    begin_test();
    latency_ok = 1;
    for (int index = 0; index < 40; index++) begin
      if (req_ready !== 2'b11) begin
        latency_ok = 0;
      end
      request(0, index % 7, index, 1'b0);
      request(1, (index + 3) % 7, 63 - index, 1'b0);
      end_cycle();
    end
    drain();
    end_test("back-to-back requests with ready high", latency_ok == 1 && last_latency[0] == LATENCY && last_latency[1] == LATENCY);

    // a stream with both ports on one macro fills the skid and drops ready
    begin_test();
    ready_low_cycle = -1;
    for (int index = 0; index < 30; index++) begin
      if (req_ready[1] !== 1'b1 && ready_low_cycle < 0) begin
        ready_low_cycle = cycle;
      end
      if (req_ready[0]) begin
        request(0, 4, index, 1'b0);
      end
      if (req_ready[1]) begin
        request(1, 4, 63 - index, 1'b0);
      end
      end_cycle();
    end
    drain();
    end_test("both ports on one macro, skid and ready", ready_low_cycle >= 0);

    // bank 7 returns zero data with an error pulse at the grant
    begin_test();
    request(0, 7, 3, 1'b1);
    request(1, 7, 4, 1'b0);
    accept_cycle = cycle;
    end_cycle();
    drain();
    end_test("bank 7 returns zero with bank7_error",
             last_latency[0] == LATENCY && last_latency[1] == LATENCY && last_data[0] == '0 && last_data[1] == '0
             && last_bank7[0] == accept_cycle + 1 && last_bank7[1] == accept_cycle + 1);

    // releases pulse when the read is granted, also after a lost conflict
    begin_test();
    request(0, 5, 17, 1'b1);
    request(1, 5, 18, 1'b1);
    accept_cycle = cycle;
    end_cycle();
    drain();
    latency_ok = (last_grant[0] == accept_cycle + 2 && last_grant[1] == accept_cycle + 1)
                 || (last_grant[0] == accept_cycle + 1 && last_grant[1] == accept_cycle + 2);
    request(0, 1, 33, 1'b1);
    accept_cycle = cycle;
    end_cycle();
    write_shared(20);
    end_cycle();
    drain();
    end_test("releases at the grant", latency_ok == 1 && last_grant[0] == accept_cycle + 2);

    // core reset in the middle of traffic
    begin_test();
    fall_cycle = -1;
    ready_low_cycle = -1;
    ready_high_cycle = -1;
    first_rst_cycle = -1;
    rst_cycles = 0;
    drained_at_rst = 1;
    for (int index = 0; index < 60; index++) begin
      if (index == 10) begin
        rst_n = 1'b0;
        fall_cycle = cycle;
      end
      if (index == 14) begin
        rst_n = 1'b1;
        rise_cycle = cycle;
      end
      if (fall_cycle >= 0 && ready_low_cycle < 0 && req_ready == 2'b00) begin
        ready_low_cycle = cycle;
      end
      if (ready_low_cycle >= 0 && ready_high_cycle < 0 && req_ready == 2'b11) begin
        ready_high_cycle = cycle;
      end
      if (rst && first_rst_cycle < 0) begin
        first_rst_cycle = cycle;
      end
      if (req_ready[0]) begin
        request(0, index % 2 == 0 ? 6 : 2, index, 1'b0);
      end
      if (req_ready[1]) begin
        request(1, 6, index, 1'b0);
      end
      if (index % 6 == 0) begin
        write_eye(1, index);
      end
      end_cycle();
    end
    drain();
    $display("      pin low in cycles %0d to %0d, readies low at %0d, rst at %0d for %0d cycles, readies high at %0d",
             fall_cycle, rise_cycle - 1, ready_low_cycle, first_rst_cycle, rst_cycles, ready_high_cycle);
    end_test("quiesce: readies drop, accepted reads return, then rst",
             ready_low_cycle >= 0 && ready_low_cycle <= fall_cycle + 3 && drained_at_rst == 1 && rst_cycles >= 2
             && ready_high_cycle >= 0 && ready_high_cycle <= (fall_cycle + 28 > rise_cycle + 4 ? fall_cycle + 28 : rise_cycle + 4));

    // a long pin reset keeps rst until the pin rises
    begin_test();
    rst_cycles = 0;
    ready_high_cycle = -1;
    rst_n = 1'b0;
    fall_cycle = cycle;
    wait_cycles(40);
    rst_n = 1'b1;
    rise_cycle = cycle;
    while (req_ready !== 2'b11 && cycle < rise_cycle + 50) begin
      end_cycle();
    end
    ready_high_cycle = cycle;
    end_test("long core reset, readies 4 cycles after the pin rises", rst_cycles >= 40 - 23 && ready_high_cycle <= rise_cycle + 4);

    // random traffic against the model
    begin_test();
    for (int index = 0; index < 6000; index++) begin
      for (int port = 0; port < 2; port++) begin
        if ($urandom_range(0, 3) != 0) begin
          request(port, $urandom_range(0, 7), $urandom_range(0, 63), $urandom_range(0, 1));
        end
      end
      if (index % 6 == 0 && $urandom_range(0, 1) != 0) begin
        write_eye(0, $urandom_range(0, 63));
      end
      if (index % 6 == 3 && $urandom_range(0, 1) != 0) begin
        write_eye(1, $urandom_range(0, 63));
      end
      if ($urandom_range(0, 15) == 0) begin
        write_shared($urandom_range(0, 63));
      end
      end_cycle();
    end
    drain();
    end_test("random reads and writes against the model", 1'b1);

    // Scan shift also opens every clock gate, so the model is paused for this test.
    begin_test();
    checking = 1'b0;
    lone_enable = 1'b1;
    lone_write = 1'b1;
    lone_address = 6'd1;
    lone_write_data = {8{32'h1111_1111}};
    next_cycle();
    lone_address = 6'd2;
    lone_write_data = {8{32'h2222_2222}};
    next_cycle();
    lone_write = 1'b0;
    lone_address = 6'd1;
    next_cycle();
    scan_en = 1'b1;
    lone_write = 1'b1;
    lone_write_data = {8{32'h3333_3333}};
    next_cycle();
    lone_write = 1'b0;
    lone_address = 6'd2;
    next_cycle();
    latency_ok = lone_read_data == {8{32'h1111_1111}};
    scan_word = lone_read_data[31:0];
    scan_en = 1'b0;
    lone_address = 6'd1;
    next_cycle();
    lone_enable = 1'b0;
    next_cycle();
    $display("      read during scan shift %h, after it %h", scan_word, lone_read_data[31:0]);
    end_test("scan_en holds the macro enable off", latency_ok == 1 && lone_read_data == {8{32'h1111_1111}});

    if (errors != 0) begin
      $display("%0d model mismatches", errors);
    end
    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
