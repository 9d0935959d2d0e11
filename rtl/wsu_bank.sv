// One of four banks of the seam's union-find forest, with its find contexts and scans.
module wsu_bank
  import wsu_pkg::*;
#(
  parameter int FIND_CONTEXTS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out,
  input  logic [1:0] bank_id,

  // REQUEST NETWORK
  output logic req_o_valid,
  output logic [MSG_W-1:0] req_o_data,
  input  logic req_o_credit,
  input  logic req_i_valid,
  input  logic [MSG_W-1:0] req_i_data,
  output logic req_i_credit,

  // RESPONSE NETWORK
  output logic rsp_o_valid,
  output logic [MSG_W-1:0] rsp_o_data,
  input  logic rsp_o_credit,
  input  logic rsp_i_valid,
  input  logic [MSG_W-1:0] rsp_i_data,
  output logic rsp_i_credit,

  // SEQUENCER
  input  logic cmd_valid,
  input  logic [CMD_W-1:0] cmd_data,
  output logic cmd_credit,
  output logic sts_idle,
  output logic sts_grew,
  output logic sts_stalled,
  output logic [10:0] sts_active,
  output logic [11:0] sts_links,
  output logic [10:0] sts_clusters,
  output logic [10:0] sts_odd,
  output logic [10:0] sts_boundary,
  output logic [10:0] sts_residual,

  // CORRECTION UPDATES
  output logic upd_o_valid,
  output logic [UPD_W-1:0] upd_o_data,
  input  logic upd_o_credit
);

endmodule
