// Single-port 64-word by 256-bit SRAM around the fakeram7_64x256 macro, with its clock gate
module dpp_sram_64x256 (
  input  logic         clk,
  input  logic         clock_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         scan_mode
);

  // The macro sees an edge only where clock_enable, a register that the unit around sets one cycle ahead,
  // allows one. Its gate is clocked well ahead of the flops, which leaves no time for logic after it.
  logic macro_clk;

  dpp_sram_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .gated_clk(macro_clk)
  );

  // The macro stays idle in test mode, because scan shifting would otherwise write random words.
  fakeram7_64x256 u_macro (
    .clk(macro_clk),
    .ce_in(ce & ~scan_mode),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

  a_access_enabled: assert property (@(posedge clk)
    ce && !scan_mode |-> clock_enable);

endmodule
