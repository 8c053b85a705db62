#!/usr/bin/env python3
"""Reference model self-test"""

import sys
import unittest

import dmu_model as model

RESET_ANCHORS = (0, 1024, 2048, 3072)
FLAT_RECIPS = (64, 64, 64)


def line_of(pixel):
    return [pixel] * model.PIXELS


class Rendering(unittest.TestCase):

    def test_sum_and_rounding(self):
        # 6400 + 25600 + 19200 = 51200, (51200 + 32) / 64 = 800.5
        self.assertEqual(model.render((100, 200, 300), (64, 128, 64)), 800)
        self.assertEqual(model.render((1023, 1023, 1023), (64, 128, 64)), 4092)
        self.assertEqual(model.render((1, 0, 0), (32, 0, 0)), 1)
        self.assertEqual(model.render((1, 0, 0), (31, 0, 0)), 0)

    def test_overflow_saturates(self):
        # 3 * 255 * 1023 = 782595 gives 12228 before the limit
        self.assertEqual(model.render((1023, 1023, 1023), (255, 255, 255)), 4095)

    def test_pixel_fields(self):
        pixel = model.pack_pixel(1, 2, 3)
        self.assertEqual(pixel, 0x100803)
        self.assertEqual([model.sample(pixel, colour) for colour in range(4)], [1, 2, 3, 3])
        self.assertEqual(model.pixel_beats([5, 6] * 135)[0], 5 | 6 << 30)

    def test_lane_map_even(self):
        config = model.decode_config(model.RESET_CONFIG)
        taps = [model.pack_pixel(100, 200, 300), model.pack_pixel(400, 500, 600),
                model.pack_pixel(700, 800, 900), model.pack_pixel(1000, 1000, 1000)]
        # red base 0 1600, green base 0 2000, blue base 1 3400, green base 1 3100
        self.assertEqual(model.group_code(config, 0, taps, (None,) * 4), 0xC1CD487D0640)

    def test_lane_map_odd(self):
        config = model.decode_config(model.RESET_CONFIG)
        taps = [model.pack_pixel(100, 200, 300), model.pack_pixel(400, 500, 600),
                model.pack_pixel(700, 800, 900), model.pack_pixel(1000, 1000, 1000)]
        # blue base 0 2400, green base 0 2000, red base 1 2800, green base 1 3100
        self.assertEqual(model.group_code(config, 1, taps, (None,) * 4), 0xC1CAF07D0960)


class Configuration(unittest.TestCase):

    def test_reset_values(self):
        config = model.decode_config(model.RESET_CONFIG)
        self.assertEqual(config.weights, ((64, 128, 64),) * 3)
        self.assertEqual(config.anchors, (RESET_ANCHORS,) * 3)
        self.assertEqual(config.recips, (FLAT_RECIPS,) * 3)
        self.assertEqual(config.lane_map[0], ((0, 0, 0), (1, 1, 0), (2, 2, 1), (3, 1, 1)))
        self.assertEqual(config.lane_map[1], ((0, 2, 0), (1, 1, 0), (2, 0, 1), (3, 1, 1)))

    def test_encode_round_trip(self):
        config = model.decode_config(model.RESET_CONFIG)
        self.assertEqual(model.encode_config(*config), list(model.RESET_CONFIG))

    def test_unlisted_bits_ignored(self):
        words = list(model.RESET_CONFIG)
        words[0] |= 0xFF000000
        words[3] |= 0xF000F000
        self.assertEqual(model.decode_config(words), model.decode_config(model.RESET_CONFIG))


class Segments(unittest.TestCase):

    def test_boundaries(self):
        levels = (0, 1023, 1024, 2047, 2048, 3071, 3072, 4095)
        self.assertEqual([model.segment(v, RESET_ANCHORS) for v in levels], [0, 0, 1, 1, 2, 2, 3, 3])

    def test_at_or_above_a3(self):
        self.assertEqual(model.offset(3072, (1, 2, 3, -4), RESET_ANCHORS, FLAT_RECIPS), -4)
        self.assertEqual(model.code(3072, (1, 2, 3, -4), RESET_ANCHORS, FLAT_RECIPS), 3068)

    def test_below_a0(self):
        # t = 0 and f = 0, so the offset is o0
        anchors = (1000, 2000, 3000, 4000)
        self.assertEqual(model.code(500, (-7, 100, 0, 0), anchors, FLAT_RECIPS), 493)

    def test_anchors_out_of_order(self):
        anchors = (3000, 1000, 2000, 3500)
        offsets = (8, -8, 16, 40)
        # below A1 and A0: segment 0 with t = 0
        self.assertEqual(model.code(500, offsets, anchors, FLAT_RECIPS), 508)
        # segment 1: f = 2000, (24 * 2000 + 2048) / 4096 = 12.2
        self.assertEqual(model.code(1500, offsets, anchors, FLAT_RECIPS), 1504)
        # segment 2 although v < A0: f = 3996, (24 * 3996 + 2048) / 4096 = 23.9
        self.assertEqual(model.code(2999, offsets, anchors, FLAT_RECIPS), 3038)

    def test_a2_below_a1(self):
        # v >= A2 decides segment 2 before A1 is looked at: f = 2500, d = 100
        anchors = (0, 3000, 1000, 4000)
        self.assertEqual(model.segment(3500, anchors), 2)
        self.assertEqual(model.code(3500, (0, 50, -50, 50), anchors, (64, 64, 16)), 3511)


