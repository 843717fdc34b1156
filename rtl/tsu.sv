// Fibrolite-TSU top level
module tsu
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic         in_frame,
  input  logic [255:0] in_data,

  output logic         desc_valid,
  output logic [255:0] desc_data,

  input  logic         rd0_req_valid,
  output logic         rd0_req_ready,
  input  logic [2:0]   rd0_req_bank,
  input  logic [5:0]   rd0_req_entry,
  input  logic         rd0_req_release,
  output logic         rd0_rsp_valid,
  output logic [255:0] rd0_rsp_data,

  input  logic         rd1_req_valid,
  output logic         rd1_req_ready,
  input  logic [2:0]   rd1_req_bank,
  input  logic [5:0]   rd1_req_entry,
  input  logic         rd1_req_release,
  output logic         rd1_rsp_valid,
  output logic [255:0] rd1_rsp_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
