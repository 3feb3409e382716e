// The sequencer heads the pipe. In every enabled cycle it decides one slot: whether a source column
// enters, which bank words and line-buffer words are read, and whether the horizontal filter shifts and
// emits. The decisions leave through one register stage and travel down the pipe beside the data, so no
// later stage decides anything. A frame takes the staged configuration once the pipe is empty, primes
// the line buffers with lines 0 and 1, and then runs one pass for each output line.
//
// Pass and window rule. Output line y sits at P = phase + y * step, with n = P >> 14, and its newest
// line is m = min(n + 2, H - 1). The window is lines m - 3 to m, clamped at the top. Line m always comes
// from the bank through serializer B. When m has moved by two since the last pass, line m - 1 comes from
// the bank as well, through serializer A, and otherwise it is in a line buffer with the older lines.
// A line read through A is always written into the line buffer that no tap uses. Line m is written only
// when the next pass moves on, into the slot of line m - 3, word by word after that word's read.
// A bank is released before the first pass that reads none of its lines, and at frame end every band
// of the frame is released, including bands the output never reached, once they have been filled.
// When the blend reports the frame hidden, its passes are abandoned: one last emit carries the end
// marks for the blend to drop up to, and the remaining bands are released as at frame end.
module dpp_sequencer #(
  parameter int HTAPS = 4,
  parameter int CREDITS = 32,
  parameter int PRODUCT_STAGES = 3,
  parameter int BAND_MAX = 720,
  localparam int WIDTH_BITS = $clog2(BAND_MAX + 1)
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        pipe_en,

  // Staged configuration
  input  logic        cfg_pending,
  output logic        cfg_take,
  input  logic        cfg_layer_enable,
  input  logic [WIDTH_BITS-1:0] cfg_src_width,
  // The height is a multiple of 8, so only its band count is used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] cfg_src_height,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] cfg_out_width,
  input  logic [11:0] cfg_out_height,
  input  logic [15:0] cfg_h_step,
  input  logic [13:0] cfg_h_phase,
  input  logic [15:0] cfg_v_step,
  input  logic [13:0] cfg_v_phase,
  input  logic [11:0] cfg_win_x,
  input  logic [11:0] cfg_win_y,
  input  logic [7:0]  cfg_plane_alpha,

  // Banks
  input  logic [1:0]  bank_full,
  input  logic [1:0]  bank_first,
  input  logic [1:0]  bank_last,
  output logic        release_valid,
  output logic        release_bank,

  // Bank reads and serializers
  output logic        read_valid,
  output logic        read_bank,
  output logic [WIDTH_BITS-1:0] read_address,
  output logic        a_load,
  output logic        a_bank,
  output logic        b_bank,
  output logic        inject,
  output logic [WIDTH_BITS-1:0] column,

  // Line buffers and vertical taps
  output logic        buffer_read,
  output logic [2:0]  buffer_read_mask,
  output logic [WIDTH_BITS-3:0] buffer_read_address,
  output logic        buffer_write_a,
  output logic        buffer_write_b,
  output logic [1:0]  buffer_slot_a,
  output logic [1:0]  buffer_slot_b,
  output logic [11:0] tap_source,
  output logic [3:0]  v_phase,

  // Horizontal filter
  output logic        h_shift,
  output logic        h_first,
  output logic        h_replicate,
  output logic        h_emit,
  output logic [3:0]  h_phase,
  output logic        h_eol,
  output logic        h_eof,

  // Layer FIFO and blend
  output logic [7:0]  plane_alpha,
  input  logic        credit_return,
  output logic        frame_push,
  input  logic        frame_queue_full,
  output logic        frame_enable,
  output logic [11:0] frame_win_x,
  output logic [11:0] frame_win_y,
  input  logic        hide,
  input  logic [1:0]  hide_number
);

  localparam int HALF = (HTAPS - 1) >> 1;
  localparam int TILE_BITS = WIDTH_BITS - 3;
  localparam int WORD_BITS = WIDTH_BITS - 2;
  localparam logic [13:0] RIGHT = 14'(HTAPS - 1 - HALF);
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  // Enabled edges from the slot decision register to the layer FIFO. A column's fields wait in the
  // vertical filter's slot and gather stages while the serializers fetch its bank pixels. The horizontal
  // adder tree has one level for each doubling of the taps.
  localparam int TREE_LEVELS = $clog2(HTAPS);
  localparam int SERIALIZER_STAGES = 2;                                 // slot, pixel
  localparam int VERTICAL_STAGES = 4 + PRODUCT_STAGES;                  // taps, products, pair, total, clamp
  localparam int HORIZONTAL_STAGES = 3 + PRODUCT_STAGES + TREE_LEVELS;  // coefficients, products, low half of the pairs, tree, clamp
  localparam int ALPHA_SAMPLE = SERIALIZER_STAGES + VERTICAL_STAGES + HORIZONTAL_STAGES + 1;
  localparam int FIFO_WRITE = ALPHA_SAMPLE + PRODUCT_STAGES + 1;

  // An emitted pixel samples the plane alpha on the edge that loads the layer FIFO's input register.
  // The take waits for drain to count down from the last emit, so it comes one edge after that.
  localparam int DRAIN = ALPHA_SAMPLE;

  // The blend takes a frame's base start only after its queue entry. frame_push is registered one edge
  // before the push, so the entry lands on the edge that writes the frame's first layer pixel into the
  // FIFO, and the base pixels never wait inside the block for a layer that is still being primed.
  localparam int ANNOUNCE = FIFO_WRITE - 1;
  localparam int DISTANCE_WIDTH = $clog2(ANNOUNCE + 1);

  // Tap sources
  localparam logic [2:0] SOURCE_A = 3'd3;
  localparam logic [2:0] SOURCE_B = 3'd4;

  typedef enum logic [2:0] {
    TAKE,
    SETUP,
    BANKS,
    PRELOAD,
    STREAM,
    ABANDON,
    FINISH
  } state_t;

  state_t state;

  // Active frame
  logic [WIDTH_BITS-1:0] width;
  logic [11:0]           out_width;
  logic [15:0]           h_step;
  logic [13:0]           h_start;
  logic [15:0]           v_step;
  logic [8:0]            last_band;
  logic [WIDTH_BITS-1:0] last_column;
  logic [11:0]           last_pixel;
  logic [11:0]           last_line;
  logic [8:0]            bands;
  logic [TILE_BITS-1:0]  tile_words;
  logic [WORD_BITS-1:0]  buffer_words;

  assign tile_words = width[WIDTH_BITS-1:3];
  assign buffer_words = width[WIDTH_BITS-1:2];

  // Frame progress
  logic        prime;
  logic [11:0] line;
  logic [16:0] v_position;
  logic [26:0] v_position_next;
  logic [11:0] newest_before;
  logic        head;
  logic [8:0]  head_band;
  logic [1:0]  slot_newest;
  logic [1:0]  slot_second;
  logic [1:0]  slot_third;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [DISTANCE_WIDTH-1:0] drain;
  logic        unannounced;
  logic [DISTANCE_WIDTH-1:0] announce;

  // Pass
  logic [11:0] newest;
  logic [11:0] second;
  logic        top;
  logic [2:0]  room;
  logic [1:0]  new_lines;
  logic        write_newest;
  logic [3:0]  pass_phase;
  logic        two_lines;
  logic [2:0]  a_row;
  logic [2:0]  b_row;
  logic        pass_a_bank;
  logic        pass_b_bank;
  logic [11:0] pass_taps;
  logic [2:0]  pass_mask;
  logic [1:0]  pass_slot_a;
  logic [1:0]  pass_slot_b;
  logic [1:0]  preload;

  // Columns and emits
  logic [13:0] position;
  logic [11:0] emitted;
  logic [13:0] right;
  logic [3:0]  emit_phase;
  logic [26:0] h_position_next;

  // Frame take
  logic take;
  logic [1:0] frame_number;
  logic       ended;
  logic       frame_end;
  logic       abandon;
  logic       end_mark;
  logic       emit_slot;

  assign take = state == TAKE && cfg_pending && drain == '0 && !unannounced && announce == '0
                && !frame_queue_full && !frame_push;

  // Window of this pass. Line n = P >> 14 decides the newest line and every tap by how far the frame
  // reaches past it: room[j] is set when line n + j is in the frame, and fits_window when line n + 3 is,
  // so that the newest line n + 2 is not the last. H is a multiple of 8, so each test compares the band
  // of n with the last band and the low bits of n with a constant.
  logic [12:0] source_line;
  logic        early_band;
  logic        final_band;
  logic        fits_window;
  logic [2:0]  room_now;
  logic [11:0] newest_now;
  logic [11:0] second_now;
  logic        moves_next;

  assign source_line = v_position[16:4];
  assign early_band = source_line[12:3] < {1'b0, last_band};
  assign final_band = source_line[12:3] == {1'b0, last_band};
  assign fits_window = early_band || final_band && source_line[2:0] <= 3'd4;
  assign room_now[2] = early_band || final_band && source_line[2:0] <= 3'd5;
  assign room_now[1] = early_band || final_band && source_line[2:0] <= 3'd6;
  assign room_now[0] = early_band || final_band;
  assign newest_now = fits_window ? source_line[11:0] + 12'd2 : {last_band, 3'b111};
  assign second_now = fits_window ? source_line[11:0] + 12'd1 : {last_band, 3'b110};

  // The step is positive, so the next pass moves the newest line exactly when its n differs from this
  // one and this newest line is not the last.
  assign moves_next = v_position_next[26:14] != source_line;

  // Banks of the pass, with a release still in the decision register taken as done
  logic [1:0]  full_seen;
  logic [8:0]  lowest_band;
  logic        b_bank_now;
  logic        a_bank_now;
  logic        banks_ready;

  assign full_seen = bank_full & ~({release_valid & release_bank, release_valid & ~release_bank});
  assign two_lines = new_lines == 2'd2;
  assign lowest_band = two_lines ? second[11:3] : newest[11:3];
  assign b_bank_now = newest[11:3] == head_band ? head : ~head;
  assign a_bank_now = second[11:3] == head_band ? head : ~head;
  assign banks_ready = full_seen[b_bank_now] && (!two_lines || full_seen[a_bank_now]);

  // Vertical taps by their distance below the newest line. Tap k reads line n - 1 + k clamped to the
  // frame, so tap 3 is always the newest line, and at the top of the frame tap 0 repeats line 0.
  logic [1:0]  tap_distance [4];
  logic [11:0] taps_now;
  logic [2:0]  mask_now;

  assign tap_distance[0] = top ? 2'd2 : room[2] ? 2'd3 : room[1] ? 2'd2 : room[0] ? 2'd1 : 2'd0;
  assign tap_distance[1] = room[2] ? 2'd2 : room[1] ? 2'd1 : 2'd0;
  assign tap_distance[2] = room[2] ? 2'd1 : 2'd0;
  assign tap_distance[3] = 2'd0;

  always_comb begin
    mask_now = '0;
    for (int k = 0; k < 4; k++) begin
      case (tap_distance[k])
        2'd0: taps_now[3*k +: 3] = SOURCE_B;
        2'd1: taps_now[3*k +: 3] = two_lines ? SOURCE_A : {1'b0, slot_newest};
        2'd2: taps_now[3*k +: 3] = two_lines ? {1'b0, slot_newest} : {1'b0, slot_second};
        default: taps_now[3*k +: 3] = two_lines ? {1'b0, slot_second} : {1'b0, slot_third};
      endcase
      if (!taps_now[3*k+2] && !prime) begin
        mask_now[taps_now[3*k +: 2]] = 1'b1;
      end
    end
  end

  // Column and emit decision
  logic                  emitting;
  logic                  in_band;
  logic                  before_last;
  logic                  below;
  logic                  shift;
  logic                  emit;
  logic                  last_emit;
  logic                  pass_done;
  logic [WIDTH_BITS-1:0] here;
  logic                  more_tiles;
  logic                  more_words;
  logic [1:0]            read_phase;

  assign emitting = !prime && emitted != out_width;
  assign in_band = position < 14'(width);
  assign before_last = position < 14'(last_column);
  assign below = position < right;
  assign shift = emitting ? !(position > right) : in_band;
  assign emit = emitting && !below && credits != '0;
  assign last_emit = emitted == last_pixel;
  assign pass_done = (prime || !emitting || emit && last_emit) && (shift ? !before_last : !in_band);
  assign here = position[WIDTH_BITS-1:0];
  assign more_tiles = here[WIDTH_BITS-1:3] != tile_words - TILE_BITS'(1);
  assign more_words = here[WIDTH_BITS-1:2] != buffer_words - WORD_BITS'(1);

  // A line-buffer word is read two columns before it is needed. A tail word, from 256 on, takes two
  // half-word reads, so its read goes out one column earlier.
  if (BAND_MAX > 1024) begin : g_read_phase
    logic tail_next;

    assign tail_next = here[WIDTH_BITS-1] || here[WIDTH_BITS-2:2] == '1;
    assign read_phase = tail_next ? 2'd1 : 2'd2;
  end else begin : g_read_phase
    assign read_phase = 2'd2;
  end

  // Abandon. The blend numbers its layer frames as the sequencer numbers its takes, so a hidden frame
  // is abandoned only while it is this frame and its end mark has not been emitted. A bank swap in
  // progress finishes first, so the release and the head move together.
  assign frame_end = state == STREAM && emit && last_emit && line == last_line;
  assign abandon = hide && hide_number == frame_number && !ended && !frame_end
                   && (state == SETUP || state == BANKS && lowest_band == head_band || state == PRELOAD
                       || state == STREAM);
  assign end_mark = state == ABANDON && credits != '0;
  assign emit_slot = state == STREAM && emit || end_mark;

  // Frame and pass control
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= TAKE;
      head <= 1'b0;
      head_band <= '0;
      prime <= 1'b0;
      credits <= CREDIT_WIDTH'(CREDITS);
      drain <= '0;
      frame_number <= 2'd3;
      ended <= 1'b0;
    end else if (pipe_en) begin
      if (take) begin
        frame_number <= frame_number + 2'd1;
        ended <= 1'b0;
      end else if (frame_end || end_mark) begin
        ended <= 1'b1;
      end

      credits <= credits - CREDIT_WIDTH'(emit_slot) + CREDIT_WIDTH'(credit_return);
      if (emit_slot) begin
        drain <= DISTANCE_WIDTH'(DRAIN);
      end else if (drain != '0) begin
        drain <= drain - DISTANCE_WIDTH'(1);
      end

      if (abandon) begin
        state <= ABANDON;
      end else case (state)
        TAKE: begin
          if (take) begin
            state <= SETUP;
            prime <= 1'b1;
            head_band <= '0;
          end
        end
        SETUP: begin
          state <= BANKS;
        end
        BANKS: begin
          if (lowest_band != head_band) begin
            head <= ~head;
            head_band <= head_band + 9'd1;
          end else if (banks_ready) begin
            state <= PRELOAD;
          end
        end
        PRELOAD: begin
          if (preload == 2'd3) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (pass_done) begin
            prime <= 1'b0;
            state <= !prime && line == last_line ? FINISH : SETUP;
          end
        end
        ABANDON: begin
          if (end_mark) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (head_band == bands) begin
            state <= TAKE;
          end else if (full_seen[head]) begin
            head <= ~head;
            head_band <= head_band + 9'd1;
          end
        end
        default: begin
          state <= TAKE;
        end
      endcase
    end
  end

  // Active frame values, taken with the frame. Their gate also opens during a reset, which sets them.
  logic frame_clk;

  dpp_clock_gate u_frame_gate (
    .clk(clk),
    .enable(pipe_en && take || !rst_sync_n),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_sync_n) begin
      width <= WIDTH_BITS'(8);
      bands <= 9'd1;
      out_width <= 12'd1;
      last_band <= '0;
      last_column <= WIDTH_BITS'(7);
      last_pixel <= '0;
      last_line <= '0;
      h_step <= 16'h4000;
      h_start <= '0;
      v_step <= 16'h4000;
      plane_alpha <= 8'hff;
      frame_enable <= 1'b0;
      frame_win_x <= '0;
      frame_win_y <= '0;
    end else begin
      width <= cfg_src_width;
      bands <= cfg_src_height[11:3];
      out_width <= cfg_out_width;
      last_band <= cfg_src_height[11:3] - 9'd1;
      last_column <= cfg_src_width - WIDTH_BITS'(1);
      last_pixel <= cfg_out_width - 12'd1;
      last_line <= cfg_out_height - 12'd1;
      h_step <= cfg_h_step;
      h_start <= cfg_h_phase;
      v_step <= cfg_v_step;
      plane_alpha <= cfg_plane_alpha;
      frame_enable <= cfg_layer_enable;
      frame_win_x <= cfg_win_x;
      frame_win_y <= cfg_win_y;
    end
  end

  // The take pulse is not held by pipe_en, so the tables are copied exactly once. The queue push is
  // held like any slot, because the blend counts it on an enabled edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cfg_take <= 1'b0;
    end else begin
      cfg_take <= pipe_en && take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      unannounced <= 1'b0;
      announce <= '0;
      frame_push <= 1'b0;
    end else if (pipe_en) begin
      if (take) begin
        unannounced <= 1'b1;
      end else if (state == STREAM && emit && unannounced) begin
        unannounced <= 1'b0;
        announce <= DISTANCE_WIDTH'(ANNOUNCE);
      end else if (announce != '0) begin
        announce <= announce - DISTANCE_WIDTH'(1);
      end
      frame_push <= announce == DISTANCE_WIDTH'(1);
    end
  end

  // Vertical progress, which moves at a frame take and at the end of each pass after the priming one
  logic line_clk;
  logic setup_clk;

  dpp_clock_gate u_line_gate (
    .clk(clk),
    .enable(pipe_en && (take || state == STREAM && pass_done && !prime) || !rst_sync_n),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!rst_sync_n) begin
      line <= '0;
      v_position <= '0;
      v_position_next <= '0;
    end else begin
      if (take) begin
        line <= '0;
        v_position <= {13'd0, cfg_v_phase[13:10]};
        v_position_next <= {13'd0, cfg_v_phase} + 27'(cfg_v_step);
      end
      if (state == STREAM && pass_done && !prime) begin
        line <= line + 12'd1;
        v_position <= v_position_next[26:10];
        v_position_next <= v_position_next + 27'(v_step);
      end
    end
  end

  // Window of the pass, settled in its setup cycle
  dpp_clock_gate u_setup_gate (
    .clk(clk),
    .enable(pipe_en && state == SETUP || !rst_sync_n),
    .test_enable(scan_en),
    .gated_clk(setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (!rst_sync_n) begin
      newest <= '0;
      second <= '0;
      top <= 1'b0;
      room <= '0;
      new_lines <= '0;
      write_newest <= 1'b0;
      pass_phase <= '0;
    end else begin
      // The priming pass reads lines 0 and 1 as if m had moved from -1 to 1.
      if (prime) begin
        newest <= 12'd1;
        second <= 12'd0;
        new_lines <= 2'd2;
        write_newest <= 1'b1;
      end else begin
        newest <= newest_now;
        second <= second_now;
        new_lines <= 2'(newest_now - newest_before);
        write_newest <= line != last_line && fits_window && moves_next;
      end
      top <= source_line == '0;
      room <= room_now;
      pass_phase <= v_position[3:0];
    end
  end

  // Line-buffer slots
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      newest_before <= '0;
      slot_newest <= 2'd0;
      slot_second <= 2'd1;
      slot_third <= 2'd2;
    end else if (pipe_en) begin
      if (take) begin
        slot_newest <= 2'd0;
        slot_second <= 2'd1;
        slot_third <= 2'd2;
      end

      if (state == STREAM && pass_done) begin
        newest_before <= newest;

        // Slots after the writes: newest, second and third lines of the buffers
        if (two_lines && write_newest) begin
          slot_newest <= slot_second;
          slot_second <= slot_third;
          slot_third <= slot_newest;
        end else if (two_lines || write_newest) begin
          slot_newest <= slot_third;
          slot_second <= slot_newest;
          slot_third <= slot_second;
        end
      end
    end
  end

  // Fixed values of the pass, settled when its banks are ready
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      a_row <= '0;
      b_row <= '0;
      pass_a_bank <= 1'b0;
      pass_b_bank <= 1'b0;
      pass_taps <= '0;
      pass_mask <= '0;
      pass_slot_a <= '0;
      pass_slot_b <= '0;
      preload <= '0;
    end else if (pipe_en) begin
      if (state == BANKS) begin
        a_row <= second[2:0];
        b_row <= newest[2:0];
        pass_a_bank <= a_bank_now;
        pass_b_bank <= b_bank_now;
        pass_taps <= taps_now;
        pass_mask <= mask_now;
        pass_slot_a <= slot_third;
        pass_slot_b <= two_lines ? slot_second : slot_third;
      end
      preload <= state == PRELOAD ? preload + 2'd1 : 2'd0;
    end
  end

  // Columns and emits of the pass
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      position <= '0;
      emitted <= '0;
      right <= '0;
      emit_phase <= '0;
      h_position_next <= '0;
    end else if (pipe_en) begin
      if (state == PRELOAD) begin
        position <= '0;
        emitted <= '0;
        right <= RIGHT;
        emit_phase <= h_start[13:10];
        h_position_next <= {13'd0, h_start} + 27'(h_step);
      end else if (state == STREAM) begin
        position <= position + 14'(shift);
        if (emit) begin
          emitted <= emitted + 12'd1;
          right <= 14'(h_position_next[26:14]) + RIGHT;
          emit_phase <= h_position_next[13:10];
          h_position_next <= h_position_next + 27'(h_step);
        end
      end
    end
  end

  // Slot decisions
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_valid <= 1'b0;
      release_bank <= 1'b0;
      read_valid <= 1'b0;
      read_bank <= 1'b0;
      read_address <= '0;
      a_load <= 1'b0;
      a_bank <= 1'b0;
      b_bank <= 1'b0;
      inject <= 1'b0;
      column <= '0;
      buffer_read <= 1'b0;
      buffer_read_mask <= '0;
      buffer_read_address <= '0;
      buffer_write_a <= 1'b0;
      buffer_write_b <= 1'b0;
      buffer_slot_a <= '0;
      buffer_slot_b <= '0;
      tap_source <= '0;
      v_phase <= '0;
      h_shift <= 1'b0;
      h_first <= 1'b0;
      h_replicate <= 1'b0;
      h_emit <= 1'b0;
      h_phase <= '0;
      h_eol <= 1'b0;
      h_eof <= 1'b0;
    end else if (pipe_en) begin
      release_valid <= 1'b0;
      read_valid <= 1'b0;
      a_load <= 1'b0;
      inject <= 1'b0;
      buffer_read <= 1'b0;
      h_shift <= 1'b0;
      h_first <= 1'b0;
      h_replicate <= 1'b0;
      h_emit <= 1'b0;
      h_eol <= 1'b0;
      h_eof <= 1'b0;

      // Fields of the pass ride with every slot
      a_bank <= pass_a_bank;
      b_bank <= pass_b_bank;
      buffer_read_mask <= pass_mask;
      buffer_write_a <= two_lines;
      buffer_write_b <= write_newest;
      buffer_slot_a <= pass_slot_a;
      buffer_slot_b <= pass_slot_b;
      tap_source <= pass_taps;
      v_phase <= pass_phase;
      column <= here;

      // Releases
      if (state == BANKS && lowest_band != head_band
          || state == FINISH && head_band != bands && full_seen[head]) begin
        release_valid <= 1'b1;
        release_bank <= head;
      end

      // First words of the pass
      if (state == PRELOAD) begin
        case (preload)
          2'd0: begin
            read_valid <= two_lines;
            read_bank <= pass_a_bank;
            read_address <= {TILE_BITS'(0), a_row};
          end
          2'd1: begin
            buffer_read <= 1'b1;
            buffer_read_address <= '0;
          end
          2'd2: begin
            a_load <= two_lines;
            read_valid <= 1'b1;
            read_bank <= pass_b_bank;
            read_address <= {TILE_BITS'(0), b_row};
          end
          default: begin
          end
        endcase
      end

      // Columns: A's next word is read four columns before its end and B's two columns before
      if (state == STREAM) begin
        inject <= shift && in_band;
        if (shift && in_band) begin
          if (here[2:0] == 3'd4 && more_tiles && two_lines) begin
            read_valid <= 1'b1;
            read_bank <= pass_a_bank;
            read_address <= {here[WIDTH_BITS-1:3] + TILE_BITS'(1), a_row};
          end
          if (here[2:0] == 3'd6 && more_tiles) begin
            a_load <= two_lines;
            read_valid <= 1'b1;
            read_bank <= pass_b_bank;
            read_address <= {here[WIDTH_BITS-1:3] + TILE_BITS'(1), b_row};
          end
          if (here[1:0] == read_phase && more_words) begin
            buffer_read <= 1'b1;
            buffer_read_address <= here[WIDTH_BITS-1:2] + WORD_BITS'(1);
          end
        end
        h_shift <= !prime && shift && in_band;
        h_first <= !prime && shift && position == '0;
        h_replicate <= shift && !in_band;
        h_emit <= emit;
        h_phase <= emit_phase;
        h_eol <= emit && last_emit;
        h_eof <= emit && last_emit && line == last_line;
      end

      // End marks of an abandoned frame, on a pixel that the blend drops
      if (end_mark) begin
        h_emit <= 1'b1;
        h_eol <= 1'b1;
        h_eof <= 1'b1;
      end
    end
  end

  // Invariants
  a_emit_needs_credit: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    pipe_en && state == STREAM && emit |-> credits != '0);

  a_end_mark_needs_credit: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    pipe_en && end_mark |-> credits != '0);

  a_one_end_mark: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    pipe_en && emit_slot |-> !ended);

  a_credits_bounded: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    credits <= CREDIT_WIDTH'(CREDITS));

  a_release_full: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    pipe_en && release_valid |-> bank_full[release_bank]);

  a_first_band: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    pipe_en && state == BANKS && prime && lowest_band == head_band && banks_ready |-> bank_first[b_bank_now]);

  a_last_band: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1)
    pipe_en && state == FINISH && head_band != bands && full_seen[head]
    |-> bank_last[head] == (head_band == last_band));

endmodule
