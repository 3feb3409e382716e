// Display pipe for 1,088-pixel panel halves
module dpp1088 (
  input  logic         clk,
  input  logic         rst_n,

  // Tile input
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [1:0]   tile_tag,
  input  logic [255:0] tile_data,

  // Status
  output logic         status_valid,
  input  logic         status_ready,
  output logic [31:0]  status_data,

  // Base input
  input  logic         base_valid,
  output logic         base_ready,
  input  logic [29:0]  base_data,
  input  logic         base_sof,
  input  logic         base_eol,

  // Output
  output logic         out_valid,
  input  logic         out_ready,
  output logic [29:0]  out_data,
  output logic         out_sof,
  output logic         out_eol,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  dpp #(
    .BAND_MAX(1088)
  ) u_dpp (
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
