import random
import sys
import unittest
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import nlf_model
from nlf_model import (
    Beat, NlfModel, UndefinedStream, descriptor_beat, offset_beat, run_stream,
)
from nlf_stream import ChunkSpec, chunk_beats, random_spec

ONES = (1 << 512) - 1


def kinds(beats):
    return "".join("DOPC"[beat.kind] for beat in beats)


def slots_of(model, lane):
    return model.lane_streams[lane]


def children(index, count, valid=1):
    return [(index, 1, valid, 0)] * count


def end_window(slots):
    last = slots[-1]
    return slots[:-1] + [(last[0], last[1], last[2], 1)]


class HandWorked(unittest.TestCase):

    def test_single_window(self):
        spec = ChunkSpec(10, 100, 3, [0, 2, 2, 5], parent_bits=0b101, child_bits=0b11011)
        beats = chunk_beats(spec)
        self.assertEqual(kinds(beats), "DPOC")
        self.assertEqual(beats[2].user, 1 | 4 | 4 << 3)
        self.assertEqual([beat.last for beat in beats], [0, 0, 0, 1])
        model = run_stream(beats)
        expected = [(100, 1, 1, 0), (100, 1, 1, 0), (102, 1, 0, 0), (102, 1, 1, 0), (102, 1, 1, 1)]
        self.assertEqual(slots_of(model, 0), expected)
        self.assertEqual(model.windows, 1)
        self.assertEqual(model.chunks, 1)
        self.assertEqual(model.lane_children, [5, 0, 0, 0])
        self.assertEqual(model.events, [])
        self.assertEqual(model.top_register(nlf_model.REG_STATUS), 1)

    def test_decrease_inside_long_window(self):
        spec = ChunkSpec(30000, 7, 1, [0, 20000, 100, 20100, 20100])
        beats = chunk_beats(spec)
        self.assertEqual(kinds(beats), "DPO" + "C" * 40)
        model = run_stream(beats)
        self.assertEqual(model.windows, 10)
        self.assertEqual(model.lane_windows, [3, 3, 2, 2])
        stream = []
        for window in range(10):
            lane_stream = slots_of(model, window % 4)
            position = sum(2048 for earlier in range(window % 4, window, 4))
            part = 2048 if window < 9 else 1668
            stream += lane_stream[position:position + part]
            self.assertEqual(lane_stream[position + part - 1][3], 1)
        self.assertTrue(all(slot[1] == 1 and slot[2] == 1 for slot in stream))
        indexes = [slot[0] for slot in stream]
        self.assertEqual(indexes, [7] * 20000 + [9] * 100)
        self.assertEqual(sum(slot[3] for slot in stream), 10)
        self.assertEqual(len(model.events), 1)
        event = model.events[0]
        self.assertEqual((event.mask, event.tag, event.index, event.lane), (2, 0, 8, 0))
        self.assertEqual(model.lane_errors, [1, 0, 0, 0])

    def test_decrease_across_beat_edge(self):
        offsets = list(range(16)) + [10, 20]
        spec = ChunkSpec(20, 1000, 0, offsets)
        beats = chunk_beats(spec)
        self.assertEqual(kinds(beats), "DPOCO")
        model = run_stream(beats)
        self.assertEqual(slots_of(model, 0), [(1000 + p, 1, 1, 0) for p in range(14)] + [(1014, 1, 1, 1)])
        self.assertEqual(slots_of(model, 1), children(1016, 4) + [(1016, 1, 1, 1)])
        event = model.events[0]
        self.assertEqual((event.mask, event.index, event.lane), (2, 1015, 1))

    def test_negative_first(self):
        model = run_stream(chunk_beats(ChunkSpec(6, 50, 0, [-5, 3, 6])))
        self.assertEqual(slots_of(model, 0), children(50, 3) + end_window(children(51, 3)))
        event = model.events[0]
        self.assertEqual((event.mask, event.index), (1, 50))
        self.assertEqual(model.error_counts, [1, 0, 0, 0])

    def test_beyond_length(self):
        spec = ChunkSpec(7, 50, 0, [2, 4, 9])
        beats = chunk_beats(spec)
        self.assertEqual(kinds(beats), "DPOC")
        model = run_stream(beats)
        self.assertEqual(slots_of(model, 0), children(50, 2) + end_window(children(51, 3)))
        event = model.events[0]
        self.assertEqual((event.mask, event.index), (4, 51))

    def test_three_kinds_in_one_window(self):
        model = run_stream(chunk_beats(ChunkSpec(10, 0x10000, 9, [-1, 5, 3, 12])))
        self.assertEqual(slots_of(model, 0), children(0x10000, 5) + end_window(children(0x10002, 5)))
        event = model.events[0]
        self.assertEqual((event.mask, event.index, event.level), (7, 0x10000, 9))
        self.assertEqual(model.error_counts, [1, 1, 1, 0])

    def test_sliced_chunk(self):
        child_bits = 0b1111111110 << 0
        spec = ChunkSpec(2000, 5000, 2, [1000, 1003, 1003, 1010], child_bits=child_bits)
        model = run_stream(chunk_beats(spec))
        expected = [(5000, 1, 0, 0), (5000, 1, 1, 0), (5000, 1, 1, 0)] + end_window(children(5002, 7))
        self.assertEqual(slots_of(model, 0), expected)

    def test_empty_lists_and_rotation(self):
        first = chunk_beats(ChunkSpec(0, 0, 0, [0] * 17))
        second = chunk_beats(ChunkSpec(4, 20, 0, [0, 4]))
        model = run_stream(first + second)
        self.assertEqual(kinds(first), "DPOO")
        self.assertEqual(slots_of(model, 0), [(0, 0, 0, 1)])
        self.assertEqual(slots_of(model, 1), [(0, 0, 0, 1)])
        self.assertEqual(slots_of(model, 2), end_window(children(20, 4)))
        self.assertEqual(model.lane_children, [0, 0, 4, 0])
        self.assertEqual(model.descriptors[1], (4, 20, 0))

    def test_chunk_without_parents(self):
        beats = chunk_beats(ChunkSpec(5, 0, 0, [3]))
        self.assertEqual(kinds(beats), "DO")
        model = run_stream(beats)
        self.assertEqual(slots_of(model, 0), [(0, 0, 0, 1)])

    def test_split_boundary(self):
        exact = run_stream(chunk_beats(ChunkSpec(2048, 0, 0, [0, 2048])))
        self.assertEqual(exact.windows, 1)
        above = run_stream(chunk_beats(ChunkSpec(2049, 0, 0, [0, 2049])))
        self.assertEqual(above.windows, 2)
        self.assertEqual(slots_of(above, 1), [(0, 1, 1, 1)])

    def test_parent_beats_and_child_beats(self):
        spec = ChunkSpec(600, 0, 0, list(range(601)))
        beats = chunk_beats(spec)
        positions = [position for position, beat in enumerate(beats) if beat.kind == 2]
        offset_positions = [position for position, beat in enumerate(beats) if beat.kind == 1]
        self.assertEqual(len(positions), 2)
        self.assertEqual(positions[0], 1)
        self.assertEqual(positions[1] + 1, offset_positions[32])
        child_positions = [position for position, beat in enumerate(beats) if beat.kind == 3]
        self.assertEqual(len(child_positions), 2)
        # children 0 to 15 after beat 1, so child beat 1 follows the beat whose carry first passes 512
        self.assertEqual(child_positions[0], offset_positions[0] + 1)
        self.assertEqual(child_positions[1], offset_positions[32] + 1)

    def test_framing(self):
        good = chunk_beats(ChunkSpec(4, 0, 0, [0, 2, 4]))
        stray = offset_beat([0] * 16, False)
        model = NlfModel()
        for beat in [stray] + good:
            model.feed(beat)
        self.assertEqual(model.error_counts, [0, 0, 0, 1])
        self.assertEqual(model.windows, 1)

        cut = chunk_beats(ChunkSpec(40, 0, 0, list(range(20))))[:4]
        self.assertEqual(kinds(cut), "DPOC")
        for beat in cut + good:
            model.feed(beat)
        self.assertEqual(model.error_counts, [0, 0, 0, 2])
        self.assertEqual(model.chunks, 3)
        self.assertEqual(model.windows, 3)

        extra = good[:3] + [offset_beat([9] * 16, False), good[3]]
        for beat in extra:
            model.feed(beat)
        self.assertEqual(model.error_counts, [0, 0, 0, 3])
        self.assertEqual(model.windows, 4)

        early = chunk_beats(ChunkSpec(40, 0, 0, [0] * 20))[:3]
        self.assertEqual(kinds(early), "DPO")
        early[2] = replace(early[2], last=1)
        for beat in early:
            model.feed(beat)
        self.assertEqual(model.error_counts, [0, 0, 0, 4])
        self.assertIsNone(model.open)
        model.feed(replace(descriptor_beat(1, 0, 0), last=1))
        self.assertEqual(model.error_counts, [0, 0, 0, 5])
        model.settle()
        self.assertEqual(model.lane_children, [4, 15, 4, 4])
        self.assertEqual(model.lane_windows, [2, 1, 1, 1])

    def test_undefined_streams(self):
        with self.assertRaises(UndefinedStream):
            run_stream(chunk_beats(ChunkSpec(5, 0, 0, [7])))
        with self.assertRaises(UndefinedStream):
            run_stream([descriptor_beat(10, 0, 0), offset_beat([0, 4], True), Beat(1, 1, 0)])
        with self.assertRaises(UndefinedStream):
            run_stream(chunk_beats(ChunkSpec(600, 0, 0, [0, 600]))[:-1])

    def test_ignored_fields(self):
        spec = ChunkSpec(300, 40, 2, list(range(0, 200, 5)) + [250, 300])
        clean = run_stream(chunk_beats(spec))
        noisy_beats = chunk_beats(spec, random.Random(3))
        self.assertNotEqual(noisy_beats[0].data, chunk_beats(spec)[0].data)
        noisy = run_stream(noisy_beats)
        self.assertEqual(noisy.lane_streams, clean.lane_streams)
        self.assertEqual(noisy.descriptors, clean.descriptors)

    def test_counts_match_slots_on_random_chunks(self):
        rng = random.Random(5)
        beats = []
        for _ in range(30):
            spec = random_spec(rng, rng.randrange(0, 60), lambda: rng.randrange(0, 9),
                               start=rng.randrange(0, 50), base_parent=rng.getrandbits(32))
            beats += chunk_beats(spec)
        model = run_stream(beats)
        total = sum(slot[1] for lane in range(4) for slot in slots_of(model, lane))
        self.assertEqual(sum(model.lane_children), total)
        self.assertEqual(sum(model.lane_windows), model.windows)
        ends = sum(slot[3] for lane in range(4) for slot in slots_of(model, lane))
        self.assertEqual(ends, model.windows)


