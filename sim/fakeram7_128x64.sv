// Model of fakeram7_128x64: a write overwrites, and read data is valid only in the cycle after a read
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] words [128];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= words[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
