// Clock gate of one SRAM macro, strong enough to drive the macro's clock pin
module dpp_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // The test enable stays low. In scan shift the macro's chip enable is held off, so the edges that pass
  // there access nothing.
  ICGx4_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clk)
  );

endmodule
