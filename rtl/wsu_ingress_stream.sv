// Beat register of one decoder stream and the walk through its four record slots.
module wsu_ingress_stream
  import wsu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,                   // reset pin, ahead of the local copy by one register
  input  logic scan_en,
  input  logic window_open,

  // DECODER STREAM
  input  logic stream_valid,
  output logic stream_ready,
  input  logic [255:0] stream_data,
  input  logic stream_last,

  // CURRENT SLOT
  input  logic slot_room,
  input  logic slot_room_next,
  output logic slot_take,
  output logic slot_valid,
  output logic slot_full,
  output logic [VERTEX_W-1:0] slot_vertex,
  output logic [ROOT_ID_W-1:0] slot_root,
  output logic slot_parity,
  output logic slot_boundary,
  output logic busy
);

  localparam int FIELDS_W = 24;                // slot bits 63:40

  logic accepting;
  logic accepting_next;
  logic beat_valid;
  logic beat_last;
  logic [4*FIELDS_W-1:0] beat_fields;
  logic [FIELDS_W-1:0] fields;
  logic [1:0] slot;
  logic [1:0] slot_next;
  logic beat_done;
  logic beat_stays;
  logic ready_idle;
  logic beat_clk;

  // BEAT REGISTER
  wsu_clock_gate u_beat_gate (
    .clk(clk),
    .enable(stream_ready),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  // Only the slot fields in use are kept. The reserved bits 38:0 and growth bit 39 are never read.
  always_ff @(posedge beat_clk) begin
    for (int k = 0; k < 4; k++) begin
      beat_fields[FIELDS_W*k +: FIELDS_W] <= stream_data[64*k+40 +: FIELDS_W];
    end
    beat_last <= stream_last;
  end

  // SLOT WALK
  assign slot_take = beat_valid & slot_room;
  assign beat_done = slot_take & (slot == 2'd3);
  assign beat_stays = beat_valid & !beat_done;
  assign slot_next = slot + {1'b0, slot_take};
  assign accepting_next = window_open | (accepting & !(beat_done & beat_last));

  // Ready is raised a cycle ahead, when the beat register will be empty or its slot 3 is then sure to be taken.
  assign ready_idle = accepting_next & (!beat_stays | ((slot_next == 2'd3) & slot_room_next & !beat_last));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepting <= 1'b0;
      beat_valid <= 1'b0;
      slot <= 2'd0;
    end else begin
      accepting <= accepting_next;
      beat_valid <= stream_ready ? stream_valid : beat_stays;
      slot <= stream_ready ? 2'd0 : slot_next;
    end
  end

  // Ready takes the reset pin itself, so it falls as soon as a reset has passed the top's two registers.
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      stream_ready <= 1'b0;
    end else begin
      stream_ready <= stream_valid ? (ready_idle & !stream_ready) : ready_idle;
    end
  end

  // SLOT FIELDS
  assign fields = beat_fields[FIELDS_W*slot +: FIELDS_W];
  assign slot_valid = fields[23];
  assign slot_vertex = fields[22:11];
  assign slot_root = fields[10:3];
  assign slot_parity = fields[2];
  assign slot_boundary = fields[1];
  assign slot_full = fields[0];

  assign busy = accepting | beat_valid;

endmodule
