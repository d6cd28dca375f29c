# ---------------------------------------------------------------------------
# tracker.py  PAST subspace tracker update
# ---------------------------------------------------------------------------

from dataclasses import dataclass

from model.arithmetic import conj_product, product, product_conj, rnd_sat, recip, sat, scale

TERMS = 8
DIRECTIONS = 4
ONE = 1 << 24


# ---------------------------------------------------------------------------
# Q8.24 rounding
# ---------------------------------------------------------------------------

def r(value):
    return rnd_sat(value, 24, 32)


def r_complex(value):
    return (r(value[0]), r(value[1]))


# ---------------------------------------------------------------------------
# State and parameters
# ---------------------------------------------------------------------------

@dataclass
class TrackerParameters:
    beta: int = 0x00FD70A4
    inv_beta: int = 0x010295FB
    p_max: int = 0x40000000
    yy_min: int = 0x00004000
    den_min: int = 0x00100000


@dataclass
class TrackerInput:
    W: list
    P: list
    x: list
    parameters: TrackerParameters


@dataclass
class TrackerResult:
    skipped: bool
    W: list
    P: list
    words: list
    p_scaled: bool


def unit_directions():
    return [[(ONE if k == j else 0, 0) for j in range(DIRECTIONS)] for k in range(TERMS)]


def diagonal_p(p0):
    return [[((p0, 0) if i == j else (0, 0)) for j in range(DIRECTIONS)]
            for i in range(DIRECTIONS)]


def p_entry(P, i, j):
    if i <= j:
        return P[i][j]
    upper = P[j][i]
    return (upper[0], -upper[1])


def p_full(P):
    return [[p_entry(P, i, j) for j in range(DIRECTIONS)] for i in range(DIRECTIONS)]


def bank_words(W):
    return [[(rnd_sat(W[k][j][0], 10, 16), rnd_sat(W[k][j][1], 10, 16))
             for j in range(DIRECTIONS)] for k in range(TERMS)]


# ---------------------------------------------------------------------------
# Snapshot normalization
# ---------------------------------------------------------------------------

def normalize_snapshot(terms):
    parts = [part for term in terms for part in term]
    if not any(parts):
        return None

    exponent = 15
    while any(not -32768 <= part << exponent <= 32767 for part in parts):
        exponent -= 1

    return [scale(term, 1 << (exponent + 9)) for term in terms]


# ---------------------------------------------------------------------------
# Update
# ---------------------------------------------------------------------------

def tracker_update(W, P, x, parameters):
    # projection y
    y = []
    for j in range(DIRECTIONS):
        total = (0, 0)
        for k in range(TERMS):
            term = conj_product(W[k][j], x[k])
            total = (total[0] + term[0], total[1] + term[1])
        y.append(r_complex(total))

    # threshold
    yy = r(sum(part * part for value in y for part in value))
    if yy < parameters.yy_min:
        return TrackerResult(True, W, P, None, False)

    # h = P y
    h = []
    for i in range(DIRECTIONS):
        total = (0, 0)
        for j in range(DIRECTIONS):
            term = product(p_entry(P, i, j), y[j])
            total = (total[0] + term[0], total[1] + term[1])
        h.append(r_complex(total))

    # denominator and its reciprocal
    inner = r(sum(y[j][0] * h[j][0] + y[j][1] * h[j][1] for j in range(DIRECTIONS)))
    den = sat(parameters.beta + inner, 32)
    den = max(den, parameters.den_min, 1)
    mantissa, exponent = recip(den)
    rho = min((1 << 31) - 1, mantissa << (32 - exponent))

    # gain
    g = [(r(h[i][0] * rho), r(h[i][1] * rho)) for i in range(DIRECTIONS)]

    # P update, upper entries
    P_new = [[(0, 0)] * DIRECTIONS for _ in range(DIRECTIONS)]
    for i in range(DIRECTIONS):
        for j in range(i, DIRECTIONS):
            correction = product_conj(g[i], h[j])
            entry = P[i][j]
            difference = (r((entry[0] << 24) - correction[0]),
                          r((entry[1] << 24) - correction[1]))
            real = r(difference[0] * parameters.inv_beta)
            imaginary = 0 if i == j else r(difference[1] * parameters.inv_beta)
            P_new[i][j] = (real, imaginary)

    # common-factor bound
    p_scaled = any(P_new[i][i][0] > parameters.p_max for i in range(DIRECTIONS))
    if p_scaled:
        for i in range(DIRECTIONS):
            for j in range(i, DIRECTIONS):
                P_new[i][j] = (P_new[i][j][0] >> 1, P_new[i][j][1] >> 1)

    # error e = x - W y
    e = []
    for k in range(TERMS):
        total = (x[k][0] << 24, x[k][1] << 24)
        for j in range(DIRECTIONS):
            term = product(W[k][j], y[j])
            total = (total[0] - term[0], total[1] - term[1])
        e.append(r_complex(total))

    # W update
    W_new = []
    for k in range(TERMS):
        row = []
        for j in range(DIRECTIONS):
            term = product_conj(e[k], g[j])
            row.append(r_complex(((W[k][j][0] << 24) + term[0], (W[k][j][1] << 24) + term[1])))
        W_new.append(row)

    return TrackerResult(False, W_new, P_new, bank_words(W_new), p_scaled)
