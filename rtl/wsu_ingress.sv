// Decoder streams, root maps, correction bitmap and correction stream.
module wsu_ingress
  import wsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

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

  // SEQUENCER
  output logic rec_o_valid,
  output logic [REC_W-1:0] rec_o_data,
  input  logic rec_o_credit,
  output logic rec_o_idle,
  output logic rec_o_half_free,
  output logic [12:0] rec_o_records,
  output logic [12:0] rec_o_ignored,
  input  logic ctl_valid,
  input  logic [CTL_W-1:0] ctl_data,

  // CORRECTION UPDATES
  input  logic upd_i_valid,
  input  logic [UPD_W-1:0] upd_i_data,
  output logic upd_i_credit
);

endmodule
