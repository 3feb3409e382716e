// Tile port. Beats land in a two-entry skid with a registered ready, and the head beat is decoded by its
// tag: pixel rows go to the transposer, configuration writes and reads to the register block. A frame
// start or a write waits while the staged configuration is pending, a read waits for room in the status
// queue, and rows outside a frame are dropped. The frame's size and rotation are taken at its first row.
module dpp_tile_in #(
  parameter int BAND_MAX = 720,
  localparam int WIDTH_BITS = $clog2(BAND_MAX + 1)
) (
  input  logic         clk,
  // rst_sync_n clears the handshake register asynchronously and every other register synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_sync_n,
  input  logic         rst_port_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         scan_en,

  // Tile stream
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [1:0]   tile_tag,
  input  logic [255:0] tile_data,

  // Register block
  input  logic         cfg_pending,
  input  logic         cfg_rotate_270,
  input  logic [WIDTH_BITS-1:0] cfg_src_width,
  input  logic [11:0]  cfg_src_height,
  input  logic         read_space,
  output logic         frame_start,
  output logic         config_write,
  output logic         config_read,
  output logic [7:0]   config_address,
  output logic [29:0]  config_value,

  // Pixel rows to the transposer
  output logic         pixel_valid,
  input  logic         pixel_ready,
  output logic [255:0] pixel_data,
  output logic         pixel_first,
  output logic         pixel_rotate_270,
  output logic [WIDTH_BITS-1:0] pixel_width,
  output logic [11:0]  pixel_height
);

  localparam logic [1:0] TAG_ROW = 2'd0;
  localparam logic [1:0] TAG_FIRST_ROW = 2'd1;
  localparam logic [1:0] TAG_WRITE = 2'd2;
  localparam logic [1:0] TAG_READ = 2'd3;

  // Skid control
  logic head_valid;
  logic skid_valid;
  logic skid_valid_next;
  logic push;
  logic pop;
  logic head_load;

  assign push = tile_valid & tile_ready;
  assign head_load = ~head_valid | pop;
  assign skid_valid_next = head_load ? 1'b0 : (skid_valid | push);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | push;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // Ready register
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= ~skid_valid_next;
    end
  end

  // Skid data
  logic         head_clk;
  logic         skid_clk;
  logic [1:0]   head_tag;
  logic [255:0] head_data;
  logic [1:0]   skid_tag;
  logic [255:0] skid_data;

  dpp_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load & (skid_valid | push)),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  dpp_clock_gate u_skid_gate (
    .clk(clk),
    .enable(push & ~head_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_tag <= skid_valid ? skid_tag : tile_tag;
    head_data <= skid_valid ? skid_data : tile_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_tag <= tile_tag;
    skid_data <= tile_data;
  end

  // Tag decode
  logic in_frame;
  logic is_first;
  logic drop;
  logic row_taken;

  assign is_first = head_tag == TAG_FIRST_ROW;
  assign pixel_valid = head_valid & (is_first ? ~cfg_pending : (head_tag == TAG_ROW) & in_frame);
  assign drop = head_valid & (head_tag == TAG_ROW) & ~in_frame;
  assign config_write = head_valid & (head_tag == TAG_WRITE) & ~cfg_pending;
  assign config_read = head_valid & (head_tag == TAG_READ) & read_space;
  assign row_taken = pixel_valid & pixel_ready;
  assign frame_start = row_taken & is_first;
  assign pop = row_taken | drop | config_write | config_read;

  assign config_address = head_data[7:0];
  assign config_value = head_data[61:32];

  // Frame geometry
  logic                  frame_rotate_270;
  logic [WIDTH_BITS-1:0] frame_width;
  logic [11:0]           frame_height;
  logic [WIDTH_BITS-1:0] column;
  logic [8:0]            band;
  logic                  band_end;
  logic                  frame_end;

  assign band_end = column == frame_width - WIDTH_BITS'(1);
  assign frame_end = band_end & (band == frame_height[11:3] - 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      in_frame <= 1'b0;
    end else if (row_taken) begin
      in_frame <= is_first | ~frame_end;
    end
  end

  // Frame geometry and fill position move only with a pixel row, and a frame starts on one.
  logic position_clk;

  dpp_clock_gate u_position_gate (
    .clk(clk),
    .enable(row_taken),
    .test_enable(scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (frame_start) begin
      frame_rotate_270 <= cfg_rotate_270;
      frame_width <= cfg_src_width;
      frame_height <= cfg_src_height;
      column <= WIDTH_BITS'(1);
      band <= 9'd0;
    end else begin
      if (band_end) begin
        column <= '0;
        band <= band + 9'd1;
      end else begin
        column <= column + WIDTH_BITS'(1);
      end
    end
  end

  // Row to the transposer. The frame's rotation and size hold from its second row on, which is early
  // enough because the transposer takes them at the last row of each tile.
  assign pixel_data = head_data;
  assign pixel_first = is_first;
  assign pixel_rotate_270 = frame_rotate_270;
  assign pixel_width = frame_width;
  assign pixel_height = frame_height;

  // Checks
  push_into_empty_skid : assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1) push |-> ~skid_valid);

endmodule
