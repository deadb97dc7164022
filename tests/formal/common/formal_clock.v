// Clock that toggles at every formal step, so that a step is half a cycle.
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) clk <= !clk;

endmodule
