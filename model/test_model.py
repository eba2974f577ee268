import atexit
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aln_model as model

TALLY = {"passed": 0, "failed": 0}


def print_tally():
    print(f"{TALLY['passed']} passed, {TALLY['failed']} failed", flush=True)


# Printed at exit so that it comes after the unittest summary in both ways of running.
atexit.register(print_tally)


class CountedTest(unittest.TestCase):

    def run(self, result=None):
        result = result if result is not None else self.defaultTestResult()
        before = len(result.failures) + len(result.errors)
        outcome = super().run(result)
        if len(result.failures) + len(result.errors) > before:
            TALLY["failed"] += 1
        else:
            TALLY["passed"] += 1
        return outcome


def field_of(rectangles, threshold=model.THRESHOLD_DEFAULT, beats=model.BEATS):
    binary = model.binarize(model.render(rectangles), threshold)
    return model.field_keypoints(binary, beats)


# MASKS
class MaskTest(CountedTest):

    def test_each_mask(self):
        cases = {
            0: ("000", "011", "011"),
            1: ("000", "110", "110"),
            2: ("011", "011", "000"),
            3: ("110", "110", "000"),
            4: ("000", "010", "010"),
            5: ("010", "010", "000"),
            6: ("000", "011", "000"),
            7: ("000", "110", "000"),
        }
        for kind, rows in cases.items():
            with self.subTest(kind=kind):
                self.assertEqual(model.classify(rows), kind)

    def test_near_misses(self):
        for rows in [("000", "111", "000"), ("111", "111", "111"), ("000", "010", "000"),
                     ("001", "011", "011"), ("000", "011", "111"), ("010", "010", "010"),
                     ("000", "000", "000"), ("100", "011", "011")]:
            with self.subTest(rows=rows):
                self.assertIsNone(model.classify(rows))

    def test_masks_disjoint(self):
        self.assertEqual(len(set(model.MASK_CODES.values())), 8)

    def test_square_corners(self):
        points = field_of([model.Rectangle(100, 50, 101, 51)])
        self.assertEqual([(p.x, p.y, p.kind) for p in points],
                         [(100, 50, 0), (101, 50, 1), (100, 51, 2), (101, 51, 3)])

    def test_rectangle_corners(self):
        points = field_of([model.Rectangle(20, 30, 29, 35)])
        self.assertEqual([(p.x, p.y, p.kind) for p in points],
                         [(20, 30, 0), (29, 30, 1), (20, 35, 2), (29, 35, 3)])

    def test_line_ends(self):
        across = field_of([model.Rectangle(40, 10, 47, 10)])
        self.assertEqual([(p.x, p.y, p.kind) for p in across], [(40, 10, 6), (47, 10, 7)])
        down = field_of([model.Rectangle(60, 10, 60, 20)])
        self.assertEqual([(p.x, p.y, p.kind) for p in down], [(60, 10, 4), (60, 20, 5)])

    def test_border_pixels_never_centres(self):
        points = field_of([model.Rectangle(0, 0, 1, 1), model.Rectangle(500, 100, 511, 100)])
        self.assertEqual([(p.x, p.y, p.kind) for p in points], [(1, 1, 3), (500, 100, 6)])

    def test_threshold_compare(self):
        pixels = model.render([model.Rectangle(10, 10, 40, 20)])
        self.assertEqual(int(pixels[10, 10]), 128 + 40)
        self.assertEqual(int(pixels[0, 0]), 0)
        self.assertEqual(int(pixels[1, 3]), 18)
        binary = model.binarize(pixels, 168)
        self.assertEqual(int(binary[10, 10]), 1)
        self.assertEqual(int(binary[10, 9]), 0)
        self.assertEqual(int(model.binarize(pixels, 169)[10, 10]), 0)

    def test_beat_data(self):
        pixels = model.render([model.Rectangle(9, 1, 12, 1)])
        expected = 0
        for i in range(8):
            x = 8 + i
            value = 128 + x + 3 if 9 <= x <= 12 else (5 * x + 3) % 100
            expected |= value << (8 * i)
        self.assertEqual(model.beat_data(pixels, 65), expected)

    def test_short_field(self):
        rectangle = model.Rectangle(8, 100, 200, 110)
        corner_beat = 64 * 101 + (8 + 1) // 8
        self.assertEqual(field_of([rectangle], beats=corner_beat), [])
        points = field_of([rectangle], beats=corner_beat + 1)
        self.assertEqual([(p.x, p.y) for p in points], [(8, 100)])

    def test_six_of_eight(self):
        lines = [model.Rectangle(15, 20, 16, 20, 3, 3, 0, 1)]
        binary = model.binarize(model.render(lines), model.THRESHOLD_DEFAULT)
        records = model.beat_records(binary)
        self.assertEqual(len(records), 1)
        self.assertEqual((records[0].row, records[0].beat, records[0].mask), (20, 2, 0b11011011))
        self.assertEqual(records[0].types, (6, 7, 0, 6, 7, 0, 6, 7))


