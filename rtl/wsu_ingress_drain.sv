// Queue of correction beats behind the output register that drives the correction stream.
module wsu_ingress_drain (
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,                   // reset pin, ahead of the local copy by one register
  input  logic push,
  input  logic [127:0] push_data,
  input  logic push_last,
  output logic [2:0] occupancy,

  // CORRECTIONS
  output logic cor_valid,
  input  logic cor_ready,
  output logic [127:0] cor_data,
  output logic cor_last
);

  localparam int DEPTH = 3;

  logic [DEPTH-1:0][128:0] storage;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [1:0] count;
  logic queue_valid;
  logic [128:0] head;
  logic [1:0] read_step;
  logic [1:0] write_step;
  logic [1:0] count_leave;
  logic [1:0] count_stay;
  logic enter_leave;
  logic enter_stay;

  // QUEUE
  // Every push is written at the write pointer. The pointer moves only when the beat does not go straight to the
  // output.
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= {push_last, push_data};
    end
  end

  assign queue_valid = count != 2'd0;
  assign head = storage[read_pointer];
  assign read_step = (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 1'b1;
  assign write_step = (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 1'b1;

  // NEXT STATE, OUTPUT LEAVING OR STAYING
  // The output is empty only while the queue is empty, so the leaving case also holds for an empty output.
  assign enter_leave = push & queue_valid;
  assign enter_stay = push & cor_valid;
  assign count_leave = count + {1'b0, enter_leave} - {1'b0, queue_valid};
  assign count_stay = count + {1'b0, enter_stay};

  // cor_ready selects between the two prepared next states and passes through no other gate.
  // cor_valid takes the reset pin itself, so the stream stops as soon as a reset has passed the top's two registers.
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      cor_valid <= 1'b0;
    end else begin
      cor_valid <= cor_ready ? (queue_valid | push) : (cor_valid | push);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cor_last <= 1'b0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      cor_last <= cor_ready ? (queue_valid ? head[128] : push & push_last) : (cor_valid ? cor_last : push & push_last);
      read_pointer <= cor_ready ? (queue_valid ? read_step : read_pointer) : read_pointer;
      write_pointer <= cor_ready ? (enter_leave ? write_step : write_pointer)
        : (enter_stay ? write_step : write_pointer);
      count <= cor_ready ? count_leave : count_stay;
    end
  end

  always_ff @(posedge clk) begin
    cor_data <= cor_ready ? (queue_valid ? head[127:0] : push_data) : (cor_valid ? cor_data : push_data);
  end

  assign occupancy = {1'b0, count} + {2'd0, cor_valid};

endmodule
