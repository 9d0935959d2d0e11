// Pending writes of the SRAM words, merged per word and forwarded to reads.
module wsu_bank_write_buffer
  import wsu_pkg::*;
  import wsu_bank_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // PROBES OF THE TWO ISSUE CANDIDATES
  input  logic [WORD_W-1:0] request_word,
  input  logic [WORD_W-1:0] command_word,
  output logic [ENTRIES-1:0] request_entries,
  output logic [ENTRIES-1:0] command_entries,

  // READ FORWARDING, from entries selected at issue
  input  logic [ENTRIES-1:0] lookup_select,
  output word_t lookup_data,

  // WRITE
  input  logic write_valid,
  input  logic [WORD_W-1:0] write_word,
  input  word_t write_data,

  // DRAIN TO THE SRAMS
  input  logic drain,
  output logic [ENTRIES-1:0] drain_select,
  output logic [WORD_W-1:0] drain_word,
  output word_t drain_data,
  output logic [$clog2(ENTRIES+1)-1:0] count
);

  logic [ENTRIES-1:0] valid;
  logic [WORD_W-1:0] word [ENTRIES];
  word_t data [ENTRIES];
  logic [ENTRIES-1:0] write_match;
  logic [ENTRIES-1:0] free_select;
  logic [ENTRIES-1:0] load;
  logic [ENTRIES-1:0] gated_clk;

  // MATCHES
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_match[e] = valid[e] && word[e] == write_word;
    end
  end

  // Entries that hold a probed word in the next cycle, including one that the write loads now.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      request_entries[e] = (valid[e] && word[e] == request_word) || (load[e] && write_word == request_word);
      command_entries[e] = (valid[e] && word[e] == command_word) || (load[e] && write_word == command_word);
    end
  end

  // one entry per word, so the selects are one-hot
  always_comb begin
    lookup_data = '0;
    drain_word = '0;
    drain_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_data = lookup_data | (data[e] & {$bits(word_t){lookup_select[e]}});
      drain_word = drain_word | (word[e] & {WORD_W{drain_select[e]}});
      drain_data = drain_data | (data[e] & {$bits(word_t){drain_select[e]}});
    end
  end

  // LOWEST FREE AND LOWEST VALID ENTRIES
  always_comb begin
    free_select = '0;
    drain_select = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_select = '0;
        free_select[e] = 1'b1;
      end
      if (valid[e]) begin
        drain_select = '0;
        drain_select[e] = 1'b1;
      end
    end
  end

  // a write merges into its word's entry, else takes a free one
  assign load = {ENTRIES{write_valid}} & ((|write_match) ? write_match : free_select);

  always_comb begin
    count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      count = count + valid[e];
    end
  end

  // VALID BITS
  // An entry written in its drain cycle stays valid, because the SRAM took the older data.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= load | (valid & ~({ENTRIES{drain}} & drain_select));
    end
  end

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    wsu_clock_gate u_gate (
      .clk(clk),
      .enable(load[e]),
      .scan_en(scan_en),
      .gated_clk(gated_clk[e])
    );

    logic [WORD_W-1:0] word_q;
    word_t data_q;

    always_ff @(posedge gated_clk[e]) begin
      word_q <= write_word;
      data_q <= write_data;
    end

    assign word[e] = word_q;
    assign data[e] = data_q;
  end

endmodule
