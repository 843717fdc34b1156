// Fibrolite-TSU top-level testbench
`timescale 1ns/1ps

module tsu_tb;
  import tsu_pkg::*;

  // schedule figures of the specification for two and three lanes
  localparam bit SPEC_LANES_KNOWN = LANES == 2 || LANES == 3;
  localparam int SPEC_PLANE_LATENCY = LANES == 2 ? 40 : 37;
  localparam int SPEC_JOB_INTERVAL = LANES == 2 ? 9 : 6;
  localparam real SPEC_TRI_CYCLES = LANES == 2 ? 36.0 : 24.0;
  localparam real SPEC_REGION_CYCLES = LANES == 2 ? 9.0 : 6.0;
  localparam int SPEC_READ_LATENCY = 5;
  // eye-bank write of a descriptor valid in cycle d: arbitrated in d-1, macros enabled in d
  localparam int SPEC_WRITE_ARBITRATION = 1;
  localparam int POWER_UP_RESET_CYCLES = 26;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CORE_RESET_DRAIN = 20;
  localparam int APB_RESET_CYCLES = 4;
  localparam int OPS_MAX = 32768;
  localparam int EXPECT_MAX = 32768;
  localparam int SHARED_MAX = 4096;
  localparam int ERROR_PRINTS = 30;

  // op codes of the case files
  localparam logic [7:0] OP_CONFIG = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_APB_WRITE = 8'h02;
  localparam logic [7:0] OP_APB_READ = 8'h03;
  localparam logic [7:0] OP_WAIT_STREAM = 8'h04;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h05;
  localparam logic [7:0] OP_WAIT_CLK = 8'h06;
  localparam logic [7:0] OP_WAIT_PCLK = 8'h07;
  localparam logic [7:0] OP_READER = 8'h08;
  localparam logic [7:0] OP_STREAM = 8'h09;
  localparam logic [7:0] OP_MEASURE = 8'h0A;
  localparam logic [7:0] OP_FIGURE = 8'h0B;
  localparam logic [7:0] OP_CORE_RESET = 8'h0C;
  localparam logic [7:0] OP_APB_RESET = 8'h0D;
  localparam logic [7:0] OP_TOKEN_PROBE = 8'h0E;
  localparam logic [7:0] OP_STRAY = 8'h0F;
  localparam logic [7:0] OP_HELD_RELEASE = 8'h10;
  localparam logic [7:0] OP_CHECK_ERRORS = 8'h11;
  localparam logic [7:0] OP_CHECK_BLOCKED = 8'h12;
  localparam logic [7:0] OP_READ_PAIR = 8'h13;
  localparam logic [7:0] OP_READ_VS_WRITE = 8'h14;
  localparam logic [7:0] OP_FLOOD = 8'h15;
  localparam logic [7:0] OP_WAIT_RESET = 8'h18;
  localparam logic [7:0] OP_POLL_BUSY = 8'h19;
  localparam logic [7:0] OP_WAIT_HELD = 8'h1A;
  localparam logic [7:0] OP_ANCHOR = 8'h1B;
  localparam logic [7:0] OP_SWEEP_RESET = 8'h1C;
  localparam logic [7:0] OP_CHECK_OPTIONAL = 8'h1D;
  localparam logic [7:0] OP_RESET_GAP = 8'h1E;
  localparam logic [7:0] OP_END = 8'hFF;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_first = 1'b0;
  logic in_frame = 1'b0;
  logic [255:0] in_data = '0;
  logic desc_valid;
  logic [255:0] desc_data;
  logic rd0_req_valid = 1'b0;
  logic rd0_req_ready;
  logic [2:0] rd0_req_bank = '0;
  logic [5:0] rd0_req_entry = '0;
  logic rd0_req_release = 1'b0;
  logic rd0_rsp_valid;
  logic [255:0] rd0_rsp_data;
  logic rd1_req_valid = 1'b0;
  logic rd1_req_ready;
  logic [2:0] rd1_req_bank = '0;
  logic [5:0] rd1_req_entry = '0;
  logic rd1_req_release = 1'b0;
  logic rd1_rsp_valid;
  logic [255:0] rd1_rsp_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  tsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_first(in_first),
    .in_frame(in_frame),
    .in_data(in_data),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .rd0_req_valid(rd0_req_valid),
    .rd0_req_ready(rd0_req_ready),
    .rd0_req_bank(rd0_req_bank),
    .rd0_req_entry(rd0_req_entry),
    .rd0_req_release(rd0_req_release),
    .rd0_rsp_valid(rd0_rsp_valid),
    .rd0_rsp_data(rd0_rsp_data),
    .rd1_req_valid(rd1_req_valid),
    .rd1_req_ready(rd1_req_ready),
    .rd1_req_bank(rd1_req_bank),
    .rd1_req_entry(rd1_req_entry),
    .rd1_req_release(rd1_req_release),
    .rd1_rsp_valid(rd1_rsp_valid),
    .rd1_rsp_data(rd1_rsp_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection and clocks
  string test_name;
  real period_ns;
  realtime clk_high;
  realtime clk_low;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // clk_ns sets the grade's period for a power run, ahead of the design file's period_ns
    if (!$value$plusargs("clk_ns=%f", period_ns) && !$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = period_ns - clk_high;
    #(clk_low);
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  // pclk phase chosen to sit apart from every clk edge
  initial begin
    #1.371;
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  longint cycle = 0;
  longint pcycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // lost clock edges, which would shift every cycle count
  realtime last_rise = -1.0;
  always @(posedge clk) begin
    if (last_rise >= 0.0 && $realtime - last_rise > 1.5 * period_ns)
      fail($sformatf("clk edge missing before %0t", $realtime));
    last_rise = $realtime;
  end

  // error reporting
  int errors = 0;
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // case files
  logic [319:0] ops [OPS_MAX];
  logic [255:0] expect_mem [EXPECT_MAX];
  logic [255:0] shared_mem [SHARED_MAX];
  longint max_cycles = 200000;

  // stream driver
  typedef struct {
    logic [255:0] data;
    logic first;
    logic frame;
    logic last;
    logic gated;
    logic prompt;
    int hold_for;
    int beat;
    int tri_id;
    int waited;
    int late;
  } beat_t;

  beat_t beat_queue[$];
  int gap_percent = 0;
  bit gate_open = 1'b0;
  int pushed_tri_id = -1;
  longint t4_of[int];
  longint t_last_of[int];
  longint last_beat_cycle = 0;
  int last_beat_count = 0;
  bit beat5_waiting = 1'b0;
  bit token_open = 1'b0;
  bit prompt_open = 1'b0;
  int hold_open = -1;
  longint token_cycle = 0;
  longint last_descriptor_of[int];

  // triangles that reserve a tag, from the expected records
  bit tri_reserves[int];

  // throughput slots
  longint measure_cycle[4][2];
  int measure_count[4][2];

  // reader
  class ReadJob;
    int eye = 0;
    int entry = 0;
    int tag = 0;
    int tri_id = -1;
    int record = 0;
    logic [255:0] eye_low = '0;
    logic [255:0] eye_high = '0;
    logic [255:0] eye_low_alt = '0;
    logic [255:0] eye_high_alt = '0;
    bit has_alt = 1'b0;
    int alt_group = 0;
    int shared_index = 0;
    int pending_eye = 0;
    int pending_shared = 0;
    longint start_cycle = 0;
  endclass

  class ReadRequest;
    int bank = 0;
    int entry = 0;
    bit release_flag = 1'b0;
    bit check_data = 1'b0;
    bit alt_word = 1'b0;
    int word_kind = 0;
    logic [255:0] data = '0;
    ReadJob job = null;
    int sync_id = 0;
    longint not_before = 0;
    int expect_latency = -1;
    int latency = 0;
    bit counted = 1'b0;
    bit extra_release = 1'b0;
    longint accept_cycle = 0;
    longint first_arbitration = -1;
    int lost = 0;
    longint win_cycle = -1;
    int port = 0;
    bit answered = 1'b0;
  endclass

  ReadJob jobs_waiting[$];
  ReadJob jobs_held[$];
  ReadRequest port_queue[2][$];
  ReadRequest outstanding[2][$];
  int delay_min = 0;
  int delay_max = 0;
  int port_policy = 0;
  bit hold_jobs = 1'b0;
  int stall_percent = 0;
  int max_read_latency = 0;

  // bank arbitration as the read ports' text gives it, two cycles behind the ports
  ReadRequest arbiter_queue[2][$];
  longint arbiter_cycle = 0;
  bit turn = 1'b0;
  longint eye_write_arbitration[2][$];
  longint shared_write_arbitration[$];
  int conflicts_seen = 0;
  int write_decided_seen = 0;
  int write_losses_seen = 0;
  int head_waits_seen = 0;
  int alt_choice[int];

  // allocation scoreboard
  bit tag_live[64];
  int tag_remaining[64];
  longint tag_free_from[64];
  longint tag_release_accept[64];
  bit entry_live[2][64];
  longint entry_free_from[2][64];
  longint entry_release_accept[2][64];
  int tri_tag[int];
  longint last_release_cycle = 0;
  int expected_errors_injected = 0;

  // descriptor checking
  int expect_pointer = 0;
  int expect_end = 0;
  longint last_desc_cycle = -100;
  int plane_latency = -1;
  int plane_latency_max = 0;
  int descriptors_seen = 0;
  int voided_below = 0;

  // triangles whose descriptors may be missing as a whole (bit 49 of the record)
  bit tri_optional[int];
  int optional_state[int];
  localparam int OPTIONAL_OPEN = 0;
  localparam int OPTIONAL_PRESENT = 1;
  localparam int OPTIONAL_ABSENT = 2;
  longint t_beat0_of[int];
  longint t_beat1_of[int];

  // Macro accesses. Each macro's chip enable is high in the cycle of a bank write or of a granted
  // read of that macro and in no other. A read granted in cycle g shows in cycle g+1, which is its
  // response less three; a bank write shows in the cycle before its descriptor, a shared write in
  // c0+6. Each cycle is judged once every source of its expectation has shown.
  localparam int MACROS = 7;
  localparam int MACRO_READ = 1;
  localparam int MACRO_WRITE = 2;
  localparam int MACRO_LAG = SPEC_PLANE_LATENCY + 8;
  int macro_expected[longint];
  int macro_expected_address[longint];
  int macro_seen[longint];
  int macro_seen_address[longint];
  logic [255:0] macro_image[int];
  logic [255:0] macro_read_word[longint];
  int shared_due_at[longint];
  longint macro_judged = -1;
  longint macro_from = -1;
  int macro_reads_seen = 0;
  int macro_writes_seen = 0;
  longint core_reset_falls[$];

  // reset episodes
  longint anchor_cycle = 0;
  longint anchor_pcycle = 0;
  int episode = 0;
  beat_t reset_beats[$];
  int reset_first_access = 0;
  bit last_reset_with_apb = 1'b0;
  bit last_reset_with_core = 1'b0;
  int reset_episodes = 0;

  // reset control
  bit powered_up = 1'b0;
  bit in_core_reset = 1'b0;
  longint reset_fall = 0;
  longint reset_rise = 0;
  longint ready_deadline = -1;
  int trigger_kind = 0;
  int trigger_stage = 0;
  int trigger_length = 0;
  bit trigger_presetn = 1'b0;
  int trigger_access = 0;
  longint trigger_cycle = -1;
  int trigger_tri = -1;
  bit reset_done = 1'b1;
  logic [11:0] reset_check_address = '0;
  logic [31:0] reset_check_value = '0;
  bit apb_reset_busy = 1'b0;
  int resets_done = 0;

  // second core reset soon after the first
  localparam int GAP_IDLE = 0;
  localparam int GAP_START = 1;
  localparam int GAP_FIRST = 2;
  localparam int GAP_READS = 3;
  localparam int GAP_SECOND = 4;
  localparam int GAP_RECOVER = 5;
  int gap_phase = GAP_IDLE;
  int gap_first_length = 0;
  int gap_cycles = 0;
  int gap_resets_seen = 0;
  longint gap_ready_cycle = 0;
  longint gap_fall_cycle = 0;
  int gap_turn = 0;
  int gap_episodes = 0;
  ReadRequest gap_reads[$];
  int gap_entries[MACROS][$];

  function automatic int rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  // expected records

  function automatic int record_lines(int at);
    return expect_mem[at][48] ? 6 : 4;
  endfunction

  function automatic int record_tri(int at);
    return int'(expect_mem[at][31:0]);
  endfunction

  function automatic logic [255:0] desc_mask();
    logic [255:0] mask;
    mask = '1;
    mask[217:206] = '0;
    return mask;
  endfunction

  // voids every unmatched record of a triangle pushed before a core reset
  function automatic void void_records();
    int tri_id;
    while (expect_pointer < expect_end && record_tri(expect_pointer) <= pushed_tri_id) begin
      tri_id = record_tri(expect_pointer);
      if (int'(expect_mem[expect_pointer][47:40]) == 0 && t_last_of.exists(tri_id)
          && t_last_of[tri_id] + SPEC_PLANE_LATENCY < reset_fall)
        fail($sformatf("triangle %0d: first descriptor due at cycle %0d missing at the reset",
                       tri_id, t_last_of[tri_id] + SPEC_PLANE_LATENCY));
      expect_pointer += record_lines(expect_pointer);
    end
    voided_below = pushed_tri_id + 1;
  endfunction

  function automatic void clear_scoreboard(longint from_cycle);
    for (int i = 0; i < 64; i++) begin
      tag_live[i] = 1'b0;
      tag_remaining[i] = 0;
      tag_free_from[i] = from_cycle;
      tag_release_accept[i] = from_cycle - 2;
      for (int e = 0; e < 2; e++) begin
        entry_live[e][i] = 1'b0;
        entry_free_from[e][i] = from_cycle;
        entry_release_accept[e][i] = from_cycle - 2;
      end
    end
  endfunction

  // macro accesses

  // keys of the access tables: cycle and macro, and macro and address for the image
  function automatic longint macro_key(int macro, longint at);
    return at * MACROS + macro;
  endfunction

  function automatic int image_key(int macro, int address);
    return macro * 64 + address;
  endfunction

  function automatic bit in_reset_window(longint at);
    foreach (core_reset_falls[i])
      if (at >= core_reset_falls[i] - 1 && at <= core_reset_falls[i] + 6)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void expect_macro(int macro, longint at, int kind, int address);
    if (macro_expected.exists(macro_key(macro, at))) begin
      fail($sformatf("macro %0d: two accesses due in cycle %0d", macro, at));
      return;
    end
    macro_expected[macro_key(macro, at)] = kind;
    macro_expected_address[macro_key(macro, at)] = address;
  endfunction

  function automatic string access_name(int kind, int address);
    if (kind == MACRO_WRITE)
      return $sformatf("write of address %0d", address);
    return $sformatf("read of address %0d", address);
  endfunction

  function automatic void check_trace_instances();
    int count[MACROS];
    foreach (fakeram_trace::instances[i]) begin
      int number;
      number = fakeram_trace::macro_number(fakeram_trace::instances[i]);
      if (number < 0 || number >= MACROS)
        fail($sformatf("macro %s has no bank number", fakeram_trace::instances[i]));
      else
        count[number]++;
    end
    for (int b = 0; b < MACROS; b++)
      if (count[b] != 1)
        fail($sformatf("%0d macros of bank %0d in the trace", count[b], b));
  endfunction

  // accesses sampled at the edge that ended the previous cycle
  function automatic void trace_macros();
    fakeram_trace::access_t access;
    longint at;
    at = cycle - 1;
    while (fakeram_trace::accesses.size() > 0) begin
      access = fakeram_trace::accesses.pop_front();
      if (!powered_up)
        continue;
      if (access.macro < 0 || access.macro >= MACROS) begin
        fail($sformatf("access of a macro without a bank number (%0d)", access.macro));
        continue;
      end
      if (access.enable !== 1'b1 || $isunknown(access.write) || $isunknown(access.address)) begin
        fail($sformatf("macro %0d in cycle %0d: chip enable %b, write enable %b, address %b", access.macro, at,
                       access.enable, access.write, access.address));
        continue;
      end
      macro_seen[macro_key(access.macro, at)] = access.write ? MACRO_WRITE : MACRO_READ;
      macro_seen_address[macro_key(access.macro, at)] = int'(access.address);
      if (access.write) begin
        macro_image[image_key(access.macro, int'(access.address))] = access.data;
        macro_writes_seen++;
      end else begin
        if (macro_image.exists(image_key(access.macro, int'(access.address))))
          macro_read_word[macro_key(access.macro, at)] = macro_image[image_key(access.macro, int'(access.address))];
        macro_reads_seen++;
      end
    end
  endfunction

  // Around a core reset (from the cycle before the fall to six after) a bank write may or may not
  // happen, because descriptors and shared writes of voided triangles may be cut short there.
  function automatic void judge_macros(longint upto);
    while (macro_judged < upto) begin
      longint at;
      bit window;
      macro_judged++;
      at = macro_judged;
      window = in_reset_window(at);
      if (shared_due_at.exists(at)) begin
        int tri_id;
        tri_id = shared_due_at[at];
        shared_due_at.delete(at);
        if (tri_optional.exists(tri_id) && optional_state[tri_id] == OPTIONAL_OPEN)
          fail($sformatf("triangle %0d: shared write in cycle %0d judged before its descriptors", tri_id, at));
        else if (!window && !(tri_optional.exists(tri_id) && optional_state[tri_id] == OPTIONAL_ABSENT))
          for (int b = 0; b < 3; b++)
            expect_macro(b, at, MACRO_WRITE, tri_tag.exists(tri_id) ? tri_tag[tri_id] : -1);
      end
      for (int b = 0; b < MACROS; b++) begin
        longint key;
        bit due;
        bit seen;
        key = macro_key(b, at);
        due = macro_expected.exists(key);
        seen = macro_seen.exists(key);
        if (macro_from >= 0 && at >= macro_from) begin
          if (seen && !due && !(window && macro_seen[key] == MACRO_WRITE))
            fail($sformatf("macro %0d enabled in cycle %0d (%s) with no grant or bank write", b, at,
                           access_name(macro_seen[key], macro_seen_address[key])));
          else if (due && !seen)
            fail($sformatf("macro %0d not enabled in cycle %0d for its %s", b, at,
                           access_name(macro_expected[key], macro_expected_address[key])));
          else if (due && seen && (macro_seen[key] != macro_expected[key]
                                   || (macro_expected_address[key] >= 0
                                       && macro_seen_address[key] != macro_expected_address[key])))
            fail($sformatf("macro %0d in cycle %0d: %s, expected %s", b, at,
                           access_name(macro_seen[key], macro_seen_address[key]),
                           access_name(macro_expected[key], macro_expected_address[key])));
        end
        macro_expected.delete(key);
        macro_expected_address.delete(key);
        macro_seen.delete(key);
        macro_seen_address.delete(key);
        macro_read_word.delete(key);
      end
    end
  endfunction

  always @(negedge clk) begin
    trace_macros();
    if (powered_up)
      judge_macros(cycle - MACRO_LAG);
  end

  // optional triangles are settled at the cycle of their first descriptor, whose latency is exact
  function automatic void settle_optional();
    while (expect_pointer < expect_end && expect_mem[expect_pointer][49]) begin
      int tri_id;
      tri_id = record_tri(expect_pointer);
      if (optional_state[tri_id] == OPTIONAL_OPEN) begin
        if (!t_last_of.exists(tri_id) || cycle < t_last_of[tri_id] + SPEC_PLANE_LATENCY)
          return;
        optional_state[tri_id] = desc_valid === 1'b1 && cycle == t_last_of[tri_id] + SPEC_PLANE_LATENCY
                                 ? OPTIONAL_PRESENT : OPTIONAL_ABSENT;
        if (trace)
          $display("TRACE %0d triangle %0d %s", cycle, tri_id,
                   optional_state[tri_id] == OPTIONAL_PRESENT ? "present" : "absent");
      end
      if (optional_state[tri_id] == OPTIONAL_PRESENT)
        return;
      expect_pointer += record_lines(expect_pointer);
    end
  endfunction

  // descriptor arrival

  function automatic void take_descriptor(logic [255:0] word);
    int at;
    int tri_id;
    int count;
    int index;
    int eye;
    int entry;
    int tag;
    longint t4;
    longint t_last;
    int latency;
    ReadJob job;

    descriptors_seen++;
    if (trace)
      $display("TRACE %0d descriptor eye %0d region %0d entry %0d tag %0d first %0d last %0d", cycle, word[201],
               word[205:202], word[211:206], word[217:212], word[220], word[219]);
    if (cycle - last_desc_cycle < SPEC_JOB_INTERVAL)
      fail($sformatf("descriptors %0d cycles apart", cycle - last_desc_cycle));
    last_desc_cycle = cycle;

    if (expect_pointer >= expect_end) begin
      fail($sformatf("unexpected descriptor %h", word));
      return;
    end
    at = expect_pointer;
    expect_pointer += record_lines(at);
    tri_id = record_tri(at);
    count = int'(expect_mem[at][39:32]);
    index = int'(expect_mem[at][47:40]);
    eye = int'(word[201]);
    entry = int'(word[211:206]);
    tag = int'(word[217:212]);

    if (index == count - 1)
      last_descriptor_of[tri_id] = cycle;

    if ((word & desc_mask()) != expect_mem[at + 1])
      fail($sformatf("triangle %0d descriptor %0d: got %h, expected %h (entry and tag masked)",
                     tri_id, index, word & desc_mask(), expect_mem[at + 1]));

    // FIRST and LAST by the descriptor's place in its triangle, independent of the model
    if (word[220] != (index == 0) || word[219] != (index == count - 1) || word[255:221] != '0)
      fail($sformatf("triangle %0d descriptor %0d of %0d: FIRST %0d, LAST %0d, bits 255:221 %h", tri_id, index,
                     count, word[220], word[219], word[255:221]));

    if (!t_last_of.exists(tri_id)) begin
      fail($sformatf("descriptor of triangle %0d before its last beat", tri_id));
      return;
    end
    t4 = t4_of[tri_id];
    t_last = t_last_of[tri_id];

    if (index == 0) begin
      latency = int'(cycle - t_last);
      if (plane_latency < 0)
        plane_latency = latency;
      if (latency != plane_latency)
        fail($sformatf("triangle %0d: plane latency %0d, earlier %0d", tri_id, latency, plane_latency));
      if (latency != SPEC_PLANE_LATENCY)
        fail($sformatf("triangle %0d: plane latency %0d, specified %0d", tri_id, latency, SPEC_PLANE_LATENCY));
      if (latency > plane_latency_max)
        plane_latency_max = latency;

      // shared tag: free at reservation, and the lowest tag that was free throughout
      if (tag_live[tag])
        fail($sformatf("triangle %0d: tag %0d handed out while live", tri_id, tag));
      else if (tag_release_accept[tag] + 2 > t_last)
        fail($sformatf("triangle %0d: tag %0d released at cycle %0d, last beat at %0d",
                       tri_id, tag, tag_release_accept[tag], t_last));
      for (int x = 0; x < tag; x++)
        if (!tag_live[x] && tag_free_from[x] >= 0 && tag_free_from[x] <= t4 + 1) begin
          fail($sformatf("triangle %0d: tag %0d given while tag %0d was free", tri_id, tag, x));
          break;
        end
      tag_live[tag] = 1'b1;
      tag_remaining[tag] = count;
      tag_free_from[tag] = -1;
      tri_tag[tri_id] = tag;
    end else if (!tri_tag.exists(tri_id) || tri_tag[tri_id] != tag) begin
      fail($sformatf("triangle %0d descriptor %0d: tag %0d differs from its first", tri_id, index, tag));
    end

    // eye-bank entry
    if (entry_live[eye][entry])
      fail($sformatf("triangle %0d: eye %0d entry %0d handed out while live", tri_id, eye, entry));
    else if (entry_release_accept[eye][entry] + 2 > cycle)
      fail($sformatf("triangle %0d: eye %0d entry %0d released at cycle %0d", tri_id, eye, entry,
                     entry_release_accept[eye][entry]));
    for (int x = 0; x < entry; x++)
      if (!entry_live[eye][x] && entry_free_from[eye][x] >= 0 && entry_free_from[eye][x] <= t4 + 1) begin
        fail($sformatf("triangle %0d: eye %0d entry %0d given while entry %0d was free", tri_id, eye, entry, x));
        break;
      end
    entry_live[eye][entry] = 1'b1;
    entry_free_from[eye][entry] = -1;
    eye_write_arbitration[eye].push_back(cycle - SPEC_WRITE_ARBITRATION);
    expect_macro(3 + 2 * eye, cycle - SPEC_WRITE_ARBITRATION + 1, MACRO_WRITE, entry);
    expect_macro(4 + 2 * eye, cycle - SPEC_WRITE_ARBITRATION + 1, MACRO_WRITE, entry);

    job = new();
    job.eye = eye;
    job.entry = entry;
    job.tag = tag;
    job.tri_id = tri_id;
    job.record = at;
    job.eye_low = expect_mem[at + 2];
    job.eye_high = expect_mem[at + 3];
    job.eye_high[453 - 256 -: 6] = 6'(tag);
    job.has_alt = expect_mem[at][48];
    job.alt_group = int'(expect_mem[at][63:56]);
    if (job.has_alt) begin
      job.eye_low_alt = expect_mem[at + 4];
      job.eye_high_alt = expect_mem[at + 5];
      job.eye_high_alt[453 - 256 -: 6] = 6'(tag);
    end
    job.shared_index = int'(expect_mem[at][95:64]);
    job.start_cycle = cycle + rand_range(delay_min, delay_max);
    if (hold_jobs)
      jobs_held.push_back(job);
    else
      jobs_waiting.push_back(job);
  endfunction

  // read requests of one job

  function automatic ReadRequest make_request(ReadJob job, int kind, bit release_flag, int port);
    ReadRequest request;
    request = new();
    request.job = job;
    request.word_kind = kind;
    request.release_flag = release_flag;
    request.check_data = 1'b1;
    request.expect_latency = -1;
    request.port = port;
    if (kind < 2) begin
      request.bank = 3 + 2 * job.eye + kind;
      request.entry = job.entry;
      request.data = kind == 0 ? job.eye_low : job.eye_high;
    end else begin
      request.bank = kind - 2;
      request.entry = job.tag;
      request.data = shared_mem[job.shared_index + kind - 2];
    end
    return request;
  endfunction

  function automatic int pick_port();
    case (port_policy)
      1: return 0;
      2: return 1;
      default: return int'($urandom_range(1));
    endcase
  endfunction

  // five reads in random order, each release on the last read of its bank pair or triple
  function automatic void start_job(ReadJob job);
    int order[5];
    int last_eye;
    int last_shared;
    int swap;
    int pick;
    order = '{0, 1, 2, 3, 4};
    for (int i = 4; i > 0; i--) begin
      pick = int'($urandom_range(i));
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < 5; i++) begin
      if (order[i] < 2)
        last_eye = i;
      else
        last_shared = i;
    end
    job.pending_eye = 1;
    job.pending_shared = 2;
    for (int i = 0; i < 5; i++) begin
      ReadRequest request;
      int port;
      port = pick_port();
      request = make_request(job, order[i], i == last_eye || i == last_shared, port);
      port_queue[port].push_back(request);
    end
  endfunction

  // reads of a held job paired with reads of the same macros on the other port
  function automatic void start_conflicting(ReadJob job, ReadJob partner, ref int sync_next);
    int kinds[5];
    kinds = '{0, 2, 3, 1, 4};
    job.pending_eye = 1;
    job.pending_shared = 2;
    for (int i = 0; i < 5; i++) begin
      ReadRequest mine;
      ReadRequest other;
      mine = make_request(job, kinds[i], i >= 3, 1);
      mine.sync_id = sync_next;
      port_queue[1].push_back(mine);
      if (partner != null) begin
        other = make_request(partner, kinds[i], 1'b0, 0);
        other.sync_id = sync_next;
        port_queue[0].push_back(other);
      end
      sync_next++;
    end
  endfunction

  function automatic void start_double(ReadJob job, bit double_eye, bit double_shared, ref int sync_next);
    ReadRequest request;
    job.pending_eye = 0;
    job.pending_shared = 1;
    request = make_request(job, 0, 1'b1, 0);
    request.sync_id = sync_next;
    port_queue[0].push_back(request);
    request = make_request(job, 1, 1'b1, 1);
    request.sync_id = sync_next;
    request.extra_release = double_eye;
    request.release_flag = double_eye;
    port_queue[1].push_back(request);
    sync_next++;
    if (!double_eye)
      job.pending_eye = 1;
    request = make_request(job, 2, 1'b0, 0);
    port_queue[0].push_back(request);
    request = make_request(job, 3, 1'b1, 0);
    request.sync_id = sync_next;
    port_queue[0].push_back(request);
    request = make_request(job, 4, 1'b1, 1);
    request.sync_id = sync_next;
    request.extra_release = double_shared;
    request.release_flag = double_shared;
    port_queue[1].push_back(request);
    sync_next++;
    if (!double_shared)
      job.pending_shared = 2;
  endfunction

  // responses

  function automatic bit write_at(longint arbitration, int bank);
    if (bank >= 3 && bank < 7) begin
      foreach (eye_write_arbitration[(bank - 3) / 2][i])
        if (eye_write_arbitration[(bank - 3) / 2][i] == arbitration)
          return 1'b1;
      return 1'b0;
    end
    if (bank < 3)
      foreach (shared_write_arbitration[i])
        if (shared_write_arbitration[i] == arbitration)
          return 1'b1;
    return 1'b0;
  endfunction

  // One arbitration cycle: writes win, then the turn bit settles a read-read conflict.
  function automatic void arbitrate(longint arbitration);
    ReadRequest head[2];
    bit win[2];
    bit blocked[2];
    for (int p = 0; p < 2; p++) begin
      head[p] = null;
      win[p] = 1'b0;
      blocked[p] = 1'b0;
      if (arbiter_queue[p].size() > 0 && arbiter_queue[p][0].accept_cycle < arbitration)
        head[p] = arbiter_queue[p][0];
      if (head[p] != null) begin
        if (head[p].first_arbitration < 0)
          head[p].first_arbitration = arbitration;
        blocked[p] = write_at(arbitration, head[p].bank);
        win[p] = !blocked[p];
        if (blocked[p])
          write_losses_seen++;
      end
    end

    if (head[0] != null && head[1] != null && head[0].bank == head[1].bank && head[0].bank != 7) begin
      if (blocked[0])
        write_decided_seen++;
      else begin
        win[turn ? 0 : 1] = 1'b0;
        turn = !turn;
        conflicts_seen++;
      end
    end

    for (int p = 0; p < 2; p++)
      if (head[p] != null) begin
        if (win[p]) begin
          head[p].win_cycle = arbitration;
          void'(arbiter_queue[p].pop_front());
        end else
          head[p].lost++;
      end

    while (eye_write_arbitration[0].size() > 0 && eye_write_arbitration[0][0] <= arbitration)
      void'(eye_write_arbitration[0].pop_front());
    while (eye_write_arbitration[1].size() > 0 && eye_write_arbitration[1][0] <= arbitration)
      void'(eye_write_arbitration[1].pop_front());
    while (shared_write_arbitration.size() > 0 && shared_write_arbitration[0] <= arbitration)
      void'(shared_write_arbitration.pop_front());
  endfunction

  // Cycle t is arbitrated at cycle t+2, once the descriptor whose write it may hold has shown.
  function automatic void arbiter_step();
    while (arbiter_cycle <= cycle - 2) begin
      arbitrate(arbiter_cycle);
      arbiter_cycle++;
    end
  endfunction

  function automatic void arbiter_clear(longint from_cycle);
    arbiter_queue[0].delete();
    arbiter_queue[1].delete();
    eye_write_arbitration[0].delete();
    eye_write_arbitration[1].delete();
    shared_write_arbitration.delete();
    arbiter_cycle = from_cycle;
    turn = 1'b0;
  endfunction

  function automatic void take_response(int port, logic [255:0] data);
    ReadRequest request;
    int latency;
    logic [255:0] expected;
    if (outstanding[port].size() == 0) begin
      fail($sformatf("port %0d response without a request", port));
      return;
    end
    request = outstanding[port].pop_front();
    latency = int'(cycle - request.accept_cycle);
    request.latency = latency;
    request.answered = 1'b1;
    if (request.bank < MACROS) begin
      expect_macro(request.bank, cycle - 3, MACRO_READ, request.entry);
      if (!request.check_data && macro_read_word.exists(macro_key(request.bank, cycle - 3))
          && data != macro_read_word[macro_key(request.bank, cycle - 3)])
        fail($sformatf("port %0d bank %0d entry %0d: got %h, the macro holds %h", port, request.bank,
                       request.entry, data, macro_read_word[macro_key(request.bank, cycle - 3)]));
    end

    if (request.check_data) begin
      expected = request.data;
      if (request.job != null && request.job.has_alt && request.word_kind < 2) begin
        int group;
        logic [255:0] alternative;
        group = request.job.alt_group;
        alternative = request.word_kind == 0 ? request.job.eye_low_alt : request.job.eye_high_alt;
        if (!alt_choice.exists(group)) begin
          if (data == alternative)
            alt_choice[group] = 1;
          else
            alt_choice[group] = 0;
        end
        if (alt_choice[group] == 1)
          expected = alternative;
      end
      if (data != expected)
        fail($sformatf("port %0d bank %0d entry %0d (triangle %0d): got %h, expected %h", port,
                       request.bank, request.entry, request.job == null ? -1 : request.job.tri_id,
                       data, expected));
    end

    if (!in_core_reset) begin
      int predicted;
      predicted = request.win_cycle < 0 ? -1 : int'(request.win_cycle + SPEC_READ_LATENCY - 1 - request.accept_cycle);
      if (request.first_arbitration > request.accept_cycle + 1)
        head_waits_seen++;
      if (latency < SPEC_READ_LATENCY)
        fail($sformatf("port %0d bank %0d: read latency %0d", port, request.bank, latency));
      if (latency != predicted)
        fail($sformatf("port %0d bank %0d entry %0d: read latency %0d, predicted %0d (accepted %0d, %0d lost, first arbitrated %0d)",
                       port, request.bank, request.entry, latency, predicted, request.accept_cycle, request.lost,
                       request.first_arbitration));
      if (request.expect_latency >= 0 && latency != request.expect_latency)
        fail($sformatf("port %0d bank %0d: read latency %0d, expected %0d", port, request.bank, latency,
                       request.expect_latency));
      if (request.lost == 0 && request.first_arbitration == request.accept_cycle + 1 && latency > max_read_latency)
        max_read_latency = latency;
    end

    // a release counts from its arbitration, seen here as the response less four
    if (request.release_flag && !request.extra_release && request.job != null && !in_core_reset) begin
      if (request.bank >= 3) begin
        if (entry_free_from[request.job.eye][request.entry] < 0 && !entry_live[request.job.eye][request.entry])
          entry_free_from[request.job.eye][request.entry] = cycle - 3;
      end else if (request.counted) begin
        tag_free_from[request.entry] = cycle - 3;
      end
    end
  endfunction

  // request accepted this cycle

  function automatic void accepted(int port, ReadRequest request);
    request.accept_cycle = cycle;
    if (trace)
      $display("TRACE %0d read port %0d bank %0d entry %0d release %0d", cycle, port, request.bank, request.entry,
               request.release_flag);
    request.first_arbitration = -1;
    request.win_cycle = -1;
    request.lost = 0;
    outstanding[port].push_back(request);
    arbiter_queue[port].push_back(request);
    if (trigger_kind == 2 && trigger_cycle < 0)
      trigger_cycle = cycle + trigger_stage;
    if (request.job == null)
      return;
    if (request.word_kind < 2 && !request.release_flag)
      request.job.pending_eye--;
    if (request.word_kind >= 2 && !request.release_flag)
      request.job.pending_shared--;
    if (!request.release_flag || request.extra_release)
      return;
    last_release_cycle = cycle;
    if (request.bank >= 3) begin
      entry_live[request.job.eye][request.entry] = 1'b0;
      entry_release_accept[request.job.eye][request.entry] = cycle;
    end else begin
      tag_remaining[request.entry]--;
      if (tag_remaining[request.entry] == 0) begin
        tag_live[request.entry] = 1'b0;
        tag_release_accept[request.entry] = cycle;
        request.counted = 1'b1;
      end
    end
  endfunction

  function automatic bit eligible(ReadRequest request, bit other_accepting, ReadRequest other);
    int pending;
    if (request.job == null || !request.release_flag || request.extra_release)
      return 1'b1;
    pending = request.word_kind < 2 ? request.job.pending_eye : request.job.pending_shared;
    if (other_accepting && other.job == request.job && !other.release_flag
        && ((other.word_kind < 2) == (request.word_kind < 2)))
      pending--;
    return pending == 0;
  endfunction

  // per-cycle work, at the falling edge so that same-cycle reactions are possible

  task automatic drive_port(int port, ReadRequest request);
    if (port == 0) begin
      rd0_req_valid = request != null;
      if (request != null) begin
        rd0_req_bank = 3'(request.bank);
        rd0_req_entry = 6'(request.entry);
        rd0_req_release = request.release_flag;
      end else
        rd0_req_release = 1'b0;
    end else begin
      rd1_req_valid = request != null;
      if (request != null) begin
        rd1_req_bank = 3'(request.bank);
        rd1_req_entry = 6'(request.entry);
        rd1_req_release = request.release_flag;
      end else
        rd1_req_release = 1'b0;
    end
  endtask

  task automatic reader_step();
    bit ready[2];
    ReadRequest head[2];
    bit go[2];
    ready[0] = rd0_req_ready === 1'b1;
    ready[1] = rd1_req_ready === 1'b1;

    while (jobs_waiting.size() > 0 && jobs_waiting[0].start_cycle <= cycle)
      start_job(jobs_waiting.pop_front());

    for (int p = 0; p < 2; p++) begin
      head[p] = port_queue[p].size() > 0 ? port_queue[p][0] : null;
      if (head[p] != null && head[p].not_before > cycle)
        head[p] = null;
      go[p] = 1'b0;
    end

    // paired requests go together or not at all
    for (int p = 0; p < 2; p++)
      if (head[p] != null && head[p].sync_id != 0
          && (head[1 - p] == null || head[1 - p].sync_id != head[p].sync_id))
        head[p] = null;
    for (int p = 0; p < 2; p++)
      if (head[p] != null && head[p].sync_id == 0 && stall_percent > 0 && int'($urandom_range(99)) < stall_percent)
        head[p] = null;

    // plain reads first, then releases that their pair or triple allows
    for (int p = 0; p < 2; p++)
      if (head[p] != null && (!head[p].release_flag || head[p].extra_release || head[p].job == null))
        go[p] = 1'b1;
    for (int p = 0; p < 2; p++)
      if (head[p] != null && !go[p])
        go[p] = eligible(head[p], go[1 - p] && ready[1 - p], head[1 - p]);
    if (head[0] != null && head[1] != null && head[0].sync_id != 0 && !(go[0] && go[1])) begin
      go[0] = 1'b0;
      go[1] = 1'b0;
    end

    for (int p = 0; p < 2; p++) begin
      drive_port(p, go[p] ? head[p] : null);
      if (go[p] && ready[p]) begin
        void'(port_queue[p].pop_front());
        accepted(p, head[p]);
      end
    end

    // a pair split by back-pressure: the one left behind goes alone
    if (go[0] && go[1] && head[0].sync_id != 0 && ready[0] != ready[1])
      head[ready[0] ? 1 : 0].sync_id = 0;
  endtask

  // Only beat 5 may wait, and beat 1 after a frame token with a commit pending. The case files mark
  // tokens whose commit is pending and whose target set is known to be free (prompt) or known to
  // hold a given triangle (hold_for). The triangle holds its set up to its last descriptor (cycle L),
  // so the copy comes in L+1 at the earliest, or in the cycle after beat 0 when the set is free, and
  // beat 1 is due in the cycle after the copy.
  function automatic bit token_marked();
    return token_open && (prompt_open || hold_open >= 0);
  endfunction

  // the first cycle in which a marked token's beat 1 must find in_ready high
  function automatic bit beat1_due();
    longint due;
    if (!token_marked())
      return 1'b0;
    due = token_cycle + 2;
    if (hold_open >= 0) begin
      if (!last_descriptor_of.exists(hold_open))
        return 1'b0;
      if (last_descriptor_of[hold_open] + 2 > due)
        due = last_descriptor_of[hold_open] + 2;
    end
    return cycle >= due;
  endfunction

  function automatic void check_beat_wait(beat_t beat);
    if (beat.first) begin
      token_open = beat.frame;
      prompt_open = beat.prompt;
      hold_open = beat.hold_for;
      token_cycle = cycle;
      if (hold_open >= 0 && last_descriptor_of.exists(hold_open))
        fail($sformatf("triangle %0d: token after the last descriptor of triangle %0d, nothing to wait for",
                       beat.tri_id, hold_open));
    end
    if (beat.tri_id >= 0 && beat.beat == 1 && hold_open >= 0) begin
      if (!last_descriptor_of.exists(hold_open))
        fail($sformatf("triangle %0d: beat 1 accepted while triangle %0d of the target set is in flight",
                       beat.tri_id, hold_open));
      else if (last_descriptor_of[hold_open] + 2 > cycle)
        fail($sformatf("triangle %0d: beat 1 accepted %0d cycle after the last descriptor of triangle %0d",
                       beat.tri_id, cycle - last_descriptor_of[hold_open], hold_open));
    end
    if (beat.tri_id >= 0 && beat.beat == 1 && token_marked()) begin
      if (cycle < token_cycle + 2)
        fail($sformatf("triangle %0d: beat 1 accepted %0d cycle after a token with a commit pending, before the copy",
                       beat.tri_id, cycle - token_cycle));
      if (beat.late > 0)
        fail($sformatf("triangle %0d: beat 1 waited %0d cycles after the copy was due", beat.tri_id, beat.late));
    end
    if (beat.waited == 0 || beat.beat == 5)
      return;
    if (beat.beat == 1 && token_open)
      return;
    fail($sformatf("triangle %0d: beat %0d waited %0d cycles", beat.tri_id, beat.beat, beat.waited));
  endfunction

  task automatic stream_step();
    beat_t beat;
    bit show;
    if (beat_queue.size() == 0) begin
      in_valid = 1'b0;
      return;
    end
    beat = beat_queue[0];
    show = !(beat.gated && !gate_open);
    if (show && !in_valid && gap_percent > 0 && int'($urandom_range(99)) < gap_percent)
      show = 1'b0;
    in_valid = show;
    in_first = beat.first;
    in_frame = beat.frame;
    in_data = beat.data;
    if (show && in_ready !== 1'b1 && ready_deadline < 0) begin
      beat_queue[0].waited++;
      if (beat.beat == 1 && beat1_due())
        beat_queue[0].late++;
    end
    if (!(show && in_ready === 1'b1))
      return;

    void'(beat_queue.pop_front());
    check_beat_wait(beat);
    if (beat.tri_id >= 0 && beat.beat == 0)
      t_beat0_of[beat.tri_id] = cycle;
    if (beat.tri_id >= 0 && beat.beat == 1)
      t_beat1_of[beat.tri_id] = cycle;
    if (beat.beat == 4) begin
      t4_of[beat.tri_id] = cycle;
      beat5_waiting = 1'b1;
    end
    if (trace)
      $display("TRACE %0d beat %0d of triangle %0d", cycle, beat.beat, beat.tri_id);
    if (beat.last) begin
      t_last_of[beat.tri_id] = cycle;
      beat5_waiting = 1'b0;
      if (tri_reserves.exists(beat.tri_id)) begin
        if (!tri_optional.exists(beat.tri_id))
          shared_write_arbitration.push_back(cycle + 5);
        shared_due_at[cycle + 6] = beat.tri_id;
      end
      last_beat_cycle = cycle;
      last_beat_count++;
    end
    if (trigger_kind == 1 && beat.tri_id == trigger_tri && beat.beat == trigger_stage && trigger_cycle < 0)
      trigger_cycle = cycle + 1;
    if (trigger_kind == 3 && beat.tri_id == trigger_tri && beat.last && trigger_cycle < 0)
      trigger_cycle = cycle + trigger_stage;
  endtask

  // core reset sequence, with the rasterizer and interpolators reset alongside

  task automatic begin_core_reset();
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    reset_fall = cycle;
    core_reset_falls.push_back(cycle);
    in_valid = 1'b0;
    beat_queue.delete();
    beat5_waiting = 1'b0;
    jobs_waiting.delete();
    jobs_held.delete();
    port_queue[0].delete();
    port_queue[1].delete();
    drive_port(0, null);
    drive_port(1, null);
    void_records();
  endtask

  task automatic core_step();
    if (!powered_up)
      return;
    if (trigger_cycle >= 0 && cycle >= trigger_cycle) begin
      trigger_cycle = -1;
      trigger_kind = 0;
      reset_done = 1'b0;
      begin_core_reset();
      fork
        run_core_reset(trigger_length, trigger_presetn, trigger_access);
      join_none
    end

    // For the bench a core reset lasts until the pin is back and a ready has risen. Responses of
    // reads accepted before it are still taken, without their latency checks.
    if (in_core_reset && rst_n === 1'b1) begin
      if (in_ready === 1'b1 || rd0_req_ready === 1'b1 || rd1_req_ready === 1'b1)
        end_core_reset();
      else if (cycle >= ready_deadline) begin
        fail("readies not back after the reset");
        end_core_reset();
      end
    end

    if (!in_core_reset) begin
      settle_optional();
      if (desc_valid === 1'b1)
        take_descriptor(desc_data);
      else if (desc_valid !== 1'b0 && rst_n === 1'b1 && cycle > reset_rise + 40)
        fail("desc_valid unknown");
    end else if (cycle >= reset_fall + 3 && desc_valid !== 1'b0)
      fail($sformatf("descriptor %0d cycles after rst_n fell", cycle - reset_fall));
    arbiter_step();
    if (rd0_rsp_valid === 1'b1)
      take_response(0, rd0_rsp_data);
    if (rd1_rsp_valid === 1'b1)
      take_response(1, rd1_rsp_data);
    gap_step();

    if (in_core_reset) begin
      if (cycle >= reset_fall + 3 && rst_n === 1'b0
          && (in_ready !== 1'b0 || rd0_req_ready !== 1'b0 || rd1_req_ready !== 1'b0))
        fail("a ready is high three cycles after rst_n fell");
      return;
    end
    if (ready_deadline >= 0 && cycle >= ready_deadline) begin
      ready_deadline = -1;
      if (in_ready !== 1'b1 || rd0_req_ready !== 1'b1 || rd1_req_ready !== 1'b1)
        fail("readies not back after the reset");
    end

    stream_step();
    if (gap_phase == GAP_IDLE)
      reader_step();
  endtask

  initial begin
    forever begin
      @(negedge clk);
      core_step();
    end
  end

  function automatic void end_core_reset();
    if (outstanding[0].size() + outstanding[1].size() > 0)
      fail($sformatf("%0d reads accepted before the reset got no response",
                     outstanding[0].size() + outstanding[1].size()));
    outstanding[0].delete();
    outstanding[1].delete();
    clear_scoreboard(cycle);
    arbiter_clear(cycle);
    in_core_reset = 1'b0;
    last_desc_cycle = -100;
    resets_done++;
    if (trace)
      $display("TRACE %0d readies back after the reset from %0d", cycle, reset_fall);
  endfunction

  function automatic ReadRequest first_read(int port, int bank, bit check);
    ReadRequest request;
    request = new();
    request.bank = bank;
    request.entry = 0;
    request.release_flag = 1'b1;
    request.check_data = check;
    request.data = '0;
    request.expect_latency = SPEC_READ_LATENCY;
    request.port = port;
    return request;
  endfunction

  // The pin is held for exactly the given number of rising clk edges. First accesses wait at the
  // ports from the rise of the pin, so that each is accepted in the first cycle of its ready.
  task automatic run_core_reset(int length, bit with_presetn, int first_access);
    beat_t stray;
    longint fall;
    fall = reset_fall;
    last_reset_with_core = 1'b1;
    last_reset_with_apb = with_presetn;
    if (with_presetn) begin
      apb_reset_busy = 1'b1;
      fork
        begin
          if (first_access == 2)
            apb_reset_first(APB_RESET_CYCLES, reset_check_address);
          else
            apb_reset(APB_RESET_CYCLES);
          apb_reset_busy = 1'b0;
        end
      join_none
    end else if (first_access == 2) begin
      apb_reset_busy = 1'b1;
      fork
        begin
          repeat (2) @(negedge clk);
          apb_running_read(reset_check_address, reset_check_value);
          apb_reset_busy = 1'b0;
        end
      join_none
    end
    repeat (length) @(negedge clk);

    rst_n = 1'b1;
    reset_rise = cycle;
    if (trace)
      $display("TRACE %0d reset from %0d", cycle, reset_fall);
    ready_deadline = (fall + 28 > cycle + 4 ? fall + 28 : cycle + 4) + 1;

    // a stray beat and a bank 7 read
    if (first_access == 1) begin
      stray.data = '1;
      stray.first = 1'b0;
      stray.frame = 1'b0;
      stray.last = 1'b0;
      stray.gated = 1'b0;
      stray.prompt = 1'b0;
      stray.hold_for = -1;
      stray.waited = 0;
      stray.late = 0;
      stray.beat = 3;
      stray.tri_id = -1;
      beat_queue.push_front(stray);
      port_queue[0].push_front(first_read(0, 7, 1'b1));
    end

    // the case's next beats, a bank 7 read on port 0 and a release of a free entry on port 1
    if (first_access == 2) begin
      while (reset_beats.size() > 0) begin
        if (reset_beats[0].tri_id > pushed_tri_id)
          pushed_tri_id = reset_beats[0].tri_id;
        beat_queue.push_back(reset_beats.pop_front());
      end
      port_queue[0].push_front(first_read(0, 7, 1'b1));
      port_queue[1].push_front(first_read(1, 3, 1'b0));
      drive_port(0, port_queue[0][0]);
      drive_port(1, port_queue[1][0]);
    end
    if (beat_queue.size() > 0) begin
      in_valid = 1'b1;
      in_first = beat_queue[0].first;
      in_frame = beat_queue[0].frame;
      in_data = beat_queue[0].data;
    end
    last_winner = -1;
    wait (!in_core_reset && ready_deadline < 0 && !apb_reset_busy);
    reset_done = 1'b1;
  endtask

  // A first core reset of gap_first_length cycles, reads on both ports in every cycle from the one in
  // which the readies rise, and a second reset of the minimum length gap_cycles later. One port reads
  // the shared macros and the other the eye macros, so no read meets a conflict and every accepted
  // read is due at exactly its normal latency, the last ones inside the second reset's drain.
  task automatic gap_step();
    bit ready[2];
    bit offer;
    if (gap_phase == GAP_IDLE)
      return;

    if (gap_phase == GAP_START) begin
      gap_resets_seen = resets_done;
      reset_done = 1'b0;
      begin_core_reset();
      fork
        run_core_reset(gap_first_length, 1'b0, 0);
      join_none
      gap_phase = GAP_FIRST;
    end
    if (gap_phase == GAP_FIRST && resets_done > gap_resets_seen) begin
      gap_ready_cycle = cycle;
      gap_phase = GAP_READS;
    end
    if (gap_phase == GAP_READS && cycle == gap_ready_cycle + gap_cycles) begin
      gap_resets_seen = resets_done;
      reset_done = 1'b0;
      begin_core_reset();
      fork
        run_core_reset(CORE_RESET_CYCLES, 1'b0, 0);
      join_none
      gap_fall_cycle = cycle;
      gap_phase = GAP_SECOND;
    end

    // every response is due before the drain ends, so judge there or when the readies rise, if earlier
    if (gap_phase == GAP_SECOND && (cycle >= gap_fall_cycle + CORE_RESET_DRAIN || resets_done > gap_resets_seen)) begin
      gap_judge();
      gap_phase = GAP_RECOVER;
    end
    if (gap_phase == GAP_RECOVER && resets_done > gap_resets_seen) begin
      gap_phase = GAP_IDLE;
      return;
    end

    // the readies may stay up for three cycles after the fall, and a read accepted there counts
    offer = gap_phase == GAP_READS || (gap_phase == GAP_SECOND && cycle < gap_fall_cycle + 3);
    ready[0] = rd0_req_ready === 1'b1;
    ready[1] = rd1_req_ready === 1'b1;
    for (int p = 0; p < 2; p++) begin
      if (offer && ready[p]) begin
        ReadRequest request;
        request = gap_read(p);
        drive_port(p, request);
        accepted(p, request);
        gap_reads.push_back(request);
      end else
        drive_port(p, null);
    end
    if (offer)
      gap_turn++;
  endtask

  // Port 0 takes the shared macros in even episodes and the eye macros in odd ones, port 1 the
  // others. Only entries with a traced write are read, so every response has a known word.
  function automatic ReadRequest gap_read(int port);
    ReadRequest request;
    int bank;
    int pick;
    if ((port == 0) == (gap_episodes % 2 == 0))
      bank = gap_turn % 3;
    else
      bank = 3 + gap_turn % 4;
    request = new();
    request.bank = bank;
    pick = int'($urandom_range(gap_entries[bank].size() - 1));
    request.entry = gap_entries[bank][pick];
    request.release_flag = 1'b0;
    request.check_data = 1'b1;
    request.data = macro_image[image_key(bank, request.entry)];
    request.expect_latency = -1;
    request.port = port;
    return request;
  endfunction

  function automatic void gap_judge();
    int lost;
    lost = 0;
    foreach (gap_reads[i]) begin
      ReadRequest request;
      string read_name;
      string when;
      request = gap_reads[i];
      if (request.accept_cycle < gap_fall_cycle)
        when = $sformatf("%0d before", gap_fall_cycle - request.accept_cycle);
      else
        when = $sformatf("%0d after", request.accept_cycle - gap_fall_cycle);
      read_name = $sformatf("port %0d read of macro %0d entry %0d accepted in cycle %0d (%s the second fall)",
                            request.port, request.bank, request.entry, request.accept_cycle, when);
      if (!request.answered) begin
        fail($sformatf("first reset %0d cycles, second %0d cycles after the readies rose: %s lost, no response by cycle %0d",
                       gap_first_length, gap_cycles, read_name, cycle));
        lost++;
      end else if (request.latency != SPEC_READ_LATENCY)
        fail($sformatf("first reset %0d cycles, second %0d cycles after the readies rose: %s answered after %0d cycles, specified %0d",
                       gap_first_length, gap_cycles, read_name, request.latency, SPEC_READ_LATENCY));
    end
    if (lost > 0)
      $display("reset gap: first reset %0d cycles, second %0d cycles after the readies rose (cycle %0d): %0d of %0d reads lost",
               gap_first_length, gap_cycles, gap_fall_cycle, lost, gap_reads.size());
    if (trace)
      $display("TRACE %0d reset gap %0d/%0d: %0d reads, %0d lost", cycle, gap_first_length, gap_cycles,
               gap_reads.size(), lost);
    gap_reads.delete();
  endfunction

  task automatic reset_gap(int first_length, int gap);
    longint start;
    for (int b = 0; b < MACROS; b++) begin
      gap_entries[b].delete();
      for (int address = 0; address < 64; address++)
        if (macro_image.exists(image_key(b, address)))
          gap_entries[b].push_back(address);
      if (gap_entries[b].size() == 0) begin
        fail($sformatf("reset gap: no written entry of macro %0d to read", b));
        finish_run();
      end
    end
    gap_first_length = first_length;
    gap_cycles = gap;
    gap_turn = 0;
    gap_phase = GAP_START;
    start = cycle;
    while (gap_phase != GAP_IDLE || !reset_done || ready_deadline >= 0) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("reset gap: first reset %0d cycles, second %0d cycles later never finished", first_length, gap));
        finish_run();
      end
    end
    gap_episodes++;
  endtask

  // a reset of each clock at a fixed offset from the anchor
  task automatic sweep_reset(logic [23:0] a, int offset);
    int this_episode;
    int gate_delay;
    this_episode = episode;
    gate_delay = int'(a[15:8]);
    reset_episodes++;
    fork
      begin
        while (cycle < anchor_cycle + gate_delay)
          @(negedge clk);
        if (episode == this_episode)
          gate_open = 1'b1;
      end
    join_none
    reset_done = 1'b0;
    if (a[0]) begin
      trigger_length = CORE_RESET_CYCLES;
      trigger_presetn = a[1];
      trigger_access = a[3] ? 2 : 0;
      trigger_cycle = anchor_cycle + offset;
      return;
    end
    fork
      begin
        while (pcycle < anchor_pcycle + offset)
          @(negedge pclk);
        last_reset_with_core = 1'b0;
        last_reset_with_apb = 1'b1;
        apb_reset_busy = 1'b1;
        apb_reset_first(APB_RESET_CYCLES, reset_check_address);
        apb_reset_busy = 1'b0;
        reset_done = 1'b1;
      end
    join_none
  endtask

  // After a reset that met a commit, the triangle after it applies the commit or is dropped. A
  // core reset alone keeps a commit that the core has not applied (no token accepted before the
  // fall), and loses one that it has (beat 1 of the token accepted). STATUS shows which.
  task automatic check_optional(int tri_id, int token_id);
    logic [31:0] value;
    bit present;
    if (!tri_optional.exists(tri_id) || optional_state[tri_id] == OPTIONAL_OPEN) begin
      fail($sformatf("triangle %0d: not settled", tri_id));
      return;
    end
    present = optional_state[tri_id] == OPTIONAL_PRESENT;
    apb_read(12'h004, '0, '0, 1'b0, 1'b0, value);
    if (value[0])
      fail("COMMIT_BUSY set after the reset and the next token");
    if (value[1] != present)
      fail($sformatf("SET_VALID %0d, but triangle %0d %s", value[1], tri_id, present ? "was kept" : "was dropped"));
    if (last_reset_with_core && !last_reset_with_apb) begin
      if (!t_beat0_of.exists(token_id) && !present)
        fail($sformatf("commit lost: reset at cycle %0d before its token, and triangle %0d dropped", reset_fall, tri_id));
      if (t_beat1_of.exists(token_id) && present)
        fail($sformatf("commit applied twice: token beat 1 at cycle %0d, reset at %0d, triangle %0d kept",
                       t_beat1_of[token_id], reset_fall, tri_id));
    end
    if (trace)
      $display("TRACE %0d reset at %0d: triangle %0d %s", cycle, reset_fall, tri_id, present ? "kept" : "dropped");
  endtask

  // APB

  int apb_waited = 0;

  // the setup phase starts at the next falling pclk edge, or at once with now
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output logic slverr, input bit now = 1'b0);
    int waited;
    if (!now)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 200) begin
      @(negedge pclk);
      waited++;
    end
    if (waited >= 200)
      fail($sformatf("APB access to %03h never completed", address));
    apb_waited = waited;
    rdata = apb_prdata;
    slverr = apb_pslverr === 1'b1;

    // Release the bus with nonblocking writes at the edge that ends the access. A delay after
    // the edge can land on a clk edge, and the simulator was seen to lose that clk edge.
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value, bit expect_error);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, address, value, rdata, slverr);
    if (slverr != expect_error)
      fail($sformatf("APB write %03h: pslverr %0d, expected %0d", address, slverr, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, bit expect_error,
                          bit check, output logic [31:0] value);
    logic slverr;
    apb_access(1'b0, address, '0, value, slverr);
    if (slverr != expect_error)
      fail($sformatf("APB read %03h: pslverr %0d, expected %0d", address, slverr, expect_error));
    if (check && ((value ^ expected) & mask) != 0)
      fail($sformatf("APB read %03h: got %08h, expected %08h under mask %08h", address, value, expected, mask));
  endtask

  task automatic apb_reset(int length);
    @(negedge pclk);
    presetn = 1'b0;
    for (int i = 0; i < length; i++) begin
      @(negedge pclk);
      if (i >= 3 && apb_pready !== 1'b0)
        fail("apb_pready high during the APB reset");
    end
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
  endtask

  // The pin is held for exactly the given number of rising pclk edges, and the setup phase of a
  // read of a shadow register starts with the rise. The register reads zero after the reset.
  task automatic apb_reset_first(int length, logic [11:0] address);
    logic [31:0] value;
    logic slverr;
    @(negedge pclk);
    presetn = 1'b0;
    for (int i = 0; i < length; i++) begin
      @(negedge pclk);
      if (i >= 3 && apb_pready !== 1'b0)
        fail("apb_pready high during the APB reset");
    end
    presetn = 1'b1;
    apb_access(1'b0, address, '0, value, slverr, 1'b1);
    if (apb_waited > 3)
      fail($sformatf("apb_pready rose %0d pclk cycles after presetn", apb_waited + 1));
    if (slverr || value !== 32'h0)
      fail($sformatf("APB read %03h after the APB reset: %08h, pslverr %0d", address, value, slverr));
  endtask

  // an access during a core reset, which must not wait
  task automatic apb_running_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    logic slverr;
    apb_access(1'b0, address, '0, value, slverr);
    if (apb_waited != 0)
      fail($sformatf("APB read %03h waited %0d pclk cycles during a core reset", address, apb_waited));
    if (slverr || value !== expected)
      fail($sformatf("APB read %03h during a core reset: %08h, expected %08h", address, value, expected));
  endtask

  // waits

  task automatic wait_stream();
    longint start;
    start = cycle;
    while (beat_queue.size() > 0 || in_valid) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("stream stuck");
        finish_run();
      end
    end
  endtask

  function automatic bit reads_idle();
    return jobs_waiting.size() == 0 && port_queue[0].size() == 0 && port_queue[1].size() == 0
        && outstanding[0].size() == 0 && outstanding[1].size() == 0;
  endfunction

  task automatic wait_idle();
    longint start;
    wait_stream();
    start = cycle;
    while (cycle - last_beat_cycle < SPEC_PLANE_LATENCY + 4 || cycle - last_desc_cycle < SPEC_JOB_INTERVAL + 2 || !reads_idle()) begin
      @(negedge clk);
      if (cycle - start > 30000) begin
        fail("not idle");
        finish_run();
      end
    end
    if (expect_pointer < expect_end && record_tri(expect_pointer) <= pushed_tri_id)
      fail($sformatf("triangle %0d: descriptors missing", record_tri(expect_pointer)));
  endtask

  // throughput and figures

  function automatic real slot_mean(int slot);
    if (measure_count[slot][1] == measure_count[slot][0])
      return 0.0;
    return real'(measure_cycle[slot][1] - measure_cycle[slot][0]) / real'(measure_count[slot][1] - measure_count[slot][0]);
  endfunction

  task automatic figure(int kind, int argument);
    real value;
    case (kind)
      1: begin
        value = slot_mean(0);
        if (value <= 0.0)
          fail("no throughput measurement");
        else if (value > SPEC_TRI_CYCLES + 0.005)
          fail($sformatf("%0.2f cycles a triangle, specified %0.0f", value, SPEC_TRI_CYCLES));
        $display("FIGURE tri_cycles %0.2f", value);
      end
      2: begin
        value = (slot_mean(2) - slot_mean(1)) / real'(argument);
        if (slot_mean(2) <= 0.0 || slot_mean(1) <= 0.0)
          fail("no region measurement");
        else if (value > SPEC_REGION_CYCLES + 0.005)
          fail($sformatf("%0.2f cycles an eye-region, specified %0.0f", value, SPEC_REGION_CYCLES));
        $display("FIGURE region_cycles %0.2f", value);
      end
      3: begin
        if (max_read_latency != SPEC_READ_LATENCY)
          fail($sformatf("largest conflict-free read latency %0d", max_read_latency));
        $display("FIGURE read_latency %0d", max_read_latency);
      end
      4: begin
        if (plane_latency_max == 0)
          fail("no descriptor for the plane latency");
        $display("FIGURE plane_latency %0d", plane_latency_max);
      end
      5: $display("FIGURE lanes %0d", LANES);
      default: fail("unknown figure");
    endcase
  endtask

  // special read ops

  task automatic held_release(logic [23:0] a);
    ReadJob job;
    ReadJob partner;
    int count;
    int sync_next;
    sync_next = 1;
    count = a[7:0] == 0 ? jobs_held.size() : int'(a[7:0]);
    for (int n = 0; n < count && jobs_held.size() > 0; n++) begin
      int pick;
      pick = 0;
      if (a[11]) begin
        pick = -1;
        foreach (jobs_held[i])
          if (jobs_held[i].tag == int'(a[17:12]) && pick < 0)
            pick = i;
        if (pick < 0) begin
          fail($sformatf("no held job with tag %0d", a[17:12]));
          return;
        end
      end
      job = jobs_held[pick];
      jobs_held.delete(pick);
      if (a[8]) begin
        partner = null;
        foreach (jobs_held[i])
          if (jobs_held[i].eye == job.eye && partner == null)
            partner = jobs_held[i];
        start_conflicting(job, partner, sync_next);
      end else if (a[9] || a[10]) begin
        start_double(job, a[9], a[10], sync_next);
        expected_errors_injected += int'(a[9]) + int'(a[10]);
      end else begin
        job.start_cycle = cycle;
        jobs_waiting.push_back(job);
      end
    end
  endtask

  task automatic read_pair(logic [23:0] a);
    ReadJob job;
    ReadRequest first;
    ReadRequest second;
    int kind0;
    int kind1;
    if (jobs_held.size() == 0) begin
      fail("read pair without a held job");
      return;
    end
    job = jobs_held[0];
    kind0 = a[2:0] >= 3 ? int'(a[2:0]) - 3 : int'(a[2:0]) + 2;
    kind1 = a[5:3] >= 3 ? int'(a[5:3]) - 3 : int'(a[5:3]) + 2;
    first = make_request(job, kind0, 1'b0, 0);
    second = make_request(job, kind1, 1'b0, 1);
    first.sync_id = 1;
    second.sync_id = 1;
    if (a[6]) begin
      first.expect_latency = -1;
      second.expect_latency = -1;
    end else begin
      first.expect_latency = SPEC_READ_LATENCY;
      second.expect_latency = SPEC_READ_LATENCY;
    end
    port_queue[0].push_back(first);
    port_queue[1].push_back(second);
    while (port_queue[0].size() + port_queue[1].size() + outstanding[0].size() + outstanding[1].size() > 0)
      @(negedge clk);

    // both ports on one macro: the turn gives one of them a cycle more, port 0 first after a reset
    if (first.accept_cycle != second.accept_cycle)
      fail("paired reads accepted in different cycles");
    else if (a[6]) begin
      if (first.latency + second.latency != 2 * SPEC_READ_LATENCY + 1 || first.latency < SPEC_READ_LATENCY
          || second.latency < SPEC_READ_LATENCY)
        fail($sformatf("conflicting reads: latencies %0d and %0d", first.latency, second.latency));
      else if (a[7] && first.latency != SPEC_READ_LATENCY)
        fail("port 1 won the first conflict after the reset");
      else if (last_winner >= 0 && first.latency == SPEC_READ_LATENCY && last_winner == 0 && first.bank == last_pair_bank)
        fail("port 0 won two conflicts in a row");
      else if (last_winner >= 0 && second.latency == SPEC_READ_LATENCY && last_winner == 1 && first.bank == last_pair_bank)
        fail("port 1 won two conflicts in a row");
      last_winner = first.latency == SPEC_READ_LATENCY ? 0 : 1;
      last_pair_bank = first.bank;
    end
  endtask

  int last_winner = -1;
  int last_pair_bank = -1;

  task automatic read_vs_write(logic [23:0] a);
    ReadJob job;
    ReadRequest requests[3];
    longint due;
    int eye;
    int tri_id;
    int offsets[3];
    int kinds[3];
    int ports[3];
    int latencies[3];
    eye = int'(a[0]);
    tri_id = pushed_tri_id;
    job = null;
    foreach (jobs_held[i])
      if (jobs_held[i].eye == eye && job == null)
        job = jobs_held[i];
    if (job == null) begin
      fail("read against a write without a held job of that eye");
      return;
    end
    while (!t_last_of.exists(tri_id))
      @(negedge clk);
    due = t_last_of[tri_id] + SPEC_PLANE_LATENCY;

    // Both ports meet the write: it decides, so the turn bit stays for their conflict a cycle later.
    if (a[1]) begin
      for (int p = 0; p < 2; p++) begin
        requests[p] = make_request(job, 0, 1'b0, p);
        requests[p].not_before = due - SPEC_WRITE_ARBITRATION - 1;
        requests[p].sync_id = 1;
        port_queue[p].push_back(requests[p]);
      end
      while (port_queue[0].size() + port_queue[1].size() + outstanding[0].size() + outstanding[1].size() > 0)
        @(negedge clk);
      if (requests[0].accept_cycle != due - SPEC_WRITE_ARBITRATION - 1
          || requests[1].accept_cycle != due - SPEC_WRITE_ARBITRATION - 1)
        fail($sformatf("reads against the write accepted in cycles %0d and %0d, planned %0d",
                       requests[0].accept_cycle, requests[1].accept_cycle, due - SPEC_WRITE_ARBITRATION - 1));
      else if (requests[0].latency + requests[1].latency != 2 * SPEC_READ_LATENCY + 3
               || requests[0].latency < SPEC_READ_LATENCY + 1 || requests[1].latency < SPEC_READ_LATENCY + 1)
        fail($sformatf("reads against the write: latencies %0d and %0d", requests[0].latency,
                       requests[1].latency));
      return;
    end

    // the first descriptor's write is arbitrated with the middle read
    for (int i = 0; i < 3; i++)
      offsets[i] = SPEC_WRITE_ARBITRATION + 2 - i;
    kinds = '{0, 0, 1};
    ports = '{0, 1, 0};
    latencies = '{SPEC_READ_LATENCY, SPEC_READ_LATENCY + 1, SPEC_READ_LATENCY};
    for (int i = 0; i < 3; i++) begin
      requests[i] = make_request(job, kinds[i], 1'b0, ports[i]);
      requests[i].expect_latency = latencies[i];
      requests[i].not_before = due - offsets[i];
      port_queue[ports[i]].push_back(requests[i]);
    end
    while (port_queue[0].size() + port_queue[1].size() + outstanding[0].size() + outstanding[1].size() > 0)
      @(negedge clk);
    for (int i = 0; i < 3; i++)
      if (requests[i].accept_cycle != due - offsets[i])
        fail($sformatf("read against the write: request %0d accepted in cycle %0d, planned %0d", i,
                       requests[i].accept_cycle, due - offsets[i]));
  endtask

  task automatic stray(logic [23:0] a);
    for (int p = 0; p < 2; p++)
      if (a[p]) begin
        ReadRequest request;
        request = new();
        request.bank = int'(a[4:2]);
        request.entry = int'(a[10:5]);
        request.release_flag = 1'b1;
        request.check_data = a[4:2] == 3'd7;
        request.data = '0;
        request.expect_latency = -1;
        request.port = p;
        if (a[1:0] == 2'b11)
          request.sync_id = 99;
        port_queue[p].push_back(request);
      end
    while (port_queue[0].size() + port_queue[1].size() + outstanding[0].size() + outstanding[1].size() > 0)
      @(negedge clk);
  endtask

  // bank 7 reads back to back on both ports, each one an error
  task automatic flood(int count);
    for (int i = 0; i < count; i++)
      for (int p = 0; p < 2; p++) begin
        ReadRequest request;
        request = new();
        request.bank = 7;
        request.entry = i % 64;
        request.release_flag = 1'b1;
        request.check_data = 1'b1;
        request.data = '0;
        request.expect_latency = SPEC_READ_LATENCY;
        request.port = p;
        port_queue[p].push_back(request);
      end
    while (port_queue[0].size() + port_queue[1].size() + outstanding[0].size() + outstanding[1].size() > 0)
      @(negedge clk);
  endtask

  task automatic token_probe(logic [23:0] a, logic [31:0] b, logic [255:0] data);
    int delta;
    delta = int'(signed'(a[15:8]));
    fork
      begin
        repeat (delta < 0 ? -delta : 0) @(negedge clk);
        if (a[17:16] == 2'd0)
          apb_reset(int'(b));
        else
          apb_write(data[11:0], data[63:32], 1'b0);
      end
      begin
        repeat (delta > 0 ? delta : 0) @(negedge clk);
        gate_open = 1'b1;
      end
    join
    gate_open = 1'b0;
  endtask

  // op interpreter

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      forever @(negedge clk);
    finished = 1'b1;
    settle_optional();
    if (expect_pointer < expect_end)
      fail($sformatf("%0d expected descriptor lines left", expect_end - expect_pointer));
    if (reset_beats.size() > 0)
      fail($sformatf("%0d beats waited for a reset that never came", reset_beats.size()));
    judge_macros(cycle - 4);
    if (descriptors_seen > 0 && macro_writes_seen == 0)
      fail("no macro write in the trace");
    $display("macros: %0d reads and %0d writes seen; %0d reset episodes", macro_reads_seen, macro_writes_seen,
             reset_episodes);
    $display("%s: %0d cycles, %0d descriptors, %0d errors", test_name, cycle, descriptors_seen, errors);
    $display("reads: %0d read-read conflicts, %0d more decided by a write, %0d lost to writes, %0d waited behind an earlier read",
             conflicts_seen, write_decided_seen, write_losses_seen, head_waits_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic run_ops();
    int pointer;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [255:0] data;
    logic [31:0] value;
    beat_t beat;
    pointer = 0;
    forever begin
      op = ops[pointer][319:312];
      a = ops[pointer][311:288];
      b = ops[pointer][287:256];
      data = ops[pointer][255:0];
      pointer++;
      case (op)
        OP_CONFIG: max_cycles = longint'(b);
        OP_BEAT: begin
          beat.data = data;
          beat.first = a[0];
          beat.frame = a[1];
          beat.last = a[2];
          beat.gated = a[3];
          beat.prompt = a[7];
          beat.hold_for = a[8] ? int'(a[23:12]) : -1;
          beat.waited = 0;
          beat.late = 0;
          beat.beat = int'(a[6:4]);
          beat.tri_id = int'(b);
          if (a[9])
            reset_beats.push_back(beat);
          else begin
            if (int'(b) > pushed_tri_id)
              pushed_tri_id = int'(b);
            beat_queue.push_back(beat);
          end
        end
        OP_APB_WRITE: apb_write(a[11:0], b, a[12]);
        OP_APB_READ: apb_read(a[11:0], b, data[31:0], a[12], a[13], value);
        OP_WAIT_STREAM: wait_stream();
        OP_WAIT_IDLE: wait_idle();
        OP_WAIT_CLK: repeat (int'(a)) @(negedge clk);
        OP_WAIT_PCLK: repeat (int'(a)) @(negedge pclk);
        OP_READER: begin
          delay_min = int'(a[7:0]);
          delay_max = int'(a[15:8]);
          port_policy = int'(a[17:16]);
          hold_jobs = a[18];
          stall_percent = int'(b[7:0]);
        end
        OP_STREAM: gap_percent = int'(a[7:0]);
        OP_MEASURE: begin
          wait_stream();
          if (!t_last_of.exists(int'(b)) || !t_last_of.exists(int'(data[31:0])))
            fail("measured triangles not accepted");
          else begin
            measure_cycle[a[3:0]][0] = t_last_of[int'(b)];
            measure_cycle[a[3:0]][1] = t_last_of[int'(data[31:0])];
            measure_count[a[3:0]][0] = int'(b);
            measure_count[a[3:0]][1] = int'(data[31:0]);
          end
        end
        OP_FIGURE: figure(int'(a), int'(b));
        OP_CORE_RESET: begin
          trigger_stage = int'(a[23:16]);
          trigger_tri = pushed_tri_id + 1;
          trigger_length = int'(b);
          trigger_presetn = a[8];
          trigger_access = a[9];
          reset_done = 1'b0;
          if (a[3:0] == 0)
            trigger_cycle = cycle + 1;
          else
            trigger_kind = int'(a[3:0]);
        end
        OP_WAIT_RESET: begin
          longint start;
          start = cycle;
          while (!reset_done) begin
            @(negedge clk);
            if (cycle - start > 20000) begin
              fail("reset trigger never fired");
              finish_run();
            end
          end
          episode++;
          gate_open = 1'b0;
        end
        OP_APB_RESET: apb_reset(int'(b));
        OP_TOKEN_PROBE: token_probe(a, b, data);
        OP_STRAY: begin
          stray(a);
        end
        OP_HELD_RELEASE: held_release(a);
        OP_CHECK_ERRORS: begin
          repeat (25) @(negedge pclk);
          apb_read(12'h008, b, 32'h0000_ffff, 1'b0, 1'b1, value);
        end
        OP_CHECK_BLOCKED: begin
          if (!beat5_waiting)
            fail("last beat accepted although every tag is held");
        end
        OP_READ_PAIR: read_pair(a);
        OP_READ_VS_WRITE: read_vs_write(a);
        OP_FLOOD: flood(int'(a));
        OP_POLL_BUSY: begin
          int polls;
          polls = 0;
          do begin
            apb_read(12'h004, '0, '0, 1'b0, 1'b0, value);
            polls++;
          end while (value[0] && polls < 400);
          if (value[0])
            fail("COMMIT_BUSY never cleared");
        end
        OP_WAIT_HELD: begin
          longint start;
          start = cycle;
          while (jobs_held.size() < int'(a)) begin
            @(negedge clk);
            if (cycle - start > 20000) begin
              fail($sformatf("%0d of %0d descriptors held", jobs_held.size(), a));
              finish_run();
            end
          end
        end
        OP_ANCHOR: begin
          anchor_cycle = cycle;
          anchor_pcycle = pcycle;
        end
        OP_SWEEP_RESET: begin
          reset_check_address = data[11:0];
          reset_check_value = data[63:32];
          sweep_reset(a, int'(b));
        end
        OP_CHECK_OPTIONAL: check_optional(int'(b), int'(data[31:0]));
        OP_RESET_GAP: reset_gap(int'(a[7:0]), int'(a[15:8]));
        OP_END: finish_run();
        default: begin
          fail($sformatf("unknown op %02h at line %0d", op, pointer));
          finish_run();
        end
      endcase
    end
  endtask

  // watchdog
  always @(negedge clk)
    if (cycle > max_cycles) begin
      fail("watchdog");
      finish_run();
    end

  initial begin
    string cases;
    string base;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/bench";
    base = {cases, "/", test_name};
    for (int i = 0; i < EXPECT_MAX; i++)
      expect_mem[i] = '0;
    for (int i = 0; i < SHARED_MAX; i++)
      shared_mem[i] = '0;
    for (int i = 0; i < OPS_MAX; i++)
      ops[i] = {OP_END, 312'h0};
    for (int slot = 0; slot < 4; slot++)
      for (int end_point = 0; end_point < 2; end_point++) begin
        measure_cycle[slot][end_point] = 0;
        measure_count[slot][end_point] = 0;
      end
    $readmemh({base, ".ops.hex"}, ops);
    $readmemh({base, ".expect.hex"}, expect_mem);
    $readmemh({base, ".shared.hex"}, shared_mem);
    expect_pointer = 1;
    expect_end = 1 + int'(expect_mem[0][31:0]);
    for (int at = 1; at < expect_end; at += record_lines(at)) begin
      tri_reserves[record_tri(at)] = 1'b1;
      if (expect_mem[at][49]) begin
        tri_optional[record_tri(at)] = 1'b1;
        optional_state[record_tri(at)] = OPTIONAL_OPEN;
      end
    end
    if (!SPEC_LANES_KNOWN)
      fail($sformatf("no specified schedule for %0d lanes", LANES));
    if (ops[0][319:312] != OP_CONFIG) begin
      fail({"no case file for ", test_name});
      finish_run();
    end

    // Power-up reset, both domains from time zero. Bit 0 of the configuration's a field holds each
    // pin for exactly its minimum number of rising edges.
    clear_scoreboard(0);
    fakeram_trace::enabled = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_fall = 0;
    if (ops[0][288]) begin
      fork
        begin
          repeat (POWER_UP_RESET_CYCLES) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
          reset_rise = cycle;
        end
        begin
          repeat (APB_RESET_CYCLES) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b1;
        end
      join
    end else begin
      fork
        repeat (POWER_UP_RESET_CYCLES + 1) @(posedge clk);
        repeat (8) @(negedge pclk);
      join
      presetn = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      reset_rise = cycle;
    end
    if (trace)
      $display("TRACE %0d reset from %0d", cycle, reset_fall);

    // Every output, read responses included, is undefined until the readies first rise, because the
    // read pipeline drains whatever state it powered up with. Judging starts in that cycle.
    ready_deadline = (reset_fall + 28 > reset_rise + 4 ? reset_fall + 28 : reset_rise + 4) + 1;
    while (in_ready !== 1'b1 || rd0_req_ready !== 1'b1 || rd1_req_ready !== 1'b1) begin
      if (cycle >= ready_deadline) begin
        fail("readies not high after the power-up reset");
        break;
      end
      @(negedge clk);
    end
    ready_deadline = -1;
    clear_scoreboard(cycle);
    arbiter_clear(cycle);
    outstanding[0].delete();
    outstanding[1].delete();
    last_desc_cycle = -100;
    powered_up = 1'b1;
    macro_from = cycle;
    macro_judged = cycle - 1;
    check_trace_instances();

    while (cycle < reset_rise + 30)
      @(negedge clk);
    if (in_ready !== 1'b1 || rd0_req_ready !== 1'b1 || rd1_req_ready !== 1'b1)
      fail("readies not high after the first reset");
    run_ops();
  end

endmodule
