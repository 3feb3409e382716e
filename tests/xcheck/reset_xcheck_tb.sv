`timescale 1ns/1ps

// Reset from an unknown state, after which no control output of dpp or dpp1088 may be X or Z
module reset_xcheck_tb;

  localparam int TRAFFIC_CYCLES = 600;
  localparam int RESET_CYCLES = 4;
  localparam int WIDTH = 16;
  localparam int HEIGHT = 16;
  localparam int FRAME_BEATS = WIDTH * HEIGHT / 8;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         tile_valid = 1'bx;
  logic         tile_ready;
  logic [1:0]   tile_tag = 'x;
  logic [255:0] tile_data = 'x;
  logic         status_valid;
  logic         status_ready = 1'bx;
  logic [31:0]  status_data;
  logic         base_valid = 1'bx;
  logic         base_ready;
  logic [29:0]  base_data = 'x;
  logic         base_sof = 1'bx;
  logic         base_eol = 1'bx;
  logic         out_valid;
  logic         out_ready = 1'bx;
  logic [29:0]  out_data;
  logic         out_sof;
  logic         out_eol;
  logic         scan_en = 1'bx;
  logic         scan_mode = 1'bx;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  `XCHECK_TOP dut (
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

  always #0.434 clk = !clk;

  // Tile beats: a small configuration, then frames of random pixels with a register read in each
  typedef struct packed {
    logic [1:0]   tag;
    logic [255:0] data;
  } beat_t;

  beat_t tile_beats [$];

  function automatic beat_t config_beat(logic [1:0] tag, logic [7:0] address, logic [31:0] value);
    beat_t beat;
    beat.tag = tag;
    beat.data = '0;
    beat.data[7:0] = address;
    beat.data[63:32] = value;
    return beat;
  endfunction

  function automatic void queue_tile_beats();
    beat_t beat;
    tile_beats.delete();
    // Layer on, the frame size, and a tap of 1.0 in phase 0 of each filter
    tile_beats.push_back(config_beat(2, 8'h00, 32'h2));
    tile_beats.push_back(config_beat(2, 8'h01, HEIGHT << 16 | WIDTH));
    tile_beats.push_back(config_beat(2, 8'h02, HEIGHT << 16 | WIDTH));
    tile_beats.push_back(config_beat(2, 8'h41, 32'h100));
    tile_beats.push_back(config_beat(2, 8'h82, 32'h100));
    for (int frame = 0; frame < 4; frame++) begin
      tile_beats.push_back(config_beat(3, 8'h08, 0));
      for (int index = 0; index < FRAME_BEATS; index++) begin
        beat.tag = index == 0 ? 2'd1 : 2'd0;
        for (int word = 0; word < 8; word++) begin
          beat.data[32*word +: 32] = $urandom;
        end
        tile_beats.push_back(beat);
      end
      tile_beats.push_back(config_beat(3, 8'h07, 0));
    end
  endfunction

  // Stimulus, changed on the falling edge
  int base_pixel;
  bit tile_taken;
  bit base_taken;

  task automatic idle_inputs();
    tile_valid = 1'b0;
    tile_tag = 'x;
    tile_data = 'x;
    status_ready = 1'b0;
    base_valid = 1'b0;
    base_data = 'x;
    base_sof = 1'bx;
    base_eol = 1'bx;
    out_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
  endtask

  task automatic drive_traffic();
    if (tile_taken) begin
      void'(tile_beats.pop_front());
    end
    if (!tile_valid || tile_taken) begin
      tile_valid = tile_beats.size() > 0 && $urandom_range(3) != 0;
      tile_tag = tile_valid ? tile_beats[0].tag : 'x;
      tile_data = tile_valid ? tile_beats[0].data : 'x;
    end

    if (base_taken) begin
      base_pixel = (base_pixel + 1) % (WIDTH * HEIGHT);
    end
    if (!base_valid || base_taken) begin
      base_valid = $urandom_range(3) != 0;
      base_data = $urandom;
      base_sof = base_pixel == 0;
      base_eol = base_pixel % WIDTH == WIDTH - 1;
    end

    out_ready = $urandom_range(3) != 0;
    status_ready = $urandom_range(1);
  endtask

  // Control outputs, sampled on the falling edge while checking is on
  bit checking = 1'b0;
  int unknown_cycles = 0;
  int output_beats = 0;
  int status_beats = 0;
  int cycle = 0;

  task automatic check_outputs();
    string unknown = "";
    if ($isunknown(tile_ready)) unknown = {unknown, " tile_ready"};
    if ($isunknown(status_valid)) unknown = {unknown, " status_valid"};
    if ($isunknown(base_ready)) unknown = {unknown, " base_ready"};
    if ($isunknown(out_valid)) unknown = {unknown, " out_valid"};
    if (out_valid === 1'b1 && $isunknown(out_sof)) unknown = {unknown, " out_sof"};
    if (out_valid === 1'b1 && $isunknown(out_eol)) unknown = {unknown, " out_eol"};
    if (unknown != "") begin
      unknown_cycles++;
      if (unknown_cycles <= REPORT_LIMIT) begin
        $error("cycle %0d: unknown%s", cycle, unknown);
      end
    end
  endtask

  // Transfers, seen on the rising edge before the registers change
  always @(posedge clk) begin
    tile_taken = tile_valid === 1'b1 && tile_ready === 1'b1;
    base_taken = base_valid === 1'b1 && base_ready === 1'b1;
    output_beats += out_valid === 1'b1 && out_ready === 1'b1;
    status_beats += status_valid === 1'b1 && status_ready === 1'b1;
  end

  // Reset: rst_n falls between edges, as it would from an asynchronous source. The outputs fall on the
  // third edge that sees it low, and before that edge they are still unknown after power-up.
  task automatic reset_block();
    #0.2 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 2) @(negedge clk);
    idle_inputs();
    rst_n = 1'b1;
    queue_tile_beats();
    base_pixel = 0;
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      check_outputs();
    end
  end

  // The RTL's own assertions are held off until reset, because a register that is still unknown fails them.
  initial begin
    $assertoff(0, dut);
    repeat (3) @(negedge clk);
    idle_inputs();
    reset_block();
    $asserton(0, dut);
    repeat (TRAFFIC_CYCLES) begin
      @(negedge clk);
      drive_traffic();
    end
    $display("first reset: %0d output and %0d status transfers", output_beats, status_beats);

    // Second reset in mid-traffic, with the inputs still active
    @(posedge clk);
    reset_block();
    repeat (TRAFFIC_CYCLES) begin
      @(negedge clk);
      drive_traffic();
    end
    @(negedge clk);
    $display("both resets: %0d output and %0d status transfers, %0d cycles with an unknown output",
             output_beats, status_beats, unknown_cycles);

    if (unknown_cycles != 0) begin
      $fatal(1, "FAIL: %0d cycles with an unknown control output", unknown_cycles);
    end
    if (output_beats == 0 || status_beats == 0) begin
      $fatal(1, "FAIL: no output or status transfer took place, so the outputs were never exercised");
    end
    $display("PASS: no control output unknown after reset");
    $finish;
  end

endmodule