# LISTS AND PAIRS
class ListTest(CountedTest):

    def test_list_words(self):
        record = model.BeatRecord(row=40, beat=5, mask=0b10110100, types=(0, 0, 6, 0, 1, 3, 0, 7))
        words = model.list_words([record])
        self.assertEqual(len(words), 2)
        first = 40 | (5 << 8) | (2 << 14) | (6 << 17) | (4 << 20) | (1 << 23) | (1 << 26)
        second = 40 | (5 << 8) | (5 << 14) | (3 << 17)
        self.assertEqual(words, [first, second | (7 << 23) | (7 << 20) | (1 << 26)])
        points = [p for word in words for p in model.decode_list_word(word)]
        self.assertEqual([(p.x, p.kind) for p in points], [(41, 6), (43, 1), (44, 3), (46, 7)])

    def test_list_limit(self):
        records = [model.BeatRecord(row=1 + i // 64, beat=i % 64, mask=0b111, types=(1,) * 8)
                   for i in range(86)]
        words = model.list_words(records)
        kept = sum(len(model.decode_list_word(word)) for word in words)
        self.assertEqual(kept, 256)
        self.assertEqual(len(words), 85 * 2 + 1)

    def test_pair_counts(self):
        self.assertEqual(model.pair_count(256), 7664)
        self.assertEqual(len(model.pair_indices(256)), 7664)
        self.assertEqual(model.pair_count(33), 528)
        self.assertEqual(model.pair_count(1), 0)
        self.assertEqual(model.pair_indices(4), [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)])

    def test_hash_of_pair(self):
        anchor = model.Keypoint(100, 50, 0)
        partner = model.Keypoint(117, 58, 3)
        key = model.pair_key(anchor, partner)
        self.assertEqual(key, 0xC284)
        self.assertEqual(model.key_hash(key), 0x2B4)
        self.assertEqual(model.hash_location(key), (0, 173))
        self.assertEqual(model.type_pair(anchor, partner), 3)

    def test_hash_backward_partner(self):
        key = model.pair_key(model.Keypoint(200, 10, 1), model.Keypoint(150, 12, 6))
        self.assertEqual(key, 0x38073)
        self.assertEqual(model.hash_location(key), (3, 36))

    def test_bank_from_low_bits(self):
        for dx, dy in [(1, 0), (2, 5), (-3, 12), (17, 9), (-509, 253), (509, 0)]:
            anchor = model.Keypoint(255, 1, 2)
            partner = model.Keypoint(255 + dx, 1 + dy, 5)
            qdx = (dx + 512) >> 2
            qdy = dy >> 2
            bank = model.hash_location(model.pair_key(anchor, partner))[0]
            self.assertEqual(bank, (qdx & 3) ^ ((qdy >> 2) & 3))

    def test_table_line(self):
        self.assertEqual(model.table_line(2, 78, 1), 1181)
        self.assertEqual(0x2000 + 4 * model.table_line(2, 78, 1), 0x2000 + 0x800 * 2 + 8 * 78 + 4)

    def test_entry_matches(self):
        table = [0] * model.TABLE_WORDS
        pair = model.form_pairs([model.Keypoint(100, 50, 0), model.Keypoint(117, 58, 3)])[0]
        table[model.table_line(0, 173, 0)] = model.encode_entry(300, 100, 3, spare=0xA5)
        table[model.table_line(0, 173, 1)] = model.encode_entry(301, 101, 3, valid=False)
        self.assertEqual(model.pair_matches(table, pair), [(300, 100)])
        table[model.table_line(0, 173, 1)] = model.encode_entry(301, 101, 0o31)
        self.assertEqual(model.pair_matches(table, pair), [(300, 100)])
        table[model.table_line(0, 173, 1)] = model.encode_entry(301, 101, 3)
        self.assertEqual(model.pair_matches(table, pair), [(300, 100), (301, 101)])
        entry = model.decode_entry(model.encode_entry(511, 255, 0o75, spare=0xFF))
        self.assertEqual((entry.mx, entry.my, entry.tp, entry.valid), (511, 255, 0o75, True))


