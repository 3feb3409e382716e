// The vertical filter turns four lines of the window into one column in every slot that injects one.
// The older lines come from three line buffers, each read a word of four pixels ahead with the word's
// last pixel kept aside, and new lines from the bank are gathered into words for the slots that the
// sequencer names, so a macro sees at most one read and one write every four columns. The taps then go
// through the multipliers, two adder levels, rounding and the clamps, beside the fields for the
// horizontal filter. Lines longer than 1,024 pixels keep words 0 to 255 in the line buffers and the rest
// in a line store beside each, which the vertical filter reads in place of the word register.
module dpp_vfilter #(
  parameter int SIDE_WIDTH = 10,
  parameter int SIDE_EMIT = 6,
  parameter int PRODUCT_STAGES = 3,
  parameter int BAND_MAX = 720,
  localparam int WIDTH_BITS = $clog2(BAND_MAX + 1)
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic                  pipe_en,

  // Coefficient bus
  input  logic                  coef_write,
  input  logic                  coef_read,
  input  logic [7:0]            coef_address,
  input  logic [9:0]            coef_data,
  input  logic                  coef_take,
  output logic [9:0]            vcoef_read_data,

  // Slot from the sequencer
  input  logic                  inject,
  input  logic [WIDTH_BITS-1:0] column,
  input  logic                  buffer_read,
  input  logic [2:0]            buffer_read_mask,
  input  logic [WIDTH_BITS-3:0] buffer_read_address,
  input  logic                  buffer_write_a,
  input  logic                  buffer_write_b,
  input  logic [1:0]            buffer_slot_a,
  input  logic [1:0]            buffer_slot_b,
  input  logic [11:0]           tap_source,
  input  logic [3:0]            phase,
  input  logic [SIDE_WIDTH-1:0] side_in,

  // Bank lines, one stage after the slot
  input  logic [31:0]           pixel_a,
  input  logic [31:0]           pixel_b,

  // Filtered column
  output logic [39:0]           v_pixel,
  output logic [SIDE_WIDTH-1:0] side_out
);

  // Coefficient bus, registered again on arrival because the configuration unit sits across the macro
  // columns. Reads keep their own address register, so the read mux shares no logic with the write decode.
  logic       bus_write;
  logic       bus_read;
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic [9:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bus_write <= 1'b0;
      bus_read <= 1'b0;
    end else begin
      bus_write <= coef_write;
      bus_read <= coef_read;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= coef_address;
    read_address <= coef_address;
    write_data <= coef_data;
  end

  // Coefficient tables. The staged entries clear to 0 through their own clock gates, and every entry
  // takes the same cleared input, so the clear costs one gate for each bit of the data. The clear is a
  // local register one cycle behind the reset, which keeps the gates' enables and the data off the reset
  // tree. Nothing reads the tables that early after a reset.
  logic       table_clear;
  logic [9:0] entry_data;
  logic [9:0] staged [16][4];
  logic [9:0] active [16][4];
  logic       active_clk;

  for (genvar p = 0; p < 16; p++) begin : g_phase
    for (genvar k = 0; k < 4; k++) begin : g_tap
      logic       entry_clk;
      logic [9:0] entry;

      dpp_clock_gate u_entry_gate (
        .clk(clk),
        .enable(bus_write && write_address == 8'(64 + 4 * p + k) || table_clear),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= entry_data;
      end

      assign staged[p][k] = entry;
    end
  end

  always_ff @(posedge clk) begin
    table_clear <= !rst_sync_n;
  end

  assign entry_data = table_clear ? '0 : write_data;

  dpp_clock_gate u_active_gate (
    .clk(clk),
    .enable(coef_take),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= staged;
  end

  // Reads return one cycle after the bus register. The read data has no reset, because synthesis folded
  // one into the whole read mux, and the configuration unit takes the data only in the last stage of a
  // read, long after a reset has cleared the bus register.
  always_ff @(posedge clk) begin
    vcoef_read_data <= bus_read && read_address[7:6] == 2'b01 ? staged[read_address[5:2]][read_address[1:0]] : '0;
  end

  // A write still on the bus at the copy would miss the active table.
  a_write_before_take: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    coef_take |-> !bus_write && !coef_write);

  localparam int WORD_BITS = WIDTH_BITS - 2;

  // Slot, first stage
  logic                  slot_inject;
  logic [WIDTH_BITS-1:0] slot_column;
  logic                  slot_read;
  logic [2:0]            slot_mask;
  logic [WORD_BITS-1:0]  slot_address;
  logic                  slot_write_a;
  logic                  slot_write_b;
  logic [1:0]            slot_a;
  logic [1:0]            slot_b;
  logic [11:0]           slot_taps;
  logic [3:0]            slot_phase;
  logic [SIDE_WIDTH-1:0] slot_side;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_inject <= 1'b0;
      slot_read <= 1'b0;
      slot_side <= '0;
    end else if (pipe_en) begin
      slot_inject <= inject;
      slot_read <= buffer_read;
      slot_side <= side_in;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_en) begin
      slot_column <= column;
      slot_mask <= buffer_read_mask;
      slot_address <= buffer_read_address;
      slot_write_a <= buffer_write_a;
      slot_write_b <= buffer_write_b;
      slot_a <= buffer_slot_a;
      slot_b <= buffer_slot_b;
      slot_taps <= tap_source;
      slot_phase <= phase;
    end
  end

  // Second stage: line-buffer pixels here, bank pixels from the rotation buffer
  logic                  gather_inject;
  logic [WIDTH_BITS-1:0] gather_column;
  logic                  gather_write_a;
  logic                  gather_write_b;
  logic [1:0]            gather_a;
  logic [1:0]            gather_b;
  logic [11:0]           gather_taps;
  logic [3:0]            gather_phase;
  logic [SIDE_WIDTH-1:0] gather_side;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      gather_inject <= 1'b0;
      gather_side <= '0;
    end else if (pipe_en) begin
      gather_inject <= slot_inject;
      gather_side <= slot_side;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_en) begin
      gather_column <= slot_column;
      gather_write_a <= slot_write_a;
      gather_write_b <= slot_write_b;
      gather_a <= slot_a;
      gather_b <= slot_b;
      gather_taps <= slot_taps;
      gather_phase <= slot_phase;
    end
  end

  // New lines, gathered four pixels to a word with pixel 0 in the low bits
  logic [95:0] gathered_a;
  logic [95:0] gathered_b;
  logic        gathered_clk;
  logic        word_end;

  assign word_end = gather_inject && gather_column[1:0] == 2'd3;

  dpp_clock_gate u_gathered_gate (
    .clk(clk),
    .enable(pipe_en && gather_inject && (gather_write_a || gather_write_b)),
    .test_enable(scan_en),
    .gated_clk(gathered_clk)
  );

  always_ff @(posedge gathered_clk) begin
    gathered_a <= {pixel_a, gathered_a[95:32]};
    gathered_b <= {pixel_b, gathered_b[95:32]};
  end

  // Words 0 to 255 of a line are in its line buffer, and the line store holds the rest.
  logic buffer_head_read;
  logic slot_head_read;
  logic slot_head_column;
  logic gather_head_column;

  if (BAND_MAX > 1024) begin : g_head
    assign buffer_head_read = !buffer_read_address[WORD_BITS-1];
    assign slot_head_read = !slot_address[WORD_BITS-1];
    assign slot_head_column = !slot_column[WIDTH_BITS-1];
    assign gather_head_column = !gather_column[WIDTH_BITS-1];
  end else begin : g_head
    assign buffer_head_read = 1'b1;
    assign slot_head_read = 1'b1;
    assign slot_head_column = 1'b1;
    assign gather_head_column = 1'b1;
  end

  // Line buffers
  logic [2:0]   buffer_ce;
  logic [2:0]   buffer_we;
  logic [2:0]   buffer_clock_enable;
  logic [23:0]  buffer_address;
  logic [383:0] buffer_wdata;
  wire  [383:0] buffer_rdata;
  logic [2:0]   buffer_reading;
  logic [2:0]   buffer_writing;
  logic [31:0]  line_pixel [3];

  logic         last_clk;

  dpp_clock_gate u_last_gate (
    .clk(clk),
    .enable(pipe_en && slot_inject && slot_column[1:0] == 2'd2),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic         take_a;
    logic         take_b;
    logic         read_strobe;
    logic         word_clk;
    logic [127:0] word;
    logic [31:0]  last;
    logic         pixel_clk;
    logic [31:0]  pixel;
    logic [127:0] current;

    assign take_a = gather_write_a && gather_a == 2'(s);
    assign take_b = gather_write_b && gather_b == 2'(s);
    assign buffer_reading[s] = pipe_en && slot_read && slot_mask[s] && slot_head_read;
    assign buffer_writing[s] = pipe_en && word_end && (take_a || take_b) && gather_head_column;
    assign buffer_ce[s] = buffer_reading[s] || buffer_writing[s];
    assign buffer_we[s] = buffer_writing[s];

    // Clock enable of the line buffer, one cycle ahead of the access: the read or the write that the
    // slot and gather registers will hold in the next cycle, whether or not pipe_en then lets it go
    logic read_next;
    logic write_next;

    assign read_next = pipe_en ? buffer_read && buffer_read_mask[s] && buffer_head_read
                               : slot_read && slot_mask[s] && slot_head_read;
    assign write_next = pipe_en ? slot_inject && slot_column[1:0] == 2'd3 && slot_head_column
                                  && (slot_write_a && slot_a == 2'(s) || slot_write_b && slot_b == 2'(s))
                                : word_end && (take_a || take_b) && gather_head_column;

    always_ff @(posedge clk) begin
      buffer_clock_enable[s] <= read_next || write_next;
    end
    assign buffer_address[8*s +: 8] = buffer_writing[s] ? gather_column[9:2] : slot_address[7:0];
    assign buffer_wdata[128*s +: 128] = take_a ? {pixel_a, gathered_a} : {pixel_b, gathered_b};

    // Read data is kept on the edge after the read, whatever pipe_en does.
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        read_strobe <= 1'b0;
      end else begin
        read_strobe <= buffer_reading[s];
      end
    end

    dpp_clock_gate u_word_gate (
      .clk(clk),
      .enable(read_strobe),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= buffer_rdata[128*s +: 128];
    end

    // Word of the column in the slot stage: the word register, or the line store's half registers for a
    // word from 256 on
    if (BAND_MAX > 1024) begin : g_tail
      logic         slot_write;
      logic [127:0] tail_word;

      assign slot_write = slot_write_a && slot_a == 2'(s) || slot_write_b && slot_b == 2'(s);

      dpp_line_store u_line_store (
        .clk(clk),
        .rst_sync_n(rst_sync_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .pipe_en(pipe_en),
        .slot_inject(slot_inject),
        .slot_phase(slot_column[1:0]),
        .slot_word(slot_column[5:2]),
        .slot_tail_word(slot_column[WIDTH_BITS-1]),
        .slot_tail_slot(slot_column[WIDTH_BITS-1] || slot_column[WIDTH_BITS-2:2] == '1),
        .slot_reads(slot_mask[s]),
        .slot_read(slot_read && slot_mask[s] && !slot_head_read),
        .slot_read_word(slot_address[3:0]),
        .slot_write(slot_write),
        .slot_write_a(slot_write_a && slot_a == 2'(s)),
        .gather_inject(gather_inject),
        .gather_phase(gather_column[1:0]),
        .gathered_a(gathered_a[95:32]),
        .gathered_b(gathered_b[95:32]),
        .word(tail_word)
      );

      assign current = slot_column[WIDTH_BITS-1] ? tail_word : word;
    end else begin : g_tail
      assign current = word;
    end

    // The next word lands on the edge after the third pixel, so the fourth is kept here.
    always_ff @(posedge last_clk) begin
      last <= current[127:96];
    end

    dpp_clock_gate u_pixel_gate (
      .clk(clk),
      .enable(pipe_en && slot_inject),
      .test_enable(scan_en),
      .gated_clk(pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      pixel <= slot_column[1:0] == 2'd3 ? last : current[32*slot_column[1:0] +: 32];
    end

    assign line_pixel[s] = pixel;
  end

  dpp_sram_256x128 u_line_ram [2:0] (
    .clk(clk),
    .clock_enable(buffer_clock_enable),
    .ce(buffer_ce),
    .we(buffer_we),
    .addr(buffer_address),
    .wdata(buffer_wdata),
    .rdata(buffer_rdata),
    .scan_mode(scan_mode)
  );

  // Third stage: taps widened to 10 bits, and the phase's coefficients once for each channel
  function automatic logic [9:0] widen(input logic [7:0] value);
    return {value, value[7:6]};
  endfunction

  function automatic logic [31:0] pick(input logic [2:0] code, input logic [31:0] line_0,
                                       input logic [31:0] line_1, input logic [31:0] line_2,
                                       input logic [31:0] bank_a, input logic [31:0] bank_b);
    case (code)
      3'd0: return line_0;
      3'd1: return line_1;
      3'd2: return line_2;
      3'd3: return bank_a;
      default: return bank_b;
    endcase
  endfunction

  logic [31:0]           source [4];
  logic [39:0]           tap [4];
  logic [9:0]            coef [4][4];
  logic                  tap_inject;
  logic [SIDE_WIDTH-1:0] tap_side;
  logic                  tap_clk;

  for (genvar k = 0; k < 4; k++) begin : g_source
    assign source[k] = pick(gather_taps[3*k +: 3], line_pixel[0], line_pixel[1], line_pixel[2], pixel_a, pixel_b);
  end

  dpp_clock_gate u_tap_gate (
    .clk(clk),
    .enable(pipe_en && gather_inject),
    .test_enable(scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int channel = 0; channel < 4; channel++) begin
        tap[k][10*channel +: 10] <= widen(source[k][8*channel +: 8]);
        coef[channel][k] <= active[gather_phase][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tap_inject <= 1'b0;
      tap_side <= '0;
    end else if (pipe_en) begin
      tap_inject <= gather_inject;
      tap_side <= gather_side;
    end
  end

  // Products. Each multiplier stage loads only with an injected column, the first one edge after the
  // taps.
  logic [19:0]               product [4][4];
  logic [PRODUCT_STAGES-1:0] product_inject;
  logic [SIDE_WIDTH-1:0]     product_side [PRODUCT_STAGES];
  logic [PRODUCT_STAGES-1:0] product_load;

  assign product_load = {product_inject[PRODUCT_STAGES-2:0], tap_inject};

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    for (genvar k = 0; k < 4; k++) begin : g_product
      dpp_mul #(
        .A_WIDTH(10),
        .B_WIDTH(10),
        .A_SIGNED(1'b0),
        .B_SIGNED(1'b1),
        .STAGES(PRODUCT_STAGES),
        .GATE_STAGES(1'b1)
      ) u_mul (
        .clk(clk),
        .scan_en(scan_en),
        .enable(pipe_en),
        .valid(product_load),
        .a(tap[k][10*channel +: 10]),
        .b(coef[channel][k]),
        .product(product[channel][k])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      product_inject <= '0;
      for (int i = 0; i < PRODUCT_STAGES; i++) begin
        product_side[i] <= '0;
      end
    end else if (pipe_en) begin
      product_inject <= {product_inject[PRODUCT_STAGES-2:0], tap_inject};
      product_side[0] <= tap_side;
      for (int i = 1; i < PRODUCT_STAGES; i++) begin
        product_side[i] <= product_side[i-1];
      end
    end
  end

  // Adder levels, with the rounding constant in the second
  logic signed [20:0]    pair [4][2];
  logic signed [21:0]    total [4];
  logic                  pair_inject;
  logic                  total_inject;
  logic [SIDE_WIDTH-1:0] pair_side;
  logic [SIDE_WIDTH-1:0] total_side;
  logic                  pair_clk;
  logic                  total_clk;

  dpp_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pipe_en && product_inject[PRODUCT_STAGES-1]),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  dpp_clock_gate u_total_gate (
    .clk(clk),
    .enable(pipe_en && pair_inject),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      pair[channel][0] <= 21'($signed(product[channel][0])) + 21'($signed(product[channel][1]));
      pair[channel][1] <= 21'($signed(product[channel][2])) + 21'($signed(product[channel][3]));
    end
  end

  always_ff @(posedge total_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      total[channel] <= 22'(pair[channel][0]) + 22'(pair[channel][1]) + 22'sd128;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pair_inject <= 1'b0;
      total_inject <= 1'b0;
      pair_side <= '0;
      total_side <= '0;
    end else if (pipe_en) begin
      pair_inject <= product_inject[PRODUCT_STAGES-1];
      total_inject <= pair_inject;
      pair_side <= product_side[PRODUCT_STAGES-1];
      total_side <= pair_side;
    end
  end

  // Rounding, clamp to 0 to 1023, then each colour to its alpha
  logic [9:0] clamped [4];
  logic       out_clk;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      if (total[channel][21]) begin
        clamped[channel] = '0;
      end else if (total[channel][20:18] != '0) begin
        clamped[channel] = 10'd1023;
      end else begin
        clamped[channel] = total[channel][17:8];
      end
    end
  end

  dpp_clock_gate u_out_gate (
    .clk(clk),
    .enable(pipe_en && total_inject),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    v_pixel[39:30] <= clamped[3];
    for (int channel = 0; channel < 3; channel++) begin
      v_pixel[10*channel +: 10] <= clamped[channel] < clamped[3] ? clamped[channel] : clamped[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      side_out <= '0;
    end else if (pipe_en) begin
      side_out <= total_side;
    end
  end

  // Invariants: no macro read and written in one cycle, and no word of a slot written before this
  // pass has read it
  logic [2:0]           pass_reads;
  logic [WORD_BITS-1:0] read_upto [3];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pass_reads <= '0;
    end else if (pipe_en && slot_read) begin
      for (int s = 0; s < 3; s++) begin
        if (slot_address == '0) begin
          pass_reads[s] <= slot_mask[s];
        end
        if (slot_mask[s]) begin
          read_upto[s] <= slot_address;
        end
      end
    end
  end

  a_read_write_apart: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    (buffer_reading & buffer_writing) == '0);

  for (genvar s = 0; s < 3; s++) begin : g_check
    a_read_before_write: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
      buffer_writing[s] && pass_reads[s] |-> read_upto[s] >= gather_column[WIDTH_BITS-1:2]);
  end

  // A tail word's read leaves the slot one column before a head word's would, on phase 1.
  if (BAND_MAX > 1024) begin : g_tail_check
    a_tail_read_ahead: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
      slot_read && slot_inject |-> slot_column[1:0] == (slot_head_read ? 2'd2 : 2'd1));
  end

  // No column is filtered with another frame's table: when the table is taken, no column at all is
  // still on its way to the coefficient register.
  a_take_after_columns: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    coef_take |-> !inject && !slot_inject && !gather_inject);

  // The horizontal filter takes its table on the same coef_take, so no emit for it may still be in the
  // side fields here. It checks the last field, side_out, itself.
  a_take_after_emits: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    coef_take |-> !side_in[SIDE_EMIT] && !slot_side[SIDE_EMIT] && !gather_side[SIDE_EMIT]
                  && !tap_side[SIDE_EMIT] && !pair_side[SIDE_EMIT] && !total_side[SIDE_EMIT]);

  for (genvar i = 0; i < PRODUCT_STAGES; i++) begin : g_take_check
    a_take_after_product_emits: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
      coef_take |-> !product_side[i][SIDE_EMIT]);
  end

endmodule
