#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py  Scenario generator for the top-level testbench
# ---------------------------------------------------------------------------

import argparse
import cmath
import dataclasses
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model.pimc_model import PimcModel, pack_sample, product, tracker_update, unpack_sample  # noqa: E402

# ---------------------------------------------------------------------------
# Clocks, as the bench drives them
# ---------------------------------------------------------------------------

PERIOD_NS = 1.01725
REG_PERIOD_NS = 8.138
REG_PHASE_NS = 3.509513
REG_DRIVE_NS = 0.300

SAMPLE = 16
QUIET = 300
OPERATION_EDGES = 112
MINIMUM_RESET_EDGES = 32
MINIMUM_RESET_REG_CYCLES = 4

# The eighth snapshot term leaves the basis former at E0 + 13. An update
# requests its flip 158 steps later, and a skipped one ends at step 62.
SNAPSHOT_DONE = 13
UPDATE_STEPS = 158
SKIP_STEPS = 62

# ---------------------------------------------------------------------------
# Record kinds and flags, as in the bench package
# ---------------------------------------------------------------------------

OP_HEADER = 0x01
OP_LABEL = 0x02
OP_RESET = 0x03
OP_WRITE = 0x10
OP_READ = 0x11
OP_XFER_RESET = 0x12
OP_END = 0xFF

FLAG_AFTER_RESET = 1 << 0
FLAG_OUTCOME = 1 << 1
FLAG_ID_CHECK = 1 << 2
FLAG_TRACKER = 1 << 3
FLAG_HOLD = 1 << 4
FLAG_CUT = 1 << 5

RESET_CLK = 1
RESET_REG = 2
RESET_BOTH = 3

HEADER_WORKLOAD = 1 << 0
HEADER_TEST_MODE = 1 << 1

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

SPINE = 0

ID = 0x00
STATUS = 0x01
COMMAND = 0x02
COARSE_DELAY = 0x03
BETA = 0x04
INV_BETA = 0x05
P0 = 0x06
P_MAX = 0x07
YY_MIN = 0x08
DEN_MIN = 0x09
TRACKER_CYCLES = 0x0A
SAMPLE_COUNT = 0x0B
UPDATE_COUNT = 0x0C
INDEX = 0x10
TERM_DELAY = 0x18
PROJ = 0x20

COMMIT = 1 << 0
START = 1 << 1
STOP = 1 << 2
FLIP = 1 << 3

CONTROL = 0x01
BRANCH_COMMAND = 0x02
REFLECTION_DELAY = 0x03
MU = 0x04
DELTA = 0x05
BRANCH_STATUS = 0x06
BRANCH_SAMPLES = 0x07
BRANCH_UPDATES = 0x08
COEF = 0x40

P_SCALED = 1 << 6
UPDATE_SKIPPED = 1 << 7


def branch_target(branch):
    return branch + 1


def q24(value):
    return int(round(value * (1 << 24))) & 0xFFFFFFFF


def index_entry(a, b, c, offset):
    return (a & 7) | ((b & 7) << 4) | ((c & 7) << 8) | ((offset & 0x1F) << 16)


def coefficient(real, imaginary):
    return pack_sample((int(round(real * 16384)), int(round(imaginary * 16384))))


def edge_time(edge):
    return (edge + 1) * PERIOD_NS


def reg_time(index):
    return REG_PHASE_NS + index * REG_PERIOD_NS


def reg_index_after(moment):
    index = max(0, int(math.floor((moment - REG_PHASE_NS) / REG_PERIOD_NS)))
    while reg_time(index) <= moment:
        index += 1
    return index


def first_edge_after(moment):
    edge = max(0, int(math.floor(moment / PERIOD_NS)) - 2)
    while edge_time(edge) <= moment:
        edge += 1
    return edge


def host_index(edge):
    """reg_clk edge after which the host raises a request that is due at a clk edge."""
    index = max(0, int(math.floor((edge_time(edge) - REG_DRIVE_NS - REG_PHASE_NS) / REG_PERIOD_NS)))
    while reg_time(index) + REG_DRIVE_NS < edge_time(edge):
        index += 1
    return index


# A request raised after reg_clk edge i is taken by the front end at edge i + 1
# and leaves the clk side's synchronizer at the second clk edge after that. A
# spine register is written two clk edges later, and a COMMAND's START reaches
# the tracker in the cycle that ends five edges later.
def write_edge(index):
    return first_edge_after(reg_time(index + 1)) + 3


def start_edge(index):
    return first_edge_after(reg_time(index + 1)) + 6


# The host ends a transfer ten reg_clk edges after the one that raised reg_req,
# plus the 0 to 2 edges for which it holds reg_req after the acknowledge, in
# turn by transfer. A timed write gets that clk edge as its deadline, so a
# write that starts late fails the run.
def transfer_end(index, transfers):
    return first_edge_after(reg_time(index + 10 + transfers % 3)) - 1


def landing_index(edge, arrival):
    """reg_clk edge whose request lands at a clk edge, or None at other phases."""
    index = host_index(edge - 24)
    while arrival(index) < edge:
        index += 1
    return index if arrival(index) == edge else None


def saturate16(value):
    return max(-32768, min(32767, value))


def quantize(value):
    return (saturate16(int(round(value.real * 32768))), saturate16(int(round(value.imag * 32768))))


def word(value):
    return pack_sample(quantize(value))


# ---------------------------------------------------------------------------
# Signal sources
# ---------------------------------------------------------------------------

class Source:
    """Band-limited complex Gaussian streams, one per antenna."""

    def __init__(self, rng, amplitudes, mixing=None, clip=0.9, taps=(1.0,)):
        self.rng = rng
        self.amplitudes = list(amplitudes)
        self.mixing = mixing
        self.clip = clip
        self.taps = list(taps)
        self.state = [[0j] * len(self.taps) for _ in range(8)]
        self.norm = math.sqrt(sum(tap * tap for tap in self.taps))
        self.scale = 1.0

    def white(self):
        return complex(self.rng.gauss(0, 1), self.rng.gauss(0, 1)) / math.sqrt(2)

    def next(self):
        streams = []
        for antenna in range(8):
            history = self.state[antenna]
            history.pop(0)
            history.append(self.white())
            streams.append(sum(tap * value for tap, value in zip(self.taps, history)) / self.norm)
        if self.mixing is not None:
            streams = [sum(self.mixing[a][s] * streams[s] for s in range(len(self.mixing[a])))
                       for a in range(8)]
        sample = []
        for antenna in range(8):
            value = streams[antenna] * self.amplitudes[antenna] * self.scale
            if abs(value) > self.clip:
                value = value / abs(value) * self.clip
            sample.append(value)
        return sample


class PhaseSource:
    """Every antenna at one magnitude with a random phase."""

    def __init__(self, rng, magnitude):
        self.rng = rng
        self.magnitude = magnitude

    def next(self):
        return [cmath.rect(self.magnitude, self.rng.uniform(0, 2 * math.pi)) for _ in range(8)]


def silent_source():
    class Silent:
        def next(self):
            return [0j] * 8
    return Silent()


# ---------------------------------------------------------------------------
# Scenario
# ---------------------------------------------------------------------------

