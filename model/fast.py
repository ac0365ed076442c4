import numpy as np

from .core import (
    BULK_MAX, BULK_MIN, K, ZERO, ZERO_ENTRY, CancellerCore, Entry, Output, Path, SolverCore,
    clamp, lsh, recip, rnd, rsh, sat)

TAP_MIN, TAP_MAX = -(1 << 23), (1 << 23) - 1
STEP_MIN, STEP_MAX = -(1 << 25), (1 << 25) - 1


class FastCanceller(CancellerCore):
    """CancellerCore with the tap loops on int64 vectors, bit-identical to it."""

    def clear(self):
        self.ring.clear(self.n)
        length = self.taps + 3
        self.x_re = np.zeros(length, np.int64)             # x(n)..x(n-L-2)
        self.x_im = np.zeros(length, np.int64)
        zero = np.zeros(self.taps, np.int64)
        self.w_re = [zero, zero, zero]                     # w(n-1), w(n-2), w(n-3)
        self.w_im = [zero, zero, zero]
        self.eta_hist = [[ZERO] * 4, [ZERO] * 4]
        self.E_hist = [0, 0]
        self.e_prev = ZERO
        self.a_prev = 0

    @property
    def w(self):
        return [(int(a), int(b)) for a, b in zip(self.w_re[0], self.w_im[0])]

    @property
    def w_hist(self):
        return [[(int(a), int(b)) for a, b in zip(re, im)] for re, im in zip(self.w_re, self.w_im)]

    def step(self, d, entry, gain, mute, adapt, k_mu, bulk_delay, clear=0):
        if clear:
            self.clear()
        n = self.n
        taps = self.taps
        delay = clamp(bulk_delay, BULK_MIN, BULK_MAX)
        a = 1 if adapt else 0

        # regressor
        x = self.ring.read(n - delay)
        x_re, x_im = self.x_re, self.x_im
        x_re[1:] = x_re[:-1]
        x_im[1:] = x_im[:-1]
        x_re[0], x_im[0] = x

        # filter on w(n-3)
        w_re, w_im = self.w_re[2] >> 7, self.w_im[2] >> 7
        head_re, head_im = x_re[:taps], x_im[:taps]
        acc_re = int(w_re @ head_re) - int(w_im @ head_im)
        acc_im = int(w_re @ head_im) + int(w_im @ head_re)
        f = (sat(rnd(acc_re, 16), 18), sat(rnd(acc_im, 16), 18))

        # correction
        E = entry.E
        eta1, eta2 = self.eta_hist
        d2 = clamp(E - self.E_hist[1], -31, 31)
        g_re, g_im = entry.g
        e_re, e_im = self.e_prev
        scale = 4 * self.a_prev
        acc_re = scale * (e_re * g_re - e_im * g_im)
        acc_im = scale * (e_re * g_im + e_im * g_re)
        for k in range(4):
            t_re = sat(lsh(eta2[k][0], d2), 18)
            t_im = sat(lsh(eta2[k][1], d2), 18)
            r_re, r_im = entry.rh[k]
            acc_re += r_re * t_re - r_im * t_im
            acc_im += r_re * t_im + r_im * t_re
        shift = 14 + k_mu
        c = (sat(rnd(acc_re, shift), 18), sat(rnd(acc_im, shift), 18))

        # subtract and regenerate
        e = (sat(d[0] - f[0] - c[0], 18), sat(d[1] - f[1] - c[1], 18))
        if mute:
            tx = ZERO
        else:
            tx = (sat(rnd(e[0] * gain, 8), 16), sat(rnd(e[1] * gain, 8), 16))

        # state update
        d1 = clamp(E - self.E_hist[0], -31, 31)
        eta = []
        for j in range(4):
            p_re, p_im = entry.pi[j]
            eps_re = a * rnd(e[0] * p_re - e[1] * p_im, 12)
            eps_im = a * rnd(e[0] * p_im + e[1] * p_re, 12)
            if j == 0:
                eta.append((sat(eps_re, 18), sat(eps_im, 18)))
            else:
                m_re = sat(lsh(eta1[j - 1][0], d1), 18)
                m_im = sat(lsh(eta1[j - 1][1], d1), 18)
                eta.append((sat(m_re + eps_re, 18), sat(m_im + eps_im, 18)))

        # tap update
        s = E + k_mu - 23
        h_re, h_im = eta[3]
        tail_re, tail_im = x_re[3:3 + taps], x_im[3:3 + taps]
        prod_re = tail_re * h_re + tail_im * h_im
        prod_im = tail_re * h_im - tail_im * h_re
        if s > 0:
            half = 1 << (s - 1)
            prod_re = (prod_re + half) >> s
            prod_im = (prod_im + half) >> s
        else:
            prod_re = prod_re << -s
            prod_im = prod_im << -s
        prod_re = np.minimum(np.maximum(prod_re, STEP_MIN), STEP_MAX)
        prod_im = np.minimum(np.maximum(prod_im, STEP_MIN), STEP_MAX)
        new_re = np.minimum(np.maximum(self.w_re[0] + prod_re, TAP_MIN), TAP_MAX)
        new_im = np.minimum(np.maximum(self.w_im[0] + prod_im, TAP_MIN), TAP_MAX)

        # ring and solver feed
        self.ring.write(n, tx)
        feed = self.ring.read(n + K - delay)

        # history
        self.w_re = [new_re, self.w_re[0], self.w_re[1]]
        self.w_im = [new_im, self.w_im[0], self.w_im[1]]
        self.eta_hist = [eta, eta1]
        self.E_hist = [E, self.E_hist[0]]
        self.e_prev = e
        self.a_prev = a
        self.n = n + 1
        return Output(tx, e, (int(x[0]), int(x[1])), f, c, feed)


