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

  // Scan mode hands the port reset straight to the block, because these two flops are off the chains.
  assign rst_sync_n = scan_mode ? rst_n : second_stage;

endmodule