class Scenario:
    def __init__(self, name, taps, seed, workload=False, test_mode=False):
        self.name = name
        self.taps = taps
        self.rng = random.Random(seed)
        self.workload = workload
        self.test_mode = test_mode
        self.events = []
        self.sequence = 0
        self.ops = []
        self.tx_lines = []
        self.rx_lines = []
        self.cursor = 0
        self.last_sample = -10 ** 9
        self.last_tx = None
        self.tx_stream = []
        self.spine_index = 0
        self.reset_windows = []
        self.pim = None
        self.phases = list(range(8))
        self.rx_branches = list(range(8))
        self.reflection = [1] * 8
        self.coarse = 1
        self.noise = 0.0005
        self.checks = []

        # Initial resets: rst_n sampled high first at edge 41
        self.rst_release = (40, 379)
        self.reg_release = (30, 205)
        self.model_reset(0, 41)
        self.cursor = 60
        self.id_check()

    # -------------------------------------------------------------------
    # Event bookkeeping
    # -------------------------------------------------------------------

    def event(self, edge, action):
        self.events.append((edge, self.sequence, action))
        self.sequence += 1

    def op(self, kind, edge, flags=0, fields=(0, 0, 0, 0, 0, 0), extra=0):
        record = {"kind": kind, "edge": edge, "flags": flags, "fields": list(fields), "extra": extra}
        self.ops.append(record)
        return record

    def label(self, text, edge=None):
        record = self.op(OP_LABEL, self.cursor if edge is None else edge)
        record["text"] = text

    def model_reset(self, first_low, first_high):
        self.reset_windows.append((first_low + 3, first_high + 4))
        self.event(first_low, lambda model: model.reset_clk(first_low, first_high))

    # -------------------------------------------------------------------
    # Register operations in pauses
    # -------------------------------------------------------------------

    def quiet_from(self):
        return max(self.cursor, self.last_sample + QUIET)

    def id_check(self):
        start = self.cursor
        record = self.op(OP_READ, start, fields=(0x100, 0, 0, 0xFFFFFFFF, start + 600, 0),
                         extra=FLAG_ID_CHECK)
        self.read_into(start + 150, 1, ID, record, 2)
        self.cursor = start + 600

    def read_into(self, edge, target, address, record, field, mask_field=3):
        def action(model):
            value = model.read(edge, target, address)
            if value is None:
                record["fields"][field] = 0
                record["fields"][mask_field] = 0
            else:
                record["fields"][field] = value & 0xFFFFFFFF
                record["fields"][mask_field] = 0xFFFFFFFF
        self.event(edge, action)

    def registers(self, operations, text=None):
        """Run writes and reads in one pause, then leave a quiet gap."""
        start = self.quiet_from()
        if text:
            self.label(text, start)
        end = start + OPERATION_EDGES * len(operations) + 120
        reads = []
        for position, operation in enumerate(operations):
            model_edge = start + OPERATION_EDGES * position + 100
            kind, target, address = operation[0], operation[1], operation[2]
            full = (target << 8) | address
            if kind == "w":
                data = operation[3] & 0xFFFFFFFF
                self.op(OP_WRITE, start, fields=(full, data, 0, 0, end, 0))
                self.event(model_edge, lambda model, e=model_edge, t=target, a=address, d=data:
                           model.write(e, t, a, d))
            else:
                flags = operation[3] if len(operation) > 3 else 0
                record = self.op(OP_READ, start, fields=(full, 0, 0, 0, end, 0), extra=flags)
                self.read_into(model_edge, target, address, record, 2)
                reads.append(record)
        self.cursor = end + QUIET
        return reads

    def static_read(self, target, address, not_before, flags=0, text=None):
        """Read a register that traffic does not change, during traffic."""
        if text:
            self.label(text, not_before)
        full = (target << 8) | address
        record = self.op(OP_READ, not_before, fields=(full, 0, 0, 0, not_before + 400, 0), extra=flags)
        self.read_into(not_before + 120, target, address, record, 2)

    def model_probe(self, edge, branch):
        """The update record that branch holds at an edge, for the run's checks."""
        found = {}

        def action(model):
            found["record"] = model.record(branch, edge)
        self.event(edge, action)
        return found

    def command_in_update(self, boundary, data, model_edge, deadline=250, text=None):
        """A tracker command during the update of the snapshot at edge boundary.

        The model defers a command to the latest end of the update, so any
        landing between the snapshot and the next boundary gives one outcome.
        """
        start = boundary + 16
        if text:
            self.label(text, start)
        self.op(OP_WRITE, start, fields=((SPINE << 8) | COMMAND, data, 0, 0, boundary + deadline, 0))
        self.event(model_edge, lambda model: model.write(model_edge, SPINE, COMMAND, data))

    def timed_write(self, edge, address, data, arrival=write_edge, text=None):
        """A spine write during traffic that lands at a clk edge.

        reg_clk runs at exactly eight clk periods, so only one edge in eight
        can be reached, and the phase of the traffic chooses which.
        """
        index = landing_index(edge, arrival)
        assert index is not None, f"no reg_clk edge lands a write at clk edge {edge}"
        start = first_edge_after(reg_time(index - 1) + REG_DRIVE_NS)
        assert host_index(start) == index
        if text:
            self.label(text, start)
        record = self.op(OP_WRITE, start, fields=((SPINE << 8) | address, data, 0, 0, 0, 0))
        record["host_index"] = index
        self.event(edge, lambda model: model.write(edge, SPINE, address, data))

    # -------------------------------------------------------------------
    # Traffic
    # -------------------------------------------------------------------

    def set_pim(self, gains, taps, noise=None):
        self.pim = (gains, taps)
        if noise is not None:
            self.noise = noise

    def traffic(self, count, source, start=None):
        """TX every 16 edges with RX of each branch at its own phase."""
        if start is None:
            if self.last_tx is not None and self.cursor <= self.last_tx + SAMPLE:
                start = self.last_tx + SAMPLE
            else:
                start = max(self.cursor, self.last_sample + 2 * SAMPLE)
        for number in range(count):
            edge = start + SAMPLE * number
            values = source.next()
            self.tx_stream.append(values)
            self.add_tx(edge, [word(value) for value in values])
            position = len(self.tx_stream) - 1
            for branch in self.rx_branches:
                rx_edge = edge + self.phases[branch]
                self.add_rx(rx_edge, branch, self.received(branch, position))
        self.last_tx = start + SAMPLE * (count - 1)
        self.cursor = self.last_tx + SAMPLE
        return start

    def add_tx(self, edge, words, mask=0xFF):
        self.tx_lines.append((edge, mask, list(words)))
        if not any(start <= edge <= end for start, end in self.reset_windows):
            if mask == 0xFF:
                self.spine_index += 1
        if mask == 0xFF:
            self.event(edge, lambda model, e=edge, w=list(words): model.tx(e, w))
        else:
            self.event(edge, lambda model, e=edge: model.tx_mismatch(e))
        self.last_sample = max(self.last_sample, edge)

    def add_rx(self, edge, branch, value):
        packed = pack_sample(quantize(value))
        self.rx_lines.append((edge, branch, packed))
        self.event(edge, lambda model, e=edge, b=branch, w=packed: model.rx(e, b, w))
        self.last_sample = max(self.last_sample, edge)

    def received(self, branch, position):
        value = complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
        if self.pim is None:
            return value
        gains, taps = self.pim
        phase = self.phases[branch]
        record_lag = 2 if phase >= 8 else 3
        for t, tap in enumerate(taps[branch]):
            lag = record_lag + self.reflection[branch] + t + self.coarse
            source_position = position - lag
            if source_position < 0:
                continue
            x = self.tx_stream[source_position]
            for k in range(8):
                a, b, c = k, (k + 1) % 8, (k + 2) % 8
                value += gains[branch][k] * tap * x[a] * x[b] * x[c].conjugate()
        return value

    def pause(self, edges):
        self.cursor = max(self.cursor, self.last_sample) + edges

    def align_index(self, residue, source):
        """Continue traffic until the next sample's index has a residue mod 16."""
        count = (residue - self.spine_index) % 16
        if count:
            self.traffic(count, source)

    # -------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------

    def reset(self, which, assert_edge, fraction, length=MINIMUM_RESET_EDGES, release_fraction=None,
              text=None):
        """A reset asserted a fraction into the cycle after assert_edge."""
        if release_fraction is None:
            release_fraction = fraction
        release_edge = assert_edge + length
        if text:
            self.label(text, assert_edge)
        self.op(OP_RESET, assert_edge, flags=which,
                fields=(0, release_edge, int(fraction * 1024) | (int(release_fraction * 1024) << 16), 0, 0, 0))
        if which & RESET_CLK:
            self.model_reset(assert_edge + 1, release_edge + 1)
        return release_edge

    def transfer_reset(self, which, cycle, fraction, target, address, new, hold, second=0, length=4,
                       text=None):
        """A write whose transfer meets a reset, then the read-back and a restore."""
        start = self.quiet_from()
        if text:
            self.label(text, start)
        full = (target << 8) | address

        # Nominal timing of the bench
        first = 0
        while reg_time(first) + REG_DRIVE_NS < edge_time(start):
            first += 1
        fall = reg_time(first + cycle) + REG_PERIOD_NS * int(fraction * 1024) / 1024.0
        rise = fall + REG_PERIOD_NS * length
        first_low = first_edge_after(fall)
        first_high = first_edge_after(rise)
        settled = first_edge_after(rise + REG_PERIOD_NS * second / 32.0) + 100

        end = settled + 3 * OPERATION_EDGES + 100
        field = which | (cycle << 8) | (int(fraction * 1024) << 16)
        extra = length | (FLAG_HOLD if hold else 0) | (second << 8)
        record = self.op(OP_XFER_RESET, start, fields=(full, new, 0, new, end, field), extra=extra)
        if which & RESET_CLK:
            self.model_reset(first_low, first_high)
        self.op(OP_READ, start, fields=(full, 0, 0, 0, end, 0), extra=FLAG_AFTER_RESET | FLAG_OUTCOME)

        # The model never sees the interrupted write. Its value after the
        # reset is the old value, and the restore write makes both agree.
        restore = self.op(OP_WRITE, start, fields=(full, 0, 0, 0, end, 0))
        check = self.op(OP_READ, start, fields=(full, 0, 0, 0, end, 0))

        def action(model, edge=settled):
            old = model.read(edge, target, address)
            record["fields"][2] = old
            restore["fields"][1] = old
            check["fields"][2] = old
            check["fields"][3] = 0xFFFFFFFF
            model.write(edge + 100, target, address, old)
        self.event(settled, action)
        self.cursor = end + QUIET

    def cut_command(self, boundary, cycle, fraction, first, value, ending, steps=UPDATE_STEPS, text=None):
        """COMMAND with STOP and FLIP during an update, cut by reg_rst_n.

        The access waits for the end of the update of the snapshot at edge
        boundary, and reg_rst_n falls in reg_clk cycle `cycle` of its
        transfer. The update ends after the next request has crossed
        ("cross"), inside the reset ("reset"), or while the host holds its
        request across the reset ("hold"). The accesses after the reset check
        their own data and the stopped tracker.
        """
        start = boundary + 16
        if text:
            self.label(text, start)
        update_end = boundary + SNAPSHOT_DONE + steps
        hold = ending == "hold"

        # Nominal timing of the bench
        first_index = 0
        while reg_time(first_index) + REG_DRIVE_NS < edge_time(start):
            first_index += 1
        fall = reg_time(first_index + cycle) + REG_PERIOD_NS * int(fraction * 1024) / 1024.0
        rise = fall + REG_PERIOD_NS * MINIMUM_RESET_REG_CYCLES
        release_index = reg_index_after(rise)
        taken = first_edge_after(reg_time(first_index + 1)) + 2
        next_taken = first_edge_after(reg_time(release_index + 4)) + 2
        reset_seen = (first_edge_after(fall) + 2, first_edge_after(rise) + 2)

        # The clk side must hold the access when reg_rst_n falls, and the
        # update must end either after the next request has crossed or
        # inside the reset
        assert edge_time(taken) + REG_PERIOD_NS <= fall, "reg_rst_n falls before the COMMAND is taken"
        if ending == "hold":
            assert reset_seen[1] + 8 <= update_end < first_edge_after(reg_time(release_index + 3 + 8)), \
                "the update must end while the request is held"
        elif ending == "cross":
            assert next_taken + 8 <= update_end, "the next request must cross before the update ends"
        else:
            assert reset_seen[0] + 8 <= update_end <= reset_seen[1] - 8, "the update must end in the reset"
        print(f"  {self.name} cycle {cycle}: reg_rst_n at edge {first_edge_after(fall) - boundary}, "
              f"next request at edge {next_taken - boundary}, update end at edge {update_end - boundary}")

        end = boundary + 600
        field = RESET_REG | (cycle << 8) | (int(fraction * 1024) << 16)
        extra = MINIMUM_RESET_REG_CYCLES | FLAG_CUT | (FLAG_HOLD if hold else 0)
        command = (SPINE << 8) | COMMAND
        self.op(OP_XFER_RESET, start, fields=(command, STOP | FLIP, 0, 0, end, field), extra=extra)
        self.event(boundary + 60, lambda model: model.write(boundary + 60, SPINE, COMMAND, STOP | FLIP))

        # The first access is raised at the first functional reg_clk edge,
        # the later ones after a pause in which reg_ack must stay low
        identity = [("r", ID)]
        written = [("w", COARSE_DELAY, value), ("r", COARSE_DELAY)]
        accesses = identity + written if first == "read" else written + identity
        accesses.append(("r", STATUS))
        records = []
        for position, access in enumerate(accesses):
            op_edge = start if position == 0 else boundary + 220 + 40 * position
            model_edge = boundary + 300 + 20 * position
            flags = FLAG_AFTER_RESET if position == 0 else 0
            full = (SPINE << 8) | access[1]
            if access[0] == "w":
                self.op(OP_WRITE, op_edge, fields=(full, access[2], 0, 0, end, 0), extra=flags)
                self.event(model_edge, lambda model, e=model_edge, a=access[1], d=access[2]:
                           model.write(e, SPINE, a, d))
            else:
                record = self.op(OP_READ, op_edge, fields=(full, 0, 0, 0, end, 0), extra=flags)
                self.read_into(model_edge, SPINE, access[1], record, 2)
                records.append(record)
        self.cursor = end
        return records

    # -------------------------------------------------------------------
    # Output
    # -------------------------------------------------------------------

    def build(self):
        model = PimcModel(taps=self.taps)
        for edge, _, action in sorted(self.events, key=lambda item: (item[0], item[1])):
            action(model)
        self.outputs = model.finish()
        self.model = model
        for check in self.checks:
            check(self)
        return self.outputs

    def write_files(self, directory):
        end_edge = max([self.cursor, self.last_sample] + [edge for edge, _, _ in self.outputs]) + 400
        base = os.path.join(directory, self.name)

        header = self.op_line(OP_HEADER, 0, 0, [self.taps, end_edge, self.rst_release[0], self.reg_release[0],
                                              self.rst_release[1] | (self.reg_release[1] << 16),
                                              (HEADER_WORKLOAD if self.workload else 0)
                                              | (HEADER_TEST_MODE if self.test_mode else 0)], 0)
        lines = [header]
        transfers = 0
        for record in sorted(self.ops, key=lambda item: item["edge"]):
            if record["kind"] == OP_LABEL:
                lines += self.label_lines(record["edge"], record["text"])
            else:
                if "host_index" in record:
                    record["fields"][4] = transfer_end(record["host_index"], transfers)
                if record["kind"] in (OP_WRITE, OP_READ, OP_XFER_RESET):
                    transfers += 1
                fields = record["fields"][:6]
                lines.append(self.op_line(record["kind"], record["flags"], record["edge"], fields, record["extra"]))
        lines.append(self.op_line(OP_END, 0, 0xFFFFFFFF, [0] * 6, 0))
        with open(base + ".ops.hex", "w") as handle:
            handle.write("\n".join(lines) + "\n")

        with open(base + ".tx.hex", "w") as handle:
            for edge, mask, words in sorted(self.tx_lines, key=lambda item: item[0]):
                handle.write(f"{mask:02x}{edge:08x}" + "".join(f"{value:08x}" for value in reversed(words)) + "\n")
            handle.write("00ffffffff" + "0" * 64 + "\n")

        with open(base + ".rx.hex", "w") as handle:
            for edge, branch, value in sorted(self.rx_lines, key=lambda item: (item[0], item[1])):
                handle.write(f"{edge:08x}{branch:02x}{value:08x}\n")
            handle.write("ffffffff0000000000\n")

        with open(base + ".out.hex", "w") as handle:
            for edge, branch, value in self.outputs:
                handle.write(f"{edge:08x}{branch:02x}{value:08x}\n")
            handle.write("ffffffff0000000000\n")
        return end_edge

    @staticmethod
    def op_line(kind, flags, edge, fields, extra):
        text = f"{kind:02x}{flags:02x}{edge & 0xFFFFFFFF:08x}"
        text += "".join(f"{value & 0xFFFFFFFF:08x}" for value in fields)
        return text + f"{extra & 0xFFFF:04x}"

    @staticmethod
    def label_lines(edge, text):
        """Text in pieces of 26 characters, each but the last flagged as continued."""
        payload = text.encode("ascii")
        pieces = [payload[start:start + 26] for start in range(0, len(payload), 26)]
        lines = []
        for number, piece in enumerate(pieces):
            continued = 1 if number + 1 < len(pieces) else 0
            lines.append(f"{OP_LABEL:02x}{continued:02x}{edge:08x}" + piece.ljust(26, b"\0").hex())
        return lines


