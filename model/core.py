from collections import namedtuple
from fractions import Fraction

P = 4
K = 7
D_P = 0
BULK_MIN = 9
BULK_MAX = 480
RING_SIZE = 512


# FIXED-POINT OPERATORS

def rnd(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def rsh(v, s):
    if s > 0:
        return (v + (1 << (s - 1))) >> s
    return v << -s


def lsh(v, s):
    if s >= 0:
        return v << s
    return v >> -s


def sat(v, b):
    top = (1 << (b - 1)) - 1
    if v > top:
        return top
    if v < -top - 1:
        return -top - 1
    return v


def clamp(v, low, high):
    return low if v < low else high if v > high else v


def recip(q, exponent):
    mantissa = lsh(q, 17 - exponent)
    i = (mantissa >> 9) - 256
    y0 = (1 << 26) // (2 * i + 513)
    h = (1 << 35) - mantissa * y0
    return min((y0 * (h >> 17)) >> 17, (1 << 18) - 1)


class Fixed:
    """Operators of the arithmetic document on Python integers."""

    exact = False
    rnd = staticmethod(rnd)
    rsh = staticmethod(rsh)
    lsh = staticmethod(lsh)
    sat = staticmethod(sat)
    recip = staticmethod(recip)

    @staticmethod
    def tap17(w):
        return w >> 7

    @staticmethod
    def log2(q):
        return q.bit_length() - 1


class Exact:
    """Same operators with every rounding and saturation removed."""

    exact = True

    @staticmethod
    def rnd(v, s):
        return v / Fraction(2 ** s)

    @staticmethod
    def rsh(v, s):
        return v / Fraction(2) ** s

    @staticmethod
    def lsh(v, s):
        return v * Fraction(2) ** s

    @staticmethod
    def sat(v, b):
        return v

    @staticmethod
    def recip(q, exponent):
        return Fraction(2) ** (exponent + 17) / q

    @staticmethod
    def tap17(w):
        return w / Fraction(128)

    @staticmethod
    def log2(q):
        q = Fraction(q)
        exponent = q.numerator.bit_length() - q.denominator.bit_length()
        while Fraction(2) ** exponent > q:
            exponent -= 1
        while Fraction(2) ** (exponent + 1) <= q:
            exponent += 1
        return exponent


# COMPLEX ARITHMETIC

ZERO = (0, 0)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(a, k):
    return (a[0] * k, a[1] * k)


def cmap(op, a, *args):
    return (op(a[0], *args), op(a[1], *args))


Entry = namedtuple("Entry", "E pi rh g")
Entry.__doc__ = "Handoff entry: E, pi_0..3, rh_2..5 and g of one sample."
ZERO_ENTRY = Entry(0, (ZERO,) * 4, (ZERO,) * 4, ZERO)


# SOLVER

SWEEPS = ("serial", "lookahead")


def scaled_coefficients(ar, rho, shift):
    """Upper-triangle coefficients times 2**shift, for the state words of the last sample."""
    return {(i, j): cmap(ar.sat, cmap(ar.rsh, rho[i][j], -shift), 18)
            for i, j in ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))}


def lookahead_coefficient(ar, scaled, lower, first):
    """scaled - lower * first, rounded once: the coefficient of a state word of the last
    sample in row 1 or 2 once row 0 is put into that row."""
    return cmap(ar.sat, cmap(ar.rnd, csub(cmap(ar.lsh, scaled, 14), cmul(lower, first)), 14), 18)


def lookahead_sweep(ar, rho, base, last, shift):
    """One Gauss-Seidel sweep from pi(m-1), with the block exponent in the coefficients.

    Rows 1 and 2 start from the partial sums v1 and v2 of row 0 and take the
    look-ahead coefficients, so that no row waits for pi_0."""
    sat, rnd = ar.sat, ar.rnd
    sc = scaled_coefficients(ar, rho, shift)
    la12 = lookahead_coefficient(ar, sc[1, 2], rho[1][0], sc[0, 2])
    la13 = lookahead_coefficient(ar, sc[1, 3], rho[1][0], sc[0, 3])
    la23 = lookahead_coefficient(ar, sc[2, 3], rho[2][0], sc[0, 3])

    v1 = csub((base, 0), cmul(sc[0, 1], last[1]))
    v2 = csub(v1, cmul(sc[0, 2], last[2]))
    w1 = cmap(sat, cmap(rnd, v1, 14), 18)
    w2 = cmap(sat, cmap(rnd, v2, 14), 18)

    def row(terms):
        acc = ZERO
        for coefficient, value in terms:
            acc = csub(acc, cmul(coefficient, value))
        return acc

    pi_0 = cmap(sat, cmap(rnd, csub(v2, cmul(sc[0, 3], last[3])), 14), 18)
    pi_1 = cmap(sat, cmap(rnd, row(((rho[1][0], w1), (la12, last[2]), (la13, last[3]))), 14), 18)
    pi_2 = cmap(sat, cmap(rnd, row(((rho[2][0], w2), (la23, last[3]), (rho[2][1], pi_1))), 14), 18)
    pi_3 = cmap(sat, cmap(rnd, row(((rho[3][0], pi_0), (rho[3][1], pi_1), (rho[3][2], pi_2))), 14), 18)
    return [pi_0, pi_1, pi_2, pi_3]