# VOTES
class VoteTest(CountedTest):

    def test_vote_location(self):
        bin_x, bin_y = model.vote_bin(300, 100, 100, 50)
        self.assertEqual((bin_x, bin_y), (44, 19))
        self.assertEqual(model.bin_index(bin_x, bin_y), 1260)
        self.assertEqual(model.vote_location(bin_x, bin_y), (1, 75, 3))
        self.assertEqual(model.grid_line(1, 75, 3), (407, 1))

    def test_corner_bins(self):
        low = model.vote_bin(0, 0, 510, 254)
        self.assertEqual(low, (0, 0))
        self.assertEqual(model.vote_location(*low), (0, 0, 0))
        high = model.vote_bin(511, 255, 1, 1)
        self.assertEqual(high, (63, 31))
        self.assertEqual(model.vote_location(*high), (0, 127, 3))
        self.assertEqual(model.grid_line(0, 127, 3), (255, 1))

    def test_mapping_is_one_to_one(self):
        self.assertEqual(len(model.BIN_OF_LOCATION), model.BINS)

    def test_bank_spread(self):
        for index in range(model.BINS):
            bin_x, bin_y = model.bin_coordinates(index)
            bank = model.vote_location(bin_x, bin_y)[0]
            for step in (1, 4, 16):
                if bin_x + step < model.BINS_X:
                    self.assertNotEqual(bank, model.vote_location(bin_x + step, bin_y)[0])
            if bin_y + 4 < model.BINS_Y:
                self.assertNotEqual(bank, model.vote_location(bin_x, bin_y + 4)[0])

    def test_saturation_and_peak(self):
        grid = model.VoteGrid()
        self.assertEqual(grid.peak(), (0, 0))
        grid.add(700, 65534)
        for _ in range(4):
            grid.add(700)
        self.assertEqual(grid.counts[700], 65535)
        grid.add(900, 65535)
        grid.add(650, 65535)
        self.assertEqual(grid.peak(), (650, 65535))

    def test_window_round_trip(self):
        grid = model.VoteGrid()
        grid.add(1260, 0x1234)
        grid.add(model.bin_index(44, 18), 0x0101)
        words = grid.window_words()
        self.assertEqual(words[407], 0x1234 << 16 | 0x0101)
        copy = model.VoteGrid()
        copy.load_window(words)
        self.assertEqual(copy.counts, grid.counts)

    def test_gate(self):
        centre_x, centre_y = model.peak_centre(1260)
        self.assertEqual((centre_x, centre_y), (200, 56))
        self.assertTrue(model.in_gate(208, 48, 1260, 8))
        self.assertFalse(model.in_gate(209, 56, 1260, 8))
        self.assertFalse(model.in_gate(200, 47, 1260, 8))
        self.assertTrue(model.in_gate(200, 56, 1260, 0))


