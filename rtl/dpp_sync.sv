// Reset synchronizer, asserted asynchronously and released on the second edge
module dpp_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan mode holds the block out of reset, because these two flops are off the chains. A bypass mux
  // was mapped with a consensus term that left rst_n on a path into every reset register.
  assign rst_sync_n = second_stage | scan_mode;

endmodule
