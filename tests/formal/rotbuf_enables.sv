// Rotation buffer with every input free and the access check on its six macros
module rotbuf_enables (
  input logic         rst_sync_n,
  input logic         scan_en,
  input logic         scan_mode,
  input logic         pipe_en,
  input logic         fill_valid,
  input logic [255:0] fill_data,
  input logic [2:0]   fill_line,
  input logic         fill_frame_start,
  input logic [9:0]   fill_width,
  input logic [11:0]  fill_height,
  input logic         release_valid,
  input logic         release_bank,
  input logic         read_valid,
  input logic         read_bank,
  input logic [9:0]   read_address,
  input logic         a_load,
  input logic         a_bank,
  input logic         b_bank,
  input logic         inject,
  input logic [2:0]   column
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  dpp_rotbuf u_rotbuf (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .pipe_en(pipe_en),
    .fill_valid(fill_valid),
    .fill_ready(),
    .fill_data(fill_data),
    .fill_line(fill_line),
    .fill_frame_start(fill_frame_start),
    .fill_width(fill_width),
    .fill_height(fill_height),
    .bank_full(),
    .bank_first(),
    .bank_last(),
    .release_valid(release_valid),
    .release_bank(release_bank),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .a_load(a_load),
    .a_bank(a_bank),
    .b_bank(b_bank),
    .inject(inject),
    .column(column),
    .pixel_a(),
    .pixel_b()
  );

endmodule

bind dpp_sram_256x256 access_check u_access_check (
  .clk(clk),
  .ce(ce),
  .scan_mode(scan_mode),
  .clock_enable(clock_enable)
);
