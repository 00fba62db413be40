# ----------------------------------------------------------------------------
# cases.py
# Stimulus and expected values for the front-end unit benches
# ----------------------------------------------------------------------------

"""Cycle-by-cycle vectors for tb_front, computed with model.dsu_model.

The delta E datapath and the labeler are left out: the bench drives delta E
at stage 36 itself, and a recording labeler gives the stage-38 events that
the model produces in each cycle.
"""

import random

from model import stream
from model.dsu_model import Dsu, LATENCY

LAB_STAGE = 6
DELTA_E_STAGE = 36

# ----------------------------------------------------------------------------
# Recording labeler
# ----------------------------------------------------------------------------


class Recorder:
    """Stands in for model.labeler.Labeler and keeps each cycle's event."""

    def __init__(self):
        self.cycle = 0
        self.events = {}
        self.records = []

    def _event(self, event):
        self.events[self.cycle] = event
        self.cycle += 1

    def sheet_start(self, min_area, min_peak):
        self._event(("start",))

    def pixel(self, defect, severity):
        self._event(("pixel", int(defect), severity))

    def sheet_end(self):
        self._event(("end",))

    def word_dropped(self):
        self._event(("dropped",))

    def idle(self, n):
        self.cycle += n

    def reset_px(self):
        pass

    def reset_rec(self):
        pass


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------


class Case:
    """A stream of cycles fed both to the model and to the bench."""

    def __init__(self, frac_bits, seed):
        self.frac_bits = frac_bits
        self.random = random.Random(seed)
        self.recorder = Recorder()
        self.dsu = Dsu(frac_bits=frac_bits, delta_e=self._delta_e, labeler=self.recorder)
        self.cycles = []
        self.reset_cycles = set()
        self.delta_e_at = {}
        self.lab_at = {}
        self.config_at = {}
        self.score_at = {}
        wrapped = self.dsu._cycle
        self.dsu._cycle = lambda item: self._observe(wrapped, item)

    # model hooks
    def _delta_e(self, reference_lab, scan_lab, frac_bits):
        cycle = self.dsu.cycle
        draw = self.random.random()
        if draw < 0.6:
            # the pixel's own tolerance as the shadow holds it now
            region = self.dsu.pipeline[0].fields.region
            distance = self.dsu.tol_shadow[region][0]
            if draw < 0.3:
                distance += self.random.choice((-1, 0, 0, 1))
            else:
                distance += self.random.randrange(1 << self.random.randrange(9))
            distance = min(max(distance, 0), 0xFFF)
            value = (distance << (frac_bits - 4)) | self.random.getrandbits(frac_bits - 4)
        elif draw < 0.65:
            value = (1 << (8 + frac_bits)) - 1
        else:
            value = self.random.getrandbits(8 + frac_bits)
        # called at stage 1, one cycle after the pixel was presented
        self.delta_e_at[cycle - 1 + DELTA_E_STAGE] = value
        self.lab_at[cycle - 1 + LAB_STAGE] = scan_lab + reference_lab
        return value

    def _observe(self, wrapped, item):
        cycle = self.dsu.cycle
        self.config_at[cycle] = (self.dsu.min_area, self.dsu.min_peak)
        before = len(self.dsu.scores)
        wrapped(item)
        if len(self.dsu.scores) > before:
            self.score_at[cycle] = self.dsu.scores[-1][1]

    # stream operations
    def word(self, w):
        self.cycles.append((1, 1, w))
        self.dsu.word(w)

    def words(self, words):
        for w in words:
            self.word(w)

    def idle(self, n):
        for _ in range(n):
            self.cycles.append((1, 0, self.random.getrandbits(56)))
            self.dsu.idle(1)

    def reset(self, n):
        """rst_n low for n cycles, with valid garbage words that must be ignored."""
        self.dsu.reset_px()
        for _ in range(n):
            self.reset_cycles.add(len(self.cycles))
            self.cycles.append((0, self.random.getrandbits(1), self.random.getrandbits(56)))
            self.dsu.idle(1)

    def tolerances(self, values):
        for region, (tolerance, gain) in enumerate(values):
            self.word(stream.tol_write(region, tolerance, gain))

    # vectors
    def finish(self):
        self.idle(LATENCY + 4)
        stimulus = []
        expected = []
        for cycle, (reset_n, valid, data) in enumerate(self.cycles):
            delta_e = self.delta_e_at.get(cycle, self.random.getrandbits(8 + self.frac_bits))
            stimulus.append("%x%x%014x%05x" % (reset_n, valid, data, delta_e))

            lab = self.lab_at.get(cycle)
            window = range(cycle - LAB_STAGE + 1, cycle + 1)
            if lab is None or any(c in self.reset_cycles for c in window):
                lab_check = 0
                lab = (0,) * 6
            else:
                lab_check = 1
            event = self.recorder.events.get(cycle, ("none",))
            pixel = event[0] == "pixel"
            defect = event[1] if pixel else 0
            severity = event[2] if pixel else 0
            score = self.score_at.get(cycle)
            min_area, min_peak = self.config_at[cycle]
            fields = [lab_check] + [value & 0x7FFF for value in lab]
            line = "%x" % lab_check + "".join("%04x" % value for value in fields[1:])
            line += "%x%x%x%x%x%02x" % (int(pixel), int(event[0] == "start"), int(event[0] == "end"),
                                         int(event[0] == "dropped"), defect, severity)
            line += "%x%04x" % (int(score is not None), score or 0)
            line += "%05x%02x" % (min_area, min_peak)
            expected.append(line)
        return stimulus, expected