class Interpolation(unittest.TestCase):

    def test_floor_towards_minus_infinity(self):
        # f = 2052, (-3 * 2052 + 2048) / 4096 = -1.003, floor -2
        self.assertEqual(model.offset(513, (0, -3, 0, 0), RESET_ANCHORS, FLAT_RECIPS), -2)
        self.assertEqual(model.code(513, (0, -3, 0, 0), RESET_ANCHORS, FLAT_RECIPS), 511)

    def test_halves_round_up(self):
        # f = 2048 puts the level halfway between the anchors
        self.assertEqual(model.code(512, (0, -1, 0, 0), RESET_ANCHORS, FLAT_RECIPS), 512)
        self.assertEqual(model.code(512, (0, 1, 0, 0), RESET_ANCHORS, FLAT_RECIPS), 513)
        # (-40 * 2048 + 2048) / 4096 = -19.5, floor -20
        self.assertEqual(model.code(1536, (10, 20, -20, 5), RESET_ANCHORS, FLAT_RECIPS), 1536)
        # (25 * 2048 + 2048) / 4096 = 13
        self.assertEqual(model.code(2560, (10, 20, -20, 5), RESET_ANCHORS, FLAT_RECIPS), 2553)

    def test_fraction_limit(self):
        # 10 * 65535 / 16 = 40959, held at 4095
        anchors = (100, 200, 300, 400)
        self.assertEqual(model.fraction(110, 0, anchors, (65535, 0, 0)), 4095)
        self.assertEqual(model.code(110, (-128, 127, 0, 0), anchors, (65535, 0, 0)), 237)

    def test_zero_reciprocal(self):
        anchors = (100, 200, 300, 400)
        self.assertEqual(model.code(150, (-128, 127, 0, 0), anchors, (0, 0, 0)), 22)


class Clamping(unittest.TestCase):

    def test_low(self):
        self.assertEqual(model.code(5, (-128, -128, 0, 0), RESET_ANCHORS, FLAT_RECIPS), 0)
        self.assertEqual(model.code(0, (-1, 0, 0, 0), RESET_ANCHORS, FLAT_RECIPS), 0)

    def test_high(self):
        self.assertEqual(model.code(4095, (0, 0, 0, 127), RESET_ANCHORS, FLAT_RECIPS), 4095)
        self.assertEqual(model.code(4000, (0, 0, 0, 127), RESET_ANCHORS, FLAT_RECIPS), 4095)
        self.assertEqual(model.code(3970, (0, 0, 0, 125), RESET_ANCHORS, FLAT_RECIPS), 4095)
        self.assertEqual(model.code(4000, (0, 0, 0, -128), RESET_ANCHORS, FLAT_RECIPS), 3872)


class BlackLevel(unittest.TestCase):

    def test_black_stays_dark(self):
        for offsets in ((5, 0, 0, 0), (127, 127, 127, 127), (0, 0, 0, 0), (-1, 0, 0, 0), (-128, 0, 0, 0)):
            self.assertEqual(model.code(0, offsets, RESET_ANCHORS, FLAT_RECIPS), 0)

    def test_black_in_top_segment(self):
        # With every anchor at 0, level 0 takes o3
        self.assertEqual(model.offset(0, (0, 0, 0, 9), (0, 0, 0, 0), FLAT_RECIPS), 9)
        self.assertEqual(model.code(0, (0, 0, 0, 9), (0, 0, 0, 0), FLAT_RECIPS), 0)

    def test_level_1_keeps_its_offset(self):
        anchors = (100, 200, 300, 400)
        self.assertEqual(model.code(1, (5, 0, 0, 0), anchors, FLAT_RECIPS), 6)
        self.assertEqual(model.code(1, (-1, 0, 0, 0), anchors, FLAT_RECIPS), 0)

    def test_black_lanes_of_a_group(self):
        # Red and blue taps are black, green renders 1 in lane 1 (base 0) and 0 in lane 3 (base 1)
        config = model.decode_config(model.RESET_CONFIG)
        taps = [model.pack_pixel(0, 1, 0), 0, 0, 0]
        coefficients = tuple(model.pack_offsets((7, 0, 0, 0)) for _ in range(4))
        results = [model.emitter(config, 0, lane, taps, coefficients) for lane in range(model.LANES)]
        self.assertEqual([result.level for result in results], [0, 1, 0, 0])
        self.assertEqual([result.offset for result in results], [7, 7, 7, 7])
        self.assertEqual([result.code for result in results], [0, 8, 0, 0])