class SolverCore:
    """Solver of one path.

    sweep "serial" evaluates the rows in turn, as in the canceller arithmetic
    document, and "lookahead" as in the solver document."""

    sweep = "serial"

    def __init__(self, taps=24, delta=1, arith=Fixed, sweep=None):
        if taps not in (24, 26):
            raise ValueError("taps must be 24 or 26")
        if delta < 1:
            raise ValueError("delta must be at least 1")
        if sweep is not None:
            self.sweep = sweep
        if self.sweep not in SWEEPS:
            raise ValueError("sweep must be one of " + ", ".join(SWEEPS))
        self.taps = taps
        self.delta = delta
        self.ar = arith
        self.reset()

    def reset(self):
        self.x_hist = [ZERO] * 5                       # x(m-1)..x(m-5)
        self.store = [[ZERO] * self.taps for _ in range(6)]
        self.pos = 0
        self.r = [ZERO] * 6
        self.E_hist = [0, 0, 0]                        # E(m-1)..E(m-3)
        self.u_hist = [0, 0, 0]
        self.rho0_hist = [[ZERO] * 3, [ZERO] * 3]      # rho0_1..3 of m-1, m-2
        self.sig_hist = [[ZERO] * 3, [ZERO] * 3]       # sig_1..3 of m-1, m-2
        self.pi = [ZERO] * 4

    def step(self, x):
        ar = self.ar
        sat, rnd, rsh, lsh = ar.sat, ar.rnd, ar.rsh, ar.lsh

        # correlation
        lagged = [x] + self.x_hist
        for k in range(6):
            product = cmul(x, conj(lagged[k]))
            old = self.store[k][self.pos]
            self.store[k][self.pos] = product
            self.r[k] = csub(cadd(self.r[k], product), old)
        self.pos = (self.pos + 1) % self.taps
        self.x_hist = lagged[:5]
        r = self.r

        # reciprocal and normalized lags
        q = r[0][0] + self.delta
        exponent = ar.log2(q)
        u = ar.recip(q, exponent)
        rh = [None] + [cmap(sat, cmap(rsh, r[k], exponent - 14), 18) for k in range(1, 6)]
        rho0 = [cmap(sat, cmap(rnd, cscale(rh[k], u), 17), 18) for k in (1, 2, 3)]
        sig = []
        for k in (1, 2, 3):
            scaled = cmap(sat, cmap(rsh, r[k], self.E_hist[k - 1] - 14), 18)
            sig.append(cmap(sat, cmap(rnd, cscale(scaled, self.u_hist[k - 1]), 17), 18))

        # row-normalized matrix from stored lags
        rho0_1, rho0_2 = self.rho0_hist
        sig_1, sig_2 = self.sig_hist
        rho = [
            [None, rho0[0], rho0[1], rho0[2]],
            [conj(sig[0]), None, rho0_1[0], rho0_1[1]],
            [conj(sig[1]), conj(sig_1[0]), None, rho0_2[0]],
            [conj(sig[2]), conj(sig_1[1]), conj(sig_2[0]), None],
        ]

        # block exponent
        shift = clamp(exponent - self.E_hist[0], -31, 31)
        pt = [cmap(sat, cmap(lsh, p, shift), 18) for p in self.pi]

        # Gauss-Seidel sweep
        if self.sweep == "lookahead":
            state = lookahead_sweep(ar, rho, u * 512, self.pi, shift)
        else:
            state = list(pt)
            for i in range(4):
                acc = (u * 512, 0) if i == 0 else ZERO
                for j in range(4):
                    if j != i:
                        acc = csub(acc, cmul(rho[i][j], state[j]))
                state[i] = cmap(sat, cmap(rnd, acc, 14), 18)
        self.pi = state

        # loop coefficient
        acc = ZERO
        for i in range(4):
            acc = cadd(acc, cmul(rh[i + 1], pt[i]))
        g = cmap(sat, cmap(rnd, acc, 14), 18)

        # history
        self.E_hist = [exponent] + self.E_hist[:2]
        self.u_hist = [u] + self.u_hist[:2]
        self.rho0_hist = [rho0, rho0_1]
        self.sig_hist = [sig, sig_1]
        self.last_rho = rho
        self.last_u = u
        return Entry(exponent, tuple(state), tuple(rh[2:6]), g)


# CANCELLER

class Ring:
    """Regressor ring of transmitted samples. Reads before the last clear are zero."""

    def __init__(self):
        self.data = [ZERO] * RING_SIZE
        self.written = [-1] * RING_SIZE
        self.valid_from = 0

    def clear(self, index):
        self.valid_from = index

    def write(self, index, value):
        self.data[index % RING_SIZE] = value
        self.written[index % RING_SIZE] = index

    def read(self, index):
        slot = index % RING_SIZE
        if index < self.valid_from or self.written[slot] != index:
            return ZERO
        return self.data[slot]