# ----------------------------------------------------------------------------
# Stream pieces
# ----------------------------------------------------------------------------


def random_node(rng, style="random"):
    if style == "max":
        return stream.node_data(1023, 511, 511)
    if style == "min":
        return stream.node_data(0, -512, -512)
    if style == "swing":
        return stream.node_data(rng.choice((0, 1023)), rng.choice((-512, 511)), rng.choice((-512, 511)))
    return stream.node_data(rng.randrange(1024), rng.randrange(-512, 512), rng.randrange(-512, 512))


def table_load(case, style="random", idle_rate=0.0):
    rng = case.random
    writes = [(table, node) for table in ("scan", "reference") for node in range(stream.NODE_COUNT)]
    rng.shuffle(writes)
    for table, node in writes:
        case.word(stream.node_write(table, node, random_node(rng, style) | (rng.getrandbits(2) << 30)))
        if rng.random() < idle_rate:
            case.idle(rng.randrange(1, 4))


def random_component(rng):
    draw = rng.random()
    if draw < 0.1:
        return rng.choice((0, 255, 31, 32, 224, 223))
    return rng.randrange(256)


def random_colour(rng):
    draw = rng.random()
    if draw < 0.15:
        # equal fractions to exercise ties
        fraction = rng.randrange(32)
        return tuple((rng.randrange(8) << 5) | fraction for _ in range(3))
    if draw < 0.25:
        first, second = rng.randrange(32), rng.randrange(32)
        values = [first, first, second]
        rng.shuffle(values)
        return tuple((rng.randrange(8) << 5) | fraction for fraction in values)
    return tuple(random_component(rng) for _ in range(3))


def random_pixel(rng):
    return stream.pixel_word(rng.randrange(16), random_colour(rng), random_colour(rng))


def drop_inside(rng):
    """A word that a sheet drops."""
    return rng.choice((
        stream.start_word(rng.getrandbits(52)),
        stream.tol_write(rng.randrange(16), rng.getrandbits(12), rng.getrandbits(8)),
        stream.min_area_write(rng.getrandbits(20)),
        stream.node_write("scan", rng.randrange(stream.NODE_COUNT), 0),
        stream.reserved_word(rng.randrange(4, 16), rng.getrandbits(52)),
    ))


def drop_outside(rng):
    """A word dropped outside a sheet."""
    return rng.choice((
        random_pixel(rng),
        stream.end_word(rng.getrandbits(52)),
        stream.reserved_word(rng.randrange(4, 16), rng.getrandbits(52)),
        stream.config_word(rng.choice((0x00012, 0x0001F, 0x00FFF, 0x012D9, 0x013FF, 0x01400, 0x022D9,
                                       0x02400, 0x03000, 0x04000, 0x08010, 0xFFFFF, 0x10000)),
                           rng.getrandbits(32)),
    ))


def sheet(case, pixels, drop_rate=0.02, idle_rate=0.02):
    rng = case.random
    case.word(stream.start_word(rng.getrandbits(52)))
    for _ in range(pixels):
        case.word(random_pixel(rng))
        if rng.random() < drop_rate:
            case.word(drop_inside(rng))
        if rng.random() < idle_rate:
            case.idle(rng.randrange(1, 5))
    case.word(stream.end_word(rng.getrandbits(52)))


