diff -ruN -x __pycache__ a/model/dpp_model.py b/model/dpp_model.py
--- a/model/dpp_model.py	2026-12-22 16:16:14.985798801 +0000
+++ b/model/dpp_model.py	2026-12-22 16:17:54.767442618 +0000
@@ -36,6 +36,7 @@
 V_STEP_CLAMPED = 1 << 1
 SIZE_CLAMPED = 1 << 2
 CLIPPED = 1 << 3
+UNSEEN = 1 << 4
 
 TAG_PIXEL = 0
 TAG_FIRST = 1
@@ -302,6 +303,12 @@
     return config.layer_enable == 0 or config.window_y + config.out_height > lines
 
 
+# An enabled layer frame that ends with none of its pixels blended is unseen. It ends inside its own base
+# frame, or at the next base_sof when its rows reach below the base frame.
+def frame_unseen(config, shown):
+    return config.layer_enable == 1 and not shown
+
+
 @dataclasses.dataclass
 class HeldStart:
     frame: int
@@ -370,37 +377,42 @@
     status: int
     clip_frames: list
     held_starts: list = dataclasses.field(default_factory=list)
+    unseen_frames: list = dataclasses.field(default_factory=list)
 
 
+# cleared holds, for CLIPPED and UNSEEN, the tile frame count at the last write that cleared the flag.
 def accept_tiles(registers, tile_beats):
     frames = []
     reads = []
-    cleared_at = 0
+    cleared = {CLIPPED: 0, UNSEEN: 0}
     for tag, data in tile_beats:
         address = data & 0xFF
         if tag == TAG_WRITE:
             value = data >> 32 & 0xFFFFFFFF
             registers.write(address, value)
-            if address == STATUS and value & CLIPPED:
-                cleared_at = len(frames)
+            for flag in cleared:
+                if address == STATUS and value & flag:
+                    cleared[flag] = len(frames)
         elif tag == TAG_READ:
-            reads.append((address, registers.read(address), len(frames), cleared_at))
+            reads.append((address, registers.read(address), len(frames), dict(cleared)))
         elif tag == TAG_FIRST:
             if frames and not frames[-1].complete:
                 raise ValueError(f"tag 1 beat inside tile frame {len(frames) - 1}")
             frames.append(TileFrame(registers.snapshot(), [data]))
         elif frames and not frames[-1].complete:
             frames[-1].beats.append(data)
-    return frames, reads, cleared_at
+    return frames, reads, cleared
 
 
 def blend_frames(frames, base_pixels, htaps):
     output = []
     clip_frames = []
+    unseen_frames = []
     held_starts = []
     frame = -1
     config = None
     layer = None
+    shown = False
     x = y = 0
 
     # Pixels ahead of the first base_sof belong to no frame and pass unchanged.
@@ -408,6 +420,8 @@
         if sof:
             if frame >= 0 and bottom_clipped(config, y):
                 clip_frames.append(frame + 1)
+            if frame >= 0 and frame_unseen(config, shown):
+                unseen_frames.append(frame + 1 if bottom_clipped(config, y) else frame)
             hidden = frame >= 0 and rest_hidden(config, y)
             frame += 1
             if frame >= len(frames) or not frames[frame].complete:
@@ -417,10 +431,12 @@
                 width = config.src_width
                 held_starts.append(HeldStart(frame, width, width + HIDDEN_START_CLOCKS))
             layer = frames[frame].layer(htaps) if config.layer_enable else None
+            shown = False
             x = y = 0
 
         if frame >= 0 and covered(config, x, y):
             pixel = blend_pixel(pixel, layer[y - config.window_y][x - config.window_x])
+            shown = True
         output.append((pixel, sof, eol))
 
         if eol:
@@ -430,31 +446,39 @@
             y += 1
         else:
             x += 1
-    return output, clip_frames, held_starts
+
+    # The last frame ends within its base frame unless its rows reach below it.
+    if frame >= 0 and frame_unseen(config, shown) and not bottom_clipped(config, y):
+        unseen_frames.append(frame)
+    return output, clip_frames, unseen_frames, held_starts
 
 
 def clipped_between(clip_frames, first, end):
     return any(first <= frame < end for frame in clip_frames)
 
 
+def flags_between(events, cleared, end):
+    return sum(flag for flag, frames in events.items() if clipped_between(frames, cleared[flag], end))
+
+
 def run(htaps, tile_beats, base_pixels):
     registers = Registers(htaps)
-    frames, reads, cleared_at = accept_tiles(registers, tile_beats)
-    output, clip_frames, held_starts = blend_frames(frames, base_pixels, htaps)
+    frames, reads, cleared = accept_tiles(registers, tile_beats)
+    output, clip_frames, unseen_frames, held_starts = blend_frames(frames, base_pixels, htaps)
 
