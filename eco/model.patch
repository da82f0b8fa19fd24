--- a/model/avs2_itx.py
+++ b/model/avs2_itx.py
@@ -13,6 +13,11 @@
 DIRECTION_HORIZONTAL = 2
 DIRECTION_BOTH = 3
 
+CLEAR_ERROR = 1 << 59
+
+# First window edge, counted from edge e, at which a beat is tested as a recovery packet
+RECOVERY_TEST_OFFSET = 2
+
 
 @dataclass(frozen=True)
 class Shape:
@@ -248,8 +253,8 @@
 
 # Port encoding
 
-def encode_config(bit_depth=8, clip_on=1, bypass=0):
-    return (KIND_CONFIG << 60) | (bypass << 5) | (clip_on << 4) | bit_depth
+def encode_config(bit_depth=8, clip_on=1, bypass=0, clear_error=0):
+    return (KIND_CONFIG << 60) | (clear_error << 59) | (bypass << 5) | (clip_on << 4) | bit_depth
 
 
 def encode_header(header):
@@ -305,7 +310,7 @@
     """Reason why a leading beat is illegal, or None."""
     kind = (word >> 60) & 0xF
     if kind == KIND_CONFIG:
-        if word & ((1 << 60) - 1) & ~0x3F:
+        if word & ((1 << 60) - 1) & ~0x3F & ~CLEAR_ERROR:
             return "reserved bit set"
         if word & 0xF not in (8, 10):
             return "bit depth"
@@ -324,13 +329,26 @@
     return "kind"
 
 
+def is_recovery_packet(word):
+    return leading_beat_error(word) is None and (word >> 60) == KIND_CONFIG and bool(word & CLEAR_ERROR)
+
+
+def decode_config(word):
+    return Configuration(bit_depth=word & 0xF, clip=(word >> 4) & 1, bypass=(word >> 5) & 1)
+
+
 def decode_header(word):
     return Header(shape=word & 0xF, intra=(word >> 4) & 1, luma=(word >> 5) & 1,
                   intra_mode=(word >> 6) & 0x3F, direction=(word >> 12) & 0x3)
 
 
 class Partition:
-    """Port-level behaviour: takes coefficient-port beats, yields residual beats per block."""
+    """Port-level behaviour: takes coefficient-port beats, yields residual beats per block.
+
+    Inside an error window each beat is placed by its transfer edge counted from edge e, the edge after which
+    status_error is first high. The first beat after the illegal one is transferred at e when the sender offers
+    it at once, because e is the first edge after the illegal beat that samples coeff_ready high.
+    """
 
     def __init__(self):
         self.reset()
@@ -338,13 +356,31 @@
     def reset(self):
         self.configuration = Configuration()
         self.error = False
+        self.window_offset = -1
         self.header = None
         self.block_configuration = None
         self.pending = []
 
-    def push(self, word):
-        """Take one beat. Returns the residual beats of a block that it completes, else None."""
+    def next_offset(self, not_before=None):
+        """Edge after e of the next window beat, offered at once or held until edge e+not_before."""
+        offset = self.window_offset + 1
+        return offset if not_before is None else max(offset, not_before)
+
+    def push(self, word, offset=None):
+        """Take one beat. Returns the residual beats of a block that it completes, else None.
+
+        offset places a beat of the error window at edge e+offset, and None places it at the edge after the
+        window's previous beat. It is ignored outside an error window.
+        """
+
+        # Error window, where only a recovery packet at edge e+2 or later ends the discarding
         if self.error:
+            offset = self.next_offset() if offset is None else offset
+            assert offset > self.window_offset, "window beats must move forward in time"
+            self.window_offset = offset
+            if offset >= RECOVERY_TEST_OFFSET and is_recovery_packet(word):
+                self.configuration = decode_config(word)
+                self.error = False
             return None
 
         # Coefficient beat of the open block
@@ -363,10 +399,10 @@
         # Leading beat
         if leading_beat_error(word):
             self.error = True