def random_tolerances(rng):
    values = []
    for _ in range(16):
        draw = rng.random()
        if draw < 0.1:
            values.append((rng.randrange(4096), 0))
        elif draw < 0.2:
            values.append((rng.randrange(64), 0xFF))
        else:
            values.append((rng.randrange(0x400), rng.randrange(256)))
    return values


# ----------------------------------------------------------------------------
# Front-end case
# ----------------------------------------------------------------------------


def front_case(frac_bits, seed):
    case = Case(frac_bits, seed)
    rng = case.random

    # reset, then a configuration write in the first cycle after it
    case.reset(3)
    case.word(stream.tol_write(0, 5, 0x20))
    case.word(stream.min_area_write(7))
    case.idle(2)

    # tables, tolerances and thresholds
    table_load(case, idle_rate=0.01)
    case.tolerances(random_tolerances(rng))
    case.word(stream.min_peak_write(rng.getrandbits(8)))

    # words dropped outside a sheet
    for _ in range(40):
        case.word(drop_outside(rng))

    # long sheets with drops and gaps
    sheet(case, 3000)
    case.idle(5)
    sheet(case, 2000, drop_rate=0.1, idle_rate=0.1)

    # short sheets with writes right behind them
    for gap in list(range(0, 40, 3)) + [33, 34, 35, 36, 37]:
        case.tolerances(random_tolerances(rng))
        sheet(case, rng.randrange(0, 8), drop_rate=0.0, idle_rate=0.0)
        case.idle(gap)
        case.word(stream.tol_write(rng.randrange(16), rng.randrange(0x100), rng.randrange(256)))
        case.word(stream.min_area_write(rng.getrandbits(20)))
        case.word(stream.min_peak_write(rng.getrandbits(8)))
        for region in range(16):
            case.word(stream.tol_write(region, rng.randrange(0x100), rng.randrange(256)))
        sheet(case, 40, drop_rate=0.0, idle_rate=0.0)

    # a write that reaches the shadow one cycle either side of the active
    # copy load: pixels of the short sheet flip from pass to defect
    for offset in range(29, 40):
        region = rng.randrange(16)
        case.word(stream.tol_write(region, 0xFFF, 0x10))
        case.word(stream.min_area_write(offset))
        case.idle(40)
        case.word(stream.start_word())
        colour = random_colour(rng)
        for _ in range(3):
            case.word(stream.pixel_word(region, colour, random_colour(rng)))
        case.word(stream.end_word())
        case.idle(offset - 5)
        case.word(stream.tol_write(region, 0, 0xFF))
        case.word(stream.min_area_write(offset + 1000))
        case.idle(40)

    # a table write just ahead of the pixels that read it
    for _ in range(30):
        colour = random_colour(rng)
        node = stream.decode(stream.pixel_word(0, colour, colour)).scan
        base = 81 * (node[0] >> 5) + 9 * (node[1] >> 5) + (node[2] >> 5)
        touched = base + rng.choice((0, 1, 9, 81, 10, 82, 90, 91))
        case.word(stream.node_write(rng.choice(("scan", "reference")), touched, random_node(rng)))
        case.word(stream.start_word())
        case.word(stream.pixel_word(rng.randrange(16), colour, colour))
        case.word(stream.end_word())

    # reset in mid-sheet, with pixels in flight
    case.word(stream.start_word())
    for _ in range(60):
        case.word(random_pixel(rng))
    case.reset(2)
    case.word(stream.node_write("scan", 0, random_node(rng)))
    case.word(stream.end_word())
    case.tolerances(random_tolerances(rng))
    sheet(case, 300)

    # reset right after configuration writes, which are lost
    case.word(stream.tol_write(3, 1, 0xFF))
    case.word(stream.node_write("reference", 5, random_node(rng)))
    case.reset(1)
    sheet(case, 200)
    case.idle(10)

    # reset in the first cycle of a sheet, then pixels outside a sheet
    case.word(stream.start_word())
    case.reset(4)
    for _ in range(5):
        case.word(random_pixel(rng))
    case.tolerances(random_tolerances(rng))
    sheet(case, 200)

    # extreme tables
    for style in ("max", "min", "swing"):
        table_load(case, style)
        sheet(case, 400)

    return case
