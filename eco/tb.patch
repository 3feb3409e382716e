diff -ruN a/tb/dpp_tb.sv b/tb/dpp_tb.sv
--- a/tb/dpp_tb.sv	2026-12-22 20:44:17.996246495 +0000
+++ b/tb/dpp_tb.sv	2026-12-22 20:44:39.676039584 +0000
@@ -77,6 +77,7 @@
     logic [31:0] mask;
     logic [7:0]  address;
     logic        capture;
+    logic        pair;
   } status_item_t;
 
   typedef struct packed {
@@ -84,6 +85,7 @@
     logic        sof;
     logic        eol;
     logic [31:0] hold;
+    logic [31:0] after_output;
   } base_item_t;
 
   typedef struct packed {
@@ -212,6 +214,17 @@
   int            frames_settled = 0;
   bit            clipped_model = 1'b0;
   bit            clipped_unknown = 1'b0;
+  bit            unseen_model = 1'b0;
+  bit            unseen_unknown = 1'b0;
+
+  // +mask_unseen leaves STATUS[4] unchecked, for a release without it
+  bit            mask_unseen = 1'b0;
+
+  // STATUS writes swept across the cycle in which clipped and unseen are set, and the sofs that set them
+  localparam logic [31:0] SWEEP_WRITE = 32'hFFFF_FFFE;
+  longint        sweep_write_cycles[$];
+  bit            sweep_flags[$];
+  longint        sof_accept_cycles[int];
 
   // frame starts by base frame, first band end by tile frame
   bit            layer_hidden[$];
@@ -376,6 +389,12 @@
                        status_received, expected.address, expected.value, expected.mask, status_data));
       if (expected.capture)
         captured_status = status_data;
+      if (expected.pair) begin
+        if (!mask_unseen && status_data[FLAG_UNSEEN] !== status_data[FLAG_CLIPPED])
+          fail($sformatf("status word %0d, read of STATUS after a write swept across the set: unseen %b, clipped %b",
+                         status_received, status_data[FLAG_UNSEEN], status_data[FLAG_CLIPPED]));
+        sweep_flags.push_back(status_data[FLAG_CLIPPED]);
+      end
       status_received++;
       last_transfer = cycle;
     end
@@ -397,6 +416,8 @@
       write_behind_first[tile_frame_accepted] = cycle;
       write_behind_first_refused[tile_frame_accepted] = tile_wait_cycles;
     end
+    if (tile_current.beat == SWEEP_WRITE)
+      sweep_write_cycles.push_back(cycle);
     if (tile_current.frame == NO_FRAME)
       return;
     tile_frame_accepted = int'(tile_current.frame);
@@ -475,6 +496,8 @@
     if (base_script.size() == 0)
       return;
     item = base_script[0];