Output = namedtuple("Output", "tx e x f c feed")


class CancellerCore:
    def __init__(self, taps=24, arith=Fixed):
        if taps not in (24, 26):
            raise ValueError("taps must be 24 or 26")
        self.taps = taps
        self.ar = arith
        self.reset()

    def reset(self):
        self.n = 0
        self.ring = Ring()
        self.clear()

    def clear(self):
        self.ring.clear(self.n)
        self.x_hist = [ZERO] * (self.taps + 3)         # x(n-1)..x(n-L-3)
        zero_taps = [ZERO] * self.taps
        self.w_hist = [zero_taps, zero_taps, zero_taps]  # w(n-1), w(n-2), w(n-3)
        self.eta_hist = [[ZERO] * 4, [ZERO] * 4]       # eta(n-1), eta(n-2)
        self.E_hist = [0, 0]                           # E(n-1), E(n-2)
        self.e_prev = ZERO
        self.a_prev = 0

    @property
    def w(self):
        return self.w_hist[0]

    @property
    def eta(self):
        return self.eta_hist[0]

    def step(self, d, entry, gain, mute, adapt, k_mu, bulk_delay, clear=0):
        ar = self.ar
        sat, rnd, rsh, lsh = ar.sat, ar.rnd, ar.rsh, ar.lsh
        if clear:
            self.clear()
        n = self.n
        delay = clamp(bulk_delay, BULK_MIN, BULK_MAX)
        a = 1 if adapt else 0

        # regressor
        x = self.ring.read(n - delay)
        xs = [x] + self.x_hist

        # filter on w(n-3)
        acc = ZERO
        for j, tap in enumerate(self.w_hist[2]):
            acc = cadd(acc, cmul(cmap(ar.tap17, tap), xs[j]))
        f = cmap(sat, cmap(rnd, acc, 16), 18)

        # correction
        E = entry.E
        eta1, eta2 = self.eta_hist
        d2 = clamp(E - self.E_hist[1], -31, 31)
        et = [cmap(sat, cmap(lsh, v, d2), 18) for v in eta2]
        acc = cscale(cmul(self.e_prev, entry.g), 4 * self.a_prev)
        for k in range(4):
            acc = cadd(acc, cmul(entry.rh[k], et[k]))
        c = cmap(sat, cmap(rnd, acc, 14 + k_mu), 18)

        # subtract and regenerate
        e = cmap(sat, csub(csub(d, f), c), 18)
        if mute:
            tx = ZERO
        else:
            tx = cmap(sat, cmap(rnd, cscale(e, gain), 8), 16)

        # state update
        d1 = clamp(E - self.E_hist[0], -31, 31)
        eps = [cscale(cmap(rnd, cmul(e, p), 12), a) for p in entry.pi]
        eta = [cmap(sat, eps[0], 18)]
        for j in (1, 2, 3):
            moved = cmap(sat, cmap(lsh, eta1[j - 1], d1), 18)
            eta.append(cmap(sat, cadd(moved, eps[j]), 18))

        # tap update
        s = E + k_mu - 23
        w_prev = self.w_hist[0]
        w = []
        for j in range(self.taps):
            step = cmap(sat, cmap(rsh, cmul(conj(xs[3 + j]), eta[3]), s), 26)
            w.append(cmap(sat, cadd(w_prev[j], step), 24))

        # ring and solver feed
        self.ring.write(n, tx)
        feed = self.ring.read(n + K - delay)

        # history
        self.x_hist = xs[:-1]
        self.w_hist = [w, self.w_hist[0], self.w_hist[1]]
        self.eta_hist = [eta, eta1]
        self.E_hist = [E, self.E_hist[0]]
        self.e_prev = e
        self.a_prev = a
        self.n = n + 1
        return Output(tx, e, x, f, c, feed)


# PATH

class Path:
    """Canceller and solver of one path, joined through the feed and the handoff."""

    def __init__(self, taps=24, delta=1, arith=Fixed):
        self.taps = taps
        self.canceller = CancellerCore(taps, arith)
        self.solver = SolverCore(taps, delta, arith)
        self.entries = {}

    def reset(self, delta=None):
        if delta is not None:
            self.solver.delta = delta
        self.canceller.reset()
        self.solver.reset()
        self.entries = {}

    @property
    def n(self):
        return self.canceller.n

    def step(self, d, gain, mute, adapt, k_mu, bulk_delay, clear=0):
        n = self.canceller.n
        entry = self.entries.pop(n, ZERO_ENTRY)
        out = self.canceller.step(d, entry, gain, mute, adapt, k_mu, bulk_delay, clear)
        self.entries[n + K] = self.solver.step(out.feed)
        self.last_entry = entry
        return out