# ---------------------------------------------------------------------------
# Shared pieces of several runs
# ---------------------------------------------------------------------------

def realistic_source(rng, scale=1.0):
    amplitudes = [0.42, 0.40, 0.38, 0.36, 0.30, 0.14, 0.12, 0.12]
    source = Source(rng, amplitudes)
    source.scale = scale
    return source


def residual_db(outputs):
    powers = []
    for _, _, packed in outputs:
        real, imaginary = unpack_sample(packed)
        powers.append(real * real + imaginary * imaginary)
    quarter = len(powers) // 4
    first = sum(powers[:quarter]) / quarter / 2 ** 30
    last = sum(powers[-quarter:]) / quarter / 2 ** 30
    return 10 * math.log10(first + 1e-30), 10 * math.log10(last + 1e-30)


def random_pim(rng, taps, strength=1.0):
    """Products of the four strongest terms, the others 20 dB down."""
    gains = []
    shapes = []
    for _ in range(8):
        gains.append([strength * (1.0 if k < 4 else 0.1) * cmath.rect(rng.uniform(0.5, 1.0), rng.uniform(0, 2 * math.pi))
                      for k in range(8)])
        shape = [cmath.rect(0.8 ** t, rng.uniform(0, 2 * math.pi)) for t in range(taps)]
        shapes.append(shape)
    return gains, shapes


def static_address(rng):
    """A register that traffic never changes, for reads during traffic."""
    choices = [(SPINE, ID), (SPINE, COARSE_DELAY), (SPINE, BETA), (SPINE, P0), (SPINE, INDEX + 3)]
    for branch in range(8):
        choices += [(branch_target(branch), MU), (branch_target(branch), REFLECTION_DELAY),
                    (branch_target(branch), DELTA), (branch_target(branch), ID)]
    return rng.choice(choices)


def random_configuration(scenario):
    rng = scenario.rng
    operations = []
    for branch in range(8):
        operations.append(("w", branch_target(branch), MU, rng.choice([0x0800, 0x1000, 0x2000, 0x3000])))
        operations.append(("w", branch_target(branch), REFLECTION_DELAY, rng.randint(1, 40)))
    operations.append(("w", SPINE, COARSE_DELAY, rng.randint(1, 20)))
    for k in range(0, 8, 3):
        operations.append(("w", SPINE, INDEX + k, index_entry(rng.randrange(8), rng.randrange(8),
                                                           rng.randrange(8), rng.randrange(16))))
    operations.append(("w", SPINE, COMMAND, COMMIT))
    return operations


def proj_sample():
    """One coefficient of every term in both banks."""
    return [("r", SPINE, PROJ + 4 * word + word % 4) for word in range(16)]