def one_list_chunks(model, children, count):
    """Feeds chunks of a single list, each a window of its own on the next lane in rotation."""
    for _ in range(count):
        for beat in chunk_beats(ChunkSpec(children, 0, 0, [0, children])):
            model.feed(beat)
    model.settle()


class ChildCountHold(unittest.TestCase):
    """LANE_CHILDREN_HI gives the upper half that the lane's last LANE_CHILDREN_LO read loaded."""

    def test_high_half_from_last_low_read(self):
        low, high = nlf_model.REG_LANE_CHILDREN_LO, nlf_model.REG_LANE_CHILDREN_HI
        model = NlfModel()
        one_list_chunks(model, 2000, 32 * 4)
        self.assertEqual(model.lane_register(0, high), 0)
        self.assertEqual(model.lane_register(0, low), 64000)

        # the count passes 65,536 after the LO read
        one_list_chunks(model, 2000, 4)
        self.assertEqual(model.lane_children, [66000] * 4)
        self.assertEqual(model.lane_register(0, high), 0)
        self.assertEqual(model.lane_register(0, high), 0)
        self.assertEqual(model.lane_register(0, low), 66000 - 0x10000)
        self.assertEqual(model.lane_register(0, high), 1)
        self.assertEqual(model.lane_register(1, high), 0)

        # writes are refused and load nothing
        for address in (low, high):
            self.assertFalse(model.lane_write(address))
        self.assertTrue(model.lane_write(nlf_model.REG_LANE_SCRATCH))
        self.assertEqual(model.lane_register(0, high), 1)

        # a core reset clears the hold, which stays 0 past 65,536 until the next LO read
        model.reset()
        one_list_chunks(model, 2000, 34 * 4)
        self.assertEqual(model.lane_register(2, high), 0)
        self.assertEqual(model.lane_register(2, low), 68000 - 0x10000)
        self.assertEqual(model.lane_register(2, high), 1)


