# ---------------------------------------------------------------------------
# spine.py  Spine: history, basis, projector, registers
# ---------------------------------------------------------------------------

from dataclasses import replace

from model.arithmetic import (complex_rnd_sat, conj_product, pack_sample, product, signed,
                              unpack_sample)
from model.tracker import (DIRECTIONS, TERMS, TrackerInput, TrackerParameters, diagonal_p,
                           normalize_snapshot, tracker_update, unit_directions)

ANTENNAS = 8
BANK_WORDS = 8
HISTORY_WORDS = 256
SPINE_ID = 0x50494D43

STATUS_TX_MISMATCH = 1 << 0
STATUS_TX_OVERRUN = 1 << 1
STATUS_DELAY_CLAMPED = 1 << 2
STATUS_ACTIVE_BANK = 1 << 3
STATUS_TRACKER_RUNNING = 1 << 4
STATUS_FLIP_PENDING = 1 << 5
STATUS_P_SCALED = 1 << 6
STATUS_UPDATE_SKIPPED = 1 << 7
STATUS_STICKY = STATUS_TX_MISMATCH | STATUS_TX_OVERRUN | STATUS_P_SCALED | STATUS_UPDATE_SKIPPED

COMMAND_COMMIT = 1 << 0
COMMAND_START = 1 << 1
COMMAND_STOP = 1 << 2
COMMAND_FLIP = 1 << 3

PARAMETER_ADDRESSES = {0x04: "beta", 0x05: "inv_beta", 0x07: "p_max", 0x08: "yy_min",
                       0x09: "den_min"}


# ---------------------------------------------------------------------------
# Basis term and projection
# ---------------------------------------------------------------------------

def basis_term(xa, xb, xc):
    u = complex_rnd_sat(product(xa, xb), 15, 16)
    return complex_rnd_sat(conj_product(xc, u), 15, 16)


def project(bank, terms):
    streams = []
    for j in range(DIRECTIONS):
        total_real = 0
        total_imaginary = 0
        for k in range(TERMS):
            term = conj_product(bank[k][j], terms[k])
            total_real += term[0]
            total_imaginary += term[1]
        streams.append(complex_rnd_sat((total_real, total_imaginary), 14, 16))
    return streams


def term_delay(coarse, offset):
    total = coarse + offset
    delay = min(255, max(1, total))
    return delay, delay != total


def reset_index_entry(k):
    return (k, (k + 1) % 8, (k + 2) % 8, 0)


def unit_bank():
    return [[(16384 if j == k else 0, 0) for j in range(DIRECTIONS)] for k in range(BANK_WORDS)]


# ---------------------------------------------------------------------------
# Spine state
# ---------------------------------------------------------------------------