def register_sweep(taps, branches=range(8), coefficients=(0,), projection=True):
    operations = [("r", SPINE, address) for address in range(0x00, 0x0D) if address != COMMAND]
    operations += [("r", SPINE, address) for address in range(INDEX, INDEX + 16)]
    if projection:
        operations += [("r", SPINE, PROJ + 4 * word + j) for word in range(16) for j in (0, 1 + word % 3)]
    operations += [("r", SPINE, 0x0D), ("r", SPINE, 0x60), ("r", SPINE, 0xFF), ("r", 9, 0x00), ("r", 15, 0x01)]
    for branch in branches:
        target = branch_target(branch)
        operations += [("r", target, address) for address in range(0x00, 0x0A) if address != BRANCH_COMMAND]
        if branch in coefficients:
            operations += [("r", target, address) for address in range(COEF, COEF + 8 * taps)]
        else:
            operations += [("r", target, COEF + 2 * branch), ("r", target, COEF + 8 * taps - 1 - branch)]
        operations.append(("r", target, COEF + 8 * taps))
    return operations


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def run_workload(taps):
    scenario = Scenario("workload", taps, seed=11, workload=True)
    rng = scenario.rng
    scenario.phases = [0, 1, 2, 3, 4, 5, 6, 7]
    scenario.set_pim(*random_pim(rng, taps), noise=0.0003)
    scenario.pause(400)
    scenario.label("DR-01 tracker running from reset with no host writes, DR-05 RX phases 0 to 7")
    scenario.traffic(2000, realistic_source(rng))
    scenario.registers([("r", SPINE, TRACKER_CYCLES, FLAG_TRACKER), ("r", SPINE, UPDATE_COUNT),
                        ("r", SPINE, SAMPLE_COUNT), ("r", SPINE, STATUS)]
                       + proj_sample()
                       + [("r", branch_target(branch), BRANCH_UPDATES) for branch in range(8)]
                       + [("r", branch_target(branch), COEF + 3 * branch) for branch in range(8)],
                       text="tracker and coefficient read-back")

    def check(scenario):
        first, last = residual_db(scenario.outputs)
        print(f"  workload residual {first:.1f} dBFS to {last:.1f} dBFS ({first - last:.1f} dB)")
        assert first - last >= 11, "the workload does not converge enough to test"
        state = scenario.model.tracker_state()
        assert scenario.model.read(10 ** 9, SPINE, UPDATE_COUNT) > 50
        print(f"  updates {scenario.model.read(10 ** 9, SPINE, UPDATE_COUNT)}, active bank {state['active_bank']}")
    scenario.checks.append(check)
    return scenario


def run_phases(taps):
    scenario = Scenario("phases", taps, seed=12)
    rng = scenario.rng
    scenario.phases = [15, 8, 14, 9, 13, 10, 12, 11]
    scenario.reflection = [1, 2, 3, 5, 8, 13, 40, 100]
    scenario.set_pim(*random_pim(rng, taps))
    operations = [("w", branch_target(branch), REFLECTION_DELAY, scenario.reflection[branch]) for branch in range(8)]
    operations += [("w", branch_target(1), MU, 0x2000), ("w", branch_target(2), MU, 0x0800),
                   ("w", branch_target(3), DELTA, 0x100), ("w", branch_target(6), CONTROL, 0)]
    scenario.registers(operations, text="DR-05 RX phases 8 to 15")
    source = realistic_source(rng)
    scenario.label("late slot RX updates from own record", scenario.quiet_from())
    scenario.traffic(400, source)

    # Freeze, clear and re-enable
    scenario.registers([("w", branch_target(5), CONTROL, 3), ("w", branch_target(3), BRANCH_COMMAND, 1),
                        ("w", branch_target(6), CONTROL, 1), ("r", branch_target(3), COEF),
                        ("r", branch_target(5), COEF + 1)], text="freeze, clear, enable")
    scenario.traffic(200, source)

    # TX valid bits that disagree, and a sample too early
    start = scenario.quiet_from()
    scenario.label("TX mismatch and overrun", start)
    words = [word(value) for value in source.next()]
    scenario.add_tx(start, words, mask=0x5A)
    scenario.add_tx(start + 64, words)
    scenario.add_tx(start + 72, words)
    scenario.cursor = start + 100
    scenario.registers([("r", SPINE, STATUS), ("w", SPINE, STATUS, 0x3), ("r", SPINE, STATUS)]
                       + [("r", branch_target(branch), address) for branch in range(8)
                          for address in (BRANCH_SAMPLES, BRANCH_UPDATES, COEF, COEF + 8 * taps - 1)])
    scenario.traffic(150, source)
    scenario.registers([("r", branch_target(branch), COEF + 2) for branch in range(8)])
    return scenario


def slot_resets(scenario, which, name, source, configure_every=4):
    """One reset at minimum length in each cycle of a sample slot."""
    rng = scenario.rng
    fractions = [0.13, 0.27, 0.38, 0.61, 0.74, 0.86, 0.21, 0.55]
    for cycle in range(16):
        if cycle % configure_every == 0:
            scenario.registers(random_configuration(scenario), text=f"{name} random start state")
            scenario.traffic(12, source)
        else:
            scenario.traffic(rng.randint(8, 14), source)
        tx_edge = scenario.last_tx + SAMPLE
        fraction = fractions[cycle % len(fractions)]
        assert_edge = tx_edge + cycle - 1
        if which == RESET_BOTH:
            offset = rng.randint(-10, 10)
            release = scenario.reset(RESET_CLK, assert_edge, fraction, text=f"{name} slot cycle {cycle}")
            other = rng.choice([0.18, 0.44, 0.69])
            release = max(release, scenario.reset(RESET_REG, assert_edge + offset, other))
        else:
            release = scenario.reset(which, assert_edge, fraction, text=f"{name} slot cycle {cycle}")
        target, address = static_address(rng)
        scenario.static_read(target, address, release + 1, flags=FLAG_AFTER_RESET)
        scenario.traffic(16, source)


def run_reset_clk(taps):
    scenario = Scenario("reset_clk", taps, seed=13)
    rng = scenario.rng
    scenario.phases = [rng.randrange(16) for _ in range(8)]
    source = realistic_source(rng)

    # Every writable register away from its reset value
    operations = [("w", SPINE, COARSE_DELAY, 7), ("w", SPINE, BETA, q24(0.95)), ("w", SPINE, INV_BETA, q24(1 / 0.95)),
                  ("w", SPINE, P0, q24(2.0)), ("w", SPINE, P_MAX, q24(32.0)), ("w", SPINE, YY_MIN, 0x8000),
                  ("w", SPINE, DEN_MIN, 0x00200000)]
    operations += [("w", SPINE, INDEX + k, index_entry(7 - k, k, (k + 3) % 8, k + 1)) for k in range(8)]
    operations += [("w", SPINE, COMMAND, STOP)]
    operations += [("w", SPINE, PROJ + 4 * word + j, coefficient(0.5, -0.25 + word / 64))
                   for word in range(16) for j in (0, 1 + word % 3)]
    operations += [("w", SPINE, COMMAND, COMMIT)]
    for branch in range(8):
        target = branch_target(branch)
        operations += [("w", target, CONTROL, 1 + (branch % 2) * 2 if branch != 7 else 0),
                       ("w", target, REFLECTION_DELAY, 3 + branch), ("w", target, MU, 0x1800),
                       ("w", target, DELTA, 0x4000)]
    scenario.registers(operations, text="DR-06 registers away from reset")
    # Each written value is read back before the reset clears it, so that a
    # write that lands on the wrong register is seen
    scenario.registers([("r", SPINE, address) for address in (COARSE_DELAY, BETA, INV_BETA, P0, P_MAX,
                                                               YY_MIN, DEN_MIN)]
                       + [("r", branch_target(7), address) for address in (CONTROL, REFLECTION_DELAY, MU, DELTA)],
                       text="read-back of the written values")
    scenario.traffic(80, source)
    release = scenario.reset(RESET_CLK, scenario.last_tx + 5, 0.43, text="DR-06 mid-traffic rst_n")
    scenario.static_read(SPINE, COARSE_DELAY, release + 1, flags=FLAG_AFTER_RESET,
                         text="access in first cycle after rst_n")
    scenario.traffic(40, source)
    scenario.registers(register_sweep(taps), text="DR-06 read-back of every register")
    scenario.traffic(30, source)
    slot_resets(scenario, RESET_CLK, "DR-07 rst_n", source)
    scenario.registers([("r", SPINE, SAMPLE_COUNT), ("r", SPINE, STATUS)]
                       + [("r", branch_target(branch), BRANCH_SAMPLES) for branch in range(8)])
    return scenario


