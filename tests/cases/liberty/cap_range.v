module cap_range (clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;

  wire launch_q;
  wire fanout;
  wire capture_d;
  wire [6:0] spare;

  sg13g2_dfrbpq_1 u_launch (.CLK(clk), .D(data_in), .RESET_B(rst_n), .Q(launch_q));
  sg13g2_buf_1 u_driver (.A(launch_q), .X(fanout));
  sg13g2_inv_1 u_load0 (.A(fanout), .Y(capture_d));
  sg13g2_inv_1 u_load1 (.A(fanout), .Y(spare[0]));
  sg13g2_inv_1 u_load2 (.A(fanout), .Y(spare[1]));
  sg13g2_inv_1 u_load3 (.A(fanout), .Y(spare[2]));
  sg13g2_inv_1 u_load4 (.A(fanout), .Y(spare[3]));
  sg13g2_inv_1 u_load5 (.A(fanout), .Y(spare[4]));
  sg13g2_inv_1 u_load6 (.A(fanout), .Y(spare[5]));
  sg13g2_inv_1 u_load7 (.A(fanout), .Y(spare[6]));
  sg13g2_dfrbpq_1 u_capture (.CLK(clk), .D(capture_d), .RESET_B(rst_n), .Q(data_out));
endmodule
