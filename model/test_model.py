import math
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aligner_model as model  # noqa: E402

DEFAULT_VALUES = [64, 62, 56, 48, 32, 20, 9, 2, 0]


def plain_bin(gx, gy):
    if gy < 0 or (gy == 0 and gx < 0):
        gx, gy = -gx, -gy
    ax, ay = abs(gx), gy
    u, v = min(ax, ay), max(ax, ay)
    if v == 0:
        return 0
    f = sum(1 for k in (51, 106, 171) if 256 * u >= k * v)
    q = f if ay <= ax else 7 - f
    return q if gx >= 0 else 15 - q


def plain_score(camera, render, weights, dx, dy):
    def gradient(tile, x, y):
        p = lambda i, j: int(tile[j][i])
        gx = (p(x + 1, y - 1) + 2 * p(x + 1, y) + p(x + 1, y + 1)
              - p(x - 1, y - 1) - 2 * p(x - 1, y) - p(x - 1, y + 1))
        gy = (p(x - 1, y + 1) + 2 * p(x, y + 1) + p(x + 1, y + 1)
              - p(x - 1, y - 1) - 2 * p(x, y - 1) - p(x + 1, y - 1))
        return (abs(gx) + abs(gy)) >> 3, plain_bin(gx, gy)

    total = 0
    for r in range(32):
        for c in range(32):
            mt, bt = gradient(render, c + 1, r + 1)
            mi, bi = gradient(camera, c + dx + 1, r + dy + 1)
            e = (bt - bi) % 16
            total += weights[min(e, 16 - e)] * mt * mi
    return total


