// Reference model of the dpp block for its testbench
`timescale 1ns/1ps

package dpp_tb_pkg;

  // register addresses
  localparam int ADDR_CTRL        = 8'h00;
  localparam int ADDR_SRC_SIZE    = 8'h01;
  localparam int ADDR_OUT_SIZE    = 8'h02;
  localparam int ADDR_H_SCALE     = 8'h03;
  localparam int ADDR_V_SCALE     = 8'h04;
  localparam int ADDR_WINDOW      = 8'h05;
  localparam int ADDR_PLANE_ALPHA = 8'h06;
  localparam int ADDR_STATUS      = 8'h07;
  localparam int ADDR_PARAMS      = 8'h08;
  localparam int ADDR_V_COEF      = 8'h40;
  localparam int ADDR_H_COEF      = 8'h80;

  // status flags
  localparam int FLAG_H_STEP  = 0;
  localparam int FLAG_V_STEP  = 1;
  localparam int FLAG_SIZE    = 2;
  localparam int FLAG_CLIPPED = 3;
  localparam int FLAG_UNSEEN  = 4;

  // tile tags
  localparam logic [1:0] TAG_PIXEL = 2'd0;
  localparam logic [1:0] TAG_FIRST = 2'd1;
  localparam logic [1:0] TAG_WRITE = 2'd2;
  localparam logic [1:0] TAG_READ  = 2'd3;

  // clip outcome of a frame
  localparam int CLIP_NONE    = 0;
  localparam int CLIP_SET     = 1;
  localparam int CLIP_UNKNOWN = 2;

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int widen(int channel);
    return ((channel << 2) | (channel >> 6)) & 1023;
  endfunction

  function automatic int signed_coef(int coef);
    return (coef & 512) ? (coef & 1023) - 1024 : (coef & 1023);
  endfunction

  function automatic int round_clamp(int sum);
    return clamp((sum + 128) >>> 8, 0, 1023);
  endfunction

  // n-bit alpha scale
  function automatic int alpha_scale(int x, int alpha, int bits);
    int weight;
    weight = alpha + (alpha >> (bits - 1));
    return (x * weight + (1 << (bits - 1))) >> bits;
  endfunction

  // Channel 0 is alpha, then red, green and blue, as in ARGB8888.
  function automatic int source_channel(logic [31:0] pixel, int channel);
    case (channel)
      0: return int'(pixel[31:24]);
      1: return int'(pixel[23:16]);
      2: return int'(pixel[15:8]);
      default: return int'(pixel[7:0]);
    endcase
  endfunction

  function automatic logic [29:0] blend(logic [29:0] base, logic [39:0] layer);
    int alpha;
    int weight;
    int color;
    logic [29:0] result;
    alpha = int'(layer[39:30]);
    weight = 1023 - alpha;
    for (int channel = 0; channel < 3; channel++) begin
      color = int'(layer[20 - 10 * channel +: 10]) + alpha_scale(int'(base[20 - 10 * channel +: 10]), weight, 10);
      result[20 - 10 * channel +: 10] = 10'(min2(color, 1023));
    end
    return result;
  endfunction

  // xorshift32, so every simulator draws the same sequence from a seed
  class random_stream;
    int unsigned state;

    function new(int unsigned seed, int unsigned stream);
      state = seed * 32'h9E3779B1 + stream * 32'h85EBCA6B + 32'h2545F491;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % $unsigned(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int numerator, int denominator);
      return below(denominator) < numerator;
    endfunction

    function logic [255:0] bits256();
      logic [255:0] value;
      for (int word = 0; word < 8; word++)
        value[32 * word +: 32] = next();
      return value;
    endfunction
  endclass

  class pipe_config;
    bit rotate_270;
    bit layer_enable;
    int src_width;
    int src_height;
    int out_width;
    int out_height;
    int h_step;
    int h_phase;
    int v_step;
    int v_phase;
    int window_x;
    int window_y;
    int plane_alpha;
    int v_coef[16][4];
    int h_coef[16][8];

    function new();
      clear();
    endfunction

    function void clear();
      rotate_270 = 0;
      layer_enable = 0;
      src_width = 720;
      src_height = 8;
      out_width = 8;
      out_height = 8;
      h_step = 'h4000;
      h_phase = 0;
      v_step = 'h4000;
      v_phase = 0;
      window_x = 0;
      window_y = 0;
      plane_alpha = 255;
      for (int phase = 0; phase < 16; phase++) begin
        for (int tap = 0; tap < 4; tap++)
          v_coef[phase][tap] = 0;
        for (int tap = 0; tap < 8; tap++)
          h_coef[phase][tap] = 0;
      end
    endfunction

    function pipe_config copy();
      pipe_config twin;
      twin = new();
      twin.rotate_270 = rotate_270;
      twin.layer_enable = layer_enable;
      twin.src_width = src_width;
      twin.src_height = src_height;
      twin.out_width = out_width;
      twin.out_height = out_height;
      twin.h_step = h_step;
      twin.h_phase = h_phase;
      twin.v_step = v_step;
      twin.v_phase = v_phase;
      twin.window_x = window_x;
      twin.window_y = window_y;
      twin.plane_alpha = plane_alpha;
      twin.v_coef = v_coef;
      twin.h_coef = h_coef;
      return twin;
    endfunction
  endclass

  // Staged registers and the flags that writes set, in tile stream order
  class register_model;
    pipe_config staged;
    int htaps;
    int band_max;
    logic [2:0] write_flags;

    function new(int taps, int band = 720);
      htaps = taps;
      band_max = band;
      staged = new();
      staged.src_width = band_max;
      write_flags = '0;
    endfunction

    function void clear();
      staged.clear();
      staged.src_width = band_max;
      write_flags = '0;
    endfunction

    function int clamp_step(int value, int flag);
      if (value < 'h1000 || value > 'h8000)
        write_flags[flag] = 1'b1;
      return clamp(value, 'h1000, 'h8000);
    endfunction

    function int clamp_source(int value, int high);
      int result;
      result = clamp(value & ~7, 8, high);
      if (result != value)
        write_flags[FLAG_SIZE] = 1'b1;
      return result;
    endfunction

    function int clamp_out(int value);
      if (value == 0) begin
        write_flags[FLAG_SIZE] = 1'b1;
        return 1;
      end
      return value;
    endfunction

    function void write(int address, logic [31:0] value);
      case (address)
        ADDR_CTRL: begin
          staged.rotate_270 = value[0];
          staged.layer_enable = value[1];
        end
        ADDR_SRC_SIZE: begin
          staged.src_width = clamp_source(band_max > 1023 ? int'(value[10:0]) : int'(value[9:0]), band_max);
          staged.src_height = clamp_source(int'(value[27:16]), 4088);
        end
        ADDR_OUT_SIZE: begin
          staged.out_width = clamp_out(int'(value[11:0]));
          staged.out_height = clamp_out(int'(value[27:16]));
        end
        ADDR_H_SCALE: begin
          staged.h_step = clamp_step(int'(value[15:0]), FLAG_H_STEP);
          staged.h_phase = int'(value[29:16]);
        end
        ADDR_V_SCALE: begin
          staged.v_step = clamp_step(int'(value[15:0]), FLAG_V_STEP);
          staged.v_phase = int'(value[29:16]);
        end
        ADDR_WINDOW: begin
          staged.window_x = int'(value[11:0]);
          staged.window_y = int'(value[27:16]);
        end
        ADDR_PLANE_ALPHA:
          staged.plane_alpha = int'(value[7:0]);
        ADDR_STATUS:
          write_flags = write_flags & ~value[2:0];
        default: begin
          if (address >= ADDR_H_COEF) begin
            if ((address & 7) < htaps)
              staged.h_coef[(address - ADDR_H_COEF) >> 3][address & 7] = int'(value[9:0]);
          end else if (address >= ADDR_V_COEF) begin
            staged.v_coef[(address - ADDR_V_COEF) >> 2][address & 3] = int'(value[9:0]);
          end
        end
      endcase
    endfunction

    // clipped is added by the bench
    function logic [31:0] read(int address);
      logic [31:0] value;
      value = '0;
      case (address)
        ADDR_CTRL: begin
          value[0] = staged.rotate_270;
          value[1] = staged.layer_enable;
        end
        ADDR_SRC_SIZE: begin
          value[10:0] = 11'(staged.src_width);
          value[27:16] = 12'(staged.src_height);
        end
        ADDR_OUT_SIZE: begin
          value[11:0] = 12'(staged.out_width);
          value[27:16] = 12'(staged.out_height);
        end
        ADDR_H_SCALE: begin
          value[15:0] = 16'(staged.h_step);
          value[29:16] = 14'(staged.h_phase);
        end
        ADDR_V_SCALE: begin
          value[15:0] = 16'(staged.v_step);
          value[29:16] = 14'(staged.v_phase);
        end
        ADDR_WINDOW: begin
          value[11:0] = 12'(staged.window_x);
          value[27:16] = 12'(staged.window_y);
        end
        ADDR_PLANE_ALPHA:
          value[7:0] = 8'(staged.plane_alpha);
        ADDR_STATUS:
          value[2:0] = write_flags;
        ADDR_PARAMS:
          value[3:0] = 4'(htaps);
        default: begin
          if (address >= ADDR_H_COEF) begin
            if ((address & 7) < htaps)
              value[9:0] = 10'(staged.h_coef[(address - ADDR_H_COEF) >> 3][address & 7]);
          end else if (address >= ADDR_V_COEF) begin
            value[9:0] = 10'(staged.v_coef[(address - ADDR_V_COEF) >> 2][address & 3]);
          end
        end
      endcase
      return value;
    endfunction
  endclass

  // tile frame, its rotated source R and scaled layer L
  class layer_frame;
    pipe_config setup;
    logic [31:0] source[];
    logic [39:0] layer[];
    int clip_state;
    bit unseen;
    bit unseen_open;
    int output_end;

    function new(pipe_config taken);
      setup = taken;
      source = new[taken.src_width * taken.src_height];
      clip_state = CLIP_NONE;
      unseen = 1'b0;
      unseen_open = 1'b0;
      output_end = 0;
    endfunction

    function void build(int htaps);
      int width;
      int height;
      int vertical[];
      int position;
      int whole;
      int phase;
      int sum;
      int value[4];
      int center;
      width = setup.src_width;
      height = setup.src_height;
      center = (htaps - 1) >> 1;
      vertical = new[width * 4];
      layer = new[setup.out_width * setup.out_height];

      for (int line = 0; line < setup.out_height; line++) begin

        // vertical filter over the whole source width
        position = setup.v_phase + line * setup.v_step;
        whole = position >>> 14;
        phase = (position >> 10) & 15;
        for (int column = 0; column < width; column++) begin
          for (int channel = 0; channel < 4; channel++) begin
            sum = 0;
            for (int tap = 0; tap < 4; tap++)
              sum += signed_coef(setup.v_coef[phase][tap])
                   * widen(source_channel(source[clamp(whole - 1 + tap, 0, height - 1) * width + column], channel));
            value[channel] = round_clamp(sum);
          end
          for (int channel = 1; channel < 4; channel++)
            value[channel] = min2(value[channel], value[0]);
          for (int channel = 0; channel < 4; channel++)
            vertical[column * 4 + channel] = value[channel];
        end

        // horizontal filter and plane alpha
        for (int column = 0; column < setup.out_width; column++) begin
          position = setup.h_phase + column * setup.h_step;
          whole = position >>> 14;
          phase = (position >> 10) & 15;
          for (int channel = 0; channel < 4; channel++) begin
            sum = 0;
            for (int tap = 0; tap < htaps; tap++)
              sum += signed_coef(setup.h_coef[phase][tap])
                   * vertical[clamp(whole - center + tap, 0, width - 1) * 4 + channel];
            value[channel] = round_clamp(sum);
          end
          for (int channel = 1; channel < 4; channel++)
            value[channel] = min2(value[channel], value[0]);
          for (int channel = 0; channel < 4; channel++)
            value[channel] = alpha_scale(value[channel], setup.plane_alpha, 8);
          layer[line * setup.out_width + column] = {10'(value[0]), 10'(value[1]), 10'(value[2]), 10'(value[3])};
        end
      end
    endfunction

    // pixel beat in tile stream order
    function logic [255:0] beat(int index);
      int tiles;
      int band;
      int tile;
      int row;
      int column;
      int line;
      logic [255:0] data;
      tiles = setup.src_width / 8;
      band = index / (tiles * 8);
      tile = (index / 8) % tiles;
      row = index % 8;
      for (int pixel = 0; pixel < 8; pixel++) begin
        if (setup.rotate_270) begin
          column = 8 * tile + row;
          line = 8 * band + 7 - pixel;
        end else begin
          column = 8 * tile + 7 - row;
          line = 8 * band + pixel;
        end
        data[32 * pixel +: 32] = source[line * setup.src_width + column];
      end
      return data;
    endfunction

    function int beats();
      return setup.src_width * setup.src_height / 8;
    endfunction

    function bit covers(int column, int line);
      return setup.layer_enable
          && column >= setup.window_x && column < setup.window_x + setup.out_width
          && line >= setup.window_y && line < setup.window_y + setup.out_height;
    endfunction

    function logic [29:0] output_pixel(logic [29:0] base, int column, int line);
      if (!covers(column, line))
        return base;
      return blend(base, layer[(line - setup.window_y) * setup.out_width + column - setup.window_x]);
    endfunction

    // Whether a disabled layer that overhangs the base frame sets clipped is left open, so that
    // bit goes unchecked until it is cleared.
    function void judge_clip(int line_widths[$]);
      bit outside;
      outside = setup.window_y + setup.out_height > line_widths.size();
      for (int line = setup.window_y; line < min2(setup.window_y + setup.out_height, line_widths.size()); line++)
        if (setup.window_x + setup.out_width > line_widths[line])
          outside = 1'b1;
      if (!outside)
        clip_state = CLIP_NONE;
      else if (setup.layer_enable)
        clip_state = CLIP_SET;
      else
        clip_state = CLIP_UNKNOWN;
    endfunction

    // An enabled frame of which no base pixel is covered sets unseen when it ends.
    function void judge_unseen(int line_widths[$]);
      bit shown;
      shown = 1'b0;
      for (int line = setup.window_y; line < min2(setup.window_y + setup.out_height, line_widths.size()); line++)
        if (setup.window_x < line_widths[line])
          shown = 1'b1;
      unseen = setup.layer_enable && !shown;
    endfunction
  endclass

endpackage
