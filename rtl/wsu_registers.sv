// Configuration registers and the register map, on cfg_clk.
module wsu_registers #(
  parameter int CYCLES_W = 20
) (
  input  logic cfg_clk,
  input  logic cfg_rst_n,

  // ACCESS
  input  logic write_enable,
  input  logic [11:0] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0] write_strobe,
  input  logic [11:0] read_address,
  output logic [31:0] read_data,

  // CONFIGURATION, levels to the core
  output logic ctrl_enable,
  output logic [7:0] ctrl_max_rounds,
  output logic clear_toggle,

  // STATUS, levels from the core
  input  logic status_busy,
  input  logic status_draining,
  input  logic [31:0] windows,
  input  logic [12:0] records,
  input  logic [12:0] ignored,
  input  logic [7:0] rounds,
  input  logic [12:0] clusters,
  input  logic [12:0] odd,
  input  logic [12:0] boundary,
  input  logic [13:0] links,
  input  logic [12:0] residual,
  input  logic [CYCLES_W-1:0] cycles,
  input  logic [CYCLES_W-1:0] max_cycles,
  input  logic [2:0] errors
);

  localparam logic [31:0] UNIT_ID = 32'h5753_0100;

  // REGISTER MAP, word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_COMMAND = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_WINDOWS = 10'h004;
  localparam logic [9:0] ADDR_RECORDS = 10'h005;
  localparam logic [9:0] ADDR_IGNORED = 10'h006;
  localparam logic [9:0] ADDR_ROUNDS = 10'h007;
  localparam logic [9:0] ADDR_CLUSTERS = 10'h008;
  localparam logic [9:0] ADDR_ODD = 10'h009;
  localparam logic [9:0] ADDR_BOUNDARY = 10'h00A;
  localparam logic [9:0] ADDR_LINKS = 10'h00B;
  localparam logic [9:0] ADDR_RESIDUAL = 10'h00C;
  localparam logic [9:0] ADDR_CYCLES = 10'h00D;
  localparam logic [9:0] ADDR_MAX_CYCLES = 10'h00E;
  localparam logic [9:0] ADDR_ERRORS = 10'h00F;

  logic write_ctrl;
  logic write_command;

  assign write_ctrl = write_enable && (write_address[11:2] == ADDR_CTRL);
  assign write_command = write_enable && (write_address[11:2] == ADDR_COMMAND);

  // CTRL
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_max_rounds <= 8'h40;
    end else if (write_ctrl) begin
      if (write_strobe[0]) begin
        ctrl_enable <= write_data[0];
      end
      if (write_strobe[1]) begin
        ctrl_max_rounds <= write_data[15:8];
      end
    end
  end

  // COMMAND
  // The clear leaves as a toggle, which the core takes by its edge.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      clear_toggle <= 1'b0;
    end else if (write_command && write_data[0]) begin
      clear_toggle <= !clear_toggle;
    end
  end

  // READ
  always_comb begin
    case (read_address[11:2])
      ADDR_ID: read_data = UNIT_ID;
      ADDR_CTRL: read_data = {16'd0, ctrl_max_rounds, 7'd0, ctrl_enable};
      ADDR_STATUS: read_data = {30'd0, status_draining, status_busy};
      ADDR_WINDOWS: read_data = windows;
      ADDR_RECORDS: read_data = 32'(records);
      ADDR_IGNORED: read_data = 32'(ignored);
      ADDR_ROUNDS: read_data = 32'(rounds);
      ADDR_CLUSTERS: read_data = 32'(clusters);
      ADDR_ODD: read_data = 32'(odd);
      ADDR_BOUNDARY: read_data = 32'(boundary);
      ADDR_LINKS: read_data = 32'(links);
      ADDR_RESIDUAL: read_data = 32'(residual);
      ADDR_CYCLES: read_data = 32'(cycles);
      ADDR_MAX_CYCLES: read_data = 32'(max_cycles);
      ADDR_ERRORS: read_data = 32'(errors);
      default: read_data = '0;
    endcase
  end

endmodule