class Spine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.status = 0
        self.coarse_delay = 1
        self.p0 = 0x01000000
        self.parameters = TrackerParameters()
        self.staged_table = [reset_index_entry(k) for k in range(TERMS)]
        self.active_table = [reset_index_entry(k) for k in range(TERMS)]
        self.delays = [1] * TERMS
        self.clamped = [False] * TERMS
        self.committed = False
        self.sample_count = 0
        self.update_count = 0
        self.index = 0
        self.history = [None] * HISTORY_WORDS
        self.last_accepted = None
        self.words = unit_bank() + unit_bank()
        self.active_bank = 0
        self.flip_pending = False
        self.running = True
        self.W = unit_directions()
        self.P = diagonal_p(self.p0)
        self.busy = False
        self.update = None
        self.deferred = []
        self.snapshots = 0

    # TX input
    def mismatch(self):
        self.status |= STATUS_TX_MISMATCH

    def accept(self, edge):
        if self.last_accepted is not None and edge - self.last_accepted < 16:
            self.status |= STATUS_TX_OVERRUN
            return False
        self.last_accepted = edge
        return True

    def process(self, words):
        n = self.index
        self.index += 1
        self.sample_count = (self.sample_count + 1) & 0xFFFFFFFF

        # staged table as it stands at the sample boundary
        if self.committed:
            delays = [term_delay(self.coarse_delay, entry[3]) for entry in self.staged_table]
            self.active_table = list(self.staged_table)
            self.delays = [delay for delay, _ in delays]
            self.clamped = [clamped for _, clamped in delays]
            self.committed = False

        # history write
        self.history[n % HISTORY_WORDS] = [unpack_sample(word) for word in words]

        # basis terms
        terms = []
        for k in range(TERMS):
            a, b, c, _ = self.active_table[k]
            delay = self.delays[k]
            if delay > n:
                sample = [(0, 0)] * ANTENNAS
            else:
                sample = self.history[(n - delay) % HISTORY_WORDS]
            terms.append(basis_term(sample[a], sample[b], sample[c]))

        # bank flip on a snapshot boundary
        boundary = n % 16 == 0
        if boundary and self.flip_pending:
            self.flip_pending = False
            self.active_bank ^= 1

        first = self.active_bank * BANK_WORDS
        streams = project(self.words[first:first + BANK_WORDS], terms)

        snapshot = None
        if boundary and self.running:
            snapshot = terms
        return n, terms, streams, snapshot

    # tracker
    # The parameters are copied at the snapshot, and BETA, DEN_MIN and INV_BETA
    # again in the steps that read them. No run writes the others during an
    # update.
    def begin_update(self, terms):
        self.snapshots += 1
        self.busy = True
        x = normalize_snapshot(terms)
        self.update = None if x is None else TrackerInput(self.W, self.P, x, replace(self.parameters))
        return self.update

    def read_parameters(self, update, fields):
        if update is not None:
            for field in fields:
                setattr(update.parameters, field, getattr(self.parameters, field))

    def end_update(self, update):
        self.busy = False
        self.update = None
        result = None if update is None else tracker_update(update.W, update.P, update.x, update.parameters)
        if result is None or result.skipped:
            self.status |= STATUS_UPDATE_SKIPPED
        else:
            self.W = result.W
            self.P = result.P
            first = (self.active_bank ^ 1) * BANK_WORDS
            self.words[first:first + BANK_WORDS] = [list(row) for row in result.words]
            self.flip_pending = True
            self.update_count = (self.update_count + 1) & 0xFFFFFFFF
            if result.p_scaled:
                self.status |= STATUS_P_SCALED

        deferred = self.deferred
        self.deferred = []
        for command in deferred:
            self.tracker_command(command)

    def tracker_command(self, command):
        if command == COMMAND_STOP:
            self.running = False
        elif command == COMMAND_FLIP:
            if not self.running:
                self.flip_pending = True
        elif command == COMMAND_START:
            first = self.active_bank * BANK_WORDS
            self.W = [[(value[0] << 10, value[1] << 10) for value in row]
                      for row in self.words[first:first + BANK_WORDS]]
            self.P = diagonal_p(self.p0)
            self.running = True

    # Staging writes between the command and the next sample are applied with it
    def commit(self):
        self.committed = True

    def command(self, data):
        for bit in (COMMAND_STOP, COMMAND_COMMIT, COMMAND_FLIP, COMMAND_START):
            if not data & bit:
                continue
            if bit == COMMAND_COMMIT:
                self.commit()
            elif self.busy:
                self.deferred.append(bit)
            else:
                self.tracker_command(bit)

    # registers
    def read(self, address):
        if address == 0x00:
            return SPINE_ID
        if address == 0x01:
            value = self.status
            if any(self.clamped):
                value |= STATUS_DELAY_CLAMPED
            if self.active_bank:
                value |= STATUS_ACTIVE_BANK
            if self.running:
                value |= STATUS_TRACKER_RUNNING
            if self.flip_pending:
                value |= STATUS_FLIP_PENDING
            return value
        if address == 0x03:
            return self.coarse_delay
        if address in PARAMETER_ADDRESSES:
            return getattr(self.parameters, PARAMETER_ADDRESSES[address]) & 0xFFFFFFFF
        if address == 0x06:
            return self.p0 & 0xFFFFFFFF
        if address == 0x0A:
            return 0 if self.snapshots == 0 else None
        if address == 0x0B:
            return self.sample_count
        if address == 0x0C:
            return self.update_count
        if 0x10 <= address < 0x18:
            a, b, c, offset = self.staged_table[address - 0x10]
            return a | (b << 4) | (c << 8) | (offset << 16)
        if 0x18 <= address < 0x20:
            k = address - 0x18
            return self.delays[k] | (int(self.clamped[k]) << 8)
        if 0x20 <= address < 0x60:
            word, j = divmod(address - 0x20, 4)
            return pack_sample(self.words[word][j])
        return 0

    def defined_bits(self, address):
        if address == 0x0A and self.snapshots:
            return 0
        if not self.busy:
            return 0xFFFFFFFF
        if address == 0x01:
            return 0xFFFFFFFF & ~(STATUS_TRACKER_RUNNING | STATUS_FLIP_PENDING | STATUS_P_SCALED
                                  | STATUS_UPDATE_SKIPPED)
        if address == 0x0C:
            return 0
        if 0x20 <= address < 0x60 and (address - 0x20) // (4 * BANK_WORDS) != self.active_bank:
            return 0
        return 0xFFFFFFFF

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == 0x01:
            self.status &= ~(data & STATUS_STICKY)
        elif address == 0x02:
            self.command(data)
        elif address == 0x03:
            self.coarse_delay = data & 0xFF
        elif address in PARAMETER_ADDRESSES:
            setattr(self.parameters, PARAMETER_ADDRESSES[address], signed(data, 32))
        elif address == 0x06:
            self.p0 = signed(data, 32)
        elif 0x10 <= address < 0x18:
            entry = (data & 0x7, (data >> 4) & 0x7, (data >> 8) & 0x7, (data >> 16) & 0xF)
            self.staged_table[address - 0x10] = entry
        elif 0x20 <= address < 0x60:
            word, j = divmod(address - 0x20, 4)
            if word // BANK_WORDS != self.active_bank and not self.running:
                self.words[word][j] = unpack_sample(data)
