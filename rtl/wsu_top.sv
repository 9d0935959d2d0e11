// Seam-window stitching unit: four banks, the ingress, crossbars, sequencer and register file.
module wsu_top
  import wsu_pkg::*;
(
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
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  localparam int CYCLES_W = 32;                // window cycles, as wide as the CYCLES register

  // RESETS
  logic core_rst_n;
  logic cfg_rst_sync_n;

  // BANKS
  logic [3:0] req_o_valid;
  logic [3:0][MSG_W-1:0] req_o_data;
  logic [3:0] req_o_credit;
  logic [3:0] req_i_valid;
  logic [3:0][MSG_W-1:0] req_i_data;
  logic [3:0] req_i_credit;
  logic [3:0] rsp_o_valid;
  logic [3:0][MSG_W-1:0] rsp_o_data;
  logic [3:0] rsp_o_credit;
  logic [3:0] rsp_i_valid;
  logic [3:0][MSG_W-1:0] rsp_i_data;
  logic [3:0] rsp_i_credit;
  logic [3:0] cmd_valid;
  logic [CMD_W-1:0] cmd_data;
  logic [3:0] cmd_credit;
  logic [3:0] sts_idle;
  logic [3:0] sts_grew;
  logic [3:0][10:0] sts_active;
  logic [3:0] sts_face;
  logic [3:0][11:0] sts_links;
  logic [3:0][10:0] sts_clusters;
  logic [3:0][10:0] sts_odd;
  logic [3:0][10:0] sts_boundary;
  logic [3:0][10:0] sts_residual;
  logic [3:0] upd_o_valid;
  logic [3:0][UPD_W-1:0] upd_o_data;
  logic [3:0] upd_o_credit;

  // INGRESS
  logic rec_o_valid;
  logic [REC_W-1:0] rec_o_data;
  logic rec_o_credit;
  logic rec_o_idle;
  logic rec_o_half_free;
  logic [13:0] rec_o_records;
  logic [13:0] rec_o_ignored;
  logic ingress_lft_ready;
  logic ingress_rgt_ready;
  logic ctl_valid;
  logic [CTL_W-1:0] ctl_data;
  logic upd_i_valid;
  logic [UPD_W-1:0] upd_i_data;
  logic upd_i_credit;
  logic drain_valid;
  logic drain_ready;
  logic [127:0] drain_data;
  logic drain_last;

  // NETWORKS AND SEQUENCER
  logic request_idle;
  logic response_idle;
  logic update_idle;
  logic window_done;
  logic [7:0] window_rounds;
  logic [CYCLES_W-1:0] window_cycles;
  logic window_stuck;
  logic window_round_limit;
  logic [15:0] window_number;
  logic face_lower_closed;
  logic face_upper_closed;
  logic status_busy;
  logic status_draining;

  // REGISTERS
  logic write_enable;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic ctrl_enable;
  logic ctrl_close_first;
  logic [7:0] ctrl_max_rounds;
  logic [15:0] experiment_length;
  logic clear_toggle;
  logic [31:0] status_windows;
  logic [13:0] status_records;
  logic [13:0] status_ignored;
  logic [7:0] status_rounds;
  logic [12:0] status_clusters;
  logic [12:0] status_odd;
  logic [12:0] status_boundary;
  logic [13:0] status_links;
  logic [12:0] status_residual;
  logic [CYCLES_W-1:0] status_cycles;
  logic [CYCLES_W-1:0] status_max_cycles;
  logic [2:0] status_errors;

  // RESET STAGES
  wsu_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .sync_reset_n(core_rst_n)
  );

  wsu_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .reset_n(cfg_rst_n),
    .sync_reset_n(cfg_rst_sync_n)
  );

  // BANKS
  wsu_bank u_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2:0]),
    .scan_out(scan_out[2:0]),
    .bank_id(2'd0),
    .req_o_valid(req_o_valid[0]),
    .req_o_data(req_o_data[0]),
    .req_o_credit(req_o_credit[0]),
    .req_i_valid(req_i_valid[0]),
    .req_i_data(req_i_data[0]),
    .req_i_credit(req_i_credit[0]),
    .rsp_o_valid(rsp_o_valid[0]),
    .rsp_o_data(rsp_o_data[0]),
    .rsp_o_credit(rsp_o_credit[0]),
    .rsp_i_valid(rsp_i_valid[0]),
    .rsp_i_data(rsp_i_data[0]),
    .rsp_i_credit(rsp_i_credit[0]),
    .cmd_valid(cmd_valid[0]),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit[0]),
    .sts_idle(sts_idle[0]),
    .sts_grew(sts_grew[0]),
    .sts_face(sts_face[0]),
    .sts_active(sts_active[0]),
    .sts_links(sts_links[0]),
    .sts_clusters(sts_clusters[0]),
    .sts_odd(sts_odd[0]),
    .sts_boundary(sts_boundary[0]),
    .sts_residual(sts_residual[0]),
    .upd_o_valid(upd_o_valid[0]),
    .upd_o_data(upd_o_data[0]),
    .upd_o_credit(upd_o_credit[0])
  );

  wsu_bank u_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:3]),
    .scan_out(scan_out[5:3]),
    .bank_id(2'd1),
    .req_o_valid(req_o_valid[1]),
    .req_o_data(req_o_data[1]),
    .req_o_credit(req_o_credit[1]),
    .req_i_valid(req_i_valid[1]),
    .req_i_data(req_i_data[1]),
    .req_i_credit(req_i_credit[1]),
    .rsp_o_valid(rsp_o_valid[1]),
    .rsp_o_data(rsp_o_data[1]),
    .rsp_o_credit(rsp_o_credit[1]),
    .rsp_i_valid(rsp_i_valid[1]),
    .rsp_i_data(rsp_i_data[1]),
    .rsp_i_credit(rsp_i_credit[1]),
    .cmd_valid(cmd_valid[1]),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit[1]),
    .sts_idle(sts_idle[1]),
    .sts_grew(sts_grew[1]),
    .sts_face(sts_face[1]),
    .sts_active(sts_active[1]),
    .sts_links(sts_links[1]),
    .sts_clusters(sts_clusters[1]),
    .sts_odd(sts_odd[1]),
    .sts_boundary(sts_boundary[1]),
    .sts_residual(sts_residual[1]),
    .upd_o_valid(upd_o_valid[1]),
    .upd_o_data(upd_o_data[1]),
    .upd_o_credit(upd_o_credit[1])
  );

  wsu_bank u_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[8:6]),
    .scan_out(scan_out[8:6]),
    .bank_id(2'd2),
    .req_o_valid(req_o_valid[2]),
    .req_o_data(req_o_data[2]),
    .req_o_credit(req_o_credit[2]),
    .req_i_valid(req_i_valid[2]),
    .req_i_data(req_i_data[2]),
    .req_i_credit(req_i_credit[2]),
    .rsp_o_valid(rsp_o_valid[2]),
    .rsp_o_data(rsp_o_data[2]),
    .rsp_o_credit(rsp_o_credit[2]),
    .rsp_i_valid(rsp_i_valid[2]),
    .rsp_i_data(rsp_i_data[2]),
    .rsp_i_credit(rsp_i_credit[2]),
    .cmd_valid(cmd_valid[2]),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit[2]),
    .sts_idle(sts_idle[2]),
    .sts_grew(sts_grew[2]),
    .sts_face(sts_face[2]),
    .sts_active(sts_active[2]),
    .sts_links(sts_links[2]),
    .sts_clusters(sts_clusters[2]),
    .sts_odd(sts_odd[2]),
    .sts_boundary(sts_boundary[2]),
    .sts_residual(sts_residual[2]),
    .upd_o_valid(upd_o_valid[2]),
    .upd_o_data(upd_o_data[2]),
    .upd_o_credit(upd_o_credit[2])
  );

  wsu_bank u_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:9]),
    .scan_out(scan_out[11:9]),
    .bank_id(2'd3),
    .req_o_valid(req_o_valid[3]),
    .req_o_data(req_o_data[3]),
    .req_o_credit(req_o_credit[3]),
    .req_i_valid(req_i_valid[3]),
    .req_i_data(req_i_data[3]),
    .req_i_credit(req_i_credit[3]),
    .rsp_o_valid(rsp_o_valid[3]),
    .rsp_o_data(rsp_o_data[3]),
    .rsp_o_credit(rsp_o_credit[3]),
    .rsp_i_valid(rsp_i_valid[3]),
    .rsp_i_data(rsp_i_data[3]),
    .rsp_i_credit(rsp_i_credit[3]),
    .cmd_valid(cmd_valid[3]),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit[3]),
    .sts_idle(sts_idle[3]),
    .sts_grew(sts_grew[3]),
    .sts_face(sts_face[3]),
    .sts_active(sts_active[3]),
    .sts_links(sts_links[3]),
    .sts_clusters(sts_clusters[3]),
    .sts_odd(sts_odd[3]),
    .sts_boundary(sts_boundary[3]),
    .sts_residual(sts_residual[3]),
    .upd_o_valid(upd_o_valid[3]),
    .upd_o_data(upd_o_data[3]),
    .upd_o_credit(upd_o_credit[3])
  );

  // INGRESS
  wsu_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[14:12]),
    .scan_out(scan_out[14:12]),
    .lft_valid(lft_valid),
    .lft_ready(ingress_lft_ready),
    .lft_data(lft_data),
    .lft_last(lft_last),
    .rgt_valid(rgt_valid),
    .rgt_ready(ingress_rgt_ready),
    .rgt_data(rgt_data),
    .rgt_last(rgt_last),
    .cor_valid(drain_valid),
    .cor_ready(drain_ready),
    .cor_data(drain_data),
    .cor_last(drain_last),
    .rec_o_valid(rec_o_valid),
    .rec_o_data(rec_o_data),
    .rec_o_credit(rec_o_credit),
    .rec_o_idle(rec_o_idle),
    .rec_o_half_free(rec_o_half_free),
    .rec_o_records(rec_o_records),
    .rec_o_ignored(rec_o_ignored),
    .ctl_valid(ctl_valid),
    .ctl_data(ctl_data),
    .upd_i_valid(upd_i_valid),
    .upd_i_data(upd_i_data),
    .upd_i_credit(upd_i_credit)
  );

  // DECODER STREAM READIES
  // The readies are gated with the reset pin, so that no beat is taken at any edge that samples
  // rst_n low. The ingress's own ready falls only once the reset has passed the two registers.
  assign lft_ready = ingress_lft_ready && rst_n;
  assign rgt_ready = ingress_rgt_ready && rst_n;

  // The flow stitches the top's own chains onto these outputs.
  assign scan_out[18:15] = 4'b0000;

  // CORRECTION PORTS
  // The skid buffer takes the reset pin, so that cor_valid is 0 from the second edge of a reset.
  wsu_top_skid #(
    .WIDTH(129)
  ) u_correction_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(drain_valid),
    .in_ready(drain_ready),
    .in_data({drain_last, drain_data}),
    .out_valid(cor_valid),
    .out_ready(cor_ready),
    .out_data({cor_last, cor_data})
  );

  // REQUEST NETWORK
  wsu_xbar #(
    .BY_ORIGIN(1'b0)
  ) u_request_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(req_o_valid),
    .in_data(req_o_data),
    .in_credit(req_o_credit),
    .out_valid(req_i_valid),
    .out_data(req_i_data),
    .out_credit(req_i_credit),
    .idle(request_idle)
  );

  // RESPONSE NETWORK
  wsu_xbar #(
    .BY_ORIGIN(1'b1)
  ) u_response_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(rsp_o_valid),
    .in_data(rsp_o_data),
    .in_credit(rsp_o_credit),
    .out_valid(rsp_i_valid),
    .out_data(rsp_i_data),
    .out_credit(rsp_i_credit),
    .idle(response_idle)
  );

  // CORRECTION UPDATES
  wsu_upd_arbiter u_upd_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(upd_o_valid),
    .in_data(upd_o_data),
    .in_credit(upd_o_credit),
    .out_valid(upd_i_valid),
    .out_data(upd_i_data),
    .out_credit(upd_i_credit),
    .idle(update_idle)
  );

  // SEQUENCER
  wsu_sequencer #(
    .CYCLES_W(CYCLES_W)
  ) u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ctrl_enable(ctrl_enable),
    .ctrl_close_first(ctrl_close_first),
    .ctrl_max_rounds(ctrl_max_rounds),
    .experiment_length(experiment_length),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .sts_idle(sts_idle),
    .sts_grew(sts_grew),
    .sts_active(sts_active),
    .sts_face(sts_face),
    .rec_valid(rec_o_valid),
    .rec_data(rec_o_data),
    .rec_credit(rec_o_credit),
    .rec_idle(rec_o_idle),
    .rec_half_free(rec_o_half_free),
    .ctl_valid(ctl_valid),
    .ctl_data(ctl_data),
    .request_idle(request_idle),
    .response_idle(response_idle),
    .update_idle(update_idle),
    .record_beat((lft_valid && lft_ready) || (rgt_valid && rgt_ready)),
    .correction_last(cor_valid && cor_ready && cor_last),
    .window_done(window_done),
    .window_rounds(window_rounds),
    .window_cycles(window_cycles),
    .window_stuck(window_stuck),
    .window_round_limit(window_round_limit),
    .window_number(window_number),
    .face_lower_closed(face_lower_closed),
    .face_upper_closed(face_upper_closed),
    .status_busy(status_busy),
    .status_draining(status_draining)
  );

  // STATUS REGISTERS
  wsu_top_status #(
    .CYCLES_W(CYCLES_W)
  ) u_status (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_rst_n(cfg_rst_sync_n),
    .clear_toggle(clear_toggle),
    .window_done(window_done),
    .window_records(rec_o_records),
    .window_ignored(rec_o_ignored),
    .window_rounds(window_rounds),
    .window_cycles(window_cycles),
    .window_stuck(window_stuck),
    .window_round_limit(window_round_limit),
    .bank_clusters(sts_clusters),
    .bank_odd(sts_odd),
    .bank_boundary(sts_boundary),
    .bank_links(sts_links),
    .bank_residual(sts_residual),
    .windows(status_windows),
    .records(status_records),
    .ignored(status_ignored),
    .rounds(status_rounds),
    .clusters(status_clusters),
    .odd(status_odd),
    .boundary(status_boundary),
    .links(status_links),
    .residual(status_residual),
    .cycles(status_cycles),
    .max_cycles(status_max_cycles),
    .errors(status_errors)
  );

  // AXI4-LITE SLAVE
  wsu_axil_slave u_axil_slave (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .port_reset_n(cfg_rst_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_address(read_address),
    .read_data(read_data)
  );

  // CONFIGURATION REGISTERS
  wsu_registers #(
    .CYCLES_W(CYCLES_W)
  ) u_registers (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_address(read_address),
    .read_data(read_data),
    .ctrl_enable(ctrl_enable),
    .ctrl_close_first(ctrl_close_first),
    .ctrl_max_rounds(ctrl_max_rounds),
    .experiment_length(experiment_length),
    .clear_toggle(clear_toggle),
    .status_busy(status_busy),
    .status_draining(status_draining),
    .face_lower_closed(face_lower_closed),
    .face_upper_closed(face_upper_closed),
    .window_number(window_number),
    .windows(status_windows),
    .records(status_records),
    .ignored(status_ignored),
    .rounds(status_rounds),
    .clusters(status_clusters),
    .odd(status_odd),
    .boundary(status_boundary),
    .links(status_links),
    .residual(status_residual),
    .cycles(status_cycles),
    .max_cycles(status_max_cycles),
    .errors(status_errors)
  );

endmodule