def run_reset_reg(taps):
    scenario = Scenario("reset_reg", taps, seed=14)
    rng = scenario.rng
    scenario.phases = [rng.randrange(16) for _ in range(8)]
    source = realistic_source(rng)
    scenario.traffic(60, source)
    slot_resets(scenario, RESET_REG, "DR-07 reg_rst_n", source)

    # reg_rst_n in each reg_clk cycle of a write
    for cycle in range(12):
        target, address, new = (SPINE, P0, q24(1.5 + cycle)) if cycle % 2 == 0 else \
            (branch_target(cycle % 8), MU, 0x0100 + cycle)
        fraction = 0.1 + 0.8 * rng.random()
        hold = cycle % 4 in (1, 2)
        scenario.transfer_reset(RESET_REG, cycle, fraction, target, address, new, hold,
                                text=f"DR-08 reg_rst_n xfer cycle {cycle}")
    scenario.traffic(40, source)
    scenario.registers([("r", SPINE, SAMPLE_COUNT)] + [("r", branch_target(branch), MU) for branch in range(8)])
    return scenario


def run_reset_both(taps):
    scenario = Scenario("reset_both", taps, seed=15)
    rng = scenario.rng
    scenario.phases = [rng.randrange(16) for _ in range(8)]
    source = realistic_source(rng)
    scenario.traffic(40, source)
    slot_resets(scenario, RESET_BOTH, "DR-07 both resets", source, configure_every=4)
    for cycle in range(12):
        target, address, new = (SPINE, P0, q24(0.5 + cycle)) if cycle % 2 else \
            (branch_target(cycle % 8), MU, 0x0200 + cycle)
        fraction = 0.1 + 0.8 * rng.random()
        scenario.transfer_reset(RESET_BOTH, cycle, fraction, target, address, new, cycle % 2 == 0,
                                second=rng.randrange(32), text=f"DR-08 both xfer cycle {cycle}")
    scenario.traffic(40, source)
    scenario.registers(register_sweep(taps, branches=range(4, 8), coefficients=(), projection=False), text="DR-06 read-back after both")
    return scenario


def run_reset_transfer(taps):
    scenario = Scenario("reset_transfer", taps, seed=16)
    rng = scenario.rng
    scenario.phases = [rng.randrange(16) for _ in range(8)]
    source = realistic_source(rng)
    scenario.traffic(40, source)
    for cycle in range(12):
        target, address, new = (SPINE, P0, q24(3.0 + cycle)) if cycle % 2 == 0 else \
            (branch_target(cycle % 8), MU, 0x0300 + cycle)
        fraction = 0.1 + 0.8 * rng.random()
        scenario.transfer_reset(RESET_CLK, cycle, fraction, target, address, new, True,
                                text=f"DR-08 rst_n xfer cycle {cycle}")

    # Resets before the clk side accepts, so the held request must be redone
    for number, fraction in enumerate((0.06, 0.2, 0.45, 0.7, 0.95)):
        target, address = (SPINE, P0) if number % 2 else (branch_target(number), MU)
        scenario.transfer_reset(RESET_CLK, 0, fraction, target, address, 0x0400 + number, True,
                                text=f"request held across rst_n, exactly once, fraction {fraction}")
    scenario.label("held write performed once", scenario.quiet_from())
    scenario.traffic(60, source)
    scenario.registers([("r", SPINE, P0), ("r", SPINE, STATUS)]
                       + [("r", branch_target(branch), MU) for branch in range(8)])
    return scenario


def run_delays(taps):
    scenario = Scenario("delays", taps, seed=17)
    rng = scenario.rng
    scenario.phases = [rng.randrange(16) for _ in range(8)]
    source = realistic_source(rng)
    maximum = 256 - taps

    # Reflection delays at the limits
    requests = [0, 1, maximum, maximum + 1, 2, 511, 128, 255]
    operations = [("w", branch_target(branch), REFLECTION_DELAY, requests[branch]) for branch in range(8)]
    operations += [("r", branch_target(branch), address) for branch in range(8)
                   for address in (REFLECTION_DELAY, BRANCH_STATUS)]
    scenario.registers(operations, text="DR-09 reflection delay 0 1 max max+1")
    scenario.reflection = [min(maximum, max(1, value & 0x1FF)) for value in requests]
    scenario.traffic(270, source)

    # Coarse delay and term offsets at the limits
    segments = [
        (0, [0, 1, 15, 16, 0, 1, 15, 16]),
        (1, [0, 1, 15, 16, 15, 1, 0, 16]),
        (255, [0, 1, 15, 16, 0, 1, 15, 16]),
        (256, [15, 0, 1, 16, 1, 0, 15, 16]),
        (241, [15, 14, 0, 1, 15, 14, 0, 1]),
        (250, [10, 5, 4, 6, 0, 10, 5, 4]),
    ]
    applied = []
    for coarse, offsets in segments:
        operations = applied
        operations += [("w", SPINE, COARSE_DELAY, coarse)]
        operations += [("w", SPINE, INDEX + k, index_entry(k, (k + 3) % 8, (k + 5) % 8, offsets[k])) for k in range(8)]
        operations += [("w", SPINE, COMMAND, COMMIT), ("r", SPINE, COARSE_DELAY), ("r", SPINE, INDEX + 3)]
        scenario.registers(operations, text=f"DR-09 coarse delay {coarse}, offsets {offsets[:4]}")
        scenario.traffic(32, source)
        applied = [("r", SPINE, TERM_DELAY + k) for k in range(4)] + [("r", SPINE, STATUS)]
    scenario.registers(applied)

    # Reset with large delays in force, then large delays over stale memory
    scenario.traffic(20, source)
    release = scenario.reset(RESET_CLK, scenario.last_tx + 9, 0.66, length=40, text="DR-04 rst_n with large delays")
    scenario.static_read(branch_target(2), REFLECTION_DELAY, release + 1, flags=FLAG_AFTER_RESET)
    scenario.traffic(40, source)
    scenario.reflection = [1] * 8
    operations = [("w", SPINE, COARSE_DELAY, 120)]
    operations += [("w", SPINE, INDEX + k, index_entry(k, (k + 1) % 8, (k + 2) % 8, k * 2)) for k in range(8)]
    operations += [("w", SPINE, COMMAND, COMMIT)]
    large = [128, maximum, 128, maximum, 64, 200, 100, 150]
    operations += [("w", branch_target(branch), REFLECTION_DELAY, large[branch]) for branch in range(8)]
    scenario.registers(operations, text="DR-04 large delays after reset")
    scenario.traffic(220, source)
    scenario.registers([("r", SPINE, PROJ + 4), ("r", branch_target(1), COEF)])
    return scenario


def run_tracker(taps):
    scenario = Scenario("tracker", taps, seed=18)
    rng = scenario.rng
    scenario.phases = [rng.randrange(16) for _ in range(8)]
    scenario.rx_branches = [0, 3, 5, 6]
    proj_reads = proj_sample()

    # Faster growth of P so that its bound is reached in a short run
    scenario.registers([("w", SPINE, BETA, q24(0.9)), ("w", SPINE, INV_BETA, q24(1 / 0.9)),
                        ("w", SPINE, P_MAX, q24(4.0))], text="DR-02 beta 0.9, P_MAX 4")

    mixing = [[cmath.rect(1.0, 0.7 * antenna)] for antenna in range(8)]
    rank_one = Source(rng, [0.4] * 8, mixing=mixing)
    scenario.label("DR-02 rank-one TX", scenario.quiet_from())
    scenario.traffic(320, rank_one)
    scaled = scenario.registers([("r", SPINE, STATUS), ("w", SPINE, STATUS, P_SCALED | UPDATE_SKIPPED),
                                 ("r", SPINE, STATUS), ("r", SPINE, UPDATE_COUNT)] + proj_reads,
                                text="DR-02 P_SCALED and W")

    # The first silent snapshot still holds terms of the last loud sample
    scenario.label("DR-02 silent TX", scenario.quiet_from())
    scenario.traffic(40, silent_source())
    before = scenario.registers([("r", SPINE, UPDATE_COUNT), ("w", SPINE, STATUS, UPDATE_SKIPPED)] + proj_reads)
    scenario.traffic(120, silent_source())
    after = scenario.registers([("r", SPINE, UPDATE_COUNT), ("r", SPINE, STATUS)] + proj_reads,
                               text="DR-02 W unchanged by silence")

    stepped = realistic_source(rng, scale=0.1)
    scenario.label("DR-02 stepped TX power", scenario.quiet_from())
    scenario.traffic(160, stepped)
    stepped.scale = 1.0
    scenario.traffic(160, stepped)
    scenario.registers([("r", SPINE, STATUS), ("r", SPINE, UPDATE_COUNT)] + proj_reads)

    operations = [("w", branch_target(branch), DELTA, 0) for branch in range(8)]
    operations += [("r", branch_target(branch), address) for branch in range(8) for address in (DELTA, BRANCH_STATUS)]
    delta_reads = scenario.registers(operations, text="DR-03 DELTA written as 0")
    scenario.traffic(60, silent_source())
    scenario.registers([("r", branch_target(branch), COEF + 1) for branch in range(8)]
                       + [("w", branch_target(0), BRANCH_STATUS, 3), ("r", branch_target(0), BRANCH_STATUS)])
    settled = {}
    scenario.event(scenario.cursor, lambda model, e=scenario.cursor: settled.update(model.tracker_state(e)))

    # Register writes and commands at the edges of an update
    parameter_steps(scenario)
    start_queue(scenario)

    def check(scenario):
        state = settled
        diagonal = [state["P"][i][i][0] for i in range(4)]
        print(f"  tracker P diagonal at the end {[round(value / 2 ** 24, 3) for value in diagonal]}")
        assert max(diagonal) <= 2 * q24(4.0)
        assert scaled[0]["fields"][2] & P_SCALED and not scaled[1]["fields"][2] & P_SCALED
        assert [record["fields"][2] for record in before[1:]] == [record["fields"][2] for record in after[2:]]
        assert before[0]["fields"][2] == after[0]["fields"][2]
        assert after[1]["fields"][2] & UPDATE_SKIPPED
        assert all(record["fields"][2] == 1 for record in delta_reads[0::2])
        assert all(record["fields"][2] & 2 for record in delta_reads[1::2])
    scenario.checks.append(check)
    return scenario


