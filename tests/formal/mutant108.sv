// The sequencer and vertical filter beside a copy whose sequencer loads pass_taps on every enabled
// cycle, with shared inputs. tap_source goes nowhere else in the block, so every other port of the pair is
// a port of the sequencer or the filter toward the rest of dpp.
module mutant108 (
  input logic        clk,
  input logic        rst_sync_n,
  input logic        scan_en,
  input logic        scan_mode,
  input logic        sequencer_pipe_en,
  input logic        vfilter_pipe_en,
  input logic        cfg_pending,
  input logic        cfg_layer_enable,
  input logic [9:0]  cfg_src_width,
  input logic [11:0] cfg_src_height,
  input logic [11:0] cfg_out_width,
  input logic [11:0] cfg_out_height,
  input logic [15:0] cfg_h_step,
  input logic [13:0] cfg_h_phase,
  input logic [15:0] cfg_v_step,
  input logic [13:0] cfg_v_phase,
  input logic [11:0] cfg_win_x,
  input logic [11:0] cfg_win_y,
  input logic [7:0]  cfg_plane_alpha,
  input logic [1:0]  bank_full,
  input logic [1:0]  bank_first,
  input logic [1:0]  bank_last,
  input logic        credit_return,
  input logic        frame_queue_full,
  input logic        hide,
  input logic [1:0]  hide_number,
  input logic        coef_write,
  input logic        coef_read,
  input logic [7:0]  coef_address,
  input logic [9:0]  coef_data,
  input logic [31:0] pixel_a,
  input logic [31:0] pixel_b
);

  // Design pair
  logic design_cfg_take;
  logic design_release_valid;
  logic design_release_bank;
  logic design_read_valid;
  logic design_read_bank;
  logic [9:0] design_read_address;
  logic design_a_load;
  logic design_a_bank;
  logic design_b_bank;
  logic design_inject;
  logic [9:0] design_column;
  logic design_buffer_read;
  logic [2:0] design_buffer_read_mask;
  logic [7:0] design_buffer_read_address;
  logic design_buffer_write_a;
  logic design_buffer_write_b;
  logic [1:0] design_buffer_slot_a;
  logic [1:0] design_buffer_slot_b;
  logic [11:0] design_tap_source;
  logic [3:0] design_v_phase;
  logic design_h_shift;
  logic design_h_first;
  logic design_h_replicate;
  logic design_h_emit;
  logic [3:0] design_h_phase;
  logic design_h_eol;
  logic design_h_eof;
  logic [7:0] design_plane_alpha;
  logic design_frame_push;
  logic design_frame_enable;
  logic [11:0] design_frame_win_x;
  logic [11:0] design_frame_win_y;
  logic [9:0] design_vcoef_read_data;
  logic [39:0] design_v_pixel;
  logic [9:0] design_side_out;

  dpp_sequencer #(
    .HTAPS(6),
    .CREDITS(32),
    .PRODUCT_STAGES(3)
  ) design_sequencer (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .pipe_en(sequencer_pipe_en),
    .cfg_pending(cfg_pending),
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
    .credit_return(credit_return),
    .frame_queue_full(frame_queue_full),
    .hide(hide),
    .hide_number(hide_number),
    .cfg_take(design_cfg_take),
    .release_valid(design_release_valid),
    .release_bank(design_release_bank),
    .read_valid(design_read_valid),
    .read_bank(design_read_bank),
    .read_address(design_read_address),
    .a_load(design_a_load),
    .a_bank(design_a_bank),
    .b_bank(design_b_bank),
    .inject(design_inject),
    .column(design_column),
    .buffer_read(design_buffer_read),
    .buffer_read_mask(design_buffer_read_mask),
    .buffer_read_address(design_buffer_read_address),
    .buffer_write_a(design_buffer_write_a),
    .buffer_write_b(design_buffer_write_b),
    .buffer_slot_a(design_buffer_slot_a),
    .buffer_slot_b(design_buffer_slot_b),
    .tap_source(design_tap_source),
    .v_phase(design_v_phase),
    .h_shift(design_h_shift),
    .h_first(design_h_first),
    .h_replicate(design_h_replicate),
    .h_emit(design_h_emit),
    .h_phase(design_h_phase),
    .h_eol(design_h_eol),
    .h_eof(design_h_eof),
    .plane_alpha(design_plane_alpha),
    .frame_push(design_frame_push),
    .frame_enable(design_frame_enable),
    .frame_win_x(design_frame_win_x),
    .frame_win_y(design_frame_win_y)
  );

  dpp_vfilter #(
    .SIDE_WIDTH(10),
    .SIDE_EMIT(6),
    .PRODUCT_STAGES(3)
  ) design_vfilter (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .pipe_en(vfilter_pipe_en),
    .coef_write(coef_write),
    .coef_read(coef_read),
    .coef_address(coef_address),
    .coef_data(coef_data),
    .coef_take(design_cfg_take),
    .vcoef_read_data(design_vcoef_read_data),
    .inject(design_inject),
    .column(design_column),
    .buffer_read(design_buffer_read),
    .buffer_read_mask(design_buffer_read_mask),
    .buffer_read_address(design_buffer_read_address),
    .buffer_write_a(design_buffer_write_a),
    .buffer_write_b(design_buffer_write_b),
    .buffer_slot_a(design_buffer_slot_a),
    .buffer_slot_b(design_buffer_slot_b),
    .tap_source(design_tap_source),
    .phase(design_v_phase),
    .side_in({design_h_shift, design_h_first, design_h_replicate, design_h_emit, design_h_phase, design_h_eol, design_h_eof}),
    .pixel_a(pixel_a),
    .pixel_b(pixel_b),
    .v_pixel(design_v_pixel),
    .side_out(design_side_out)
  );

  // Mutant pair
  logic mutant_cfg_take;
  logic mutant_release_valid;
  logic mutant_release_bank;
  logic mutant_read_valid;
  logic mutant_read_bank;
  logic [9:0] mutant_read_address;
  logic mutant_a_load;
  logic mutant_a_bank;
  logic mutant_b_bank;
  logic mutant_inject;
  logic [9:0] mutant_column;
  logic mutant_buffer_read;
  logic [2:0] mutant_buffer_read_mask;
  logic [7:0] mutant_buffer_read_address;
  logic mutant_buffer_write_a;
  logic mutant_buffer_write_b;
  logic [1:0] mutant_buffer_slot_a;
  logic [1:0] mutant_buffer_slot_b;
  logic [11:0] mutant_tap_source;
  logic [3:0] mutant_v_phase;
  logic mutant_h_shift;
  logic mutant_h_first;
  logic mutant_h_replicate;
  logic mutant_h_emit;
  logic [3:0] mutant_h_phase;
  logic mutant_h_eol;
  logic mutant_h_eof;
  logic [7:0] mutant_plane_alpha;
  logic mutant_frame_push;
  logic mutant_frame_enable;
  logic [11:0] mutant_frame_win_x;
  logic [11:0] mutant_frame_win_y;
  logic [9:0] mutant_vcoef_read_data;
  logic [39:0] mutant_v_pixel;
  logic [9:0] mutant_side_out;

  dpp_sequencer_mutant #(
    .HTAPS(6),
    .CREDITS(32),
    .PRODUCT_STAGES(3)
  ) mutant_sequencer (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .pipe_en(sequencer_pipe_en),
    .cfg_pending(cfg_pending),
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
    .credit_return(credit_return),
    .frame_queue_full(frame_queue_full),
    .hide(hide),
    .hide_number(hide_number),
    .cfg_take(mutant_cfg_take),
    .release_valid(mutant_release_valid),
    .release_bank(mutant_release_bank),
    .read_valid(mutant_read_valid),
    .read_bank(mutant_read_bank),
    .read_address(mutant_read_address),
    .a_load(mutant_a_load),
    .a_bank(mutant_a_bank),
    .b_bank(mutant_b_bank),
    .inject(mutant_inject),
    .column(mutant_column),
    .buffer_read(mutant_buffer_read),
    .buffer_read_mask(mutant_buffer_read_mask),
    .buffer_read_address(mutant_buffer_read_address),
    .buffer_write_a(mutant_buffer_write_a),
    .buffer_write_b(mutant_buffer_write_b),
    .buffer_slot_a(mutant_buffer_slot_a),
    .buffer_slot_b(mutant_buffer_slot_b),
    .tap_source(mutant_tap_source),
    .v_phase(mutant_v_phase),
    .h_shift(mutant_h_shift),
    .h_first(mutant_h_first),
    .h_replicate(mutant_h_replicate),
    .h_emit(mutant_h_emit),
    .h_phase(mutant_h_phase),
    .h_eol(mutant_h_eol),
    .h_eof(mutant_h_eof),
    .plane_alpha(mutant_plane_alpha),
    .frame_push(mutant_frame_push),
    .frame_enable(mutant_frame_enable),
    .frame_win_x(mutant_frame_win_x),
    .frame_win_y(mutant_frame_win_y)
  );

  dpp_vfilter #(
    .SIDE_WIDTH(10),
    .SIDE_EMIT(6),
    .PRODUCT_STAGES(3)
  ) mutant_vfilter (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .pipe_en(vfilter_pipe_en),
    .coef_write(coef_write),
    .coef_read(coef_read),
    .coef_address(coef_address),
    .coef_data(coef_data),
    .coef_take(mutant_cfg_take),
    .vcoef_read_data(mutant_vcoef_read_data),
    .inject(mutant_inject),
    .column(mutant_column),
    .buffer_read(mutant_buffer_read),
    .buffer_read_mask(mutant_buffer_read_mask),
    .buffer_read_address(mutant_buffer_read_address),
    .buffer_write_a(mutant_buffer_write_a),
    .buffer_write_b(mutant_buffer_write_b),
    .buffer_slot_a(mutant_buffer_slot_a),
    .buffer_slot_b(mutant_buffer_slot_b),
    .tap_source(mutant_tap_source),
    .phase(mutant_v_phase),
    .side_in({mutant_h_shift, mutant_h_first, mutant_h_replicate, mutant_h_emit, mutant_h_phase, mutant_h_eol, mutant_h_eof}),
    .pixel_a(pixel_a),
    .pixel_b(pixel_b),
    .v_pixel(mutant_v_pixel),
    .side_out(mutant_side_out)
  );
  // Ports of the pair, without tap_source
  logic [154:0] design_ports;
  logic [154:0] mutant_ports;

  assign design_ports = {
    design_cfg_take,
    design_release_valid,
    design_release_bank,
    design_read_valid,
    design_read_bank,
    design_read_address,
    design_a_load,
    design_a_bank,
    design_b_bank,
    design_inject,
    design_column,
    design_buffer_read,
    design_buffer_read_mask,
    design_buffer_read_address,
    design_buffer_write_a,
    design_buffer_write_b,
    design_buffer_slot_a,
    design_buffer_slot_b,
    design_v_phase,
    design_h_shift,
    design_h_first,
    design_h_replicate,
    design_h_emit,
    design_h_phase,
    design_h_eol,
    design_h_eof,
    design_plane_alpha,
    design_frame_push,
    design_frame_enable,
    design_frame_win_x,
    design_frame_win_y,
    design_vcoef_read_data,
    design_v_pixel,
    design_side_out
  };

  assign mutant_ports = {
    mutant_cfg_take,
    mutant_release_valid,
    mutant_release_bank,
    mutant_read_valid,
    mutant_read_bank,
    mutant_read_address,
    mutant_a_load,
    mutant_a_bank,
    mutant_b_bank,
    mutant_inject,
    mutant_column,
    mutant_buffer_read,
    mutant_buffer_read_mask,
    mutant_buffer_read_address,
    mutant_buffer_write_a,
    mutant_buffer_write_b,
    mutant_buffer_slot_a,
    mutant_buffer_slot_b,
    mutant_v_phase,
    mutant_h_shift,
    mutant_h_first,
    mutant_h_replicate,
    mutant_h_emit,
    mutant_h_phase,
    mutant_h_eol,
    mutant_h_eof,
    mutant_plane_alpha,
    mutant_frame_push,
    mutant_frame_enable,
    mutant_frame_win_x,
    mutant_frame_win_y,
    mutant_vcoef_read_data,
    mutant_v_pixel,
    mutant_side_out
  };

  mutant108_check u_check (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .design_ports(design_ports),
    .mutant_ports(mutant_ports),
    .state(design_sequencer.state),
    .taps_now(design_sequencer.taps_now),
    .design_pass_taps(design_sequencer.pass_taps),
    .mutant_pass_taps(mutant_sequencer.pass_taps),
    .inject(design_inject),
    .design_tap_source(design_tap_source),
    .mutant_tap_source(mutant_tap_source),
    .slot_inject(design_vfilter.slot_inject),
    .design_slot_taps(design_vfilter.slot_taps),
    .mutant_slot_taps(mutant_vfilter.slot_taps),
    .gather_inject(design_vfilter.gather_inject),
    .design_gather_taps(design_vfilter.gather_taps),
    .mutant_gather_taps(mutant_vfilter.gather_taps),
    .design_buffer({
      design_vfilter.buffer_clock_enable,
      design_vfilter.buffer_ce,
      design_vfilter.buffer_we,
      design_vfilter.buffer_address,
      design_vfilter.buffer_wdata
    }),
    .mutant_buffer({
      mutant_vfilter.buffer_clock_enable,
      mutant_vfilter.buffer_ce,
      mutant_vfilter.buffer_we,
      mutant_vfilter.buffer_address,
      mutant_vfilter.buffer_wdata
    })
  );

endmodule