class Coefficients(unittest.TestCase):

    def test_signed_offsets(self):
        self.assertEqual(model.unpack_offsets(0x807F01FF), (-1, 1, 127, -128))
        self.assertEqual(model.pack_offsets((-1, 1, 127, -128)), 0x807F01FF)

    def test_missing_coefficient(self):
        self.assertEqual(model.unpack_offsets(None), (0, 0, 0, 0))
        self.assertEqual(model.group_coefficients(None, 7), (None,) * 4)

    def test_slots_and_missing_word(self):
        # Level 4 in every lane, and t * R0 / 16 = 16 leaves each offset at o0
        config = model.decode_config(model.RESET_CONFIG)
        streams = [line_of(model.pack_pixel(1, 1, 1))] * 4
        words = [0] * model.WORDS
        words[2 * 9] = model.pack_word(model.pack_offsets((5, 0, 0, 0)), model.pack_offsets((7, 0, 0, 0)))
        words[2 * 9 + 1] = model.pack_word(model.pack_offsets((9, 0, 0, 0)), model.pack_offsets((11, 0, 0, 0)))
        codes = model.codes_for_line(config, 0, streams, [words] * 4)
        self.assertEqual(codes[2][9], 0x00F00D00B009)

        words[2 * 9 + 1] = None
        codes = model.codes_for_line(config, 0, streams, [words] * 4)
        self.assertEqual(codes[2][9], 0x00400400B009)

    def test_missing_line(self):
        config = model.decode_config(model.RESET_CONFIG)
        streams = [line_of(model.pack_pixel(1023, 1023, 1023))] * 4
        words = [0xFFFFFFFFFFFFFFFF] * model.WORDS
        codes = model.codes_for_line(config, 0, streams, [words, None, words, words])
        self.assertEqual(codes[1], [0xFFCFFCFFCFFC] * model.GROUPS)
        self.assertEqual(codes[0][0], 0xFFBFFBFFBFFB)


class Halos(unittest.TestCase):

    def setUp(self):
        self.config = model.decode_config(model.RESET_CONFIG)
        self.streams = [line_of(0) for _ in range(4)]

    def test_panel_left_edge(self):
        # slice 0 repeats its own pixel 0: red taps 1000, 1000, 0
        self.streams[0][0] = model.pack_pixel(1000, 0, 0)
        codes = model.codes_for_line(self.config, 0, self.streams)
        self.assertEqual(codes[0][0], 3000)

    def test_left_neighbour(self):
        self.streams[0][269] = model.pack_pixel(512, 0, 0)
        codes = model.codes_for_line(self.config, 0, self.streams)
        self.assertEqual(codes[1][0], 512)

    def test_panel_right_edge(self):
        # slice 3 repeats its own pixel 269: blue taps 0, 100, 100
        self.streams[3][269] = model.pack_pixel(0, 0, 100)
        codes = model.codes_for_line(self.config, 0, self.streams)
        self.assertEqual(codes[3][134], 300 << 24)

    def test_right_neighbour(self):
        self.streams[3][0] = model.pack_pixel(0, 0, 200)
        codes = model.codes_for_line(self.config, 0, self.streams)
        self.assertEqual(codes[2][134], 200 << 24)


class WrongExpectation(unittest.TestCase):

    def test_truncation_towards_zero(self):
        # Deliberately wrong: truncation would give 512, the model must give 511
        self.assertEqual(model.code(513, (0, -3, 0, 0), RESET_ANCHORS, FLAT_RECIPS), 512)


def main():
    wrong = "--wrong" in sys.argv
    loader = unittest.TestLoader()
    suite = unittest.TestSuite()
    for case in (Rendering, Configuration, Segments, Interpolation, Clamping, BlackLevel, Coefficients, Halos):
        suite.addTests(loader.loadTestsFromTestCase(case))
    if wrong:
        print("adding a deliberately wrong expectation, this run must fail")
        suite.addTests(loader.loadTestsFromTestCase(WrongExpectation))
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    return 0 if result.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(main())