def run_seed(taps):
    scenario = Scenario("seed", taps, seed=19)
    rng = scenario.rng
    scenario.phases = [rng.randrange(16) for _ in range(8)]
    scenario.rx_branches = [1, 2, 4, 7]
    source = realistic_source(rng)

    scenario.registers([("w", SPINE, COMMAND, STOP), ("w", SPINE, P0, q24(0.5)), ("w", SPINE, COMMAND, START),
                        ("r", SPINE, STATUS)], text="START without seeding")
    scenario.traffic(100, source)
    scenario.registers(proj_sample() + [("r", SPINE, STATUS)])

    # Host-seeded directions
    angle = 0.35
    seeded = []
    for k in range(8):
        for j in range(4):
            value = 0.0
            if k == j:
                value = math.cos(angle)
            elif k == j + 4:
                value = math.sin(angle)
            seeded.append((k, j, coefficient(value, 0.05 * (k - j))))
    # A flip that the tracker left pending lands before the seed
    scenario.registers([("w", SPINE, COMMAND, STOP)], text="DR-01 host seed")
    scenario.traffic(32, source)
    stopped = scenario.registers([("r", SPINE, STATUS)])

    # Both banks are written: the active bank must ignore its writes
    operations = []
    for k, j, value in seeded:
        operations.append(("w", SPINE, PROJ + 4 * (8 + k) + j, value))
        operations.append(("w", SPINE, PROJ + 4 * k + j, value))
    operations += [("w", SPINE, COMMAND, FLIP), ("r", SPINE, STATUS)]
    flipped = scenario.registers(operations)
    scenario.align_index(0, source)
    scenario.traffic(16, source)
    sample = [(word, word % 4) for word in range(16)]
    started = scenario.registers([("w", SPINE, COMMAND, START), ("r", SPINE, STATUS)] +
                                 [("r", SPINE, PROJ + 4 * word + j) for word, j in sample],
                                 text="DR-01 START after seed")

    def check(scenario):
        status = stopped[0]["fields"][2]
        assert not status & (1 << 5) and not status & (1 << 4), "seed must start with no flip pending"
        assert flipped[0]["fields"][2] & (1 << 5), "FLIP must be pending"
        bank = 8 * ((started[0]["fields"][2] >> 3) & 1)
        active = [record["fields"][2] for record in started[1:]][bank:bank + 8]
        expected = {(k, j): value for k, j, value in seeded}
        assert active == [expected[(k, k % 4)] for k in range(8)], "seeded bank must be active"
        assert bank == 8 - 8 * ((status >> 3) & 1)
    scenario.checks.append(check)
    scenario.align_index(0, source)
    scenario.traffic(20, source)
    scenario.registers(proj_sample() + [("r", SPINE, UPDATE_COUNT)],
                       text="DR-01 first update from seed")

    # Flips landing at each offset of the slot
    # Segments of 17 samples move the index by one slot each time
    scenario.registers([("w", SPINE, COMMAND, STOP)], text="DR-10 tracker stopped")
    scenario.align_index(0, source)
    for offset in range(16):
        assert scenario.spine_index % 16 == offset
        scenario.pause(QUIET + offset)
        operations = [("w", SPINE, PROJ + 4 * (8 * bank + (offset % 8)) + (offset % 4),
                       coefficient(0.3 + 0.02 * offset, -0.1)) for bank in range(2)]
        operations += [("w", SPINE, COMMAND, FLIP), ("r", SPINE, STATUS)]
        scenario.registers(operations, text=f"DR-10 flip with index {offset} mod 16")
        scenario.cursor += offset
        scenario.traffic(17, source)
    scenario.registers([("r", SPINE, STATUS), ("w", SPINE, COMMAND, START)])
    scenario.traffic(40, source)
    return scenario


