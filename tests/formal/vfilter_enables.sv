// Vertical filter with every input free and the access check on its three line buffers
module vfilter_enables (
  input logic        rst_sync_n,
  input logic        scan_en,
  input logic        scan_mode,
  input logic        pipe_en,
  input logic        coef_write,
  input logic        coef_read,
  input logic [7:0]  coef_address,
  input logic [9:0]  coef_data,
  input logic        coef_take,
  input logic        inject,
  input logic [9:0]  column,
  input logic        buffer_read,
  input logic [2:0]  buffer_read_mask,
  input logic [7:0]  buffer_read_address,
  input logic        buffer_write_a,
  input logic        buffer_write_b,
  input logic [1:0]  buffer_slot_a,
  input logic [1:0]  buffer_slot_b,
  input logic [11:0] tap_source,
  input logic [3:0]  phase,
  input logic [9:0]  side_in,
  input logic [31:0] pixel_a,
  input logic [31:0] pixel_b
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  dpp_vfilter #(
    .SIDE_WIDTH(10)
  ) u_vfilter (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .pipe_en(pipe_en),
    .coef_write(coef_write),
    .coef_read(coef_read),
    .coef_address(coef_address),
    .coef_data(coef_data),
    .coef_take(coef_take),
    .vcoef_read_data(),
    .inject(inject),
    .column(column),
    .buffer_read(buffer_read),
    .buffer_read_mask(buffer_read_mask),
    .buffer_read_address(buffer_read_address),
    .buffer_write_a(buffer_write_a),
    .buffer_write_b(buffer_write_b),
    .buffer_slot_a(buffer_slot_a),
    .buffer_slot_b(buffer_slot_b),
    .tap_source(tap_source),
    .phase(phase),
    .side_in(side_in),
    .pixel_a(pixel_a),
    .pixel_b(pixel_b),
    .v_pixel(),
    .side_out()
  );

endmodule

bind dpp_sram_256x128 access_check u_access_check (
  .clk(clk),
  .ce(ce),
  .scan_mode(scan_mode),
  .clock_enable(clock_enable)
);