+    if (out_received < int'(item.after_output))
+      return;
     if (item.hold != 0 && !base_hold_done) begin
       base_hold = int'(item.hold) - 1;
       base_hold_done = 1'b1;
@@ -504,8 +527,10 @@
         base_first_pending = 1'b0;
         base_first_accept = cycle;
       end
-      if (base_current.sof)
+      if (base_current.sof) begin
+        sof_accept_cycles[base_sof_count] = cycle;
         base_sof_count++;
+      end
       last_transfer = cycle;
       base_offered = 1'b0;
     end
@@ -630,6 +655,13 @@
     return 1'b0;
   endfunction
 
+  function automatic bit unseen_in_flight();
+    for (int index = frames_settled; index < frames.size(); index++)
+      if (frames[index].unseen)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   // A flag is set a cycle after its cause, so STATUS accesses keep a few idle cycles clear of it.
   function automatic void write_register(int address, logic [31:0] value);
     if (address == ADDR_STATUS) begin
@@ -641,6 +673,13 @@
           if (frames[index].clip_state == CLIP_SET)
             frames[index].clip_state = CLIP_UNKNOWN;
       end
+      if (value[FLAG_UNSEEN]) begin
+        unseen_model = 1'b0;
+        unseen_unknown = 1'b0;
+        for (int index = frames_settled; index < frames.size(); index++)
+          if (frames[index].unseen)
+            frames[index].unseen_open = 1'b1;
+      end
     end
     push_beat(TAG_WRITE, packet(address, value), NO_FRAME, NO_FRAME);
     registers.write(address, value);
@@ -655,14 +694,34 @@
     item.mask = '1;
     item.address = 8'(address);
     item.capture = 1'b0;
+    item.pair = 1'b0;
     if (address == ADDR_STATUS) begin
       item.value[FLAG_CLIPPED] = clipped_model;
       if (clipped_unknown || clip_in_flight())
         item.mask[FLAG_CLIPPED] = 1'b0;
+      item.value[FLAG_UNSEEN] = unseen_model;
+      if (mask_unseen || unseen_unknown || unseen_in_flight())
+        item.mask[FLAG_UNSEEN] = 1'b0;
     end
     status_expected.push_back(item);
   endfunction
 
+  // STATUS read as the very next beat, for the first cycle after a reset, where no flag can be pending
+  function automatic void read_status_at_once();
+    status_item_t item;
+    push_beat(TAG_READ, packet(ADDR_STATUS, data_random.next()), NO_FRAME, NO_FRAME);
+    item.value = registers.read(ADDR_STATUS);
+    item.mask = '1;
+    item.address = 8'(ADDR_STATUS);
+    item.capture = 1'b0;
+    item.pair = 1'b0;
+    item.value[FLAG_CLIPPED] = clipped_model;
+    item.value[FLAG_UNSEEN] = unseen_model;
+    if (mask_unseen)
+      item.mask[FLAG_UNSEEN] = 1'b0;
+    status_expected.push_back(item);
+  endfunction
+
   function automatic void setup_layer(bit rotate_270, bit enable, int source_width, int source_height,
                                       int out_width, int out_height, int h_step, int h_phase,
                                       int v_step, int v_phase, int window_x, int window_y, int alpha);
@@ -756,16 +815,17 @@
   endfunction
 
   function automatic void base_frame(int width, int height, int hold_every = 0, int hold_cycles = 0,
-                                     int blanking = 0);
+                                     int blanking = 0, int after_output = 0);
     int line_widths[$];
     for (int line = 0; line < height; line++)
       line_widths.push_back(width);
-    base_lines(line_widths, hold_every, hold_cycles, blanking);
+    base_lines(line_widths, hold_every, hold_cycles, blanking, after_output);
   endfunction
 
   // A base line ends at its eol, so lines of one frame may differ in length.
+  // A sof with after_output waits until that many output pixels are in, and then for its blanking.
   function automatic void base_lines(int line_widths[$], int hold_every = 0, int hold_cycles = 0,
-                                     int blanking = 0);
+                                     int blanking = 0, int after_output = 0);
     layer_frame frame;
     base_item_t  item;
     out_item_t   expected;
@@ -775,6 +835,7 @@
       fail("bench error: base frame has no tile frame");
     frame = frames[base_frames];
     frame.judge_clip(line_widths);
+    frame.judge_unseen(line_widths);
     height = line_widths.size();
     layer_hidden.push_back(frame.setup.layer_enable && frame.setup.window_y + frame.setup.out_height > height);
     count = 0;
@@ -784,8 +845,11 @@
         item.sof = (line == 0 && column == 0);
         item.eol = (column == line_widths[line] - 1);
         item.hold = (hold_every > 0 && count % hold_every == hold_every - 1) ? 32'(hold_cycles) : 32'd0;
-        if (item.sof)
+        item.after_output = 32'd0;
+        if (item.sof) begin
           item.hold = 32'(blanking);
+          item.after_output = 32'(after_output);
+        end
         base_script.push_back(item);
         expected.data = frame.output_pixel(item.data, column, line);
         expected.sof = item.sof;
@@ -802,15 +866,17 @@
     base_frames++;
   endfunction
 
-  // Hold the tile stream until frames before number have left the block and the next base frame
-  // has started, which is when their clipped flag is defined.
+  // Hold the tile stream until frames before number have left the block and the sof of base frame
+  // number is at the output, which is when their clipped and unseen flags are defined. That sof leaves
+  // the blend only after the end mark of the layer frame before it, which for a hidden frame is
+  // dropped well after the sof came in.
   function automatic void settle(int number);
     tile_item_t item;
     if (number >= frames.size() || number >= base_frames)
       fail("bench error: settle needs the next frame on both streams");
     item = '0;
     item.kind = ITEM_BARRIER;