def run_limits(taps):
    scenario = Scenario("limits", taps, seed=20)
    rng = scenario.rng
    scenario.phases = [rng.randrange(16) for _ in range(8)]
    bound = (1 << 23) - 1

    # Estimate saturation
    # Weak TX against strong PIM drives the coefficients to their bound,
    # so full-power TX then pushes every estimate part past full scale.
    scenario.set_pim(*random_pim(rng, taps, strength=60.0), noise=0.0003)
    # Odd step sizes keep the low bits of the reciprocal in the gain
    operations = []
    for branch in range(8):
        operations += [("w", branch_target(branch), MU, 0xC000 + 0x0111 * branch - 1),
                       ("w", branch_target(branch), DELTA, 1)]
    scenario.registers(operations, text="estimate saturation, MU near 0.75, DELTA 1")
    source = realistic_source(rng, scale=0.15)
    scenario.traffic(300, source)
    source.scale = 1.0
    scenario.traffic(40, source)
    coefficients = scenario.registers([("r", branch_target(branch), COEF + part) for branch in range(8)
                                       for part in range(2 * 4 * taps)], text="coefficients at their bound")

    # Freeze, then bypass, on every branch, and a clear on branch 0
    # The first RX sample after each pause reaches its branch before the
    # first sample boundary, so it still runs under the old CONTROL.
    def control_all(value):
        return [("w", branch_target(branch), CONTROL, value) for branch in range(8)]

    scenario.registers(control_all(3) + [("r", branch_target(0), CONTROL)], text="freeze")
    scenario.traffic(20, source)
    held = scenario.registers([("r", branch_target(0), COEF + part) for part in range(2 * 4 * taps)])

    # Clip-level TX against the frozen bounds
    # The running sums of an estimate then pass 2^39 before the saturation,
    # so bits 39 and up of the accumulator take part.
    start = scenario.quiet_from()
    scenario.label("frozen bounds under clip-level TX", start)
    scenario.traffic(64, PhaseSource(rng, 0.9), start=start)
    peaks = [running_peak(scenario, scenario.last_tx - SAMPLE * number + 30, 0) for number in range(64)]
    frozen = scenario.registers([("r", branch_target(0), COEF + part) for part in range(2 * 4 * taps)]
                                + [("w", branch_target(0), BRANCH_COMMAND, 1)] + control_all(0)
                                + [("r", branch_target(0), BRANCH_UPDATES)],
                                text="branch 0 clear, every branch bypassed")
    scenario.traffic(20, source)
    cleared = scenario.registers([("r", branch_target(0), COEF + part) for part in range(2 * 4 * taps)]
                                 + [("r", branch_target(0), BRANCH_UPDATES)] + control_all(1))

    # FLIP and PROJ writes while the tracker runs
    scenario.pim = None
    scenario.registers([("w", SPINE, COMMAND, STOP)], text="tracker limits")
    scenario.traffic(40, source)
    ignored = scenario.registers([("w", SPINE, BETA, 0), ("w", SPINE, DEN_MIN, 0), ("w", SPINE, YY_MIN, 1),
                                  ("w", SPINE, COMMAND, START), ("w", SPINE, COMMAND, FLIP), ("r", SPINE, STATUS),
                                  ("w", SPINE, PROJ + 4 * 9 + 1, coefficient(0.5, 0.5)),
                                  ("w", SPINE, PROJ + 4 * 1 + 1, coefficient(0.5, 0.5)),
                                  ("r", SPINE, PROJ + 4 * 9 + 1), ("r", SPINE, PROJ + 4 * 1 + 1)],
                                 text="FLIP and PROJ ignored while running, BETA 0, DEN_MIN 0")

    # Terms 0 to 3 weak against terms 4 to 7 give a small y and a large gain,
    # so rho meets its bound and W' leaves the range of the banks.
    weak = Source(rng, [0.5, 0.5, 0.1, 0.1, 0.5, 0.5, 0.5, 0.5])
    scenario.traffic(64, weak)
    banks = scenario.registers([("r", SPINE, STATUS), ("r", SPINE, UPDATE_COUNT)]
                               + [("r", SPINE, PROJ + 4 * word + j) for word in range(16) for j in range(4)],
                               text="bank words at their bound")
    scenario.label("projection with saturated banks", scenario.quiet_from())
    scenario.traffic(40, source)

    # Clean state for the cases below
    release = scenario.reset(RESET_CLK, scenario.last_tx + 9, 0.5, text="rst_n before the command cases")
    scenario.spine_index = 0
    scenario.cursor = release + 40

    # Reciprocal mantissas next to a rounding edge of the second Newton step
    # A constant TX on antennas 0 to 2 with the tracker stopped on the unit
    # vectors gives p_0 = 4096 and p_1 to p_3 = 0, so E = DELTA + TAPS 4096^2.
    # Branch 5's second-step sum lies 71,910 below a multiple of 2^31, so an
    # error of 2^18 in it moves R2.
    tap_sum = taps * 4096 * 4096
    targets = [65534 << 10, 65534 << 10, 65534 << 10, 32770 << 11, 32770 << 11, 42966 << 11,
               61566 << 10, 61566 << 10]
    operations = [("w", SPINE, COMMAND, STOP)]
    for branch in range(8):
        operations += [("w", branch_target(branch), MU, 0xFFFF),
                       ("w", branch_target(branch), DELTA, targets[branch] - tap_sum)]
    scenario.registers(operations, text="tap energy on reciprocal rounding edges")
    scenario.noise = 0.05
    constant = [0.5, 0.5, 0.5, 0, 0, 0, 0, 0]

    class Constant:
        def next(self):
            return list(constant)
    scenario.traffic(48, Constant())
    probes = [scenario.model_probe(scenario.last_tx + 30, branch) for branch in range(8)]
    scenario.noise = 0.0005
    operations = [("w", SPINE, COMMAND, START)]
    for branch in range(8):
        operations += [("w", branch_target(branch), MU, 0x1000), ("w", branch_target(branch), DELTA, 0x10000)]
    scenario.registers(operations)

    # Commands that meet an update
    scenario.align_index(0, source)
    boundary = scenario.traffic(40, source)
    scenario.command_in_update(boundary, STOP | START, boundary + 60, text="STOP and START in one write during an update")
    restarted = scenario.registers([("r", SPINE, STATUS), ("r", SPINE, UPDATE_COUNT)])
    scenario.align_index(0, source)
    boundary = scenario.traffic(40, source)
    scenario.command_in_update(boundary, START, boundary + 60, text="START then STOP during an update")
    scenario.command_in_update(boundary, STOP, boundary + 150)
    stopped = scenario.registers([("r", SPINE, STATUS), ("r", SPINE, UPDATE_COUNT), ("w", SPINE, COMMAND, START)])
    scenario.align_index(0, source)
    boundary = scenario.traffic(40, source)
    # FLIP holds the port until the update ends, so the acknowledge may come after the next boundary
    scenario.command_in_update(boundary, STOP | FLIP, boundary + 60, deadline=360, text="STOP and FLIP during an update")

    # PROJ reads that meet the projector's reads, with the words at rest
    scenario.traffic(20, source)
    for number in range(6):
        scenario.static_read(SPINE, PROJ + 4 * (5 + number) + number % 4, scenario.cursor + 64 * number,
                             text="PROJ read during traffic" if number == 0 else None)
    scenario.traffic(40, source)
    flipped = scenario.registers([("r", SPINE, STATUS), ("r", SPINE, UPDATE_COUNT)] + proj_sample())

    # A zero snapshot is skipped even when YY_MIN lets every y through
    scenario.registers([("w", SPINE, YY_MIN, 0), ("w", SPINE, COMMAND, START),
                        ("w", SPINE, STATUS, UPDATE_SKIPPED)], text="zero snapshots with YY_MIN 0")
    scenario.traffic(56, silent_source())
    silent = scenario.registers([("r", SPINE, STATUS), ("r", SPINE, UPDATE_COUNT)])

    def check(scenario):
        values = [signed32(record["fields"][2]) for record in coefficients]
        assert bound in values and -bound - 1 in values, "the coefficients must reach both bounds"
        first = [record["fields"][2] for record in held]
        assert first == [record["fields"][2] for record in frozen[:8 * taps]], "FREEZE must hold branch 0"
        assert any(first), "branch 0 must hold coefficients when it is cleared"
        assert all(record["fields"][2] == 0 for record in cleared[:8 * taps]), "CLEAR must zero branch 0"
        assert frozen[-1]["fields"][2] == cleared[-1]["fields"][2], "a bypassed branch must not update"
        status = ignored[0]["fields"][2]
        assert status & (1 << 4) and not status & (1 << 5), "FLIP while running must be ignored"
        written = coefficient(0.5, 0.5)
        assert written not in (ignored[1]["fields"][2], ignored[2]["fields"][2]), "PROJ writes while running are ignored"
        parts = [value for record in banks[2:] for value in unpack_sample(record["fields"][2])]
        assert 32767 in parts and -32768 in parts, "W' must reach both bounds of the banks"
        assert restarted[0]["fields"][2] & (1 << 4), "STOP then START must leave the tracker running"
        assert not stopped[0]["fields"][2] & (1 << 4), "START then STOP must leave the tracker stopped"
        assert silent[0]["fields"][2] & UPDATE_SKIPPED, "zero snapshots must be skipped"
        assert silent[1]["fields"][2] - flipped[1]["fields"][2] <= 1, "only the first silent snapshot holds terms"
        for probe in probes:
            energy = sum(part * part for row in probe["record"].u for value in row for part in value)
            assert energy == tap_sum, "the constant TX must give the planned tap energy"
        assert not flipped[0]["fields"][2] & (1 << 4), "STOP and FLIP must leave the tracker stopped"
        large = [peak["value"] for peak in peaks if peak["value"] >= 1 << 39]
        assert len(large) >= 16, "clip-level TX must take the running sums past 2^39"
    scenario.checks.append(check)
    return scenario


def run_test_mode(taps):
    # The bypass releases the clk logic two edges early, so traffic and
    # accesses keep clear of every release and the model's timing still holds.
    scenario = Scenario("test_mode", taps, seed=21, test_mode=True)
    rng = scenario.rng
    scenario.phases = [rng.randrange(16) for _ in range(8)]
    scenario.set_pim(*random_pim(rng, taps))
    source = realistic_source(rng)
    scenario.registers([("w", SPINE, P0, q24(0.75)), ("w", branch_target(3), MU, 0x1800),
                        ("r", SPINE, P0), ("r", branch_target(3), MU)], text="test_mode registers")
    scenario.traffic(120, source)
    scenario.registers([("r", SPINE, SAMPLE_COUNT), ("r", branch_target(5), BRANCH_SAMPLES)])

    release = scenario.reset(RESET_CLK, scenario.quiet_from(), 0.3, text="test_mode rst_n in a pause")
    scenario.cursor = release + 200
    release = scenario.reset(RESET_REG, scenario.cursor, 0.6, text="test_mode reg_rst_n in a pause")
    scenario.cursor = release + 200
    scenario.registers([("r", SPINE, P0), ("r", branch_target(3), MU), ("r", SPINE, SAMPLE_COUNT),
                        ("w", branch_target(6), MU, 0x2000)], text="test_mode read-back after the resets")
    scenario.traffic(80, source)
    scenario.registers([("r", SPINE, UPDATE_COUNT), ("r", branch_target(6), COEF + 1)])
    return scenario


def run_reset_cut(taps):
    scenario = Scenario("reset_cut", taps, seed=22)
    rng = scenario.rng
    scenario.phases = [rng.randrange(16) for _ in range(8)]
    source = realistic_source(rng)
    scenario.traffic(24, source)

    # First access, reg_rst_n cycle in the transfer, fraction, clk cycle of
    # E0 after a reg_clk edge, end of the update
    cases = [
        ("read", 3, 0.15, 0, "cross"),
        ("write", 4, 0.62, 1, "cross"),
        ("read", 5, 0.38, 2, "cross"),
        ("write", 6, 0.81, 3, "cross"),
        ("read", 7, 0.27, 4, "cross"),
        ("write", 8, 0.05, 5, "cross"),
        ("read", 16, 0.44, 6, "reset"),
        ("read", 8, 0.70, 7, "hold"),
    ]
    states = []
    results = []
    for number, (first, cycle, fraction, phase, ending) in enumerate(cases + [("write", 3, 0.9, 2, "reset")]):
        skip = number == len(cases)
        operations = [] if number == 0 else [("w", SPINE, COMMAND, START), ("r", SPINE, STATUS)]
        # The update of the last case is skipped and requests no flip, so
        # only the cut access can leave FLIP_PENDING set
        if skip:
            operations.append(("w", SPINE, YY_MIN, 0x7FFFFFFF))
        if operations:
            scenario.registers(operations, text="tracker restarted")
        start = max(scenario.cursor, scenario.last_sample + 2 * SAMPLE)
        scenario.cursor = start + (phase + 2 - start) % 8
        scenario.align_index(0, source)
        boundary = scenario.traffic(12, source)
        states.append((skip, tracker_around(scenario, boundary)))
        text = f"STOP and FLIP cut by reg_rst_n in cycle {cycle}, {first} first, update ends "
        text += {"cross": "after the next request", "reset": "in the reset", "hold": "with the request held"}[ending]
        if skip:
            text += ", skipped"
        results.append(scenario.cut_command(boundary, cycle, fraction, first, 0x20 + 7 * number, ending,
                                            steps=SKIP_STEPS if skip else UPDATE_STEPS, text=text))

    def check(scenario):
        for (skip, state), (identity, delay, status) in zip(states, results):
            if identity["fields"][2] != 0x50494D43:
                identity, delay = delay, identity
            assert identity["fields"][2] == 0x50494D43
            assert delay["fields"][3] == 0xFFFFFFFF and status["fields"][3] == 0xFFFFFFFF
            assert not status["fields"][2] & (1 << 4), "the cut access must stop the tracker"
            assert status["fields"][2] & (1 << 5), "the cut access must leave a flip pending"
            assert state["running"] and not state["pending"], "the case must start with no flip pending"
            if skip:
                assert state["after"] == state["before"], "the last update must be skipped"
            else:
                assert state["after"] == state["before"] + 1, "the update must run to its end"
    scenario.checks.append(check)
    return scenario


