#!/usr/bin/env python3
# =============================================================================
# test_model.py : self-tests of the geo_assembler reference model
# =============================================================================

import os
import random
import sys
import unittest
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import geo_model as gm

UNIT = gm.STEP_UNIT


def random_image(seed):
    rng = random.Random(seed)
    return [[[rng.randint(0, gm.PIXEL_MAX) for _ in range(64)] for _ in range(64)] for _ in range(16)]


def frame_events(frame, image, orders=None):
    events = []
    for row in range(64):
        modules = list(range(16)) if orders is None else orders(row)
        for module in modules:
            user = gm.ingress_user(frame, module, row)
            pixels = image[module][row]
            for beat in range(4):
                events.append(("beat", gm.Beat(user, beat == 3, pixels[16 * beat:16 * beat + 16])))
    return events


def commit_events(table):
    actions = []
    key = 1000
    for module, words in enumerate(table):
        for index, word in enumerate(words):
            key += 1
            actions.append(("apb", key, gm.ADDRESS_GEO_STAGE + 4 * index, True, word, False, 0))
        key += 1
        actions.append(("apb", key, gm.ADDRESS_GEO_COMMIT, True, module, False, 0))
        actions.append(("commit_done",))
    return [("sync", 1, actions)]


def lab_from_rows(rows):
    lab = {}
    for user, pixels in rows:
        lab[user & 0xFF] = pixels
    return lab


def exact_pixel(words, x, y, top, bottom):
    # the same pixel as a rational bilinear interpolation, rounded half up
    u0 = words[0]
    step = gm.signed28(words[2])
    u = u0 + step * x
    column = u >> 16
    right = min(column + 1, 63)
    a = Fraction((u >> 8) & 0xFF, 256)
    b = Fraction(words[1] & 0xFF, 256)
    value = (1 - b) * ((1 - a) * top[column] + a * top[right]) \
        + b * ((1 - a) * bottom[column] + a * bottom[right])
    rounded = int(value + Fraction(1, 2))
    weights = [(words[3] >> shift) & 0x7F for shift in (0, 7, 14, 21)]
    edges = []
    if x == 0:
        edges.append(weights[0])
    if x == 63:
        edges.append(weights[1])
    if y == 0:
        edges.append(weights[2])
    if y == 63:
        edges.append(weights[3])
    weight = min(edges) if edges else 64
    return min(65535, int(Fraction(rounded * weight, 64) + Fraction(1, 2)))