-    # A clip event is counted against the base frame during which it is seen (a bottom clip at the
-    # next base_sof). Reads and clears of clipped are ordered against base frames before the tile
-    # frame count at that point, which holds once those frames have left the block.
+    # A clip or unseen event is counted against the base frame during which it is seen (at the next
+    # base_sof for a frame whose rows reach below its base frame). Reads and clears of the two flags are
+    # ordered against base frames before the tile frame count at that point, which holds once those
+    # frames have left the block.
+    events = {CLIPPED: clip_frames, UNSEEN: unseen_frames}
     status_words = []
-    for address, value, started, cleared in reads:
-        if address == STATUS and clipped_between(clip_frames, cleared, started):
-            value |= CLIPPED
+    for address, value, started, cleared_then in reads:
+        if address == STATUS:
+            value |= flags_between(events, cleared_then, started)
         status_words.append(value)
 
-    status = registers.status
-    if clipped_between(clip_frames, cleared_at, len(frames)):
-        status |= CLIPPED
-    return Result(output, status_words, status, clip_frames, held_starts)
+    status = registers.status | flags_between(events, cleared, len(frames))
+    return Result(output, status_words, status, clip_frames, held_starts, unseen_frames)
 
 
 # Case files
diff -ruN -x __pycache__ a/model/test_dpp_model.py b/model/test_dpp_model.py
--- a/model/test_dpp_model.py	2026-12-22 16:16:14.985898919 +0000
+++ b/model/test_dpp_model.py	2026-12-22 16:24:24.159748891 +0000
@@ -8,7 +8,10 @@
 import dpp_model as model
 from dpp_model import Config
 
-CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
+# A patched copy of the model runs from build/, so the case folder is sought in the folders above it and
+# then in the working folder.
+CASES = next(folder / "tests" / "cases" for folder in [*Path(__file__).absolute().parents, Path.cwd()]
+             if (folder / "tests" / "cases").is_dir())
 
 
 def argb(alpha, red, green, blue):
@@ -374,7 +377,7 @@
                 self.assertEqual(result.status, model.CLIPPED if clip_frames else 0)
 
     def test_window_wholly_outside(self):
-        for window_x, window_y, clip_frames in ((20, 0, [0] * 8), (0, 20, [1])):
+        for window_x, window_y, clip_frames, unseen_frames in ((20, 0, [0] * 8, [0]), (0, 20, [1], [1])):
             with self.subTest(x=window_x, y=window_y):
                 beats = layer_setup(window_x, window_y) + flat_frame(8, 8, OPAQUE)
                 beats += layer_setup(8, 8) + flat_frame(8, 8, OPAQUE)
@@ -383,7 +386,8 @@
                 result = model.run(4, beats, first + second)
                 self.assertEqual(result.output[:256], first)
                 self.assertEqual(result.clip_frames, clip_frames)
-                self.assertEqual(result.status, model.CLIPPED)
+                self.assertEqual(result.unseen_frames, unseen_frames)
+                self.assertEqual(result.status, model.CLIPPED | model.UNSEEN)
                 self.assertEqual(result.output[256 + 16 * 8 + 8][0], OPAQUE_OUT)
                 self.assertEqual(result.output[256 + 16 * 8 + 7], second[16 * 8 + 7])
 
@@ -448,7 +452,8 @@
         self.assertEqual(result.output[:160], first)
         self.assertEqual(result.output[160:], second)
         self.assertEqual(result.clip_frames, [1])
-        self.assertEqual(result.status, model.CLIPPED)
+        self.assertEqual(result.unseen_frames, [1])
+        self.assertEqual(result.status, model.CLIPPED | model.UNSEEN)
         self.assertEqual(result.held_starts, [model.HeldStart(1, 16, 16 + model.HIDDEN_START_CLOCKS)])
 
     def test_disabled_frame_may_be_abandoned(self):
@@ -475,6 +480,78 @@
         self.assertEqual(result.status, 0)
 
 
