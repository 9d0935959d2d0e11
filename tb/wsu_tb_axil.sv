// AXI4-Lite master for the register file, with random channel delays and abort on the configuration reset.
module wsu_tb_axil (
  input  logic clk,
  input  logic cfg_clk,
  input  logic cfg_rst_n,

  // WRITE CHANNELS
  output logic [11:0] s_axil_awaddr,
  output logic [2:0] s_axil_awprot,
  output logic s_axil_awvalid,
  input  logic s_axil_awready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0] s_axil_wstrb,
  output logic s_axil_wvalid,
  input  logic s_axil_wready,
  input  logic [1:0] s_axil_bresp,
  input  logic s_axil_bvalid,
  output logic s_axil_bready,

  // READ CHANNELS
  input  logic s_axil_arready,
  output logic [11:0] s_axil_araddr,
  output logic [2:0] s_axil_arprot,
  output logic s_axil_arvalid,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0] s_axil_rresp,
  input  logic s_axil_rvalid,
  output logic s_axil_rready
);

  real drive_delay_ns = 0.1;
  int gap_permille = 0;
  bit write_busy;
  bit read_busy;
  bit reserved;                                // held by the reset controller around its own accesses
  bit probing;

  initial begin
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
  end

  // TIMING POINT
  // The master samples and drives after the clk falling edge that precedes each cfg_clk rising edge, so every
  // slave output is settled and every master output is stable at the sampling edge.
  task automatic step();
    do @(negedge clk); while (cfg_clk);
    #(drive_delay_ns);
  endtask

  function automatic int delay();
    int cycles = 0;
    while (gap_permille > 0 && cycles < 6 && $urandom_range(999) < gap_permille) cycles++;
    return cycles;
  endfunction

  task automatic abort();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
  endtask

  // Offers a transfer on the address, data and read address channels, used only while cfg_rst_n is low.
  task automatic probe(bit offer);
    probing = offer;
    s_axil_awvalid = offer;
    s_axil_wvalid = offer;
    s_axil_arvalid = offer;
  endtask

  // WRITE
  // done stays 0 when the configuration reset cuts the transaction off. With immediate set, the caller stands
  // at the clk falling edge of a timing point and the address and data go out in that cfg_clk cycle, each
  // after its lag in cfg_clk cycles.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output bit done, output logic [1:0] response, input bit immediate = 0,
                       input int address_lag = 0, input int data_lag = 0);
    bit address_left = 1;
    bit data_left = 1;
    bit response_left = 1;
    int address_wait = delay() + address_lag;
    int data_wait = delay() + data_lag;
    int response_wait = delay();
    done = 0;
    response = 2'b11;
    if (immediate) #(drive_delay_ns);
    else begin
      step();
      while (write_busy || reserved || !cfg_rst_n) step();
    end
    write_busy = 1;
    s_axil_awaddr = address;
    s_axil_awprot = 3'($urandom_range(7));
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    forever begin
      if (!cfg_rst_n) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_bready = 0;
        break;
      end

      if (!address_left) s_axil_awvalid = 0;
      else if (address_wait > 0) address_wait--;
      else begin
        s_axil_awvalid = 1;
        if (s_axil_awready) address_left = 0;
      end

      if (!data_left) s_axil_wvalid = 0;
      else if (data_wait > 0) data_wait--;
      else begin
        s_axil_wvalid = 1;
        if (s_axil_wready) data_left = 0;
      end

      if (!response_left) begin
        s_axil_bready = 0;
        done = 1;
        break;
      end else if (response_wait > 0) response_wait--;
      else begin
        s_axil_bready = 1;
        if (s_axil_bvalid) begin
          response_left = 0;
          response = s_axil_bresp;
        end
      end

      step();
    end
    write_busy = 0;
  endtask

  // READ
  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit done,
                      output logic [1:0] response, input bit immediate = 0);
    bit address_left = 1;
    bit data_left = 1;
    int address_wait = delay();
    int data_wait = delay();
    done = 0;
    data = 'x;
    response = 2'b11;
    if (immediate) #(drive_delay_ns);
    else begin
      step();
      while (read_busy || reserved || !cfg_rst_n) step();
    end
    read_busy = 1;
    s_axil_araddr = address;
    s_axil_arprot = 3'($urandom_range(7));
    forever begin
      if (!cfg_rst_n) begin
        s_axil_arvalid = 0;
        s_axil_rready = 0;
        break;
      end

      if (!address_left) s_axil_arvalid = 0;
      else if (address_wait > 0) address_wait--;
      else begin
        s_axil_arvalid = 1;
        if (s_axil_arready) address_left = 0;
      end

      if (!data_left) begin
        s_axil_rready = 0;
        done = 1;
        break;
      end else if (data_wait > 0) data_wait--;
      else begin
        s_axil_rready = 1;
        if (s_axil_rvalid) begin
          data_left = 0;
          data = s_axil_rdata;
          response = s_axil_rresp;
        end
      end

      step();
    end
    read_busy = 0;
  endtask

  // UNANSWERED ACCESSES
  // The address and data are taken, and the response is left valid with its ready held 0. The channel stays
  // busy until release_unanswered, which the caller gives once a configuration reset has cut the access off.
  task automatic write_unanswered(input logic [11:0] address, input logic [31:0] data);
    bit address_left = 1;
    bit data_left = 1;
    step();
    while (write_busy || !cfg_rst_n) step();
    write_busy = 1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 0;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    while (cfg_rst_n && (address_left || data_left || !s_axil_bvalid)) begin
      if (s_axil_awready) address_left = 0;
      if (s_axil_wready) data_left = 0;
      step();
      s_axil_awvalid = address_left;
      s_axil_wvalid = data_left;
    end
  endtask

  task automatic read_unanswered(input logic [11:0] address);
    bit address_left = 1;
    step();
    while (read_busy || !cfg_rst_n) step();
    read_busy = 1;
    s_axil_araddr = address;
    s_axil_rready = 0;
    s_axil_arvalid = 1;
    while (cfg_rst_n && (address_left || !s_axil_rvalid)) begin
      if (s_axil_arready) address_left = 0;
      step();
      s_axil_arvalid = address_left;
    end
  endtask

  task automatic release_unanswered();
    write_busy = 0;
    read_busy = 0;
  endtask

endmodule
