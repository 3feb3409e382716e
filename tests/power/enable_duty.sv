// Load enables, macro chip enables and macro clock enables of dpp, counted on every clock edge of a
// bench run
module enable_duty;

  localparam int ENABLES = 43;
  localparam int MACROS = 9;

  // Sequencer states in declaration order
  localparam logic [2:0] TAKE = 3'd0;
  localparam logic [2:0] SETUP = 3'd1;
  localparam logic [2:0] BANKS = 3'd2;
  localparam logic [2:0] PRELOAD = 3'd3;
  localparam logic [2:0] STREAM = 3'd4;
  localparam logic [2:0] FINISH = 3'd6;

  logic clk;
  logic reset;

  assign clk = dpp_tb.dut.clk;
  assign reset = !dpp_tb.dut.rst_sync_n;

  // Register load conditions
  logic [ENABLES-1:0] enable;
  string              enable_name [ENABLES];

  // Pipe enable
  assign enable[0] = dpp_tb.dut.u_out.pipe_en;

  // Sequencer
  logic [2:0] state;
  logic       sequencer_enable;

  assign state = dpp_tb.dut.u_sequencer.state;
  assign sequencer_enable = dpp_tb.dut.u_sequencer.pipe_en;

  assign enable[1] = sequencer_enable && dpp_tb.dut.u_sequencer.take;
  assign enable[2] = sequencer_enable && (dpp_tb.dut.u_sequencer.take
                     || state == STREAM && dpp_tb.dut.u_sequencer.pass_done && !dpp_tb.dut.u_sequencer.prime);
  assign enable[3] = sequencer_enable && state == SETUP;
  assign enable[4] = sequencer_enable && state == BANKS;
  assign enable[5] = sequencer_enable && (state == PRELOAD || state == STREAM);
  assign enable[6] = sequencer_enable && (state == PRELOAD || state == STREAM && dpp_tb.dut.u_sequencer.emit);
  assign enable[7] = sequencer_enable
                     && (state == PRELOAD && dpp_tb.dut.u_sequencer.preload[0] == 1'b0
                         || state == STREAM && dpp_tb.dut.u_sequencer.shift && dpp_tb.dut.u_sequencer.in_band
                            && dpp_tb.dut.u_sequencer.more_tiles
                            && (dpp_tb.dut.u_sequencer.here[2:0] == 3'd4 && dpp_tb.dut.u_sequencer.two_lines
                                || dpp_tb.dut.u_sequencer.here[2:0] == 3'd6));
  assign enable[8] = sequencer_enable
                     && (state == PRELOAD && dpp_tb.dut.u_sequencer.preload == 2'd1
                         || state == STREAM && dpp_tb.dut.u_sequencer.shift && dpp_tb.dut.u_sequencer.in_band
                            && dpp_tb.dut.u_sequencer.here[1:0] == 2'd2 && dpp_tb.dut.u_sequencer.more_words);
  assign enable[9] = sequencer_enable && !dpp_tb.dut.u_sequencer.abandon
                     && (state == TAKE && dpp_tb.dut.u_sequencer.take
                         || state == BANKS && dpp_tb.dut.u_sequencer.lowest_band != dpp_tb.dut.u_sequencer.head_band
                         || state == FINISH && dpp_tb.dut.u_sequencer.head_band != dpp_tb.dut.u_sequencer.bands
                            && dpp_tb.dut.u_sequencer.full_seen[dpp_tb.dut.u_sequencer.head]);
  assign enable[10] = sequencer_enable && (dpp_tb.dut.u_sequencer.emit_slot || dpp_tb.dut.u_sequencer.credit_return);

  // Configuration unit
  logic       config_write;
  logic [7:0] config_address;

  assign config_write = dpp_tb.dut.u_config.config_write;
  assign config_address = dpp_tb.dut.u_config.config_address;

  assign enable[11] = config_write;
  assign enable[12] = config_write && config_address == 8'h00;
  assign enable[13] = config_write && config_address == 8'h01;
  assign enable[14] = config_write && config_address == 8'h02;
  assign enable[15] = config_write && config_address == 8'h03;
  assign enable[16] = config_write && config_address == 8'h04;
  assign enable[17] = config_write && config_address == 8'h05;
  assign enable[18] = config_write && config_address == 8'h06;
  assign enable[19] = (config_write || dpp_tb.dut.u_config.config_read) && dpp_tb.dut.u_config.coefficient_range;
  assign enable[20] = config_write && dpp_tb.dut.u_config.coefficient_range;
  assign enable[21] = dpp_tb.dut.u_config.config_read;
  assign enable[22] = dpp_tb.dut.u_config.read_first_stage;
  assign enable[23] = dpp_tb.dut.u_config.read_second_stage;
  assign enable[24] = dpp_tb.dut.u_config.read_third_stage;
  assign enable[25] = dpp_tb.dut.u_config.queue_pop;

  // Coefficient bus copies in the filters, which follow the configuration unit's bus registers
  assign enable[26] = dpp_tb.dut.u_vfilter.coef_write || dpp_tb.dut.u_vfilter.coef_read;
  assign enable[27] = dpp_tb.dut.u_vfilter.coef_write;
  assign enable[28] = dpp_tb.dut.u_vfilter.bus_read || dpp_tb.dut.u_hfilter.bus_read;
  assign enable[41] = dpp_tb.dut.u_vfilter.bus_read || dpp_tb.dut.u_vfilter.vcoef_read_data != '0;
  assign enable[42] = dpp_tb.dut.u_hfilter.bus_read || dpp_tb.dut.u_hfilter.hcoef_read_data != '0;

  // Rotation buffer
  assign enable[29] = dpp_tb.dut.u_rotbuf.pipe_en && dpp_tb.dut.u_rotbuf.slot_inject
                      && dpp_tb.dut.u_rotbuf.slot_column == 3'd6;
  assign enable[30] = dpp_tb.dut.u_rotbuf.accept && dpp_tb.dut.u_rotbuf.fill_bank == 1'b0;
  assign enable[31] = dpp_tb.dut.u_rotbuf.accept && dpp_tb.dut.u_rotbuf.fill_bank == 1'b1;

  // Vertical filter
  assign enable[32] = dpp_tb.dut.u_vfilter.pipe_en && dpp_tb.dut.u_vfilter.slot_inject
                      && dpp_tb.dut.u_vfilter.slot_column[1:0] == 2'd2;
  assign enable[33] = dpp_tb.dut.u_vfilter.pipe_en && dpp_tb.dut.u_vfilter.slot_inject;
  assign enable[34] = dpp_tb.dut.u_vfilter.pipe_en && dpp_tb.dut.u_vfilter.gather_inject;

  // Blend
  assign enable[35] = dpp_tb.dut.u_blend.base_pop;
  assign enable[36] = dpp_tb.dut.u_blend.base_pop && dpp_tb.dut.u_blend.head_sof;

  // Tile port and transposer
  assign enable[37] = dpp_tb.dut.u_tile_in.frame_start || dpp_tb.dut.u_tile_in.row_taken;
  assign enable[38] = dpp_tb.dut.u_tile_in.frame_start;
  assign enable[39] = dpp_tb.dut.u_transpose.tile_written;
  assign enable[40] = dpp_tb.dut.u_transpose.write_taken || dpp_tb.dut.u_transpose.read_taken;

  initial begin
    enable_name[0] = "pipe_en";
    enable_name[1] = "u_sequencer pipe_en && take";
    enable_name[2] = "u_sequencer pipe_en && (take || STREAM && pass_done && !prime)";
    enable_name[3] = "u_sequencer pipe_en && SETUP";
    enable_name[4] = "u_sequencer pipe_en && BANKS";
    enable_name[5] = "u_sequencer pipe_en && (PRELOAD || STREAM)";
    enable_name[6] = "u_sequencer pipe_en && (PRELOAD || STREAM && emit)";
    enable_name[7] = "u_sequencer read_address load";
    enable_name[8] = "u_sequencer buffer_read_address load";
    enable_name[9] = "u_sequencer head_band load";
    enable_name[10] = "u_sequencer pipe_en && (emit_slot || credit_return)";
    enable_name[11] = "u_config config_write";
    enable_name[12] = "u_config config_write CTRL";
    enable_name[13] = "u_config config_write SRC_SIZE";
    enable_name[14] = "u_config config_write OUT_SIZE";
    enable_name[15] = "u_config config_write H_SCALE";
    enable_name[16] = "u_config config_write V_SCALE";
    enable_name[17] = "u_config config_write WINDOW";
    enable_name[18] = "u_config config_write PLANE_ALPHA";
    enable_name[19] = "u_config (config_write || config_read) && coefficient_range";
    enable_name[20] = "u_config config_write && coefficient_range";
    enable_name[21] = "u_config config_read";
    enable_name[22] = "u_config read_first_stage";
    enable_name[23] = "u_config read_second_stage";
    enable_name[24] = "u_config read_third_stage";
    enable_name[25] = "u_config queue_pop";
    enable_name[26] = "filters coef_write || coef_read";
    enable_name[27] = "filters coef_write";
    enable_name[28] = "filters bus_read";
    enable_name[29] = "u_rotbuf pipe_en && slot_inject && slot_column == 6";
    enable_name[30] = "u_rotbuf accept && fill_bank == 0";
    enable_name[31] = "u_rotbuf accept && fill_bank == 1";
    enable_name[32] = "u_vfilter pipe_en && slot_inject && slot_column[1:0] == 2";
    enable_name[33] = "u_vfilter pipe_en && slot_inject";
    enable_name[34] = "u_vfilter pipe_en && gather_inject";
    enable_name[35] = "u_blend base_pop";
    enable_name[36] = "u_blend base_pop && head_sof";
    enable_name[37] = "u_tile_in frame_start || row_taken";
    enable_name[38] = "u_tile_in frame_start";
    enable_name[39] = "u_transpose tile_written";
    enable_name[40] = "u_transpose write_taken || read_taken";
    enable_name[41] = "u_vfilter bus_read || vcoef_read_data != 0";
    enable_name[42] = "u_hfilter bus_read || hcoef_read_data != 0";
  end

  // Macro chip enables and write enables at the macro pins
  logic [MACROS-1:0] chip_enable;
  logic [MACROS-1:0] write_enable;
  string             macro_name [MACROS];

  assign chip_enable[0] = dpp_tb.dut.u_rotbuf.u_bank0_ram[0].u_macro.ce_in;
  assign chip_enable[1] = dpp_tb.dut.u_rotbuf.u_bank0_ram[1].u_macro.ce_in;
  assign chip_enable[2] = dpp_tb.dut.u_rotbuf.u_bank0_ram[2].u_macro.ce_in;
  assign chip_enable[3] = dpp_tb.dut.u_rotbuf.u_bank1_ram[0].u_macro.ce_in;
  assign chip_enable[4] = dpp_tb.dut.u_rotbuf.u_bank1_ram[1].u_macro.ce_in;
  assign chip_enable[5] = dpp_tb.dut.u_rotbuf.u_bank1_ram[2].u_macro.ce_in;
  assign chip_enable[6] = dpp_tb.dut.u_vfilter.u_line_ram[0].u_macro.ce_in;
  assign chip_enable[7] = dpp_tb.dut.u_vfilter.u_line_ram[1].u_macro.ce_in;
  assign chip_enable[8] = dpp_tb.dut.u_vfilter.u_line_ram[2].u_macro.ce_in;

  // Clock enables of the macro clock gates
  logic [MACROS-1:0] clock_enable;

  assign clock_enable[0] = dpp_tb.dut.u_rotbuf.u_bank0_ram[0].clock_enable;
  assign clock_enable[1] = dpp_tb.dut.u_rotbuf.u_bank0_ram[1].clock_enable;
  assign clock_enable[2] = dpp_tb.dut.u_rotbuf.u_bank0_ram[2].clock_enable;
  assign clock_enable[3] = dpp_tb.dut.u_rotbuf.u_bank1_ram[0].clock_enable;
  assign clock_enable[4] = dpp_tb.dut.u_rotbuf.u_bank1_ram[1].clock_enable;
  assign clock_enable[5] = dpp_tb.dut.u_rotbuf.u_bank1_ram[2].clock_enable;
  assign clock_enable[6] = dpp_tb.dut.u_vfilter.u_line_ram[0].clock_enable;
  assign clock_enable[7] = dpp_tb.dut.u_vfilter.u_line_ram[1].clock_enable;
  assign clock_enable[8] = dpp_tb.dut.u_vfilter.u_line_ram[2].clock_enable;

  assign write_enable[0] = dpp_tb.dut.u_rotbuf.u_bank0_ram[0].u_macro.we_in;
  assign write_enable[1] = dpp_tb.dut.u_rotbuf.u_bank0_ram[1].u_macro.we_in;
  assign write_enable[2] = dpp_tb.dut.u_rotbuf.u_bank0_ram[2].u_macro.we_in;
  assign write_enable[3] = dpp_tb.dut.u_rotbuf.u_bank1_ram[0].u_macro.we_in;
  assign write_enable[4] = dpp_tb.dut.u_rotbuf.u_bank1_ram[1].u_macro.we_in;
  assign write_enable[5] = dpp_tb.dut.u_rotbuf.u_bank1_ram[2].u_macro.we_in;
  assign write_enable[6] = dpp_tb.dut.u_vfilter.u_line_ram[0].u_macro.we_in;
  assign write_enable[7] = dpp_tb.dut.u_vfilter.u_line_ram[1].u_macro.we_in;
  assign write_enable[8] = dpp_tb.dut.u_vfilter.u_line_ram[2].u_macro.we_in;

  initial begin
    macro_name[0] = "u_rotbuf.u_bank0_ram[0]";
    macro_name[1] = "u_rotbuf.u_bank0_ram[1]";
    macro_name[2] = "u_rotbuf.u_bank0_ram[2]";
    macro_name[3] = "u_rotbuf.u_bank1_ram[0]";
    macro_name[4] = "u_rotbuf.u_bank1_ram[1]";
    macro_name[5] = "u_rotbuf.u_bank1_ram[2]";
    macro_name[6] = "u_vfilter.u_line_ram[0]";
    macro_name[7] = "u_vfilter.u_line_ram[1]";
    macro_name[8] = "u_vfilter.u_line_ram[2]";
  end

  // Counts. Every edge counts, reset included, and an enable counts with the value it has just
  // before the edge.
  longint cycles = 0;
  longint reset_cycles = 0;
  longint enable_cycles [ENABLES];
  longint enable_or_reset_cycles [ENABLES];
  longint chip_enable_cycles [MACROS];
  longint write_cycles [MACROS];
  longint clock_cycles [MACROS];

  initial begin
    foreach (enable_cycles[row]) begin
      enable_cycles[row] = 0;
      enable_or_reset_cycles[row] = 0;
    end
    foreach (chip_enable_cycles[row]) begin
      chip_enable_cycles[row] = 0;
      write_cycles[row] = 0;
      clock_cycles[row] = 0;
    end
  end

  always @(posedge clk) begin
    cycles++;
    if (reset === 1'b1) begin
      reset_cycles++;
    end
    for (int row = 0; row < ENABLES; row++) begin
      if (enable[row] === 1'b1) begin
        enable_cycles[row]++;
      end
      if (enable[row] === 1'b1 || reset === 1'b1) begin
        enable_or_reset_cycles[row]++;
      end
    end
    for (int row = 0; row < MACROS; row++) begin
      if (clock_enable[row] === 1'b1) begin
        clock_cycles[row]++;
      end
      if (chip_enable[row] === 1'b1) begin
        chip_enable_cycles[row]++;
        if (write_enable[row] === 1'b1) begin
          write_cycles[row]++;
        end
      end
    end
  end

  // Table
  final begin
    $display("DUTY cycles %0d reset %0d", cycles, reset_cycles);
    for (int row = 0; row < ENABLES; row++) begin
      $display("DUTY enable %0d\t%0d\t%0d\t%.5f\t%s", row, enable_cycles[row], enable_or_reset_cycles[row],
               real'(enable_cycles[row]) / real'(cycles), enable_name[row]);
    end
    for (int row = 0; row < MACROS; row++) begin
      $display("DUTY macro %s\t%0d\t%0d\t%.5f\t%0d\t%.5f", macro_name[row], chip_enable_cycles[row],
               write_cycles[row], real'(chip_enable_cycles[row]) / real'(cycles), clock_cycles[row],
               real'(clock_cycles[row]) / real'(cycles));
    end
  end

endmodule