+class UnseenTest(unittest.TestCase):
+    # Layer frame at (window_x, window_y), then an 8 x 8 frame at the origin whose sof ends a frame whose
+    # rows reach below the 16 x 16 base frame
+    def two_frames(self, window_x, window_y, enable=1, out_size=None):
+        beats = layer_setup(window_x, window_y) + [write(model.CTRL, enable << 1)]
+        if out_size:
+            beats.append(write(model.OUT_SIZE, out_size[1] << 16 | out_size[0]))
+        beats += flat_frame(8, 8, OPAQUE)
+        beats += layer_setup(0, 0) + flat_frame(8, 8, OPAQUE)
+        return model.run(4, beats, base_frame(16, 16, 30) + base_frame(16, 16, 31))
+
+    def check_rows(self):
+        rows = (
+            ("inside", (4, 2), {}, False, False),
+            ("cut at the right", (12, 2), {}, True, False),
+            ("cut at the bottom, hidden after some pixels shown", (2, 12), {}, True, False),
+            ("wholly right of the lines", (16, 0), {}, True, True),
+            ("wholly below the last line", (0, 16), {}, True, True),
+            ("rows below, shown rows right of the lines, hidden before any pixel shown", (20, 12), {}, True, True),
+            ("disabled inside", (4, 2), {"enable": 0}, False, False),
+            ("disabled right", (20, 0), {"enable": 0}, False, False),
+            ("disabled below", (0, 20), {"enable": 0}, False, False),
+            ("1 x 1 covered by the first base pixel", (0, 0), {"out_size": (1, 1)}, False, False),
+        )
+        for name, window, options, clipped, unseen in rows:
+            with self.subTest(name):
+                result = self.two_frames(*window, **options)
+                self.assertEqual(bool(result.clip_frames), clipped)
+                self.assertEqual(bool(result.unseen_frames), unseen)
+                self.assertEqual(result.status & model.UNSEEN, model.UNSEEN if unseen else 0)
+
+    def test_table(self):
+        self.check_rows()
+
+    def test_counted_where_the_frame_ends(self):
+        self.assertEqual(self.two_frames(16, 0).unseen_frames, [0])
+        self.assertEqual(self.two_frames(0, 16).unseen_frames, [1])
+
+    def test_frame_below_after_frame_inside(self):
+        beats = layer_setup(4, 4) + flat_frame(8, 8, OPAQUE)
+        beats += layer_setup(0, 16) + flat_frame(8, 8, OPAQUE)
+        beats += layer_setup(0, 0) + flat_frame(8, 8, OPAQUE)
+        base = base_frame(16, 16, 32) + base_frame(16, 16, 33) + base_frame(16, 16, 34)
+        self.assertEqual(model.run(4, beats, base).unseen_frames, [2])
+
+    def test_frame_right_after_a_one_pixel_frame(self):
+        beats = layer_setup(0, 0) + [write(model.OUT_SIZE, 1 << 16 | 1)] + flat_frame(8, 8, OPAQUE)
+        beats += layer_setup(16, 4) + flat_frame(8, 8, OPAQUE)
+        result = model.run(4, beats, base_frame(16, 16, 35) + base_frame(16, 16, 36))
+        self.assertEqual(result.output[0][0], OPAQUE_OUT)
+        self.assertEqual(result.unseen_frames, [1])
+        self.assertEqual(result.status, model.CLIPPED | model.UNSEEN)
+
+    def test_last_frame_below_is_not_ended(self):
+        result = model.run(4, layer_setup(0, 16) + flat_frame(8, 8, OPAQUE), base_frame(16, 16, 37))
+        self.assertEqual(result.unseen_frames, [])
+        self.assertEqual(result.status, 0)
+
+    def test_read_and_clear(self):
+        beats = layer_setup(16, 0) + flat_frame(8, 8, OPAQUE)
+        beats += [read(model.STATUS), write(model.STATUS, model.CLIPPED), read(model.STATUS)]
+        beats += [write(model.STATUS, 0x7), read(model.STATUS), write(model.STATUS, model.UNSEEN), read(model.STATUS)]
+        beats += layer_setup(20, 0) + flat_frame(8, 8, OPAQUE)
+        beats += [read(model.STATUS)]
+        beats += layer_setup(0, 0) + flat_frame(8, 8, OPAQUE)
+        base = base_frame(16, 16, 38) + base_frame(16, 16, 39) + base_frame(16, 16, 40)
+        result = model.run(4, beats, base)
+        self.assertEqual(result.status_words, [model.CLIPPED | model.UNSEEN, model.UNSEEN, model.UNSEEN, 0,
+                                               model.CLIPPED | model.UNSEEN])
+        self.assertEqual(result.status, model.CLIPPED | model.UNSEEN)
+
+
 class PacingTest(unittest.TestCase):
     CLOCKS = 400
 
@@ -580,6 +657,16 @@
             with self.assertRaises(AssertionError):
                 RotationTest("test_one_tile").check_one_tile()
 
+    def test_unseen_without_enable_is_caught(self):
+        with mock.patch.object(model, "frame_unseen", lambda config, shown: not shown):
+            with self.assertRaises(AssertionError):
+                UnseenTest("test_table").check_rows()
+
+    def test_unseen_of_shown_frames_is_caught(self):
+        with mock.patch.object(model, "frame_unseen", lambda config, shown: config.layer_enable == 1):
+            with self.assertRaises(AssertionError):
+                UnseenTest("test_table").check_rows()
+
 
 if __name__ == "__main__":
     unittest.main()
