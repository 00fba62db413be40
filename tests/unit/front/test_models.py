# ----------------------------------------------------------------------------
# test_models.py
# Self-checks of the front-end models
# ----------------------------------------------------------------------------

import itertools
import random
import unittest

from model import stream, tetra, tolerance
from model.dsu_model import LATENCY, ROW_LENGTH, ROW_LIMIT, Dsu, Ingress
from tests.unit.front.cases import Recorder

# ----------------------------------------------------------------------------
# Stream words
# ----------------------------------------------------------------------------


class StreamTest(unittest.TestCase):

    def test_pixel_fields(self):
        word = stream.pixel_word(0xA, (1, 2, 3), (4, 5, 6))
        self.assertEqual(word, 0x0A010203040506)
        fields = stream.decode(word)
        self.assertEqual((fields.kind, fields.region, fields.scan, fields.reference),
                         (0, 0xA, (1, 2, 3), (4, 5, 6)))

    def test_config_fields(self):
        word = stream.config_word(0x012D8, 0xDEADBEEF)
        self.assertEqual(word >> 52, 3)
        self.assertEqual(stream.decode(word).address, 0x012D8)
        self.assertEqual(stream.decode(word).data, 0xDEADBEEF)

    def test_address_map_edges(self):
        self.assertEqual(stream.config_target(0x0000F), ("tol", 15))
        self.assertEqual(stream.config_target(0x00010), ("min_area", None))
        self.assertEqual(stream.config_target(0x00011), ("min_peak", None))
        self.assertEqual(stream.config_target(0x012D8), ("scan", 728))
        self.assertEqual(stream.config_target(0x022D8), ("reference", 728))
        for address in (0x00012, 0x00FFF, 0x012D9, 0x01400, 0x022D9, 0x03000, 0xFFFFF):
            self.assertIsNone(stream.config_target(address))

    def test_node_round_trip(self):
        for values in ((0, -512, -512), (1023, 511, 511), (500, -1, 7)):
            self.assertEqual(stream.decode_node(stream.node_data(*values)), values)


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------


def random_table(rng):
    return [stream.node_data(rng.randrange(1024), rng.randrange(-512, 512), rng.randrange(-512, 512))
            for _ in range(stream.NODE_COUNT)]


