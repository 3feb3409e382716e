`timescale 1ns/1ps

module dpp_tb;
  import dpp_tb_pkg::*;

  // DPP1088 selects the 1,088-pixel part, whose top holds dpp with BAND_MAX 1088
`ifdef DPP1088
  localparam int BAND_MAX = 1088;
`else
  localparam int BAND_MAX = 720;
`endif

  // first pixel of a line held in a line store's tail
  localparam int TAIL_START = 1024;

  // design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         tile_valid = 1'b0;
  logic         tile_ready;
  logic [1:0]   tile_tag = '0;
  logic [255:0] tile_data = '0;
  logic         status_valid;
  logic         status_ready = 1'b0;
  logic [31:0]  status_data;
  logic         base_valid = 1'b0;
  logic         base_ready;
  logic [29:0]  base_data = '0;
  logic         base_sof = 1'b0;
  logic         base_eol = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [29:0]  out_data;
  logic         out_sof;
  logic         out_eol;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

`ifdef DPP1088
  dpp1088 dut (
`else
  dpp dut (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_valid   (tile_valid),
    .tile_ready   (tile_ready),
    .tile_tag     (tile_tag),
    .tile_data    (tile_data),
    .status_valid (status_valid),
    .status_ready (status_ready),
    .status_data  (status_data),
    .base_valid   (base_valid),
    .base_ready   (base_ready),
    .base_data    (base_data),
    .base_sof     (base_sof),
    .base_eol     (base_eol),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_sof      (out_sof),
    .out_eol      (out_eol),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  real period_ns = 0.868;

  // stream items
  localparam int ITEM_BEAT    = 0;
  localparam int ITEM_IDLE    = 1;
  localparam int ITEM_BARRIER = 2;

  localparam logic [31:0] NO_FRAME = 32'hFFFF_FFFF;

  typedef struct packed {
    logic [1:0]   kind;
    logic [1:0]   tag;
    logic [255:0] data;
    logic [31:0]  count;
    logic [31:0]  frame;
    logic [31:0]  beat;
  } tile_item_t;

  typedef struct packed {
    logic [31:0] value;
    logic [31:0] mask;
    logic [7:0]  address;
    logic        capture;
    logic        pair;
  } status_item_t;

  typedef struct packed {
    logic [29:0] data;
    logic        sof;
    logic        eol;
    logic [31:0] hold;
    logic [31:0] after_output;
  } base_item_t;

  typedef struct packed {
    logic [29:0] data;
    logic        sof;
    logic        eol;
    logic        last;
    logic [15:0] frame;
    logic [15:0] line;
    logic [15:0] column;
  } out_item_t;

  tile_item_t   tile_script[$];
  status_item_t status_expected[$];
  base_item_t   base_script[$];
  out_item_t    out_expected[$];
  longint       base_accept_cycles[$];
  longint       base_accept_holds[$];

  // output ready patterns
  localparam int OUT_ALWAYS = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_PANEL  = 2;
  localparam int OUT_BURSTS = 3;

  // coefficient sets
  localparam int COEF_IDENTITY = 0;
  localparam int COEF_LINEAR   = 1;
  localparam int COEF_RANDOM   = 2;
  localparam int COEF_WILD     = 3;

  // source images
  localparam int IMAGE_PREMULTIPLIED = 0;
  localparam int IMAGE_ANY           = 1;
  localparam int IMAGE_OPAQUE        = 2;

  // run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  int          htaps = 4;
  int          tile_gap_percent = 0;
  int          base_gap_percent = 0;
  bit          base_paced = 1'b0;
  bit          base_keeps_pace = 1'b0;
  int          status_stall_percent = 0;
  bit          status_hold = 1'b0;
  int          out_mode = OUT_ALWAYS;
  int          out_stall_numerator = 0;
  int          out_stall_denominator = 1;
  bit          check_latency = 1'b0;
  bit          check_pace = 1'b0;
  longint      cycle_limit = 400000;
  longint      idle_limit = 20000;

  random_stream tile_random;
  random_stream base_random;
  random_stream out_random;
  random_stream status_random;
  random_stream data_random;

  // bench state
  longint     cycle = 0;
  longint     last_transfer = 0;
  bit         streams_running = 1'b0;
  bit         checking = 1'b0;
  bit         reset_window = 1'b0;
  bit         power_up = 1'b1;
  int         edges_after_release = 0;
  longint     reset_end_cycle = 0;
  int         out_received = 0;
  int         status_received = 0;
  int         tile_beats_accepted = 0;
  int         base_sof_count = 0;
  int         base_accepted = 0;
  int         max_latency = 0;
  longint     out_holds = 0;
  int         late_missed_slots = 0;
  int         late_covered_worst = 0;
  longint     late_first_miss = 0;
  out_item_t  late_first_miss_pixel;
  int         latency_samples = 0;
  int         pace_gap_slots = 0;
  bit         count_misses = 1'b0;
  int         missed_slots = 0;
  longint     first_miss = 0;
  out_item_t  first_miss_pixel;
  logic [31:0] captured_status = '0;

  bit          tile_offered = 1'b0;
  tile_item_t  tile_current = '0;
  int          tile_idle = 0;
  bit          tile_first_after_reset = 1'b0;
  longint      tile_first_accept = 0;
  int          tile_frame_accepted = -1;
  int          tile_beat_accepted = -1;
  bit          base_offered = 1'b0;
  bit          base_first_after_reset = 1'b0;
  base_item_t  base_current = '0;
  int          base_hold = 0;
  bit          base_hold_done = 1'b0;
  longint      base_due = -1;
  int          tile_wait_cycles = 0;
  bit          base_first_pending = 1'b0;
  longint      base_first_accept = 0;
  int          out_low_left = 0;
  int          out_high_left = 0;
  int          out_burst_count = 0;

  bit          out_waiting = 1'b0;
  logic [31:0] out_held = '0;
  bit          out_offer_seen = 1'b0;
  bit          pace_active = 1'b0;
  bit          pace_started = 1'b0;
  bit          status_waiting = 1'b0;
  logic [31:0] status_held = '0;
  bit          tile_held_by_status = 1'b0;

  // throughput window, frame and beat where it opens and closes
  int          measure_start_frame = -1;
  int          measure_start_beat = 0;
  int          measure_end_frame = -1;
  int          measure_end_beat = 0;
  bit          measuring = 1'b0;
  longint      measure_start_cycle = 0;
  longint      measure_end_cycle = 0;
  longint      measure_pixels = 0;

  // model state
  register_model registers;
  layer_frame    frames[$];
  int            base_frames = 0;
  int            output_total = 0;
  int            frames_settled = 0;
  bit            clipped_model = 1'b0;
  bit            clipped_unknown = 1'b0;
  bit            unseen_model = 1'b0;
  bit            unseen_unknown = 1'b0;

  // +mask_unseen leaves STATUS[4] unchecked, for a release without it
  bit            mask_unseen = 1'b0;

  // STATUS writes swept across the cycle in which clipped and unseen are set, and the sofs that set them
  localparam logic [31:0] SWEEP_WRITE = 32'hFFFF_FFFE;
  longint        sweep_write_cycles[$];
  bit            sweep_flags[$];
  longint        sof_accept_cycles[int];

  // frame starts by base frame, first band end by tile frame
  bit            layer_hidden[$];
  longint        first_band_end[int];
  int            start_offered = 0;
  bit            start_waiting = 1'b0;
  longint        sof_out_cycle = 0;
  longint        sof_out_holds = 0;
  int            held_pixels = 0;

  // what each late frame start saw, by base frame
  longint        start_offers[int];
  longint        start_outputs[int];
  int            late_waits[int];
  int            wait_low_longest[int];
  int            wait_low_run = 0;

  // first row, and first configuration write accepted right behind it, by tile frame
  longint        first_row_accept[int];
  longint        write_behind_first[int];
  int            write_behind_first_refused[int];

  // output ready forced low, and the offers and readies seen on the first edge after a reset
  bit            out_paused = 1'b0;
  bit            out_double = 1'b0;
  longint        early_take_end = -1;
  int            early_slots = 0;
  bit            reset_first_tile_offer = 1'b0;
  bit            reset_first_base_offer = 1'b0;
  bit            reset_first_out_ready = 1'b0;
  bit            reset_first_status_ready = 1'b0;

  // At 1:1 the layer FIFO's 32 credits, the blend's stages and the output skid keep the sequencer at
  // most 42 columns ahead of the output pixel, and the horizontal window at least one. So while the
  // output stands at a layer column from TAIL_START to W - 43 of such a frame, its pass is in the tail
  // columns, and the bench counts the cycles in which the output is held there.
  localparam int TAIL_LEAD = 42;
  localparam int TAIL_HOLDS_MIN = 32;
  int            tail_holds = 0;

  function automatic void fail(string message);
    $display("ERROR cycle %0d test %s: %s", cycle, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // E1 is the first edge that sees rst_n low and R1 the first that sees it high. E1 to E3 are ordinary
  // edges. The handshake outputs fall on E3 and stay low until R4. +async_reset expects releases 2.2 and
  // earlier instead, whose outputs fall with rst_n and which leave reset on R2.
  localparam int CLOSE_EDGES = 3;
  localparam int FALL_SAMPLES = 6;
  bit         async_reset = 1'b0;
  int         release_edges = 3;
  bit         reset_closing = 1'b0;
  int         edges_after_fall = 0;
  logic [3:0] outputs_at_fall = '0;
  realtime    edge_time = 0.0;
  realtime    edge_period = 0.0;

  // transfers on E1 to E3 of the last reset
  int         closing_tile = 0;
  int         closing_base = 0;
  int         closing_out = 0;
  int         closing_status = 0;

  // handshake outputs held low through reset
  task automatic check_reset_outputs(string moment);
    if (tile_ready !== 1'b0 || base_ready !== 1'b0 || status_valid !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("%s: tile_ready %b base_ready %b status_valid %b out_valid %b, expected all low",
                     moment, tile_ready, base_ready, status_valid, out_valid));
  endtask

  // rst_n falls between edges, as it would from an asynchronous source
  task automatic assert_reset();
    outputs_at_fall = {tile_ready, base_ready, status_valid, out_valid};
    rst_n = 1'b0;
  endtask

  // Handshake outputs held from a fall of rst_n until the next rising edge, sampled at several instants
  // before the edge that the last period predicts
  task automatic check_outputs_held();
    longint     fall_cycle;
    realtime    fall_time;
    realtime    step;
    logic [3:0] outputs;
    fall_cycle = cycle;
    fall_time = $realtime;
    step = ((edge_period > 0.0 ? edge_time + edge_period : period_ns / 2.0) - fall_time) / (FALL_SAMPLES + 1);
    for (int sample = 0; sample < FALL_SAMPLES; sample++) begin
      #(step);
      if (cycle != fall_cycle)
        fail("bench error: a rising edge came before the last sample after rst_n fell");
      outputs = {tile_ready, base_ready, status_valid, out_valid};
      if (outputs !== outputs_at_fall)
        fail($sformatf("%0.3f ns after rst_n fell, before the next rising edge: tile_ready %b base_ready %b status_valid %b out_valid %b, were %b %b %b %b as it fell",
                       $realtime - fall_time, outputs[3], outputs[2], outputs[1], outputs[0], outputs_at_fall[3],
                       outputs_at_fall[2], outputs_at_fall[1], outputs_at_fall[0]));
    end
  endtask

  // At power-up the outputs are unknown until the reset has acted, and an edge-triggered model of an
  // earlier release clears them only on the first edge, so power-up is judged from the second edge on.
  always @(negedge rst_n) begin
    edges_after_release = 0;
    if (async_reset) begin
      reset_window = 1'b1;
      #(period_ns / 8.0);
      if (!power_up)
        check_reset_outputs("just after rst_n fell");
    end else begin
      reset_closing = 1'b1;
      edges_after_fall = 0;
      closing_tile = 0;
      closing_base = 0;
      closing_out = 0;
      closing_status = 0;
      if (!power_up)
        check_outputs_held();
    end
  end

  // low between edges too, until R4
  always @(negedge clk) begin
    if (!power_up && (reset_window || cycle == reset_end_cycle))
      check_reset_outputs("between edges in reset");
  end

  // output stream
  task automatic monitor_output();
    out_item_t expected;
    int        latency;
    int        holds;
    bit        late;
    longint    accepted;

    if (out_waiting && (out_valid !== 1'b1 || {out_data, out_sof, out_eol} !== out_held))
      fail($sformatf("output changed while out_ready was low: valid %b data %h sof %b eol %b, held %h",
                     out_valid, out_data, out_sof, out_eol, out_held));

    if (out_valid && !out_offer_seen) begin
      out_offer_seen = 1'b1;
      if (check_latency) begin
        if (base_accept_cycles.size() == 0)
          fail("out_valid rose with no base pixel accepted for it");
        accepted = base_accept_cycles.pop_front();
        holds = int'(out_holds - base_accept_holds.pop_front());
        latency = int'(cycle - 1 - accepted);
        latency_samples++;
        expected = (out_expected.size() > 0) ? out_expected[0] : '0;
        if (expected.sof) begin
          sof_out_cycle = cycle - 1;
          sof_out_holds = out_holds;
        end

        // The sof after a hidden layer frame is judged by watch_frame_start, and the pixel held behind
        // it counts from the sof's own offer, less the cycles in which the output held the sof. At panel
        // pace those two pixels stay ahead of the rest of that frame, so there the cycles in which the
        // output holds a pixel are back-pressure, and so is a covered pixel's wait for its layer pixel.
        // Covered pixels are only measured there.
        late = follows_hidden(int'(expected.frame));
        if (late)
          latency -= holds;
        if (held_at_start(expected, accepted)) begin
          held_pixels++;
          if (!expected.sof) begin
            latency = int'(cycle - 1 - sof_out_cycle - (out_holds - sof_out_holds));
            if (latency > 6)
              fail($sformatf("pixel held behind the sof of frame %0d offered %0d cycles after the sof, limit 6",
                             expected.frame, latency));
          end
        end else if (late && frames[expected.frame].covers(expected.column, expected.line)) begin
          if (latency > late_covered_worst)
            late_covered_worst = latency;
        end else begin
          if (latency > max_latency)
            max_latency = latency;
          if (latency > 6)
            fail($sformatf("base latency %0d cycles at frame %0d line %0d column %0d, limit 6",
                           latency, expected.frame, expected.line, expected.column));
        end
      end
    end

    // Slots missed by a frame after a hidden layer frame are counted, and the part fails on them at its
    // end with the count and the first one.
    if (check_pace && out_ready && !out_valid) begin
      if (pace_active && out_expected.size() > 0 && follows_hidden(int'(out_expected[0].frame))) begin
        if (late_missed_slots == 0) begin
          late_first_miss = cycle;
          late_first_miss_pixel = out_expected[0];
        end
        late_missed_slots++;
      end else if (pace_active && count_misses && cycle <= early_take_end) begin
        // the pixel for this slot left early, on the extra edge
        early_slots++;
      end else if (pace_active && count_misses) begin
        if (missed_slots == 0) begin
          first_miss = cycle;
          first_miss_pixel = out_expected[0];
        end
        missed_slots++;
      end else if (pace_active)
        fail($sformatf("out_valid low in a panel slot inside a frame after %0d output pixels", out_received));
      else if (pace_started && out_expected.size() > 0)
        pace_gap_slots++;
    end

    if (out_valid && out_ready) begin
      if (out_expected.size() == 0)
        fail($sformatf("extra output pixel %h sof %b eol %b", out_data, out_sof, out_eol));
      expected = out_expected.pop_front();
      if (out_data !== expected.data || out_sof !== expected.sof || out_eol !== expected.eol)
        fail($sformatf("output frame %0d line %0d column %0d: expected %h sof %b eol %b, got %h sof %b eol %b",
                       expected.frame, expected.line, expected.column, expected.data, expected.sof,
                       expected.eol, out_data, out_sof, out_eol));
      out_received++;
      last_transfer = cycle;
      if (reset_closing)
        closing_out++;
      out_offer_seen = 1'b0;
      if (expected.sof) begin
        pace_active = 1'b1;
        pace_started = 1'b1;
      end
      if (expected.last)
        pace_active = 1'b0;
    end

    out_waiting = out_valid && !out_ready;
    out_held = {out_data, out_sof, out_eol};
    if (out_waiting)
      out_holds++;
    if (out_waiting && out_expected.size() > 0 && in_tail_pass(out_expected[0]))
      tail_holds++;
  endtask

  function automatic bit in_tail_pass(out_item_t pixel);
    layer_frame frame;
    int         column;
    if (int'(pixel.frame) >= frames.size())
      return 1'b0;
    frame = frames[pixel.frame];
    column = int'(pixel.column) - frame.setup.window_x;
    return frame.covers(int'(pixel.column), int'(pixel.line)) && frame.setup.h_step == 'h4000
        && column >= TAIL_START && column < frame.setup.src_width - TAIL_LEAD;
  endfunction

  // status stream
  task automatic monitor_status();
    status_item_t expected;

    if (status_waiting && (status_valid !== 1'b1 || status_data !== status_held))
      fail($sformatf("status changed while status_ready was low: valid %b data %h, held %h",
                     status_valid, status_data, status_held));

    if (status_valid && status_ready) begin
      if (status_expected.size() == 0)
        fail($sformatf("extra status word %h", status_data));
      expected = status_expected.pop_front();
      if ((status_data & expected.mask) !== (expected.value & expected.mask))
        fail($sformatf("status word %0d, read of address %h: expected %h (mask %h), got %h",
                       status_received, expected.address, expected.value, expected.mask, status_data));
      if (expected.capture)
        captured_status = status_data;
      if (expected.pair) begin
        if (!mask_unseen && status_data[FLAG_UNSEEN] !== status_data[FLAG_CLIPPED])
          fail($sformatf("status word %0d, read of STATUS after a write swept across the set: unseen %b, clipped %b",
                         status_received, status_data[FLAG_UNSEEN], status_data[FLAG_CLIPPED]));
        sweep_flags.push_back(status_data[FLAG_CLIPPED]);
      end
      status_received++;
      last_transfer = cycle;
      if (reset_closing)
        closing_status++;
    end

    status_waiting = status_valid && !status_ready;
    status_held = status_data;
  endtask

  // tile stream
  task automatic accept_tile();
    tile_beats_accepted++;
    last_transfer = cycle;
    if (reset_closing)
      closing_tile++;
    if (tile_first_after_reset) begin
      tile_first_after_reset = 1'b0;
      tile_first_accept = cycle;
    end
    if (tile_current.tag == TAG_WRITE && tile_beat_accepted == 0
        && !write_behind_first.exists(tile_frame_accepted)) begin
      write_behind_first[tile_frame_accepted] = cycle;
      write_behind_first_refused[tile_frame_accepted] = tile_wait_cycles;
    end
    if (tile_current.beat == SWEEP_WRITE)
      sweep_write_cycles.push_back(cycle);
    if (tile_current.frame == NO_FRAME)
      return;
    tile_frame_accepted = int'(tile_current.frame);
    tile_beat_accepted = int'(tile_current.beat);
    if (tile_beat_accepted == frames[tile_frame_accepted].setup.src_width - 1)
      first_band_end[tile_frame_accepted] = cycle;
    if (tile_beat_accepted == 0)
      first_row_accept[tile_frame_accepted] = cycle;
    if (int'(tile_current.frame) == measure_start_frame && int'(tile_current.beat) == measure_start_beat) begin
      measuring = 1'b1;
      measure_start_cycle = cycle;
    end
    if (int'(tile_current.frame) == measure_end_frame && int'(tile_current.beat) == measure_end_beat) begin
      measuring = 1'b0;
      measure_end_cycle = cycle;
    end
    if (measuring)
      measure_pixels += 8;
  endtask

  task automatic next_tile();
    tile_item_t item;
    if (tile_idle > 0) begin
      tile_idle--;
      return;
    end
    while (tile_script.size() > 0) begin
      item = tile_script[0];
      if (item.kind == ITEM_IDLE) begin
        void'(tile_script.pop_front());
        if (item.count > 0) begin
          tile_idle = int'(item.count) - 1;
          return;
        end
      end else if (item.kind == ITEM_BARRIER) begin
        if (out_received < int'(item.count) || base_sof_count < int'(item.frame))
          return;
        void'(tile_script.pop_front());
        tile_idle = 3;
        return;
      end else begin
        if (!tile_first_after_reset && tile_random.chance(tile_gap_percent, 100))
          return;
        tile_current = tile_script.pop_front();
        tile_offered = 1'b1;
        return;
      end
    end
  endtask

  task automatic drive_tile();
    if (tile_offered && tile_ready === 1'b1 && !reset_window) begin
      accept_tile();
      tile_offered = 1'b0;
    end
    if (tile_offered && tile_ready !== 1'b1)
      tile_wait_cycles++;
    else
      tile_wait_cycles = 0;
    if (streams_running && tile_offered && tile_ready !== 1'b1 && status_hold)
      tile_held_by_status = 1'b1;
    if (streams_running && !tile_offered && !reset_window)
      next_tile();
    tile_valid <= tile_offered;
    tile_tag <= tile_current.tag;
    tile_data <= tile_current.data;
  endtask

  // base stream
  task automatic next_base();
    base_item_t item;

    // A source that keeps its own pace: pixel n is due four clocks after pixel n - 1 was due, and a sof
    // after its blanking on top, so after a wait the backlog comes back to back.
    if (base_keeps_pace) begin
      if (base_script.size() == 0)
        return;
      if (base_due < 0)
        base_due = cycle + longint'(base_script[0].hold);
      if (cycle < base_due)
        return;
      base_current = base_script.pop_front();
      base_offered = 1'b1;
      base_due += 4;
      if (base_script.size() > 0 && base_script[0].sof)
        base_due += longint'(base_script[0].hold);
      return;
    end

    if (base_hold > 0) begin
      base_hold--;
      return;
    end
    if (base_script.size() == 0)
      return;
    item = base_script[0];
    if (out_received < int'(item.after_output))
      return;
    if (item.hold != 0 && !base_hold_done) begin
      base_hold = int'(item.hold) - 1;
      base_hold_done = 1'b1;
      return;
    end
    if (!base_first_after_reset && base_random.chance(base_gap_percent, 100))
      return;

    // OUT_PANEL drives out_ready high for the edges at cycle % 4 == 0. A paced pixel is offered for
    // the edge just before one of them, so after a four-cycle base path its out_valid is high for the
    // ready edge that follows. After a five-cycle path it is offered at the output on a ready edge and
    // taken on the next one.
    if (base_paced && !base_first_after_reset && cycle % 4 != 2)
      return;
    base_first_after_reset = 1'b0;
    base_current = base_script.pop_front();
    base_hold_done = 1'b0;
    base_offered = 1'b1;
  endtask

  task automatic drive_base();
    if (base_offered && base_ready === 1'b1 && !reset_window) begin
      if (check_latency) begin
        base_accept_cycles.push_back(cycle);
        base_accept_holds.push_back(out_holds);
      end
      if (base_first_pending) begin
        base_first_pending = 1'b0;
        base_first_accept = cycle;
      end
      if (base_current.sof) begin
        sof_accept_cycles[base_sof_count] = cycle;
        base_sof_count++;
      end
      base_accepted++;
      last_transfer = cycle;
      if (reset_closing)
        closing_base++;
      base_offered = 1'b0;
    end
    if (streams_running && !base_offered && !reset_window)
      next_base();
    base_valid <= base_offered;
    base_data <= base_current.data;
    base_sof <= base_current.sof;
    base_eol <= base_current.eol;
  endtask

  // ready patterns
  task automatic drive_out_ready();
    bit ready;
    case (out_mode)
      OUT_RANDOM:
        ready = !out_random.chance(out_stall_numerator, out_stall_denominator);
      OUT_PANEL: begin
        ready = (cycle % 4) == 3;
        if (out_double && (cycle % 4) == 0) begin
          ready = 1'b1;
          out_double = 1'b0;
          early_take_end = cycle + 8;
        end
      end
      OUT_BURSTS: begin
        if (out_low_left > 0) begin
          out_low_left--;
          ready = 1'b0;
        end else if (out_high_left > 0) begin
          out_high_left--;
          ready = 1'b1;
        end else begin
          out_low_left = out_burst_count % 3;
          out_high_left = out_random.range(1, 4);
          out_burst_count++;
          ready = 1'b0;
        end
      end
      default:
        ready = 1'b1;
    endcase
    if (out_paused)
      ready = 1'b0;
    out_ready <= ready;
  endtask

  task automatic drive_status_ready();
    status_ready <= !status_hold && !status_random.chance(status_stall_percent, 100);
  endtask

  task automatic watchdog();
    if (cycle > cycle_limit)
      fail($sformatf("run exceeded %0d cycles", cycle_limit));
    if (cycle - last_transfer > idle_limit)
      fail($sformatf("no transfer for %0d cycles: %0d tile items, %0d base pixels, %0d output pixels and %0d status words outstanding",
                     idle_limit, tile_script.size() + int'(tile_offered), base_script.size() + int'(base_offered),
                     out_expected.size(), status_expected.size()));
  endtask

  always @(posedge clk) begin
    cycle++;
    edge_period = $realtime - edge_time;
    edge_time = $realtime;
    if (reset_closing)
      edges_after_fall++;

    if (reset_window) begin
      if (!power_up)
        check_reset_outputs("inside the reset window");
      if (rst_n) begin
        edges_after_release++;
        if (edges_after_release == release_edges) begin
          reset_window = 1'b0;
          reset_end_cycle = cycle;
        end
      end
    end else if (checking) begin
      if (cycle == reset_end_cycle + 1) begin
        check_reset_outputs("on the first edge after the reset");
        reset_first_tile_offer = tile_valid;
        reset_first_base_offer = base_valid;
        reset_first_out_ready = out_ready;
        reset_first_status_ready = status_ready;
      end
      if ($isunknown({tile_ready, base_ready, status_valid, out_valid}))
        fail($sformatf("handshake output unknown after reset: tile_ready %b base_ready %b status_valid %b out_valid %b",
                       tile_ready, base_ready, status_valid, out_valid));
      monitor_output();
      monitor_status();
    end

    drive_tile();
    drive_base();
    drive_out_ready();
    drive_status_ready();

    // ports closed from here until R4
    if (reset_closing && edges_after_fall == CLOSE_EDGES) begin
      reset_closing = 1'b0;
      reset_window = 1'b1;
    end

    if (streams_running)
      watchdog();
  end

  // script building, in tile stream order
  function automatic void push_beat(logic [1:0] tag, logic [255:0] data, logic [31:0] frame, logic [31:0] beat);
    tile_item_t item;
    item.kind = ITEM_BEAT;
    item.tag = tag;
    item.data = data;
    item.count = 0;
    item.frame = frame;
    item.beat = beat;
    tile_script.push_back(item);
  endfunction

  function automatic void push_idle(int cycles);
    tile_item_t item;
    item = '0;
    item.kind = ITEM_IDLE;
    item.count = cycles;
    tile_script.push_back(item);
  endfunction

  // Unused bits of a packet carry noise, because the design must ignore them.
  function automatic logic [255:0] packet(int address, logic [31:0] value);
    logic [255:0] data;
    data = data_random.bits256();
    data[7:0] = 8'(address);
    data[63:32] = value;
    return data;
  endfunction

  function automatic bit clip_in_flight();
    for (int index = frames_settled; index < frames.size(); index++)
      if (frames[index].clip_state != CLIP_NONE)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit unseen_in_flight();
    for (int index = frames_settled; index < frames.size(); index++)
      if (frames[index].unseen)
        return 1'b1;
    return 1'b0;
  endfunction

  // A flag is set a cycle after its cause, so STATUS accesses keep a few idle cycles clear of it.
  function automatic void write_register(int address, logic [31:0] value);
    if (address == ADDR_STATUS) begin
      push_idle(4);
      if (value[FLAG_CLIPPED]) begin
        clipped_model = 1'b0;
        clipped_unknown = 1'b0;
        for (int index = frames_settled; index < frames.size(); index++)
          if (frames[index].clip_state == CLIP_SET)
            frames[index].clip_state = CLIP_UNKNOWN;
      end
      if (value[FLAG_UNSEEN]) begin
        unseen_model = 1'b0;
        unseen_unknown = 1'b0;
        for (int index = frames_settled; index < frames.size(); index++)
          if (frames[index].unseen)
            frames[index].unseen_open = 1'b1;
      end
    end
    push_beat(TAG_WRITE, packet(address, value), NO_FRAME, NO_FRAME);
    registers.write(address, value);
  endfunction

  function automatic void read_register(int address);
    status_item_t item;
    if (address == ADDR_STATUS)
      push_idle(4);
    push_beat(TAG_READ, packet(address, data_random.next()), NO_FRAME, NO_FRAME);
    item.value = registers.read(address);
    item.mask = '1;
    item.address = 8'(address);
    item.capture = 1'b0;
    item.pair = 1'b0;
    if (address == ADDR_STATUS) begin
      item.value[FLAG_CLIPPED] = clipped_model;
      if (clipped_unknown || clip_in_flight())
        item.mask[FLAG_CLIPPED] = 1'b0;
      item.value[FLAG_UNSEEN] = unseen_model;
      if (mask_unseen || unseen_unknown || unseen_in_flight())
        item.mask[FLAG_UNSEEN] = 1'b0;
    end
    status_expected.push_back(item);
  endfunction

  // STATUS read as the very next beat, for the first cycle after a reset, where no flag can be pending
  function automatic void read_status_at_once();
    status_item_t item;
    push_beat(TAG_READ, packet(ADDR_STATUS, data_random.next()), NO_FRAME, NO_FRAME);
    item.value = registers.read(ADDR_STATUS);
    item.mask = '1;
    item.address = 8'(ADDR_STATUS);
    item.capture = 1'b0;
    item.pair = 1'b0;
    item.value[FLAG_CLIPPED] = clipped_model;
    item.value[FLAG_UNSEEN] = unseen_model;
    if (mask_unseen)
      item.mask[FLAG_UNSEEN] = 1'b0;
    status_expected.push_back(item);
  endfunction

  function automatic void setup_layer(bit rotate_270, bit enable, int source_width, int source_height,
                                      int out_width, int out_height, int h_step, int h_phase,
                                      int v_step, int v_phase, int window_x, int window_y, int alpha);
    write_register(ADDR_CTRL, {30'd0, enable, rotate_270});
    write_register(ADDR_SRC_SIZE, {4'd0, 12'(source_height), 5'd0, 11'(source_width)});
    write_register(ADDR_OUT_SIZE, {4'd0, 12'(out_height), 4'd0, 12'(out_width)});
    write_register(ADDR_H_SCALE, {2'd0, 14'(h_phase), 16'(h_step)});
    write_register(ADDR_V_SCALE, {2'd0, 14'(v_phase), 16'(v_step)});
    write_register(ADDR_WINDOW, {4'd0, 12'(window_y), 4'd0, 12'(window_x)});
    write_register(ADDR_PLANE_ALPHA, 32'(alpha));
  endfunction

  function automatic void write_coefficients(bit horizontal, int style);
    int taps;
    int center;
    int sum;
    int coef[8];
    taps = horizontal ? htaps : 4;
    center = horizontal ? (htaps - 1) >> 1 : 1;
    for (int phase = 0; phase < 16; phase++) begin
      for (int tap = 0; tap < 8; tap++)
        coef[tap] = 0;
      case (style)
        COEF_IDENTITY:
          coef[center] = 256;
        COEF_LINEAR: begin
          coef[center] = 256 - 16 * phase;
          coef[center + 1] = 16 * phase;
        end
        COEF_RANDOM: begin
          sum = 0;
          for (int tap = 0; tap < taps - 1; tap++) begin
            coef[tap] = data_random.range(-80, 160);
            sum += coef[tap];
          end
          coef[taps - 1] = clamp(256 - sum, -512, 511);
        end
        default:
          for (int tap = 0; tap < taps; tap++)
            coef[tap] = data_random.range(-512, 511);
      endcase
      for (int tap = 0; tap < taps; tap++)
        write_register(horizontal ? ADDR_H_COEF + 8 * phase + tap : ADDR_V_COEF + 4 * phase + tap,
                       32'(coef[tap] & 1023));
    end
  endfunction

  function automatic logic [31:0] source_pixel(int style);
    int alpha;
    logic [31:0] pixel;
    pixel = data_random.next();
    case (style)
      IMAGE_ANY:
        return pixel;
      IMAGE_OPAQUE:
        return {8'hFF, pixel[23:0]};
      default: begin
        case (data_random.below(8))
          0, 1: alpha = 255;
          2: alpha = 0;
          default: alpha = data_random.below(256);
        endcase
        return {8'(alpha), 8'(data_random.below(alpha + 1)), 8'(data_random.below(alpha + 1)),
                8'(data_random.below(alpha + 1))};
      end
    endcase
  endfunction

  // The frame takes the staged values that stand at its first beat.
  function automatic layer_frame new_frame(int style);
    layer_frame frame;
    frame = new(registers.staged.copy());
    for (int index = 0; index < frame.source.size(); index++)
      frame.source[index] = source_pixel(style);
    frame.build(htaps);
    frames.push_back(frame);
    return frame;
  endfunction

  function automatic void push_frame_beats(int number, int first, int last);
    layer_frame frame;
    frame = frames[number];
    for (int index = first; index < last; index++)
      push_beat(index == 0 ? TAG_FIRST : TAG_PIXEL, frame.beat(index), number, index);
  endfunction

  function automatic void tile_frame(int style);
    layer_frame frame;
    frame = new_frame(style);
    push_frame_beats(frames.size() - 1, 0, frame.beats());
  endfunction

  function automatic void base_frame(int width, int height, int hold_every = 0, int hold_cycles = 0,
                                     int blanking = 0, int after_output = 0);
    int line_widths[$];
    for (int line = 0; line < height; line++)
      line_widths.push_back(width);
    base_lines(line_widths, hold_every, hold_cycles, blanking, after_output);
  endfunction

  // A base line ends at its eol, so lines of one frame may differ in length.
  // A sof with after_output waits until that many output pixels are in, and then for its blanking.
  function automatic void base_lines(int line_widths[$], int hold_every = 0, int hold_cycles = 0,
                                     int blanking = 0, int after_output = 0);
    layer_frame frame;
    base_item_t  item;
    out_item_t   expected;
    int          count;
    int          height;
    if (base_frames >= frames.size())
      fail("bench error: base frame has no tile frame");
    frame = frames[base_frames];
    frame.judge_clip(line_widths);
    frame.judge_unseen(line_widths);
    height = line_widths.size();
    layer_hidden.push_back(frame.setup.layer_enable && frame.setup.window_y + frame.setup.out_height > height);
    count = 0;
    for (int line = 0; line < height; line++)
      for (int column = 0; column < line_widths[line]; column++) begin
        item.data = 30'(data_random.next());
        item.sof = (line == 0 && column == 0);
        item.eol = (column == line_widths[line] - 1);
        item.hold = (hold_every > 0 && count % hold_every == hold_every - 1) ? 32'(hold_cycles) : 32'd0;
        item.after_output = 32'd0;
        if (item.sof) begin
          item.hold = 32'(blanking);
          item.after_output = 32'(after_output);
        end
        base_script.push_back(item);
        expected.data = frame.output_pixel(item.data, column, line);
        expected.sof = item.sof;
        expected.eol = item.eol;
        expected.last = (line == height - 1 && column == line_widths[line] - 1);
        expected.frame = 16'(base_frames);
        expected.line = 16'(line);
        expected.column = 16'(column);
        out_expected.push_back(expected);
        count++;
      end
    output_total += count;
    frame.output_end = output_total;
    base_frames++;
  endfunction

  // Hold the tile stream until frames before number have left the block and the sof of base frame
  // number is at the output, which is when their clipped and unseen flags are defined. That sof leaves
  // the blend only after the end mark of the layer frame before it, which for a hidden frame is
  // dropped well after the sof came in.
  function automatic void settle(int number);
    tile_item_t item;
    if (number >= frames.size() || number >= base_frames)
      fail("bench error: settle needs the next frame on both streams");
    item = '0;
    item.kind = ITEM_BARRIER;
    item.count = 32'(frames[number - 1].output_end + 1);
    item.frame = 32'(number + 1);
    tile_script.push_back(item);
    for (int index = frames_settled; index < number; index++) begin
      if (frames[index].clip_state == CLIP_SET)
        clipped_model = 1'b1;
      if (frames[index].clip_state == CLIP_UNKNOWN)
        clipped_unknown = 1'b1;
      if (frames[index].unseen && frames[index].unseen_open)
        unseen_unknown = 1'b1;
      else if (frames[index].unseen)
        unseen_model = 1'b1;
    end
    frames_settled = number;
  endfunction

  // PARAMS never changes, so its read can jump the queue of scripted beats.
  function automatic void read_params_next();
    tile_item_t   beat;
    status_item_t item;
    int           pending;
    pending = 0;
    for (int index = 0; index < tile_script.size(); index++)
      if (tile_script[index].kind == ITEM_BEAT && tile_script[index].tag == TAG_READ)
        pending++;
    item.value = 32'(htaps);
    item.mask = '1;
    item.address = 8'(ADDR_PARAMS);
    item.capture = 1'b0;
    item.pair = 1'b0;
    status_expected.insert(status_expected.size() - pending, item);
    beat.kind = ITEM_BEAT;
    beat.tag = TAG_READ;
    beat.data = packet(ADDR_PARAMS, 0);
    beat.count = 0;
    beat.frame = NO_FRAME;
    beat.beat = NO_FRAME;
    tile_script.push_front(beat);
  endfunction

  function automatic void read_configuration();
    for (int address = ADDR_CTRL; address <= ADDR_PARAMS; address++)
      read_register(address);
  endfunction

  // run control
  task automatic flush_streams();
    tile_script.delete();
    status_expected.delete();
    base_script.delete();
    out_expected.delete();
    base_accept_cycles.delete();
    base_accept_holds.delete();
    tile_offered = 1'b0;
    tile_valid = 1'b0;
    tile_idle = 0;
    base_offered = 1'b0;
    base_valid = 1'b0;
    base_hold = 0;
    base_hold_done = 1'b0;
    base_due = -1;
    out_waiting = 1'b0;
    out_offer_seen = 1'b0;
    status_waiting = 1'b0;
    pace_active = 1'b0;
    frames.delete();
    base_frames = 0;
    output_total = 0;
    frames_settled = 0;
    clipped_model = 1'b0;
    clipped_unknown = 1'b0;
    unseen_model = 1'b0;
    unseen_unknown = 1'b0;
    sof_accept_cycles.delete();
    base_sof_count = 0;
    base_accepted = 0;
    out_received = 0;
    latency_samples = 0;
    max_latency = 0;
    layer_hidden.delete();
    first_band_end.delete();
    start_offers.delete();
    start_outputs.delete();
    late_waits.delete();
    wait_low_longest.delete();
    first_row_accept.delete();
    write_behind_first.delete();
    write_behind_first_refused.delete();
    out_paused = 1'b0;
    out_double = 1'b0;
    start_offered = 0;
    start_waiting = 1'b0;
    registers.clear();
  endtask

  task automatic release_reset();
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    while (reset_closing || reset_window)
      @(posedge clk);
  endtask

  task automatic wait_status_drained();
    while (status_expected.size() > 0)
      @(posedge clk);
    @(negedge clk);
  endtask

  // Reset, then learn HTAPS from PARAMS, since the bench follows the design's value.
  task automatic begin_run();
    status_item_t item;
    registers = new(4, BAND_MAX);
    #(period_ns / 8.0);
    assert_reset();
    @(posedge clk);
    @(negedge clk);
    power_up = 1'b0;
    repeat (4)
      @(posedge clk);
    $asserton;
    release_reset();
    last_transfer = cycle;
    checking = 1'b1;
    streams_running = 1'b1;
    @(negedge clk);
    push_beat(TAG_READ, packet(ADDR_PARAMS, 0), NO_FRAME, NO_FRAME);
    item.value = '0;
    item.mask = 32'hFFFF_FFF0;
    item.address = 8'(ADDR_PARAMS);
    item.capture = 1'b1;
    item.pair = 1'b0;
    status_expected.push_back(item);
    wait_status_drained();
    htaps = int'(captured_status[3:0]);
    if (htaps < 3 || htaps > 6)
      fail($sformatf("PARAMS gives HTAPS %0d, outside 3 to 6", htaps));
    registers.htaps = htaps;
    $display("run %s seed %0d period %0.3f ns HTAPS %0d", test_name, seed, period_ns, htaps);
  endtask

  task automatic wait_streams_drained();
    while (tile_script.size() > 0 || tile_offered || base_script.size() > 0 || base_offered
           || out_expected.size() > 0 || status_expected.size() > 0)
      @(posedge clk);
    @(negedge clk);
  endtask

  // Open every ready for a while, so that any extra pixel or status word shows.
  task automatic finish_run();
    wait_streams_drained();
    out_mode = OUT_ALWAYS;
    status_hold = 1'b0;
    status_stall_percent = 0;
    repeat (300)
      @(posedge clk);
    $display("run %s: %0d tile beats, %0d output pixels, %0d status words in %0d cycles",
             test_name, tile_beats_accepted, out_received, status_received, cycle);
  endtask

  // runs

  // Rate across band swaps, from the ports. A window of half a pass at 2:1 (360 clocks at 720 pixels,
  // 544 at 1,088) takes a band line's source pixels at the required rate, so a stall of about a quarter
  // pass at a swap pulls it below 1.0.
  localparam int SWAP_WINDOW = BAND_MAX / 2;
  localparam int SWAP_WAIT = 64;
  longint swap_cycles[$];
  longint swap_frame_change = -1;
  longint source_by_cycle[$];
  longint source_first_cycle = -1;

  // The tile port takes the band two ahead only once the pipe has released the bank it drained, so
  // a pixel beat taken after a long wait marks a swap. The layer covers its base frame at 2:1 on both
  // axes, so every output pixel stands for four source pixels through the filters.
  task automatic watch_swaps(int band_beats);
    int waited;
    int beats_seen;
    waited = 0;
    beats_seen = tile_beats_accepted;
    forever begin
      @(negedge clk);
      if (source_first_cycle < 0)
        source_first_cycle = cycle;
      source_by_cycle.push_back(4 * longint'(out_received));

      if (tile_beats_accepted != beats_seen) begin
        if (waited >= SWAP_WAIT) begin
          if (tile_frame_accepted > 0 && tile_beat_accepted / band_beats == 1)
            swap_frame_change = cycle;
          else
            swap_cycles.push_back(cycle);
        end
        waited = 0;
        beats_seen = tile_beats_accepted;
      end else if (tile_offered && tile_current.frame != NO_FRAME) begin
        waited++;
      end
    end
  endtask

  // The swap into a new frame is left out, because its priming pass takes two lines with no output.
  // The whole-run figure covers it.
  task automatic report_swaps();
    longint lowest;
    longint lowest_start;
    longint lowest_swap;
    longint count;
    longint first;
    longint last;
    string  cycles;

    lowest = -1;
    lowest_start = 0;
    lowest_swap = 0;
    foreach (swap_cycles[index]) begin
      for (longint start = swap_cycles[index] - SWAP_WINDOW + 1; start <= swap_cycles[index]; start++) begin
        first = start - source_first_cycle;
        last = first + SWAP_WINDOW - 1;
        if (first < 1 || last >= source_by_cycle.size())
          fail($sformatf("window from cycle %0d around the swap at cycle %0d lies outside the recorded run",
                         start, swap_cycles[index]));
        count = source_by_cycle[last] - source_by_cycle[first - 1];
        if (lowest < 0 || count < lowest) begin
          lowest = count;
          lowest_start = start;
          lowest_swap = swap_cycles[index];
        end
      end
    end

    foreach (swap_cycles[index])
      cycles = {cycles, $sformatf(" %0d", swap_cycles[index])};
    $display("workload: %0d bank swaps inside frames, at cycles%s", swap_cycles.size(), cycles);
    if (swap_frame_change >= 0)
      $display("workload: swap into the second frame at cycle %0d left out", swap_frame_change);
    if (swap_cycles.size() < 3)
      fail($sformatf("%0d bank swaps seen inside frames, expected at least 3", swap_cycles.size()));
    $display("workload: lowest rate %0.2f source pixels per clock over any %0d-clock window spanning a bank swap, %0d swaps",
             real'(lowest) / SWAP_WINDOW, SWAP_WINDOW, swap_cycles.size());
    $display("workload: lowest window from cycle %0d spans the swap at cycle %0d, %0d source pixels",
             lowest_start, lowest_swap, lowest);
    if (lowest < SWAP_WINDOW)
      fail($sformatf("%0d source pixels in the %0d-clock window from cycle %0d across the swap at cycle %0d, below 1.0 a clock",
                     lowest, SWAP_WINDOW, lowest_start, lowest_swap));
  endtask

  // Sustained 2:1 on both axes with band lines of BAND_MAX, measured at each swap and over a frame change
  // and twelve bands, or eight at 1,088 pixels, whose frames are six bands high to keep the run short
  // (DR-07, DR-09)
  task automatic run_workload();
    int height;
    int last_band;
    height = BAND_MAX > 720 ? 48 : 64;
    last_band = BAND_MAX > 720 ? 4 : 6;
    begin_run();
    out_mode = OUT_RANDOM;
    out_stall_numerator = 1;
    out_stall_denominator = 8;
    status_stall_percent = 25;
    setup_layer(0, 1, BAND_MAX, height, BAND_MAX / 2, height / 2, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 255);
    write_coefficients(0, COEF_LINEAR);
    write_coefficients(1, COEF_LINEAR);
    read_configuration();
    fork
      watch_swaps(BAND_MAX);
    join_none
    measure_start_frame = 0;
    measure_start_beat = 2 * BAND_MAX;
    measure_end_frame = 1;
    measure_end_beat = last_band * BAND_MAX;
    for (int number = 0; number < 2; number++) begin
      tile_frame(IMAGE_PREMULTIPLIED);
      base_frame(BAND_MAX / 2, height / 2);
    end
    read_register(ADDR_STATUS);
    finish_run();
    report_throughput();
    report_swaps();
  endtask

  task automatic report_throughput();
    real figure;
    if (measure_end_cycle <= measure_start_cycle)
      fail("throughput window did not close");
    figure = real'(measure_pixels) / real'(measure_end_cycle - measure_start_cycle);
    $display("throughput: %0d source pixels in %0d cycles", measure_pixels, measure_end_cycle - measure_start_cycle);
    $display("FIGURE source_pixels_per_clock %0.4f", figure);
    if (figure < 1.0)
      fail($sformatf("source pixels per clock %0.4f, below 1.0", figure));
  endtask

  // Panel pace on the base and output streams, with vertical blanking before every frame (DR-01, DR-12).
  // Band lines are BAND_MAX wide, and two bands high at 1,088 pixels.
  task automatic run_panel();
    int blanking;
    int height;
    height = BAND_MAX > 720 ? 16 : 32;
    begin_run();
    out_mode = OUT_PANEL;
    base_paced = 1'b1;
    setup_layer(0, 1, BAND_MAX, height, BAND_MAX / 2, height / 2, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 255);
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);
    @(negedge clk);
    check_latency = 1'b1;
    check_pace = 1'b1;
    for (int number = 0; number < 2; number++)
      tile_frame(IMAGE_PREMULTIPLIED);

    // base waits for the first two bands
    while (tile_frame_accepted < 0 || tile_frame_accepted == 0 && tile_beat_accepted < 2 * BAND_MAX - 1)
      @(posedge clk);
    @(negedge clk);
    $display("panel: two bands of frame 0 accepted at cycle %0d", cycle);

    // The blanking is three base lines at panel pace (4,320 cycles at 720 pixels), a short vertical
    // blanking for a panel and several times the W + 50 cycles that the layer needs to prime after the
    // previous frame.
    blanking = 3 * (BAND_MAX / 2) * 4;
    for (int number = 0; number < 2; number++)
      base_frame(BAND_MAX / 2, height / 2, 0, 0, blanking);

    finish_run();
    if (latency_samples != out_received)
      fail($sformatf("base latency measured for %0d of %0d output pixels", latency_samples, out_received));
    $display("panel: worst base latency %0d cycles over %0d pixels, %0d empty slots between frames",
             max_latency, latency_samples, pace_gap_slots);
    next_part();
    panel_full_rate();
    next_part();
    panel_backlog();
    next_part();
    panel_ahead();
  endtask

  // The base latency with nothing to hold a pixel: the layer disabled and the output always ready, but
  // for frame 1, before which out_ready stays low until three clocks after its sof is accepted, before the
  // sof reaches the output. The output holds no pixel then, so no pixel may wait.
  task automatic panel_full_rate();
    begin_run();
    setup_layer(0, 0, BAND_MAX, 8, BAND_MAX, 8, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    for (int number = 0; number < 2; number++)
      tile_frame(IMAGE_PREMULTIPLIED);
    wait_first_bands();
    check_latency = 1'b1;
    for (int number = 0; number < 2; number++)
      base_frame(BAND_MAX, 4, 0, 0, blanking(BAND_MAX));
    while (out_received < 4 * BAND_MAX)
      @(negedge clk);
    out_paused = 1'b1;
    while (base_sof_count < 2)
      @(negedge clk);
    repeat (3)
      @(negedge clk);
    out_paused = 1'b0;
    finish_run();
    if (latency_samples != out_received)
      fail($sformatf("base latency measured for %0d of %0d output pixels", latency_samples, out_received));
    $display("panel full_rate: worst base latency %0d cycles over %0d pixels", max_latency, latency_samples);
  endtask

  task automatic begin_panel_part();
    begin_run();
    missed_slots = 0;
    early_slots = 0;
    early_take_end = -1;
    out_mode = OUT_PANEL;
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);
    @(negedge clk);
    check_pace = 1'b1;
    count_misses = 1'b1;
  endtask

  task automatic finish_panel_part(string name);
    finish_run();
    $display("panel %s: %0d panel slots missed%s, %0d empty in the two slots after an early take", name,
             missed_slots, missed_slots > 0 ? $sformatf(", the first at cycle %0d", first_miss) : "", early_slots);
    if (missed_slots > 0)
      fail($sformatf("part %s: %0d panel slots missed, the first at cycle %0d waiting for frame %0d line %0d column %0d",
                     name, missed_slots, first_miss, first_miss_pixel.frame, first_miss_pixel.line,
                     first_miss_pixel.column));
  endtask

  // A base source that keeps its own pace of one pixel in four clocks, and so comes back to back after
  // a wait. The start of frame 0 is held while the layer primes after reset, so the source is then
  // about W + 1,000 clocks behind its pace, and frame 1, at 1:1, starts on time with that backlog.
  task automatic panel_backlog();
    begin_panel_part();
    base_keeps_pace = 1'b1;
    setup_layer(1, 1, BAND_MAX, 8, BAND_MAX / 2, 4, 'h8000, 0, 'h8000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(BAND_MAX, 4);
    setup_layer(0, 1, BAND_MAX, 8, BAND_MAX, 8, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(BAND_MAX, 8, 0, 0, 500);
    finish_panel_part("backlog");
  endtask

  // A base source that always has its next pixel, with a blanking long enough that no frame start
  // after the first is held. Frame 0 is a small one, frame 1 is at 1:1, takes on two edges in a row once
  // in its second line and stops the output for 100 clocks in its third, frame 2 is at 1:1 across and 2:1
  // down with its window overhanging the right edge, and frame 3 is at 2:1 on both axes over base lines
  // of the layer's width.
  task automatic panel_ahead();
    int in_block;
    begin_panel_part();
    setup_layer(0, 1, 8, 8, 8, 8, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(8, 8, 0, 0, 4000);
    setup_layer(0, 1, BAND_MAX, 8, BAND_MAX, 8, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(BAND_MAX, 8, 0, 0, 4000);
    setup_layer(0, 1, BAND_MAX, 16, BAND_MAX, 8, 'h4000, 0, 'h8000, 0, 53, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(BAND_MAX, 8, 0, 0, 4000);
    setup_layer(0, 1, BAND_MAX, 16, BAND_MAX / 2, 8, 'h8000, 0, 'h8000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(BAND_MAX / 2, 8, 0, 0, 4000);

    while (out_received < 64 + BAND_MAX + 100)
      @(negedge clk);
    out_double = 1'b1;
    while (out_received < 64 + 2 * BAND_MAX + BAND_MAX / 2)
      @(negedge clk);
    out_paused = 1'b1;
    repeat (100)
      @(negedge clk);
    in_block = base_accepted - out_received;
    out_paused = 1'b0;
    $display("panel ahead: %0d base pixels inside the block after 100 clocks with out_ready low", in_block);
    finish_panel_part("ahead");
  endtask

  // Rotation alternating frame by frame with no gap, odd tile counts included (DR-05). At 1,088 pixels
  // the band widths around the line stores' tail follow: the last head word, the first tail word and a
  // full tail, then vertical upscale over full-width lines, so that tail lines are read again (DR-57,
  // DR-62). Every tap of those frames carries weight, so a wrong word or line from a tail shows.
  task automatic run_rotation();
    int sizes[7][2] = '{'{64, 16}, '{24, 8}, '{40, 24}, '{64, 8}, '{8, 8}, '{32, 32}, '{56, 8}};
    int tail_widths[4] = '{1016, 1024, 1032, 1088};
    begin_run();
    out_mode = OUT_RANDOM;
    out_stall_numerator = 1;
    out_stall_denominator = 4;
    base_gap_percent = 10;
    write_coefficients(0, COEF_IDENTITY);
    write_coefficients(1, COEF_IDENTITY);
    for (int number = 0; number < 7; number++) begin
      setup_layer(number % 2, 1, sizes[number][0], sizes[number][1], sizes[number][0], sizes[number][1],
                  'h4000, 0, 'h4000, 0, 0, 0, 255);
      tile_frame(number == 3 ? IMAGE_OPAQUE : IMAGE_PREMULTIPLIED);
      base_frame(sizes[number][0], sizes[number][1]);
    end

    if (BAND_MAX > TAIL_START) begin
      write_coefficients(0, COEF_RANDOM);
      write_coefficients(1, COEF_RANDOM);
      for (int number = 0; number < 4; number++) begin
        setup_layer(number % 2, 1, tail_widths[number], 8, tail_widths[number], 8, 'h4000, 0, 'h4000, 'h0800,
                    0, 0, 255);
        tile_frame(IMAGE_PREMULTIPLIED);
        base_frame(tail_widths[number], 8);
      end
      setup_layer(0, 1, BAND_MAX, 8, BAND_MAX, 16, 'h4000, 0, 'h2000, 'h1000, 0, 0, 255);
      tile_frame(IMAGE_PREMULTIPLIED);
      base_frame(BAND_MAX, 16);
      setup_layer(1, 1, BAND_MAX, 8, BAND_MAX, 12, 'h4000, 0, 'h2AAB, 0, 0, 0, 255);
      tile_frame(IMAGE_PREMULTIPLIED);
      base_frame(BAND_MAX, 12);
    end
    finish_run();
  endtask

  // Steps at both limits and outside them (DR-06)
  task automatic run_steps();
    begin_run();
    out_mode = OUT_RANDOM;
    out_stall_numerator = 1;
    out_stall_denominator = 4;
    base_gap_percent = 5;
    tile_gap_percent = 10;
    status_stall_percent = 30;
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);

    // 1/4 upscale, base held off for long stretches
    setup_layer(1, 1, 32, 16, 128, 64, 'h1000, 'h0800, 'h1000, 'h0400, 0, 0, 200);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(128, 64, 700, 1500);

    // 2:1 downscale
    setup_layer(0, 1, 128, 32, 64, 16, 'h8000, 'h1400, 'h8000, 'h3C00, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(64, 16);

    // clamped steps and their flags
    write_register(ADDR_H_SCALE, {2'd0, 14'h0123, 16'h0800});
    read_register(ADDR_H_SCALE);
    write_register(ADDR_V_SCALE, {2'd0, 14'h3FFF, 16'hFFFF});
    read_register(ADDR_V_SCALE);
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h1);
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h2);
    read_register(ADDR_STATUS);

    // frames at the clamped steps
    setup_layer(0, 1, 16, 32, 64, 16, 'h0FFF, 'h0200, 'h9000, 0, 0, 0, 255);
    tile_frame(IMAGE_ANY);
    base_frame(64, 16);
    read_register(ADDR_H_SCALE);
    read_register(ADDR_V_SCALE);
    setup_layer(1, 1, 48, 24, 32, 16, 'h1800, 0, 'h6000, 'h1000, 0, 0, 128);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(32, 16);
    read_register(ADDR_STATUS);
    finish_run();
  endtask

  // One-band frames, each with its own size, enable, alpha and coefficients (DR-02, DR-08)
  task automatic run_config();
    int h_steps[5] = '{'h4000, 'h2000, 'h8000, 'h3000, 'h5800};
    int v_steps[3] = '{'h4000, 'h2000, 'h8000};
    int width;
    int out_width;
    int out_height;
    int h_step;
    int v_step;
    int margin_x;
    int margin_y;
    int split;
    int rotate;
    int h_phase;
    int v_phase;
    int window_x;
    int window_y;
    layer_frame frame;
    begin_run();
    out_mode = OUT_RANDOM;
    out_stall_numerator = 1;
    out_stall_denominator = 5;
    base_gap_percent = 10;
    tile_gap_percent = 10;
    status_stall_percent = 20;
    split = 0;
    for (int number = 0; number < 10; number++) begin
      width = 8 * data_random.range(2, 12);
      h_step = h_steps[data_random.below(5)];
      v_step = v_steps[data_random.below(3)];
      out_width = clamp((width * 'h4000) / h_step - data_random.below(3), 1, 4095);
      out_height = clamp((8 * 'h4000) / v_step - data_random.below(2), 1, 4095);
      margin_x = data_random.below(6);
      margin_y = data_random.below(3);

      rotate = data_random.below(2);
      h_phase = data_random.below(16384);
      v_phase = data_random.below(16384);
      window_x = data_random.below(margin_x + 1);
      window_y = data_random.below(margin_y + 1);

      // the settings of this frame land in the middle of the previous one
      setup_layer(rotate, number != 3 && number != 7, width, 8, out_width, out_height,
                  h_step, h_phase, v_step, v_phase, window_x, window_y, 255 - 25 * number);
      write_coefficients(0, COEF_RANDOM);
      write_coefficients(1, number % 3 == 2 ? COEF_WILD : COEF_RANDOM);
      read_register(ADDR_OUT_SIZE);
      read_register(ADDR_PLANE_ALPHA);
      if (number > 0)
        push_frame_beats(number - 1, split, frames[number - 1].beats());
      frame = new_frame(IMAGE_PREMULTIPLIED);
      split = data_random.range(1, frame.beats());
      push_frame_beats(number, 0, split);
      base_frame(out_width + margin_x, out_height + margin_y);
    end
    push_frame_beats(9, split, frames[9].beats());
    read_register(ADDR_STATUS);
    finish_run();
  endtask

  // Windows over the right and bottom edges, wholly outside and far to the right, then normal frames (DR-03),
  // and the cases of unseen: a disabled frame, a 1 x 1 layer and frames that no base pixel covers
  task automatic run_window();
    int windows[12][2] = '{'{30, 14}, '{50, 2}, '{8, 4}, '{0, 30}, '{4, 6}, '{40, 0},
                           '{2, 2}, '{4, 12}, '{10, 5}, '{0, 0}, '{16, 8}, '{6, 3}};
    int line_widths[$];
    begin_run();
    out_mode = OUT_RANDOM;
    out_stall_numerator = 1;
    out_stall_denominator = 4;
    base_gap_percent = 10;
    tile_gap_percent = 10;
    write_coefficients(0, COEF_LINEAR);
    write_coefficients(1, COEF_LINEAR);
    for (int number = 0; number < 12; number++) begin
      setup_layer(number % 2, 1, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h2000,
                  windows[number][0], windows[number][1], 230);
      tile_frame(IMAGE_PREMULTIPLIED);
      if (number == 9)
        base_frame(24, 8);
      else
        base_frame(48, 24);
      if (number == 2 || number == 4 || number == 6 || number == 8 || number == 10 || number == 11) begin
        settle(number);
        read_register(ADDR_STATUS);
        if (number == 2) begin
          write_register(ADDR_STATUS, 32'h8);
          read_register(ADDR_STATUS);
          write_register(ADDR_STATUS, 32'h10);
        end else begin
          write_register(ADDR_STATUS, 32'h18);
        end
        read_register(ADDR_STATUS);
      end
    end

    // far right in base lines wider than the panel half
    setup_layer(0, 1, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h2000, 680, 4, 230);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(720, 24);
    setup_layer(1, 1, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h2000, 1520, 2, 230);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(1536, 12);
    settle(13);
    read_register(ADDR_STATUS);

    // lines of differing length, the first a single pixel with both sof and eol
    setup_layer(0, 1, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h2000, 5, 0, 230);
    tile_frame(IMAGE_PREMULTIPLIED);
    for (int line = 0; line < 18; line++)
      line_widths.push_back(line == 0 ? 1 : line == 9 ? 12 : 40);
    base_lines(line_widths);
    setup_layer(1, 1, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h2000, 3, 1, 230);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(40, 20);
    settle(15);
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h18);
    read_register(ADDR_STATUS);

    // A disabled frame right of the lines, then a 1 x 1 layer on the first base pixel, whose end mark
    // leaves with that pixel
    setup_layer(0, 0, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h2000, 50, 2, 230);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(48, 24);
    setup_layer(1, 1, 8, 8, 1, 1, 'h4000, 0, 'h4000, 0, 0, 0, 230);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(48, 24);
    settle(17);
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h18);

    // wholly right after the 1 x 1 layer, then rows right of the lines that run on below the last one
    setup_layer(0, 1, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h2000, 60, 4, 230);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(48, 24);
    setup_layer(1, 1, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h2000, 50, 14, 230);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(48, 24);
    settle(19);
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h18);
    read_register(ADDR_STATUS);
    setup_layer(0, 1, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h2000, 4, 4, 230);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(48, 24);
    settle(20);
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h18);
    read_register(ADDR_STATUS);
    if (!frames[1].unseen || !frames[3].unseen || frames[5].unseen || frames[7].unseen || frames[16].unseen
        || frames[17].unseen || !frames[18].unseen || !frames[19].unseen)
      fail("bench error: window frames do not fit their unseen cases");
    finish_run();
  endtask

  // Heavy back-pressure on every stream, out_ready low for one, two and three cycles (DR-13)
  task automatic run_stalls();
    begin_run();
    out_mode = OUT_BURSTS;
    tile_gap_percent = 50;
    base_gap_percent = 50;
    status_stall_percent = 60;
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);
    setup_layer(0, 1, 96, 32, 48, 16, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(48, 16);
    read_configuration();
    setup_layer(1, 1, 40, 16, 40, 16, 'h4000, 0, 'h4000, 0, 4, 2, 180);
    void'(new_frame(IMAGE_ANY));
    push_frame_beats(1, 0, 37);
    read_register(ADDR_WINDOW);
    read_register(ADDR_V_COEF + 5);
    push_frame_beats(1, 37, frames[1].beats());
    base_frame(48, 20);
    setup_layer(0, 1, 24, 16, 60, 40, 'h2800, 'h0C00, 'h1800, 0, 0, 0, 255);
    write_coefficients(1, COEF_RANDOM);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(60, 40);
    read_configuration();
    setup_layer(1, 1, 64, 24, 40, 16, 'h6000, 'h1000, 'h5000, 'h0800, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(40, 16);

    // Full-width frames at 1:1 and 2:1 follow with the base stream always valid, so that the output skid
    // fills inside tail slots of passes that both read and write the line stores (DR-57).
    if (BAND_MAX > TAIL_START) begin
      while (out_received < frames[3].output_end)
        @(negedge clk);
      base_gap_percent = 0;
      setup_layer(0, 1, BAND_MAX, 8, BAND_MAX, 8, 'h4000, 'h2000, 'h4000, 0, 0, 0, 255);
      tile_frame(IMAGE_PREMULTIPLIED);
      base_frame(BAND_MAX, 8);
      setup_layer(1, 1, BAND_MAX, 16, BAND_MAX / 2, 8, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 255);
      tile_frame(IMAGE_PREMULTIPLIED);
      base_frame(BAND_MAX / 2, 8);
    end
    read_register(ADDR_STATUS);
    finish_run();

    if (BAND_MAX > TAIL_START) begin
      $display("stalls: output held in %0d cycles while its pass stood in tail columns", tail_holds);
      if (tail_holds < TAIL_HOLDS_MIN)
        fail($sformatf("output held in %0d cycles with its pass in tail columns, expected at least %0d",
                       tail_holds, TAIL_HOLDS_MIN));
    end
  endtask

  // Reset in mid-traffic on every stream, then an access in the first cycle after it (DR-04). Each round
  // opens with a frame right of its base lines, so unseen is set at the reset, and the reset falls inside
  // a covered frame.
  task automatic run_reset();
    longint deadline;
    int     target;
    int     first;
    begin_run();
    for (int round = 0; round < 2; round++) begin
      out_mode = OUT_RANDOM;
      out_stall_numerator = 1;
      out_stall_denominator = 4;
      tile_gap_percent = 20;
      base_gap_percent = 20;
      status_stall_percent = 10;
      write_coefficients(0, COEF_RANDOM);
      write_coefficients(1, COEF_RANDOM);
      first = frames.size();
      setup_layer(1 - round, 1, 32, 16, 32, 16, 'h4000, 0, 'h4000, 0, 56, 0, 255);
      tile_frame(IMAGE_PREMULTIPLIED);
      base_frame(48, 16);
      setup_layer(round, 1, 96, 32, 48, 16, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 255);
      write_register(ADDR_H_SCALE, 32'h0000_0100);
      for (int number = 0; number < 3; number++) begin
        tile_frame(IMAGE_PREMULTIPLIED);
        base_frame(48, 16);
        if (number == 0) begin
          settle(first + 1);
          read_register(ADDR_STATUS);
        end
      end

      // Hold status back once output flows, so that every stream is busy, and let rst_n fall while an
      // output pixel is offered and taken. Status is released as it falls, so that a status word can
      // also go on the edges before the ports close.
      deadline = cycle + 60000;
      target = frames[first].output_end + 200 + 300 * round;
      while (out_received < target) begin
        @(posedge clk);
        if (cycle > deadline)
          fail("reset run: output did not start");
      end
      @(negedge clk);
      status_hold = 1'b1;
      read_params_next();
      while (!(tile_valid && base_valid && status_valid && out_valid && out_ready)) begin
        @(negedge clk);
        if (cycle > deadline)
          fail("reset run: streams never all busy at once");
      end
      $display("reset %0d asserted at cycle %0d with every stream busy", round, cycle);
      #(period_ns / 4.0);
      if (out_valid !== 1'b1 || out_ready !== 1'b1)
        fail("bench error: out_valid and out_ready not both high as rst_n falls");
      assert_reset();
      status_hold = 1'b0;
      repeat (4)
        @(posedge clk);
      @(negedge clk);
      $display("reset %0d: %0d tile beats, %0d base pixels, %0d output pixels and %0d status words taken after rst_n fell",
               round, closing_tile, closing_base, closing_out, closing_status);
      if (!async_reset && closing_out == 0)
        fail("reset run: no output pixel taken after rst_n fell with out_valid and out_ready high");
      flush_streams();

      // STATUS read first, then the other reset values, a frame right of its base lines, which finds
      // frame_seen cleared by the reset, and a normal frame
      tile_first_after_reset = 1'b1;
      base_first_after_reset = 1'b1;
      read_status_at_once();
      read_configuration();
      read_register(ADDR_V_COEF + 17);
      read_register(ADDR_H_COEF + 8 * 9 + 1);
      write_coefficients(0, COEF_LINEAR);
      write_coefficients(1, COEF_LINEAR);
      setup_layer(0, 1, 32, 16, 32, 16, 'h4000, 0, 'h4000, 0, 40, 2, 255);
      tile_frame(IMAGE_PREMULTIPLIED);
      base_frame(32, 16);
      setup_layer(1, 1, 32, 16, 32, 16, 'h4000, 0, 'h4000, 0, 0, 0, 255);
      tile_frame(IMAGE_PREMULTIPLIED);
      base_frame(32, 16);
      settle(1);
      read_register(ADDR_STATUS);
      write_register(ADDR_STATUS, 32'h18);
      read_register(ADDR_STATUS);
      if (!frames[0].unseen || frames[1].unseen)
        fail("bench error: frames after the reset do not fit their unseen cases");
      release_reset();
      last_transfer = cycle;
      wait_streams_drained();
      if (!reset_first_tile_offer || tile_first_accept <= reset_end_cycle)
        fail($sformatf("reset run: STATUS read %s on the first edge after the reset, accepted at cycle %0d, reset ended at cycle %0d",
                       reset_first_tile_offer ? "offered" : "not offered", tile_first_accept, reset_end_cycle));
      $display("reset %0d: first access offered at cycle %0d, accepted at cycle %0d",
               round, reset_end_cycle + 1, tile_first_accept);
    end
    if (BAND_MAX > TAIL_START)
      reset_in_tail();
    finish_run();
  endtask

  // Reset as the output reaches layer column TAIL_START + 8 of line 3 of a full-width frame at 1:1, so
  // that the pass reading and writing the line stores stands in their tail, then an access on every port
  // in the first cycle after the reset and a full-width frame from reset (DR-57)
  task automatic reset_in_tail();
    longint deadline;
    int     number;
    out_mode = OUT_RANDOM;
    out_stall_numerator = 1;
    out_stall_denominator = 4;
    tile_gap_percent = 20;
    base_gap_percent = 0;
    status_stall_percent = 10;
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);
    setup_layer(0, 1, BAND_MAX, 16, BAND_MAX, 16, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    number = frames.size();
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(BAND_MAX, 16);

    deadline = cycle + 60000;
    while (!(out_expected.size() > 0 && int'(out_expected[0].frame) == number && out_expected[0].line == 3
             && out_expected[0].column == TAIL_START + 8)) begin
      @(negedge clk);
      if (cycle > deadline)
        fail("reset run: output never reached the tail of line 3");
    end
    if (!in_tail_pass(out_expected[0]))
      fail("bench error: reset point is not in a tail pass");
    $display("reset in tail: asserted at cycle %0d before output pixel %0d of line 3", cycle, TAIL_START + 8);
    #(period_ns / 4.0);
    assert_reset();
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    flush_streams();
    tile_frame_accepted = -1;
    tile_beat_accepted = -1;
    out_mode = OUT_ALWAYS;
    status_stall_percent = 0;

    tile_first_after_reset = 1'b1;
    base_first_after_reset = 1'b1;
    base_first_pending = 1'b1;
    read_status_at_once();
    read_register(ADDR_SRC_SIZE);
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);
    setup_layer(1, 1, BAND_MAX, 8, BAND_MAX, 8, 'h4000, 'h2000, 'h4000, 'h2000, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(BAND_MAX, 8);
    read_register(ADDR_STATUS);
    release_reset();
    last_transfer = cycle;
    wait_streams_drained();
    if (!reset_first_tile_offer || !reset_first_base_offer || !reset_first_out_ready || !reset_first_status_ready)
      fail($sformatf("reset in tail: tile_valid %b base_valid %b out_ready %b status_ready %b on the first edge after the reset, expected all high",
                     reset_first_tile_offer, reset_first_base_offer, reset_first_out_ready, reset_first_status_ready));
    if (tile_first_accept <= reset_end_cycle || base_first_accept <= reset_end_cycle)
      fail("reset in tail: first access after the reset was not taken");
    $display("reset in tail: first accesses offered at cycle %0d, taken at cycles %0d (tile) and %0d (base)",
             reset_end_cycle + 1, tile_first_accept, base_first_accept);
  endtask

  // Every address written and read back, clamps, STATUS write-one-to-clear and status back-pressure
  task automatic run_registers();
    logic [31:0] value;
    int          taken;
    int size_cases[10][2] = '{'{0, 0}, '{7, 4095}, '{13, 4089}, '{720, 4088}, '{721, 8},
                              '{1023, 9}, '{8, 100}, '{16, 15}, '{719, 16}, '{712, 4080}};
    int step_cases[6] = '{0, 'h0FFF, 'h1000, 'h8000, 'h8001, 'hFFFF};
    int wide_widths[8] = '{1016, 1024, 1032, 1088, 1096, 2047, 1031, 1089};
    begin_run();
    tile_gap_percent = 20;
    status_stall_percent = 20;
    out_mode = OUT_RANDOM;
    out_stall_numerator = 1;
    out_stall_denominator = 4;

    // pixel beats outside a frame are dropped
    for (int beat = 0; beat < 5; beat++)
      push_beat(TAG_PIXEL, data_random.bits256(), NO_FRAME, NO_FRAME);

    // every address, written then read back at once
    for (int address = 0; address < 256; address++) begin
      value = data_random.next();
      write_register(address, value);
      read_register(address);
    end
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    read_register(ADDR_STATUS);

    // size clamps
    for (int index = 0; index < 10; index++) begin
      write_register(ADDR_SRC_SIZE, {4'hF, 12'(size_cases[index][1]), 6'h3F, 10'(size_cases[index][0])});
      read_register(ADDR_SRC_SIZE);
      write_register(ADDR_OUT_SIZE, {4'hF, 12'(size_cases[index][1]), 4'hF, 12'(size_cases[index][0])});
      read_register(ADDR_OUT_SIZE);
      read_register(ADDR_STATUS);
      write_register(ADDR_STATUS, 32'h4);
    end

    // band widths around and beyond 1,088 pixels, bit 10 set in most
    if (BAND_MAX > 720)
      for (int index = 0; index < 8; index++) begin
        write_register(ADDR_SRC_SIZE, {4'hF, 12'd16, 5'h1F, 11'(wide_widths[index])});
        read_register(ADDR_SRC_SIZE);
        read_register(ADDR_STATUS);
        write_register(ADDR_STATUS, 32'h4);
      end

    // step clamps, one flag cleared at a time
    for (int index = 0; index < 6; index++) begin
      write_register(ADDR_H_SCALE, {2'h3, 14'(data_random.next()), 16'(step_cases[index])});
      write_register(ADDR_V_SCALE, {2'h3, 14'(data_random.next()), 16'(step_cases[5 - index])});
      read_register(ADDR_H_SCALE);
      read_register(ADDR_V_SCALE);
      read_register(ADDR_STATUS);
      write_register(ADDR_STATUS, 32'h1);
      read_register(ADDR_STATUS);
      write_register(ADDR_STATUS, 32'h0);
      read_register(ADDR_STATUS);
      write_register(ADDR_STATUS, 32'h2);
      read_register(ADDR_STATUS);
    end

    // writes of all ones to PARAMS, unused addresses and unused taps change nothing, STATUS included
    write_register(ADDR_H_SCALE, 32'h0000_0800);
    write_register(ADDR_V_SCALE, 32'h0000_FFFF);
    write_register(ADDR_SRC_SIZE, 32'h0008_0003);
    for (int address = ADDR_PARAMS; address < ADDR_V_COEF; address++)
      write_register(address, 32'hFFFF_FFFF);
    for (int phase = 0; phase < 16; phase++)
      for (int tap = htaps; tap < 8; tap++)
        write_register(ADDR_H_COEF + 8 * phase + tap, 32'hFFFF_FFFF);
    read_register(ADDR_STATUS);
    for (int address = 0; address < 256; address++)
      read_register(address);
    write_register(ADDR_STATUS, 32'h7);
    read_register(ADDR_STATUS);

    // reads stall at the tile port while the status stream is held
    wait_streams_drained();
    status_hold = 1'b1;
    taken = tile_beats_accepted;
    for (int index = 0; index < 16; index++)
      read_register(index < 9 ? index : ADDR_H_COEF + index);
    write_register(ADDR_PLANE_ALPHA, 32'h5A);
    read_register(ADDR_PLANE_ALPHA);
    repeat (400)
      @(posedge clk);
    last_transfer = cycle;
    if (status_valid !== 1'b1)
      fail("status stream held but status_valid low");
    $display("registers: %0d of 18 beats taken while status was held, tile port held %b",
             tile_beats_accepted - taken, tile_held_by_status);
    @(negedge clk);
    status_hold = 1'b0;
    wait_streams_drained();

    // the registers drive a frame, with stray beats before and after it
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);
    setup_layer(1, 1, 24, 16, 24, 16, 'h4000, 'h1000, 'h4000, 'h3000, 2, 1, 100);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(28, 18);
    for (int beat = 0; beat < 3; beat++)
      push_beat(TAG_PIXEL, data_random.bits256(), NO_FRAME, NO_FRAME);
    setup_layer(0, 1, 16, 8, 16, 8, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_ANY);
    base_frame(16, 8);
    read_configuration();
    sweep_set_cycle();
    finish_run();
  endtask

  // The end mark of a 1 x 1 frame below its base frame is dropped as the next sof reaches the blend,
  // which sets clipped and unseen on one edge. A write of 1 to both is swept across that edge, a cycle
  // later with each frame. The ports do not show which write meets the set, so clipped, whose set
  // already wins over its clear, is the reference: unseen must read back as clipped does, and the sweep
  // must see both kept at one offset from the sof and both cleared at the next.
  // The write and the next sof both wait for the last output pixel of the frame before, so that the
  // write's offset from the sof does not depend on the depth of the output pipe, and a release with
  // another depth reads the same flags at every step.
  localparam int SWEEP_STEPS = 16;
  localparam int SWEEP_SOF_DELAY = 12;

  task automatic sweep_set_cycle();
    tile_item_t   barrier;
    status_item_t read_item;
    int           kept;
    int           first;
    int           kept_last;
    longint       offsets[$];
    bit           found;

    wait_streams_drained();
    out_mode = OUT_ALWAYS;
    tile_gap_percent = 0;
    status_stall_percent = 0;
    first = frames.size();
    sweep_write_cycles.delete();
    sweep_flags.delete();
    for (int step = 0; step <= SWEEP_STEPS; step++) begin
      if (step < SWEEP_STEPS)
        setup_layer(0, 1, 8, 8, 1, 1, 'h4000, 0, 'h4000, 0, 0, 8, 255);
      else
        setup_layer(0, 1, 16, 8, 16, 8, 'h4000, 0, 'h4000, 0, 0, 0, 255);
      tile_frame(IMAGE_PREMULTIPLIED);
      if (step == 0)
        base_frame(16, 8);
      else
        base_frame(16, 8, 0, 0, SWEEP_SOF_DELAY, frames[first + step - 1].output_end);

      // the sweep's own check judges both flags of these frames
      frames[first + step].clip_state = CLIP_NONE;
      frames[first + step].unseen = 1'b0;
      if (step == SWEEP_STEPS)
        break;

      barrier = '0;
      barrier.kind = ITEM_BARRIER;
      barrier.count = 32'(frames[first + step].output_end);
      tile_script.push_back(barrier);
      push_idle(step);
      push_beat(TAG_WRITE, packet(ADDR_STATUS, 32'h18), NO_FRAME, SWEEP_WRITE);
      registers.write(ADDR_STATUS, 32'h18);
      push_idle(48);
      push_beat(TAG_READ, packet(ADDR_STATUS, data_random.next()), NO_FRAME, NO_FRAME);
      read_item.value = registers.read(ADDR_STATUS);
      read_item.mask = ~(32'h1 << FLAG_CLIPPED | 32'h1 << FLAG_UNSEEN);
      read_item.address = 8'(ADDR_STATUS);
      read_item.capture = 1'b0;
      read_item.pair = 1'b1;
      status_expected.push_back(read_item);
    end
    write_register(ADDR_STATUS, 32'h18);
    read_register(ADDR_STATUS);
    wait_streams_drained();

    if (sweep_flags.size() != SWEEP_STEPS || sweep_write_cycles.size() != SWEEP_STEPS)
      fail($sformatf("bench error: %0d sweep writes and %0d reads seen, expected %0d",
                     sweep_write_cycles.size(), sweep_flags.size(), SWEEP_STEPS));
    for (int step = 0; step < SWEEP_STEPS; step++)
      offsets.push_back(sweep_write_cycles[step] - sof_accept_cycles[first + step + 1]);

    // kept before the set and at it, cleared after it
    found = 1'b0;
    kept_last = -1;
    kept = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      kept += sweep_flags[step];
      for (int later = 0; later < SWEEP_STEPS; later++)
        if (offsets[later] > offsets[step] && sweep_flags[later] && !sweep_flags[step])
          fail($sformatf("STATUS write %0d cycles after the sof cleared the flags, one %0d cycles after it did not",
                         offsets[step], offsets[later]));
      for (int later = 0; later < SWEEP_STEPS; later++)
        if (offsets[later] == offsets[step] + 1 && sweep_flags[step] && !sweep_flags[later]) begin
          found = 1'b1;
          kept_last = int'(offsets[step]);
        end
    end
    $display("registers: STATUS write of clipped and unseen accepted from %0d to %0d cycles after the sof that sets them, flags kept up to %0d",
             offsets[0], offsets[SWEEP_STEPS - 1], kept_last);
    if (!found)
      fail($sformatf("STATUS write sweep from %0d to %0d cycles after the sof never met the set: flags %0d of %0d kept",
                     offsets[0], offsets[SWEEP_STEPS - 1], kept, SWEEP_STEPS));
  endtask

  // Edge replication on every edge with the design's HTAPS, every coefficient phase in use
  task automatic run_edges();
    begin_run();
    out_mode = OUT_RANDOM;
    out_stall_numerator = 1;
    out_stall_denominator = 4;
    base_gap_percent = 10;
    tile_gap_percent = 10;
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);
    setup_layer(0, 1, 32, 16, 30, 12, 'h1400, 0, 'h1C00, 'h3C00, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(30, 12);
    setup_layer(1, 1, 24, 24, 8, 22, 'h4C00, 'h2400, 'h1400, 'h0800, 0, 0, 255);
    tile_frame(IMAGE_OPAQUE);
    base_frame(8, 22);
    setup_layer(0, 1, 16, 8, 70, 40, 'h1000, 'h0400, 'h1000, 'h3FFF, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(70, 40);
    write_coefficients(0, COEF_WILD);
    write_coefficients(1, COEF_WILD);
    setup_layer(1, 1, 40, 16, 14, 6, 'h3000, 'h3FFF, 'h2C00, 0, 0, 0, 255);
    tile_frame(IMAGE_ANY);
    base_frame(14, 6);

    // right edge in the tail, the last column shifted in again beyond it
    if (BAND_MAX > TAIL_START) begin
      setup_layer(0, 1, BAND_MAX, 8, 1110, 6, 'h3F00, 'h0400, 'h5000, 'h3FFF, 0, 0, 255);
      tile_frame(IMAGE_PREMULTIPLIED);
      base_frame(1110, 6);
    end
    finish_run();
  endtask

  // Configuration write right behind the first row of a frame whose 720-pixel first band is still to come
  task automatic run_pending_write();
    longint started_at;
    longint drained_at;
    begin_run();
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);
    setup_layer(0, 1, 720, 16, 360, 8, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(360, 8);

    // frame 2's settings go in between frame 1's first and second rows
    setup_layer(1, 1, 720, 16, 360, 8, 'h8000, 'h1000, 'h8000, 'h3000, 0, 0, 180);
    void'(new_frame(IMAGE_PREMULTIPLIED));
    push_frame_beats(1, 0, 1);
    setup_layer(0, 1, 64, 16, 48, 12, 'h5400, 'h0C00, 'h5400, 'h2400, 0, 0, 90);
    write_coefficients(0, COEF_WILD);
    write_coefficients(1, COEF_WILD);
    read_register(ADDR_PLANE_ALPHA);
    push_frame_beats(1, 1, frames[1].beats());
    base_frame(360, 8);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(48, 12);

    // frame 0 must still be in the block when frame 1 starts
    while (tile_frame_accepted < 1)
      @(negedge clk);
    started_at = cycle;
    if (out_received >= frames[0].output_end)
      fail("frame 0 had left the block before frame 1 started, so the write was never held behind it");

    // Once frame 0 is out, frame 1's first band must follow at about a beat a clock.
    while (out_received < frames[0].output_end)
      @(negedge clk);
    drained_at = cycle;
    while (tile_frame_accepted == 1 && tile_beat_accepted < 719) begin
      @(negedge clk);
      if (cycle - drained_at > 2 * 720)
        fail($sformatf("frame 1 stuck at beat %0d of its first band %0d cycles after frame 0 left the block",
                       tile_beat_accepted, cycle - drained_at));
    end
    $display("pending write: frame 1 started at cycle %0d, frame 0 out at cycle %0d, its first band in at cycle %0d",
             started_at, drained_at, cycle);
    finish_run();
  endtask

  // Frames back to back at 1:1 with no gap on any stream, each with its own plane alpha and coefficients
  task automatic run_handover();
    int     alphas[5] = '{255, 16, 224, 96, 160};
    longint band_in;
    begin_run();
    for (int number = 0; number < 5; number++) begin
      write_coefficients(0, number % 2 == 0 ? COEF_RANDOM : COEF_WILD);
      write_coefficients(1, number % 2 == 0 ? COEF_WILD : COEF_RANDOM);
      setup_layer(number % 2, 1, 64, 16, 64, 16, 'h4000, 'h0C00 * number, 'h4000, 'h1400 * number,
                  0, 0, alphas[number]);
      tile_frame(IMAGE_PREMULTIPLIED);
      base_frame(64, 16);
    end

    // The next frame's first band has to be in well before a frame's last pixel leaves, so that the
    // frame change meets that pixel in the filters.
    for (int number = 0; number < 4; number++) begin
      while (tile_frame_accepted < number + 1 || tile_frame_accepted == number + 1 && tile_beat_accepted < 63)
        @(negedge clk);
      band_in = cycle;
      while (out_received < frames[number].output_end)
        @(negedge clk);
      if (cycle - band_in < 100)
        fail($sformatf("frame %0d's first band came in %0d cycles before frame %0d's last pixel, expected 100 or more",
                       number + 1, cycle - band_in, number));
    end
    finish_run();
  endtask

  // One-band frames with a frame start right behind a whole frame and the next settings right behind that start
  task automatic run_short_frames();
    int first;
    begin_run();
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);
    for (int round = 0; round < 2; round++) begin
      first = frames.size();
      setup_layer(round, 1, 64, 8, 64, 8, 'h4000, 'h0800, 'h4000, 'h0400, 0, 0, 255);
      tile_frame(IMAGE_PREMULTIPLIED);
      base_frame(64, 8);
      setup_layer(1 - round, 1, 48, 8, 40, 8, 'h4C00, 'h1000, 'h4000, 'h3000, 0, 0, 200);
      tile_frame(IMAGE_PREMULTIPLIED);
      base_frame(40, 8);

      // the third frame runs on the second frame's values
      void'(new_frame(IMAGE_PREMULTIPLIED));
      push_frame_beats(first + 2, 0, 1);
      setup_layer(round, round == 0, 32, 8, 56, 12, 'h2400, 'h2000, 'h2A00, 'h1C00, 3, 2, 60);
      write_coefficients(0, COEF_WILD);
      write_coefficients(1, COEF_WILD);
      push_frame_beats(first + 2, 1, frames[first + 2].beats());
      base_frame(40, 8);
      tile_frame(IMAGE_PREMULTIPLIED);
      base_frame(60, 14);

      // The first frame must still be in the block when the second one is whole.
      while (tile_frame_accepted < first + 1 || tile_frame_accepted == first + 1 && tile_beat_accepted < 47)
        @(negedge clk);
      if (out_received >= frames[first].output_end)
        fail($sformatf("frame %0d had left the block before frame %0d was whole", first, first + 1));
    end
    finish_run();
  endtask

  // output count when band 7 of the first frame arrives
  int unread_first_late = -1;
  int unread_output_seen = -1;

  task automatic watch_unread();
    forever begin
      @(negedge clk);
      if (unread_output_seen < 0 && tile_frame_accepted == 0 && tile_beat_accepted >= unread_first_late)
        unread_output_seen = out_received;
    end
  endtask

  // Source bands that no output line reads, by a clamped step or a short output, must still be released
  task automatic run_unread();
    layer_frame frame;
    begin_run();
    out_mode = OUT_RANDOM;
    out_stall_numerator = 1;
    out_stall_denominator = 8;
    tile_gap_percent = 10;
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);
    unread_first_late = 7 * 64;
    fork
      watch_unread();
    join_none

    // A step of 0xAAAB is clamped to 2.0, so the 24 output lines read source lines 0 to 48 of 64. Band 7
    // comes 4,000 idle cycles late, after the output of the frame, so it is released after the last pass.
    setup_layer(0, 1, 64, 64, 64, 24, 'h4000, 0, 'hAAAB, 0, 0, 0, 255);
    read_register(ADDR_V_SCALE);
    read_register(ADDR_STATUS);
    frame = new_frame(IMAGE_PREMULTIPLIED);
    push_frame_beats(0, 0, unread_first_late);
    push_idle(4000);
    push_frame_beats(0, unread_first_late, frame.beats());
    base_frame(64, 24);

    // next frame after the clamped step
    setup_layer(1, 1, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h2000, 0, 0, 200);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(32, 16);

    // crops by output height: lines 0 to 11 of 64 at 1:1, and about 11 of 128 at 1.5
    setup_layer(0, 1, 48, 64, 48, 10, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(48, 10);
    setup_layer(1, 1, 32, 128, 20, 6, 'h6000, 0, 'h6000, 'h1000, 2, 1, 255);
    tile_frame(IMAGE_ANY);
    base_frame(24, 8);

    // normal frame after the crops
    setup_layer(0, 1, 40, 24, 40, 24, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(40, 24);
    read_register(ADDR_STATUS);
    finish_run();

    if (unread_output_seen < frames[0].output_end)
      fail($sformatf("band 7 of frame 0 arrived after %0d of its %0d output pixels, not after all of them",
                     unread_output_seen, frames[0].output_end));
  endtask

  // frame starts ahead of the tiles
  int pairing_before_start = 0;
  int pairing_band_filling = 0;

  // Base frame k is paired with tile frame k, so its sof leaves the block only after that frame's tag 1
  // beat. The sof itself is taken into the base skid at once, so the pairing is judged at the output.
  task automatic watch_pairing();
    int  offered;
    offered = 0;
    forever begin
      @(negedge clk);
      if (out_valid && out_sof && out_expected.size() > 0 && tile_frame_accepted < int'(out_expected[0].frame))
        fail($sformatf("output sof of base frame %0d offered before the first beat of tile frame %0d",
                       out_expected[0].frame, out_expected[0].frame));
      if (base_valid && base_sof && base_sof_count == offered && offered < frames.size()) begin
        if (tile_frame_accepted < offered)
          pairing_before_start++;
        else if (tile_frame_accepted == offered && tile_beat_accepted < frames[offered].setup.src_width - 1)
          pairing_band_filling++;
        offered++;
      end
    end
  endtask

  // Base frames that open before their tile frame has started, or while its first band fills
  task automatic run_pairing();
    // source width and height, output width and height, step, window x and y, enable, base width and height
    int settings[6][10] = '{'{32, 16, 32, 16, 'h4000, 0, 0, 0, 40, 16},
                            '{24, 16, 24, 16, 'h4000, 3, 2, 1, 32, 20},
                            '{48, 16, 24, 8, 'h8000, 5, 1, 1, 36, 12},
                            '{32, 8, 32, 8, 'h4000, 0, 4, 0, 40, 14},
                            '{16, 16, 32, 32, 'h2000, 2, 3, 1, 40, 36},
                            '{40, 16, 40, 16, 'h4000, 0, 0, 1, 40, 16}};
    layer_frame frame;
    begin_run();
    out_mode = OUT_RANDOM;
    out_stall_numerator = 1;
    out_stall_denominator = 8;
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);
    fork
      watch_pairing();
    join_none

    // The base stream runs ahead. Even frames start their tiles late, odd frames stop inside band 0.
    for (int number = 0; number < 6; number++) begin
      setup_layer(number % 2, settings[number][7], settings[number][0], settings[number][1],
                  settings[number][2], settings[number][3], settings[number][4], 0, settings[number][4], 0,
                  settings[number][5], settings[number][6], 255 - 30 * number);
      frame = new_frame(IMAGE_PREMULTIPLIED);
      if (number % 2 == 0) begin
        push_idle(1500);
        push_frame_beats(number, 0, frame.beats());
      end else begin
        push_idle(100);
        push_frame_beats(number, 0, 3);
        push_idle(1500);
        push_frame_beats(number, 3, frame.beats());
      end
      base_frame(settings[number][8], settings[number][9]);
    end
    finish_run();

    $display("pairing: %0d base frames offered before their tile frame, %0d while its first band filled",
             pairing_before_start, pairing_band_filling);
    if (pairing_before_start < 2 || pairing_band_filling < 2)
      fail("base frames did not open early enough to test the blend queue");
  endtask

  // frame starts
  localparam int FRAME_START_LIMIT = 6;
  localparam int PRIMING_LIMIT = 64;
  localparam int RESTART_LIMIT = 9;
  localparam int LAYER_FIFO_DEPTH = 32;
  localparam int PAUSE_CYCLES = 100;

  string  part_name = "";
  int     hidden_starts = 0;
  int     worst_start = 0;
  int     start_frame = 0;
  longint start_offer_cycle = 0;
  bit     window_open = 1'b0;
  bit     window_restarted = 1'b0;
  int     window_restart = 0;
  int     window_offered = 0;
  int     window_refused = 0;
  int     window_beats = 0;
  int     beats_at_offer = 0;
  int     offer_tile_frame = 0;
  int     offer_tile_beat = 0;
  int     offer_tile_wait = 0;
  bit     offer_tile_valid = 1'b0;

  function automatic bit follows_hidden(int number);
    return number > 0 && number <= layer_hidden.size() && layer_hidden[number - 1];
  endfunction

  // The sof after a hidden layer frame, and the one pixel that may enter the base skid behind it
  function automatic bit held_at_start(out_item_t expected, longint accepted);
    if (!follows_hidden(int'(expected.frame)) || expected.line != 0)
      return 1'b0;
    return expected.column == 0 || expected.column == 1 && accepted < sof_out_cycle;
  endfunction

  // The block needs a few clocks to see the sof at the blend and free the banks, so the tile port may
  // refuse up to one tile time (nine clocks) before it takes its first beat. From then on it refuses at
  // most one offered clock in nine, the fill side's own rate, so a stalled stream fails within a tile.
  task automatic sample_tile_port();
    if (tile_valid !== 1'b1)
      return;
    if (!window_restarted && tile_ready !== 1'b1) begin
      window_restart++;
      if (window_restart > RESTART_LIMIT)
        fail($sformatf("tile port took no beat in %0d offered clocks after the sof of base frame %0d was offered at cycle %0d, limit %0d",
                       window_restart, start_frame, start_offer_cycle, RESTART_LIMIT));
      return;
    end
    window_restarted = 1'b1;
    window_offered++;
    if (tile_ready !== 1'b1)
      window_refused++;
    if (9 * window_refused > window_offered + 8)
      fail($sformatf("tile port refused %0d of %0d offered clocks since it resumed after the sof of base frame %0d was offered at cycle %0d, limit one in nine",
                     window_refused, window_offered, start_frame, start_offer_cycle));
  endtask

  task automatic report_frame_start(longint out_cycle);
    longint band_end;
    int     wait_cycles;
    wait_cycles = int'(out_cycle - start_offer_cycle);
    if (wait_cycles > worst_start)
      worst_start = wait_cycles;
    start_offers[start_frame] = start_offer_cycle;
    start_outputs[start_frame] = out_cycle;
    if (!follows_hidden(start_frame)) begin
      $display("hidden %s: sof of base frame %0d at the output %0d cycles after its offer", part_name, start_frame,
               wait_cycles);
      return;
    end
    hidden_starts++;
    late_waits[start_frame] = wait_cycles;
    band_end = first_band_end[start_frame];
    $display("hidden %s: base frame %0d after a hidden layer frame: sof offered at cycle %0d with the tile stream at frame %0d beat %0d (%s %0d cycles)",
             part_name, start_frame, start_offer_cycle, offer_tile_frame, offer_tile_beat,
             offer_tile_valid ? "refused for" : "idle, wait", offer_tile_wait);
    $display("hidden %s: base frame %0d at the output %0d cycles after its offer, %0d after the last beat of its first band (limit %0d)",
             part_name, start_frame, wait_cycles, out_cycle - band_end, frames[start_frame].setup.src_width + PRIMING_LIMIT);
    if (band_end < start_offer_cycle)
      $display("hidden %s: base frame %0d: its first band was in before the offer", part_name, start_frame);
    else
      $display("hidden %s: base frame %0d: %0d beats taken in %0d clocks, first beat after %0d refused clocks, then %0d of %0d offered clocks refused",
               part_name, start_frame, window_beats, band_end - start_offer_cycle + 1, window_restart, window_refused,
               window_offered);
  endtask

  // A base sof is at the output within the base latency limit of its offer, unless its base frame follows
  // a hidden layer frame. Then it waits for its own tile frame: the sof is at the output within W + 64
  // clocks of the later of its offer and the last beat of that frame's first band, and until that beat
  // the tile port takes beats at the fill side's rate.
  task automatic watch_frame_start();
    longint from;
    int     limit;
    forever begin
      @(negedge clk);
      if (reset_window) begin
        start_waiting = 1'b0;
        window_open = 1'b0;
        continue;
      end

      if (window_open && first_band_end.exists(start_frame)) begin
        window_open = 1'b0;
        window_beats = tile_beats_accepted - beats_at_offer;
      end
      if (window_open)
        sample_tile_port();

      if (start_waiting && out_valid && out_sof) begin
        start_waiting = 1'b0;
        if (window_open)
          fail($sformatf("sof of base frame %0d at the output before the first band of its tile frame", start_frame));
        report_frame_start(cycle);
      end else if (start_waiting && !follows_hidden(start_frame)) begin
        if (cycle - start_offer_cycle > FRAME_START_LIMIT)
          fail($sformatf("sof of base frame %0d offered at cycle %0d is not at the output %0d cycles later, limit %0d",
                         start_frame, start_offer_cycle, cycle - start_offer_cycle, FRAME_START_LIMIT));
      end else if (start_waiting && first_band_end.exists(start_frame)) begin
        from = first_band_end[start_frame] > start_offer_cycle ? first_band_end[start_frame] : start_offer_cycle;
        limit = frames[start_frame].setup.src_width + PRIMING_LIMIT;
        if (cycle - from > limit)
          fail($sformatf("sof of base frame %0d is not at the output %0d cycles after the last beat of its first band at cycle %0d (offered at cycle %0d), limit W + %0d = %0d",
                         start_frame, cycle - first_band_end[start_frame], first_band_end[start_frame],
                         start_offer_cycle, PRIMING_LIMIT, limit));
      end

      // longest stretch of output back-pressure inside the wait
      if (start_waiting && follows_hidden(start_frame)) begin
        wait_low_run = out_ready === 1'b0 ? wait_low_run + 1 : 0;
        if (wait_low_run > wait_low_longest[start_frame])
          wait_low_longest[start_frame] = wait_low_run;
      end

      if (base_valid && base_sof && base_sof_count == start_offered) begin
        if (start_waiting)
          fail($sformatf("bench error: sof of base frame %0d offered before base frame %0d started", start_offered,
                         start_frame));
        start_waiting = 1'b1;
        start_frame = start_offered;
        start_offer_cycle = cycle + 1;
        start_offered++;
        offer_tile_frame = tile_frame_accepted;
        offer_tile_beat = tile_beat_accepted + 1;
        offer_tile_wait = tile_wait_cycles;
        offer_tile_valid = tile_valid;
        beats_at_offer = tile_beats_accepted;
        window_restarted = 1'b0;
        window_restart = 0;
        window_offered = 0;
        window_refused = 0;
        window_beats = 0;
        wait_low_run = 0;
        wait_low_longest[start_frame] = 0;
        window_open = follows_hidden(start_frame) && !first_band_end.exists(start_frame);
        if (window_open)
          sample_tile_port();
      end
    end
  endtask

  // Hold the tile stream until the sof of base frame number has been accepted
  function automatic void hold_tiles_until_sof(int number);
    tile_item_t item;
    item = '0;
    item.kind = ITEM_BARRIER;
    item.count = 0;
    item.frame = 32'(number + 1);
    tile_script.push_back(item);
  endfunction

  function automatic void push_frame_beats_with_gaps(int number, int first, int gap);
    for (int beat = first; beat < frames[number].beats(); beat += 8) begin
      push_frame_beats(number, beat, beat + 8);
      push_idle(gap);
    end
  endfunction

  // Base pixels before the first sof after reset belong to no frame and leave unchanged
  function automatic void base_loose(int count);
    base_item_t item;
    out_item_t  expected;
    for (int column = 0; column < count; column++) begin
      item.data = 30'(data_random.next());
      item.sof = 1'b0;
      item.eol = column == count - 1;
      item.hold = 0;
      item.after_output = 0;
      base_script.push_back(item);
      expected.data = item.data;
      expected.sof = 1'b0;
      expected.eol = item.eol;
      expected.last = 1'b0;
      expected.frame = 16'hFFFF;
      expected.line = 0;
      expected.column = 16'(column);
      out_expected.push_back(expected);
    end
    output_total += count;
  endfunction

  // Two base lines at panel pace, which covers the W + 50 cycles of priming
  function automatic int blanking(int width);
    return 2 * width * 4;
  endfunction

  function automatic void read_clipped();
    read_register(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h8);
    read_register(ADDR_STATUS);
  endfunction

  // The base frame really started late: it followed a hidden layer frame and waited for a first band
  // that came after its offer.
  task automatic expect_late_start(int number);
    if (!late_waits.exists(number))
      fail($sformatf("part %s: base frame %0d did not start after a hidden layer frame", part_name, number));
    if (late_waits[number] <= FRAME_START_LIMIT || first_band_end[number] <= start_offers[number])
      fail($sformatf("part %s: sof of base frame %0d waited %0d cycles, first band of its tile frame in at cycle %0d, offered at cycle %0d",
                     part_name, number, late_waits[number], first_band_end[number], start_offers[number]));
  endtask

  // Waits at a negedge for the sof of base frame number to be offered, or to reach the output
  task automatic wait_start(int number, bit output_seen);
    longint deadline;
    deadline = cycle + 40000;
    while (start_offered <= number || output_seen && !start_outputs.exists(number)) begin
      @(negedge clk);
      if (cycle > deadline)
        fail($sformatf("part %s: sof of base frame %0d never %s", part_name, number,
                       output_seen ? "at the output" : "offered"));
    end
  endtask

  // Base and output at panel pace, with every base pixel's latency checked
  task automatic begin_hidden_part(string name);
    begin_run();
    part_name = name;
    hidden_starts = 0;
    worst_start = 0;
    held_pixels = 0;
    late_missed_slots = 0;
    late_covered_worst = 0;
    out_mode = OUT_PANEL;
    base_paced = 1'b1;
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);
    @(negedge clk);
    check_latency = 1'b1;
    check_pace = 1'b1;
  endtask

  // The base stream starts once frame 0 has two bands in, or all of it
  task automatic wait_first_bands();
    int last;
    last = min2(2 * frames[0].setup.src_width, frames[0].beats()) - 1;
    while (tile_frame_accepted < 0 || tile_frame_accepted == 0 && tile_beat_accepted < last)
      @(posedge clk);
    @(negedge clk);
  endtask

  task automatic finish_hidden_part(int after_hidden);
    finish_run();
    if (latency_samples != out_received)
      fail($sformatf("base latency measured for %0d of %0d output pixels", latency_samples, out_received));
    if (hidden_starts != after_hidden)
      fail($sformatf("%0d base frames started after a hidden layer frame, expected %0d", hidden_starts, after_hidden));
    $display("hidden %s: worst base latency %0d cycles over %0d pixels, %0d pixels held behind a sof, worst frame start %0d cycles",
             part_name, max_latency, latency_samples, held_pixels, worst_start);
    $display("hidden %s: after a late frame start, worst covered pixel %0d cycles without output holds, %0d panel slots missed%s",
             part_name, late_covered_worst, late_missed_slots,
             late_missed_slots > 0 ? $sformatf(", the first at cycle %0d", late_first_miss) : "");
    if (late_missed_slots > 0)
      fail($sformatf("part %s: %0d panel slots missed after a late frame start, the first at cycle %0d waiting for frame %0d line %0d column %0d",
                     part_name, late_missed_slots, late_first_miss, late_first_miss_pixel.frame,
                     late_first_miss_pixel.line, late_first_miss_pixel.column));
  endtask

  // Frame 1 disabled and frame 3 wholly below its base frame, tiles offered ahead
  task automatic hidden_below();
    begin_hidden_part("below");
    for (int number = 0; number < 5; number++) begin
      setup_layer(number % 2, number != 1, 64, 40, 64, 40, 'h4000, 0, 'h4000, 0, 0, number == 3 ? 40 : 0, 255);
      tile_frame(IMAGE_PREMULTIPLIED);
    end
    wait_first_bands();

    // A frame of 2,560 panel slots is 10,240 cycles. Two base lines (512 cycles) of blanking make 4.8% of
    // the frame, near the panel's 4%.
    for (int number = 0; number < 5; number++)
      base_frame(64, 40, 0, 0, blanking(64));
    settle(4);
    read_clipped();
    finish_hidden_part(1);
  endtask

  // The hidden frame's tiles pause after two bands until the next base sof, then come with gaps
  task automatic hidden_slow_tiles();
    begin_hidden_part("slow_tiles");
    setup_layer(0, 1, 32, 24, 32, 24, 'h4000, 'h1000, 'h4000, 'h3000, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 1, 32, 48, 32, 48, 'h4000, 0, 'h4000, 0, 0, 24, 200);
    void'(new_frame(IMAGE_PREMULTIPLIED));
    push_frame_beats(1, 0, 2 * 32);
    hold_tiles_until_sof(2);
    push_frame_beats_with_gaps(1, 2 * 32, 5);
    setup_layer(0, 1, 32, 24, 24, 16, 'h4000, 'h2000, 'h4000, 0, 4, 4, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    wait_first_bands();

    for (int number = 0; number < 3; number++)
      base_frame(32, 24, 0, 0, blanking(32));
    settle(2);
    read_clipped();
    setup_layer(1, 1, 32, 24, 32, 24, 'h4000, 'h3000, 'h4000, 'h1000, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(32, 24, 0, 0, blanking(32));
    finish_hidden_part(1);
  endtask

  // Frame 2 takes its own settings after the abandonment of frame 1. The settings of frame 3 (disabled)
  // and frame 4 are written right behind the first row of the frame before, so they wait for its take.
  task automatic hidden_new_settings();
    begin_hidden_part("new_settings");
    setup_layer(0, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 1, 32, 32, 32, 32, 'h4000, 'h0800, 'h4000, 'h0800, 0, 24, 255);
    tile_frame(IMAGE_PREMULTIPLIED);

    setup_layer(0, 1, 48, 16, 24, 12, 'h8000, 'h1000, 'h5400, 'h2000, 3, 4, 150);
    write_coefficients(0, COEF_LINEAR);
    write_coefficients(1, COEF_WILD);
    void'(new_frame(IMAGE_ANY));
    push_frame_beats(2, 0, 1);
    setup_layer(1, 0, 24, 24, 30, 20, 'h3000, 'h2400, 'h4800, 0, 1, 2, 60);
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);
    push_frame_beats(2, 1, frames[2].beats());
    void'(new_frame(IMAGE_PREMULTIPLIED));
    push_frame_beats(3, 0, 1);
    setup_layer(0, 1, 40, 16, 32, 20, 'h5000, 'h1800, 'h3400, 'h1000, 0, 2, 120);
    write_coefficients(0, COEF_WILD);
    write_coefficients(1, COEF_RANDOM);
    push_frame_beats(3, 1, frames[3].beats());
    tile_frame(IMAGE_PREMULTIPLIED);
    wait_first_bands();

    for (int number = 0; number < 5; number++)
      base_frame(32, 24, 0, 0, blanking(32));
    settle(2);
    read_clipped();
    read_configuration();
    finish_hidden_part(1);

    // Frame 2 is taken after its first row is accepted and before the write behind that row is. Both
    // fall inside the wait of base frame 2, so the take does too.
    if (!first_row_accept.exists(2) || !write_behind_first.exists(2) || first_row_accept[2] <= start_offers[2]
        || write_behind_first[2] >= start_outputs[2])
      fail($sformatf("part new_settings: first row of tile frame 2 at cycle %0d and the write behind it at cycle %0d, not both inside the wait from %0d to %0d",
                     first_row_accept.exists(2) ? first_row_accept[2] : -1,
                     write_behind_first.exists(2) ? write_behind_first[2] : -1, start_offers[2], start_outputs[2]));
    $display("hidden new_settings: frame 2 taken between its first row at cycle %0d and the write behind it at cycle %0d (%0d refused clocks), inside the wait of base frame 2 from %0d to %0d",
             first_row_accept[2], write_behind_first[2], write_behind_first_refused[2], start_offers[2],
             start_outputs[2]);
  endtask

  // 2:1 on both axes, and the last ten rows of frame 1 below its base frame. Its rows stop at 22 with a
  // line in the layer FIFO, which leaves a pass over bands 5 and 6 with band 7 waiting for a bank.
  task automatic hidden_swap();
    begin_hidden_part("swap");
    setup_layer(0, 1, 64, 48, 32, 22, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 1, 64, 64, 32, 32, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 230);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(0, 1, 64, 48, 32, 22, 'h8000, 0, 'h8000, 'h1000, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 1, 64, 48, 32, 22, 'h8000, 'h3000, 'h8000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    wait_first_bands();

    for (int number = 0; number < 4; number++)
      base_frame(32, 22, 0, 0, blanking(32));
    settle(2);
    read_clipped();
    while (start_offered < 3)
      @(negedge clk);
    if (!offer_tile_valid || offer_tile_frame != 1 || offer_tile_wait < 100)
      fail($sformatf("tile stream not held in frame 1 when base frame 2 was offered: frame %0d beat %0d, valid %b, refused for %0d cycles",
                     offer_tile_frame, offer_tile_beat, offer_tile_valid, offer_tile_wait));
    finish_hidden_part(1);
  endtask

  // Reset after the sof of base frame 2 is offered, while the rest of hidden frame 1 is taken, then frames
  // from reset with an access on both ports in the first cycle after it
  task automatic hidden_reset();
    longint deadline;
    int     taken;
    begin_hidden_part("reset");
    for (int number = 0; number < 3; number++) begin
      setup_layer(number % 2, 1, 32, number == 1 ? 48 : 24, 32, number == 1 ? 48 : 24, 'h4000, 'h2000,
                  'h4000, 'h2000, 0, number == 1 ? 24 : 0, 255);
      tile_frame(IMAGE_PREMULTIPLIED);
    end
    wait_first_bands();
    for (int number = 0; number < 3; number++)
      base_frame(32, 24, 0, 0, blanking(32));

    deadline = cycle + 20000;
    while (start_offered < 3) begin
      @(negedge clk);
      if (cycle > deadline)
        fail("reset part: base frame 2 never offered");
    end
    taken = tile_beats_accepted;
    while (tile_beats_accepted < taken + 24 || tile_valid !== 1'b1) begin
      @(negedge clk);
      if (!start_waiting)
        fail("reset part: base frame 2 started before the reset");
    end
    $display("hidden reset: reset asserted at cycle %0d, %0d beats after the sof of base frame 2 was offered at cycle %0d",
             cycle, tile_beats_accepted - taken, start_offer_cycle);
    #(period_ns / 4.0);
    assert_reset();
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    flush_streams();
    tile_frame_accepted = -1;
    tile_beat_accepted = -1;

    tile_first_after_reset = 1'b1;
    base_first_after_reset = 1'b1;
    base_first_pending = 1'b1;
    base_loose(5);
    read_configuration();
    write_coefficients(0, COEF_RANDOM);
    write_coefficients(1, COEF_RANDOM);
    for (int number = 0; number < 3; number++) begin
      setup_layer(number % 2 == 0, 1, 32, number == 1 ? 40 : 24, 32, number == 1 ? 40 : 24, 'h4000, 0,
                  'h4000, 0, 0, number == 1 ? 24 : 0, 200);
      tile_frame(IMAGE_PREMULTIPLIED);
    end
    release_reset();
    last_transfer = cycle;
    wait_first_bands();
    if (!reset_first_tile_offer || !reset_first_base_offer)
      fail($sformatf("reset part: tile_valid %b base_valid %b on the first edge after the reset, expected both high",
                     reset_first_tile_offer, reset_first_base_offer));
    if (tile_first_accept <= reset_end_cycle || base_first_accept <= reset_end_cycle)
      fail("reset part: first access after reset was not taken");
    $display("hidden reset: first accesses offered at cycle %0d, taken at cycles %0d (tile) and %0d (base)",
             reset_end_cycle + 1, tile_first_accept, base_first_accept);

    for (int number = 0; number < 3; number++)
      base_frame(32, 24, 0, 0, blanking(32));
    settle(2);
    read_clipped();
    finish_hidden_part(1);
  endtask

  // Hidden frames of 8 x 2 whose last pixel is in the layer FIFO when the next sof comes. Frame 2 is
  // taken before that sof, and frame 4's tiles wait for it.
  task automatic hidden_in_fifo();
    begin_hidden_part("in_fifo");
    for (int number = 0; number < 4; number++) begin
      if (number % 2 == 0)
        setup_layer(0, 1, 32, 16, 32, 16, 'h4000, 'h1000 * number, 'h4000, 0, 0, 0, 255);
      else
        setup_layer(1, 1, 8, 8, 8, 2, 'h4000, 0, 'h4000, 'h2000, 4 * (number == 1), number == 1 ? 15 : 16, 200);
      tile_frame(IMAGE_PREMULTIPLIED);
    end
    wait_first_bands();
    for (int number = 0; number < 4; number++)
      base_frame(32, 16, 0, 0, blanking(32));
    settle(2);
    read_clipped();

    hold_tiles_until_sof(4);
    setup_layer(1, 1, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h1000, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(32, 16, 0, 0, blanking(32));
    settle(4);
    read_clipped();
    finish_hidden_part(2);
  endtask

  // A disabled frame whose tiles pause after two bands until the next base sof
  task automatic hidden_disabled();
    begin_hidden_part("disabled");
    setup_layer(0, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 0, 32, 48, 32, 24, 'h4000, 0, 'h8000, 0, 0, 0, 255);
    void'(new_frame(IMAGE_PREMULTIPLIED));
    push_frame_beats(1, 0, 2 * 32);
    hold_tiles_until_sof(2);
    push_frame_beats(1, 2 * 32, frames[1].beats());
    setup_layer(0, 1, 32, 24, 28, 18, 'h4000, 'h1000, 'h4000, 'h1000, 2, 3, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    wait_first_bands();

    // frame 1 is still arriving at the next sof, so it is hidden although disabled
    for (int number = 0; number < 3; number++)
      base_frame(32, 24, 0, 0, blanking(32));
    layer_hidden[1] = 1'b1;
    settle(2);
    read_clipped();
    setup_layer(1, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    base_frame(32, 24, 0, 0, blanking(32));
    wait_start(2, 1'b0);
    if (offer_tile_frame != 1 || offer_tile_beat >= frames[1].beats())
      fail($sformatf("part disabled: tile stream at frame %0d beat %0d when base frame 2 was offered, expected inside frame 1",
                     offer_tile_frame, offer_tile_beat));
    finish_hidden_part(1);
    expect_late_start(2);
  endtask

  // A frame of 24 output pixels and one of a single 24-pixel line, both at 2:1, each right after a
  // hidden frame, so the layer FIFO never fills before the frame ends
  task automatic hidden_short();
    begin_hidden_part("short");
    setup_layer(0, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 1, 32, 24, 32, 24, 'h4000, 'h1000, 'h4000, 0, 0, 24, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(0, 1, 16, 8, 8, 3, 'h8000, 'h2000, 'h8000, 'h2000, 6, 0, 230);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 1, 32, 32, 32, 32, 'h4000, 0, 'h4000, 'h2000, 0, 8, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(0, 1, 48, 8, 24, 1, 'h8000, 0, 'h8000, 'h1000, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 1, 32, 24, 32, 24, 'h4000, 'h2000, 'h4000, 'h2000, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    wait_first_bands();

    for (int number = 0; number < 6; number++)
      base_frame(32, 24, 0, 0, blanking(32));
    settle(5);
    read_clipped();
    finish_hidden_part(2);
    if (frames[2].setup.out_width * frames[2].setup.out_height >= LAYER_FIFO_DEPTH
        || frames[4].setup.out_height != 1)
      fail("bench error: short frames do not fit their case");
    expect_late_start(2);
    expect_late_start(4);
  endtask

  // A disabled frame at 2:1 right after a hidden frame
  task automatic hidden_next_disabled();
    begin_hidden_part("next_disabled");
    setup_layer(0, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 1, 32, 32, 32, 32, 'h4000, 0, 'h4000, 'h1000, 0, 8, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(0, 0, 64, 48, 32, 24, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 1, 32, 24, 28, 20, 'h4000, 'h2000, 'h4000, 0, 2, 2, 180);
    tile_frame(IMAGE_PREMULTIPLIED);
    wait_first_bands();

    for (int number = 0; number < 4; number++)
      base_frame(32, 24, 0, 0, blanking(32));
    settle(3);
    read_clipped();
    finish_hidden_part(1);
    if (frames[2].setup.layer_enable)
      fail("bench error: frame 2 is not disabled");
    expect_late_start(2);
  endtask

  // Two hidden frames in a row, the second one partly visible, then a frame at 2:1 over the whole base frame
  task automatic hidden_twice();
    begin_hidden_part("twice");
    setup_layer(0, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 24, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(0, 1, 32, 32, 32, 32, 'h4000, 'h2000, 'h4000, 'h2000, 0, 8, 200);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 1, 64, 48, 32, 24, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    wait_first_bands();

    for (int number = 0; number < 4; number++)
      base_frame(32, 24, 0, 0, blanking(32));
    settle(3);
    read_clipped();
    finish_hidden_part(2);
    if (!layer_hidden[2])
      fail("bench error: frame 2 is not hidden");
    expect_late_start(2);
    expect_late_start(3);
  endtask

  // Output ready is held low from early in the wait until PAUSE_CYCLES after the sof reaches the output,
  // while the layer side fills the FIFO behind the stalled blend. Panel pace then resumes for the 2:1 frame.
  task automatic hidden_back_pressure();
    longint paused_at;
    longint sof_at;
    begin_hidden_part("back_pressure");
    setup_layer(0, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 24, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(0, 1, 64, 48, 32, 24, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 1, 32, 24, 32, 24, 'h4000, 'h2000, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    wait_first_bands();

    for (int number = 0; number < 4; number++)
      base_frame(32, 24, 0, 0, blanking(32));
    settle(3);
    read_clipped();

    wait_start(2, 1'b0);
    repeat (16)
      @(negedge clk);
    out_paused = 1'b1;
    paused_at = cycle;
    wait_start(2, 1'b1);
    sof_at = cycle;
    repeat (PAUSE_CYCLES)
      @(negedge clk);
    if (out_valid !== 1'b1 || out_sof !== 1'b1)
      fail("part back_pressure: sof of base frame 2 not held at the output at the end of the pause");
    out_paused = 1'b0;
    $display("hidden back_pressure: out_ready low from cycle %0d to %0d, the sof of base frame 2 held at the output from cycle %0d",
             paused_at, cycle, sof_at);

    finish_hidden_part(1);
    expect_late_start(2);
    if (wait_low_longest[2] < PAUSE_CYCLES)
      fail($sformatf("part back_pressure: longest back-pressure inside the wait %0d cycles, expected at least %0d",
                     wait_low_longest[2], PAUSE_CYCLES));
    $display("hidden back_pressure: %0d cycles of back-pressure inside the wait of base frame 2", wait_low_longest[2]);
  endtask

  // Abandoned layer frames and the next frame's start, one part after another (DR-19)
  task automatic run_hidden();
    fork
      watch_frame_start();
    join_none
    hidden_below();
    next_part();
    hidden_slow_tiles();
    next_part();
    hidden_new_settings();
    next_part();
    hidden_swap();
    next_part();
    hidden_reset();
    next_part();
    hidden_in_fifo();
    next_part();
    hidden_disabled();
    next_part();
    hidden_short();
    next_part();
    hidden_next_disabled();
    next_part();
    hidden_twice();
    next_part();
    hidden_back_pressure();

    // dpp keeps release 2.2's runs, so this part runs on dpp1088 alone
    if (BAND_MAX > 720) begin
      next_part();
      hidden_pacing();
    end
  endtask

  // Base pixels inside the block after PACING_CLOCKS at panel pace with the base stream offered at every
  // clock, counted at the same phase of the output's four-clock pattern
  localparam int PACING_CLOCKS = 64;

  task automatic count_at_panel_pace(output int held);
    out_mode = OUT_PANEL;
    repeat (PACING_CLOCKS)
      @(negedge clk);
    while (cycle % 4 != 0)
      @(negedge clk);
    held = base_accepted - out_received;
  endtask

  // Pacing follows the output. The block is watched at panel pace three times: in the held base frame 2,
  // in the same frame after a stretch at full rate, and in frame 3, which is not held. Each time the output
  // holds pixels, so the block sends a pixel on its way only while no more are on their way than the output
  // took in the last five clocks, and the rest waits in the base skid. So the block holds at most four base
  // pixels, two in the base skid and two on their way, and unpaced it would fill its stages and the output
  // skid as well. The layers of frames 2 and 3 cover their first lines alone.
  task automatic hidden_pacing();
    int paced;
    int after;
    int normal;
    begin_hidden_part("pacing");
    base_paced = 1'b0;
    check_latency = 1'b0;
    check_pace = 1'b0;
    setup_layer(0, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 0, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    setup_layer(1, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 24, 255);
    tile_frame(IMAGE_PREMULTIPLIED);
    for (int number = 2; number < 4; number++) begin
      setup_layer(number % 2, 1, 8, 8, 8, 8, 'h4000, 0, 'h4000, 0, 0, 0, 255);
      tile_frame(IMAGE_PREMULTIPLIED);
    end
    wait_first_bands();
    for (int number = 0; number < 4; number++)
      base_frame(32, 24, 0, 0, blanking(32));

    wait_start(2, 1'b1);
    count_at_panel_pace(paced);
    out_mode = OUT_ALWAYS;
    repeat (32)
      @(negedge clk);
    count_at_panel_pace(after);
    wait_start(3, 1'b1);
    count_at_panel_pace(normal);
    finish_run();

    $display("hidden pacing: base pixels inside the block at panel pace: %0d in a held frame, %0d after a stretch at full rate, %0d in the next frame, which was not held",
             paced, after, normal);
    if (hidden_starts != 1 || !late_waits.exists(2))
      fail("part pacing: base frame 2 did not start after a hidden layer frame");
    if (paced > 4 || after > 4 || normal > 4)
      fail($sformatf("part pacing: %0d, %0d and %0d base pixels inside the block at panel pace, limit 4",
                     paced, after, normal));
  endtask

  // Clears the bench between the parts of one run; the next part's begin_run resets the block again.
  task automatic next_part();
    flush_streams();
    tile_frame_accepted = -1;
    tile_beat_accepted = -1;
    out_mode = OUT_ALWAYS;
    out_stall_numerator = 0;
    out_stall_denominator = 1;
    tile_gap_percent = 0;
    base_gap_percent = 0;
    base_paced = 1'b0;
    base_keeps_pace = 1'b0;
    status_stall_percent = 0;
    status_hold = 1'b0;
    check_latency = 1'b0;
    check_pace = 1'b0;
    count_misses = 1'b0;
  endtask

  // Frame starts, frame ends and unread bands, one part after another, since the bench has twelve runs at most
  task automatic run_frames();
    run_pending_write();
    next_part();
    run_handover();
    next_part();
    run_short_frames();
    next_part();
    run_unread();
    next_part();
    run_pairing();
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    mask_unseen = $test$plusargs("mask_unseen");
    async_reset = $test$plusargs("async_reset");
    release_edges = async_reset ? 2 : 3;
    tile_random = new(seed, 1);
    base_random = new(seed, 2);
    out_random = new(seed, 3);
    status_random = new(seed, 4);
    data_random = new(seed, 5);
    registers = new(4, BAND_MAX);

    // The synchronizer has no clear, so at power-up the synchronized reset is unknown until the third
    // edge, and the design's assertions are held off until it has acted.
    $assertoff;

    // clock
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    case (test_name)
      "workload":  run_workload();
      "panel":     run_panel();
      "rotation":  run_rotation();
      "steps":     run_steps();
      "config":    run_config();
      "window":    run_window();
      "stalls":    run_stalls();
      "reset":     run_reset();
      "registers": run_registers();
      "edges":     run_edges();
      "frames":    run_frames();
      "hidden":    run_hidden();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
