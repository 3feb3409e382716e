// 8x8 transpose array. A tile's rows are written as lines of the array and read out across them, and the
// next tile's rows go into the lines that those reads free, so the write direction alternates on every tile
// and one array streams. Lines are freed in the read order of the tile before, which depends on its
// rotation, so a read is mirrored when the two tiles share a rotation.
module dpp_transpose #(
  parameter int BAND_MAX = 720,
  localparam int WIDTH_BITS = $clog2(BAND_MAX + 1)
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // Pixel rows from the tile port
  input  logic         pixel_valid,
  output logic         pixel_ready,
  input  logic [255:0] pixel_data,
  input  logic         pixel_first,
  input  logic         pixel_rotate_270,
  input  logic [WIDTH_BITS-1:0] pixel_width,
  input  logic [11:0]  pixel_height,

  // Rotated lines to the rotation buffer
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [255:0] fill_data,
  output logic [2:0]   fill_line,
  output logic         fill_frame_start,
  output logic [WIDTH_BITS-1:0] fill_width,
  output logic [11:0]  fill_height
);

  // Write side
  logic       write_columns;
  logic [2:0] write_row;
  logic       write_first;
  logic       write_taken;
  logic       tile_written;

  assign write_taken = pixel_valid & pixel_ready;
  assign tile_written = write_taken & (write_row == 3'd7);

  // Read side
  logic        reading;
  logic [2:0]  read_line;
  logic        read_rows;
  logic        read_rotate_270;
  logic        read_mirror;
  logic        read_first;
  logic [WIDTH_BITS-1:0] read_width;
  logic [11:0] read_height;
  logic        read_taken;

  assign read_taken = fill_valid & fill_ready;

  // Next state
  logic       write_columns_next;
  logic [2:0] write_row_next;
  logic       reading_next;
  logic [2:0] read_line_next;
  logic       read_rows_next;
  logic       read_rotate_270_next;

  assign write_columns_next = tile_written ? ~write_columns : write_columns;
  assign write_row_next = write_taken ? write_row + 3'd1 : write_row;
  assign read_rows_next = tile_written ? write_columns : read_rows;
  assign read_rotate_270_next = tile_written ? pixel_rotate_270 : read_rotate_270;

  always_comb begin
    reading_next = reading;
    read_line_next = read_line;
    if (tile_written) begin
      reading_next = 1'b1;
      read_line_next = 3'd0;
    end else if (read_taken) begin
      reading_next = read_line != 3'd7;
      read_line_next = read_line + 3'd1;
    end
  end

  // Lines in use, one-hot, chosen a cycle ahead to keep the decode off the array paths. Rows are written
  // in the read order of the tile on the read side, so that they only fill lines it has given up.
  logic [2:0] write_line_next;
  logic [2:0] array_line_next;
  logic [7:0] write_row_select;
  logic [7:0] write_column_select;
  logic [7:0] read_row_select;
  logic [7:0] read_column_select;

  assign write_line_next = read_rotate_270_next ? ~write_row_next : write_row_next;
  assign array_line_next = read_rotate_270_next ? ~read_line_next : read_line_next;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_row_select <= 8'd1;
      write_column_select <= 8'd0;
      read_row_select <= 8'd0;
      read_column_select <= 8'd0;
    end else begin
      write_row_select <= write_columns_next ? 8'd0 : 8'd1 << write_line_next;
      write_column_select <= write_columns_next ? 8'd1 << write_line_next : 8'd0;
      read_row_select <= read_rows_next ? 8'd1 << array_line_next : 8'd0;
      read_column_select <= read_rows_next ? 8'd0 : 8'd1 << array_line_next;
    end
  end

  // Flow control, from the next state so that pixel_ready is a register. The array's 64 cell gates take
  // a copy of it with the same next state, which keeps that load off the control logic's flop.
  logic cell_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pixel_ready <= 1'b1;
      cell_ready <= 1'b1;
    end else begin
      pixel_ready <= ~reading_next | (write_row_next < read_line_next);
      cell_ready <= ~reading_next | (write_row_next < read_line_next);
    end
  end

  // State registers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_columns <= 1'b0;
      write_row <= 3'd0;
      reading <= 1'b0;
      read_line <= 3'd0;
      read_rows <= 1'b0;
      read_rotate_270 <= 1'b0;
      read_mirror <= 1'b0;
      read_first <= 1'b0;
    end else begin
      write_columns <= write_columns_next;
      write_row <= write_row_next;
      reading <= reading_next;
      read_line <= read_line_next;
      read_rows <= read_rows_next;
      read_rotate_270 <= read_rotate_270_next;
      if (tile_written) begin
        read_mirror <= read_rotate_270 == pixel_rotate_270;
        read_first <= write_first;
      end
    end
  end

  // A tile's rotation and size travel with it, taken at its last row.
  always_ff @(posedge clk) begin
    if (write_taken && write_row == 3'd0) begin
      write_first <= pixel_first;
    end
    if (tile_written) begin
      read_width <= pixel_width;
      read_height <= pixel_height;
    end
  end

  a_ready_copy: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || scan_en)
    cell_ready == pixel_ready);

  // Array, one clock gate a cell
  logic [31:0] cells [8][8];

  for (genvar row = 0; row < 8; row++) begin : g_row
    for (genvar column = 0; column < 8; column++) begin : g_column
      logic        cell_clk;
      logic [31:0] content;

      dpp_clock_gate u_gate (
        .clk(clk),
        .enable(pixel_valid & cell_ready & (write_row_select[row] | write_column_select[column])),
        .test_enable(scan_en),
        .gated_clk(cell_clk)
      );

      always_ff @(posedge cell_clk) begin
        content <= write_columns ? pixel_data[32*row +: 32] : pixel_data[32*column +: 32];
      end

      assign cells[row][column] = content;
    end
  end

  // Line select and mirror
  logic [31:0] line_pixels [8];

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      line_pixels[position] = 32'd0;
      for (int line = 0; line < 8; line++) begin
        line_pixels[position] |= {32{read_row_select[line]}} & cells[line][position];
        line_pixels[position] |= {32{read_column_select[line]}} & cells[position][line];
      end
    end
  end

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      fill_data[32*pixel +: 32] = read_mirror ? line_pixels[7 - pixel] : line_pixels[pixel];
    end
  end

  assign fill_valid = reading;
  assign fill_line = read_line;
  assign fill_frame_start = read_first & (read_line == 3'd0);
  assign fill_width = read_width;
  assign fill_height = read_height;

endmodule
