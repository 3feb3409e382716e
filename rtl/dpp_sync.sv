// Reset synchronizer, asserted and released on clk edges
module dpp_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_port_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // The handshake registers clear one edge before the rest of the block and release with it, so a port
  // is already closed on the edge at which the logic behind it takes its reset.
  assign rst_port_n = second_stage & third_stage | scan_mode;

  // Scan mode holds the block out of reset, so shifting through these flops never resets it.
  assign rst_sync_n = third_stage | scan_mode;

endmodule