-    item.count = 32'(frames[number - 1].output_end);
+    item.count = 32'(frames[number - 1].output_end + 1);
     item.frame = 32'(number + 1);
     tile_script.push_back(item);
     for (int index = frames_settled; index < number; index++) begin
@@ -818,6 +884,10 @@
         clipped_model = 1'b1;
       if (frames[index].clip_state == CLIP_UNKNOWN)
         clipped_unknown = 1'b1;
+      if (frames[index].unseen && frames[index].unseen_open)
+        unseen_unknown = 1'b1;
+      else if (frames[index].unseen)
+        unseen_model = 1'b1;
     end
     frames_settled = number;
   endfunction
@@ -835,6 +905,7 @@
     item.mask = '1;
     item.address = 8'(ADDR_PARAMS);
     item.capture = 1'b0;
+    item.pair = 1'b0;
     status_expected.insert(status_expected.size() - pending, item);
     beat.kind = ITEM_BEAT;
     beat.tag = TAG_READ;
@@ -875,6 +946,9 @@
     frames_settled = 0;
     clipped_model = 1'b0;
     clipped_unknown = 1'b0;
+    unseen_model = 1'b0;
+    unseen_unknown = 1'b0;
+    sof_accept_cycles.delete();
     base_sof_count = 0;
     out_received = 0;
     latency_samples = 0;
@@ -929,6 +1003,7 @@
     item.mask = 32'hFFFF_FFF0;
     item.address = 8'(ADDR_PARAMS);
     item.capture = 1'b1;
+    item.pair = 1'b0;
     status_expected.push_back(item);
     wait_status_drained();
     htaps = int'(captured_status[3:0]);
@@ -1242,7 +1317,8 @@
     finish_run();
   endtask
 
-  // Windows over the right and bottom edges, wholly outside and far to the right, then normal frames (DR-03)
+  // Windows over the right and bottom edges, wholly outside and far to the right, then normal frames (DR-03),
+  // and the cases of unseen: a disabled frame, a 1 x 1 layer and frames that no base pixel covers
   task automatic run_window();
     int windows[12][2] = '{'{30, 14}, '{50, 2}, '{8, 4}, '{0, 30}, '{4, 6}, '{40, 0},
                            '{2, 2}, '{4, 12}, '{10, 5}, '{0, 0}, '{16, 8}, '{6, 3}};
@@ -1266,7 +1342,13 @@
       if (number == 2 || number == 4 || number == 6 || number == 8 || number == 10 || number == 11) begin
         settle(number);
         read_register(ADDR_STATUS);