# SOLVER
class SolverTest(CountedTest):

    def test_rnd(self):
        cases = [((3, 2), 2), ((-3, 2), -2), ((5, 4), 1), ((-5, 4), -1), ((0, 7), 0),
                 ((1, 2), 1), ((-1, 2), -1), ((1, 3), 0), ((-1, 3), 0), ((7, 2), 4),
                 ((-7, 2), -4), ((10, 5), 2), ((-10, 5), -2)]
        for (p, q), expected in cases:
            with self.subTest(p=p, q=q):
                self.assertEqual(model.rnd(p, q), expected)

    def test_saturation(self):
        self.assertEqual(model.sat18(131071), 131071)
        self.assertEqual(model.sat18(131072), 131071)
        self.assertEqual(model.sat18(-131072), -131072)
        self.assertEqual(model.sat18(-131073), -131072)
        self.assertEqual(model.sat16(32767), 32767)
        self.assertEqual(model.sat16(32768), 32767)
        self.assertEqual(model.sat16(-32768), -32768)
        self.assertEqual(model.sat16(-32769), -32768)

    def moments_of(self, points):
        moments = model.Moments()
        for x, y, u, v in points:
            moments.add(x, y, u, v)
        return moments

    def test_pure_translation(self):
        points = [(x, y, x + 5, y - 3) for x, y in [(10, 20), (100, 40), (37, 200), (400, 9)]]
        solution = model.solve(self.moments_of(points))
        self.assertEqual((solution.valid, solution.a, solution.b), (True, 65536, 0))
        self.assertEqual((solution.tx, solution.ty), (80, -48))

    def test_quarter_turn(self):
        points = [(x, y, 300 - y, x + 7) for x, y in [(10, 20), (100, 40), (37, 200)]]
        solution = model.solve(self.moments_of(points))
        self.assertEqual((solution.a, solution.b, solution.tx, solution.ty), (0, 65536, 4800, 112))

    def test_saturated_scale(self):
        points = [(x, y, 3 * x, 3 * y) for x, y in [(10, 20), (100, 40), (37, 80)]]
        solution = model.solve(self.moments_of(points))
        self.assertEqual((solution.a, solution.b), (131071, 0))

    def test_degenerate(self):
        self.assertFalse(model.solve(model.Moments()).valid)
        self.assertFalse(model.solve(self.moments_of([(5, 6, 7, 8)])).valid)
        same = model.solve(self.moments_of([(5, 6, 7, 8), (5, 6, 9, 1), (5, 6, 0, 0)]))
        self.assertEqual((same.valid, same.tx, same.ty, same.a, same.b, same.den), (False, 0, 0, 0, 0, 0))

    def test_maximal_moments(self):
        moments = model.Moments()
        for _ in range(15328):
            moments.add(511, 255, 511, 255)
        moments_low = model.Moments()
        for _ in range(15328):
            moments_low.add(0, 255, 511, 0)
        for name, width in model.MOMENT_WIDTHS.items():
            value = getattr(moments, name)
            self.assertLess(value, 1 << width, name)
        self.assertEqual(moments.n, 15328)
        self.assertEqual(moments.sxx, 4999165888)
        self.assertEqual(moments.sxv, 0)
        self.assertEqual(moments_low.sxv, -15328 * 255 * 511)
        self.assertGreaterEqual(moments_low.sxv, -(1 << 31))
        self.assertLess((moments.n * moments.sxx).bit_length(), 48)
        self.assertEqual((moments.n * moments.sxx).bit_length(), 47)