def parameter_steps(scenario):
    """Writes of BETA, DEN_MIN and INV_BETA around the step that reads each."""
    source = realistic_source(scenario.rng)

    # Register, its value before and after the write, the other writes after
    # each reset and the edge that ends the step reading it. With BETA at
    # 0x00080000 the den sum lies below DEN_MIN. INV_BETA scales all ten P'
    # entries, steps 99 to 108.
    cases = [
        ("BETA", BETA, "beta", 0x00FD70A4, 0x00E00000, [], 81),
        ("DEN_MIN", DEN_MIN, "den_min", 0x10000000, 0x0000FFFF,
         [("w", SPINE, BETA, 0x00080000), ("w", SPINE, DEN_MIN, 0x10000000)], 81),
        ("INV_BETA", INV_BETA, "inv_beta", 0x010295FB, 0x01200000, [], 114),
    ]
    # The first update from reset leaves rows 0 to 3 of W at the unit vectors
    positions = [(k, 0) for k in range(4, 8)]
    trials = []
    for name, address, field, old, new, setup, read in cases:
        offsets = (80, 81, 82) if read == 81 else (113, 114, 115, 119)
        for offset in offsets:
            release = scenario.reset(RESET_CLK, scenario.quiet_from(), 0.4,
                                     text=f"{name} written at E0(16) + {offset}, step {offset - 15}")
            scenario.spine_index = 0
            scenario.cursor = release + 40
            if setup:
                scenario.registers(setup)

            # Snapshot of sample 16 at a phase that lands the write at E0 + offset
            start = max(scenario.cursor, scenario.last_sample + 2 * SAMPLE)
            while landing_index(start + 16 * SAMPLE + offset, write_edge) is None:
                start += 1
            scenario.cursor = start
            # INV_BETA reaches the words through P only in the next update,
            # that of sample 32, which writes bank 0
            second = field == "inv_beta"
            first = scenario.traffic(46 if second else 20, source)
            assert first == start
            boundary = start + 16 * SAMPLE
            found = [{}, {}]
            for number in (0, 1) if second else (0,):
                edge = boundary + 16 * SAMPLE * number
                scenario.event(edge, lambda model, e=edge, f=found[number]: f.update(model.tracker_state(e)))
            scenario.timed_write(boundary + offset, address, new)
            bank = 0 if second else 8
            reads = scenario.registers([("r", SPINE, PROJ + 4 * (bank + k) + j) for k, j in positions])
            trials.append((name, field, old, new, offset, read, found, reads))

    def check(scenario):
        for name, field, old, new, offset, read, found, reads in trials:
            update = found[0]["update"]
            assert update is not None, "the snapshot of sample 16 must not be zero"

            def words(**values):
                result = tracker_update(update.W, update.P, update.x, dataclasses.replace(update.parameters, **values))
                assert not result.skipped, "the update of sample 16 must not be skipped"
                if found[1]:
                    following = found[1]["update"]
                    assert following is not None, "the snapshot of sample 32 must not be zero"
                    result = tracker_update(result.W, result.P, following.x, following.parameters)
                    assert not result.skipped, "the update of sample 32 must not be skipped"
                return [pack_sample(result.words[k][j]) for k, j in positions]
            before = words(**{field: old})
            after = words(**{field: new})
            seen = [record["fields"][2] for record in reads]
            assert seen == (after if offset < read else before), \
                f"{name} at E0 + {offset}: step {read - 15} must take the register whole, once"
            assert before != after, f"{name}: both values give the same shadow words"
            if field == "inv_beta":
                continue

            # Words of a read split over two cycles: the new high half of BETA
            # with its old low half, or den at the new DEN_MIN
            if field == "beta":
                split = words(beta=(new & 0xFFFF0000) | (old & 0xFFFF))
            else:
                split = words(beta=-(1 << 31), den_min=new)
            assert split != seen, f"{name} at E0 + {offset}: a split read gives the expected words"
            if offset == 81:
                assert split != before and split != after, f"{name}: a split read gives the words of one value"
    scenario.checks.append(check)


def start_queue(scenario):
    """START, then STOP and START, the last around the idle cycle after an update."""
    source = realistic_source(scenario.rng)
    release = scenario.reset(RESET_CLK, scenario.quiet_from(), 0.4, text="START, STOP, START cases")
    scenario.spine_index = 0
    scenario.cursor = release + 40
    scenario.traffic(40, source)

    # The update of a snapshot at E0 requests its flip in the cycle that ends
    # at E0 + 173, and the idle cycle after it takes the waiting commands.
    # A transfer takes at least 88 cycles, so a third write cannot reach the
    # tracker during the update that the first one met. The STOP and the last
    # START share one write instead, and reach the tracker two cycles apart.
    idle = 174
    trials = []
    for shift in range(-6, 2):
        start = max(scenario.cursor, scenario.last_sample + 2 * SAMPLE)
        while landing_index(start + idle + shift, start_edge) is None:
            start += 1
        scenario.cursor = start
        scenario.align_index(0, source)
        boundary = scenario.traffic(12, source)
        assert (boundary - start) % 8 == 0
        second = landing_index(boundary + idle + shift, start_edge)
        first = start_edge(second - 14)
        assert boundary + 16 <= first < boundary + idle
        text = f"START, then STOP and START, the last in idle cycle {shift:+d}"
        found = tracker_around(scenario, boundary)
        scenario.timed_write(first, COMMAND, START, arrival=start_edge, text=text)
        scenario.timed_write(boundary + idle + shift, COMMAND, STOP | START, arrival=start_edge)
        status = scenario.registers([("r", SPINE, STATUS)])

        # Three more snapshots from the W that the last START loaded
        scenario.traffic(40, source)
        later = scenario.registers([("r", SPINE, UPDATE_COUNT)]
                                   + [("r", SPINE, PROJ + 4 * word + word % 4) for word in (4, 5, 12, 13)])
        trials.append((shift, found, status[0], later[0]))

    def check(scenario):
        for shift, found, status, count in trials:
            assert found["running"] and not found["pending"], "each case must start with the tracker at rest"
            assert status["fields"][2] & (1 << 4), \
                f"idle cycle {shift:+d}: the last START must leave the tracker running"
            assert count["fields"][2] == found["before"] + 4, "the tracker must go on with its updates"
    scenario.checks.append(check)


def tracker_around(scenario, boundary):
    """Tracker state after the snapshot sample and update count after the case."""
    found = {}

    def before(model):
        state = model.tracker_state(boundary)
        found["running"] = state["running"]
        found["pending"] = state["flip_pending"]
        found["before"] = model.read(boundary, SPINE, UPDATE_COUNT)

    def after(model):
        found["after"] = model.read(boundary + 400, SPINE, UPDATE_COUNT)
    scenario.event(boundary, before)
    scenario.event(boundary + 400, after)
    return found


def running_peak(scenario, edge, branch):
    """Largest running sum of the estimate's imaginary part, step by step.

    Each step adds one product per lane onto 2^19, in the order t, j with j
    fastest.
    """
    found = {}

    def action(model):
        record = model.record(branch, edge)
        taps = len(record.u[0])
        lanes = 2 if taps <= 4 else 4
        weights = model.coefficients(branch, edge)
        total = 1 << 19
        found["value"] = 0
        for index in range(4 * taps):
            t, j = divmod(index, 4)
            total += product(weights[j * taps + t], record.u[j][t])[1]
            if index % lanes == lanes - 1:
                found["value"] = max(found["value"], abs(total))
    scenario.event(edge, action)
    return found


def signed32(value):
    return value - (1 << 32) if value & (1 << 31) else value


RUNS = {
    "workload": run_workload,
    "phases": run_phases,
    "reset_clk": run_reset_clk,
    "reset_reg": run_reset_reg,
    "reset_both": run_reset_both,
    "reset_transfer": run_reset_transfer,
    "delays": run_delays,
    "tracker": run_tracker,
    "seed": run_seed,
    "limits": run_limits,
    "test_mode": run_test_mode,
    "reset_cut": run_reset_cut,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files.")
    parser.add_argument("--taps", type=int, default=3)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    parser.add_argument("--only", nargs="*", default=None)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for name, builder in RUNS.items():
        if arguments.only and name not in arguments.only:
            continue
        scenario = builder(arguments.taps)
        scenario.build()
        end_edge = scenario.write_files(arguments.out)
        size = sum(os.path.getsize(os.path.join(arguments.out, name + suffix))
                   for suffix in (".ops.hex", ".tx.hex", ".rx.hex", ".out.hex"))
        total += size
        print(f"{name}: {len(scenario.tx_lines)} TX, {len(scenario.rx_lines)} RX, "
              f"{len(scenario.outputs)} outputs, {end_edge} edges, {size // 1024} KiB")
    print(f"total {total // 1024} KiB")


if __name__ == "__main__":
    main()
