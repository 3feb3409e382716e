// The layer FIFO takes the layer into a local register, scales every channel by the plane alpha in the
// multiplier's stages and queues the result for the blend. The oldest entry waits in a head register beside
// its base scale, (1023 - a) + ((1023 - a) >> 9), so the blend's multiplier starts from flops. The other
// entries sit in a ring of LAYER_FIFO_DEPTH - 1 words with one clock gate each, and every pop returns one
// of the sequencer's credits.
module dpp_layer_fifo #(
  parameter int LAYER_FIFO_DEPTH = 32,
  parameter int PRODUCT_STAGES = 3
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        pipe_en,
  input  logic        scan_en,

  input  logic [7:0]  plane_alpha,
  input  logic        layer_valid,
  input  logic [39:0] layer_pixel,
  input  logic        layer_eol,
  input  logic        layer_eof,
  output logic        credit_return,

  output logic        fifo_valid,
  input  logic        fifo_pop,
  output logic [29:0] fifo_color,
  output logic [10:0] fifo_base_scale,
  output logic        fifo_eol,
  output logic        fifo_eof
);

  localparam int RING = LAYER_FIFO_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(RING);
  localparam int COUNT_WIDTH = $clog2(RING + 1);
  localparam int ENTRY_WIDTH = 42;

  // Layer input
  logic        input_valid;
  logic        input_eol;
  logic        input_eof;
  logic [39:0] input_pixel;
  logic        input_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      input_valid <= 1'b0;
    end else if (pipe_en) begin
      input_valid <= layer_valid;
    end
  end

  dpp_clock_gate u_input_gate (
    .clk(clk),
    .enable(pipe_en && layer_valid || !rst_sync_n),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_pixel <= layer_pixel;
    input_eol <= layer_eol;
  end

  // input_eof resets to 1, as after a frame end, so that the plane alpha check below holds from reset.
  always_ff @(posedge input_clk) begin
    if (!rst_sync_n) begin
      input_eof <= 1'b1;
    end else begin
      input_eof <= layer_eof;
    end
  end

  // Plane alpha. Its scale is registered on the same enabled edge as the pixel, so plane_alpha is sampled
  // on the enabled edge after layer_valid and may change from that edge on.
  logic [8:0]  alpha_scale;
  logic [18:0] product [4];
  logic [39:0] scaled;

  always_ff @(posedge clk) begin
    if (pipe_en) begin
      alpha_scale <= {1'b0, plane_alpha} + 9'(plane_alpha[7]);
    end
  end

  // Each multiplier stage loads only with a layer pixel, the first one edge after the input register.
  logic [PRODUCT_STAGES-1:0] stage_valid;
  logic [PRODUCT_STAGES-1:0] product_load;

  assign product_load = {stage_valid[PRODUCT_STAGES-2:0], input_valid};

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    dpp_mul #(
      .A_WIDTH(10),
      .B_WIDTH(9),
      .A_SIGNED(1'b0),
      .B_SIGNED(1'b0),
      .STAGES(PRODUCT_STAGES),
      .GATE_STAGES(1'b1)
    ) u_mul (
      .clk(clk),
      .scan_en(scan_en),
      .enable(pipe_en),
      .valid(product_load),
      .a(input_pixel[10*channel +: 10]),
      .b(alpha_scale),
      .product(product[channel])
    );

    // The sum never reaches bit 18, so ten bits hold the result.
    assign scaled[10*channel +: 10] = 10'((product[channel] + 19'd128) >> 8);
  end

  // Marks beside the multiplier
  logic [PRODUCT_STAGES-1:0] stage_eol;
  logic [PRODUCT_STAGES-1:0] stage_eof;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid <= '0;
    end else if (pipe_en) begin
      stage_valid <= {stage_valid[PRODUCT_STAGES-2:0], input_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_en) begin
      stage_eol <= {stage_eol[PRODUCT_STAGES-2:0], input_eol};
      stage_eof <= {stage_eof[PRODUCT_STAGES-2:0], input_eof};
    end
  end

  // Ring control
  logic                     write;
  logic                     pop;
  logic                     head_free;
  logic                     ring_empty;
  logic                     ring_read;
  logic                     ring_write;
  logic                     head_load;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   ring_count;

  assign write = pipe_en && stage_valid[PRODUCT_STAGES-1];
  assign pop = pipe_en && fifo_pop;
  assign head_free = !fifo_valid || pop;
  assign ring_empty = ring_count == '0;
  assign ring_read = head_free && !ring_empty;
  assign ring_write = write && !(head_free && ring_empty);
  assign head_load = ring_read || head_free && write;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ring_count <= '0;
      fifo_valid <= 1'b0;
    end else begin
      if (ring_write) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(RING - 1) ? '0 : write_pointer + 1'b1;
      end
      if (ring_read) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(RING - 1) ? '0 : read_pointer + 1'b1;
      end
      if (ring_write && !ring_read) begin
        ring_count <= ring_count + 1'b1;
      end else if (ring_read && !ring_write) begin
        ring_count <= ring_count - 1'b1;
      end
      fifo_valid <= fifo_valid && !pop || write || !ring_empty;
    end
  end

  // Ring words
  logic [ENTRY_WIDTH-1:0] incoming;
  logic [ENTRY_WIDTH-1:0] ring [2**POINTER_WIDTH];

  assign incoming = {scaled, stage_eol[PRODUCT_STAGES-1], stage_eof[PRODUCT_STAGES-1]};

  for (genvar entry = 0; entry < RING; entry++) begin : g_ring
    logic                   word_clk;
    logic [ENTRY_WIDTH-1:0] word;

    dpp_clock_gate u_gate (
      .clk(clk),
      .enable(ring_write && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= incoming;
    end

    assign ring[entry] = word;
  end

  // The read pointer never reaches a slot past the ring, which reads as zero so that the mux is defined.
  for (genvar entry = RING; entry < 2**POINTER_WIDTH; entry++) begin : g_past_ring
    assign ring[entry] = '0;
  end

  // Head word. Alpha has no further use past the base scale, so the head keeps only the color.
  logic                   head_clk;
  logic [ENTRY_WIDTH-1:0] head_next;
  logic [31:0]            head;
  logic [9:0]             transparency;

  assign head_next = ring_empty ? incoming : ring[read_pointer];
  assign transparency = ~head_next[41:32];

  dpp_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next[31:0];
    fifo_base_scale <= {1'b0, transparency} + 11'(transparency[9]);
  end

  assign fifo_color = head[31:2];
  assign fifo_eol = head[1];
  assign fifo_eof = head[0];

  // The credit goes back on the enabled edge after the pop. Like every register of the pipe it holds while
  // pipe_en is low, so the sequencer counts it on enabled edges only.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_return <= 1'b0;
    end else if (pipe_en) begin
      credit_return <= fifo_pop;
    end
  end

  // Occupancy
  a_never_written_full: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || scan_en)
    write |-> !(fifo_valid && ring_count == COUNT_WIDTH'(RING)));

  a_pop_only_when_valid: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || scan_en)
    pop |-> fifo_valid);

  // No pixel is scaled by another frame's plane alpha: when the alpha changes, the last pixel that
  // sampled the old value carried its frame's end mark.
  a_alpha_between_frames: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || scan_en)
    $changed(plane_alpha) |-> input_eof);

endmodule
