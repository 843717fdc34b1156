// The APB slave of the region registers runs on pclk. Software writes the
// shadow registers, and COMMIT copies them into the held set and raises
// commit_req until the core's acknowledgement comes back. The status words are
// fetched from the core on a handshake that runs all the time. Read data and
// errors are registered in the setup phase, so every access completes in its access phase.
module tsu_apb_regs (
  input  logic            pclk,
  input  logic            prst,
  input  logic            scan_en,

  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [11:0]     apb_paddr,
  input  logic [31:0]     apb_pwdata,
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,

  output logic            commit_req,
  output logic [1023:0]   held_set,
  input  logic            commit_ack,
  output logic            status_req,
  input  logic            status_ack,
  input  logic [16:0]     status_data
);

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] RELEASE_ERRORS = 12'h008;

  logic             commit_ack_synced;
  logic             busy;
  logic             eye;
  logic [4:0]       word;
  logic             ctrl_hit;
  logic             status_hit;
  logic             errors_hit;
  logic             shadow_hit;
  logic             error;
  logic             write_access;
  logic             commit_start;
  logic             held_clk;
  logic [1023:0]    shadow;
  logic [2047:0]    shadow_words;
  logic [31:0]      read_value;
  logic             status_ack_synced;
  logic             status_done;
  logic             image_clk;
  logic             set_valid_image;
  logic [15:0]      errors_image;

  // address decode, 32 words per eye
  assign eye = apb_paddr[7];
  assign word = apb_paddr[6:2];
  assign ctrl_hit = apb_paddr == CTRL;
  assign status_hit = apb_paddr == STATUS;
  assign errors_hit = apb_paddr == RELEASE_ERRORS;
  assign shadow_hit = (apb_paddr[11:8] == 4'h1) & (apb_paddr[1:0] == 2'b00) & ((word[4:3] == 2'b00) | ((word[4:3] != 2'b11) & (word[1:0] != 2'b11)));

  assign busy = commit_req | commit_ack_synced;
  assign error = ~(ctrl_hit | status_hit | errors_hit | shadow_hit) | (apb_pwrite & (status_hit | errors_hit)) | (apb_pwrite & ctrl_hit & apb_pwdata[0] & busy);

  // response registers
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b1;
      apb_pslverr <= apb_psel & error;
      apb_prdata <= (apb_psel & ~apb_pwrite) ? read_value : '0;
    end
  end

  // The error flag registered in the setup phase decides the write, so a
  // COMMIT refused with pslverr changes nothing even if COMMIT_BUSY clears meanwhile.
  assign write_access = apb_psel & apb_penable & apb_pwrite & apb_pready & ~apb_pslverr;
  assign commit_start = write_access & ctrl_hit & apb_pwdata[0];

  // shadow registers, 16 bits for COL and ROW
  for (genvar e = 0; e < 2; e++) begin : g_eye
    for (genvar w = 0; w < 32; w++) begin : g_word
      localparam bit EDGE = w < 8;
      localparam bit FLOAT = (w >= 8) && (w < 24) && (w % 4 != 3);
      localparam int WIDTH = EDGE ? 16 : 32;
      localparam int OFFSET = EDGE ? e * 512 + w * 16 : e * 512 + 128 + ((w / 4 - 2) * 3 + w % 4) * 32;

      if (EDGE || FLOAT) begin : g_register
        logic             load;
        logic             register_clk;
        logic [WIDTH-1:0] value;

        assign load = prst | (write_access & shadow_hit & (eye == e) & (word == w));

        tsu_clock_gate u_gate (
          .clk(pclk),
          .enable(load),
          .scan_en(scan_en),
          .gated_clk(register_clk)
        );

        always_ff @(posedge register_clk) begin
          if (prst) begin
            value <= '0;
          end else begin
            value <= apb_pwdata[WIDTH-1:0];
          end
        end

        assign shadow[OFFSET +: WIDTH] = value;
        assign shadow_words[(e * 32 + w) * 32 +: 32] = 32'(value);
      end else begin : g_unused
        assign shadow_words[(e * 32 + w) * 32 +: 32] = '0;
      end
    end
  end

  // read mux
  always_comb begin
    if (status_hit) begin
      read_value = {30'd0, set_valid_image, busy};
    end else if (errors_hit) begin
      read_value = {16'd0, errors_image};
    end else if (shadow_hit) begin
      read_value = shadow_words[{eye, word} * 32 +: 32];
    end else begin
      read_value = '0;
    end
  end

  // commit handshake and held set
  tsu_sync u_commit_ack_sync (
    .clk(pclk),
    .async_in(commit_ack),
    .sync_out(commit_ack_synced)
  );

  always_ff @(posedge pclk) begin
    if (prst) begin
      commit_req <= 1'b0;
    end else begin
      commit_req <= commit_start | (commit_req & ~commit_ack_synced);
    end
  end

  tsu_clock_gate u_held_gate (
    .clk(pclk),
    .enable(commit_start),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_set <= shadow;
  end

  // The status words are taken whenever the acknowledgement matches the
  // request, and the request toggles in the same cycle to fetch them again.
  tsu_sync u_status_ack_sync (
    .clk(pclk),
    .async_in(status_ack),
    .sync_out(status_ack_synced)
  );

  assign status_done = ~(status_ack_synced ^ status_req);

  always_ff @(posedge pclk) begin
    status_req <= status_req ^ status_done;
  end

  tsu_clock_gate u_image_gate (
    .clk(pclk),
    .enable(status_done),
    .scan_en(scan_en),
    .gated_clk(image_clk)
  );

  always_ff @(posedge image_clk) begin
    set_valid_image <= status_data[16];
    errors_image <= status_data[15:0];
  end

endmodule
