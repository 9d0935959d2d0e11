// Seam-window stitching unit: four banks, the ingress, crossbars, sequencer and register file.
module wsu_top (
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,

  // LEFT DECODER
  input  logic lft_valid,
  output logic lft_ready,
  input  logic [255:0] lft_data,
  input  logic lft_last,

  // RIGHT DECODER
  input  logic rgt_valid,
  output logic rgt_ready,
  input  logic [255:0] rgt_data,
  input  logic rgt_last,

  // CORRECTIONS
  output logic cor_valid,
  input  logic cor_ready,
  output logic [127:0] cor_data,
  output logic cor_last,

  // AXI4-LITE
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0] s_axil_awprot,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0] s_axil_arprot,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  // SCAN
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