class TetraTest(unittest.TestCase):

    def test_grid_points(self):
        rng = random.Random(1)
        nodes = random_table(rng)
        for red, green, blue in itertools.product(range(8), repeat=3):
            node = tetra.node_index(red, green, blue)
            expected = tuple(32 * value for value in stream.decode_node(nodes[node]))
            self.assertEqual(tetra.interpolate(nodes, (red << 5, green << 5, blue << 5)), expected)

    def test_ties_take_either_axis(self):
        rng = random.Random(2)
        nodes = random_table(rng)
        for _ in range(2000):
            fractions = [rng.randrange(32) for _ in range(3)]
            fractions[rng.randrange(3)] = fractions[rng.randrange(3)]
            rgb = [(rng.randrange(8) << 5) | fraction for fraction in fractions]
            index = [component >> 5 for component in rgb]
            results = set()
            for order in itertools.permutations(range(3)):
                if [fractions[axis] for axis in order] != sorted(fractions, reverse=True):
                    continue
                c0 = tetra.node_index(*index)
                c1 = c0 + tetra.AXIS_STEP[order[0]]
                c2 = c1 + tetra.AXIS_STEP[order[1]]
                c3 = c0 + 91
                f1, f2, f3 = (fractions[axis] for axis in order)
                v = [stream.decode_node(nodes[node]) for node in (c0, c1, c2, c3)]
                results.add(tuple(32 * v[0][k] + (v[1][k] - v[0][k]) * f1 + (v[2][k] - v[1][k]) * f2
                                  + (v[3][k] - v[2][k]) * f3 for k in range(3)))
            self.assertEqual(len(results), 1)
            self.assertEqual(results.pop(), tetra.interpolate(nodes, rgb))

    def test_output_range(self):
        for lightness, a, b in ((1023, 511, 511), (0, -512, -512)):
            nodes = [stream.node_data(lightness, a, b)] * stream.NODE_COUNT
            self.assertEqual(tetra.interpolate(nodes, (255, 7, 130)), (32 * lightness, 32 * a, 32 * b))

    def test_bank_word_addend(self):
        """Word of node c(i) in bank (base + i) mod 4, as dsu_tetra forms it."""
        for red, green, blue in itertools.product(range(8), repeat=3):
            base = tetra.node_index(red, green, blue)
            for order in itertools.permutations(range(3)):
                c1 = base + tetra.AXIS_STEP[order[0]]
                c2 = c1 + tetra.AXIS_STEP[order[1]]
                nodes = (base, c1, c2, base + 91)
                self.assertEqual(sorted(node % 4 for node in nodes), [0, 1, 2, 3])
                for i, node in enumerate(nodes):
                    bank = (base % 4 + i) % 4
                    carry = int(bank < base % 4)
                    offset = ((0, 0), (int(order[0] == 0), int(order[0] == 1)),
                              (int(order[2] != 0), int(order[2] != 1)), (1, 1))[i]
                    addend = 20 * offset[0] + 2 * offset[1] + carry
                    self.assertEqual(node % 4, bank)
                    self.assertEqual(node // 4, base // 4 + addend)


# ----------------------------------------------------------------------------
# Tolerance test
# ----------------------------------------------------------------------------


class ToleranceTest(unittest.TestCase):

    def test_threshold(self):
        self.assertEqual(tolerance.judge(0x100 << 6, 10, 0x100, 0x10), (False, 0, 0x100 << 3))
        self.assertEqual(tolerance.judge(0x101 << 6, 10, 0x100, 0x10), (True, 1, 0x8000 | (0x101 << 3)))
        self.assertEqual(tolerance.judge(0x110 << 6, 10, 0x100, 0x10)[1], 0x10)

    def test_saturation(self):
        top = (1 << 18) - 1
        self.assertEqual(tolerance.judge(top, 10, 0, 0xFF), (True, 255, 0xFFFF))
        self.assertEqual(tolerance.judge((1 << 16) - 1, 8, 0xFFF, 0xFF), (False, 0, 0x7FFF))
        self.assertEqual(tolerance.judge(0x200 << 6, 10, 0x100, 0), (True, 0, 0x8000 | (0x200 << 3)))

    def test_fraction_widths(self):
        for frac_bits in range(8, 13):
            value = 0x123 << (frac_bits - 4)
            self.assertEqual(tolerance.judge(value, frac_bits, 0x122, 0x10)[:2], (True, 1))


# ----------------------------------------------------------------------------
# Ingress and top-level timing
# ----------------------------------------------------------------------------


def constant_delta_e(value):
    return lambda reference_lab, scan_lab, frac_bits: value


class IngressTest(unittest.TestCase):

    def test_row_limit(self):
        ingress = Ingress()
        self.assertEqual(ingress.take(stream.start_word())[0], "start")
        ingress.pixels = ROW_LENGTH * ROW_LIMIT - 2
        outcomes = [ingress.take(stream.pixel_word(0, (0, 0, 0), (0, 0, 0)))[0] for _ in range(4)]
        self.assertEqual(outcomes, ["pixel", "pixel", "dropped", "dropped"])
        self.assertEqual((ingress.x, ingress.y), (0, ROW_LIMIT))
        self.assertEqual(ingress.take(stream.end_word())[0], "end")

    def test_outcomes(self):
        ingress = Ingress()
        pixel = stream.pixel_word(0, (0, 0, 0), (0, 0, 0))
        sequence = [(pixel, "dropped"), (stream.end_word(), "dropped"), (stream.tol_write(1, 2, 3), "config"),
                    (stream.config_word(0x12, 0), "dropped"), (stream.reserved_word(9), "dropped"),
                    (stream.start_word(), "start"), (stream.start_word(), "dropped"),
                    (stream.tol_write(1, 2, 3), "dropped"), (pixel, "pixel"), (stream.end_word(), "end")]
        for word, outcome in sequence:
            self.assertEqual(ingress.take(word)[0], outcome)


class TimingTest(unittest.TestCase):

    def make(self, value=0):
        recorder = Recorder()
        return Dsu(frac_bits=10, delta_e=constant_delta_e(value), labeler=recorder), recorder

    def test_latency(self):
        dsu, recorder = self.make()
        dsu.word(stream.start_word())
        dsu.word(stream.pixel_word(0, (0, 0, 0), (0, 0, 0)))
        dsu.idle(LATENCY - 1)
        self.assertEqual(dsu.scores, [])
        dsu.idle(1)
        self.assertEqual(dsu.scores, [(1, 0)])
        dsu.idle(1)
        self.assertEqual(recorder.events, {38: ("start",), 39: ("pixel", 0, 0)})

    def test_reset_discards_flight(self):
        dsu, recorder = self.make()
        dsu.word(stream.start_word())
        dsu.word(stream.pixel_word(0, (0, 0, 0), (0, 0, 0)))
        dsu.idle(37)
        dsu.reset_px()
        dsu.idle(100)
        self.assertEqual(dsu.scores, [])
        self.assertEqual(recorder.events, {38: ("start",)})

    def test_write_lost_to_reset(self):
        dsu, _ = self.make()
        dsu.word(stream.min_area_write(9))
        dsu.reset_px()
        dsu.idle(3)
        self.assertEqual(dsu.min_area, stream.MIN_AREA_RESET)
        dsu.word(stream.min_area_write(9))
        dsu.idle(1)
        self.assertEqual(dsu.min_area, 9)

    def test_activation_after_short_sheet(self):
        """A TOL write presented 33 cycles after a start still reaches its sheet."""
        for offset, defect in ((33, True), (34, False)):
            dsu, recorder = self.make(value=1 << 6)
            dsu.word(stream.start_word())
            dsu.word(stream.pixel_word(0, (0, 0, 0), (0, 0, 0)))
            dsu.word(stream.end_word())
            dsu.idle(offset - 3)
            dsu.word(stream.tol_write(0, 0, 0x10))
            dsu.idle(LATENCY + 2)
            self.assertEqual(recorder.events[39], ("pixel", int(defect), int(defect)))


if __name__ == "__main__":
    unittest.main()
