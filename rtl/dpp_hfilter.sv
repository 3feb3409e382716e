// The horizontal filter keeps the last HTAPS columns in a window and emits a layer pixel when the
// sequencer says so. Column 0 fills the whole window and a replicated shift repeats the newest pixel,
// which gives the left and right edges. On an emit the phase's coefficients are registered once for
// each channel, and the taps go through the two-stage multipliers, two adder levels, rounding and the
// clamps to the layer FIFO, which always has room because the sequencer holds a credit for each emit.
module dpp_hfilter #(
  parameter int HTAPS = 4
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

  // Coefficient tables. The staged entries reset to 0 through their own clock gates, and every entry
  // takes the same cleared input, so the reset costs one gate for each bit of coef_data.
  logic [9:0] entry_data;
  logic [9:0] staged [16][HTAPS];
  logic [9:0] active [16][HTAPS];
  logic       in_range;
  logic       active_clk;

  assign in_range = coef_address[7] && coef_address[2:0] < 3'(HTAPS);

  for (genvar p = 0; p < 16; p++) begin : g_phase
    for (genvar k = 0; k < HTAPS; k++) begin : g_tap
      logic       entry_clk;
      logic [9:0] entry;

      dpp_clock_gate u_entry_gate (
        .clk(clk),
        .enable(coef_write && coef_address == 8'(128 + 8 * p + k) || !rst_sync_n),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= entry_data;
      end

      assign staged[p][k] = entry;
    end
  end

  assign entry_data = rst_sync_n ? coef_data : '0;

  dpp_clock_gate u_active_gate (
    .clk(clk),
    .enable(coef_take),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= staged;
  end

  logic [9:0] read_value;

  always_comb begin
    read_value = '0;
    for (int k = 0; k < HTAPS; k++) begin
      if (coef_address[2:0] == 3'(k)) begin
        read_value = staged[coef_address[6:3]][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hcoef_read_data <= '0;
    end else begin
      hcoef_read_data <= coef_read && in_range ? read_value : '0;
    end
  end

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

  // Products, two stages
  logic [19:0] product [4][HTAPS];
  logic [1:0]  product_emit;
  logic [1:0]  product_eol;
  logic [1:0]  product_eof;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    for (genvar k = 0; k < HTAPS; k++) begin : g_product
      dpp_mul #(
        .A_WIDTH(10),
        .B_WIDTH(10),
        .A_SIGNED(1'b0),
        .B_SIGNED(1'b1)
      ) u_mul (
        .clk(clk),
        .enable(pipe_en),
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
      product_emit <= {product_emit[0], tap_emit};
      product_eol <= {product_eol[0], tap_eol};
      product_eof <= {product_eof[0], tap_eof};
    end
  end

  // Adder levels, pairs first and then the pairs with the rounding constant
  logic signed [20:0] pair [4][PAIRS];
  logic signed [22:0] total [4];
  logic               pair_emit;
  logic               pair_eol;
  logic               pair_eof;
  logic               total_emit;
  logic               total_eol;
  logic               total_eof;
  logic               pair_clk;
  logic               total_clk;

  dpp_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pipe_en && product_emit[1]),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  dpp_clock_gate u_total_gate (
    .clk(clk),
    .enable(pipe_en && pair_emit),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      for (int i = 0; i < PAIRS; i++) begin
        if (2 * i + 1 < HTAPS) begin
          pair[channel][i] <= 21'($signed(product[channel][2*i])) + 21'($signed(product[channel][2*i+1]));
        end else begin
          pair[channel][i] <= 21'($signed(product[channel][2*i]));
        end
      end
    end
  end

  logic signed [22:0] sum [4];

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      sum[channel] = 23'sd128;
      for (int i = 0; i < PAIRS; i++) begin
        sum[channel] = sum[channel] + 23'(pair[channel][i]);
      end
    end
  end

  always_ff @(posedge total_clk) begin
    total <= sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pair_emit <= 1'b0;
      pair_eol <= 1'b0;
      pair_eof <= 1'b0;
      total_emit <= 1'b0;
      total_eol <= 1'b0;
      total_eof <= 1'b0;
    end else if (pipe_en) begin
      pair_emit <= product_emit[1];
      pair_eol <= product_eol[1];
      pair_eof <= product_eof[1];
      total_emit <= pair_emit;
      total_eol <= pair_eol;
      total_eof <= pair_eof;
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
