// Behavioural stand-in for parallel_prefix_adder, for Icarus
// Icarus elaborates the RTL adder's nested generate blocks in a time that
// grows faster than the square of the instance count, so the full engine
// never finishes compiling with it. This model gives the same sum and carry
// for known inputs, and every output bit is unknown when any input bit is.
module parallel_prefix_adder #(parameter integer WIDTH = 32) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  input              carry_in,
  output [WIDTH-1:0] sum,
  output             carry_out
);

  assign {carry_out, sum} = a + b + carry_in;

endmodule
