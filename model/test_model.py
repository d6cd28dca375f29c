# ---------------------------------------------------------------------------
# test_model.py  Reference model self-test
# ---------------------------------------------------------------------------

import math
import random
import sys
import time

from model.pimc_model import (RECIP_SEED, RECORD_DELAY, PimcModel, TrackerParameters, basis_term, estimate,
                              nlms_increments, nlms_update, normalize_snapshot, pack_sample,
                              project, recip, rnd, sat, signed, tracker_update, unpack_sample)
from model.spine import Spine
from model.tracker import diagonal_p, p_full, unit_directions

SPINE = 0
START_EDGE = 100
PERIOD = 16


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def clip(value):
    return (sat(round(value.real), 16), sat(round(value.imag), 16))


def gaussian(generator, deviation):
    return complex(generator.gauss(0, deviation), generator.gauss(0, deviation))


def tx_samples(generator, count, deviation=6000):
    return [[clip(gaussian(generator, deviation)) for _ in range(8)] for _ in range(count)]


def reset_terms(samples, n):
    # terms of the reset table, from sample n - 1
    if n < 1:
        return [(0, 0)] * 8
    previous = samples[n - 1]
    return [basis_term(previous[k], previous[(k + 1) % 8], previous[(k + 2) % 8])
            for k in range(8)]


def tx_edge(n):
    return START_EDGE + PERIOD * n


def feed_tx(model, samples):
    for n, sample in enumerate(samples):
        model.tx(tx_edge(n), [pack_sample(value) for value in sample])


def record_edge(n):
    return tx_edge(n) + 24 + RECORD_DELAY


def power(values):
    return sum(value[0] ** 2 + value[1] ** 2 for value in values) / len(values)


