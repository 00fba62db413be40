# ----------------------------------------------------------------------------
# labeler.py
# Cycle model of the run builder, labeler and blob store
# ----------------------------------------------------------------------------

"""Cycle model of dsu_runs, dsu_labeler and dsu_blob_store.

    from model.labeler import Labeler
    lab = Labeler()
    lab.sheet_start(min_area, min_peak)
    lab.pixel(defect, severity)
    lab.sheet_end()
    lab.word_dropped()
    lab.idle(n)
    lab.reset_px()
    lab.reset_rec()
    lab.records          # [(beat0, beat1, beat2, user)] in port order

Each call except idle(n) is one clk_px cycle in which the event stands in
the stage-38 registers. Every clk_px register of the three units is
modelled at the cycle it changes, so label numbers, label reuse, record
order and every count are exact at the model's clock phase, whether or not
the record FIFO fills.

The record FIFO and the transmitter follow the RTL's synchronizer chains at
a given clock phase: clk_rec edges every 20 ns, the first one 7 ns after
the first clk_px edge, or rec_offset ns with Labeler(rec_offset=...). With
the default fifo_timing "typical" every crossing takes two destination
edges, as the RTL's synchronizers do, so the transmitter takes a record at
the third clk_rec edge after the write pointer is published and the writer
sees a freed entry after the second clk_px edge that follows the last beat.
Labeler(fifo_timing="early") and Labeler(fifo_timing="late") take one edge
less and one edge more at every crossing, and "late" puts clk_rec 10 ns
later. rec_ready(level) sets the rec_tready level sampled at the clk_rec
edges from the next cycle on (high after construction). rec_drive(mode,
fraction) instead registers rec_tready at every clk_rec edge as the
top-level testbench does: low, high, or the testbench's xorshift32 draw
against fraction. Where the design's clock phase differs from the model's
and the FIFO fills, the cycle in which a label returns to the free map can
differ from the design, so which label a later run takes, the order within
an end-of-sheet flush, the number of runs dropped for want of a label and
whether a start of sheet is labeled can differ.

reset_px() and reset_rec() stand for a short reset pulse that falls just
after the clk_px edge starting the next call's cycle. After reset_px() the
record being sent and the records that the transmitter takes until the
reset reaches the clk_rec side (at most two, chosen at the rec_tready level
of the call) are still sent whole, every other record in the FIFO is
dropped, and the writer waits for the clear. After reset_rec() the writer
goes on until the reset reaches the clk_px side, then the FIFO looks full
until the clear is done, and every record it held, the one being sent
included, is counted in records_lost of the next summary, unless the
clk_px side is still in its own clear when the reset reaches it.

records lists every record that has entered the record FIFO and is not
lost, in order. port.sent_times holds the clk_rec edge (ns from the first
clk_px edge) at which the last beat of each record in port.sent left. Records still inside the labeler appear after enough
idle() cycles (drain() runs them out and returns the cycle count).
"""

import copy
import math

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

ROW_LENGTH     = 4096
LABEL_COUNT    = 256
RUNS_PER_ROW   = 256
FIFO_DEPTH     = 8
ITEM_QUEUE     = 4

AREA_LIMIT     = (1 << 24) - 1
SUM_LIMIT      = (1 << 28) - 1
AREA_OUT_LIMIT = (1 << 20) - 1
COUNT16_LIMIT  = 0xFFFF
COUNT8_LIMIT   = 0xFF

# ----------------------------------------------------------------------------
# Record FIFO assumptions
# ----------------------------------------------------------------------------

PX_PERIOD  = 12.5
REC_PERIOD = 20.0
HOLD_PX    = 8
HOLD_REC   = 6

# Offset of the first clk_rec edge (ns) and destination edges of every
# synchronizer crossing. "typical" is the RTL with two-flop synchronizers at
# the model's clock phase; "early" and "late" bracket it by one edge less and
# one edge more at every crossing, "late" also with a later clk_rec phase.
FIFO_TIMINGS = {
    "typical": (7.0, 2),
    "early":   (7.0, 1),
    "late":    (17.0, 3),
}

# ----------------------------------------------------------------------------
# Item kinds of the walk
# ----------------------------------------------------------------------------

PASS      = "pass"
MERGE     = "merge"
END       = "end"
ROW_END   = "row_end"
SHEET_END = "sheet_end"

SOURCE_NONE = None
SOURCE_RUN  = "run"


