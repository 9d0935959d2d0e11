// Live-word map of the words written in the current window, with the scans' next-word search.
module wsu_bank_live_map
  import wsu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic clear,
  input  logic set,
  input  logic [WORD_W-1:0] set_word,
  input  logic [WORD_W-1:0] lookup_word,
  output logic lookup,

  // NEXT LIVE WORD ABOVE search_word, or the first one when search_first
  input  logic search_first,
  input  logic [WORD_W-1:0] search_word,
  output logic found,
  output logic [WORD_W-1:0] found_word
);

  localparam int GROUPS = 16;

  logic [GROUPS-1:0][15:0] map;
  logic [GROUPS*16-1:0] map_bits;
  logic [GROUPS-1:0] gated_clk;
  logic [GROUPS-1:0] summary;
  logic [15:0] in_group;
  logic [15:0] later_groups;
  logic [3:0] next_group;
  logic [15:0] next_group_words;

  assign map_bits = map;
  assign lookup = map_bits[lookup_word];

  // MAP, one clock gate per group of 16 words
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    wsu_clock_gate u_gate (
      .clk(clk),
      .enable(!reset_n || clear || (set && set_word[7:4] == 4'(g))),
      .scan_en(scan_en),
      .gated_clk(gated_clk[g])
    );

    logic [15:0] map_q;

    always_ff @(posedge gated_clk[g]) begin
      if (!reset_n || clear) begin
        map_q <= '0;
      end else begin
        map_q[set_word[3:0]] <= 1'b1;
      end
    end

    assign map[g] = map_q;
    assign summary[g] = |map_q;
  end

  // SEARCH
  // Words that turn live behind the search are skipped, because they are empty and have no scan work.
  function automatic logic [15:0] above(logic [3:0] position);
    logic [15:0] mask;
    for (int j = 0; j < 16; j++) begin
      mask[j] = 4'(j) > position;
    end
    return mask;
  endfunction

  function automatic logic [3:0] lowest(logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (bits[j]) begin
        index = 4'(j);
      end
    end
    return index;
  endfunction

  assign in_group = search_first ? 16'd0 : map[search_word[7:4]] & above(search_word[3:0]);
  assign later_groups = summary & (search_first ? 16'hffff : above(search_word[7:4]));
  assign next_group = lowest(later_groups);
  assign next_group_words = map[next_group];

  always_comb begin
    if (in_group != 16'd0) begin
      found = 1'b1;
      found_word = {search_word[7:4], lowest(in_group)};
    end else begin
      found = later_groups != 16'd0;
      found_word = {next_group, lowest(next_group_words)};
    end
  end

endmodule
