// Core side of the region registers. Two active sets are kept, and a commit
// copies the held set from the APB side into the set that is not current and
// makes it current. The commit request crosses on a four-phase handshake. The
// status request is a two-phase toggle: the APB side toggles status_req
// whenever status_ack matches it, and the core loads the status words and
// returns the new level on each change. The data on either side is only
// loaded while the other side holds it still. The in-flight counts tell the input stage when
// the target set has no triangles left.
module tsu_region_sets (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            commit_req,
  input  logic [1023:0]   held_set,
  output logic            commit_ack,
  input  logic            status_req,
  output logic            status_ack,
  output logic [16:0]     status_data,

  input  logic            apply_commit,
  input  logic            open_triangle,
  input  logic            input_close,
  input  logic            input_close_set,
  input  logic            plane_close,
  input  logic            plane_close_set,
  input  logic [1:0]      release_error,
  input  logic [1:0]      bank7_error,

  output logic            set_valid,
  output logic            current_set,
  output logic            commit_pending,
  output logic            target_free,
  output logic [511:0]    region_bounds,
  output logic [1535:0]   region_params
);

  localparam int COUNT_WIDTH = 7;

  logic                   commit_req_synced;
  logic                   commit_taken;
  logic [1023:0]          set_data [2];
  logic [COUNT_WIDTH-1:0] in_flight [2];
  logic                   status_req_synced;
  logic                   status_load;
  logic                   status_clk;
  logic [2:0]             error_pulses;
  logic [16:0]            error_sum;
  logic [15:0]            release_errors;

  // commit handshake
  tsu_sync u_commit_req_sync (
    .clk(clk),
    .async_in(commit_req),
    .sync_out(commit_req_synced)
  );

  assign commit_pending = commit_req_synced & ~commit_ack;

  // The request is checked again here, so a commit whose request fell in the
  // cycle of apply_commit (an APB reset) is cancelled and the held set is not read.
  assign commit_taken = apply_commit & commit_pending;

  always_ff @(posedge clk) begin
    commit_ack <= commit_taken | (commit_ack & commit_req_synced);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 1'b0;
      current_set <= 1'b1;
    end else begin
      set_valid <= set_valid | commit_taken;
      current_set <= current_set ^ commit_taken;
    end
  end

  // active sets and in-flight counts
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic          load;
    logic          set_clk;
    logic [1023:0] held_copy;
    logic          opened;
    logic [1:0]    closed;

    assign load = commit_taken & (current_set != set);

    tsu_clock_gate u_set_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(set_clk)
    );

    always_ff @(posedge set_clk) begin
      held_copy <= held_set;
    end

    assign set_data[set] = held_copy;

    for (genvar eye = 0; eye < 2; eye++) begin : g_eye
      assign region_bounds[(set * 2 + eye) * 128 +: 128] = set_data[set][eye * 512 +: 128];
      assign region_params[(set * 2 + eye) * 384 +: 384] = set_data[set][eye * 512 + 128 +: 384];
    end

    assign opened = open_triangle & (current_set == set);
    assign closed = 2'(input_close & (input_close_set == set)) + 2'(plane_close & (plane_close_set == set));

    always_ff @(posedge clk) begin
      if (rst) begin
        in_flight[set] <= '0;
      end else begin
        in_flight[set] <= in_flight[set] + COUNT_WIDTH'(opened) - COUNT_WIDTH'(closed);
      end
    end
  end

  // After reset the current set is 1, so the first commit goes to set 0.
  assign target_free = in_flight[~current_set] == '0;

  // release error count
  //
  // The bank-7 errors come straight from the read ports' head registers at the
  // south edge, so the pulses of a cycle are counted into a register first
  // and added to the count a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_pulses <= 3'd0;
    end else begin
      error_pulses <= 3'(release_error[0]) + 3'(release_error[1]) + 3'(bank7_error[0]) + 3'(bank7_error[1]);
    end
  end

  assign error_sum = {1'b0, release_errors} + 17'(error_pulses);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_errors <= '0;
    end else if (error_sum[16]) begin
      release_errors <= '1;
    end else begin
      release_errors <= error_sum[15:0];
    end
  end

  // status handshake, loaded on each new request level
  tsu_sync u_status_req_sync (
    .clk(clk),
    .async_in(status_req),
    .sync_out(status_req_synced)
  );

  assign status_load = status_req_synced ^ status_ack;

  always_ff @(posedge clk) begin
    status_ack <= status_req_synced;
  end

  tsu_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_load),
    .scan_en(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_data <= {set_valid, release_errors};
  end

endmodule
