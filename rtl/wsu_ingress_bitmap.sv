// Correction bitmap in two halves, with toggle read-modify-writes and the drain of a finished half.
module wsu_ingress_bitmap
  import wsu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic scan_en,
  input  logic window_open,
  input  logic drain_request,
  output logic half_free,
  output logic busy,

  // TOGGLES
  input  logic left_valid,
  input  logic [VERTEX_W-1:0] left_vertex,
  output logic left_pop,
  input  logic right_valid,
  input  logic [VERTEX_W-1:0] right_vertex,
  output logic right_pop,
  input  logic toggle_valid,
  input  logic [VERTEX_W-1:0] toggle_vertex,
  input  logic [1:0] toggle_edge,
  output logic toggle_pop,

  // CORRECTIONS
  output logic cor_valid,
  input  logic cor_ready,
  output logic [127:0] cor_data,
  output logic cor_last
);

  // HALVES
  logic next_half;                             // half of the next window
  logic window_half;                           // half of the window being loaded or peeled
  logic [1:0] half_used;
  logic [1:0] half_used_next;
  logic next_half_next;
  logic [1:0] drain_wanted;
  logic drain_active;
  logic drain_half;
  logic [6:0] drain_word;
  logic drain_start;
  logic drain_go;
  logic drain_end;
  logic drain_clear;                           // the half's last word was read last cycle

  assign drain_start = !drain_active & drain_wanted[drain_half];
  assign drain_end = drain_go & (drain_word == 7'd127);

  always_comb begin
    half_used_next = half_used;
    next_half_next = next_half;
    if (drain_clear) begin
      half_used_next[!drain_half] = 1'b0;
    end
    if (window_open) begin
      half_used_next[next_half] = 1'b1;
      next_half_next = !next_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_half <= 1'b0;
      window_half <= 1'b0;
      half_used <= 2'b00;
      half_free <= 1'b0;
      drain_wanted <= 2'b00;
      drain_active <= 1'b0;
      drain_half <= 1'b0;
      drain_word <= 7'd0;
      drain_clear <= 1'b0;
    end else begin
      drain_clear <= drain_end;
      next_half <= next_half_next;
      half_used <= half_used_next;
      half_free <= !half_used_next[next_half_next];
      if (window_open) begin
        window_half <= next_half;
      end
      if (drain_start) begin
        drain_wanted[drain_half] <= 1'b0;
        drain_active <= 1'b1;
      end
      if (drain_request) begin
        drain_wanted[window_half] <= 1'b1;
      end
      if (drain_go) begin
        drain_word <= drain_word + 1'b1;
      end
      if (drain_end) begin
        drain_active <= 1'b0;
        drain_half <= !drain_half;
      end
    end
  end

  // PIPELINE REGISTERS
  logic compute_toggle;
  logic compute_drain;
  logic compute_last;
  logic compute_written;
  logic compute_from_write;
  logic compute_from_retire;
  logic [7:0] compute_word;
  logic [6:0] compute_bit;
  logic write_valid;
  logic write_enable;
  logic [7:0] write_word;
  logic [127:0] write_data;
  logic [127:0] retire_data;

  // HELD TOGGLE
  // The next toggle waits in a register, so the SRAM pins and the forwarding compares start from registers.
  // Left crossings come first, then right crossings, then the banks' toggles.
  logic held_valid;
  logic [7:0] held_word;
  logic [6:0] held_bit;
  logic held_load;
  logic [VERTEX_W-1:0] source_vertex;
  logic [1:0] source_edge;
  logic toggle_go;

  assign held_load = !held_valid | toggle_go;
  assign left_pop = held_load & left_valid;
  assign right_pop = held_load & !left_valid & right_valid;
  assign toggle_pop = held_load & !left_valid & !right_valid & toggle_valid;
  assign source_vertex = left_valid ? left_vertex : (right_valid ? right_vertex : toggle_vertex);
  assign source_edge = left_valid ? EDGE_L : (right_valid ? EDGE_R : toggle_edge);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (held_load) begin
      held_valid <= left_valid | right_valid | toggle_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_word <= {window_half, source_vertex[11:5]};
      held_bit <= {source_vertex[4:0], source_edge};
    end
  end

  // ISSUE
  logic [2:0] drain_occupancy;
  logic drain_room;
  logic drain_wants;
  logic drain_blocks;
  logic hit_compute;
  logic hit_write;
  logic toggle_read;
  logic [7:0] issue_word;
  logic issue_written;

  assign hit_compute = compute_toggle & (held_word == compute_word);
  assign hit_write = write_valid & (held_word == write_word);

  // The drain keeps the port while its queue has room, so its beats leave without a gap. Toggles go while the queue
  // is full, at most every other cycle, because the queue covers one write-back that delays a read but not two.
  assign drain_room = ({1'b0, drain_occupancy} + {3'd0, compute_drain}) < 4'd4;
  assign drain_wants = drain_active & drain_room;
  assign drain_blocks = drain_active & (drain_room | compute_toggle);
  assign drain_go = drain_wants & !write_enable;
  assign toggle_go = held_valid & !drain_blocks & (hit_compute | hit_write | !write_enable);
  assign toggle_read = toggle_go & !hit_compute & !hit_write;
  assign issue_word = drain_wants ? {drain_half, drain_word} : held_word;

  // WRITTEN-WORD MAPS
  logic [1:0] written_enable;
  logic [1:0] written_clk;
  logic [1:0] written_bit;

  assign issue_written = written_bit[issue_word[7]];

  for (genvar h = 0; h < 2; h++) begin : g_written
    logic [127:0] written;

    assign written_bit[h] = written[issue_word[6:0]];
    assign written_enable[h] = (write_enable & (write_word[7] == 1'(h))) | (drain_clear & (drain_half != 1'(h)))
      | !reset_n;

    wsu_clock_gate u_written_gate (
      .clk(clk),
      .enable(written_enable[h]),
      .scan_en(scan_en),
      .gated_clk(written_clk[h])
    );

    always_ff @(posedge written_clk[h]) begin
      if (!reset_n || (drain_clear && (drain_half != 1'(h)))) begin
        written <= '0;
      end else begin
        written[write_word[6:0]] <= 1'b1;
      end
    end
  end

  // BITMAP SRAM
  logic [127:0] read_data;

  wsu_sram_256x128 u_bitmap (
    .clk(clk),
    .enable(write_enable | drain_go | toggle_read),
    .write(write_enable),
    .address(write_enable ? write_word : issue_word),
    .write_data(write_data),
    .read_data(read_data)
  );

  // COMPUTE STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compute_toggle <= 1'b0;
      compute_drain <= 1'b0;
    end else begin
      compute_toggle <= toggle_go;
      compute_drain <= drain_go;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_go || toggle_go) begin
      compute_word <= issue_word;
      compute_written <= issue_written;
      compute_last <= drain_word == 7'd127;
      compute_bit <= held_bit;
      compute_from_write <= hit_compute;
      compute_from_retire <= !hit_compute & hit_write;
    end
  end

  // FORWARDING
  // The word that the previous toggle is writing back, or the one written the cycle before, is newer than the SRAM.
  logic [127:0] stored;
  logic [127:0] old_data;

  assign stored = compute_written ? read_data : '0;
  assign old_data = compute_from_write ? write_data : (compute_from_retire ? retire_data : stored);

  // WRITE STAGE
  // A write-back is dropped when the next toggle works on the same word, because that one writes the newer word.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_valid <= compute_toggle;
      write_enable <= compute_toggle & !(toggle_go & hit_compute);
    end
  end

  always_ff @(posedge clk) begin
    if (compute_toggle) begin
      write_word <= compute_word;
      write_data <= old_data ^ (128'd1 << compute_bit);
    end
    if (write_valid) begin
      retire_data <= write_data;
    end
  end

  // DRAIN QUEUE
  wsu_ingress_drain u_drain (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .push(compute_drain),
    .push_data(stored),
    .push_last(compute_last),
    .occupancy(drain_occupancy),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_last(cor_last)
  );

  assign busy = held_valid | compute_toggle | write_valid;

endmodule
