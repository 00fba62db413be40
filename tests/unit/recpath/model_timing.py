# ----------------------------------------------------------------------------
# model_timing.py
# Record FIFO timing of the labeler model against the RTL
# ----------------------------------------------------------------------------

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.labeler import RecordPort  # noqa: E402

OFFER = 1
READY = 2
PX_RESET = 4
REC_RESET = 8

RESET_GAP = 200
PAIR_SPAN = 40
READY_STEADY = (3, 12)

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------


def make_schedule(seed, cycles):
    """Offers, rec_tready levels and resets, one word per clk_px cycle."""
    generator = random.Random(seed)
    words = []
    last_reset = -RESET_GAP
    while len(words) < cycles:
        length = generator.randint(40, 700)
        offer_rate = generator.choice([0.05, 0.25, 0.5, 0.9, 1.0])
        ready_mode = generator.choice(["high", "high", "low", "random", "toggle"])
        ready_rate = generator.choice([0.2, 0.5, 0.8])
        level = generator.random() < 0.5
        reset = 0
        pair = None
        if len(words) - last_reset >= RESET_GAP and generator.random() < 0.35:
            reset = generator.choice([PX_RESET, REC_RESET])
            last_reset = len(words)

            # a reset of the other domain up to PAIR_SPAN cycles later
            if generator.random() < 0.3:
                pair = generator.randint(0, min(PAIR_SPAN, length - 1))
        for index in range(length):
            if ready_mode == "high":
                level = True
            elif ready_mode == "low":
                level = False
            elif ready_mode == "random":
                level = generator.random() < ready_rate
            elif generator.random() < 0.02:
                level = not level
            word = OFFER if generator.random() < offer_rate else 0
            if level:
                word |= READY
            if index == 0:
                word |= reset
            if index == pair:
                word |= (PX_RESET | REC_RESET) & ~reset
            words.append(word)

    # rec_tready holds still around a clk_px reset, because the model picks
    # the records the transmitter takes at the level of the reset.
    for cycle, word in enumerate(words):
        if word & PX_RESET:
            level = word & READY
            for other in range(max(0, cycle - READY_STEADY[0]), min(len(words), cycle + READY_STEADY[1])):
                words[other] = (words[other] & ~READY) | level
    return words[:cycles]


def record_beats(number):
    return (number, ~number & 0xFFFFFFFF, number ^ 0x5A5A0F0F)


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class TracedPort(RecordPort):
    """Record port that notes the clk_rec edge of every record's last beat."""

    def __init__(self, timing):
        super().__init__(timing)
        self.send_times = []

    def _edge(self, time):
        count = len(self.sent)
        super()._edge(time)
        if len(self.sent) > count:
            self.send_times.append((int(round(time * 10.0)), self.sent[-1][0]))


def model_trace(words, timing="typical"):
    """Per-cycle (ready, accepted, lost valid, lost count) and the sends,
    with the port driven in the order of the labeler model's clock."""
    port = TracedPort(timing)
    trace = []
    pending = None
    number = 0
    for cycle, word in enumerate(words):
        port.ready_level = bool(word & READY)
        if word & PX_RESET:
            port.reset_px(cycle)
            pending = None
        if word & REC_RESET:
            port.reset_rec(cycle)
        port.advance(cycle)
        lost = port.take_lost(cycle)
        ready = port.ready(cycle)
        if pending is None and word & OFFER:
            pending = number
            number += 1
        accepted = pending is not None and ready
        if accepted:
            port.push(cycle, record_beats(pending), 0)
            pending = None
        trace.append((int(ready), int(accepted), 0 if lost is None else 1, 0 if lost is None else lost))
    return trace, port.send_times


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def parse(output):
    trace = {}
    sends = []
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0] == "C" and len(fields) == 6:
            trace[int(fields[1])] = tuple(int(field) for field in fields[2:])
        elif fields and fields[0] == "S" and len(fields) == 3:
            sends.append((int(fields[1]), int(fields[2])))
    return trace, sends


def compare(words, output):
    """Differences between the model's trace and the RTL's, at most six."""
    model, model_sends = model_trace(words)
    rtl, rtl_sends = parse(output)
    problems = []
    for cycle, expected in enumerate(model):
        found = rtl.get(cycle)
        # A records_lost pulse in the cycle a clk_px reset falls reaches a
        # writer in reset, and the model drops it.
        if found is not None and words[cycle] & PX_RESET:
            found = found[:2] + expected[2:]
        if found != expected:
            problems.append("cycle %d: model ready %d accept %d lost %d/%d, RTL %s" %
                            ((cycle,) + expected + ("missing" if found is None else
                                                     "ready %d accept %d lost %d/%d" % found,)))
            if len(problems) >= 5:
                break
    sent_model = [send for send in model_sends if send[0] < 12.5 * 10 * len(words)]
    sent_rtl = [send for send in rtl_sends if send[0] < 12.5 * 10 * len(words)]
    for index, (expected, found) in enumerate(zip(sent_model, sent_rtl)):
        if expected != found:
            problems.append("send %d: model record %d at %.1f ns, RTL record %d at %.1f ns" %
                            (index, expected[1], expected[0] / 10.0, found[1], found[0] / 10.0))
            break
    if len(sent_model) != len(sent_rtl):
        problems.append("model sends %d records, RTL %d" % (len(sent_model), len(sent_rtl)))
    counts = {
        "cycles": len(model),
        "records": len(sent_model),
        "resets": sum(1 for word in words if word & (PX_RESET | REC_RESET)),
        "not_ready": sum(1 for entry in model if not entry[0]),
    }
    return problems, counts


def write_schedule(words, path):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%x\n" % word)
