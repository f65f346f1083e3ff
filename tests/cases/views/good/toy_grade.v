// Level: toy_grade
// Liberty: kit tree, release 0.1.4
// Source: view check case
module toy (clk,
    rst_n,
    test_mode,
    din,
    bypass_in,
    dout,
    bypass_out);
 input clk;
 input rst_n;
 input test_mode;
 input [1:0] din;
 input bypass_in;
 output [1:0] dout;
 output bypass_out;

endmodule
