Release 1.1: test=hidden fails on any panel slot missed inside a frame, with parts short, next_disabled,
twice and back_pressure. make applies it to a copy of tb/ with patch -p1.

diff --git a/tb/dpp_tb.sv b/tb/dpp_tb.sv
index a24f151..a15e803 100644
--- a/tb/dpp_tb.sv
+++ b/tb/dpp_tb.sv
@@ -161,6 +161,7 @@ module dpp_tb;
   int         late_missed_slots = 0;
   int         late_covered_worst = 0;
   longint     late_first_miss = 0;
+  out_item_t  late_first_miss_pixel;
   int         latency_samples = 0;
   int         pace_gap_slots = 0;
   logic [31:0] captured_status = '0;
@@ -218,8 +219,26 @@ module dpp_tb;
   int            start_offered = 0;
   bit            start_waiting = 1'b0;
   longint        sof_out_cycle = 0;
+  longint        sof_out_holds = 0;
   int            held_pixels = 0;
 
+  // what each late frame start saw, by base frame
+  longint        start_offers[int];
+  longint        start_outputs[int];
+  int            late_waits[int];
+  int            wait_low_longest[int];
+  int            wait_low_run = 0;
+
+  // first row, and first configuration write accepted right behind it, by tile frame
+  longint        first_row_accept[int];
+  longint        write_behind_first[int];
+  int            write_behind_first_refused[int];
+
+  // output ready forced low, and the offers seen on the first edge after a reset
+  bit            out_paused = 1'b0;
+  bit            reset_first_tile_offer = 1'b0;
+  bit            reset_first_base_offer = 1'b0;
+
   function automatic void fail(string message);
     $display("ERROR cycle %0d test %s: %s", cycle, test_name, message);
     $display("BENCH FAIL");
@@ -266,20 +285,23 @@ module dpp_tb;
         latency = int'(cycle - 1 - accepted);
         latency_samples++;
         expected = (out_expected.size() > 0) ? out_expected[0] : '0;
-        if (expected.sof)
+        if (expected.sof) begin
           sof_out_cycle = cycle - 1;
+          sof_out_holds = out_holds;
+        end
 
         // The sof after a hidden layer frame is judged by watch_frame_start, and the pixel held behind