class FastSolver(SolverCore):
    """SolverCore with its products written out, bit-identical to it.

    load_shift is for experiments only: it adds r_0 >> load_shift to Q, a loading
    proportional to r_0 that the arithmetic document does not have."""

    load_shift = None

    def step(self, x):
        x_re, x_im = x
        lagged = [x] + self.x_hist
        pos = self.pos
        r = self.r
        for k in range(6):
            l_re, l_im = lagged[k]
            p_re = x_re * l_re + x_im * l_im
            p_im = x_im * l_re - x_re * l_im
            store = self.store[k]
            o_re, o_im = store[pos]
            store[pos] = (p_re, p_im)
            r[k] = (r[k][0] + p_re - o_re, r[k][1] + p_im - o_im)
        self.pos = (pos + 1) % self.taps
        self.x_hist = lagged[:5]

        # reciprocal and normalized lags
        q = r[0][0] + self.delta
        if self.load_shift is not None:
            q += r[0][0] >> self.load_shift
        E = q.bit_length() - 1
        u = recip(q, E)
        shift = E - 14
        rh = [None]
        for k in range(1, 6):
            rh.append((sat(rsh(r[k][0], shift), 18), sat(rsh(r[k][1], shift), 18)))
        rho0 = []
        for k in (1, 2, 3):
            rho0.append((sat(rnd(rh[k][0] * u, 17), 18), sat(rnd(rh[k][1] * u, 17), 18)))
        sig = []
        for k in (1, 2, 3):
            old_shift = self.E_hist[k - 1] - 14
            old_u = self.u_hist[k - 1]
            s_re = sat(rsh(r[k][0], old_shift), 18)
            s_im = sat(rsh(r[k][1], old_shift), 18)
            sig.append((sat(rnd(s_re * old_u, 17), 18), sat(rnd(s_im * old_u, 17), 18)))

        # matrix rows, lower part conjugated
        rho0_1, rho0_2 = self.rho0_hist
        sig_1, sig_2 = self.sig_hist
        rows = (
            ((1, rho0[0], False), (2, rho0[1], False), (3, rho0[2], False)),
            ((0, sig[0], True), (2, rho0_1[0], False), (3, rho0_1[1], False)),
            ((0, sig[1], True), (1, sig_1[0], True), (3, rho0_2[0], False)),
            ((0, sig[2], True), (1, sig_1[1], True), (2, sig_2[0], True)),
        )

        # block exponent and sweep
        dE = clamp(E - self.E_hist[0], -31, 31)
        pt = [(sat(lsh(p[0], dE), 18), sat(lsh(p[1], dE), 18)) for p in self.pi]
        if self.sweep == "lookahead":
            state = self.lookahead(rows, u * 512, dE)
        else:
            state = list(pt)
            for i in range(4):
                acc_re = u * 512 if i == 0 else 0
                acc_im = 0
                for j, (m_re, m_im), lower in rows[i]:
                    if lower:
                        m_im = -m_im
                    v_re, v_im = state[j]
                    acc_re -= m_re * v_re - m_im * v_im
                    acc_im -= m_re * v_im + m_im * v_re
                state[i] = (sat(rnd(acc_re, 14), 18), sat(rnd(acc_im, 14), 18))
        self.pi = state

        # loop coefficient
        acc_re = acc_im = 0
        for i in range(4):
            h_re, h_im = rh[i + 1]
            v_re, v_im = pt[i]
            acc_re += h_re * v_re - h_im * v_im
            acc_im += h_re * v_im + h_im * v_re
        g = (sat(rnd(acc_re, 14), 18), sat(rnd(acc_im, 14), 18))

        self.E_hist = [E] + self.E_hist[:2]
        self.u_hist = [u] + self.u_hist[:2]
        self.rho0_hist = [rho0, rho0_1]
        self.sig_hist = [sig, sig_1]
        return Entry(E, tuple(state), tuple(rh[2:6]), g)

    def lookahead(self, rows, base, dE):
        """lookahead_sweep of the core with its products written out."""
        (_, r01, _), (_, r02, _), (_, r03, _) = rows[0]
        (_, r10, _), (_, r12, _), (_, r13, _) = rows[1]
        (_, r20, _), (_, r21, _), (_, r23, _) = rows[2]
        (_, r30, _), (_, r31, _), (_, r32, _) = rows[3]

        def scale(v):
            return (sat(rsh(v[0], -dE), 18), sat(rsh(v[1], -dE), 18))

        def ahead(scaled, lower, first):
            # scaled - conj(lower) * first, rounded once
            l_re, l_im = lower
            f_re, f_im = first
            p_re = l_re * f_re + l_im * f_im
            p_im = l_re * f_im - l_im * f_re
            return (sat(rnd((scaled[0] << 14) - p_re, 14), 18), sat(rnd((scaled[1] << 14) - p_im, 14), 18))

        def minus(acc, m, v, lower):
            m_re, m_im = m
            if lower:
                m_im = -m_im
            return (acc[0] - (m_re * v[0] - m_im * v[1]), acc[1] - (m_re * v[1] + m_im * v[0]))

        def word(acc):
            return (sat(rnd(acc[0], 14), 18), sat(rnd(acc[1], 14), 18))

        s01, s02, s03 = scale(r01), scale(r02), scale(r03)
        la12 = ahead(scale(r12), r10, s02)
        la13 = ahead(scale(r13), r10, s03)
        la23 = ahead(scale(r23), r20, s03)
        last = self.pi

        v1 = minus((base, 0), s01, last[1], False)
        v2 = minus(v1, s02, last[2], False)
        pi_0 = word(minus(v2, s03, last[3], False))
        pi_1 = word(minus(minus(minus(ZERO, r10, word(v1), True), la12, last[2], False), la13, last[3], False))
        pi_2 = word(minus(minus(minus(ZERO, r20, word(v2), True), la23, last[3], False), r21, pi_1, True))
        pi_3 = word(minus(minus(minus(ZERO, r30, pi_0, True), r31, pi_1, True), r32, pi_2, True))
        return [pi_0, pi_1, pi_2, pi_3]


class FastPath(Path):
    def __init__(self, taps=24, delta=1):
        super().__init__(taps, delta)
        self.canceller = FastCanceller(taps)
        self.solver = FastSolver(taps, delta)

    def step(self, d, gain, mute, adapt, k_mu, bulk_delay, clear=0):
        n = self.canceller.n
        entry = self.entries.pop(n, ZERO_ENTRY)
        out = self.canceller.step(d, entry, gain, mute, adapt, k_mu, bulk_delay, clear)
        self.entries[n + K] = self.solver.step(out.feed)
        self.last_entry = entry
        return out
