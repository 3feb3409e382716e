`timescale 1ns/1ps

// Beside the bench's reset run: after every reset, each gated register with a synchronous reset must
// hold its reset value, although its clock passes only through its gate.
module gated_reset_check;

  typedef struct {
    string       name;
    logic [31:0] value;
    logic [31:0] reset_value;
  } entry_t;

  localparam int COUNT = 38;

  entry_t entries [COUNT];
  logic   was_reset = 1'b0;
  int     resets = 0;
  int     moved = 0;
  int     errors = 0;

  // Present values and reset values, in the order of the specification's table, then the layer FIFO's end mark.
  // DPP_SCOPE is the bench's dpp instance and BAND_MAX its band width, both given by the make target.
  function automatic void sample();
    entries[0]  = '{"u_config.cfg_rotate_270", 32'(`DPP_SCOPE.u_config.cfg_rotate_270), 32'd0};
    entries[1]  = '{"u_config.cfg_layer_enable", 32'(`DPP_SCOPE.u_config.cfg_layer_enable), 32'd0};
    entries[2]  = '{"u_config.cfg_src_width", 32'(`DPP_SCOPE.u_config.cfg_src_width), 32'(`BAND_MAX)};
    entries[3]  = '{"u_config.cfg_src_height", 32'(`DPP_SCOPE.u_config.cfg_src_height), 32'd8};
    entries[4]  = '{"u_config.cfg_out_width", 32'(`DPP_SCOPE.u_config.cfg_out_width), 32'd8};
    entries[5]  = '{"u_config.cfg_out_height", 32'(`DPP_SCOPE.u_config.cfg_out_height), 32'd8};
    entries[6]  = '{"u_config.cfg_h_step", 32'(`DPP_SCOPE.u_config.cfg_h_step), 32'h4000};
    entries[7]  = '{"u_config.cfg_h_phase", 32'(`DPP_SCOPE.u_config.cfg_h_phase), 32'd0};
    entries[8]  = '{"u_config.cfg_v_step", 32'(`DPP_SCOPE.u_config.cfg_v_step), 32'h4000};
    entries[9]  = '{"u_config.cfg_v_phase", 32'(`DPP_SCOPE.u_config.cfg_v_phase), 32'd0};
    entries[10] = '{"u_config.cfg_win_x", 32'(`DPP_SCOPE.u_config.cfg_win_x), 32'd0};
    entries[11] = '{"u_config.cfg_win_y", 32'(`DPP_SCOPE.u_config.cfg_win_y), 32'd0};
    entries[12] = '{"u_config.cfg_plane_alpha", 32'(`DPP_SCOPE.u_config.cfg_plane_alpha), 32'd255};
    entries[13] = '{"u_sequencer.width", 32'(`DPP_SCOPE.u_sequencer.width), 32'd8};
    entries[14] = '{"u_sequencer.bands", 32'(`DPP_SCOPE.u_sequencer.bands), 32'd1};
    entries[15] = '{"u_sequencer.out_width", 32'(`DPP_SCOPE.u_sequencer.out_width), 32'd1};
    entries[16] = '{"u_sequencer.last_band", 32'(`DPP_SCOPE.u_sequencer.last_band), 32'd0};
    entries[17] = '{"u_sequencer.last_column", 32'(`DPP_SCOPE.u_sequencer.last_column), 32'd7};
    entries[18] = '{"u_sequencer.last_pixel", 32'(`DPP_SCOPE.u_sequencer.last_pixel), 32'd0};
    entries[19] = '{"u_sequencer.last_line", 32'(`DPP_SCOPE.u_sequencer.last_line), 32'd0};
    entries[20] = '{"u_sequencer.h_step", 32'(`DPP_SCOPE.u_sequencer.h_step), 32'h4000};
    entries[21] = '{"u_sequencer.h_start", 32'(`DPP_SCOPE.u_sequencer.h_start), 32'd0};
    entries[22] = '{"u_sequencer.v_step", 32'(`DPP_SCOPE.u_sequencer.v_step), 32'h4000};
    entries[23] = '{"u_sequencer.plane_alpha", 32'(`DPP_SCOPE.u_sequencer.plane_alpha), 32'd255};
    entries[24] = '{"u_sequencer.frame_enable", 32'(`DPP_SCOPE.u_sequencer.frame_enable), 32'd0};
    entries[25] = '{"u_sequencer.frame_win_x", 32'(`DPP_SCOPE.u_sequencer.frame_win_x), 32'd0};
    entries[26] = '{"u_sequencer.frame_win_y", 32'(`DPP_SCOPE.u_sequencer.frame_win_y), 32'd0};
    entries[27] = '{"u_sequencer.line", 32'(`DPP_SCOPE.u_sequencer.line), 32'd0};
    entries[28] = '{"u_sequencer.v_position", 32'(`DPP_SCOPE.u_sequencer.v_position), 32'd0};
    entries[29] = '{"u_sequencer.v_position_next", 32'(`DPP_SCOPE.u_sequencer.v_position_next), 32'd0};
    entries[30] = '{"u_sequencer.newest", 32'(`DPP_SCOPE.u_sequencer.newest), 32'd0};
    entries[31] = '{"u_sequencer.second", 32'(`DPP_SCOPE.u_sequencer.second), 32'd0};
    entries[32] = '{"u_sequencer.top", 32'(`DPP_SCOPE.u_sequencer.top), 32'd0};
    entries[33] = '{"u_sequencer.room", 32'(`DPP_SCOPE.u_sequencer.room), 32'd0};
    entries[34] = '{"u_sequencer.new_lines", 32'(`DPP_SCOPE.u_sequencer.new_lines), 32'd0};
    entries[35] = '{"u_sequencer.write_newest", 32'(`DPP_SCOPE.u_sequencer.write_newest), 32'd0};
    entries[36] = '{"u_sequencer.pass_phase", 32'(`DPP_SCOPE.u_sequencer.pass_phase), 32'd0};
    entries[37] = '{"u_layer_fifo.input_eof", 32'(`DPP_SCOPE.u_layer_fifo.input_eof), 32'd1};
  endfunction

  // Values just before a reset, to show which registers the reset had to move
  always @(negedge dpp_tb.rst_n) begin
    sample();
    foreach (entries[index]) begin
      if (!$isunknown(entries[index].value) && entries[index].value !== entries[index].reset_value) begin
        moved++;
      end
    end
  end

  // The first edge after the synchronized reset ends sees the values that the reset left.
  always @(posedge `DPP_SCOPE.clk) begin
    if (`DPP_SCOPE.rst_sync_n !== 1'b1) begin
      was_reset <= 1'b1;
    end else if (was_reset) begin
      was_reset <= 1'b0;
      resets++;
      sample();
      foreach (entries[index]) begin
        if (entries[index].value !== entries[index].reset_value) begin
          errors++;
          $error("gated reset check: %s is %0h after reset %0d, not %0h", entries[index].name,
                 entries[index].value, resets, entries[index].reset_value);
        end
      end
    end
  end

  final begin
    $display("gated reset check: %0d resets, %0d registers, %0d values moved by a reset in mid-traffic, %0d errors",
             resets, COUNT, moved, errors);
    if (resets < 2 || moved == 0 || errors != 0) begin
      $error("gated reset check: FAIL");
    end else begin
      $display("gated reset check: PASS");
    end
  end

endmodule
