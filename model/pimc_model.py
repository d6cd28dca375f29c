# ---------------------------------------------------------------------------
# pimc_model.py  Dharwad-PIMC bit-exact reference model
# ---------------------------------------------------------------------------

import bisect
import heapq
import itertools

from model.arithmetic import (RECIP_SEED, conj_product, pack_sample, product, product_conj,
                              recip, rnd, rnd_sat, sat, signed, unpack_sample)
from model.branch import (Branch, Record, corrected_output, estimate, nlms_increments,
                          nlms_update, step_gain, tap_energy, tap_vector)
from model.spine import Spine, basis_term, project, term_delay
from model.tracker import (TrackerParameters, TrackerResult, normalize_snapshot, p_full,
                           tracker_update)

__all__ = [
    "PimcModel", "RECIP_SEED", "Record", "TrackerParameters", "TrackerResult", "basis_term",
    "conj_product", "corrected_output", "estimate", "nlms_increments", "nlms_update",
    "normalize_snapshot", "pack_sample", "product", "product_conj", "project", "recip", "rnd",
    "rnd_sat", "sat", "signed", "step_gain", "tap_energy", "tap_vector", "term_delay",
    "tracker_update", "unpack_sample",
]

BRANCHES = 8

# ---------------------------------------------------------------------------
# Reference edges, in rising clk edges
# ---------------------------------------------------------------------------

BROADCAST_DELAY = 24
ESTIMATE_READ = 2
RECORD_DELAY = 18
RX_BRANCH_DELAY = 2
UPDATE_DELAY = 6
OUTPUT_DELAY = 6
RESET_DELAY = 3
RELEASE_DELAY = 4

# An update lands at the latest end allowed (snapshot complete at E0 + 13, then 240 cycles).
# Reads and tracker commands inside that window depend on the implementation's schedule.
TRACKER_DONE = 13 + 240

# Step 66 of an update, which ends at edge E0 + 81, reads BETA and DEN_MIN, and step 99, which
# ends at E0 + 114, reads INV_BETA for all ten P' entries. A write done at the edge before the
# step's last applies to that update and a later one to the next.
PARAMETER_READS = ((15 + 66, ("beta", "den_min")), (15 + 99, ("inv_beta",)))

# ---------------------------------------------------------------------------
# Order of events on one edge
# ---------------------------------------------------------------------------

# Register writes come after samples, so a write applies from the next sample. A coefficient
# write comes before a CLEAR at B0, which zeroes it, and before the estimate read.

RESET = 0
TRACKER_END = 1
TRACKER_READ = 2
TX_CAPTURE = 3
COEFFICIENT_WRITE = 4
BROADCAST = 5
ESTIMATE = 6
RECORD_LATCH = 7
RX_CAPTURE = 8
RX_TAKE = 9
OUTPUT = 10
REGISTER_WRITE = 11


