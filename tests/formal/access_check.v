// Clock source and macro access check for the formal runs

// One clock period takes two solver steps.
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

endmodule

// The enable register holds anything until the first edge, so the check starts with the second cycle.
module access_check (
  input clk,
  input ce,
  input scan_mode,
  input clock_enable
);

  reg started;

  initial started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(posedge clk)
    if (started)
      assert (!(ce && !scan_mode) || clock_enable);

endmodule
