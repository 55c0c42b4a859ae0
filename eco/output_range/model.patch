diff -ruN a/model/codec.py b/model/codec.py
--- a/model/codec.py	2026-12-23 01:43:13.081632187 +0000
+++ b/model/codec.py	2026-12-23 01:43:13.094212917 +0000
@@ -198,3 +198,20 @@
 
 def pack_pixel(c0, c1, c2):
     return (c2 << 20) | (c1 << 10) | c0
+
+
+# OUTPUT RANGE
+
+RANGE_RESET = 1023 << 16
+
+
+def range_value(low, high):
+    """OUTPUT_RANGE register value."""
+    return (high & 0x3FF) << 16 | (low & 0x3FF)
+
+
+def clamp_pixel(pixel, output_range):
+    low = output_range & 0x3FF
+    high = (output_range >> 16) & 0x3FF
+    components = [min(max((pixel >> (10 * c)) & 0x3FF, low), high) for c in range(3)]
+    return pack_pixel(*components)
diff -ruN a/model/decoder.py b/model/decoder.py
--- a/model/decoder.py	2026-12-23 01:43:13.081724500 +0000
+++ b/model/decoder.py	2026-12-23 01:43:13.094390950 +0000
@@ -1,7 +1,8 @@
 from dataclasses import dataclass, field
 
-from .codec import (HELD_LIMIT, STEPS, WINDOW_BITS, WORD_BITS, block_qp, dequantize, inverse_transform, neighbours,
-                    next_fullness, pack_pixel, parse_code, predict, reconstruct, step_position)
+from .codec import (HELD_LIMIT, RANGE_RESET, STEPS, WINDOW_BITS, WORD_BITS, block_qp, clamp_pixel, dequantize,
+                    inverse_transform, neighbours, next_fullness, pack_pixel, parse_code, predict, reconstruct,
+                    step_position)
 
 
 class Stall(Exception):
@@ -186,13 +187,20 @@
 class Decoded:
     frames: list = field(default_factory=list)
     stalled: bool = False
+    ranges: list = field(default_factory=list)   # OUTPUT_RANGE taken by lane 0 and lane 1, per frame
+
+    def lane_range(self, lane, frame):
+        if frame < len(self.ranges):
+            return self.ranges[frame][lane]
+        return RANGE_RESET
 
     def lane_pixels(self, lane):
-        """(line, pixel) in lane order over all complete frames."""
+        """(line, pixel) in lane order over all complete frames, each frame clamped to its own range."""
         out = []
-        for frame in self.frames:
+        for index, frame in enumerate(self.frames):
+            output_range = self.lane_range(lane, index)
             for line, pixels in enumerate(frame[lane].lines):
-                out.extend((line, p) for p in pixels)
+                out.extend((line, clamp_pixel(p, output_range)) for p in pixels)
         return out
 
     def flags(self, engine):
@@ -209,9 +217,10 @@
         return value
 
 
-def decode_stream(stream, settings, enable=None):
+def decode_stream(stream, settings, enable=None, ranges=None):
+    """ranges holds, per frame, the OUTPUT_RANGE values that lane 0 and lane 1 take at its start (reset range if None)."""
     frames = split(stream, settings, enable)
-    decoded = Decoded()
+    decoded = Decoded(ranges=[list(pair) for pair in ranges or []])
     for index, frame in enumerate(frames):
         bounded = index + 1 < len(frames)
         try:
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py	2026-12-23 01:43:13.081864663 +0000
+++ b/model/selftest.py	2026-12-23 01:43:16.671964235 +0000
@@ -2,7 +2,8 @@
 import sys
 from pathlib import Path
 
-from .codec import Settings, forward_transform, inverse_transform, level_to_code, pack_pixel, parse_code
+from .codec import (RANGE_RESET, Settings, clamp_pixel, forward_transform, inverse_transform, level_to_code, pack_pixel,
+                    parse_code, range_value)
 from .decoder import decode_stream
 from .encoder import Options, encode_frame, flip_substream_bits, request_order
 
@@ -124,6 +125,56 @@
     check("surplus words skipped", decoded.status() == 0 and len(decoded.frames) == 2)
 
 