-        write_register(ADDR_STATUS, 32'h8);
+        if (number == 2) begin
+          write_register(ADDR_STATUS, 32'h8);
+          read_register(ADDR_STATUS);
+          write_register(ADDR_STATUS, 32'h10);
+        end else begin
+          write_register(ADDR_STATUS, 32'h18);
+        end
         read_register(ADDR_STATUS);
       end
     end
@@ -1292,8 +1374,42 @@
     base_frame(40, 20);
     settle(15);
     read_register(ADDR_STATUS);
-    write_register(ADDR_STATUS, 32'h8);
+    write_register(ADDR_STATUS, 32'h18);
     read_register(ADDR_STATUS);
+
+    // A disabled frame right of the lines, then a 1 x 1 layer on the first base pixel, whose end mark
+    // leaves with that pixel
+    setup_layer(0, 0, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h2000, 50, 2, 230);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    base_frame(48, 24);
+    setup_layer(1, 1, 8, 8, 1, 1, 'h4000, 0, 'h4000, 0, 0, 0, 230);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    base_frame(48, 24);
+    settle(17);
+    read_register(ADDR_STATUS);
+    write_register(ADDR_STATUS, 32'h18);
+
+    // wholly right after the 1 x 1 layer, then rows right of the lines that run on below the last one
+    setup_layer(0, 1, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h2000, 60, 4, 230);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    base_frame(48, 24);
+    setup_layer(1, 1, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h2000, 50, 14, 230);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    base_frame(48, 24);
+    settle(19);
+    read_register(ADDR_STATUS);
+    write_register(ADDR_STATUS, 32'h18);
+    read_register(ADDR_STATUS);
+    setup_layer(0, 1, 32, 16, 32, 16, 'h4000, 'h2000, 'h4000, 'h2000, 4, 4, 230);
+    tile_frame(IMAGE_PREMULTIPLIED);
+    base_frame(48, 24);
+    settle(20);
+    read_register(ADDR_STATUS);
+    write_register(ADDR_STATUS, 32'h18);
+    read_register(ADDR_STATUS);
+    if (!frames[1].unseen || !frames[3].unseen || frames[5].unseen || frames[7].unseen || frames[16].unseen
+        || frames[17].unseen || !frames[18].unseen || !frames[19].unseen)
+      fail("bench error: window frames do not fit their unseen cases");
     finish_run();
   endtask
 
@@ -1329,10 +1445,13 @@
     finish_run();
   endtask
 
-  // Reset in mid-traffic on every stream, then an access in the first cycle after it (DR-04)
+  // Reset in mid-traffic on every stream, then an access in the first cycle after it (DR-04). Each round
+  // opens with a frame right of its base lines, so unseen is set at the reset, and the reset falls inside
+  // a covered frame.
   task automatic run_reset();
     longint deadline;
     int     target;
+    int     first;
     begin_run();
     for (int round = 0; round < 2; round++) begin
       out_mode = OUT_RANDOM;
@@ -1343,16 +1462,24 @@
       status_stall_percent = 10;
       write_coefficients(0, COEF_RANDOM);
       write_coefficients(1, COEF_RANDOM);
+      first = frames.size();
+      setup_layer(1 - round, 1, 32, 16, 32, 16, 'h4000, 0, 'h4000, 0, 56, 0, 255);
+      tile_frame(IMAGE_PREMULTIPLIED);
+      base_frame(48, 16);
       setup_layer(round, 1, 96, 32, 48, 16, 'h8000, 'h2000, 'h8000, 'h2000, 0, 0, 255);
       write_register(ADDR_H_SCALE, 32'h0000_0100);
       for (int number = 0; number < 3; number++) begin
         tile_frame(IMAGE_PREMULTIPLIED);
         base_frame(48, 16);
+        if (number == 0) begin
+          settle(first + 1);
+          read_register(ADDR_STATUS);
+        end
       end
 
       // hold status back once output flows, so that every stream is busy
       deadline = cycle + 60000;
-      target = out_received + 200 + 300 * round;
+      target = frames[first].output_end + 200 + 300 * round;
       while (out_received < target) begin
         @(posedge clk);
         if (cycle > deadline)
@@ -1375,23 +1502,34 @@
       flush_streams();
       status_hold = 1'b0;
 
-      // reset values read back first, then a normal frame
+      // STATUS read first, then the other reset values, a frame right of its base lines, which finds
+      // frame_seen cleared by the reset, and a normal frame
       tile_first_after_reset = 1'b1;
       base_first_after_reset = 1'b1;
+      read_status_at_once();
       read_configuration();
       read_register(ADDR_V_COEF + 17);
       read_register(ADDR_H_COEF + 8 * 9 + 1);
       write_coefficients(0, COEF_LINEAR);
       write_coefficients(1, COEF_LINEAR);
+      setup_layer(0, 1, 32, 16, 32, 16, 'h4000, 0, 'h4000, 0, 40, 2, 255);
+      tile_frame(IMAGE_PREMULTIPLIED);
+      base_frame(32, 16);
       setup_layer(1, 1, 32, 16, 32, 16, 'h4000, 0, 'h4000, 0, 0, 0, 255);
       tile_frame(IMAGE_PREMULTIPLIED);
       base_frame(32, 16);
+      settle(1);
+      read_register(ADDR_STATUS);
+      write_register(ADDR_STATUS, 32'h18);
       read_register(ADDR_STATUS);
+      if (!frames[0].unseen || frames[1].unseen)
+        fail("bench error: frames after the reset do not fit their unseen cases");
       release_reset();
       last_transfer = cycle;
       wait_streams_drained();
-      if (tile_first_accept < reset_end_cycle)
-        fail("reset run: first access after reset was not taken");
+      if (!reset_first_tile_offer || tile_first_accept <= reset_end_cycle)
+        fail($sformatf("reset run: STATUS read %s on the first edge after the reset, accepted at cycle %0d, reset ended at cycle %0d",
+                       reset_first_tile_offer ? "offered" : "not offered", tile_first_accept, reset_end_cycle));
       $display("reset %0d: first access offered at cycle %0d, accepted at cycle %0d",
                round, reset_end_cycle + 1, tile_first_accept);
     end
@@ -1497,9 +1635,103 @@
     tile_frame(IMAGE_ANY);
     base_frame(16, 8);
     read_configuration();
+    sweep_set_cycle();
     finish_run();
   endtask
 
+  // The end mark of a 1 x 1 frame below its base frame is dropped as the next sof reaches the blend,
+  // which sets clipped and unseen on one edge. A write of 1 to both is swept across that edge, a cycle
+  // later with each frame. The ports do not show which write meets the set, so clipped, whose set
+  // already wins over its clear, is the reference: unseen must read back as clipped does, and the sweep
+  // must see both kept at one offset from the sof and both cleared at the next.
+  // The write and the next sof both wait for the last output pixel of the frame before, so that the
+  // write's offset from the sof does not depend on the depth of the output pipe, and a release with
+  // another depth reads the same flags at every step.
+  localparam int SWEEP_STEPS = 16;
+  localparam int SWEEP_SOF_DELAY = 12;
+
+  task automatic sweep_set_cycle();
+    tile_item_t   barrier;
+    status_item_t read_item;
+    int           kept;
+    int           first;
+    int           kept_last;
+    longint       offsets[$];
+    bit           found;
+
+    wait_streams_drained();
+    out_mode = OUT_ALWAYS;
+    tile_gap_percent = 0;
+    status_stall_percent = 0;
+    first = frames.size();
+    sweep_write_cycles.delete();
+    sweep_flags.delete();
+    for (int step = 0; step <= SWEEP_STEPS; step++) begin
+      if (step < SWEEP_STEPS)
+        setup_layer(0, 1, 8, 8, 1, 1, 'h4000, 0, 'h4000, 0, 0, 8, 255);
+      else
+        setup_layer(0, 1, 16, 8, 16, 8, 'h4000, 0, 'h4000, 0, 0, 0, 255);
+      tile_frame(IMAGE_PREMULTIPLIED);
+      if (step == 0)
+        base_frame(16, 8);
+      else
+        base_frame(16, 8, 0, 0, SWEEP_SOF_DELAY, frames[first + step - 1].output_end);
+
+      // the sweep's own check judges both flags of these frames
+      frames[first + step].clip_state = CLIP_NONE;
+      frames[first + step].unseen = 1'b0;
+      if (step == SWEEP_STEPS)
+        break;
+
+      barrier = '0;
+      barrier.kind = ITEM_BARRIER;
+      barrier.count = 32'(frames[first + step].output_end);
+      tile_script.push_back(barrier);
+      push_idle(step);
+      push_beat(TAG_WRITE, packet(ADDR_STATUS, 32'h18), NO_FRAME, SWEEP_WRITE);
+      registers.write(ADDR_STATUS, 32'h18);
+      push_idle(48);
+      push_beat(TAG_READ, packet(ADDR_STATUS, data_random.next()), NO_FRAME, NO_FRAME);
+      read_item.value = registers.read(ADDR_STATUS);
+      read_item.mask = ~(32'h1 << FLAG_CLIPPED | 32'h1 << FLAG_UNSEEN);
+      read_item.address = 8'(ADDR_STATUS);
+      read_item.capture = 1'b0;
+      read_item.pair = 1'b1;
+      status_expected.push_back(read_item);
+    end
+    write_register(ADDR_STATUS, 32'h18);
+    read_register(ADDR_STATUS);
+    wait_streams_drained();
+
+    if (sweep_flags.size() != SWEEP_STEPS || sweep_write_cycles.size() != SWEEP_STEPS)
+      fail($sformatf("bench error: %0d sweep writes and %0d reads seen, expected %0d",
+                     sweep_write_cycles.size(), sweep_flags.size(), SWEEP_STEPS));
+    for (int step = 0; step < SWEEP_STEPS; step++)
+      offsets.push_back(sweep_write_cycles[step] - sof_accept_cycles[first + step + 1]);
+
+    // kept before the set and at it, cleared after it
+    found = 1'b0;
+    kept_last = -1;
+    kept = 0;
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      kept += sweep_flags[step];
+      for (int later = 0; later < SWEEP_STEPS; later++)
+        if (offsets[later] > offsets[step] && sweep_flags[later] && !sweep_flags[step])
+          fail($sformatf("STATUS write %0d cycles after the sof cleared the flags, one %0d cycles after it did not",
+                         offsets[step], offsets[later]));
+      for (int later = 0; later < SWEEP_STEPS; later++)
+        if (offsets[later] == offsets[step] + 1 && sweep_flags[step] && !sweep_flags[later]) begin
+          found = 1'b1;
+          kept_last = int'(offsets[step]);
+        end
+    end
+    $display("registers: STATUS write of clipped and unseen accepted from %0d to %0d cycles after the sof that sets them, flags kept up to %0d",
+             offsets[0], offsets[SWEEP_STEPS - 1], kept_last);
+    if (!found)
+      fail($sformatf("STATUS write sweep from %0d to %0d cycles after the sof never met the set: flags %0d of %0d kept",
+                     offsets[0], offsets[SWEEP_STEPS - 1], kept, SWEEP_STEPS));
+  endtask
+
   // Edge replication on every edge with the design's HTAPS, every coefficient phase in use
   task automatic run_edges();
     begin_run();
@@ -1955,6 +2187,7 @@
       item.sof = 1'b0;
       item.eol = column == count - 1;
       item.hold = 0;
+      item.after_output = 0;
       base_script.push_back(item);
       expected.data = item.data;
       expected.sof = 1'b0;
@@ -2467,6 +2700,7 @@
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    mask_unseen = $test$plusargs("mask_unseen");
     tile_random = new(seed, 1);
     base_random = new(seed, 2);
     out_random = new(seed, 3);
diff -ruN a/tb/dpp_tb_pkg.sv b/tb/dpp_tb_pkg.sv
--- a/tb/dpp_tb_pkg.sv	2026-12-22 20:44:18.000627730 +0000
+++ b/tb/dpp_tb_pkg.sv	2026-12-22 20:44:18.003677248 +0000
@@ -21,6 +21,7 @@
   localparam int FLAG_V_STEP  = 1;
   localparam int FLAG_SIZE    = 2;
   localparam int FLAG_CLIPPED = 3;
+  localparam int FLAG_UNSEEN  = 4;
 
   // tile tags
   localparam logic [1:0] TAG_PIXEL = 2'd0;
@@ -326,12 +327,16 @@
     logic [31:0] source[];
     logic [39:0] layer[];
     int clip_state;
+    bit unseen;
+    bit unseen_open;
     int output_end;
 
     function new(pipe_config taken);
       setup = taken;
       source = new[taken.src_width * taken.src_height];
       clip_state = CLIP_NONE;
+      unseen = 1'b0;
+      unseen_open = 1'b0;
       output_end = 0;
     endfunction
 
@@ -449,6 +454,16 @@
       else
         clip_state = CLIP_UNKNOWN;
     endfunction
+
+    // An enabled frame of which no base pixel is covered sets unseen when it ends.
+    function void judge_unseen(int line_widths[$]);
+      bit shown;
+      shown = 1'b0;
+      for (int line = setup.window_y; line < min2(setup.window_y + setup.out_height, line_widths.size()); line++)
+        if (setup.window_x < line_widths[line])
+          shown = 1'b1;
+      unseen = setup.layer_enable && !shown;
+    endfunction
   endclass
 
 endpackage