-        // it counts from the sof's own offer. At panel pace those two pixels stay ahead of the rest of
-        // that frame, so there the cycles in which the output holds a pixel are back-pressure, and so is
-        // a covered pixel's wait for its layer pixel. Covered pixels are only measured there.
+        // it counts from the sof's own offer, less the cycles in which the output held the sof. At panel
+        // pace those two pixels stay ahead of the rest of that frame, so there the cycles in which the
+        // output holds a pixel are back-pressure, and so is a covered pixel's wait for its layer pixel.
+        // Covered pixels are only measured there.
         late = follows_hidden(int'(expected.frame));
         if (late)
           latency -= holds;
         if (held_at_start(expected, accepted)) begin
           held_pixels++;
           if (!expected.sof) begin
-            latency = int'(cycle - 1 - sof_out_cycle);
+            latency = int'(cycle - 1 - sof_out_cycle - (out_holds - sof_out_holds));
             if (latency > 6)
               fail($sformatf("pixel held behind the sof of frame %0d offered %0d cycles after the sof, limit 6",
                              expected.frame, latency));
@@ -297,12 +319,14 @@ module dpp_tb;
       end
     end
 
-    // The specification bounds only the start of a base frame after a hidden layer frame. Its slots
-    // are counted, because the late start leaves the output skid full for the rest of that frame.
+    // Slots missed by a frame after a hidden layer frame are counted, and the part fails on them at its
+    // end with the count and the first one.
     if (check_pace && out_ready && !out_valid) begin
       if (pace_active && out_expected.size() > 0 && follows_hidden(int'(out_expected[0].frame))) begin
-        if (late_missed_slots == 0)
+        if (late_missed_slots == 0) begin
           late_first_miss = cycle;
+          late_first_miss_pixel = out_expected[0];
+        end
         late_missed_slots++;
       end else if (pace_active)
         fail($sformatf("out_valid low in a panel slot inside a frame after %0d output pixels", out_received));
@@ -368,12 +392,19 @@ module dpp_tb;
       tile_first_after_reset = 1'b0;
       tile_first_accept = cycle;
     end
+    if (tile_current.tag == TAG_WRITE && tile_beat_accepted == 0
+        && !write_behind_first.exists(tile_frame_accepted)) begin
+      write_behind_first[tile_frame_accepted] = cycle;
+      write_behind_first_refused[tile_frame_accepted] = tile_wait_cycles;
+    end
     if (tile_current.frame == NO_FRAME)
       return;
     tile_frame_accepted = int'(tile_current.frame);
     tile_beat_accepted = int'(tile_current.beat);
     if (tile_beat_accepted == frames[tile_frame_accepted].setup.src_width - 1)
       first_band_end[tile_frame_accepted] = cycle;
+    if (tile_beat_accepted == 0)
+      first_row_accept[tile_frame_accepted] = cycle;
     if (int'(tile_current.frame) == measure_start_frame && int'(tile_current.beat) == measure_start_beat) begin
       measuring = 1'b1;
       measure_start_cycle = cycle;
@@ -511,6 +542,8 @@ module dpp_tb;
       default:
         ready = 1'b1;
     endcase
+    if (out_paused)
+      ready = 1'b0;
     out_ready <= ready;
   endtask
 
@@ -541,6 +574,10 @@ module dpp_tb;
         end
       end
     end else if (checking) begin
+      if (cycle == reset_end_cycle + 1) begin
+        reset_first_tile_offer = tile_valid;
+        reset_first_base_offer = base_valid;
+      end
       if ($isunknown({tile_ready, base_ready, status_valid, out_valid}))
         fail($sformatf("handshake output unknown after reset: tile_ready %b base_ready %b status_valid %b out_valid %b",
                        tile_ready, base_ready, status_valid, out_valid));
@@ -844,6 +881,14 @@ module dpp_tb;
     max_latency = 0;
     layer_hidden.delete();
     first_band_end.delete();
+    start_offers.delete();
+    start_outputs.delete();
+    late_waits.delete();
+    wait_low_longest.delete();
+    first_row_accept.delete();
+    write_behind_first.delete();
+    write_behind_first_refused.delete();
+    out_paused = 1'b0;
     start_offered = 0;
     start_waiting = 1'b0;
     registers.clear();
@@ -1728,6 +1773,8 @@ module dpp_tb;
   localparam int FRAME_START_LIMIT = 6;
   localparam int PRIMING_LIMIT = 64;
   localparam int RESTART_LIMIT = 9;
+  localparam int LAYER_FIFO_DEPTH = 32;
+  localparam int PAUSE_CYCLES = 100;
 
   string  part_name = "";
   int     hidden_starts = 0;
@@ -1785,12 +1832,15 @@ module dpp_tb;
     wait_cycles = int'(out_cycle - start_offer_cycle);
     if (wait_cycles > worst_start)
       worst_start = wait_cycles;
+    start_offers[start_frame] = start_offer_cycle;
+    start_outputs[start_frame] = out_cycle;
     if (!follows_hidden(start_frame)) begin
       $display("hidden %s: sof of base frame %0d at the output %0d cycles after its offer", part_name, start_frame,
                wait_cycles);
       return;
     end
     hidden_starts++;
+    late_waits[start_frame] = wait_cycles;
     band_end = first_band_end[start_frame];
     $display("hidden %s: base frame %0d after a hidden layer frame: sof offered at cycle %0d with the tile stream at frame %0d beat %0d (%s %0d cycles)",
              part_name, start_frame, start_offer_cycle, offer_tile_frame, offer_tile_beat,
@@ -1845,6 +1895,13 @@ module dpp_tb;
                          start_offer_cycle, PRIMING_LIMIT, limit));
       end
 
+      // longest stretch of output back-pressure inside the wait
+      if (start_waiting && follows_hidden(start_frame)) begin
+        wait_low_run = out_ready === 1'b0 ? wait_low_run + 1 : 0;
+        if (wait_low_run > wait_low_longest[start_frame])
+          wait_low_longest[start_frame] = wait_low_run;
+      end
+
       if (base_valid && base_sof && base_sof_count == start_offered) begin
         if (start_waiting)
           fail($sformatf("bench error: sof of base frame %0d offered before base frame %0d started", start_offered,
@@ -1863,6 +1920,8 @@ module dpp_tb;
         window_offered = 0;
         window_refused = 0;
         window_beats = 0;
+        wait_low_run = 0;
+        wait_low_longest[start_frame] = 0;
         window_open = follows_hidden(start_frame) && !first_band_end.exists(start_frame);
         if (window_open)
           sample_tile_port();
@@ -1920,6 +1979,28 @@ module dpp_tb;
     read_register(ADDR_STATUS);
   endfunction
 
+  // The base frame really started late: it followed a hidden layer frame and waited for a first band
+  // that came after its offer.
+  task automatic expect_late_start(int number);
+    if (!late_waits.exists(number))
+      fail($sformatf("part %s: base frame %0d did not start after a hidden layer frame", part_name, number));
+    if (late_waits[number] <= FRAME_START_LIMIT || first_band_end[number] <= start_offers[number])
+      fail($sformatf("part %s: sof of base frame %0d waited %0d cycles, first band of its tile frame in at cycle %0d, offered at cycle %0d",
+                     part_name, number, late_waits[number], first_band_end[number], start_offers[number]));
+  endtask
+
+  // Waits at a negedge for the sof of base frame number to be offered, or to reach the output
+  task automatic wait_start(int number, bit output_seen);
+    longint deadline;
+    deadline = cycle + 40000;
+    while (start_offered <= number || output_seen && !start_outputs.exists(number)) begin
+      @(negedge clk);
+      if (cycle > deadline)
+        fail($sformatf("part %s: sof of base frame %0d never %s", part_name, number,
+                       output_seen ? "at the output" : "offered"));
+    end
+  endtask
+
   // Base and output at panel pace, with every base pixel's latency checked
   task automatic begin_hidden_part(string name);
     begin_run();
@@ -1958,6 +2039,10 @@ module dpp_tb;
     $display("hidden %s: after a late frame start, worst covered pixel %0d cycles without output holds, %0d panel slots missed%s",
              part_name, late_covered_worst, late_missed_slots,
              late_missed_slots > 0 ? $sformatf(", the first at cycle %0d", late_first_miss) : "");
+    if (late_missed_slots > 0)
+      fail($sformatf("part %s: %0d panel slots missed after a late frame start, the first at cycle %0d waiting for frame %0d line %0d column %0d",
+                     part_name, late_missed_slots, late_first_miss, late_first_miss_pixel.frame,
+                     late_first_miss_pixel.line, late_first_miss_pixel.column));
   endtask
 
   // Frame 1 disabled and frame 3 wholly below its base frame, tiles offered ahead
@@ -2035,6 +2120,17 @@ module dpp_tb;
     read_clipped();
     read_configuration();
     finish_hidden_part(1);
+
+    // Frame 2 is taken after its first row is accepted and before the write behind that row is. Both
+    // fall inside the wait of base frame 2, so the take does too.
+    if (!first_row_accept.exists(2) || !write_behind_first.exists(2) || first_row_accept[2] <= start_offers[2]
+        || write_behind_first[2] >= start_outputs[2])
+      fail($sformatf("part new_settings: first row of tile frame 2 at cycle %0d and the write behind it at cycle %0d, not both inside the wait from %0d to %0d",
+                     first_row_accept.exists(2) ? first_row_accept[2] : -1,
+                     write_behind_first.exists(2) ? write_behind_first[2] : -1, start_offers[2], start_outputs[2]));
+    $display("hidden new_settings: frame 2 taken between its first row at cycle %0d and the write behind it at cycle %0d (%0d refused clocks), inside the wait of base frame 2 from %0d to %0d",
+             first_row_accept[2], write_behind_first[2], write_behind_first_refused[2], start_offers[2],
+             start_outputs[2]);
   endtask
 
   // 2:1 on both axes, and the last ten rows of frame 1 below its base frame. Its rows stop at 22 with a
@@ -2116,6 +2212,9 @@ module dpp_tb;
     release_reset();
     last_transfer = cycle;
     wait_first_bands();
+    if (!reset_first_tile_offer || !reset_first_base_offer)
+      fail($sformatf("reset part: tile_valid %b base_valid %b on the first edge after the reset, expected both high",
+                     reset_first_tile_offer, reset_first_base_offer));
     if (tile_first_accept <= reset_end_cycle || base_first_accept <= reset_end_cycle)
       fail("reset part: first access after reset was not taken");
     $display("hidden reset: first accesses offered at cycle %0d, taken at cycles %0d (tile) and %0d (base)",
@@ -2177,7 +2276,133 @@ module dpp_tb;
     setup_layer(1, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 0, 255);
     tile_frame(IMAGE_PREMULTIPLIED);
     base_frame(32, 24, 0, 0, blanking(32));
+    wait_start(2, 1'b0);
+    if (offer_tile_frame != 1 || offer_tile_beat >= frames[1].beats())
+      fail($sformatf("part disabled: tile stream at frame %0d beat %0d when base frame 2 was offered, expected inside frame 1",
+                     offer_tile_frame, offer_tile_beat));
     finish_hidden_part(1);
+    expect_late_start(2);
+  endtask
+
+  // A frame of 24 output pixels and one of a single 24-pixel line, both at 2:1, each right after a
+  // hidden frame, so the layer FIFO never fills before the frame ends
+  task automatic hidden_short();
+    begin_hidden_part("short");
+    setup_layer(0, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 0, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    setup_layer(1, 1, 32, 24, 32, 24, 'h4000, 'h1000, 'h4000, 0, 0, 24, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    setup_layer(0, 1, 16, 8, 8, 3, 'h8000, 'h2000, 'h8000, 'h2000, 6, 0, 230);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    setup_layer(1, 1, 32, 32, 32, 32, 'h4000, 0, 'h4000, 'h2000, 0, 8, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    setup_layer(0, 1, 48, 8, 24, 1, 'h8000, 0, 'h8000, 'h1000, 0, 0, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    setup_layer(1, 1, 32, 24, 32, 24, 'h4000, 'h2000, 'h4000, 'h2000, 0, 0, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    wait_first_bands();
+
+    for (int number = 0; number < 6; number++)
+      base_frame(32, 24, 0, 0, blanking(32));
+    settle(5);
+    read_clipped();
+    finish_hidden_part(2);
+    if (frames[2].setup.out_width * frames[2].setup.out_height >= LAYER_FIFO_DEPTH
+        || frames[4].setup.out_height != 1)
+      fail("bench error: short frames do not fit their case");
+    expect_late_start(2);
+    expect_late_start(4);
+  endtask
+
+  // A disabled frame at 2:1 right after a hidden frame
+  task automatic hidden_next_disabled();
+    begin_hidden_part("next_disabled");
+    setup_layer(0, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 0, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    setup_layer(1, 1, 32, 32, 32, 32, 'h4000, 0, 'h4000, 'h1000, 0, 8, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    setup_layer(0, 0, 64, 48, 32, 24, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    setup_layer(1, 1, 32, 24, 28, 20, 'h4000, 'h2000, 'h4000, 0, 2, 2, 180);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    wait_first_bands();
+
+    for (int number = 0; number < 4; number++)
+      base_frame(32, 24, 0, 0, blanking(32));
+    settle(3);
+    read_clipped();
+    finish_hidden_part(1);
+    if (frames[2].setup.layer_enable)
+      fail("bench error: frame 2 is not disabled");
+    expect_late_start(2);
+  endtask
+
+  // Two hidden frames in a row, the second one partly visible, then a frame at 2:1 over the whole base frame
+  task automatic hidden_twice();
+    begin_hidden_part("twice");
+    setup_layer(0, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 0, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    setup_layer(1, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 24, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    setup_layer(0, 1, 32, 32, 32, 32, 'h4000, 'h2000, 'h4000, 'h2000, 0, 8, 200);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    setup_layer(1, 1, 64, 48, 32, 24, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    wait_first_bands();
+
+    for (int number = 0; number < 4; number++)
+      base_frame(32, 24, 0, 0, blanking(32));
+    settle(3);
+    read_clipped();
+    finish_hidden_part(2);
+    if (!layer_hidden[2])
+      fail("bench error: frame 2 is not hidden");
+    expect_late_start(2);
+    expect_late_start(3);
+  endtask
+
+  // Output ready is held low from early in the wait until PAUSE_CYCLES after the sof reaches the output,
+  // while the layer side fills the FIFO behind the stalled blend. Panel pace then resumes for the 2:1 frame.
+  task automatic hidden_back_pressure();
+    longint paused_at;
+    longint sof_at;
+    begin_hidden_part("back_pressure");
+    setup_layer(0, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 0, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    setup_layer(1, 1, 32, 24, 32, 24, 'h4000, 0, 'h4000, 0, 0, 24, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    setup_layer(0, 1, 64, 48, 32, 24, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    setup_layer(1, 1, 32, 24, 32, 24, 'h4000, 'h2000, 'h4000, 0, 0, 0, 255);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    wait_first_bands();
+
+    for (int number = 0; number < 4; number++)
+      base_frame(32, 24, 0, 0, blanking(32));
+    settle(3);
+    read_clipped();
+
+    wait_start(2, 1'b0);
+    repeat (16)
+      @(negedge clk);
+    out_paused = 1'b1;
+    paused_at = cycle;
+    wait_start(2, 1'b1);
+    sof_at = cycle;
+    repeat (PAUSE_CYCLES)
+      @(negedge clk);
+    if (out_valid !== 1'b1 || out_sof !== 1'b1)
+      fail("part back_pressure: sof of base frame 2 not held at the output at the end of the pause");
+    out_paused = 1'b0;
+    $display("hidden back_pressure: out_ready low from cycle %0d to %0d, the sof of base frame 2 held at the output from cycle %0d",
+             paused_at, cycle, sof_at);
+
+    finish_hidden_part(1);
+    expect_late_start(2);
+    if (wait_low_longest[2] < PAUSE_CYCLES)
+      fail($sformatf("part back_pressure: longest back-pressure inside the wait %0d cycles, expected at least %0d",
+                     wait_low_longest[2], PAUSE_CYCLES));
+    $display("hidden back_pressure: %0d cycles of back-pressure inside the wait of base frame 2", wait_low_longest[2]);
   endtask
 
   // Abandoned layer frames and the next frame's start, one part after another (DR-19)
@@ -2198,6 +2423,14 @@ module dpp_tb;
     hidden_in_fifo();
     next_part();
     hidden_disabled();
+    next_part();
+    hidden_short();
+    next_part();
+    hidden_next_disabled();
+    next_part();
+    hidden_twice();
+    next_part();
+    hidden_back_pressure();
   endtask
 
   // Clears the bench between the parts of one run; the next part's begin_run resets the block again.