class LaneErrorsClear(unittest.TestCase):
    """A LANE_ERRORS write with bit 0 set clears that lane's count, and LANE_ID carries metal revision 1."""

    def feed_faults(self, model, chunks):
        for number in range(chunks):
            for beat in chunk_beats(ChunkSpec(6, 50 + number, 0, [-5, 3, 6])):
                model.feed(beat)
        model.settle()

    def test_clear_with_bit_0(self):
        errors = nlf_model.REG_LANE_ERRORS
        model = NlfModel()
        self.feed_faults(model, 6)
        self.assertEqual(model.lane_errors, [2, 2, 1, 1])
        self.assertEqual([model.lane_register(lane, nlf_model.REG_LANE_ID) for lane in range(4)],
                         [0x4C10, 0x4C11, 0x4C12, 0x4C13])

        writable = [address for address in range(nlf_model.LANE_REGISTERS) if model.lane_write(address)]
        self.assertEqual(writable, [errors, nlf_model.REG_LANE_SCRATCH])
        with self.assertRaises(ValueError):
            model.lane_store(0, nlf_model.REG_LANE_WINDOWS, 1)

        # bit 0 clear leaves the count, bit 0 set clears the lane's own count alone
        for value in (0x0000, 0xFFFE, 0x5554):
            model.lane_store(1, errors, value)
        self.assertEqual(model.lane_errors, [2, 2, 1, 1])
        model.lane_store(1, errors, 0x8001)
        self.assertEqual([model.lane_register(lane, errors) for lane in range(4)], [2, 0, 1, 1])
        self.assertEqual(model.top_register(nlf_model.REG_ERR_COUNT0), 6)

        # later events count from 0, and a clear of a count of 0 leaves 0
        self.feed_faults(model, 4)
        self.assertEqual(model.lane_errors, [3, 1, 2, 2])
        model.lane_store(2, errors, 0xFFFF)
        model.lane_store(2, errors, 0x0001)
        self.assertEqual(model.lane_register(2, errors), 0)
        self.assertEqual(model.top_register(nlf_model.REG_ERR_COUNT0), 10)


