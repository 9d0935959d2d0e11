// Status registers of the core domain: the last window's figures, window count, maximum cycles and sticky errors.
module wsu_top_status #(
  parameter int CYCLES_W = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // CLEAR COMMAND
  input  logic cfg_rst_n,                      // configuration reset, a registered level
  input  logic clear_toggle,

  // WINDOW FIGURES
  input  logic window_done,
  input  logic [13:0] window_records,
  input  logic [13:0] window_ignored,
  input  logic [7:0] window_rounds,
  input  logic [CYCLES_W-1:0] window_cycles,
  input  logic window_stuck,
  input  logic window_round_limit,
  input  logic [3:0][10:0] bank_clusters,
  input  logic [3:0][10:0] bank_odd,
  input  logic [3:0][10:0] bank_boundary,
  input  logic [3:0][11:0] bank_links,
  input  logic [3:0][10:0] bank_residual,

  // STATUS REGISTERS
  output logic [31:0] windows,
  output logic [13:0] records,
  output logic [13:0] ignored,
  output logic [7:0] rounds,
  output logic [12:0] clusters,
  output logic [12:0] odd,
  output logic [12:0] boundary,
  output logic [13:0] links,
  output logic [12:0] residual,
  output logic [CYCLES_W-1:0] cycles,
  output logic [CYCLES_W-1:0] max_cycles,
  output logic [2:0] errors                    // residual, round limit, stuck
);

  logic clear_seen;
  logic clear;
  logic update;
  logic gated_clk;
  logic [12:0] clusters_sum;
  logic [12:0] odd_sum;
  logic [12:0] boundary_sum;
  logic [13:0] links_sum;
  logic [12:0] residual_sum;
  logic longer;
  logic [2:0] errors_base;

  // CLEAR COMMAND
  // The copy follows the toggle in every cycle, so while either reset holds
  // it tracks without acting, and a reset alone never issues a clear.
  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear = rst_n && cfg_rst_n && (clear_toggle != clear_seen);

  // BANK SUMS
  assign clusters_sum = 13'(bank_clusters[0]) + 13'(bank_clusters[1]) + 13'(bank_clusters[2]) + 13'(bank_clusters[3]);
  assign odd_sum = 13'(bank_odd[0]) + 13'(bank_odd[1]) + 13'(bank_odd[2]) + 13'(bank_odd[3]);
  assign boundary_sum = 13'(bank_boundary[0]) + 13'(bank_boundary[1]) + 13'(bank_boundary[2]) + 13'(bank_boundary[3]);
  assign links_sum = 14'(bank_links[0]) + 14'(bank_links[1]) + 14'(bank_links[2]) + 14'(bank_links[3]);
  assign residual_sum = 13'(bank_residual[0]) + 13'(bank_residual[1]) + 13'(bank_residual[2]) + 13'(bank_residual[3]);

  // A clear in the cycle of a drain acts first, and the drained window then counts.
  assign longer = clear || (window_cycles > max_cycles);
  assign errors_base = clear ? '0 : errors;

  // GATED REGISTERS
  // The reset reaches these registers through the gate's enable.
  assign update = !rst_n || window_done || clear;

  wsu_clock_gate u_gate (
    .clk(clk),
    .enable(update),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // The gate opens only for a reset, a drain or a clear, so every cycle
  // that is not a drain is a reset or a clear.
  always_ff @(posedge gated_clk) begin
    if (!rst_n || !window_done) begin
      windows <= '0;
      records <= '0;
      ignored <= '0;
      rounds <= '0;
      clusters <= '0;
      odd <= '0;
      boundary <= '0;
      links <= '0;
      residual <= '0;
      cycles <= '0;
      max_cycles <= '0;
      errors <= '0;
    end else begin
      windows <= clear ? 32'd1 : windows + 1'b1;
      records <= window_records;
      ignored <= window_ignored;
      rounds <= window_rounds;
      clusters <= clusters_sum;
      odd <= odd_sum;
      boundary <= boundary_sum;
      links <= links_sum;
      residual <= residual_sum;
      cycles <= window_cycles;
      max_cycles <= longer ? window_cycles : max_cycles;
      errors <= errors_base | {residual_sum != '0, window_round_limit, window_stuck};
    end
  end

endmodule