class PimcModel:
    def __init__(self, taps=4):
        self.taps = taps
        self.spine = Spine()
        self.branches = [Branch(taps) for _ in range(BRANCHES)]
        self.queue = []
        self.sequence = itertools.count()
        self.frontier = -1
        self.windows = []
        self.outputs = []

    # -----------------------------------------------------------------------
    # External events
    # -----------------------------------------------------------------------

    def tx(self, edge, words):
        if len(words) != 8:
            raise ValueError("a TX sample has eight antenna words")
        self._external(edge, TX_CAPTURE, self._tx_capture, [word & 0xFFFFFFFF for word in words])

    def tx_mismatch(self, edge):
        self._external(edge, TX_CAPTURE, self._tx_mismatch)

    def rx(self, edge, branch, word):
        if not 0 <= branch < BRANCHES:
            raise ValueError(f"branch {branch} outside 0 to 7")
        self._external(edge, RX_CAPTURE, self._rx_capture, branch, word & 0xFFFFFFFF)

    def write(self, edge, target, address, data):
        self._external(edge, REGISTER_WRITE, self._register_write, target, address & 0xFF, data)

    # A read sees every event of its own edge, so it returns what the register holds after it.
    def read(self, edge, target, address):
        self._run(edge)
        if target == 0:
            return self.spine.read(address & 0xFF)
        if 1 <= target <= BRANCHES:
            return self.branches[target - 1].read(address & 0xFF)
        return 0

    # Bits that the implementation's own schedule decides: tracker results before the update's
    # latest end, and a branch's coefficients and update count while an update is written.
    def read_mask(self, edge, target, address):
        self._run(edge)
        if target == 0:
            return self.spine.defined_bits(address & 0xFF)
        if 1 <= target <= BRANCHES:
            return self.branches[target - 1].defined_bits(address & 0xFF, edge)
        return 0xFFFFFFFF

    # Give the reset before anything is read past edge j + 2, so that no sample of the reset
    # window has been taken yet.
    def reset_clk(self, first_low, first_high):
        start = first_low + RESET_DELAY
        if first_high <= first_low:
            raise ValueError("rst_n must be sampled high after it falls")
        if start <= self.frontier:
            raise ValueError(f"reset at edge {start} is behind processed edge {self.frontier}")
        self.windows.append((start, first_high + RELEASE_DELAY))
        self._schedule(start, RESET, self._reset, internal=False)

    def finish(self):
        self._run(None)
        return list(self.outputs)

    def outputs_until(self, edge):
        self._run(edge)
        return self.outputs[:bisect.bisect_right(self.outputs, (edge, BRANCHES))]

    # -----------------------------------------------------------------------
    # Inspection
    # -----------------------------------------------------------------------

    def coefficients(self, branch, edge=None):
        if edge is not None:
            self._run(edge)
        return self.branches[branch].coefficients()

    def tracker_state(self, edge=None):
        if edge is not None:
            self._run(edge)
        spine = self.spine
        return {
            "W": [list(row) for row in spine.W],
            "P": p_full(spine.P),
            "active_bank": spine.active_bank,
            "banks": [list(word) for word in spine.words],
            "running": spine.running,
            "flip_pending": spine.flip_pending,
            "update": spine.update,
        }

    def record(self, branch, edge=None):
        if edge is not None:
            self._run(edge)
        return self.branches[branch].record

    # -----------------------------------------------------------------------
    # Event queue
    # -----------------------------------------------------------------------

    def _schedule(self, edge, order, action, *arguments, internal=True):
        heapq.heappush(self.queue, (edge, order, next(self.sequence), internal, action, arguments))

    def _external(self, edge, order, action, *arguments):
        if edge < self.frontier:
            raise ValueError(f"event at edge {edge} is behind processed edge {self.frontier}")
        self._schedule(edge, order, action, *arguments, internal=False)

    def _run(self, limit):
        while self.queue and (limit is None or self.queue[0][0] <= limit):
            edge, _, _, _, action, arguments = heapq.heappop(self.queue)
            self.frontier = edge
            action(edge, *arguments)
        if limit is not None:
            self.frontier = max(self.frontier, limit)

    def _in_reset(self, edge):
        return any(start <= edge <= end for start, end in self.windows)

    # -----------------------------------------------------------------------
    # Reset
    # -----------------------------------------------------------------------

    def _reset(self, edge):
        self.queue = [event for event in self.queue if not event[3]]
        heapq.heapify(self.queue)
        self.spine.reset()
        for branch in self.branches:
            branch.reset()

    # -----------------------------------------------------------------------
    # Spine events
    # -----------------------------------------------------------------------

    def _tx_mismatch(self, edge):
        if not self._in_reset(edge):
            self.spine.mismatch()

    def _tx_capture(self, edge, words):
        if self._in_reset(edge) or not self.spine.accept(edge):
            return

        _, _, streams, snapshot = self.spine.process(words)
        self._schedule(edge + BROADCAST_DELAY, BROADCAST, self._broadcast, streams)

        if snapshot is not None:
            update = self.spine.begin_update(snapshot)
            for step, fields in PARAMETER_READS:
                self._schedule(edge + step, TRACKER_READ, self._tracker_read, (update, fields))
            self._schedule(edge + TRACKER_DONE, TRACKER_END, self._tracker_end, update)

    def _tracker_read(self, edge, read):
        self.spine.read_parameters(*read)

    def _tracker_end(self, edge, update):
        self.spine.end_update(update)

    def _register_write(self, edge, target, address, data):
        if self._in_reset(edge):
            return
        if target == 0:
            self.spine.write(address, data)
        elif 1 <= target <= BRANCHES:
            self.branches[target - 1].write(address, data)

    # -----------------------------------------------------------------------
    # Branch events
    # -----------------------------------------------------------------------

    def _broadcast(self, edge, streams):
        records = [branch.broadcast(edge, streams) for branch in self.branches]
        self._schedule(edge + ESTIMATE_READ, ESTIMATE, self._estimate, records)
        self._schedule(edge + RECORD_DELAY, RECORD_LATCH, self._latch, records)

    def _estimate(self, edge, records):
        for branch, record in zip(self.branches, records):
            branch.finish_estimate(record)

    def _latch(self, edge, records):
        for branch, record in zip(self.branches, records):
            branch.latch(record)

    def _rx_capture(self, edge, branch, word):
        if self._in_reset(edge):
            return
        self._schedule(edge + RX_BRANCH_DELAY, RX_TAKE, self._rx_take, branch, word, edge)

    def _rx_take(self, edge, branch, word, capture):
        output, update = self.branches[branch].take(word)
        self._schedule(capture + OUTPUT_DELAY, OUTPUT, self._output, branch, output)
        if update is not None:
            self._schedule(edge + UPDATE_DELAY, COEFFICIENT_WRITE, self._coefficient_write,
                           branch, update)

    def _coefficient_write(self, edge, branch, update):
        self.branches[branch].write_coefficients(edge, update)

    def _output(self, edge, branch, word):
        bisect.insort(self.outputs, (edge, branch, word))