def with_count(beats, count, unused=()):
    """The beats with the count field of the last offset beat forced, and values in its unused offsets."""
    position = max(position for position, beat in enumerate(beats) if beat.kind == nlf_model.KIND_OFFSETS)
    beat = beats[position]
    data = beat.data
    for slot, value in enumerate(unused, start=beat.user >> 3):
        data |= (value & 0xFFFFFFFF) << (32 * slot)
    return beats[:position] + [replace(beat, user=beat.user & 7 | count << 3, data=data)] + beats[position + 1:]


class LastOffsetCount(unittest.TestCase):
    """Offset 0 of a last offset beat is always valid and offset k when k is below the count, so count 0
    reads as 1 and counts 17 to 31 as 16."""

    def test_count_zero_without_parents(self):
        beats = with_count(chunk_beats(ChunkSpec(10, 16, 5, [7])), 0)
        self.assertEqual(kinds(beats), "DO")
        self.assertEqual(beats[1].user, 1 | 4)
        model = run_stream(beats)
        self.assertEqual(slots_of(model, 0), [(0, 0, 0, 1)])
        self.assertEqual((model.windows, model.chunks, model.events), (1, 1, []))

        noisy = run_stream(with_count(chunk_beats(ChunkSpec(10, 16, 5, [7])), 0, [1, 0x7FFFFFFF] + [-3] * 13))
        self.assertEqual(noisy.lane_streams, model.lane_streams)
        self.assertEqual(noisy.events, [])

    def test_count_zero_final_offset(self):
        beyond = ChunkSpec(20, 0x3200, 9, list(range(16)) + [24])
        for count in (0, 1):
            model = run_stream(with_count(chunk_beats(beyond), count, [3] * 15))
            self.assertEqual(len(model.events), 1)
            event = model.events[0]
            self.assertEqual((event.mask, event.index, event.lane), (4, 0x3200 + 15, 1))
            self.assertEqual(slots_of(model, 1), end_window(children(0x3200 + 15, 5)))

        # offset 15 beyond the length is unused under count 0
        inside = ChunkSpec(20, 0x3400, 9, list(range(16)) + [18])
        model = run_stream(with_count(chunk_beats(inside), 0, [18] * 14 + [0x7FFFFFFF]))
        self.assertEqual(model.events, [])
        self.assertEqual(slots_of(model, 1), end_window(children(0x3400 + 15, 3)))

    def test_counts_above_16(self):
        spec = ChunkSpec(15, 17, 5, list(range(16)))
        expected = [(17 + parent, 1, 1, 0) for parent in range(14)] + [(31, 1, 1, 1)]
        beyond = ChunkSpec(64, 0x3100, 9, list(range(0, 62, 2)) + [67])
        for count in range(16, 32):
            beats = with_count(chunk_beats(spec), count)
            self.assertEqual(kinds(beats), "DPOC")
            model = run_stream(beats)
            self.assertEqual(slots_of(model, 0), expected)
            self.assertEqual(model.events, [])

            model = run_stream(with_count(chunk_beats(beyond), count))
            self.assertEqual(model.windows, 2)
            self.assertEqual(len(model.events), 1)
            event = model.events[0]
            self.assertEqual((event.mask, event.index, event.lane), (4, 0x3100 + 30, 1))
            self.assertEqual(slots_of(model, 1)[-3:], end_window(children(0x3100 + 30, 3)))


