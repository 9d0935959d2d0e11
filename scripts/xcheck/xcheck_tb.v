`timescale 1ns/1ps

module xcheck_tb;
  localparam real HALF_PERIOD_NS = 0.625;
  localparam RST_CYCLES = 16;                   // rst_n minimum, clk cycles
  localparam CFG_RST_CYCLES = 8;                // cfg_rst_n minimum, cfg_clk cycles
  localparam TIMEOUT_CYCLES = 200;

  localparam CONTROLS = 14;

  // PORTS
  reg clk;
  reg cfg_clk;
  reg rst_n;
  reg cfg_rst_n;

  reg lft_valid;
  wire lft_ready;
  reg [255:0] lft_data;
  reg lft_last;
  reg rgt_valid;
  wire rgt_ready;
  reg [255:0] rgt_data;
  reg rgt_last;

  wire cor_valid;
  reg cor_ready;
  wire [127:0] cor_data;
  wire cor_last;

  reg [11:0] s_axil_awaddr;
  reg [2:0] s_axil_awprot;
  reg s_axil_awvalid;
  wire s_axil_awready;
  reg [31:0] s_axil_wdata;
  reg [3:0] s_axil_wstrb;
  reg s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  reg s_axil_bready;
  reg [11:0] s_axil_araddr;
  reg [2:0] s_axil_arprot;
  reg s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  reg s_axil_rready;

  reg scan_en;
  reg test_mode;
  reg [18:0] scan_in;
  wire [18:0] scan_out;

  wsu_top dut (
    .clk(clk), .cfg_clk(cfg_clk), .rst_n(rst_n), .cfg_rst_n(cfg_rst_n),
    .lft_valid(lft_valid), .lft_ready(lft_ready), .lft_data(lft_data), .lft_last(lft_last),
    .rgt_valid(rgt_valid), .rgt_ready(rgt_ready), .rgt_data(rgt_data), .rgt_last(rgt_last),
    .cor_valid(cor_valid), .cor_ready(cor_ready), .cor_data(cor_data), .cor_last(cor_last),
    .s_axil_awaddr(s_axil_awaddr), .s_axil_awprot(s_axil_awprot), .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready), .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(s_axil_wready), .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(s_axil_bready), .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot), .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp), .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // The unit's control outputs, then the banks' face status, which steers the sequencer's release, and the
  // correction ready that the top's skid buffer registers for the ingress.
  wire [CONTROLS-1:0] controls = {dut.u_ingress.cor_ready, dut.u_bank3.sts_face, dut.u_bank2.sts_face,
    dut.u_bank1.sts_face, dut.u_bank0.sts_face, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready,
    s_axil_awready, cor_last, cor_valid, rgt_ready, lft_ready};

  // CLOCKS
  // Both clocks are set in one process, so the flops of both domains sample before any of them updates.
  integer edges;

  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    edges = 0;
    forever begin
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      if (edges % 2 == 0)
        cfg_clk = 1'b1;
      else
        cfg_clk = 1'b0;
      edges = edges + 1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
    end
  end

  // IDLE INPUTS
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    lft_valid = 1'b0;
    lft_data = 256'd0;
    lft_last = 1'b0;
    rgt_valid = 1'b0;
    rgt_data = 256'd0;
    rgt_last = 1'b0;
    cor_ready = 1'b1;
    s_axil_awaddr = 12'd0;
    s_axil_awprot = 3'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 12'd0;
    s_axil_arprot = 3'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 19'd0;
  end

  // RESETS
  // Each reset is sampled low by exactly its minimum number of rising edges of its own clock, then released on
  // the following clk falling edge.
  integer rst_edges;
  integer cfg_rst_edges;
  reg released;

  initial begin
    rst_edges = 0;
    cfg_rst_edges = 0;
    released = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      rst_edges = rst_edges + 1;
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      cfg_rst_edges = cfg_rst_edges + 1;
  end

  always @(negedge clk) begin
    if (!rst_n && rst_edges == RST_CYCLES)
      rst_n = 1'b1;
    if (!cfg_rst_n && cfg_rst_edges == CFG_RST_CYCLES)
      cfg_rst_n = 1'b1;
  end

  // MONITOR
  // Outputs are sampled on the clk falling edge, where every zero-delay path has settled. Cycle 0 is the
  // falling edge on which the later of the two resets is released.
  integer cycle;
  integer cycles;
  integer failures;
  integer unknown_count [0:CONTROLS-1];
  integer unknown_first [0:CONTROLS-1];
  integer unknown_last [0:CONTROLS-1];
  integer scan_unknown;
  integer data_unknown;
  integer errors;
  integer index;

  function [8*24-1:0] control_name(input integer position);
    case (position)
      0: control_name = "lft_ready";
      1: control_name = "rgt_ready";
      2: control_name = "cor_valid";
      3: control_name = "cor_last";
      4: control_name = "s_axil_awready";
      5: control_name = "s_axil_wready";
      6: control_name = "s_axil_bvalid";
      7: control_name = "s_axil_arready";
      8: control_name = "s_axil_rvalid";
      9: control_name = "u_bank0.sts_face";
      10: control_name = "u_bank1.sts_face";
      11: control_name = "u_bank2.sts_face";
      12: control_name = "u_bank3.sts_face";
      default: control_name = "u_ingress.cor_ready";
    endcase
  endfunction

  function integer count_unknown(input [CONTROLS-1:0] values);
    integer position;
    begin
      count_unknown = 0;
      for (position = 0; position < CONTROLS; position = position + 1)
        if (values[position] !== 1'b0 && values[position] !== 1'b1)
          count_unknown = count_unknown + 1;
    end
  endfunction

  initial begin
    cycle = -1;
    failures = 0;
    errors = 0;
    scan_unknown = 0;
    data_unknown = 0;
    for (index = 0; index < CONTROLS; index = index + 1) begin
      unknown_count[index] = 0;
      unknown_first[index] = -1;
      unknown_last[index] = -1;
    end
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
  end

  always @(negedge clk) begin
    #0;
    if (!released && rst_n && cfg_rst_n) begin
      released = 1'b1;
      cycle = 0;
      $display("resets released at %0.3f ns after %0d clk and %0d cfg_clk edges", $realtime, rst_edges,
        cfg_rst_edges);
    end else if (released) begin
      cycle = cycle + 1;
    end

    if (released) begin
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          unknown_count[index] = unknown_count[index] + 1;
          if (unknown_first[index] < 0)
            unknown_first[index] = cycle;
          unknown_last[index] = cycle;
          failures = failures + 1;
          $display("XCHECK UNKNOWN %0s = %b in cycle %0d", control_name(index), controls[index], cycle);
        end
      end
      if (^scan_out === 1'bx)
        scan_unknown = scan_unknown + 1;
      if ((cor_valid === 1'b1 && ^cor_data === 1'bx) || (s_axil_bvalid === 1'b1 && ^s_axil_bresp === 1'bx) ||
          (s_axil_rvalid === 1'b1 && ^{s_axil_rresp, s_axil_rdata} === 1'bx))
        data_unknown = data_unknown + 1;
    end else if (rst_edges == 1 && cfg_clk === 1'b1) begin
      $display("%0d of %0d control outputs unknown after the first clk edge of reset", count_unknown(controls),
        CONTROLS);
    end
  end

  // STIMULUS
  reg [31:0] read_value;
  reg [1:0] response;
  integer waited;
  integer beats;
  integer accepted;
  integer output_index;

  function [63:0] record(input [11:0] vertex, input [7:0] root, input parity, input boundary);
    record = {1'b1, vertex, root, parity, boundary, 2'd2, 39'd0};
  endfunction

  task error(input [8*64-1:0] message);
    begin
      $display("XCHECK ERROR %0s in cycle %0d", message, cycle);
      errors = errors + 1;
    end
  endtask

  // The master drives on the clk falling edge before a cfg_clk rising edge and samples there too.
  task cfg_step;
    begin
      @(negedge clk);
      while (cfg_clk)
        @(negedge clk);
      #0.1;
    end
  endtask

  // A transfer moves on the cfg_clk edge after a step that sees both valid and ready.
  task axil_write(input [11:0] address, input [31:0] data);
    reg address_left;
    reg data_left;
    reg response_left;
    begin
      cfg_step;
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hf;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      address_left = 1'b1;
      data_left = 1'b1;
      response_left = 1'b1;
      waited = 0;
      while (response_left && waited < TIMEOUT_CYCLES) begin
        if (address_left && s_axil_awready === 1'b1)
          address_left = 1'b0;
        if (data_left && s_axil_wready === 1'b1)
          data_left = 1'b0;
        if (s_axil_bvalid === 1'b1) begin
          response = s_axil_bresp;
          response_left = 1'b0;
        end
        cfg_step;
        if (!address_left)
          s_axil_awvalid = 1'b0;
        if (!data_left)
          s_axil_wvalid = 1'b0;
        waited = waited + 1;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      if (response_left)
        error("AXI4-Lite write got no response");
      else if (response !== 2'b00)
        error("AXI4-Lite write response is not OKAY");
    end
  endtask

  task axil_read(input [11:0] address);
    reg address_left;
    reg data_left;
    begin
      cfg_step;
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      address_left = 1'b1;
      data_left = 1'b1;
      waited = 0;
      while (data_left && waited < TIMEOUT_CYCLES) begin
        if (address_left && s_axil_arready === 1'b1)
          address_left = 1'b0;
        if (s_axil_rvalid === 1'b1) begin
          read_value = s_axil_rdata;
          response = s_axil_rresp;
          data_left = 1'b0;
        end
        cfg_step;
        if (!address_left)
          s_axil_arvalid = 1'b0;
        waited = waited + 1;
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      if (data_left)
        error("AXI4-Lite read got no data");
      else if (response !== 2'b00)
        error("AXI4-Lite read response is not OKAY");
    end
  endtask

  // One beat with last set and a record in slot 0, held until a clk rising edge finds ready high. Both sides
  // report an odd root that touches a boundary, so the window needs no grow round.
  task send_beat(input right);
    reg taken;
    begin
      #0.1;
      if (right) begin
        rgt_data = {192'd0, record({6'd3, 6'd6}, 8'd9, 1'b1, 1'b1)};
        rgt_last = 1'b1;
        rgt_valid = 1'b1;
      end else begin
        lft_data = {192'd0, record({6'd3, 6'd5}, 8'd7, 1'b1, 1'b1)};
        lft_last = 1'b1;
        lft_valid = 1'b1;
      end
      taken = 1'b0;
      waited = 0;
      while (!taken && waited < TIMEOUT_CYCLES) begin
        @(posedge clk);
        taken = right ? rgt_ready === 1'b1 : lft_ready === 1'b1;
        @(negedge clk);
        waited = waited + 1;
      end
      #0.1;
      if (right) begin
        rgt_valid = 1'b0;
        rgt_last = 1'b0;
        rgt_data = 256'd0;
      end else begin
        lft_valid = 1'b0;
        lft_last = 1'b0;
        lft_data = 256'd0;
      end
      if (!taken)
        error(right ? "rgt_ready never rose" : "lft_ready never rose");
      else
        accepted = accepted + 1;
    end
  endtask

  always @(negedge clk) begin
    if (released && cor_valid === 1'b1 && cor_ready === 1'b1) begin
      beats = beats + 1;
      if (cor_last === 1'b1)
        $display("correction stream ended with cor_last after %0d beats in cycle %0d", beats, cycle);
    end
  end

  initial begin
    beats = 0;
    accepted = 0;
    wait (released);
    repeat (4) @(negedge clk);

    axil_write(12'h004, 32'h0000_2001);
    axil_read(12'h004);
    $display("CTRL read back as 0x%h", read_value);
    if (read_value !== 32'h0000_2001)
      error("CTRL did not read back as written");

    send_beat(1'b0);
    send_beat(1'b1);
    $display("%0d stream beats accepted by cycle %0d", accepted, cycle);

    while (cycle < cycles)
      @(negedge clk);
    #0.2;

    $display("%0d correction beats seen", beats);
    if (scan_unknown > 0)
      $display("scan_out unknown in %0d cycles, not a control output", scan_unknown);
    if (data_unknown > 0)
      $display("data unknown while its valid is 1 in %0d cycles, not a control output", data_unknown);
    for (output_index = 0; output_index < CONTROLS; output_index = output_index + 1) begin
      if (unknown_count[output_index] > 0)
        $display("XCHECK UNKNOWN %0s in %0d of %0d cycles, first %0d, last %0d", control_name(output_index),
          unknown_count[output_index], cycles + 1, unknown_first[output_index], unknown_last[output_index]);
    end
    if (failures == 0 && errors == 0)
      $display("XCHECK PASS: no control output unknown in %0d cycles after reset", cycles + 1);
    else
      $display("XCHECK FAIL: %0d unknown control output samples, %0d errors", failures, errors);
    $finish;
  end
endmodule