+# OUTPUT RANGE
+
+def component_clamped(before, after, output_range):
+    low = output_range & 0x3FF
+    high = output_range >> 16
+    if low > high:
+        return after == high
+    if before < low:
+        return after == low
+    if before > high:
+        return after == high
+    return after == before
+
+
+def test_output_range():
+    codes = [(v, 1023 - v, (7 * v) % 1024) for v in range(1024)]
+    check("reset range passes every code", all(clamp_pixel(pack_pixel(*c), RANGE_RESET) == pack_pixel(*c) for c in codes))
+    check("range fields", RANGE_RESET == 0x03FF0000 and range_value(64, 940) == 0x03AC0040)
+    check("narrow range", clamp_pixel(pack_pixel(0, 500, 1023), range_value(64, 940)) == pack_pixel(64, 500, 940))
+    check("LOW above HIGH", clamp_pixel(pack_pixel(0, 500, 1023), range_value(700, 300)) == pack_pixel(300, 300, 300))
+
+    # Three frames, with a range that differs between the lanes in the middle one
+    rng = random.Random(11)
+    settings = Settings(enable=1, width=16, height=4, chunk_words=2, rc_thresh=[150 * (i + 1) for i in range(15)],
+                        rc_init=1000)
+    stream = []
+    for _ in range(3):
+        stream += encode_frame(random_planes(rng, settings, 400), settings)[0]
+    ranges = [[range_value(64, 940), range_value(64, 940)], [range_value(700, 300), range_value(128, 896)],
+              [RANGE_RESET, range_value(128, 896)]]
+    plain = decode_stream(stream, settings)
+    ranged = decode_stream(stream, settings, ranges=ranges)
+    reset = decode_stream(stream, settings, ranges=[[RANGE_RESET] * 2] * 3)
+    check("reset range equals release 1.1", all(reset.lane_pixels(lane) == plain.lane_pixels(lane) for lane in range(2)))
+    check("reconstruction keeps unclamped codes",
+          all(ranged.frames[f][s].lines == plain.frames[f][s].lines for f in range(3) for s in range(2)))
+
+    ok = True
+    changed = 0
+    for lane in range(2):
+        frame_pixels = settings.width * settings.height
+        for index, ((line, before), (tag, after)) in enumerate(zip(plain.lane_pixels(lane), ranged.lane_pixels(lane))):
+            output_range = ranges[index // frame_pixels][lane]
+            ok &= line == tag
+            for c in range(3):
+                ok &= component_clamped((before >> (10 * c)) & 0x3FF, (after >> (10 * c)) & 0x3FF, output_range)
+            changed += before != after
+    check("range per frame and lane", ok and changed > 0)
+
+
 # CASE FILES
 
 def read_hex(path):
@@ -136,14 +187,18 @@
 
 def test_case_files():
     cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
-    for folder in sorted(p for p in cases.glob("*") if (p / "stream.hex").exists()):
+    for folder in sorted(p for p in cases.glob("**/*") if (p / "stream.hex").exists()):
         settings = Settings()
         writes = read_hex(folder / "settings.hex")
         for i in range(writes[0]):
             settings.write(writes[1 + 2 * i], writes[2 + 2 * i])
         words = read_hex(folder / "stream.hex")
         stream = [(word >> 128, word & ((1 << 128) - 1)) for word in words[1:1 + words[0]]]
-        decoded = decode_stream(stream, settings)
+        ranges = None
+        if (folder / "ranges.hex").exists():
+            values = read_hex(folder / "ranges.hex")
+            ranges = [values[1 + 2 * frame:3 + 2 * frame] for frame in range(values[0])]
+        decoded = decode_stream(stream, settings, ranges=ranges)
         ok = len(words) == words[0] + 1 and not decoded.stalled
         for lane in range(2):
             pixels = read_hex(folder / f"lane{lane}.hex")
@@ -151,7 +206,7 @@
             ok &= pixels[0] == len(pixels) - 1
         status = read_hex(folder / "status.hex")
         ok &= status[0] == decoded.status()
-        check(f"case files {folder.name}", ok)
+        check(f"case files {folder.relative_to(cases)}", ok)
 
 
 def main():
@@ -161,6 +216,7 @@
     test_round_trip()
     test_lossless()
     test_errors()
+    test_output_range()
     test_case_files()
     print(f"{len(failures)} failures")
     return 1 if failures else 0
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py	2026-12-23 01:43:13.086459748 +0000
+++ b/tests/gen_cases.py	2026-12-23 01:43:16.661532600 +0000
@@ -5,7 +5,7 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
 
-from model.codec import Settings  # noqa: E402
+from model.codec import RANGE_RESET, Settings, range_value  # noqa: E402
 from model.decoder import decode_stream  # noqa: E402
 from model.encoder import Options, encode_frame, flip_substream_bits, longest_code_burst  # noqa: E402
 
@@ -59,6 +59,7 @@
         self.frame_offsets = []
         self.status_mask = 0x77
         self.frame_count_mask = 0xFFFFFFFF
+        self.ranges = None
 
     def add(self, words):
         self.frame_offsets.append(len(self.stream))
@@ -70,7 +71,7 @@
         self.stream.extend((0, rng.getrandbits(128)) for _ in range(count))
 
     def write(self):
-        decoded = decode_stream(self.stream, self.settings)
+        decoded = decode_stream(self.stream, self.settings, ranges=self.ranges)
         assert not decoded.stalled, self.name
         assert len(decoded.frames) == len(self.frame_offsets), self.name
         folder = CASES / self.name
@@ -108,6 +109,11 @@
             lines.append(f"{offset:x} {status:02x}")
         save("frames.hex", "frame count, then per frame its first stream word index and the STATUS bits it sets", lines)
 
+        if self.ranges is not None:
+            assert len(self.ranges) == frames, self.name
+            lines = [f"{frames:x}"] + [f"{lane0:08x} {lane1:08x}" for lane0, lane1 in self.ranges]
+            save("ranges.hex", "frame count, then per frame the OUTPUT_RANGE value that lane 0 and lane 1 take", lines)
+
         bits = len(self.stream) * 128 / (2 * frames * self.settings.width * self.settings.height)
         print(f"{self.name:24s} {self.settings.width}x{self.settings.height} frames {frames} "
               f"words {len(self.stream)} bpp {bits:.2f} status {decoded.status():02x}")
@@ -309,8 +315,43 @@
     case.write()
 
 
+def output_range():
+    case = Case("release_1_2/output_range", small_settings(width=32, height=4))
+    s = case.settings
+    narrow = range_value(64, 940)
+    crossed = range_value(700, 300)
+    moved = range_value(128, 896)
+
+    # Reset range, narrow range, LOW above HIGH, a write in mid-frame with lane 1 a frame behind lane 0, and frames that
+    # a core reset cuts. The two frames after the reset come twice, under the reset range and under the range written in
+    # the first APB cycle after the reset, because that write may fail.
+    case.ranges = ([[RANGE_RESET] * 2] * 2 + [[narrow] * 2] * 2 + [[crossed] * 2] * 3 + [[crossed, moved]]
+                   + [[moved] * 2] * 4 + [[RANGE_RESET] * 2] * 2 + [[narrow] * 2] * 2)
+    for seed in range(12):
+        case.add(encode_frame(both("noise", "noise", s, 405 + seed), s)[0])
+    after_reset = [encode_frame(both("noise", "noise", s, 420 + seed), s)[0] for seed in range(2)]
+    for words in after_reset + after_reset:
+        case.add(words)
+    decoded = case.write()
+
+    # Every range other than the reset range must change some codes, and the frames under the reset range must hold
+    # codes 0 and 1023 on each lane.
+    plain = decode_stream(case.stream, s)
+    for lane in range(2):
+        unchanged = set()
+        for frame, pair in enumerate(case.ranges):
+            codes = {(p >> (10 * c)) & 0x3FF for line in plain.frames[frame][lane].lines for p in line for c in range(3)}
+            if pair[lane] == RANGE_RESET:
+                unchanged |= codes
+            else:
+                assert min(codes) < pair[lane] & 0x3FF or max(codes) > pair[lane] >> 16, (frame, lane)
+        assert {0, 1023} <= unchanged, lane
+    assert decoded.status() == 0
+
+
 ALL = [back_to_back, width_8, width_2048, slice_end_in_chunk, long_codes, sof_mid_frame, corrupt_code_error,
-       corrupt_surplus, truncated_stream, surplus_words, reset_traffic, workload, request_rule, burst_row, short_frames]
+       corrupt_surplus, truncated_stream, surplus_words, reset_traffic, workload, request_rule, burst_row, short_frames,
+       output_range]
 
 if __name__ == "__main__":
     wanted = set(sys.argv[1:])
