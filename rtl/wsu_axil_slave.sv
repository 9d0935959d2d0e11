// AXI4-Lite slave with independent read and write channels, one access of each kind at a time.
module wsu_axil_slave (
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic port_reset_n,                   // reset pin, ahead of cfg_rst_n by two registers

  // AXI4-LITE
  input  logic [11:0] s_axil_awaddr,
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
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  // REGISTER ACCESS
  output logic write_enable,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0] write_strobe,
  output logic [11:0] read_address,
  input  logic [31:0] read_data
);

  logic address_held;
  logic data_held;

  // WRITE
  // Address and data are taken in either order and held until the write is done.
  assign s_axil_awready = cfg_rst_n && !address_held;
  assign s_axil_wready = cfg_rst_n && !data_held;
  assign write_enable = address_held && data_held && !s_axil_bvalid;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        address_held <= 1'b1;
      end else if (write_enable) begin
        address_held <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_held <= 1'b1;
      end else if (write_enable) begin
        data_held <= 1'b0;
      end
    end
  end

  // The response valids take the reset pin, so that they are 0 from the second edge of a reset.
  always_ff @(posedge cfg_clk) begin
    if (!port_reset_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_enable) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_address <= s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign s_axil_bresp = 2'b00;

  // READ
  assign s_axil_arready = cfg_rst_n && !s_axil_rvalid;
  assign read_address = s_axil_araddr;

  always_ff @(posedge cfg_clk) begin
    if (!port_reset_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rdata <= read_data;
    end
  end

  assign s_axil_rresp = 2'b00;

endmodule
