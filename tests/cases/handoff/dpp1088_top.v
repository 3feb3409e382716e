// Smallest chip top around one dpp1088 macro, for reading back the hand-off views
module dpp1088_top (
  input          clk,
  input          rst_n,
  input          tile_valid,
  output         tile_ready,
  input  [1:0]   tile_tag,
  input  [255:0] tile_data,
  output         status_valid,
  input          status_ready,
  output [31:0]  status_data,
  input          base_valid,
  output         base_ready,
  input  [29:0]  base_data,
  input          base_sof,
  input          base_eol,
  output         out_valid,
  input          out_ready,
  output [29:0]  out_data,
  output         out_sof,
  output         out_eol,
  input          scan_en,
  input          scan_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  dpp1088 u_dpp (
    .clk(clk),
    .rst_n(rst_n),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_tag(tile_tag),
    .tile_data(tile_data),
    .status_valid(status_valid),
    .status_ready(status_ready),
    .status_data(status_data),
    .base_valid(base_valid),
    .base_ready(base_ready),
    .base_data(base_data),
    .base_sof(base_sof),
    .base_eol(base_eol),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_sof(out_sof),
    .out_eol(out_eol),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