+            self.window_offset = -1
             return None
         if (word >> 60) == KIND_CONFIG:
-            self.configuration = Configuration(
-                bit_depth=word & 0xF, clip=(word >> 4) & 1, bypass=(word >> 5) & 1)
+            self.configuration = decode_config(word)
             return None
         self.header = decode_header(word)
         self.block_configuration = Configuration(**vars(self.configuration))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,5 +1,6 @@
 # Reference model self-test
 
+import os
 import pathlib
 import random
 import subprocess
@@ -10,7 +11,22 @@
 
 import avs2_itx as itx
 
-CASES = sorted((pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases").glob("*.txt"))
+
+
+def find_cases():
+    # Look upwards from the working folder too, because the ECO copy of the model sits in the build folder
+    # without the hand-worked cases, and its own path may resolve through the build link.
+    starts = [pathlib.Path(__file__).resolve().parent, pathlib.Path(__file__).absolute().parent,
+              pathlib.Path(os.environ.get("PWD", os.getcwd()))]
+    for start in starts:
+        for folder in [start, *start.parents]:
+            cases = sorted((folder / "tests" / "cases").glob("*.txt"))
+            if cases:
+                return cases
+    return []
+
+
+CASES = find_cases()
 
 
 def expand(tokens):
@@ -130,6 +146,10 @@
     assert itx.leading_beat_error(itx.encode_config(10, 0, 1)) is None
     assert itx.leading_beat_error(itx.encode_config(9, 1, 0)) == "bit depth"
     assert itx.leading_beat_error(itx.encode_config(8, 1, 0) | 1 << 6) == "reserved bit set"
+    assert itx.leading_beat_error(itx.encode_config(8, 1, 0) | 1 << 58) == "reserved bit set"
+    assert itx.leading_beat_error(itx.encode_config(10, 0, 1, clear_error=1)) is None
+    assert itx.leading_beat_error(itx.encode_config(9, 1, 0, clear_error=1)) == "bit depth"
+    assert itx.encode_config(8, 0, 0, clear_error=1) == 0x1800_0000_0000_0008
     assert itx.leading_beat_error(itx.encode_header(itx.Header(11))) == "shape"
     assert itx.leading_beat_error(itx.encode_header(itx.Header(3, 1, 1, 33))) == "intra mode"
     assert itx.leading_beat_error(itx.encode_header(itx.Header(0, 1, 0, 0, 1))) == "direction"
@@ -201,6 +221,127 @@
     assert all(partition.push(beat) is None for beat in itx.coefficient_beats(np.ones((4, 4))))
 
 
+# Error window and recovery
+
+def block_words(header, array):
+    return [itx.encode_header(header)] + itx.coefficient_beats(array)
+
+
+def run_words(partition, words):
+    outputs = []
+    for word in words:
+        beats = partition.push(word)
+        if beats is not None:
+            outputs += beats
+    return outputs
+
+
+def test_clear_error_without_error_is_configuration():
+    partition = itx.Partition()
+    partition.push(itx.encode_config(10, 0, 1, clear_error=1))
+    assert not partition.error
+    assert partition.configuration == itx.Configuration(10, 0, 1)
+
+
+@pytest.mark.parametrize("illegal", [
+    0x0 << 60, 0xF << 60 | 0x123, itx.encode_config(8, 1, 0) | 1 << 30, itx.encode_config(12, 1, 0),
+    itx.encode_header(itx.Header(12)), itx.encode_header(itx.Header(2, 1, 1, 40)),
+    itx.encode_header(itx.Header(1, 0, 1, 0, 2)), itx.encode_header(itx.Header(1)) | 1 << 40])
+def test_recovery_applies_configuration(illegal):
+    partition = itx.Partition()
+    generator = np.random.default_rng(7)
+    array = generator.integers(-32768, 32768, (8, 8))
+    header = itx.Header(1)
+    partition.push(itx.encode_config(8, 1, 0))
+    before = run_words(partition, block_words(header, array))
+    partition.push(illegal)
+    assert partition.error
+
+    # Two beats at edges e and e+1 are untested, the third is the recovery packet
+    recovery = itx.encode_config(10, 0, 1, clear_error=1)
+    for _ in range(2):
+        assert partition.push(recovery) is None
+        assert partition.error
+    assert partition.push(recovery) is None
+    assert not partition.error
+    after = run_words(partition, block_words(header, array))
+    assert after == itx.residual_beats(itx.inverse_transform(header, array, itx.Configuration(10, 0, 1)))
+    assert after != before
+
+
+def test_recovery_test_starts_at_second_edge():
+    recovery = itx.encode_config(8, 1, 0, clear_error=1)
+    for offset, recovered in [(0, False), (1, False), (2, True), (9, True)]:
+        partition = itx.Partition()
+        partition.push(0xF << 60)
+        partition.push(recovery, offset)
+        assert partition.error != recovered
+
+    # Illegal beat followed at once by a header and by a recovery packet
+    partition = itx.Partition()
+    partition.push(itx.encode_config(9, 1, 0))
+    partition.push(itx.encode_header(itx.Header(1)))
+    partition.push(recovery)
+    assert partition.error and partition.window_offset == 1
+    assert partition.next_offset() == 2
+    assert partition.next_offset(5) == 5
+    partition.push(recovery, partition.next_offset(2))
+    assert not partition.error
+    with pytest.raises(AssertionError):
+        partition.error = True
+        partition.push(recovery, 1)
+
+
+def test_recovery_needs_legal_packet():
+    partition = itx.Partition()
+    partition.push(0x3 << 60)
+    words = [itx.encode_config(9, 1, 0, clear_error=1), itx.encode_config(8, 1, 0, clear_error=1) | 1 << 7,
+             itx.encode_config(8, 1, 0), 0x9 << 60 | itx.CLEAR_ERROR | 8,
+             itx.encode_header(itx.Header(1)) | itx.CLEAR_ERROR]
+    for word in words:
+        partition.push(word, partition.next_offset(2))
+        assert partition.error
+    assert not itx.is_recovery_packet(itx.encode_config(8, 1, 0))
+    assert itx.is_recovery_packet(itx.encode_config(10, 1, 1, clear_error=1))
+
+
+def test_coefficient_beat_taken_as_recovery():
+    # A sender that breaks the rule sends a block's coefficient beats into the window
+    for row_top in (8, 10, 24, 26, 40, 42, 56, 58):
+        array = np.zeros((4, 4), dtype=np.int64)
+        array[:, 2] = [row_top, 0, 0, 6144]
+        beats = itx.coefficient_beats(array)
+        assert itx.is_recovery_packet(beats[2])
+        partition = itx.Partition()
+        partition.push(0x0)
+        partition.push(itx.encode_header(itx.Header(0)))
+        partition.push(beats[0])
+        partition.push(beats[1])
+        assert partition.error
+        partition.push(beats[2])
+        assert not partition.error
+        assert partition.configuration == itx.decode_config(beats[2])
+
+        # The next coefficient beat is read as a leading beat, here of kind 0
+        partition.push(beats[3])
+        assert partition.error
+    array[:, 2] = [12, 0, 0, 6144]
+    assert not itx.is_recovery_packet(itx.coefficient_beats(array)[2])
+
+
+def test_reset_ends_error_state():
+    partition = itx.Partition()
+    partition.push(itx.encode_config(10, 0, 1))
+    partition.push(0xF << 60)
+    partition.reset()
+    assert not partition.error
+    assert partition.configuration == itx.Configuration()
+    array = np.full((4, 4), 300)
+    header = itx.Header(0)
+    assert run_words(partition, block_words(header, array)) == itx.residual_beats(
+        itx.inverse_transform(header, array))
+
+
 # Committed bench vectors
 
 def test_bench_vectors_current(tmp_path):