# POSE RECORD
class RecordTest(CountedTest):

    def test_pack(self):
        record = model.PoseRecord(tx=-1, ty=0x123, a=-131072, b=65536, n=15328, peak_count=65535,
                                  peak_bin=0x7FF, keypoints=256, valid=True, overflow=False,
                                  framing=True, sequence=127)
        word = record.pack()
        self.assertEqual(word & 0xFFFF, 0xFFFF)
        self.assertEqual((word >> 16) & 0xFFFF, 0x123)
        self.assertEqual((word >> 32) & 0x3FFFF, 0x20000)
        self.assertEqual((word >> 50) & 0x3FFFF, 0x10000)
        self.assertEqual((word >> 68) & 0x3FFF, 15328)
        self.assertEqual((word >> 109) & 0x1FF, 256)
        self.assertEqual((word >> 118) & 7, 0b101)
        self.assertEqual(word >> 121, 127)
        self.assertEqual(model.PoseRecord.unpack(word), record)


# FIELD FORMAT AND FRAMING
class BlockTest(CountedTest):

    def test_rectangle_line(self):
        rectangle = model.Rectangle(511, 255, 511, 255, 255, 255, 255, 63)
        self.assertEqual(rectangle.encode(), (1 << 64) - 1)
        self.assertEqual(model.Rectangle.decode(rectangle.encode()), rectangle)

    def test_field_header(self):
        field = model.Field([model.Rectangle(1, 1, 2, 2)], beats=9000, orphans=300)
        self.assertEqual(field.lines()[0], 1 | (9000 << 8) | (300 << 23))
        self.assertEqual(model.Field([], beats=model.BEATS).lines()[0], 0)
        back = model.Field.from_lines(field.lines())
        self.assertEqual((back.beats, back.orphans, back.rectangles), (9000, 300, field.rectangles))

    def test_framing(self):
        square = [model.Rectangle(100, 50, 101, 51)]
        block = model.Block([0] * model.TABLE_WORDS)
        outcome = block.run([model.Field(square), model.Field(square, beats=5000),
                             model.Field(square), model.Field(square, orphans=3)])
        flags = [model.PoseRecord.unpack(word).framing for word in outcome.records]
        self.assertEqual(flags, [False, True, False, True])
        self.assertEqual(outcome.framing_errors, 2)
        sequence = [model.PoseRecord.unpack(word).sequence for word in outcome.records]
        self.assertEqual(sequence, [0, 1, 2, 3])

    def test_keypoint_limit(self):
        squares = [model.Rectangle(1, 10, 2, 11, 4, 127, 4, 3)]
        block = model.Block([0] * model.TABLE_WORDS)
        outcome = block.run([model.Field(squares)])
        record = model.PoseRecord.unpack(outcome.records[0])
        self.assertEqual((record.keypoints, record.overflow), (256, True))
        self.assertEqual(outcome.dropped_keypoints, 127 * 3 * 4 - 256)

    def test_accumulate(self):
        table = [0] * model.TABLE_WORDS
        points = [model.Keypoint(100, 50, 6), model.Keypoint(101, 50, 7)]
        pair = model.form_pairs(points)[0]
        table[model.table_line(pair.bank, pair.bucket, 0)] = model.encode_entry(150, 60, pair.tp)
        table[model.table_line(pair.bank, pair.bucket, 1)] = model.encode_entry(150, 60, pair.tp)
        preload = model.VoteGrid()
        hot = model.bin_index(*model.vote_bin(150, 60, 100, 50))
        preload.add(hot, 65534)
        block = model.Block(table, accumulate=True, preload=preload.window_words())
        outcome = block.run([model.Field([model.Rectangle(100, 50, 101, 50)])] * 2)
        record = model.PoseRecord.unpack(outcome.records[1])
        self.assertEqual((record.peak_bin, record.peak_count, record.n), (hot, 65535, 2))
        self.assertFalse(record.valid)


if __name__ == "__main__":
    unittest.main()
