// The blend lays the layer over the base stream. A base pixel waits in a two-entry skid until its window
// test passes: a covered pixel pops its layer pixel from the layer FIFO, and any other pixel goes on with a
// transparent layer, so every pixel takes the same stages (the multiply, then add and clamp in one more).
// The layer's own end-of-line and end-of-frame marks end the window, and what the base frame cuts
// off is dropped up to those marks, so an overhanging window never shifts later lines. A layer frame that
// has not ended at the next base sof is hidden, and the sequencer is told so that it abandons the frame.
// While the output holds pixels, the blend paces its base pixels to the output.
module dpp_blend #(
  parameter int PRODUCT_STAGES = 3
) (
  input  logic        clk,
  // The handshake register clears asynchronously and every other register resets synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_sync_n,
  input  logic        rst_port_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        pipe_en,
  input  logic        scan_en,
  input  logic        out_valid,
  input  logic        out_ready,

  input  logic        base_valid,
  output logic        base_ready,
  input  logic [29:0] base_data,
  input  logic        base_sof,
  input  logic        base_eol,

  input  logic        frame_push,
  output logic        frame_queue_full,
  input  logic        frame_enable,
  input  logic [11:0] frame_win_x,
  input  logic [11:0] frame_win_y,

  input  logic        fifo_valid,
  output logic        fifo_pop,
  input  logic [29:0] fifo_color,
  input  logic [10:0] fifo_base_scale,
  input  logic        fifo_eol,
  input  logic        fifo_eof,

  output logic        clip_set,
  output logic        unseen_set,
  output logic        hide,
  output logic [1:0]  hide_number,

  output logic        blend_valid,
  output logic [29:0] blend_data,
  output logic        blend_sof,
  output logic        blend_eol
);

  // Base skid
  logic        base_push;
  logic        base_pop;
  logic        head_valid;
  logic        spare_valid;
  logic        head_load;
  logic        spare_load;
  logic        head_clk;
  logic        spare_clk;
  logic [31:0] incoming;
  logic [31:0] head;
  logic [31:0] spare;

  assign base_push = base_valid && base_ready;
  assign head_load = base_push && (!head_valid || base_pop) || base_pop && spare_valid;
  assign spare_load = base_push && head_valid && !base_pop;
  assign incoming = {base_sof, base_eol, base_data};

  dpp_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  dpp_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= spare_valid ? spare : incoming;
  end

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= base_push || spare_valid || head_valid && !base_pop;
      spare_valid <= (spare_valid || base_push && head_valid) && !base_pop;
    end
  end

  // Base ready register
  logic base_ready_next;

  assign base_ready_next = !(spare_valid || base_push && head_valid) || base_pop;

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      base_ready <= 1'b0;
    end else begin
      base_ready <= base_ready_next;
    end
  end

  logic        head_sof;
  logic        head_eol;
  logic [29:0] head_data;

  assign head_sof = head[31];
  assign head_eol = head[30];
  assign head_data = head[29:0];

  // Blend queue, one entry for each frame
  logic        queue_push;
  logic        queue_pop;
  logic        queue_valid;
  logic        queue_head_load;
  logic        queue_spare_load;
  logic        queue_head_clk;
  logic        queue_spare_clk;
  logic [26:0] queue_incoming;
  logic [26:0] queue_head;
  logic [26:0] queue_spare;

  assign queue_push = frame_push && pipe_en;
  assign queue_head_load = queue_push && (!queue_valid || queue_pop) || queue_pop && frame_queue_full;
  assign queue_spare_load = queue_push && queue_valid && !queue_pop;
  assign queue_incoming = {frame_enable, frame_win_y == '0, frame_win_x == '0, frame_win_y, frame_win_x};

  dpp_clock_gate u_queue_head_gate (
    .clk(clk),
    .enable(queue_head_load),
    .test_enable(scan_en),
    .gated_clk(queue_head_clk)
  );

  dpp_clock_gate u_queue_spare_gate (
    .clk(clk),
    .enable(queue_spare_load),
    .test_enable(scan_en),
    .gated_clk(queue_spare_clk)
  );

  always_ff @(posedge queue_head_clk) begin
    queue_head <= frame_queue_full ? queue_spare : queue_incoming;
  end

  always_ff @(posedge queue_spare_clk) begin
    queue_spare <= queue_incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      queue_valid <= 1'b0;
      frame_queue_full <= 1'b0;
    end else begin
      queue_valid <= queue_push || frame_queue_full || queue_valid && !queue_pop;
      frame_queue_full <= (frame_queue_full || queue_push && queue_valid) && !queue_pop;
    end
  end

  // Frame state. skip_x and skip_y count the base pixels and lines left before the window, and inside_x
  // and inside_y flag a count of zero.
  logic        layer_enable;
  logic [11:0] window_x;
  logic        window_x_zero;
  logic [11:0] skip_x;
  logic [11:0] skip_y;
  logic        inside_x;
  logic        inside_y;
  logic        layer_done;
  logic        line_done;
  logic        dropping;

  // Window test of the head pixel, which takes the queue entry when it opens a frame
  logic        enable_now;
  logic [11:0] window_x_now;
  logic        window_x_zero_now;
  logic [11:0] skip_x_now;
  logic [11:0] skip_y_now;
  logic        inside_x_now;
  logic        inside_y_now;
  logic        layer_done_now;
  logic        line_done_now;
  logic        window_row;
  logic        covered;
  logic        line_end;
  logic        line_complete;
  logic        ready_to_go;
  logic        pace_ok;
  logic        go;
  logic        drop;

  assign enable_now = head_sof ? queue_head[26] : layer_enable;
  assign window_x_now = head_sof ? queue_head[11:0] : window_x;
  assign window_x_zero_now = head_sof ? queue_head[24] : window_x_zero;
  assign skip_x_now = head_sof ? queue_head[11:0] : skip_x;
  assign skip_y_now = head_sof ? queue_head[23:12] : skip_y;
  assign inside_x_now = head_sof ? queue_head[24] : inside_x;
  assign inside_y_now = head_sof ? queue_head[25] : inside_y;
  assign layer_done_now = !head_sof && layer_done;
  assign line_done_now = !head_sof && line_done;

  assign window_row = enable_now && inside_y_now && !layer_done_now;
  assign covered = window_row && inside_x_now && !line_done_now;
  assign line_end = fifo_eol || fifo_eof;
  assign line_complete = line_done_now || covered && line_end;

  // A covered pixel waits for its layer pixel. An eol in a window row may start a line drop, so it waits
  // for the previous drop to finish, as does a covered pixel. A sof waits for its queue entry and for the
  // end of the previous layer frame.
  assign ready_to_go = head_valid
                    && (!head_sof || queue_valid && layer_done)
                    && !(covered && !fifo_valid)
                    && !((covered || head_eol && window_row) && dropping);
  assign go = ready_to_go && pace_ok;

  // Drops: the rest of a line cut off at base eol, the rest of a frame at the next sof, and the whole of
  // a disabled frame as it arrives
  assign drop = fifo_valid && !layer_done && (dropping || !layer_enable || head_valid && head_sof);

  assign fifo_pop = go && covered || drop;
  assign base_pop = go && pipe_en;
  assign queue_pop = base_pop && head_sof;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      layer_enable <= 1'b0;
      skip_x <= '0;
      skip_y <= '0;
      inside_x <= 1'b1;
      inside_y <= 1'b1;
      layer_done <= 1'b1;
      line_done <= 1'b0;
      dropping <= 1'b0;
    end else if (pipe_en) begin
      if (go) begin
        layer_enable <= enable_now;
        line_done <= !head_eol && line_complete;
      end
      if (go && head_eol) begin
        skip_x <= window_x_now;
        inside_x <= window_x_zero_now;
      end else if (go && !inside_x_now) begin
        skip_x <= skip_x_now - 1'b1;
        inside_x <= skip_x_now == 12'd1;
      end else if (go) begin
        skip_x <= skip_x_now;
        inside_x <= inside_x_now;
      end
      if (go && head_eol && !inside_y_now) begin
        skip_y <= skip_y_now - 1'b1;
        inside_y <= skip_y_now == 12'd1;
      end else if (go) begin
        skip_y <= skip_y_now;
        inside_y <= inside_y_now;
      end
      if (go && head_sof) begin
        layer_done <= covered && fifo_eof;
      end else if (fifo_pop && fifo_eof) begin
        layer_done <= 1'b1;
      end
      if (go && head_eol && window_row && !line_complete) begin
        dropping <= 1'b1;
      end else if (drop && line_end) begin
        dropping <= 1'b0;
      end
    end
  end

  // Hidden layer frame. The rest of the current layer frame can no longer be seen once the next base sof
  // waits, so its number goes to the sequencer until the frame's end mark is dropped.
  logic [1:0] layer_number;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      layer_number <= 2'd3;
      hide <= 1'b0;
      hide_number <= 2'd3;
    end else begin
      if (pipe_en && queue_pop) begin
        layer_number <= layer_number + 2'd1;
      end
      hide <= head_valid && head_sof && !layer_done;
      hide_number <= layer_number;
    end
  end

  logic window_clk;

  dpp_clock_gate u_window_gate (
    .clk(clk),
    .enable(pipe_en && go && head_sof),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_x <= queue_head[11:0];
    window_x_zero <= queue_head[24];
  end

  // A layer frame is seen once a covered base pixel pops one of its pixels. The end mark leaving the FIFO
  // clears the bit for the next frame, and the clear wins, so a 1 x 1 layer popped by a covered sof leaves
  // it clear as well.
  logic frame_seen;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      frame_seen <= 1'b0;
    end else if (pipe_en && fifo_pop && fifo_eof) begin
      frame_seen <= 1'b0;
    end else if (pipe_en && go && covered) begin
      frame_seen <= 1'b1;
    end
  end

  // Status flag pulses: any drop of an enabled frame, and the drop of its end mark while nothing was seen
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clip_set <= 1'b0;
      unseen_set <= 1'b0;
    end else begin
      clip_set <= pipe_en && drop && layer_enable;
      unseen_set <= pipe_en && drop && layer_enable && fifo_eof && !frame_seen;
    end
  end

  // Stage 1: base color times the base scale of the layer pixel. The multiplier runs on every enabled
  // edge, not only with a valid pixel, because it starts on the waiting head pixel before the edge that
  // pops it.
  logic [20:0] product [3];

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    dpp_mul #(
      .A_WIDTH(10),
      .B_WIDTH(11),
      .A_SIGNED(1'b0),
      .B_SIGNED(1'b0),
      .STAGES(PRODUCT_STAGES)
    ) u_mul (
      .clk(clk),
      .scan_en(scan_en),
      .enable(pipe_en),
      .valid('1),
      .a(head_data[10*channel +: 10]),
      .b(fifo_base_scale),
      .product(product[channel])
    );
  end

  // An uncovered pixel carries its base color as the addend and drops the product.
  logic        stage1_valid;
  logic        stage1_clk;
  logic [32:0] stage1;

  dpp_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(base_pop),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1 <= {head_sof, head_eol, covered, covered ? fifo_color : head_data};
  end

  // With more than two multiplier stages the fields of stage 1 wait here, one register for each added
  // stage, so that they reach stage 2 with the product.
  localparam int HELD = PRODUCT_STAGES - 2;
  localparam int HELD_BITS = HELD > 0 ? HELD : 1;

  logic [HELD_BITS-1:0] held_valid;
  logic                 product_valid;
  logic [32:0]          product_fields;

  if (HELD > 0) begin : g_held
    logic [HELD-1:0] entering;

    assign entering = HELD'({held_valid, stage1_valid});

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        held_valid <= '0;
      end else if (pipe_en) begin
        held_valid <= entering;
      end
    end

    for (genvar i = 0; i < HELD; i++) begin : g_stage
      logic [32:0] previous;
      logic [32:0] fields;
      logic        fields_clk;

      if (i == 0) begin : g_first
        assign previous = stage1;
      end else begin : g_next
        assign previous = g_stage[i-1].fields;
      end

      dpp_clock_gate u_fields_gate (
        .clk(clk),
        .enable(pipe_en && entering[i]),
        .test_enable(scan_en),
        .gated_clk(fields_clk)
      );

      always_ff @(posedge fields_clk) begin
        fields <= previous;
      end
    end

    assign product_valid = held_valid[HELD-1];
    assign product_fields = g_stage[HELD-1].fields;
  end else begin : g_direct
    assign held_valid = '0;
    assign product_valid = stage1_valid;
    assign product_fields = stage1;
  end

  // Stage 2: product
  logic        stage2_valid;
  logic        stage2_clk;
  logic [32:0] stage2;

  dpp_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(pipe_en && product_valid),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2 <= product_fields;
  end

  // Stage 3: round, add and clamp
  logic        stage2_covered;
  logic [29:0] blended;
  logic        stage3_clk;

  assign stage2_covered = stage2[30];

  for (genvar channel = 0; channel < 3; channel++) begin : g_sum
    logic [10:0] shaded;
    logic [10:0] sum;

    assign shaded = stage2_covered ? 11'((product[channel] + 21'd512) >> 10) : '0;
    assign sum = {1'b0, stage2[10*channel +: 10]} + shaded;
    assign blended[10*channel +: 10] = sum[10] ? 10'd1023 : sum[9:0];
  end

  dpp_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(pipe_en && stage2_valid),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    blend_sof <= stage2[32];
    blend_eol <= stage2[31];
    blend_data <= blended;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      blend_valid <= 1'b0;
    end else if (pipe_en) begin
      stage1_valid <= go;
      stage2_valid <= product_valid;
      blend_valid <= stage2_valid;
    end
  end

  // Pacing. A base stream that is ahead of an output at the panel's pace would otherwise keep the output
  // skid full, and the full skid holds the whole pipe, layer included, for three clocks in four. So while
  // the output has held a pixel in the last clocks, as many clocks as a base pixel takes from the base skid
  // to the output, a pixel enters the stages only while no more pixels are on their way out than the
  // output took in those clocks (one at least). An output that holds nothing is never paced, so a pixel
  // never waits for an output that is empty or takes every pixel at once.
  localparam int PACE_WINDOW = PRODUCT_STAGES + 2;
  localparam int COUNT_WIDTH = $clog2(PACE_WINDOW + 1);
  localparam int WAY_WIDTH = $clog2(PRODUCT_STAGES + 4);

  logic [PACE_WINDOW-1:0] ready_history;
  logic [PACE_WINDOW-1:0] hold_history;
  logic [COUNT_WIDTH-1:0] ready_count;
  logic [WAY_WIDTH-1:0]   on_the_way;

  always_comb begin
    ready_count = '0;
    for (int i = 0; i < PACE_WINDOW; i++) begin
      ready_count = ready_count + COUNT_WIDTH'(ready_history[i]);
    end
  end

  assign pace_ok = hold_history == '0 || on_the_way <= WAY_WIDTH'(1) || on_the_way <= WAY_WIDTH'(ready_count);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_history <= '0;
      hold_history <= '0;
      on_the_way <= '0;
    end else begin
      ready_history <= {ready_history[PACE_WINDOW-2:0], out_ready};
      hold_history <= {hold_history[PACE_WINDOW-2:0], out_valid && !out_ready};
      on_the_way <= on_the_way + WAY_WIDTH'(base_pop) - WAY_WIDTH'(out_valid && out_ready);
    end
  end

  a_on_the_way: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || scan_en)
    on_the_way == WAY_WIDTH'(stage1_valid) + WAY_WIDTH'($countones(held_valid)) + WAY_WIDTH'(stage2_valid)
                  + WAY_WIDTH'(blend_valid) + WAY_WIDTH'(out_valid) + WAY_WIDTH'(!pipe_en));

  a_queue_push_with_room: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || scan_en)
    queue_push |-> !frame_queue_full);

endmodule
