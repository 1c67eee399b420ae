--- a/model/nlf_model.py
+++ b/model/nlf_model.py
@@ -51,7 +51,9 @@
 REG_LANE_ERRORS = 0x05
 REG_LANE_SCRATCH = 0x06
 LANE_REGISTERS = 0x07
-LANE_WRITABLE = (REG_LANE_SCRATCH,)
+LANE_WRITABLE = (REG_LANE_ERRORS, REG_LANE_SCRATCH)
+LANE_ID_BASE = 0x4C00
+METAL_REVISION = 1
 
 
 class UndefinedStream(Exception):
@@ -388,7 +390,7 @@
         register, which LANE_CHILDREN_HI returns."""
         children = self.lane_children[lane] & MASK32
         values = {
-            REG_LANE_ID: 0x4C00 | lane,
+            REG_LANE_ID: LANE_ID_BASE | METAL_REVISION << 4 | lane,
             REG_LANE_STATUS: 0,
             REG_LANE_WINDOWS: self.lane_windows[lane] & 0xFFFF,
             REG_LANE_CHILDREN_LO: children & 0xFFFF,
@@ -400,10 +402,18 @@
         return values[address]
 
     def lane_write(self, address):
-        """Whether a lane takes a write to the register. A write to any other gets an error response and loads
-        nothing, the hold register included."""
+        """Whether a lane takes a write to the register, which it answers with the data written. A write to any
+        other gets an error response and loads nothing, the hold register included."""
         return address in LANE_WRITABLE
 
+    def lane_store(self, lane, address, data):
+        """A write that the lane takes. A LANE_ERRORS write with bit 0 set clears the lane's error count, and one
+        with bit 0 clear changes nothing. Events later in the stream count from 0 again."""
+        if not self.lane_write(address):
+            raise ValueError(f"lane register {address:#x} is not writable")
+        if address == REG_LANE_ERRORS and data & 1:
+            self.lane_errors[lane] = 0
+
     def descriptor_registers(self, tag):
         length, base, level = self.descriptors[tag]
         return {
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -128,6 +128,17 @@
         else:
             self.ring(OP_WRITE, node, address, data, OP_ERROR, 0)
 
+    def lane_write(self, lane, address, data):
+        """A write to a lane register, answered with the data written where the lane takes it."""
+        allowed = self.model.lane_write(address)
+        self.write(lane + 1, address, data, allowed)
+        if allowed:
+            self.model.lane_store(lane, address, data)
+
+    def lane_errors_read(self, lanes=range(LANES)):
+        for lane in lanes:
+            self.read(lane + 1, REG_LANE_ERRORS, self.model.lane_register(lane, REG_LANE_ERRORS))
+
     def wait_ring(self):
         self.emit("Y")
 
@@ -592,7 +603,8 @@
     case.write(0, REG_SCRATCH, 0x5A3C)
     case.write(3, REG_LANE_SCRATCH, 0x0FF1)
     traffic()
-    case.ring(OP_READ, 2, REG_LANE_ID, expect=0x4C01, flags=RING_START_ONLY | RING_DROPPED)
+    case.ring(OP_READ, 2, REG_LANE_ID, expect=case.model.lane_register(1, REG_LANE_ID),
+              flags=RING_START_ONLY | RING_DROPPED)
     case.delay(35)
     case.reset(ring=4)
     case.read(0, REG_SCRATCH, 0x5A3C)
@@ -663,10 +675,10 @@
 
     for lane in range(LANES):
         node = lane + 1
-        case.read(node, REG_LANE_ID, 0x4C00 | lane)
+        case.read(node, REG_LANE_ID, model.lane_register(lane, REG_LANE_ID))
         for address in range(LANE_REGISTERS):
-            if not model.lane_write(address):
-                case.write(node, address, 0xFFFF, allowed=False)
+            if address != REG_LANE_SCRATCH:
+                case.lane_write(lane, address, 0xFFFF)
         for value in (0xFFFF, 0x0000, 0x1111 * (lane + 1)):
             case.write(node, REG_LANE_SCRATCH, value)
             case.read(node, REG_LANE_SCRATCH, value)
@@ -1144,6 +1156,91 @@
 RUNS["tiles_parent"] = (26, lambda case, scale: tiles_parent(case))
 
 
+# LANE_ERRORS clear, from ECO 2 (release 2.1)
+
+LANE_FAULTS = ([-1, 2, 4], [0, 5, 3, 8], [0, 3, 12], [-1, 5, 3, 12])
+
+
+def lane_faults(case, counts):
+    """Gives each lane its count of faulty windows, one a chunk and in random lane order, with clean chunks and
+    one framing event between them."""
+    rng = case.rng
+    model = case.model
+    before = list(model.lane_errors)
+    lanes = [lane for lane, count in enumerate(counts) for _ in range(count)]
+    rng.shuffle(lanes)
+    for number, lane in enumerate(lanes):
+        if rng.random() < 0.5:
+            case.random_chunk(rng.randrange(10, 60), uniform(rng, 0, 6))
+        if number == len(lanes) // 2:
+            case.send([offset_beat([number] * 16, False)])
+        fill_to_lane(case, lane)
+        offsets = rng.choice(LANE_FAULTS)
+        case.chunk(ChunkSpec(10, case.next_base, 9, offsets))
+        case.next_base += len(offsets) - 1
+    assert [count - first for count, first in zip(model.lane_errors, before)] == list(counts)
+
+
+def errors_clear(case):
+    rng = case.rng
+    start_up(case)
+    case.consumer(CONSUMER_READY)
+    clean = lambda: case.random_chunk(rng.randrange(40, 200), uniform(rng, 0, 6))
+
+    lane_faults(case, [3, 5, 2, 4])
+    case.drain()
+    case.check_registers()
+
+    # Every output is held while clean chunks are dealt, so each lane is busy at its clear, and the hold is
+    # released after the new faults. Those are sent once the clears have been answered and count after them.
+    for lane in range(LANES):
+        case.stall(lane, 20000)
+    for _ in range(6):
+        clean()
+    case.delay(200)
+    case.read(0, REG_STATUS, 0, 0x1)
+    for lane, value in zip((2, 0, 3, 1), (0x0001, 0xFFFF, 0x8001, 0x0001)):
+        case.read(lane + 1, REG_LANE_STATUS, 1, 0x1)
+        case.lane_write(lane, REG_LANE_ERRORS, 0xFFFE)
+        case.lane_errors_read([lane])
+        case.lane_write(lane, REG_LANE_ERRORS, value)
+        case.lane_errors_read()
+    lane_faults(case, [2, 1, 4, 3])
+    for lane in range(LANES):
+        case.stall(lane, 0)
+    case.drain()
+    case.check_registers()
+
+    # Clears while the outputs take beats at random. A lane's faults follow its clear, and its count is read
+    # again only after the drain, since those windows may still be in flight at the next reads.
+    case.consumer(CONSUMER_RANDOM, 60)
+    for _ in range(8):
+        clean()
+    for lane, value in zip((1, 3, 0, 2), (0x5554, 0x0000, 0xAAAA, 0xFFFE)):
+        case.lane_write(lane, REG_LANE_ERRORS, value)
+        case.lane_errors_read([lane])
+        case.lane_write(lane, REG_LANE_ERRORS, 0x0001)
+        case.lane_errors_read([lane])
+        case.lane_write(lane, REG_LANE_ERRORS, 0x0001)
+        case.lane_errors_read([lane])
+        counts = [0] * LANES
+        counts[lane] = lane + 1
+        clean()
+        lane_faults(case, counts)
+        clean()
+    case.drain()
+    case.consumer(CONSUMER_READY)
+    case.check_registers()
+
+    # CONTROL clears the top's counts but not LANE_ERRORS
+    case.clear_errors()
+    case.check_registers()
+    case.end()
+
+
+RUNS["errors_clear"] = (27, lambda case, scale: errors_clear(case))
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", type=Path, default=CASES)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -260,6 +260,45 @@
         self.assertEqual(model.lane_register(2, high), 1)
 
 
+class LaneErrorsClear(unittest.TestCase):
+    """A LANE_ERRORS write with bit 0 set clears that lane's count, and LANE_ID carries metal revision 1."""
+
+    def feed_faults(self, model, chunks):
+        for number in range(chunks):
+            for beat in chunk_beats(ChunkSpec(6, 50 + number, 0, [-5, 3, 6])):
+                model.feed(beat)
+        model.settle()
+
+    def test_clear_with_bit_0(self):
+        errors = nlf_model.REG_LANE_ERRORS
+        model = NlfModel()
+        self.feed_faults(model, 6)
+        self.assertEqual(model.lane_errors, [2, 2, 1, 1])
+        self.assertEqual([model.lane_register(lane, nlf_model.REG_LANE_ID) for lane in range(4)],
+                         [0x4C10, 0x4C11, 0x4C12, 0x4C13])
+
+        writable = [address for address in range(nlf_model.LANE_REGISTERS) if model.lane_write(address)]
+        self.assertEqual(writable, [errors, nlf_model.REG_LANE_SCRATCH])
+        with self.assertRaises(ValueError):
+            model.lane_store(0, nlf_model.REG_LANE_WINDOWS, 1)
+
+        # bit 0 clear leaves the count, bit 0 set clears the lane's own count alone
+        for value in (0x0000, 0xFFFE, 0x5554):
+            model.lane_store(1, errors, value)
+        self.assertEqual(model.lane_errors, [2, 2, 1, 1])
+        model.lane_store(1, errors, 0x8001)
+        self.assertEqual([model.lane_register(lane, errors) for lane in range(4)], [2, 0, 1, 1])
+        self.assertEqual(model.top_register(nlf_model.REG_ERR_COUNT0), 6)
+
+        # later events count from 0, and a clear of a count of 0 leaves 0
+        self.feed_faults(model, 4)
+        self.assertEqual(model.lane_errors, [3, 1, 2, 2])
+        model.lane_store(2, errors, 0xFFFF)
+        model.lane_store(2, errors, 0x0001)
+        self.assertEqual(model.lane_register(2, errors), 0)
+        self.assertEqual(model.top_register(nlf_model.REG_ERR_COUNT0), 10)
+
+
 def merge_in_rotation(model):
     """Takes windows from the lanes in rotation, as the consumer does, and returns the child slots."""
     positions = [0] * 4