def encode_sum(total):
    """Severity sum as (exponent, mantissa)."""
    if total < (1 << 16):
        return 0, total
    exponent = total.bit_length() - 16
    return exponent, total >> exponent


def combine(first, second):
    """Fold two internal records (x_min, x_max, y_min, peak, area, sum)."""
    if first is None:
        return second
    if second is None:
        return first
    return (min(first[0], second[0]),
            max(first[1], second[1]),
            min(first[2], second[2]),
            max(first[3], second[3]),
            min(first[4] + second[4], AREA_LIMIT),
            min(first[5] + second[5], SUM_LIMIT))


def output_words(record, y_max):
    """Internal record and y_max as the three beats of a blob record."""
    x_min, x_max, y_min, peak, area, total = record
    area_out = min(area, AREA_OUT_LIMIT)
    exponent, mantissa = encode_sum(total)
    beat0 = x_min | (x_max << 12) | (peak << 24)
    beat1 = y_min | (y_max << 12) | ((area_out >> 12) << 24)
    beat2 = (area_out & 0xFFF) | (exponent << 12) | (mantissa << 16)
    return beat0, beat1, beat2


def decode_record(beats):
    """Blob record beats as a dict of fields, for tests."""
    beat0, beat1, beat2 = beats[:3]
    area = ((beat1 >> 24) << 12) | (beat2 & 0xFFF)
    return {"x_min": beat0 & 0xFFF, "x_max": (beat0 >> 12) & 0xFFF, "peak": beat0 >> 24,
            "y_min": beat1 & 0xFFF, "y_max": (beat1 >> 12) & 0xFFF, "area": area,
            "sum_exp": (beat2 >> 12) & 0xF, "sum_mant": beat2 >> 16}


def decode_summary(beats):
    """Summary record beats as a dict of counts, for tests."""
    beat0, beat1, beat2 = beats[:3]
    return {"blobs_sent": beat0 & 0xFFFF, "blobs_suppressed": beat0 >> 16,
            "runs_no_label": beat1 & 0xFFFF, "runs_over_limit": beat1 >> 16,
            "words_dropped": beat2 & 0xFFFF, "records_lost": (beat2 >> 16) & 0xFF,
            "sheets_unlabeled": beat2 >> 24}


def saturate(value, limit):
    return value if value < limit else limit


# ----------------------------------------------------------------------------
# rec_tready source of the top-level testbench
# ----------------------------------------------------------------------------

READY_SEED = 0x6D2B79F5


class ReadyDriver:
    """rec_tready as the testbench drives it at every clk_rec edge: low,
    high, or high when the low byte of an xorshift32 step is below
    fraction."""

    def __init__(self):
        self.mode = "low"
        self.fraction = 128
        self.state = READY_SEED

    def step(self):
        if self.mode == "low":
            return False
        if self.mode == "high":
            return True
        state = self.state
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        self.state = state
        return (state & 0xFF) < self.fraction


# ----------------------------------------------------------------------------
# Record FIFO and transmitter
# ----------------------------------------------------------------------------

