// The horizontal filter keeps the last HTAPS columns in a window and emits a layer pixel when the
// sequencer says so. Column 0 fills the whole window and a replicated shift repeats the newest pixel,
// which gives the left and right edges. On an emit the phase's coefficients are registered once for
// each channel, and the taps go through the multipliers, the adder tree, rounding and the clamps to
// the layer FIFO, which always has room because the sequencer holds a credit for each emit.
module dpp_hfilter #(
  parameter int HTAPS = 4,
  parameter int PRODUCT_STAGES = 3
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        pipe_en,

  // Coefficient bus
  input  logic        coef_write,
  input  logic        coef_read,
  input  logic [7:0]  coef_address,
  input  logic [9:0]  coef_data,
  input  logic        coef_take,
  output logic [9:0]  hcoef_read_data,

  // Filtered column and the sequencer's fields for it
  input  logic [39:0] v_pixel,
  input  logic        shift,
  input  logic        first,
  input  logic        replicate,
  input  logic        emit,
  input  logic [3:0]  phase,
  input  logic        eol,
  input  logic        eof,

  // Layer pixels
  output logic        layer_valid,
  output logic [39:0] layer_pixel,
  output logic        layer_eol,
  output logic        layer_eof
);

  localparam int PAIRS = (HTAPS + 1) / 2;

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
  logic [9:0] staged [16][HTAPS];
  logic [9:0] active [16][HTAPS];
  logic       active_clk;

  for (genvar p = 0; p < 16; p++) begin : g_phase
    for (genvar k = 0; k < HTAPS; k++) begin : g_tap
      logic       entry_clk;
      logic [9:0] entry;

      dpp_clock_gate u_entry_gate (
        .clk(clk),
        .enable(bus_write && write_address == 8'(128 + 8 * p + k) || table_clear),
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
  logic       in_range;
  logic [9:0] read_value;

  assign in_range = read_address[7] && read_address[2:0] < 3'(HTAPS);

  always_comb begin
    read_value = '0;
    for (int k = 0; k < HTAPS; k++) begin
      if (read_address[2:0] == 3'(k)) begin
        read_value = staged[read_address[6:3]][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    hcoef_read_data <= bus_read && in_range ? read_value : '0;
  end

  // A write still on the bus at the copy would miss the active table.
  a_write_before_take: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    coef_take |-> !bus_write && !coef_write);

  // Window, newest pixel last
  logic [39:0] window [HTAPS];
  logic        window_clk;

  dpp_clock_gate u_window_gate (
    .clk(clk),
    .enable(pipe_en && (shift || replicate)),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int k = 0; k < HTAPS - 1; k++) begin
      window[k] <= first ? v_pixel : window[k+1];
    end
    window[HTAPS-1] <= shift ? v_pixel : window[HTAPS-1];
  end

  // Coefficients of the emitted pixel, once for each channel
  logic [9:0] coef [4][HTAPS];
  logic       coef_clk;
  logic       tap_emit;
  logic       tap_eol;
  logic       tap_eof;

  dpp_clock_gate u_coef_gate (
    .clk(clk),
    .enable(pipe_en && emit),
    .test_enable(scan_en),
    .gated_clk(coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      coef[channel] <= active[phase];
    end
  end

  // No pixel is filtered with another frame's table: when the table is taken, no emit is on its way to
  // the coefficient register. Here that is the last side field, and the vertical filter checks the rest.
  a_take_after_emits: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    coef_take |-> !emit);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tap_emit <= 1'b0;
      tap_eol <= 1'b0;
      tap_eof <= 1'b0;
    end else if (pipe_en) begin
      tap_emit <= emit;
      tap_eol <= eol;
      tap_eof <= eof;
    end
  end

  // Products. The window shifts in every cycle at 2:1 but emits in every second one, so each multiplier
  // stage loads only with an emit, the first one edge after the coefficients.
  logic [19:0]               product [4][HTAPS];
  logic [PRODUCT_STAGES-1:0] product_emit;
  logic [PRODUCT_STAGES-1:0] product_eol;
  logic [PRODUCT_STAGES-1:0] product_eof;
  logic [PRODUCT_STAGES-1:0] product_load;

  assign product_load = {product_emit[PRODUCT_STAGES-2:0], tap_emit};

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    for (genvar k = 0; k < HTAPS; k++) begin : g_product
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
        .a(window[k][10*channel +: 10]),
        .b(coef[channel][k]),
        .product(product[channel][k])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      product_emit <= '0;
      product_eol <= '0;
      product_eof <= '0;
    end else if (pipe_en) begin
      product_emit <= {product_emit[PRODUCT_STAGES-2:0], tap_emit};
      product_eol <= {product_eol[PRODUCT_STAGES-2:0], tap_eol};
      product_eof <= {product_eof[PRODUCT_STAGES-2:0], tap_eof};
    end
  end

  // Adder tree, one level a stage and one level for each doubling of the taps: pairs of products, then
  // with more than four taps sums of pairs, and last the two remaining terms with the rounding constant.
  // The pairs take two stages, the low 11 bits with their carry and then the rest, because the whole
  // 21-bit sum missed the period. The sequencer's drain and announce delays count the same stages.
  localparam int LEVELS = $clog2(HTAPS);
  localparam int LOW_BITS = 11;

  logic [LOW_BITS:0]           low_sum [4][PAIRS];
  logic signed [19-LOW_BITS:0] high_left [4][PAIRS];
  logic signed [19-LOW_BITS:0] high_right [4][PAIRS];
  logic                        low_emit;
  logic                        low_eol;
  logic                        low_eof;
  logic                        low_clk;

  dpp_clock_gate u_low_gate (
    .clk(clk),
    .enable(pipe_en && product_emit[PRODUCT_STAGES-1]),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      for (int i = 0; i < PAIRS; i++) begin
        high_left[channel][i] <= product[channel][2*i][19:LOW_BITS];
        if (2 * i + 1 < HTAPS) begin
          low_sum[channel][i] <= {1'b0, product[channel][2*i][LOW_BITS-1:0]}
                               + {1'b0, product[channel][2*i+1][LOW_BITS-1:0]};
          high_right[channel][i] <= product[channel][2*i+1][19:LOW_BITS];
        end else begin
          low_sum[channel][i] <= {1'b0, product[channel][2*i][LOW_BITS-1:0]};
          high_right[channel][i] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      low_emit <= 1'b0;
      low_eol <= 1'b0;
      low_eof <= 1'b0;
    end else if (pipe_en) begin
      low_emit <= product_emit[PRODUCT_STAGES-1];
      low_eol <= product_eol[PRODUCT_STAGES-1];
      low_eof <= product_eof[PRODUCT_STAGES-1];
    end
  end

  logic signed [20:0] pair [4][PAIRS];
  logic               pair_emit;
  logic               pair_eol;
  logic               pair_eof;
  logic               pair_clk;

  dpp_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pipe_en && low_emit),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      for (int i = 0; i < PAIRS; i++) begin
        pair[channel][i][LOW_BITS-1:0] <= low_sum[channel][i][LOW_BITS-1:0];
        pair[channel][i][20:LOW_BITS] <= (20-LOW_BITS+1)'(high_left[channel][i]) + (20-LOW_BITS+1)'(high_right[channel][i])
                                        + (20-LOW_BITS+1)'(low_sum[channel][i][LOW_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pair_emit <= 1'b0;
      pair_eol <= 1'b0;
      pair_eof <= 1'b0;
    end else if (pipe_en) begin
      pair_emit <= low_emit;
      pair_eol <= low_eol;
      pair_eof <= low_eof;
    end
  end

  // The two terms of the last level
  logic signed [21:0] left [4];
  logic signed [21:0] right [4];
  logic               last_emit;
  logic               last_eol;
  logic               last_eof;

  if (LEVELS > 2) begin : g_quad
    localparam int QUADS = (PAIRS + 1) / 2;

    logic signed [21:0] quad [4][QUADS];
    logic               quad_emit;
    logic               quad_eol;
    logic               quad_eof;
    logic               quad_clk;

    dpp_clock_gate u_quad_gate (
      .clk(clk),
      .enable(pipe_en && pair_emit),
      .test_enable(scan_en),
      .gated_clk(quad_clk)
    );

    always_ff @(posedge quad_clk) begin
      for (int channel = 0; channel < 4; channel++) begin
        for (int i = 0; i < QUADS; i++) begin
          if (2 * i + 1 < PAIRS) begin
            quad[channel][i] <= 22'(pair[channel][2*i]) + 22'(pair[channel][2*i+1]);
          end else begin
            quad[channel][i] <= 22'(pair[channel][2*i]);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        quad_emit <= 1'b0;
        quad_eol <= 1'b0;
        quad_eof <= 1'b0;
      end else if (pipe_en) begin
        quad_emit <= pair_emit;
        quad_eol <= pair_eol;
        quad_eof <= pair_eof;
      end
    end

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      assign left[channel] = quad[channel][0];
      assign right[channel] = quad[channel][1];
    end

    assign last_emit = quad_emit;
    assign last_eol = quad_eol;
    assign last_eof = quad_eof;
  end else begin : g_pairs
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      assign left[channel] = 22'(pair[channel][0]);
      assign right[channel] = 22'(pair[channel][1]);
    end

    assign last_emit = pair_emit;
    assign last_eol = pair_eol;
    assign last_eof = pair_eof;
  end

  logic signed [22:0] total [4];
  logic               total_emit;
  logic               total_eol;
  logic               total_eof;
  logic               total_clk;

  dpp_clock_gate u_total_gate (
    .clk(clk),
    .enable(pipe_en && last_emit),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      total[channel] <= 23'(left[channel]) + 23'(right[channel]) + 23'sd128;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      total_emit <= 1'b0;
      total_eol <= 1'b0;
      total_eof <= 1'b0;
    end else if (pipe_en) begin
      total_emit <= last_emit;
      total_eol <= last_eol;
      total_eof <= last_eof;
    end
  end

  // Rounding, clamp to 0 to 1023, then each colour to its alpha
  logic [9:0] clamped [4];
  logic       out_clk;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      if (total[channel][22]) begin
        clamped[channel] = '0;
      end else if (total[channel][21:18] != '0) begin
        clamped[channel] = 10'd1023;
      end else begin
        clamped[channel] = total[channel][17:8];
      end
    end
  end

  dpp_clock_gate u_out_gate (
    .clk(clk),
    .enable(pipe_en && total_emit),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    layer_pixel[39:30] <= clamped[3];
    for (int channel = 0; channel < 3; channel++) begin
      layer_pixel[10*channel +: 10] <= clamped[channel] < clamped[3] ? clamped[channel] : clamped[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      layer_valid <= 1'b0;
      layer_eol <= 1'b0;
      layer_eof <= 1'b0;
    end else if (pipe_en) begin
      layer_valid <= total_emit;
      layer_eol <= total_eol;
      layer_eof <= total_eof;
    end
  end

endmodule