@@ -303,14 +342,15 @@
 
 
 class NegativeControl(unittest.TestCase):
-    """The hand-worked cases must notice a model that splits at the wrong size, skips the clamp or reads
-    LANE_CHILDREN_HI from the live count."""
+    """The hand-worked cases must notice a model that splits at the wrong size, skips the clamp, reads
+    LANE_CHILDREN_HI from the live count or clears LANE_ERRORS whatever bit 0 holds."""
 
     def run_hand_cases(self):
         result = unittest.TestResult()
         unittest.defaultTestLoader.loadTestsFromTestCase(HandWorked).run(result)
         unittest.defaultTestLoader.loadTestsFromTestCase(RotationAgainstDirectFlattening).run(result)
         unittest.defaultTestLoader.loadTestsFromTestCase(ChildCountHold).run(result)
+        unittest.defaultTestLoader.loadTestsFromTestCase(LaneErrorsClear).run(result)
         return len(result.failures) + len(result.errors)
 
     def test_wrong_split_size_is_caught(self):
@@ -344,6 +384,18 @@
         finally:
             NlfModel.lane_register = saved
 
+    def test_clear_on_any_write_is_caught(self):
+        saved = NlfModel.lane_store
+
+        def any_write(model, lane, address, data):
+            saved(model, lane, address, data | 1)
+
+        NlfModel.lane_store = any_write
+        try:
+            self.assertGreater(self.run_hand_cases(), 0)
+        finally:
+            NlfModel.lane_store = saved
+
     def test_correct_model_passes(self):
         self.assertEqual(self.run_hand_cases(), 0)
 