def blocky_tile(rng, width, block):
    coarse = rng.integers(0, 256, size=(width // block + 2, width // block + 2))
    return np.kron(coarse, np.ones((block, block), dtype=np.int64))[:width, :width]


def tile_words(width, tag, start=True, rows=None):
    tile = np.zeros((width, width), dtype=np.int64)
    words = model.tile_beats(tile, tag)
    if not start:
        words[0] &= ~0x200
    return words if rows is None else words[:rows * width]


class Gradients(unittest.TestCase):
    def test_reversed_contrast_keeps_bin(self):
        rng = np.random.default_rng(1)
        gx = rng.integers(-1020, 1021, size=5000)
        gy = rng.integers(-1020, 1021, size=5000)
        self.assertTrue(np.array_equal(model.bins(gx, gy), model.bins(-gx, -gy)))

    def test_bins_match_plain_rule(self):
        rng = np.random.default_rng(2)
        gx = rng.integers(-40, 41, size=3000)
        gy = rng.integers(-40, 41, size=3000)
        expected = [plain_bin(int(a), int(b)) for a, b in zip(gx, gy)]
        self.assertEqual(list(model.bins(gx, gy)), expected)

    def test_bins_follow_angle(self):
        rng = np.random.default_rng(3)
        checked = 0
        for _ in range(4000):
            gx, gy = (int(v) for v in rng.integers(-1020, 1021, size=2))
            angle = math.degrees(math.atan2(gy, gx)) % 180
            if abs(angle / 11.25 - round(angle / 11.25)) < 0.05:
                continue
            self.assertEqual(model.bin_of(gx, gy), int(angle // 11.25), (gx, gy))
            checked += 1
        self.assertGreater(checked, 3000)

    def test_bin_examples(self):
        self.assertEqual(model.bin_of(0, 0), 0)
        self.assertEqual(model.bin_of(5, 0), 0)
        self.assertEqual(model.bin_of(-5, 0), 0)
        self.assertEqual(model.bin_of(0, 5), 7)
        self.assertEqual(model.bin_of(0, -5), 7)
        self.assertEqual(model.bin_of(4, 4), 3)
        self.assertEqual(model.bin_of(-4, 4), 12)
        self.assertEqual(model.bin_of(10, 2), 1)
        self.assertEqual(model.bin_of(256, 51), 1)
        self.assertEqual(model.bin_of(256, 50), 0)
        self.assertEqual(model.bin_of(512, 102), 1)
        self.assertEqual(model.bin_of(512, 100), 0)
        self.assertEqual(model.bin_of(-256, 106), 13)
        self.assertEqual(model.bin_of(342, 512), 4)

    def test_magnitude_range(self):
        stripes = np.tile(np.array([0, 0, 255, 255] * 13)[:50], (50, 1))
        stripes[::2] = 255 - stripes[::2]
        magnitude, _ = model.gradients(stripes)
        self.assertLessEqual(int(magnitude.max()), 255)
        gx, gy = model.sobel(np.array([[0, 0, 255], [0, 0, 255], [255, 255, 255]]))
        self.assertEqual(int(model.magnitudes(gx, gy)[0, 0]), (765 + 765) >> 3)

    def test_word_packing(self):
        magnitude = np.arange(48) * 5 % 256
        bin_row = np.arange(48) % 16
        words = model.pack_row(magnitude, bin_row)
        self.assertEqual(len(words), 12)
        self.assertEqual(words[0] & 0xFFF, (0 << 8) | 0)
        self.assertEqual(words[0] >> 36 & 0xFFF, (3 << 8) | 15)
        self.assertEqual(words[11] >> 36 & 0xFFF, (47 % 16) << 8 | (47 * 5 % 256))

    def test_macro_addresses(self):
        magnitude = np.zeros((48, 48), dtype=np.int64)
        bin_map = np.zeros((48, 48), dtype=np.int64)
        magnitude[5, 28] = 7
        macros = model.image_macro_words(magnitude, bin_map)
        self.assertEqual(sorted(len(m) for m in macros), [192, 192, 192])
        self.assertEqual(macros[7 % 3][4 * 5 + 7 // 3], 7)
        template = model.template_macro_words(magnitude[:32, :32], bin_map[:32, :32])
        self.assertEqual(len(template), 256)
        self.assertEqual(template[8 * 5 + 7], 7)


class Weights(unittest.TestCase):
    def test_default_table(self):
        self.assertEqual(model.weight_values(model.DEFAULT_WEIGHT_CODES), DEFAULT_VALUES)

    def test_default_table_is_nearest_two_term_value(self):
        reachable = {model.decode_weight(c) for c in range(512) if model.weight_is_legal(c)}
        for d, value in enumerate(DEFAULT_VALUES):
            target = 64 * math.cos(math.radians(11.25 * d)) ** 2
            nearest = min(reachable, key=lambda v: (abs(v - target), v))
            self.assertEqual(nearest, value, d)

    def test_legality(self):
        for code in range(512):
            a, b = code & 7, code >> 4 & 7
            value = (code >> 3 & 1) * 2 ** a + (-1 if code >> 8 & 1 else 1) * (code >> 7 & 1) * 2 ** b
            self.assertEqual(model.weight_is_legal(code), a <= 6 and b <= 6 and 0 <= value <= 64)
        for code in (0x00F, 0x0EE, 0x08E, 0x1C8, 0x070):
            self.assertFalse(model.weight_is_legal(code))
        for code in (0x065, 0x1BB, 0x100, 0x0DD, 0x18E):
            self.assertTrue(model.weight_is_legal(code))
        self.assertEqual(model.decode_weight(0x18E), 63)
        self.assertEqual(model.decode_weight(0x0DD), 64)
        with self.assertRaises(ValueError):
            model.weight_values([0x0EE] + [0] * 8)


class Matching(unittest.TestCase):
    def test_scores_match_plain_sum(self):
        rng = np.random.default_rng(4)
        camera = blocky_tile(rng, 50, 3)
        render = blocky_tile(rng, 34, 3)
        weights = [64, 50, 41, 30, 20, 11, 5, 3, 1]
        score_map = model.site_scores(camera, render, weights)
        for dx, dy in ((0, 0), (16, 16), (3, 11), (16, 0), (7, 9)):
            self.assertEqual(int(score_map[dy, dx]), plain_score(camera, render, weights, dx, dy))

    def test_known_shift_recovered(self):
        rng = np.random.default_rng(5)
        for dx, dy in ((2, 13), (9, 4), (15, 1)):
            camera = blocky_tile(rng, 50, 4)
            render = camera[dy:dy + 34, dx:dx + 34].copy()
            record, result = model.match_site(camera, render, model.DEFAULT_WEIGHT_CODES, 3)
            self.assertEqual((result["dx"], result["dy"]), (dx, dy))
            self.assertEqual(record[0], 3 << 2)

    def test_score_bound(self):
        worst = np.zeros((50, 50), dtype=np.int64)
        worst[:, ::2] = 255
        self.assertLess(65025 * 1024 * 64, 1 << 32)
        score_map = model.site_scores(worst, worst[:34, :34], DEFAULT_VALUES)
        self.assertLess(int(score_map.max()), 1 << 32)


def plateau_map(best, left, right, axis, dx, dy):
    score_map = np.full((17, 17), 100, dtype=np.int64)
    score_map[dy, dx] = best
    if axis == 0:
        score_map[dy, dx - 1] = left
        score_map[dy, dx + 1] = right
    else:
        score_map[dy - 1, dx] = left
        score_map[dy + 1, dx] = right
    return score_map


class Peak(unittest.TestCase):
    def test_carry_from_plateau(self):
        score_map = plateau_map(5_000_000, 1_000_000, 5_000_000, 0, 4, 8)
        result = model.peak(score_map)
        self.assertEqual((result["dx"], result["ox"], result["fx"]), (4, -3, -128))
        self.assertTrue(result["carry_x"])
        score_map = plateau_map(900, 300, 900, 1, 9, 15)
        result = model.peak(score_map)
        self.assertEqual((result["dy"], result["oy"], result["fy"]), (15, 8, -128))

    def test_fraction_rounding(self):
        self.assertEqual(model.fraction(1000, 743, 745), 1)
        self.assertEqual(model.fraction(1000, 745, 743), 0)
        self.assertEqual(model.fraction(1000, 999, 400), -128)
        self.assertEqual(model.fraction(1000, 0, 1000), 128)
        self.assertEqual(model.fraction(10, 5, 5), 0)

    def test_ties_go_to_lower_lag(self):
        score_map = np.zeros((17, 17), dtype=np.int64)
        score_map[12, 3] = 77
        score_map[4, 10] = 77
        self.assertEqual(model.best_lag(score_map), (10, 4))
        self.assertEqual(model.best_lag(np.zeros((17, 17), dtype=np.int64)), (0, 0))

    def test_edge_and_record(self):
        score_map = plateau_map(1000, 600, 800, 1, 16, 5)
        result = model.peak(score_map)
        self.assertTrue(result["edge"])
        self.assertEqual((result["ox"], result["fx"]), (8, 0))
        tuser, tdata = model.result_record(result, 6)
        self.assertEqual(tuser, (6 << 2) | 1)
        self.assertEqual(tdata & 0xFF, 8)
        self.assertEqual(tdata >> 8 & 0xFF, (5 - 8) & 0xFF)
        self.assertEqual(tdata >> 24 & 0xFF, result["fy"] & 0xFF)
        self.assertEqual(tdata >> 32, 1000)
        self.assertEqual(model.record_word(model.error_record(5)), (5 << 2 | 2) << 64)


class Framing(unittest.TestCase):
    def run_pair(self, cam, ren, readings=None):
        return model.run_streams(cam, ren, readings, lambda ready: ready[-1])

    def kinds(self, framing):
        return [entry[:2] for entry in framing.records]

    def test_good_pairs_and_stray_pixels(self):
        cam = [model.beat_word(1)] + tile_words(50, 2) + tile_words(50, 3)
        ren = tile_words(34, 2) + tile_words(34, 3)
        framing = self.run_pair(cam, ren)
        self.assertEqual(self.kinds(framing), [("result", 2), ("result", 3)])
        self.assertEqual(framing.status(), model.STATUS_CAM_FRAMING)

    def test_missing_tile_start(self):
        cam = tile_words(50, 0, start=False) + tile_words(50, 1)
        ren = tile_words(34, 0) + tile_words(34, 1)
        framing = self.run_pair(cam, ren)
        self.assertEqual(self.kinds(framing), [("error", 0), ("result", 1)])
        self.assertEqual(framing.status(), model.STATUS_CAM_FRAMING | model.STATUS_TAG_MISMATCH)

    def test_short_row_kills_the_pair_once(self):
        short = tile_words(34, 4)
        short[40] |= 0x100
        for readings in model.Readings.every():
            framing = self.run_pair(tile_words(50, 4) + tile_words(50, 5),
                                    short[:68] + tile_words(34, 4) + tile_words(34, 5), readings)
            self.assertEqual(self.kinds(framing), [("error", 4), ("result", 5)])

    def test_older_tag_is_dropped(self):
        cam = tile_words(50, 7) + tile_words(50, 1)
        ren = tile_words(34, 1)
        framing = self.run_pair(cam, ren)
        self.assertEqual(self.kinds(framing), [("error", 7), ("result", 1)])
        with self.assertRaises(model.AmbiguousStimulus):
            self.run_pair(tile_words(50, 2), tile_words(34, 6))

    def test_dead_tag_returns_after_a_pair(self):
        bad = tile_words(50, 0)
        bad[49] &= ~0x100
        cam = bad[:100] + tile_words(50, 1) + tile_words(50, 0)
        ren = tile_words(34, 0) + tile_words(34, 1) + tile_words(34, 0)
        framing = self.run_pair(cam, ren)
        self.assertEqual(self.kinds(framing), [("error", 0), ("result", 1), ("result", 0)])

    def test_start_inside_a_tile_begins_nothing(self):
        cam = tile_words(50, 0, rows=2) + tile_words(50, 1) + tile_words(50, 2)
        ren = tile_words(34, 0) + tile_words(34, 1) + tile_words(34, 2)
        for readings in model.Readings.every():
            framing = self.run_pair(cam, ren, readings)
            self.assertEqual(self.kinds(framing), [("error", 0), ("error", 1), ("result", 2)])

    def test_start_pixel_with_tlast(self):
        ren = tile_words(34, 3)
        ren[0] |= 0x100
        framing = self.run_pair(tile_words(50, 3) + tile_words(50, 4), ren + tile_words(34, 4))
        self.assertEqual(self.kinds(framing), [("error", 3), ("result", 4)])

    def test_dropped_tile_is_still_checked(self):
        cam = tile_words(50, 0)
        cam[10] |= 0x100
        ren = tile_words(34, 0)
        ren[5 * 34 + 33] &= ~0x100
        ren = [model.sync_word(11)] + ren
        framing = self.run_pair(cam + tile_words(50, 1), ren + tile_words(34, 1))
        self.assertEqual(self.kinds(framing), [("error", 0), ("result", 1)])
        self.assertEqual(framing.status(), model.STATUS_CAM_FRAMING | model.STATUS_REN_FRAMING)

    def test_finished_unit_waits(self):
        framing = model.Framing()
        for index, word in enumerate(tile_words(34, 2)):
            framing.beat("ren", index, word)
        self.assertTrue(framing.blocked("ren"))
        with self.assertRaises(AssertionError):
            framing.beat("ren", 0, tile_words(34, 3)[0])


if __name__ == "__main__":
    unittest.main()