def merge_in_rotation(model):
    """Takes windows from the lanes in rotation, as the consumer does, and returns the child slots."""
    positions = [0] * 4
    merged = []
    for window in range(model.windows):
        lane = window % 4
        stream = model.lane_streams[lane]
        while True:
            slot = stream[positions[lane]]
            positions[lane] += 1
            if slot[1]:
                merged.append(slot[:3])
            if slot[3]:
                break
    return merged


class RotationAgainstDirectFlattening(unittest.TestCase):
    """For valid offsets the rotation must give every child once, in child order."""

    def test_random_valid_chunks(self):
        rng = random.Random(11)
        beats = []
        direct = []
        for _ in range(30):
            parents = rng.randrange(0, 80)
            lengths = rng.choice([lambda: rng.randrange(0, 5), lambda: rng.randrange(0, 100),
                                  lambda: rng.choice([0] * 20 + [3000])])
            spec = random_spec(rng, parents, lengths, start=rng.randrange(0, 600),
                               base_parent=rng.getrandbits(32), spare=rng.randrange(0, 50))
            beats += chunk_beats(spec, rng if rng.random() < 0.5 else None)
            first = spec.first_child
            for parent in range(parents):
                parent_bit = spec.parent_bits >> parent & 1
                for child in range(spec.offsets[parent], spec.offsets[parent + 1]):
                    child_bit = spec.child_bits >> (child - first) & 1
                    direct.append(((spec.base_parent + parent) & 0xFFFFFFFF, 1, parent_bit & child_bit))
        model = run_stream(beats)
        self.assertGreater(model.windows, 100)
        self.assertEqual(merge_in_rotation(model), direct)


class NegativeControl(unittest.TestCase):
    """The hand-worked cases must notice a model that splits at the wrong size, skips the clamp, reads
    LANE_CHILDREN_HI from the live count, clears LANE_ERRORS whatever bit 0 holds or reads only the low four
    bits of a last offset beat's count."""

    def run_hand_cases(self):
        result = unittest.TestResult()
        unittest.defaultTestLoader.loadTestsFromTestCase(HandWorked).run(result)
        unittest.defaultTestLoader.loadTestsFromTestCase(RotationAgainstDirectFlattening).run(result)
        unittest.defaultTestLoader.loadTestsFromTestCase(ChildCountHold).run(result)
        unittest.defaultTestLoader.loadTestsFromTestCase(LaneErrorsClear).run(result)
        unittest.defaultTestLoader.loadTestsFromTestCase(LastOffsetCount).run(result)
        return len(result.failures) + len(result.errors)

    def test_wrong_split_size_is_caught(self):
        saved = nlf_model.SPLIT_CHILDREN
        nlf_model.SPLIT_CHILDREN = 4096
        try:
            self.assertGreater(self.run_hand_cases(), 0)
        finally:
            nlf_model.SPLIT_CHILDREN = saved

    def test_missing_clamp_is_caught(self):
        saved = nlf_model.clamp
        nlf_model.clamp = lambda value, low, high: value
        try:
            self.assertGreater(self.run_hand_cases(), 0)
        finally:
            nlf_model.clamp = saved

    def test_live_high_half_is_caught(self):
        saved = NlfModel.lane_register

        def live(model, lane, address):
            value = saved(model, lane, address)
            if address == nlf_model.REG_LANE_CHILDREN_HI:
                return model.lane_children[lane] >> 16 & 0xFFFF
            return value

        NlfModel.lane_register = live
        try:
            self.assertGreater(self.run_hand_cases(), 0)
        finally:
            NlfModel.lane_register = saved

    def test_clear_on_any_write_is_caught(self):
        saved = NlfModel.lane_store

        def any_write(model, lane, address, data):
            saved(model, lane, address, data | 1)

        NlfModel.lane_store = any_write
        try:
            self.assertGreater(self.run_hand_cases(), 0)
        finally:
            NlfModel.lane_store = saved

    def test_four_bit_count_is_caught(self):
        saved = NlfModel.feed

        def four_bits(model, beat):
            if beat.kind == nlf_model.KIND_OFFSETS and beat.user >> 2 & 1:
                count = beat.user >> 3 & 15 or 16
                beat = replace(beat, user=beat.user & 7 | count << 3)
            return saved(model, beat)

        NlfModel.feed = four_bits
        try:
            self.assertGreater(self.run_hand_cases(), 0)
        finally:
            NlfModel.feed = saved

    def test_correct_model_passes(self):
        self.assertEqual(self.run_hand_cases(), 0)


if __name__ == "__main__":
    unittest.main()
