// The rotation buffer holds two 8-line bands, one in each bank of three macros, and fills one bank while
// the sequencer drains the other. The fill side writes each transposed word at tile * 8 + line and marks
// the bank full, with its frame's first and last band, when the band is complete. Each bank read lands
// in one register behind the macro select, and serializer A takes its next word two columns ahead with
// the old word's last pixel kept aside, while B takes the first pixel of its word straight from there.
// Above 1,024 words a bank has four macros for words 0 to 1,023 and a 64-word tail for the rest.
module dpp_rotbuf #(
  parameter int BAND_MAX = 720,
  localparam int WIDTH_BITS = $clog2(BAND_MAX + 1)
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         pipe_en,

  // Fill words from the transposer
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [2:0]   fill_line,
  input  logic         fill_frame_start,
  // Width and height are multiples of 8, so only their tile and band counts are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIDTH_BITS-1:0] fill_width,
  input  logic [11:0]  fill_height,
  /* verilator lint_on UNUSEDSIGNAL */

  // Banks
  output logic [1:0]   bank_full,
  output logic [1:0]   bank_first,
  output logic [1:0]   bank_last,
  input  logic         release_valid,
  input  logic         release_bank,

  // Slot from the sequencer
  input  logic         read_valid,
  input  logic         read_bank,
  input  logic [WIDTH_BITS-1:0] read_address,
  input  logic         a_load,
  input  logic         a_bank,
  input  logic         b_bank,
  input  logic         inject,
  input  logic [2:0]   column,

  // Serializer outputs, one stage after the slot's read
  output logic [31:0]  pixel_a,
  output logic [31:0]  pixel_b
);

  localparam int TILE_BITS = WIDTH_BITS - 3;
  localparam int SELECT_BITS = WIDTH_BITS - 8;
  localparam bit HAS_TAIL = BAND_MAX > 1024;
  localparam int HEAD_MACROS = HAS_TAIL ? 4 : (BAND_MAX + 255) / 256;
  localparam int MACROS = HEAD_MACROS + (HAS_TAIL ? 1 : 0);

  // Fill position
  logic                 fill_bank;
  logic [TILE_BITS-1:0] fill_tile;
  logic [8:0]           fill_band;
  logic                 accept;
  logic [TILE_BITS-1:0] tile;
  logic [8:0]           band;
  logic                 last_tile;
  logic                 band_done;

  assign fill_ready = !bank_full[fill_bank];
  assign accept = fill_valid && fill_ready;
  assign tile = fill_frame_start ? '0 : fill_tile;
  assign band = fill_frame_start ? '0 : fill_band;
  assign last_tile = tile == fill_width[WIDTH_BITS-1:3] - TILE_BITS'(1);
  assign band_done = fill_line == 3'd7 && last_tile;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fill_bank <= 1'b0;
      fill_tile <= '0;
      fill_band <= '0;
    end else if (accept) begin
      if (fill_line == 3'd7) begin
        fill_tile <= last_tile ? '0 : tile + TILE_BITS'(1);
      end else begin
        fill_tile <= tile;
      end
      fill_band <= band_done ? band + 9'd1 : band;
      if (band_done) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  // Full flags. A release leaves with its slot, after every read of the slots before it.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_full <= '0;
      bank_first <= '0;
      bank_last <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (accept && band_done && fill_bank == 1'(b)) begin
          bank_full[b] <= 1'b1;
          bank_first[b] <= band == '0;
          bank_last[b] <= band == fill_height[11:3] - 9'd1;
        end else if (pipe_en && release_valid && release_bank == 1'(b)) begin
          bank_full[b] <= 1'b0;
        end
      end
    end
  end

  // Read slot
  logic                  slot_read;
  logic                  slot_read_bank;
  logic [WIDTH_BITS-1:0] slot_address;
  logic                  slot_a_load;
  logic                  slot_a_bank;
  logic                  slot_b_bank;
  logic                  slot_inject;
  logic [2:0]            slot_column;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_read <= 1'b0;
      slot_a_load <= 1'b0;
      slot_inject <= 1'b0;
    end else if (pipe_en) begin
      slot_read <= read_valid;
      slot_a_load <= a_load;
      slot_inject <= inject;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_en) begin
      slot_read_bank <= read_bank;
      slot_address <= read_address;
      slot_a_bank <= a_bank;
      slot_b_bank <= b_bank;
      slot_column <= column;
    end
  end

  // Banks, each with its write register and its read register behind the macro select
  logic [255:0]             bank_word [2];
  logic [1:0]               read_ce;
  logic [HEAD_MACROS-1:0]   macro_ce [2];
  logic [HEAD_MACROS-1:0]   macro_we [2];
  logic [HEAD_MACROS-1:0]   macro_clock_enable [2];
  logic [8*HEAD_MACROS-1:0] macro_address [2];
  logic [255:0]             write_data [2];
  logic [256*MACROS-1:0]    macro_word [2];
  wire  [256*HEAD_MACROS-1:0] bank0_rdata;
  wire  [256*HEAD_MACROS-1:0] bank1_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                   write_strobe;
    logic [WIDTH_BITS-1:0]  write_address;
    logic                   write_clk;
    logic                   read_strobe;
    logic [SELECT_BITS-1:0] read_macro [8];
    logic                   word_clk;
    logic [HEAD_MACROS-1:0] macro_read;
    logic [HEAD_MACROS-1:0] macro_write;
    logic [255:0]           data;
    logic [255:0]           word;
    logic [255:0]           selected;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        write_strobe <= 1'b0;
      end else begin
        write_strobe <= accept && fill_bank == 1'(b);
      end
    end

    dpp_clock_gate u_write_gate (
      .clk(clk),
      .enable(accept && fill_bank == 1'(b)),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_address <= {tile, fill_line};
      data <= fill_data;
    end

    assign write_data[b] = data;

    // A read leaves on an enabled edge and its word is kept on the next edge, whatever pipe_en does.
    assign read_ce[b] = pipe_en && slot_read && slot_read_bank == 1'(b);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        read_strobe <= 1'b0;
      end else begin
        read_strobe <= read_ce[b];
      end
    end

    // The macro select is kept once for each 32-bit slice of the word, because one pair of flops driving
    // all 512 mux inputs missed the period on its buffer tree.
    always_ff @(posedge clk) begin
      if (read_ce[b]) begin
        for (int slice = 0; slice < 8; slice++) begin
          read_macro[slice] <= slot_address[WIDTH_BITS-1:8];
        end
      end
    end

    for (genvar m = 0; m < HEAD_MACROS; m++) begin : g_macro
      assign macro_read[m] = read_ce[b] && slot_address[WIDTH_BITS-1:8] == SELECT_BITS'(m);
      assign macro_write[m] = write_strobe && write_address[WIDTH_BITS-1:8] == SELECT_BITS'(m);
      assign macro_address[b][8*m +: 8] = macro_write[m] ? write_address[7:0] : slot_address[7:0];
    end

    assign macro_ce[b] = macro_read | macro_write;
    assign macro_we[b] = macro_write;

    // Macro clock enables, one cycle ahead of the access: the write of the word accepted now, or the
    // read of the slot that stands in the next cycle, whether or not pipe_en then lets it leave
    for (genvar m = 0; m < HEAD_MACROS; m++) begin : g_enable
      logic write_next;
      logic read_next;

      assign write_next = accept && fill_bank == 1'(b) && tile[TILE_BITS-1:5] == SELECT_BITS'(m);
      assign read_next = pipe_en ? read_valid && read_bank == 1'(b)
                                   && read_address[WIDTH_BITS-1:8] == SELECT_BITS'(m)
                                 : slot_read && slot_read_bank == 1'(b)
                                   && slot_address[WIDTH_BITS-1:8] == SELECT_BITS'(m);

      always_ff @(posedge clk) begin
        macro_clock_enable[b][m] <= write_next || read_next;
      end
    end

    dpp_clock_gate u_word_gate (
      .clk(clk),
      .enable(read_strobe),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    // Macro select. The tail, where there is one, comes in at the front of the mux.
    if (HAS_TAIL) begin : g_select
      always_comb begin
        for (int slice = 0; slice < 8; slice++) begin
          if (read_macro[slice][2]) begin
            selected[32*slice +: 32] = macro_word[b][1024 + 32*slice +: 32];
          end else if (read_macro[slice][1:0] == 2'd3) begin
            selected[32*slice +: 32] = macro_word[b][768 + 32*slice +: 32];
          end else if (read_macro[slice][1]) begin
            selected[32*slice +: 32] = macro_word[b][512 + 32*slice +: 32];
          end else if (read_macro[slice][0]) begin
            selected[32*slice +: 32] = macro_word[b][256 + 32*slice +: 32];
          end else begin
            selected[32*slice +: 32] = macro_word[b][32*slice +: 32];
          end
        end
      end
    end else begin : g_select
      always_comb begin
        for (int slice = 0; slice < 8; slice++) begin
          if (read_macro[slice][1]) begin
            selected[32*slice +: 32] = macro_word[b][512 + 32*slice +: 32];
          end else if (read_macro[slice][0]) begin
            selected[32*slice +: 32] = macro_word[b][256 + 32*slice +: 32];
          end else begin
            selected[32*slice +: 32] = macro_word[b][32*slice +: 32];
          end
        end
      end
    end

    always_ff @(posedge word_clk) begin
      word <= selected;
    end

    // Bank tail, words from 1,024 on, with its own clock enable register like the macros above
    if (HAS_TAIL) begin : g_tail
      logic         tail_read;
      logic         tail_write;
      logic         clock_enable;
      logic         write_next;
      logic         read_next;
      logic [255:0] rdata;

      assign tail_read = read_ce[b] && slot_address[10];
      assign tail_write = write_strobe && write_address[10];
      assign write_next = accept && fill_bank == 1'(b) && tile[7];
      assign read_next = pipe_en ? read_valid && read_bank == 1'(b) && read_address[10]
                                 : slot_read && slot_read_bank == 1'(b) && slot_address[10];

      always_ff @(posedge clk) begin
        clock_enable <= write_next || read_next;
      end

      dpp_sram_64x256 u_tail (
        .clk(clk),
        .clock_enable(clock_enable),
        .ce(tail_read || tail_write),
        .we(tail_write),
        .addr(tail_write ? write_address[5:0] : slot_address[5:0]),
        .wdata(data),
        .rdata(rdata),
        .scan_mode(scan_mode)
      );

      assign macro_word[b][1024 +: 256] = rdata;

      a_tail_read_write_apart: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
        !(tail_read && tail_write));
    end

    assign bank_word[b] = word;

    a_read_write_apart: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
      (macro_read & macro_write) == '0);

    a_read_full_bank: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
      read_ce[b] |-> bank_full[b]);

    a_write_free_bank: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
      accept && fill_bank == 1'(b) |-> !bank_full[b]);
  end

  dpp_sram_256x256 u_bank0_ram [HEAD_MACROS-1:0] (
    .clk(clk),
    .clock_enable(macro_clock_enable[0]),
    .ce(macro_ce[0]),
    .we(macro_we[0]),
    .addr(macro_address[0]),
    .wdata(write_data[0]),
    .rdata(bank0_rdata),
    .scan_mode(scan_mode)
  );

  assign macro_word[0][256*HEAD_MACROS-1:0] = bank0_rdata;

  dpp_sram_256x256 u_bank1_ram [HEAD_MACROS-1:0] (
    .clk(clk),
    .clock_enable(macro_clock_enable[1]),
    .ce(macro_ce[1]),
    .we(macro_we[1]),
    .addr(macro_address[1]),
    .wdata(write_data[1]),
    .rdata(bank1_rdata),
    .scan_mode(scan_mode)
  );

  assign macro_word[1][256*HEAD_MACROS-1:0] = bank1_rdata;

  // Serializer A: eight pixels and the last pixel of the word before, kept when the next word loads
  logic [255:0] a_word;
  logic [31:0]  a_last;
  logic         a_clk;

  dpp_clock_gate u_a_gate (
    .clk(clk),
    .enable(pipe_en && slot_a_load),
    .test_enable(scan_en),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_word <= bank_word[slot_a_bank];
  end

  logic         last_clk;

  dpp_clock_gate u_last_gate (
    .clk(clk),
    .enable(pipe_en && slot_inject && slot_column == 3'd6),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    a_last <= a_word[255:224];
  end

  // Serializer B: pixels 1 to 7, since pixel 0 comes from the bank register
  logic [223:0] b_rest;
  logic [255:0] b_word;
  logic         b_clk;

  dpp_clock_gate u_b_gate (
    .clk(clk),
    .enable(pipe_en && slot_inject && slot_column == 3'd0),
    .test_enable(scan_en),
    .gated_clk(b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_rest <= bank_word[slot_b_bank][255:32];
  end

  assign b_word = {b_rest, bank_word[slot_b_bank][31:0]};

  // Outputs
  logic pixel_clk;

  dpp_clock_gate u_pixel_gate (
    .clk(clk),
    .enable(pipe_en && slot_inject),
    .test_enable(scan_en),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_a <= slot_column == 3'd7 ? a_last : a_word[32*slot_column +: 32];
    pixel_b <= b_word[32*slot_column +: 32];
  end

endmodule