class PixelTests(unittest.TestCase):

    def test_identity_is_the_input(self):
        image = random_image(1)
        table = [gm.record_words(0, 0, UNIT)] * 16
        lab = gm.frame_lab_image(table, image)
        for module in range(16):
            tile_row, tile_column = divmod(module, 4)
            for row in range(64):
                self.assertEqual(lab[64 * tile_row + row][64 * tile_column:64 * tile_column + 64],
                                 image[module][row])

    def test_identity_through_the_band_passes(self):
        image = random_image(2)
        table = [gm.record_words(0, 0, UNIT)] * 16
        events = commit_events(table) + frame_events(0x123, image)
        outcome = gm.explore(events, random_runs=2)
        rows = gm.phase_rows(outcome.phases[0])
        self.assertEqual(len(rows), 256)
        lab = lab_from_rows(rows)
        for module in range(16):
            tile_row, tile_column = divmod(module, 4)
            for row in range(64):
                self.assertEqual(lab[64 * tile_row + row][64 * tile_column:64 * tile_column + 64],
                                 image[module][row])

    def test_mirror(self):
        image = random_image(3)
        words = gm.record_words(63 * UNIT, 0, -UNIT)
        record = gm.geometry(words)
        for y in (0, 17, 63):
            self.assertEqual(record.lab_row(y, image[0][y], image[0][min(y + 1, 63)]),
                             list(reversed(image[0][y])))

    def test_against_rational_interpolation(self):
        rng = random.Random(4)
        top = [rng.randint(0, 65535) for _ in range(64)]
        bottom = [rng.randint(0, 65535) for _ in range(64)]
        for _ in range(300):
            step = rng.randint(-UNIT, UNIT)
            low = max(0, -63 * step)
            high = min(gm.U_LIMIT, gm.U_LIMIT - 63 * step)
            u0 = rng.randint(low, high)
            weights = [rng.randint(0, 127) for _ in range(4)]
            words = gm.record_words(u0, rng.randint(0, 255), step, *weights)
            self.assertTrue(gm.record_in_range(words))
            record = gm.geometry(words)
            for x in (0, 1, 31, 62, 63):
                for y in (0, 5, 62, 63):
                    bottom_row = top if y == 63 else bottom
                    self.assertEqual(record.pixel(x, y, top, bottom_row),
                                     exact_pixel(words, x, y, top, bottom_row))

    def test_worked_example(self):
        # u = 2.5 + 0.75 x at x = 2 is 4.0, v0 = 0.25
        words = gm.record_words(2 * UNIT + UNIT // 2, 64, 3 * UNIT // 4)
        top = [0] * 64
        bottom = [0] * 64
        top[4], top[5] = 1000, 2000
        bottom[4], bottom[5] = 3000, 5000
        record = gm.geometry(words)
        self.assertEqual(record.pixel(2, 10, top, bottom), 1500)
        # x = 1: u = 3.25, columns 3 and 4, fu = 64
        self.assertEqual(record.pixel(1, 10, top, bottom), 375)

    def test_missing_row_reads_zero(self):
        words = gm.record_words(0, 128, UNIT)
        record = gm.geometry(words)
        top = [1000] * 64
        self.assertEqual(record.pixel(5, 7, top, None), 500)
        self.assertEqual(record.pixel(5, 7, None, None), 0)

    def test_weights_at_edges_and_corners(self):
        words = gm.record_words(0, 0, UNIT, 10, 20, 30, 40)
        record = gm.geometry(words)
        self.assertEqual(record.weight(0, 5), 10)
        self.assertEqual(record.weight(63, 5), 20)
        self.assertEqual(record.weight(5, 0), 30)
        self.assertEqual(record.weight(5, 63), 40)
        self.assertEqual(record.weight(0, 0), 10)
        self.assertEqual(record.weight(63, 63), 20)
        self.assertEqual(record.weight(63, 0), 20)
        self.assertEqual(record.weight(5, 5), 64)

    def test_saturation(self):
        words = gm.record_words(0, 0, UNIT, 127, 127, 127, 127)
        record = gm.geometry(words)
        row = [65535] * 64
        self.assertEqual(record.pixel(0, 3, row, row), 65535)
        row = [40000] * 64
        self.assertEqual(record.pixel(0, 3, row, row), 65535)
        self.assertEqual(record.pixel(0, 3, [20000] * 64, [20000] * 64), 39688)

    def test_clamp_at_the_last_column(self):
        words = gm.record_words(UNIT // 2, 0, UNIT)
        record = gm.geometry(words)
        top = list(range(0, 6400, 100))
        self.assertEqual(record.pixel(63, 4, top, top), top[63])
        self.assertEqual(record.pixel(62, 4, top, top), (top[62] + top[63] + 1) // 2)


class RangeTests(unittest.TestCase):

    def test_refused_records(self):
        for words in (gm.record_words(0, 0x100, UNIT),
                      gm.record_words(0, 0xFFFFFC0, UNIT),
                      gm.record_words(0, 0, UNIT + 1),
                      gm.record_words(gm.U_LIMIT, 0, -UNIT - 1),
                      gm.record_words(UNIT, 0, UNIT),
                      gm.record_words(10 * UNIT, 0, -UNIT),
                      gm.record_words(0x400000, 0, 0)):
            self.assertFalse(gm.record_in_range(words))

    def test_accepted_edges(self):
        for words in (gm.record_words(UNIT - 1, 255, UNIT),
                      gm.record_words(gm.U_LIMIT, 0, -UNIT),
                      gm.record_words(63 * UNIT, 0, -UNIT),
                      gm.record_words(0, 0, 0)):
            self.assertTrue(gm.record_in_range(words))

    def test_commit_refuses_and_keeps_the_table(self):
        assembler = gm.Assembler()
        for index, word in enumerate(gm.record_words(0, 0x100, UNIT)):
            assembler.apb(gm.ADDRESS_GEO_STAGE + 4 * index, True, word)
        self.assertEqual(assembler.apb(gm.ADDRESS_GEO_COMMIT, True, 3), (True, 0))
        self.assertIsNone(assembler.pending)


class TagTests(unittest.TestCase):

    def test_order_and_wrap(self):
        self.assertTrue(gm.tag_later(gm.make_tag(0, 0), gm.make_tag(0x3FFFFF, 7)))
        self.assertFalse(gm.tag_later(gm.make_tag(0x3FFFFF, 7), gm.make_tag(0, 0)))
        self.assertEqual(gm.tag_next(gm.make_tag(5, 7)), gm.make_tag(6, 0))
        self.assertFalse(gm.tag_later(gm.make_tag(7, 1), gm.make_tag(7, 1)))


class TrackerTests(unittest.TestCase):

    def setUp(self):
        self.table = [gm.record_words(0, 0, UNIT)] * 16
        self.image = random_image(5)

    def band_events(self, frame, band, skip=()):
        events = []
        for row in range(8 * band, 8 * band + 8):
            for module in range(16):
                if (module, row) in skip:
                    continue
                user = gm.ingress_user(frame, module, row)
                pixels = self.image[module][row]
                for beat in range(4):
                    events.append(("beat", gm.Beat(user, beat == 3, pixels[16 * beat:16 * beat + 16])))
        return events

    def test_classes(self):
        events = commit_events(self.table) + self.band_events(9, 2)
        user = gm.ingress_user(9, 0, 16)
        for beat in range(4):
            events.append(("beat", gm.Beat(user, beat == 3, [1] * 16)))
        user = gm.ingress_user(8, 0, 16)
        for beat in range(4):
            events.append(("beat", gm.Beat(user, beat == 3, [1] * 16)))
        events.append(("beat", gm.Beat(gm.ingress_user(9, 1, 17), True, [1] * 16)))
        events += self.band_events(9, 3)
        outcome = gm.explore(events, random_runs=3)
        self.assertEqual(outcome.classes.count("duplicate"), 1)
        self.assertEqual(outcome.classes.count("late"), 1)
        self.assertEqual(outcome.classes.count("bad"), 1)
        counters = outcome.assembler.counters
        self.assertEqual(counters[gm.COUNTER_BAD], 1)
        self.assertEqual(counters[gm.COUNTER_LATE], 2)

    def test_dropped_row_is_released_by_the_timeout(self):
        events = commit_events(self.table) + self.band_events(9, 1, skip={(4, 10)})
        events += self.band_events(9, 2) + self.band_events(9, 3)
        outcome = gm.explore(events, random_runs=3)
        self.assertEqual(outcome.assembler.counters[gm.COUNTER_RELEASE], 1)
        rows = lab_from_rows(gm.phase_rows(outcome.phases[0]))
        self.assertEqual(rows[64 + 10][0:64], [0] * 64)
        self.assertEqual(rows[64 + 9][0:64], self.image[4][9])
        self.assertEqual(rows[64 + 11][0:64], self.image[4][11])

    def test_missing_band_at_the_seam(self):
        events = commit_events(self.table) + self.band_events(9, 2) + self.band_events(10, 0)
        events += self.band_events(10, 1)
        outcome = gm.explore(events, random_runs=3)
        self.assertEqual(outcome.assembler.counters[gm.COUNTER_SEAM], 1)
        self.assertEqual(len(outcome.phases[0]), 8)

    def test_flush_releases_a_waiting_pass(self):
        events = commit_events(self.table) + self.band_events(9, 4)
        events.append(("sync", 2, [("fixed", "before"), ("apb", "flush", gm.ADDRESS_CTRL, True, 1, False, 0),
                                   ("fixed", "after")]))
        outcome = gm.explore(events, random_runs=3)
        self.assertEqual(outcome.results["before"], 0)
        self.assertEqual(outcome.results["after"], gm.PASS_BEATS)
        self.assertEqual(outcome.assembler.counters[gm.COUNTER_SEAM], 1)

    def packet(self, frame, module, row, pixels=None):
        user = gm.ingress_user(frame, module, row)
        if pixels is None:
            pixels = self.image[module][row]
        return [("beat", gm.Beat(user, beat == 3, pixels[16 * beat:16 * beat + 16])) for beat in range(4)]

    def flush(self, key="flush"):
        return ("sync", None, [("apb", key, gm.ADDRESS_CTRL, True, 1, False, 0)])

    def test_packet_of_a_released_band_is_late(self):
        # late whether or not the flushed band's pass has run
        events = commit_events(self.table) + self.band_events(9, 1, skip={(4, 10)})
        events.append(self.flush())
        events += self.packet(9, 4, 10, [7] * 64)
        outcome = gm.explore(events, random_runs=4)
        self.assertEqual(outcome.classes[-1], "late")
        self.assertEqual(outcome.assembler.counters[gm.COUNTER_LATE], 1)
        self.assertEqual(outcome.assembler.counters[gm.COUNTER_RELEASE], 1)
        rows = lab_from_rows(gm.phase_rows(outcome.phases[0]))
        self.assertEqual(rows[64 + 10][0:64], [0] * 64)

    def test_duplicate_keeps_the_first_copy(self):
        events = commit_events(self.table) + self.band_events(9, 2)
        events[len(commit_events(self.table)) + 4:len(commit_events(self.table)) + 4] = \
            self.packet(9, 0, 16, [1] * 64)
        events += self.band_events(9, 3)
        outcome = gm.explore(events, random_runs=3)
        self.assertEqual(outcome.classes.count("duplicate"), 1)
        rows = lab_from_rows(gm.phase_rows(outcome.phases[0]))
        self.assertEqual(rows[16][0:64], self.image[0][16])

    def test_flush_against_a_claimed_row(self):
        # written before the FLUSH, claimed and lost at the FLUSH, or late after it
        table = [gm.record_words(0, 128, UNIT)] * 16
        events = commit_events(table) + self.band_events(9, 2)
        for module in range(16):
            if module != 5:
                events += self.packet(9, module, 24)
        beats = self.packet(9, 5, 24)
        events.append(("choice", 0, [beats + [self.flush()], [("lose",)] + beats + [self.flush()],
                                     [self.flush()] + beats]))
        found = []
        for value in range(3):
            outcome = gm.explore(events, random_runs=3, choices={0: value})
            rows = lab_from_rows(gm.phase_rows(outcome.phases[0]))
            found.append((rows[64 + 24][64:128] == [0] * 64, outcome.assembler.counters[gm.COUNTER_LATE]))
            self.assertEqual(outcome.assembler.counters[gm.COUNTER_RELEASE], 1)
        self.assertEqual(found, [(False, 0), (True, 0), (True, 1)])

    def test_first_seam_against_the_next_band(self):
        events = commit_events(self.table) + self.band_events(9, 2)
        events.append(self.flush())
        first = self.packet(9, 0, 24)
        rest = self.band_events(9, 3, skip={(0, 24)}) + self.band_events(9, 4)
        with self.assertRaises(gm.TimingDependent):
            gm.explore(events + first + rest, random_runs=4)
        events.append(("choice", 0, [[("freeze", True)] + first + [("freeze", False)], [("advance",)] + first]))
        events += rest
        held = gm.explore(events, random_runs=3, choices={0: 0})
        missing = gm.explore(events, random_runs=3, choices={0: 1})
        bands = [{gm.tag_band(record[0]) for record in outcome.phases[0]} for outcome in (held, missing)]
        self.assertEqual(bands, [{2, 3}, {2}])
        self.assertEqual(held.assembler.counters[gm.COUNTER_SEAM], 0)
        self.assertEqual(missing.assembler.counters[gm.COUNTER_SEAM], 1)
        self.assertEqual(held.assembler.counters[gm.COUNTER_LATE], 0)
        self.assertEqual(missing.assembler.counters[gm.COUNTER_LATE], 128)

    def test_register_rules(self):
        assembler = gm.Assembler()
        self.assertEqual(assembler.apb(gm.ADDRESS_ID, False, 0), (False, gm.ID_VALUE))
        self.assertTrue(assembler.apb(gm.ADDRESS_ID, True, 0)[0])
        self.assertTrue(assembler.apb(0x002, False, 0)[0])
        self.assertTrue(assembler.apb(0x028, False, 0)[0])
        self.assertTrue(assembler.apb(gm.ADDRESS_CTRL, False, 0)[0])
        self.assertTrue(assembler.apb(gm.ADDRESS_STATUS, False, 0, core_in_reset=True)[0])
        self.assertFalse(assembler.apb(gm.ADDRESS_IRQ_ENABLE, True, 0xFF, core_in_reset=True)[0])
        self.assertEqual(assembler.apb(gm.ADDRESS_IRQ_ENABLE, False, 0)[1], 0x1F)
        self.assertEqual(assembler.apb(gm.ADDRESS_TIMEOUT, False, 0)[1], gm.TIMEOUT_RESET)


if __name__ == "__main__":
    unittest.main()