class RecordPort:
    """Record FIFO, transmitter and port, in clk_px cycles.

    Cycle c of the model lies between the clk_px edges at c and c + 1 times
    PX_PERIOD, and a record pushed in cycle c is written at the second of
    them. The clk_rec edges lie at offset + k REC_PERIOD."""

    def __init__(self, timing, offset=None):
        self.offset, self.sync_edges = FIFO_TIMINGS[timing]
        if offset is not None:
            self.offset = offset
        self.sent = []
        self.sent_times = []
        self.entries = []
        self.ready_level = True
        self.driver = None
        self.next_edge = self.offset
        self.loaded = False
        self.beats_done = 0
        self.px_ready_cycle = 0
        self.rec_stop_cycle = None
        self.rec_clear_cycle = 0
        self.rec_ready_cycle = 0
        self.reader_blocked = None
        self.px_pending_cycle = 0
        self.lost_pending = None

    # ------------------------------------------------------------------------
    # Clock edges
    # ------------------------------------------------------------------------

    def rec_edge_after(self, time, count=1):
        """Time of the count-th clk_rec edge after time."""
        first = math.floor((time - self.offset) / REC_PERIOD) + 1
        return self.offset + (first + count - 1) * REC_PERIOD

    @staticmethod
    def px_edge_after(time, count=1):
        """Index of the count-th clk_px edge after time."""
        return math.floor(time / PX_PERIOD) + count

    # ------------------------------------------------------------------------
    # Write side
    # ------------------------------------------------------------------------

    def writer_count(self, cycle):
        """Entries the writer sees as taken in this cycle."""
        count = 0
        for entry in self.entries:
            if entry["stale"]:
                continue
            if entry["freed_seen"] is None or entry["freed_seen"] > cycle:
                count += 1
        return count

    def ready(self, cycle):
        if cycle < self.px_ready_cycle:
            return False
        if self.rec_stop_cycle is not None and cycle >= self.rec_stop_cycle:
            return False
        if self.rec_clear_cycle <= cycle < self.rec_ready_cycle:
            return False
        return self.writer_count(cycle) < FIFO_DEPTH

    # The write pointer is published at the edge after the write, and the
    # transmitter takes the record at the edge after the synchronizer has
    # passed it.
    def push(self, cycle, beats, user):
        published = (cycle + 2) * PX_PERIOD
        self.entries.append({"record": beats + (user,), "published": published,
                             "visible": self.rec_edge_after(published, self.sync_edges + 1),
                             "freed_seen": None, "done": False, "stale": False})

    # ------------------------------------------------------------------------
    # Read side
    # ------------------------------------------------------------------------

    def advance(self, cycle):
        """Run the clk_rec edges that fall in clk_px cycle `cycle`."""
        if self.rec_stop_cycle is not None and cycle >= self.rec_stop_cycle:
            self._rec_stop(cycle)
        limit = (cycle + 1) * PX_PERIOD
        while self.next_edge <= limit:
            self._edge(self.next_edge)
            self.next_edge += REC_PERIOD
        kept = []
        for entry in self.entries:
            if entry["done"] and entry["freed_seen"] is not None and entry["freed_seen"] <= cycle:
                continue
            kept.append(entry)
        self.entries = kept

    # A driven rec_tready is registered at every clk_rec edge, so the level
    # chosen at one edge is sampled at the next.
    def _edge(self, time):
        self._transfer(time)
        if self.driver is not None:
            self.ready_level = self.driver.step()

    def _transfer(self, time):
        waiting = [entry for entry in self.entries if not entry["done"]]
        if not waiting:
            return
        head = waiting[0]
        if not self.loaded:
            if self._takes(head, time):
                self.loaded = True
                self.beats_done = 0
            return
        if not self.ready_level:
            return
        self.beats_done += 1
        if self.beats_done < 3:
            return
        head["done"] = True
        self.sent.append(head["record"])
        self.sent_times.append(time)
        head["freed_seen"] = int(time // PX_PERIOD) + self.sync_edges
        self.loaded = False
        if len(waiting) > 1 and self._takes(waiting[1], time):
            self.loaded = True
            self.beats_done = 0

    def _takes(self, entry, time):
        blocked = self.reader_blocked
        if blocked is not None and blocked[0] < time <= blocked[1]:
            return False
        return time >= entry["visible"]

    def pending(self):
        return [entry["record"] for entry in self.entries if not entry["done"]]

    def _levels(self):
        """rec_tready at the coming clk_rec edges, from the next one on."""
        yield self.ready_level
        driver = copy.copy(self.driver)
        while True:
            yield self.ready_level if driver is None else driver.step()

    def skip_edges(self, time):
        """Move the next edge past time with nothing to send."""
        while self.next_edge <= time:
            if self.driver is not None:
                self.ready_level = self.driver.step()
            self.next_edge += REC_PERIOD

    def busy(self):
        return any(not entry["done"] for entry in self.entries)

    def settled(self, cycle):
        """No clear, stop or records_lost pulse still to come."""
        return (self.lost_pending is None and self.rec_stop_cycle is None
                and cycle >= self.px_ready_cycle and cycle >= self.rec_ready_cycle)

    # ------------------------------------------------------------------------
    # Resets, each a short pulse that falls just after the clk_px edge that
    # starts cycle `cycle`
    # ------------------------------------------------------------------------

    # The reader goes on taking records until request A reaches it, and those
    # it takes are sent whole. The records it takes are chosen here at the
    # current rec_tready level, and every other entry is dropped. A record
    # written at the edge before the reset is never published.
    def reset_px(self, cycle):
        sync = self.sync_edges
        request = cycle + sync + 1
        stop = self.rec_edge_after(request * PX_PERIOD, sync + 1)

        taken = set()
        waiting = [entry for entry in self.entries
                   if not entry["done"] and entry["published"] <= cycle * PX_PERIOD]
        loaded = self.loaded
        beats = self.beats_done
        if loaded and waiting:
            taken.add(id(waiting[0]))
        position = 0
        edge = self.next_edge
        levels = self._levels()
        while edge < stop and position < len(waiting):
            level = next(levels)
            if not loaded:
                if self._takes(waiting[position], edge):
                    loaded = True
                    beats = 0
                    taken.add(id(waiting[position]))
            elif level:
                beats += 1
                if beats == 3:
                    loaded = False
                    position += 1
                    if position < len(waiting) and self._takes(waiting[position], edge):
                        loaded = True
                        beats = 0
                        taken.add(id(waiting[position]))
            edge += REC_PERIOD

        kept = []
        for entry in waiting:
            if id(entry) in taken:
                entry["stale"] = True
                kept.append(entry)
        self.entries = kept
        if not kept:
            self.loaded = False

        # clear of both pointers, handshake A
        release = cycle + 2
        hold_done = release + sync + HOLD_PX
        seen = self.rec_edge_after(request * PX_PERIOD, sync)
        acknowledge = seen + 2 * REC_PERIOD
        grant = max(hold_done + 1, self.px_edge_after(acknowledge, sync) + 1)
        request_low = self.rec_edge_after((grant + 1) * PX_PERIOD, sync)
        self.px_ready_cycle = self.px_edge_after(request_low + REC_PERIOD, sync)
        self.px_pending_cycle = grant + 1

        # counters of the clk_px side restart, so a pending count is dropped
        self.lost_pending = None

    # The transmitter stops at once. The writer goes on until request B
    # reaches it, and every record in the FIFO then is lost and counted. A
    # record left over from a clk_px reset is held by the transmitter alone,
    # so it is lost without a count.
    def reset_rec(self, cycle):
        sync = self.sync_edges
        fall = cycle * PX_PERIOD
        self.loaded = False
        self.beats_done = 0
        self.entries = [entry for entry in self.entries if not entry["stale"]]
        request = self.rec_edge_after(fall, sync + 1)
        stop = self.px_edge_after(request, sync)
        self.rec_stop_cycle = stop
        self.rec_clear_cycle = stop

        # clear of both pointers, handshake B
        release = self.rec_edge_after(fall, 2)
        hold_done = release + (sync + HOLD_REC) * REC_PERIOD
        acknowledge = (stop + 2) * PX_PERIOD
        grant = max(hold_done + REC_PERIOD, self.rec_edge_after(acknowledge, sync) + REC_PERIOD)
        request_low = grant + REC_PERIOD
        running = self.px_edge_after(request_low, sync) + 1
        self.rec_ready_cycle = running
        self.reader_blocked = (fall, self.rec_edge_after(running * PX_PERIOD, sync))

    # No count is reported while the clk_px side still runs its own clear.
    def _rec_stop(self, cycle):
        lost = len(self.pending())
        self.entries = []
        self.loaded = False
        self.rec_stop_cycle = None
        if cycle >= self.px_pending_cycle:
            self.lost_pending = (cycle + 1, lost)

    def take_lost(self, cycle):
        """records_lost pulse, as (count) in the cycle it reaches the writer."""
        if self.lost_pending is not None and cycle >= self.lost_pending[0]:
            count = self.lost_pending[1]
            self.lost_pending = None
            return count
        return None


# ----------------------------------------------------------------------------
# Labeler
# ----------------------------------------------------------------------------

class Labeler:
    """Run builder, labeler and blob store, one clk_px cycle a call."""

    row_length = ROW_LENGTH

    def __init__(self, fifo_timing="typical", rec_offset=None):
        self.port = RecordPort(fifo_timing, rec_offset)
        self.cycle = 0
        self.max_queue = 0
        self.trace = None
        self.pushes = None
        self._reset_px_state()

    # ------------------------------------------------------------------------
    # Public interface
    # ------------------------------------------------------------------------

    @property
    def records(self):
        return list(self.port.sent) + self.port.pending()

    def sheet_start(self, min_area, min_peak):
        self._clock(("start", min_area & 0xFFFFF, min_peak & 0xFF))

    def pixel(self, defect, severity):
        self._clock(("pixel", 1 if defect else 0, severity & 0xFF))

    def sheet_end(self):
        self._clock(("end",))

    def word_dropped(self):
        self._clock(("dropped",))

    def idle(self, n):
        while n > 0:
            if self._quiet():
                self._skip(n)
                return
            self._clock(None)
            n -= 1

    def drain(self, limit=1 << 22):
        """Idle until nothing is left to send; returns the cycles used."""
        used = 0
        while not self._quiet() or self.port.busy():
            self._clock(None)
            used += 1
            if used >= limit:
                raise RuntimeError("labeler model did not drain")
        return used

    def rec_ready(self, level):
        self.port.ready_level = bool(level)

    def rec_drive(self, mode, fraction=128):
        """rec_tready driven as the top-level testbench does, from the next
        cycle's clk_rec edges on; mode is "low", "high" or "random"."""
        if self.port.driver is None:
            self.port.driver = ReadyDriver()
            self.port.ready_level = False
        self.port.driver.mode = mode
        self.port.driver.fraction = fraction

    def reset_px(self):
        self.port.reset_px(self.cycle)
        self._reset_px_state()

    def reset_rec(self):
        self.port.reset_rec(self.cycle)

    # ------------------------------------------------------------------------
    # State after a clk_px reset
    # ------------------------------------------------------------------------

    def _reset_px_state(self):
        # run builder
        self.x = 0
        self.y = 0
        self.run_open = False
        self.run_stored = False
        self.run_index = 0
        self.run_start = 0
        self.run_area = 0
        self.run_sum = 0
        self.run_peak = 0
        self.run_count = 0
        self.runs_out = None

        # input control and stream counters
        self.labeling = False
        self.summary_pending = False
        self.words_dropped = 0
        self.runs_over_limit = 0
        self.sheets_unlabeled = 0
        self.summary_stream = None
        self.min_area = 1
        self.min_peak = 0

        # walk
        self.previous_runs = []
        self.current_runs = []
        self.head = 0
        self.touched = []
        self.walk_source = SOURCE_NONE
        self.walk_last_pair = -1
        self.queue = []

        # merge unit
        self.label_map = [[0] * RUNS_PER_ROW, [0] * RUNS_PER_ROW]
        self.entry_valid = [[False] * RUNS_PER_ROW, [False] * RUNS_PER_ROW]
        self.current_half = 0
        self.row = 0
        self.run_label = 0
        self.run_label_valid = False
        self.free = [True] * LABEL_COUNT
        self.candidate = 0
        self.allocated_before = False
        self.next_item = None
        self.lookup_item = None
        self.merge_item = None
        self.flush_labels = None
        self.flush_done = False

        # blob store
        self.operation = None
        self.compute_line = [None, None]
        self.records_memory = {}
        self.accumulator = None
        self.waiting = []
        self.store_events = None
        self.send_busy = False
        self.output = None
        self.runs_no_label = 0
        self.blobs_sent = 0
        self.blobs_suppressed = 0
        self.records_lost = 0

    # ------------------------------------------------------------------------
    # Idle fast path
    # ------------------------------------------------------------------------

    def _quiet(self):
        return (self.runs_out is None and not self.queue and self.next_item is None
                and self.lookup_item is None and self.merge_item is None and self.store_events is None and self.operation is None
                and self.compute_line == [None, None] and not self.waiting
                and not self.send_busy and self.output is None
                and not (self.summary_pending and self.flush_done)
                and self.port.settled(self.cycle))

    def _skip(self, n):
        self.candidate = next((label for label in range(LABEL_COUNT) if self.free[label]), None)
        self.allocated_before = False
        end = self.cycle + n
        while self.cycle < end:
            if not self.port.busy():
                self.cycle = end
                self.port.skip_edges(end * PX_PERIOD)
                return
            self.port.advance(self.cycle)
            self.cycle += 1

    # ------------------------------------------------------------------------
    # One clk_px cycle
    # ------------------------------------------------------------------------

    def _clock(self, event):
        cycle = self.cycle
        free_now = list(self.free)
        frees = []

        # record port and FIFO
        self.port.advance(cycle)
        lost = self.port.take_lost(cycle)
        ready = self.port.ready(cycle)
        if self.trace is not None:
            self.trace.append((cycle, ready, lost))
        busy_next = self.send_busy
        output_next = self.output
        summary_taken = False
        if self.output is not None and ready:
            beats, user, label = self.output
            self.port.push(cycle, beats, user)
            if self.pushes is not None:
                self.pushes.append((cycle, beats, user))
            output_next = None
            busy_next = False
            if user:
                summary_taken = True
                self.flush_done = False
            else:
                frees.append(label)

        # blob store compute stage; retirement outcomes leave through a
        # register, so they act one cycle later
        pushes = []
        if self.store_events is not None:
            kind, label = self.store_events
            if kind == "push":
                pushes.append(label)
                self.blobs_sent = saturate(self.blobs_sent + 1, COUNT16_LIMIT)
            else:
                frees.append(label)
                self.blobs_suppressed = saturate(self.blobs_suppressed + 1, COUNT16_LIMIT)
        events_next = None
        computing = self.compute_line[1]
        if computing is not None:
            loaded, events_next = self._compute(computing)
            if loaded is not None:
                output_next = loaded

        # blob store issue stage
        issued = self.operation
        if issued is None and not self.send_busy and self.output is None:
            if self.waiting:
                label = self.waiting.pop(0)
                issued = ("send", label)
                busy_next = True
            elif (self.summary_pending and self.flush_done and self.compute_line == [None, None]
                  and self.store_events is None):
                output_next = (self._summary_beats(), 1, None)
                busy_next = True
        self.compute_line = [issued, self.compute_line[0]]
        if lost is not None:
            self.records_lost = saturate(self.records_lost + lost, COUNT8_LIMIT)

        # merge unit
        row_copy = self.merge_item is not None and self.merge_item[0] == ROW_END
        operation_next, allocated = self._merge_stage()
        self.operation = operation_next

        # second lookup stage, into the merge register
        row_in_lookup = self.lookup_item is not None and self.lookup_item[0] == ROW_END
        if self.merge_item is None and self.lookup_item is not None:
            self.merge_item = self.lookup_item
            self.lookup_item = None
            self.flush_labels = None

        # first lookup stage; no read while a row end is in the lookup or
        # merge stage, because the previous-row map is copied at its merge
        if (self.lookup_item is None and self.next_item is not None and not row_copy
                and not row_in_lookup):
            self.lookup_item = self.next_item
            self.next_item = None

        # select stage, the next item of the queue head
        if self.next_item is None and self.queue:
            bundle = self.queue[0]
            self.next_item = bundle.pop(0)
            if not bundle:
                self.queue.pop(0)

        # walk on the run builder outputs
        if self.runs_out is not None:
            self._walk(self.runs_out)
        self.max_queue = max(self.max_queue, sum(1 for _ in self.queue))
        if len(self.queue) > ITEM_QUEUE:
            raise RuntimeError("labeler item queue overflow")

        # The FIFO takes the summary at the edge that ends this cycle, so a
        # start of sheet in this cycle still finds it waiting.
        if summary_taken:
            self.summary_pending = False

        # run builder on the stage-38 event
        self.runs_out = self._run_builder(event)

        # free map and next label
        for label in frees:
            self.free[label] = True
        self.allocated_before = allocated is not None
        self.candidate = next((label for label in range(LABEL_COUNT) if free_now[label]), None)
        self.waiting.extend(pushes)
        self.store_events = events_next
        self.send_busy = busy_next
        self.output = output_next
        self.cycle += 1

    # ------------------------------------------------------------------------
    # Run builder
    # ------------------------------------------------------------------------

    def _run_builder(self, event):
        if event is None:
            return None
        kind = event[0]
        out = {"kind": kind, "x": self.x, "y": self.y, "in_run": False, "row_last": False,
               "end": None, "over": False}
        if kind == "start":
            out["min_area"] = event[1]
            out["min_peak"] = event[2]
            self.x = 0
            self.y = 0
            self.run_open = False
            self.run_count = 0
        elif kind == "end":
            if self.run_open:
                out["end"] = self._close_run(self.x - 1)
        elif kind == "pixel":
            defect, severity = event[1], event[2]
            if defect:
                if not self.run_open:
                    self.run_open = True
                    self.run_stored = self.run_count < RUNS_PER_ROW
                    self.run_index = self.run_count
                    out["over"] = not self.run_stored
                    self.run_count = min(self.run_count + 1, RUNS_PER_ROW)
                    self.run_start = self.x
                    self.run_area = 0
                    self.run_sum = 0
                    self.run_peak = 0
                self.run_area += 1
                self.run_sum += severity
                self.run_peak = max(self.run_peak, severity)
                out["in_run"] = self.run_stored
            elif self.run_open:
                out["end"] = self._close_run(self.x - 1)
            if self.x == self.row_length - 1:
                out["row_last"] = True
                if self.run_open:
                    out["end"] = self._close_run(self.x)
                self.x = 0
                self.y = (self.y + 1) & 0xFFF
                self.run_count = 0
            else:
                self.x += 1
        return out

    def _close_run(self, last):
        self.run_open = False
        if not self.run_stored:
            return None
        return {"index": self.run_index, "start": self.run_start, "end": last,
                "area": self.run_area, "sum": self.run_sum, "peak": self.run_peak, "y": self.y}

    # ------------------------------------------------------------------------
    # Input control and overlap walk
    # ------------------------------------------------------------------------

    def _walk(self, out):
        kind = out["kind"]
        if kind == "dropped":
            self.words_dropped = saturate(self.words_dropped + 1, COUNT16_LIMIT)
        if out["over"]:
            self.runs_over_limit = saturate(self.runs_over_limit + 1, COUNT16_LIMIT)

        if kind == "start":
            if self.summary_pending:
                self.sheets_unlabeled = saturate(self.sheets_unlabeled + 1, COUNT8_LIMIT)
                return
            self.labeling = True
            self.min_area = out["min_area"]
            self.min_peak = out["min_peak"]
            self.previous_runs = []
            self.current_runs = []
            self.head = 0
            self.touched = []
            self.walk_source = SOURCE_NONE
            self.walk_last_pair = -1
            return

        if not self.labeling:
            return

        items = []
        if kind == "pixel":
            x = out["x"]
            previous = self.previous_runs

            # pass the head run
            if self.head < len(previous) and x >= previous[self.head][1] + 2:
                if not self.touched[self.head]:
                    items.append((PASS, self.head))
                self.head += 1

            # overlaps of this pixel
            if out["in_run"]:
                for index in (self.head, self.head + 1):
                    if index >= len(previous) or index <= self.walk_last_pair:
                        continue
                    start, end = previous[index]
                    if start - 1 <= x <= end + 1:
                        self.touched[index] = True
                        if self.walk_source is SOURCE_NONE:
                            self.walk_source = index
                        else:
                            # a merge from a previous-row run names two
                            # neighbours, which the design reads as one pair
                            if self.walk_source != SOURCE_RUN and index != self.walk_source + 1:
                                raise RuntimeError("merge of runs that are not neighbours")
                            items.append((MERGE, self.walk_source, index))
                            self.walk_source = SOURCE_RUN
                        self.walk_last_pair = index

        if out["end"] is not None:
            run = out["end"]
            items.append((END, run["index"], self.walk_source, run))
            self.current_runs.append((run["start"], run["end"]))
            self.walk_source = SOURCE_NONE
            self.walk_last_pair = -1

        if kind == "pixel" and out["row_last"]:
            if len(self.previous_runs) - self.head > 1:
                raise RuntimeError("walk behind at the end of a row")
            if self.head < len(self.previous_runs):
                if not self.touched[self.head]:
                    items.append((PASS, self.head))
                self.head += 1
            items.append((ROW_END,))
            self.previous_runs = self.current_runs
            self.current_runs = []
            self.head = 0
            self.touched = [False] * len(self.previous_runs)

        if kind == "end":
            items.append((SHEET_END,))
            self.labeling = False
            self.summary_pending = True
            self.flush_done = False
            self.summary_stream = (self.words_dropped, self.runs_over_limit, self.sheets_unlabeled)
            self.words_dropped = 0
            self.runs_over_limit = 0
            self.sheets_unlabeled = 0

        if items:
            self.queue.append(items)

    # ------------------------------------------------------------------------
    # Merge unit
    # ------------------------------------------------------------------------

    def _previous_entry(self, index):
        half = 1 - self.current_half
        return self.entry_valid[half][index], self.label_map[half][index]

    def _source_label(self, source):
        if source is SOURCE_NONE:
            return False, 0
        if source == SOURCE_RUN:
            return self.run_label_valid, self.run_label
        return self._previous_entry(source)

    def _relabel(self, loser, winner):
        for half in (0, 1):
            row = self.label_map[half]
            for index in range(RUNS_PER_ROW):
                if row[index] == loser:
                    row[index] = winner
        if self.run_label == loser:
            self.run_label = winner

    def _matches(self, half, label):
        valid = self.entry_valid[half]
        row = self.label_map[half]
        return [index for index in range(RUNS_PER_ROW) if valid[index] and row[index] == label]

    def _merge_stage(self):
        item = self.merge_item
        if item is None:
            return None, None
        kind = item[0]
        operation = None
        allocated = None
        done = True

        if kind == MERGE:
            first_valid, first = self._source_label(item[1])
            second_valid, second = self._previous_entry(item[2])
            if first_valid and second_valid and first != second:
                winner = min(first, second)
                loser = max(first, second)
                self._relabel(loser, winner)
                self.free[loser] = True
                self.run_label = winner
                self.run_label_valid = True
                operation = ("fold", loser)
            elif first_valid:
                self.run_label = first
                self.run_label_valid = True
            elif second_valid:
                self.run_label = second
                self.run_label_valid = True
            else:
                self.run_label_valid = False

        elif kind == END:
            index, source, run = item[1], item[2], item[3]
            label_valid, label = self._source_label(source)
            new = False
            if not label_valid and self.allocated_before:
                # the candidate is one cycle old, so a second allocation in
                # a row waits a cycle
                return None, None
            if not label_valid:
                if self.candidate is not None:
                    label = self.candidate
                    allocated = label
                    self.free[label] = False
                    new = True
                    label_valid = True
                else:
                    self.runs_no_label = saturate(self.runs_no_label + 1, COUNT16_LIMIT)
            if label_valid:
                self.label_map[self.current_half][index] = label
                self.entry_valid[self.current_half][index] = True
                record = (run["start"], run["end"], run["y"], run["peak"], run["area"], run["sum"])
                operation = ("commit", label, new, record)
            self.run_label_valid = False

        elif kind == PASS:
            index = item[1]
            valid, label = self._previous_entry(index)
            if valid:
                half = 1 - self.current_half
                self.entry_valid[half][index] = False
                if not self._matches(half, label):
                    operation = ("retire", label, (self.row - 1) & 0xFFF)

        elif kind == ROW_END:
            self.current_half = 1 - self.current_half
            self.entry_valid[self.current_half] = [False] * RUNS_PER_ROW
            self.row = (self.row + 1) & 0xFFF

        elif kind == SHEET_END:
            # first cycle takes the labels in use, then one label a cycle
            if self.flush_labels is None:
                self.flush_labels = [label for label in range(LABEL_COUNT) if not self.free[label]]
                done = False
            elif self.flush_labels:
                label = self.flush_labels.pop(0)
                in_current = self._matches(self.current_half, label)
                in_previous = self._matches(1 - self.current_half, label)
                if in_current or in_previous:
                    y_max = self.row if in_current else (self.row - 1) & 0xFFF
                    operation = ("retire", label, y_max)
                done = not self.flush_labels
            if done:
                self.entry_valid = [[False] * RUNS_PER_ROW, [False] * RUNS_PER_ROW]
                self.row = 0
                self.run_label_valid = False
                self.flush_done = True

        if done:
            self.merge_item = None
        return operation, allocated

    # ------------------------------------------------------------------------
    # Blob store
    # ------------------------------------------------------------------------

    def _compute(self, operation):
        """One operation in the compute stage; returns (record port load,
        retirement outcome)."""
        kind = operation[0]
        label = operation[1]
        if kind == "fold":
            self.accumulator = combine(self.accumulator, self.records_memory[label][1])
        elif kind == "commit":
            new, run = operation[2], operation[3]
            base = None if new else self.records_memory[label][1]
            self.records_memory[label] = ("internal", combine(combine(base, self.accumulator), run))
            self.accumulator = None
        elif kind == "retire":
            y_max = operation[2]
            record = self.records_memory[label][1]
            self.records_memory[label] = ("output", output_words(record, y_max))
            if record[4] >= self.min_area and record[3] >= self.min_peak:
                return None, ("push", label)
            return None, ("suppress", label)
        elif kind == "send":
            return (self.records_memory[label][1], 0, label), None
        return None, None

    def _summary_beats(self):
        words, over, unlabeled = self.summary_stream
        beat0 = self.blobs_sent | (self.blobs_suppressed << 16)
        beat1 = self.runs_no_label | (over << 16)
        beat2 = words | (self.records_lost << 16) | (unlabeled << 24)
        self.blobs_sent = 0
        self.blobs_suppressed = 0
        self.runs_no_label = 0
        self.records_lost = 0
        return beat0, beat1, beat2
