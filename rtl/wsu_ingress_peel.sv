// Pending-leaf and boundary-leaf maps of one side, and the pick of the next decoder root to peel.
module wsu_ingress_peel
  import wsu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic clear,
  input  logic armed,
  input  logic release_start,

  // ENTRY RESULTS
  input  logic update_valid,
  input  logic [ROOT_ID_W-1:0] update_root,
  input  logic update_pending,
  input  logic update_boundary,

  // PICK
  input  logic pick_take,
  output logic pick_valid,
  output logic [ROOT_ID_W-1:0] pick_root,
  output logic pick_release,
  output logic pending_any,
  output logic boundary_any
);

  logic [255:0] pending;                       // degree 1, no boundary
  logic [255:0] boundary;                      // degree 1, boundary
  logic release_wait;
  logic [255:0] candidates;
  logic [15:0] group_any;
  logic [15:0][3:0] group_first;
  logic [3:0] first_group;
  logic first_valid;
  logic [ROOT_ID_W-1:0] first_root;
  logic pick_load;
  logic pick_clear;                            // the root picked last cycle leaves the pending map
  logic map_enable;
  logic map_clk;

  // FIRST CANDIDATE
  assign candidates = release_wait ? boundary : pending;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |candidates[16*g +: 16];
      group_first[g] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (candidates[16*g+i]) begin
          group_first[g] = 4'(i);
        end
      end
    end
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end
  end

  assign first_valid = |group_any;
  assign first_root = {first_group, group_first[first_group]};
  // The picked root is cleared from the map one cycle later, so no pick follows in that cycle.
  assign pick_load = (armed | release_wait) & first_valid & (!pick_valid | pick_take) & !pick_clear;

  // PICK REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      pick_clear <= 1'b0;
      release_wait <= 1'b0;
      pending_any <= 1'b0;
      boundary_any <= 1'b0;
    end else begin
      pick_valid <= pick_load | (pick_valid & !pick_take);
      pick_clear <= pick_load & !release_wait;
      release_wait <= release_start | (release_wait & !pick_load);
      pending_any <= |pending;
      boundary_any <= |boundary;
    end
  end

  // Reset though pick_valid qualifies it, since the gate-level root compare reads it before the first pick.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_root <= '0;
    end else if (pick_load) begin
      pick_root <= first_root;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_release <= release_wait;
    end
  end

  // LEAF MAPS
  assign map_enable = clear | update_valid | pick_clear | !reset_n;

  wsu_clock_gate u_map_gate (
    .clk(clk),
    .enable(map_enable),
    .scan_en(scan_en),
    .gated_clk(map_clk)
  );

  // A picked leaf leaves the map before its operation reaches the root map. The entry's result rewrites it later.
  always_ff @(posedge map_clk) begin
    if (!reset_n || clear) begin
      pending <= '0;
      boundary <= '0;
    end else begin
      if (update_valid) begin
        pending[update_root] <= update_pending;
        boundary[update_root] <= update_boundary;
      end
      if (pick_clear) begin
        pending[pick_root] <= 1'b0;
      end
    end
  end

endmodule
