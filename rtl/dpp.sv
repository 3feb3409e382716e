// Inline-rotation display pipe
module dpp #(
  parameter int HTAPS = 6,
  parameter int BAND_MAX = 720
) (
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
  // Only chain 0 has links in the RTL, the other chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int LAYER_FIFO_DEPTH = 32;
  localparam int SIDE_WIDTH = 10;

  // Band widths up to BAND_MAX, so columns and bank words take 10 bits at 720 and 11 at 1088
  localparam int WIDTH_BITS = $clog2(BAND_MAX + 1);

  // Depth of dpp_mul, which the sequencer's drain and announce distances follow
  localparam int PRODUCT_STAGES = 3;

  // The chains are stitched in the layout, which also drives scan_out.
  assign scan_out = '0;

  // Reset
  logic rst_port_n;
  logic rst_sync_n;

  dpp_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_port_n(rst_port_n),
    .rst_sync_n(rst_sync_n)
  );

  // Tile port and configuration
  logic         cfg_pending;
  logic         cfg_take;
  logic         cfg_rotate_270;
  logic         cfg_layer_enable;
  logic [WIDTH_BITS-1:0] cfg_src_width;
  logic [11:0]  cfg_src_height;
  logic [11:0]  cfg_out_width;
  logic [11:0]  cfg_out_height;
  logic [15:0]  cfg_h_step;
  logic [13:0]  cfg_h_phase;
  logic [15:0]  cfg_v_step;
  logic [13:0]  cfg_v_phase;
  logic [11:0]  cfg_win_x;
  logic [11:0]  cfg_win_y;
  logic [7:0]   cfg_plane_alpha;
  logic         read_space;
  logic         frame_start;
  logic         config_write;
  logic         config_read;
  logic [7:0]   config_address;
  logic [29:0]  config_value;
  logic         pixel_valid;
  logic         pixel_ready;
  logic [255:0] pixel_data;
  logic         pixel_first;
  logic         pixel_rotate_270;
  logic [WIDTH_BITS-1:0] pixel_width;
  logic [11:0]  pixel_height;
  logic         coef_write;
  logic         coef_read;
  logic [7:0]   coef_address;
  logic [9:0]   coef_data;
  logic [9:0]   vcoef_read_data;
  logic [9:0]   hcoef_read_data;
  logic         clip_set;
  logic         unseen_set;

  dpp_tile_in #(
    .BAND_MAX(BAND_MAX)
  ) u_tile_in (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .rst_port_n(rst_port_n),
    .scan_en(scan_en),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_tag(tile_tag),
    .tile_data(tile_data),
    .cfg_pending(cfg_pending),
    .cfg_rotate_270(cfg_rotate_270),
    .cfg_src_width(cfg_src_width),
    .cfg_src_height(cfg_src_height),
    .read_space(read_space),
    .frame_start(frame_start),
    .config_write(config_write),
    .config_read(config_read),
    .config_address(config_address),
    .config_value(config_value),
    .pixel_valid(pixel_valid),
    .pixel_ready(pixel_ready),
    .pixel_data(pixel_data),
    .pixel_first(pixel_first),
    .pixel_rotate_270(pixel_rotate_270),
    .pixel_width(pixel_width),
    .pixel_height(pixel_height)
  );

  dpp_config #(
    .HTAPS(HTAPS),
    .BAND_MAX(BAND_MAX)
  ) u_config (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .rst_port_n(rst_port_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .config_write(config_write),
    .config_read(config_read),
    .config_address(config_address),
    .config_value(config_value),
    .read_space(read_space),
    .cfg_pending(cfg_pending),
    .cfg_take(cfg_take),
    .cfg_rotate_270(cfg_rotate_270),
    .cfg_layer_enable(cfg_layer_enable),
    .cfg_src_width(cfg_src_width),
    .cfg_src_height(cfg_src_height),
    .cfg_out_width(cfg_out_width),
    .cfg_out_height(cfg_out_height),
    .cfg_h_step(cfg_h_step),
    .cfg_h_phase(cfg_h_phase),
    .cfg_v_step(cfg_v_step),
    .cfg_v_phase(cfg_v_phase),
    .cfg_win_x(cfg_win_x),
    .cfg_win_y(cfg_win_y),
    .cfg_plane_alpha(cfg_plane_alpha),
    .coef_write(coef_write),
    .coef_read(coef_read),
    .coef_address(coef_address),
    .coef_data(coef_data),
    .vcoef_read_data(vcoef_read_data),
    .hcoef_read_data(hcoef_read_data),
    .clip_set(clip_set),
    .unseen_set(unseen_set),
    .status_valid(status_valid),
    .status_ready(status_ready),
    .status_data(status_data)
  );

  // Transposer and rotation buffer
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic [2:0]   fill_line;
  logic         fill_frame_start;
  logic [WIDTH_BITS-1:0] fill_width;
  logic [11:0]  fill_height;

  dpp_transpose #(
    .BAND_MAX(BAND_MAX)
  ) u_transpose (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .pixel_valid(pixel_valid),
    .pixel_ready(pixel_ready),
    .pixel_data(pixel_data),
    .pixel_first(pixel_first),
    .pixel_rotate_270(pixel_rotate_270),
    .pixel_width(pixel_width),
    .pixel_height(pixel_height),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_line(fill_line),
    .fill_frame_start(fill_frame_start),
    .fill_width(fill_width),
    .fill_height(fill_height)
  );

  logic [5:0]            pipe_en_copy;
  logic [1:0]            bank_full;
  logic [1:0]            bank_first;
  logic [1:0]            bank_last;
  logic                  release_valid;
  logic                  release_bank;
  logic                  read_valid;
  logic                  read_bank;
  logic [WIDTH_BITS-1:0] read_address;
  logic                  a_load;
  logic                  a_bank;
  logic                  b_bank;
  logic                  inject;
  logic [WIDTH_BITS-1:0] column;
  logic [31:0]           pixel_a;
  logic [31:0]           pixel_b;

  dpp_rotbuf #(
    .BAND_MAX(BAND_MAX)
  ) u_rotbuf (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .pipe_en(pipe_en_copy[0]),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_line(fill_line),
    .fill_frame_start(fill_frame_start),
    .fill_width(fill_width),
    .fill_height(fill_height),
    .bank_full(bank_full),
    .bank_first(bank_first),
    .bank_last(bank_last),
    .release_valid(release_valid),
    .release_bank(release_bank),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .a_load(a_load),
    .a_bank(a_bank),
    .b_bank(b_bank),
    .inject(inject),
    .column(column[2:0]),
    .pixel_a(pixel_a),
    .pixel_b(pixel_b)
  );

  // Sequencer
  logic                  buffer_read;
  logic [2:0]            buffer_read_mask;
  logic [WIDTH_BITS-3:0] buffer_read_address;
  logic                  buffer_write_a;
  logic                  buffer_write_b;
  logic [1:0]            buffer_slot_a;
  logic [1:0]            buffer_slot_b;
  logic [11:0]           tap_source;
  logic [3:0]            v_phase;
  logic                  h_shift;
  logic                  h_first;
  logic                  h_replicate;
  logic                  h_emit;
  logic [3:0]            h_phase;
  logic                  h_eol;
  logic                  h_eof;
  logic [7:0]            plane_alpha;
  logic                  credit_return;
  logic                  frame_push;
  logic                  frame_queue_full;
  logic                  frame_enable;
  logic [11:0]           frame_win_x;
  logic [11:0]           frame_win_y;
  logic                  hide;
  logic [1:0]            hide_number;

  dpp_sequencer #(
    .HTAPS(HTAPS),
    .CREDITS(LAYER_FIFO_DEPTH),
    .PRODUCT_STAGES(PRODUCT_STAGES),
    .BAND_MAX(BAND_MAX)
  ) u_sequencer (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .pipe_en(pipe_en_copy[1]),
    .cfg_pending(cfg_pending),
    .cfg_take(cfg_take),
    .cfg_layer_enable(cfg_layer_enable),
    .cfg_src_width(cfg_src_width),
    .cfg_src_height(cfg_src_height),
    .cfg_out_width(cfg_out_width),
    .cfg_out_height(cfg_out_height),
    .cfg_h_step(cfg_h_step),
    .cfg_h_phase(cfg_h_phase),
    .cfg_v_step(cfg_v_step),
    .cfg_v_phase(cfg_v_phase),
    .cfg_win_x(cfg_win_x),
    .cfg_win_y(cfg_win_y),
    .cfg_plane_alpha(cfg_plane_alpha),
    .bank_full(bank_full),
    .bank_first(bank_first),
    .bank_last(bank_last),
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
    .buffer_read(buffer_read),
    .buffer_read_mask(buffer_read_mask),
    .buffer_read_address(buffer_read_address),
    .buffer_write_a(buffer_write_a),
    .buffer_write_b(buffer_write_b),
    .buffer_slot_a(buffer_slot_a),
    .buffer_slot_b(buffer_slot_b),
    .tap_source(tap_source),
    .v_phase(v_phase),
    .h_shift(h_shift),
    .h_first(h_first),
    .h_replicate(h_replicate),
    .h_emit(h_emit),
    .h_phase(h_phase),
    .h_eol(h_eol),
    .h_eof(h_eof),
    .plane_alpha(plane_alpha),
    .credit_return(credit_return),
    .frame_push(frame_push),
    .frame_queue_full(frame_queue_full),
    .frame_enable(frame_enable),
    .frame_win_x(frame_win_x),
    .frame_win_y(frame_win_y),
    .hide(hide),
    .hide_number(hide_number)
  );

  // Filters
  logic [39:0]           v_pixel;
  logic [SIDE_WIDTH-1:0] side;
  logic                  layer_valid;
  logic [39:0]           layer_pixel;
  logic                  layer_eol;
  logic                  layer_eof;

  dpp_vfilter #(
    .SIDE_WIDTH(SIDE_WIDTH),
    .SIDE_EMIT(6),
    .PRODUCT_STAGES(PRODUCT_STAGES),
    .BAND_MAX(BAND_MAX)
  ) u_vfilter (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .pipe_en(pipe_en_copy[2]),
    .coef_write(coef_write),
    .coef_read(coef_read),
    .coef_address(coef_address),
    .coef_data(coef_data),
    .coef_take(cfg_take),
    .vcoef_read_data(vcoef_read_data),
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
    .phase(v_phase),
    .side_in({h_shift, h_first, h_replicate, h_emit, h_phase, h_eol, h_eof}),
    .pixel_a(pixel_a),
    .pixel_b(pixel_b),
    .v_pixel(v_pixel),
    .side_out(side)
  );

  dpp_hfilter #(
    .HTAPS(HTAPS),
    .PRODUCT_STAGES(PRODUCT_STAGES)
  ) u_hfilter (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .pipe_en(pipe_en_copy[3]),
    .coef_write(coef_write),
    .coef_read(coef_read),
    .coef_address(coef_address),
    .coef_data(coef_data),
    .coef_take(cfg_take),
    .hcoef_read_data(hcoef_read_data),
    .v_pixel(v_pixel),
    .shift(side[9]),
    .first(side[8]),
    .replicate(side[7]),
    .emit(side[6]),
    .phase(side[5:2]),
    .eol(side[1]),
    .eof(side[0]),
    .layer_valid(layer_valid),
    .layer_pixel(layer_pixel),
    .layer_eol(layer_eol),
    .layer_eof(layer_eof)
  );

  // Layer FIFO, blend and output
  logic        fifo_valid;
  logic        fifo_pop;
  logic [29:0] fifo_color;
  logic        fifo_eol;
  logic        fifo_eof;
  logic [10:0] fifo_base_scale;
  logic        blend_valid;
  logic [29:0] blend_data;
  logic        blend_sof;
  logic        blend_eol;

  dpp_layer_fifo #(
    .LAYER_FIFO_DEPTH(LAYER_FIFO_DEPTH),
    .PRODUCT_STAGES(PRODUCT_STAGES)
  ) u_layer_fifo (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .pipe_en(pipe_en_copy[4]),
    .scan_en(scan_en),
    .plane_alpha(plane_alpha),
    .layer_valid(layer_valid),
    .layer_pixel(layer_pixel),
    .layer_eol(layer_eol),
    .layer_eof(layer_eof),
    .credit_return(credit_return),
    .fifo_valid(fifo_valid),
    .fifo_pop(fifo_pop),
    .fifo_color(fifo_color),
    .fifo_eol(fifo_eol),
    .fifo_eof(fifo_eof),
    .fifo_base_scale(fifo_base_scale)
  );

  dpp_blend #(
    .PRODUCT_STAGES(PRODUCT_STAGES)
  ) u_blend (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .rst_port_n(rst_port_n),
    .pipe_en(pipe_en_copy[5]),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .base_valid(base_valid),
    .base_ready(base_ready),
    .base_data(base_data),
    .base_sof(base_sof),
    .base_eol(base_eol),
    .frame_push(frame_push),
    .frame_queue_full(frame_queue_full),
    .frame_enable(frame_enable),
    .frame_win_x(frame_win_x),
    .frame_win_y(frame_win_y),
    .fifo_valid(fifo_valid),
    .fifo_pop(fifo_pop),
    .fifo_color(fifo_color),
    .fifo_eol(fifo_eol),
    .fifo_eof(fifo_eof),
    .fifo_base_scale(fifo_base_scale),
    .clip_set(clip_set),
    .unseen_set(unseen_set),
    .hide(hide),
    .hide_number(hide_number),
    .blend_valid(blend_valid),
    .blend_data(blend_data),
    .blend_sof(blend_sof),
    .blend_eol(blend_eol)
  );

  // The units take pipe_en from its copies.
  /* verilator lint_off PINCONNECTEMPTY */
  dpp_out #(
    .PIPE_EN_COPIES(6)
  ) u_out (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .rst_port_n(rst_port_n),
    .scan_en(scan_en),
    .blend_valid(blend_valid),
    .blend_data(blend_data),
    .blend_sof(blend_sof),
    .blend_eol(blend_eol),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_sof(out_sof),
    .out_eol(out_eol),
    .pipe_en(),
    .pipe_en_copy(pipe_en_copy)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
