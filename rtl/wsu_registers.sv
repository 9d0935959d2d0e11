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
  output logic ctrl_close_first,
  output logic [7:0] ctrl_max_rounds,
  output logic [15:0] experiment_length,
  output logic clear_toggle,

  // STATUS, levels from the core
  input  logic status_busy,
  input  logic status_draining,
  input  logic face_lower_closed,
  input  logic face_upper_closed,
  input  logic [15:0] window_number,
  input  logic [31:0] windows,
  input  logic [13:0] records,
  input  logic [13:0] ignored,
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

  localparam logic [31:0] UNIT_ID = 32'h5753_0200;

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
  localparam logic [9:0] ADDR_EXPERIMENT = 10'h010;
  localparam logic [9:0] ADDR_WINDOW = 10'h011;

  logic write_ctrl;
  logic write_command;
  logic write_experiment;

  assign write_ctrl = write_enable && (write_address[11:2] == ADDR_CTRL);
  assign write_command = write_enable && (write_address[11:2] == ADDR_COMMAND);
  assign write_experiment = write_enable && (write_address[11:2] == ADDR_EXPERIMENT);

  // CTRL
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_close_first <= 1'b0;
      ctrl_max_rounds <= 8'd96;
    end else if (write_ctrl) begin
      if (write_strobe[0]) begin
        ctrl_enable <= write_data[0];
        ctrl_close_first <= write_data[1];
      end
      if (write_strobe[1]) begin
        ctrl_max_rounds <= write_data[15:8];
      end
    end
  end

  // EXPERIMENT
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      experiment_length <= '0;
    end else if (write_experiment) begin
      if (write_strobe[0]) begin
        experiment_length[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        experiment_length[15:8] <= write_data[15:8];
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
      ADDR_CTRL: read_data = {16'd0, ctrl_max_rounds, 6'd0, ctrl_close_first, ctrl_enable};
      ADDR_STATUS: read_data = {28'd0, face_upper_closed, face_lower_closed, status_draining, status_busy};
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
      ADDR_EXPERIMENT: read_data = {16'd0, experiment_length};
      ADDR_WINDOW: read_data = {16'd0, window_number};
      default: read_data = '0;
    endcase
  end

endmodule
