s/(req_i_valid)/(req_i_valid_q)/
s/(req_i_data\[\([0-9]*\)\])/(req_i_data_q[\1])/
/^ input \[63:0\] req_i_data;$/a\
 reg req_i_valid_q;\
 reg [63:0] req_i_data_q;\
 always @(posedge clk) begin\
  req_i_valid_q <= req_i_valid;\
  req_i_data_q <= req_i_data;\
 end