def cholesky_positive(P):
    matrix = [[complex(*value) / 2 ** 24 for value in row] for row in p_full(P)]
    lower = [[0j] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(i + 1):
            total = matrix[i][j] - sum(lower[i][k] * lower[j][k].conjugate() for k in range(j))
            if i == j:
                if total.real <= 0:
                    return False
                lower[i][i] = complex(math.sqrt(total.real), 0)
            else:
                lower[i][j] = total / lower[j][j]
    return True


def subspace_residual(W, snapshots):
    directions = [[complex(*W[k][j]) / 2 ** 24 for j in range(4)] for k in range(8)]
    residual = 0.0
    total = 0.0
    for x in snapshots:
        vector = [complex(*value) for value in x]
        y = [sum(directions[k][j].conjugate() * vector[k] for k in range(8)) for j in range(4)]
        for k in range(8):
            error = vector[k] - sum(directions[k][j] * y[j] for j in range(4))
            residual += abs(error) ** 2
            total += abs(vector[k]) ** 2
    return residual / total


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def test_recip():
    values = [1, (1 << 40) - 1]
    values += [1 << shift for shift in range(40)]
    values += [(1 << shift) - 1 for shift in range(2, 41)]
    for index in range(64):
        for offset in (0, 255, 256, 257, 511):
            mantissa = 32768 + 512 * index + offset
            for shift in range(-15, 25):
                value = mantissa << shift if shift >= 0 else mantissa >> -shift
                values += [value, value + (1 << max(shift, 0)) - 1]
    generator = random.Random(11)
    values += [generator.randrange(1, 1 << 40) for _ in range(20000)]
    values += [mantissa << 24 for mantissa in range(32768, 65536, 7)]
    values += [((mantissa + 1) << 24) - 1 for mantissa in range(32768, 65536, 7)]

    # |R X 2^-(s+16) - 1| < 2^-15, in integers
    for value in values:
        mantissa, exponent = recip(value)
        check(exponent == value.bit_length() - 1, f"recip exponent of {value}")
        error = abs(mantissa * value - (1 << (exponent + 16)))
        check(error << 15 < 1 << (exponent + 16), f"recip({value}) = {mantissa}, {exponent}")

    check(RECIP_SEED[0] == 65027 and RECIP_SEED[63] == 32896, "seed table end values")
    check(recip(1) == (65535, 0) and recip(3) == (43690, 1), "recip of 1 and 3")
    for value in (0, 1 << 40):
        try:
            recip(value)
        except ValueError:
            continue
        raise AssertionError(f"recip({value}) accepted")


def test_rounding():
    cases = [(rnd(3, 1), 2), (rnd(-3, 1), -1), (rnd(-1, 1), 0), (rnd(1, 1), 1),
             (rnd(5, 0), 5), (rnd(-5, -3), -40), (rnd((1 << 24) - 1, 24), 1),
             (rnd(-(1 << 23) - 1, 24), -1), (rnd(-(1 << 23), 24), 0),
             (sat(32768, 16), 32767), (sat(-32769, 16), -32768), (sat(-32768, 16), -32768),
             (sat(1 << 40, 32), (1 << 31) - 1), (sat(-(1 << 40), 24), -(1 << 23)),
             (signed(0x8000, 16), -32768), (signed(0x7FFFFF, 24), 0x7FFFFF),
             (unpack_sample(0x8000FFFF), (-32768, -1)), (pack_sample((-1, 2)), 0xFFFF0002)]
    for index, (result, expected) in enumerate(cases):
        check(result == expected, f"rounding case {index}: {result} != {expected}")


def test_basis_and_projection():
    check(basis_term((16384, 0), (0, 16384), (16384, 16384)) == (4096, 4096), "0.5 * 0.5j * conj")
    check(basis_term((3, 0), (16384, 0), (32767, 0)) == (2, 0), "1.5 LSB rounds up")
    check(basis_term((-3, 0), (16384, 0), (32767, 0)) == (-1, 0), "-1.5 LSB rounds up")
    check(basis_term((-32768, 0), (-32768, 0), (-32768, 0)) == (-32767, 0), "saturation")

    bank = [[(0, 0)] * 4 for _ in range(8)]
    bank[0][0] = (16384, 0)
    bank[1][0] = (0, 16384)
    bank[2][1] = (8192, 8192)
    terms = [(100, 200), (300, -50), (1, 0)] + [(0, 0)] * 5
    streams = project(bank, terms)
    check(streams == [(50, -100), (1, 0), (0, 0), (0, 0)], f"projection {streams}")


# ---------------------------------------------------------------------------
# Tracker
# ---------------------------------------------------------------------------

def test_tracker_rank_four():
    generator = random.Random(3)
    mixing = [[gaussian(generator, 1) for _ in range(4)] for _ in range(8)]

    def snapshot():
        sources = [gaussian(generator, 1) for _ in range(4)]
        return normalize_snapshot([clip(2000 * sum(mixing[k][j] * sources[j] for j in range(4)))
                                   for k in range(8)])

    probes = [snapshot() for _ in range(40)]
    W = unit_directions()
    P = diagonal_p(1 << 24)
    parameters = TrackerParameters()
    before = subspace_residual(W, probes)
    for _ in range(600):
        result = tracker_update(W, P, snapshot(), parameters)
        check(not result.skipped, "rank-four snapshot skipped")
        W, P = result.W, result.P
    after = subspace_residual(W, probes)
    check(before > 0.1, f"initial residual {before:.3g} already small")
    check(after < 1e-4, f"residual {before:.3g} fell only to {after:.3g}")
    check(cholesky_positive(P), "P not positive definite")


def test_tracker_rank_one():
    generator = random.Random(4)
    direction = [gaussian(generator, 1) for _ in range(8)]
    W = unit_directions()
    P = diagonal_p(1 << 24)
    parameters = TrackerParameters()
    scaled = 0
    for update in range(900):
        source = gaussian(generator, 1)
        x = normalize_snapshot([clip(3000 * value * source) for value in direction])
        result = tracker_update(W, P, x, parameters)
        W, P = result.W, result.P
        scaled += result.p_scaled
        check(all(P[i][i][0] <= parameters.p_max for i in range(4)), f"P bound at {update}")
        check(all(P[i][i][1] == 0 for i in range(4)), "diagonal imaginary part")
        if update % 50 == 0:
            check(cholesky_positive(P), f"P not positive definite at update {update}")
    check(scaled > 0, "P_SCALED never fired under rank-one input")
    check(cholesky_positive(P), "P not positive definite at the end")
    check(max(abs(part) for row in W for value in row for part in value) < 2 << 24, "W bounded")


def test_tracker_silent():
    spine = Spine()
    W = spine.W
    P = spine.P
    for _ in range(100):
        spine.end_update(spine.begin_update([(0, 0)] * 8))
    check(spine.W == W and spine.P == P, "silent input changed W or P")
    check(spine.read(0x01) & 0xA0 == 0x80, "silent input: UPDATE_SKIPPED or a flip request")
    check(spine.read(0x0C) == 0, "silent input counted as updates")

    # energy outside the four directions is below YY_MIN
    x = normalize_snapshot([(0, 0)] * 4 + [(1000, -700), (5, 9), (0, 0), (-300, 20)])
    result = tracker_update(unit_directions(), diagonal_p(1 << 24), x, TrackerParameters())
    check(result.skipped, "orthogonal snapshot not skipped")


def test_flip_boundary():
    generator = random.Random(5)
    samples = tx_samples(generator, 40)
    model = PimcModel(taps=4)

    # a pause after sample 16 lets its update end before sample 17
    edges = [tx_edge(n) + (400 if n > 16 else 0) for n in range(40)]
    for edge, sample in zip(edges, samples):
        model.tx(edge, [pack_sample(value) for value in sample])

    check(model.read_mask(edges[16] + 200, SPINE, 0x01) == 0xFFFFFF0F, "STATUS mask in update")
    check(model.read_mask(edges[16] + 200, SPINE, 0x20 + 4 * 8) == 0, "shadow mask in update")
    check(model.read(edges[16] + 200, SPINE, 0x0A) is None, "TRACKER_CYCLES defined")
    status = model.read(edges[17] - 1, SPINE, 0x01)
    check(model.read_mask(edges[17] - 1, SPINE, 0x01) == 0xFFFFFFFF, "STATUS mask after update")
    check(status & 0x28 == 0x20, f"before sample 17: status {status:#x}")
    state = model.tracker_state()
    status = model.read(edges[31], SPINE, 0x01)
    check(status & 0x28 == 0x20, f"after sample 31: status {status:#x}")
    status = model.read(edges[32], SPINE, 0x01)
    check(status & 0x28 == 0x08, f"after sample 32: status {status:#x}")
    check(model.read(edges[32], SPINE, 0x0C) == 1, "one update counted")

    model.finish()
    memory = model.branches[0].delay_memory
    banks = state["banks"]
    for n, first in ((17, 0), (31, 0), (32, 8), (39, 8)):
        streams = project(banks[first:first + 8], reset_terms(samples, n))
        check(memory[n] == streams, f"sample {n} not from bank {first // 8}")
    check(banks[0:8] != banks[8:16], "update left the shadow bank unchanged")


def test_parameter_reads():
    generator = random.Random(14)
    samples = tx_samples(generator, 46)
    snapshot = tx_edge(16)

    # INV_BETA reaches the bank only through P, in the update of sample 32
    def shadow_words(writes, later):
        model = PimcModel(taps=4)
        for edge, address, data in writes:
            model.write(edge, SPINE, address, data)
        feed_tx(model, samples)
        if later:
            return model.tracker_state(tx_edge(32) + 400)["banks"][0:8]
        return model.tracker_state(snapshot + 400)["banks"][8:16]

    # BETA, then DEN_MIN above the den sum, written around step 66, and
    # INV_BETA around step 99
    cases = [(0x04, [], 0x00E00000, 66),
             (0x09, [(0, 0x04, 0x00080000), (0, 0x09, 0x10000000)], 0x0000FFFF, 66),
             (0x05, [], 0x01200000, 99)]
    for address, setup, new, step in cases:
        later = step == 99
        before = shadow_words(setup, later)
        after = shadow_words(setup + [(1, address, new)], later)
        check(before != after, f"register {address:#x} does not change the update")
        check(shadow_words(setup + [(snapshot + 14 + step, address, new)], later) == after,
              f"register {address:#x} written at E0 + {14 + step} missed by step {step}")
        check(shadow_words(setup + [(snapshot + 15 + step, address, new)], later) == before,
              f"register {address:#x} written at E0 + {15 + step} taken by step {step}")


# ---------------------------------------------------------------------------
# Branch
# ---------------------------------------------------------------------------

def nlms_run(phase, count=1500, taps=4):
    generator = random.Random(7)
    model = PimcModel(taps=taps)
    model.write(0, SPINE, 0x02, 0x4)
    samples = tx_samples(generator, count)
    feed_tx(model, samples)

    # PIM through unit directions and reflection delay 1
    channel = [[0.5 * complex(generator.uniform(-1, 1), generator.uniform(-1, 1))
                for _ in range(taps)] for _ in range(4)]
    streams = [reset_terms(samples, n)[:4] for n in range(count)]
    received = []
    for n in range(count):
        value = gaussian(generator, 0.5)
        for j in range(4):
            for t in range(taps):
                if n - 1 - t >= 0:
                    value += channel[j][t] * complex(*streams[n - 1 - t][j])
        received.append(clip(value))
        model.rx(tx_edge(n) + 40 + phase, 0, pack_sample(received[-1]))

    outputs = [unpack_sample(word) for edge, branch, word in model.finish() if branch == 0]
    check(len(outputs) == count, f"{len(outputs)} outputs for {count} RX samples")
    start = 10 * math.log10(power(received[:200]))
    end = 10 * math.log10(power(outputs[-300:]))
    check(start - end >= 20, f"phase {phase}: residual fell {start - end:.1f} dB")
    return start - end


def test_nlms_convergence():
    for phase in (0, 15):
        nlms_run(phase)


def probe_model(samples, rx_edge, rx_value):
    model = PimcModel(taps=4)
    model.write(0, SPINE, 0x02, 0x4)
    feed_tx(model, samples)
    model.rx(rx_edge, 0, pack_sample(rx_value))
    return model


def test_update_inclusion():
    generator = random.Random(9)
    samples = tx_samples(generator, 16)
    rx_value = (5000, -3000)
    m = 10
    broadcast = tx_edge(m) + 24

    # X = P0 + 8 lands on B0(m) + 2, then one edge later
    for late in (0, 1):
        capture = broadcast + 2 - 8 + late
        model = probe_model(samples, capture, rx_value)
        taken = model.record(0, capture + 2)
        after = nlms_update([[(0, 0)] * 4 for _ in range(4)], taken.u, taken.gain,
                            taken.exponent, rx_value)
        check(model.read_mask(capture + 8 + 7, 1, 0x47) == 0, "COEF mask during the update")
        check(model.read_mask(capture + 8 + 8, 1, 0x47) == 0xFFFFFFFF, "COEF mask after it")
        check(model.coefficients(0) == [value for row in after for value in row],
              "coefficients after one update")
        current = model.record(0, record_edge(m))
        following = model.record(0, record_edge(m + 1))
        check(current.index == m and following.index == m + 1, "record indices")
        first = current if late == 0 else following
        check(first.est == estimate(after, first.u) and first.est != (0, 0),
              f"late {late}: estimate {first.index} misses the update")
        if late:
            check(current.est == (0, 0), "estimate m includes an update written at B0(m) + 3")


def test_record_tie():
    generator = random.Random(10)
    samples = tx_samples(generator, 20)
    m = 12
    rx_value = (-7000, 2500)
    for early in (0, 1):
        model = PimcModel(taps=4)
        model.write(0, SPINE, 0x02, 0x4)
        feed_tx(model, samples)

        # train so that estimates differ, then probe with R0 = A(m) - early
        for n in range(3, 8):
            model.rx(tx_edge(n) + 40, 0, pack_sample((9000, -4000)))
        capture = record_edge(m) - 2 - early
        model.rx(capture, 0, pack_sample(rx_value))

        latest = model.record(0, record_edge(m - 1))
        expected = model.record(0, capture + 2)
        check(expected.index == m - early, f"R0 = A(m) - {early} took record {expected.index}")
        check(model.record(0, record_edge(m)).est != latest.est, "estimates m and m - 1 equal")
        outputs = {edge: word for edge, branch, word in model.finish()}
        word = pack_sample((sat(rx_value[0] - expected.est[0], 16),
                            sat(rx_value[1] - expected.est[1], 16)))
        check(outputs[capture + 6] == word, f"output at R0 = A(m) - {early}")


def test_clear_during_update():
    generator = random.Random(13)
    samples = tx_samples(generator, 20)
    m = 14
    broadcast = tx_edge(m) + 24

    # CLEAR lands at B0(m) while the update writes taps from X = B0(m) + offset
    for offset in (-2, 0):
        model = PimcModel(taps=4)
        model.write(0, SPINE, 0x02, 0x4)
        feed_tx(model, samples)
        for n in range(3, 8):
            model.rx(tx_edge(n) + 40, 0, pack_sample((9000, -4000)))
        model.write(broadcast - 5, 1, 0x02, 0x1)
        capture = broadcast + offset - 8
        model.rx(capture, 0, pack_sample((3000, 6000)))

        taken = model.record(0, capture + 2)
        check(any(value != (0, 0) for value in model.coefficients(0, broadcast - 1)),
              "no trained coefficients before CLEAR")
        outputs = {edge: word for edge, branch, word in model.finish()}
        error = unpack_sample(outputs[capture + 6])
        steps = nlms_increments(taken.u, taken.gain, taken.exponent, error)
        expected = [(0, 0) if (4 * t + j) // 2 <= -offset
                    else (sat(steps[j][t][0], 24), sat(steps[j][t][1], 24))
                    for j in range(4) for t in range(4)]
        check(model.coefficients(0) == expected, f"CLEAR at X {offset:+d}")
        check(any(value != (0, 0) for value in expected), "update of zero")


# ---------------------------------------------------------------------------
# Registers and reset
# ---------------------------------------------------------------------------

def test_registers():
    model = PimcModel(taps=6)
    check(model.read(0, SPINE, 0x00) == 0x50494D43, "spine ID")
    check(model.read(0, 3, 0x00) == 0x42520006, "branch ID")
    check(model.read(0, 9, 0x00) == 0 and model.read(0, SPINE, 0xFF) == 0, "empty addresses")
    check(model.read(0, SPINE, 0x11) == 0x00321, "INDEX 1 reset")
    check(model.read(0, SPINE, 0x1F) == 1, "TERM_DELAY 7 reset")
    check(model.read(0, SPINE, 0x01) == 0x10, "spine STATUS reset")

    model.write(1, 1, 0x03, 0)
    model.write(2, 2, 0x03, 300)
    model.write(3, 3, 0x05, 0)
    check(model.read(4, 1, 0x03) == 1 and model.read(4, 1, 0x06) == 1, "delay clamp to 1")
    check(model.read(4, 2, 0x03) == 250 and model.read(4, 2, 0x06) == 1, "delay clamp to 250")
    check(model.read(4, 3, 0x05) == 1 and model.read(4, 3, 0x06) == 2, "DELTA clamp")
    model.write(5, 3, 0x06, 2)
    check(model.read(6, 3, 0x06) == 0, "branch STATUS W1C")

    # staged table and commit
    model.write(10, SPINE, 0x03, 250)
    model.write(11, SPINE, 0x12, 0xF0000)
    model.write(12, SPINE, 0x02, 0x1)
    check(model.read(13, SPINE, 0x1A) == 1, "TERM_DELAY changed before a sample")
    model.write(14, SPINE, 0x12, 0x80765)
    model.tx(20, [0] * 8)
    check(model.read(20, SPINE, 0x12) == 0x80765, "INDEX 2 staging read-back")
    check(model.read(20, SPINE, 0x1A) == 0x1FF, "late staging write applied, clamped to 255")
    check(model.read(20, SPINE, 0x18) == 250, "TERM_DELAY 0")
    check(model.read(20, SPINE, 0x01) & 0x04, "DELAY_CLAMPED")
    model.tx(30, [0] * 8)
    check(model.read(30, SPINE, 0x01) & 0x02, "TX_OVERRUN")
    check(model.read(30, SPINE, 0x0B) == 1, "overrun sample counted")

    # PROJ writes, after the update of snapshot 0 has ended
    model.write(400, SPINE, 0x20 + 4 * 9 + 2, 0x12345678)
    check(model.read(401, SPINE, 0x20 + 4 * 9 + 2) == 0, "PROJ write accepted while running")
    model.write(402, SPINE, 0x02, 0x4)
    model.write(403, SPINE, 0x20 + 4 * 9 + 2, 0x12345678)
    model.write(404, SPINE, 0x20 + 4 * 1 + 2, 0x12345678)
    check(model.read(405, SPINE, 0x20 + 4 * 9 + 2) == 0x12345678, "PROJ shadow write")
    check(model.read(405, SPINE, 0x20 + 4 * 1 + 2) == 0, "PROJ active write")
    model.write(406, SPINE, 0x02, 0x8 | 0x4)
    check(model.read(407, SPINE, 0x01) & 0x30 == 0x20, "FLIP pending while stopped")


def test_reset():
    generator = random.Random(12)
    samples = tx_samples(generator, 60)

    # rst_n falls before edge j and is sampled high at edge k
    for first_low, first_high, last_output, accepted in ((496, 607, 492, 28), (495, 608, 476, 27)):
        model = PimcModel(taps=4)
        feed_tx(model, samples)
        for n in range(60):
            model.rx(tx_edge(n) + 40, 0, pack_sample((n, 0)))
        model.reset_clk(first_low, first_high)
        model.write(first_low + 10, 1, 0x04, 0x2000)

        captures = [edge - 6 for edge, branch, word in model.finish()]
        before = max(edge for edge in captures if edge < first_high)
        after = min(edge for edge in captures if edge > first_low)
        check(before == last_output, f"j = {first_low}: last output from P0 = {before}")
        check(after == tx_edge(30) + 40, f"k = {first_high}: first output from P0 = {after}")
        check(model.read(2000, 1, 0x04) == 0x1000, "write inside reset taken")
        check(model.read(2000, SPINE, 0x0B) == accepted, f"k = {first_high}: samples counted")
        check(model.read(2000, 1, 0x07) == accepted, f"k = {first_high}: broadcast samples")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

TESTS = [test_recip, test_rounding, test_basis_and_projection, test_tracker_rank_four,
         test_tracker_rank_one, test_tracker_silent, test_flip_boundary, test_parameter_reads,
         test_nlms_convergence, test_update_inclusion, test_record_tie, test_clear_during_update,
         test_registers, test_reset]


def main():
    failures = 0
    for test in TESTS:
        begin = time.monotonic()
        try:
            test()
            verdict = "PASS"
        except AssertionError as error:
            verdict = f"FAIL  {error}"
            failures += 1
        print(f"{test.__name__:28s} {time.monotonic() - begin:6.2f} s  {verdict}")
    print(f"{len(TESTS) - failures} of {len(TESTS)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
