import math
from collections import namedtuple

TAPS = 24                # lags of the isolation estimate, those of the canceller
BULK_MIN = 9              # a sample counts as sent once its last bit has left the pins
BULK_MAX = 480
SOLVER_AHEAD = 7         # K, samples the solver runs ahead
HOLD_EXTRA = 32
FAST_SHIFT = 3           # fast meters, 8 samples
SLOW_SHIFT = 10          # slow transmit meter, 1024 samples
CORR_LENGTH = 4          # samples in the residual and estimate correlation
LOOKS = 8                # decisions after the transmit power rises
STEADY_SHIFT = 2         # estimate power may rise by 6 dB at most
ISO_LATENCY = 2          # decisions from the end of a readout to its use
ACT_DELAY = 2            # the decision of step n sets the controls of sample n + 2
TX_HOLDOFF = 1024 + 32    # the slow meter restarts 32 samples after a limit cut
TX_SNAP = 1024
FREEZE_SNAP = 10          # decisions from FREEZE entry to the snap of the slow meter
FREEZE_SHIFT = 5          # FREEZE meters, 32 samples
FREEZE_SHORT = 32         # below this bulk delay FREEZE keeps the 8-sample meter
FREEZE_LONG = 64          # from this bulk delay on RISE alone separates the first pass
CUT_BIAS = 2              # a cut of any excess never raises the gain
ROUNDS_MIN = 8            # the floor of a shorter block reads above -ISO_MARGIN
FULL_SCALE_LP = 22 * 256
LOG_MIN = -32768
LOG_MAX = 32767
SCALE_MAX = 4            # targets below 1.0 are scaled as 1.0

MUTE, FREEZE, RUN = 0, 1, 2

EV_RESET, EV_SLIP, EV_REJOIN, EV_BULK, EV_TRIP = 1, 2, 3, 4, 5
CAUSE_ISO, CAUSE_CORR, CAUSE_SAT, CAUSE_TX = 1, 2, 4, 8

Output = namedtuple("Output", "gain mute adapt clear bulk_delay alarm")
Shown = namedtuple("Shown", "cause hold iso_valid iso_lp event_kind event_index")


# INTEGER OPERATORS

def sat(v, b):
    top = (1 << (b - 1)) - 1
    return top if v > top else -top - 1 if v < -top - 1 else v


def clamp(v, low, high):
    return low if v < low else high if v > high else v


def q12(v):
    return sat((v + 8) >> 4, 12)


LOG_TABLE = [3, 9, 14, 17, 20, 21, 22, 22, 21, 20, 18, 16, 13, 10, 6, 2]
EXP_TABLE = [2, 7, 11, 14, 17, 19, 21, 22, 22, 22, 21, 19, 16, 13, 8, 3]


def log2p(v):
    """log2 in 1/256 steps from the leading one and a 16-entry correction, L(0) = 0."""
    if v <= 0:
        return 0
    m = v.bit_length() - 1
    frac = ((v << (8 - m)) if m < 8 else (v >> (m - 8))) & 255
    return (m << 8) + frac + LOG_TABLE[frac >> 4]


def exp2p(y):
    """Inverse of log2p for y >= 0, truncated."""
    i, f = y >> 8, y & 255
    return ((256 + f - EXP_TABLE[f >> 4]) << i) >> 8


def db_to_lp(db):
    """Host-side conversion of dB to 1/256 of a power octave."""
    return int(round(db * 256 / (10 * math.log10(2))))


def scale(v, shift):
    """Shift towards the output scale, flooring, with no adder before the multipliers."""
    return sat(v << -shift if shift < 0 else v >> shift, 12)


def scale_shift(s):
    """Right shift that brings the estimate near the output scale, -3..4."""
    return min(13 - s.target.bit_length(), SCALE_MAX)


def magnitude(re, im):
    """max(a, a - a/8 + b/2) with a >= b the parts, negated in one's complement."""
    parts = [v if v >= 0 else -v - 1 for v in (re, im)]
    big, small = max(parts), min(parts)
    return max(big, big - (big >> 3) + (small >> 1))


def saturated(z):
    return any(p in (32767, -32768) for p in z)


# SETTINGS

class Settings:
    """Fields of the path_cfg words that the guard reads."""

    def __init__(self, words):
        ctrl = words[0x00]
        self.adapt = (ctrl >> 1) & 1
        self.host_mute = (ctrl >> 2) & 1
        self.bulk = clamp(words[0x01] & 0x1FF, BULK_MIN, BULK_MAX)
        self.target = words[0x04] & 0xFFFF
        self.start = words[0x05] & 0xFFFF
        self.step = words[0x06] & 0xFFFF
        self.margin_lp = words[0x07] & 0xFFFF
        self.tx_limit = words[0x08] & 0xFFFF
        self.tx_limit_lp = self.tx_limit
        trip = words[0x09]
        self.rise_lp = (trip & 0x3F) << 5
        self.rho_lp = ((trip >> 6) & 0x1F) << 4
        self.share_lp = ((trip >> 11) & 0x1F) << 6
        self.rounds = clamp((trip >> 16) & 0xF, ROUNDS_MIN, 10)
        self.cut_max_lp = ((trip >> 20) & 0xF) << 7
        self.sat_count = (trip >> 24) & 0xF
        self.cut_min_lp = ((trip >> 28) & 0xF) << 7


def cfg_words(bulk=8, target=256, start=256, step=16, margin_db=6.0,
              tx_limit_db=0.0, rise_db=6.0, rho_db=1.0, share_db=10, rounds=8,
              cut_max_db=30, sat_count=0, cut_min_db=12.0, adapt=1, host_mute=0):
    """Build the 16 path_cfg words from readable values."""
    words = [0] * 16
    words[0x00] = 1 | (adapt << 1) | (host_mute << 2)
    words[0x01] = bulk
    words[0x04] = target
    words[0x05] = start
    words[0x06] = step
    words[0x07] = db_to_lp(margin_db)
    words[0x08] = db_to_lp(tx_limit_db)
    words[0x09] = (min(db_to_lp(rise_db) >> 5, 63) | min(db_to_lp(rho_db) >> 4, 31) << 6
                   | min(db_to_lp(share_db) >> 6, 31) << 11 | rounds << 16
                   | min(db_to_lp(cut_max_db) >> 7, 15) << 20 | sat_count << 24
                   | min(db_to_lp(cut_min_db) >> 7, 15) << 28)
    return words


def freeze_threshold(bulk, rise_lp, cut_min_lp, cleared):
    """Least rise that arms FREEZE, by the samples of the reference and of the
    first pass that the bulk delay leaves. With cleared taps (an empty
    estimate) every start above the isolation must be cut before its second
    pass, so the threshold falls into the envelope of the wanted signal."""
    if cleared:
        return 0 if bulk < FREEZE_SHORT else max(rise_lp - 256 if bulk < FREEZE_LONG else rise_lp - 128, 0)
    if bulk < FREEZE_SHORT:
        return max(rise_lp, cut_min_lp)
    if bulk < FREEZE_LONG:
        return max(rise_lp, cut_min_lp - 256, 0)
    return rise_lp


# GUARD

class Guard:
    """Gain, isolation estimate and trips of one path, one step per sample."""

    def __init__(self, words, taps=TAPS):
        if not 1 <= taps <= 31:
            raise ValueError("the estimate holds 1 to 31 lags")
        self.words = list(words)
        self.taps = taps
        self.lag_square_lp = log2p(taps * taps)
        self.reset()

    def reset(self):
        self.first = True
        self.seq = MUTE
        self.count = 0
        self.path_down = False
        self.bulk_now = clamp(self.words[0x01] & 0x1FF, BULK_MIN, BULK_MAX)
        self.bulk_pending = None
        self.bulk_effect = 0
        self.gain_acc = 0
        self.hold = True
        self.alarm = 0
        self.cause = 0
        self.event_index = 0
        self.event_kind = 0

        # controls of the next sample and the decision waiting behind them
        self.out = Output(0, 1, 0, 0, self.bulk_now, 0)
        self.shown = Shown(0, 1, 0, 0, 0, 0)
        self.decided = None

        # meters
        self.x_hist = [(0, 0)] * 32
        self.pts = 0
        self.ptl = 0
        self.pyl = 0
        self.corr = [(0, 0, 0, 0)] * CORR_LENGTH
        self.sat_hist = 0
        self.looks = 0
        self.tx_wait = 0

        # isolation estimate
        self.est_restart()
        self.restart_wait = 0
        self.iso_valid = False
        self.iso_lp = 0
        self.loop_lp = 0
        self.gain_cap = 0

    def est_restart(self):
        self.bank = 0
        self.acc = [[None] * self.taps, [None] * self.taps]
        self.lag_iso = 0
        self.round = 0
        self.pxb = 0
        self.readout = -1
        self.read_max = 0
        self.read_sum = 0
        self.read_pxb = 0
        self.iso_wait = -1
        self.loop_new = 0

    def _order_restart(self):
        """Start a new block with the first sample sent under the new controls."""
        self.restart_wait = ACT_DELAY
        self.iso_wait = -1
        self.readout = -1

    # path sequence

    def _event(self, kind, index):
        self.event_kind = kind
        self.event_index = index & 0xFFFF

    def _enter_mute(self, s):
        self.seq = MUTE
        self.count = self.bulk_now + HOLD_EXTRA - 1
        self.gain_acc = s.start << 8
        self.hold = True
        self.iso_valid = False
        self.looks = 0
        self._order_restart()

    def _sequence(self, s, index, rx_ready, slip, clock_lost):
        clear = 0
        effect = index + ACT_DELAY
        down = (not rx_ready) or clock_lost or s.host_mute
        if self.first:
            self.first = False
            self.bulk_now = s.bulk
            self.bulk_pending = None
            self._enter_mute(s)
            self._event(EV_RESET, effect)
            clear = 1
        if down:
            self._enter_mute(s)
            self.path_down = True
        elif self.path_down:
            self.path_down = False
            self._enter_mute(s)
            self._event(EV_REJOIN, effect)
        elif slip:
            self._enter_mute(s)
            self._event(EV_SLIP, effect)
        if s.bulk != (self.bulk_pending if self.bulk_pending is not None else self.bulk_now):
            self.bulk_pending = s.bulk
            self.bulk_effect = (index + SOLVER_AHEAD + 1) & 0xFFFF
        if self.bulk_pending is not None and effect & 0xFFFF == self.bulk_effect:
            self.bulk_now = self.bulk_pending
            self.bulk_pending = None
            self._enter_mute(s)
            if down:
                self.path_down = True
            self._event(EV_BULK, effect)
            clear = 1
        return clear

    def _advance(self, s):
        if self.seq == RUN:
            return
        if self.count:
            self.count -= 1
        elif self.seq == MUTE:
            self.seq = FREEZE
            self.count = self._freeze_length() - 1
            self.gain_acc = s.start << 8
            self._order_restart()
        else:
            self.seq = RUN
            self._snap()

    def _freeze_length(self):
        # the first pass of every lag and the start of the second pass of the last
        return 2 * (self.bulk_now + self.taps) + HOLD_EXTRA

    def _freeze_count(self):
        """Decisions since the one that entered FREEZE, as the count stands now.
        The meters then take sample u + count - 1, u being the first unmuted one."""
        return self._freeze_length() - 1 - self.count

    def _snap(self):
        self.ptl = self.pts << (SLOW_SHIFT - FAST_SHIFT)

    # gain actions

    def _cut(self, s, m, excess, cause, index):
        """Lower the gain by excess (power, 1/256 octave) or mute."""
        self.alarm = 1
        self.cause = cause
        if excess > s.cut_max_lp:
            self._enter_mute(s)
            self._event(EV_TRIP, index + ACT_DELAY)
            return
        y = min(m["gain_log"] - ((excess + 1) >> 1) - CUT_BIAS, 4095)
        self.gain_acc = (exp2p(y) if m["gain"] and y >= 0 else 0) << 8
        self.hold = True
        self._order_restart()

    def _measure(self, s):
        sums = [sum(v) for v in zip(*self.corr)]
        mag = magnitude(sums[0], sums[1])
        log_t, log_y = log2p(sums[2]), log2p(sums[3])
        gain = self.gain_acc >> 8
        gain_log = log2p(gain)
        # pt is G^2 |e|^2 / 2^16 and py is |y|^2 / 2^(2 shift), so the share
        # of y in the residual takes L(G^2) and the scale shift back out
        share = log_y - log_t + 2 * gain_log + 512 * scale_shift(s) - 4096
        return dict(
            gain=gain,
            gain_log=gain_log,
            rise=log2p(self.pts << (SLOW_SHIFT - FAST_SHIFT)) - log2p(self.ptl),
            coherent=mag > 0 and 2 * log2p(mag) - log_t - log_y >= -s.rho_lp
            and share >= -s.share_lp
            and sums[3] <= (self.pyl >> (SLOW_SHIFT - 2)) << STEADY_SHIFT,
            saturated=bin(self.sat_hist).count("1"),
            tx_level=log2p(self.ptl) - (SLOW_SHIFT << 8) - FULL_SCALE_LP if self.ptl else None,
            running=self.seq == RUN,
            freeze_armed=self.seq == FREEZE and self._freeze_count() > self.bulk_now + 1,
            estimate_empty=sums[3] == 0,
        )

    def _decide(self, s, m, index):
        if self.seq == MUTE:
            return
        gain = m["gain"]

        # the slow meter restarts once the first samples of FREEZE have entered
        # the fast one, before their echo can return
        if self.seq == FREEZE and self._freeze_count() == FREEZE_SNAP:
            self._snap()

        # isolation estimate, the new cap steers the ramp from the next step on
        consumed = False
        if self.iso_wait > 0:
            self.iso_wait -= 1
        elif self.iso_wait == 0:
            consumed = True
            self.iso_wait = -1
            loop = self.loop_new
            excess = loop + s.margin_lp
            self.loop_lp = loop
            self.iso_lp = clamp(2 * m["gain_log"] - 4096 - loop, LOG_MIN, LOG_MAX)
            self.iso_valid = True
            self.hold = False
            # a zero gain gives L(G) = 0, so a block without transmit power
            # still caps at the top and the ramp can lift the gain again
            y = clamp(m["gain_log"] - ((excess + 1) >> 1) - CUT_BIAS, -1, 4095)
            self.gain_cap = exp2p(y) if y >= 0 else 0
            if gain and excess > 0:
                self._cut(s, m, excess, CAUSE_ISO, index)
                return
            self.alarm = 0

        # fast trip, on the rise alone in FREEZE, where the taps may be clear
        # the cleared-taps threshold holds until the first cut, whose next two
        # decisions still meter samples sent before it
        cleared = m["estimate_empty"] and self.gain_acc >> 8 == s.start
        threshold = freeze_threshold(self.bulk_now, s.rise_lp, s.cut_min_lp, cleared) \
            if m["freeze_armed"] else s.rise_lp
        armable = m["running"] or m["freeze_armed"]
        if armable and s.rise_lp and m["rise"] > threshold and not self.looks:
            self.looks = LOOKS
        if self.looks:
            self.looks -= 1
            if m["coherent"] or m["freeze_armed"]:
                self.looks = 0
                self._snap()
                self._cut(s, m, max(m["rise"], s.cut_min_lp) + s.margin_lp, CAUSE_CORR, index)
                return
            if not self.looks:
                self._snap()

        # saturated transmit samples
        if s.sat_count and m["saturated"] >= s.sat_count:
            self.sat_hist = 0
            self._cut(s, m, 512 + s.margin_lp, CAUSE_SAT, index)
            return

        # transmit power limit
        if self.tx_wait:
            self.tx_wait -= 1
            # the meter forgets the gain before the cut, so the next look sees
            # only the new one
            if self.tx_wait == TX_SNAP:
                self._snap()
        elif s.tx_limit and m["tx_level"] is not None:
            excess = m["tx_level"] + s.tx_limit_lp
            if excess > 0:
                self.tx_wait = TX_HOLDOFF
                self._cut(s, m, excess, CAUSE_TX, index)
                return

        # ramp
        if consumed or self.hold or not self.iso_valid:
            return
        cap = min(s.target, self.gain_cap) << 8
        if self.gain_acc < cap:
            self.gain_acc = min(self.gain_acc + s.step, cap)
        elif self.gain_acc > cap:
            self.gain_acc = max(self.gain_acc - s.step, cap)

    # meters

    def _absorb(self, d, e, x, tx, s):
        tr, ti = q12(tx[0]), q12(tx[1])
        self.x_hist = [(q12(x[0]), q12(x[1]))] + self.x_hist[:-1]
        xr, xi = self.x_hist[0]

        # the transmitted sample is correlated with the estimate at the output scale
        shift = scale_shift(s)
        yr, yi = (scale(dv - ev, shift) for dv, ev in zip(d, e))
        pt = tr * tr + ti * ti
        self.corr = [(tr * yr + ti * yi, ti * yr - tr * yi, pt, yr * yr + yi * yi)] + self.corr[:-1]

        # in FREEZE the slow meter averages the samples sent before any echo
        # can return and then holds; behind a bulk delay of 32 or more the
        # fast one slows down to 32 samples from the first echo on
        echo = self.seq == FREEZE and self._freeze_count() > self.bulk_now
        if echo and self.bulk_now >= FREEZE_SHORT:
            self.pts += (pt >> (FREEZE_SHIFT - FAST_SHIFT)) - (self.pts >> FREEZE_SHIFT)
        else:
            self.pts += pt - (self.pts >> FAST_SHIFT)
        if self.seq == FREEZE and not echo:
            self.ptl += (pt << (SLOW_SHIFT - FREEZE_SHIFT)) - (self.ptl >> FREEZE_SHIFT)
        elif not echo:
            self.ptl += pt - (self.ptl >> SLOW_SHIFT)
        self.pyl += self.corr[0][3] - (self.pyl >> SLOW_SHIFT)
        self.sat_hist = ((self.sat_hist << 1) | saturated(tx)) & 0xFF
        return tr, ti, pt

    def _estimate(self, tr, ti, pt, s, live):
        # the sample after a restart order is dropped, the one after that starts the block
        if self.restart_wait:
            self.restart_wait -= 1
            if self.restart_wait:
                return
            self.est_restart()
        if not live:
            return

        # readout of the finished bank, two passes over the lags; the second
        # pass takes the lag products' multiplier slots, so the block pauses meanwhile
        taps = self.taps
        paused = self.readout >= taps
        if self.readout >= 0:
            j = self.readout % taps
            cr, ci = self.acc[self.bank ^ 1][j] or (0, 0)
            if self.readout < taps:
                # one's complement magnitudes, which still leave every part within 12 bits
                self.read_max = max(self.read_max, cr ^ (cr >> 63), ci ^ (ci >> 63))
            else:
                shift = max(self.read_max.bit_length() - 11, 0)
                cr, ci = cr >> shift, ci >> shift
                self.read_sum += cr * cr + ci * ci
            self.readout += 1
            if self.readout == 2 * taps:
                self.readout = -1
                # no transmit power means no measurable coupling
                if self.read_sum and self.read_pxb:
                    self.loop_new = (log2p(self.read_sum) + 512 * shift + self.lag_square_lp
                                     - 2 * log2p(self.read_pxb))
                else:
                    self.loop_new = LOG_MIN
                self.iso_wait = ISO_LATENCY
        if paused:
            return

        # accumulate one lag; a lowered ROUNDS ends the block with the round in progress
        k = self.lag_iso
        xr, xi = self.x_hist[k]
        cr, ci = self.acc[self.bank][k] or (0, 0)
        self.acc[self.bank][k] = (cr + tr * xr + ti * xi, ci + ti * xr - tr * xi)
        self.pxb += pt
        self.lag_iso += 1
        if self.lag_iso == taps:
            self.lag_iso = 0
            self.round += 1
            if self.round >= 1 << s.rounds:
                self.round = 0
                self.bank ^= 1
                self.acc[self.bank] = [None] * taps
                self.read_pxb = self.pxb
                self.pxb = 0
                self.readout = 0
                self.read_max = 0
                self.read_sum = 0

    # one sample

    def step(self, d, e, x, tx, index, rx_ready=True, slip=False, clock_lost=False,
             words=None):
        """Take sample n at tx_strobe, decide the controls of sample n + 2 and
        return those of sample n + 1, which the step before decided."""
        if words is not None:
            self.words = list(words)
        s = Settings(self.words)
        m = self._measure(s)
        live = not self.out.mute
        tr, ti, pt = self._absorb(d, e, x, tx, s)
        self._estimate(tr, ti, pt, s, live)
        if not self.first:
            self._advance(s)
        clear = self._sequence(s, index, rx_ready, slip, clock_lost)
        self._decide(s, m, index)

        # the output register takes the decision of the step before
        muted = self.seq == MUTE
        adapt = int(self.seq == RUN and s.adapt)
        decided = (Output(self.gain_acc >> 8, int(muted), adapt, clear, self.bulk_now, self.alarm),
                   Shown(self.cause, int(self.hold), int(self.iso_valid), self.iso_lp,
                         self.event_kind, self.event_index))
        if self.decided is None:
            self.out = Output(0, 1, 0, 0, s.bulk, 0)
        else:
            self.out, self.shown = self.decided
        self.decided = decided
        return self.out

    # status words, as they stand with the controls of the next sample

    @property
    def gain_now(self):
        return self.out.gain

    @property
    def isolation(self):
        return (self.shown.iso_valid << 16) | (self.shown.iso_lp & 0xFFFF)

    @property
    def event(self):
        return (self.shown.event_kind << 16) | self.shown.event_index

    @property
    def status(self):
        return (self.out.mute | self.out.alarm << 1 | self.out.adapt << 3
                | self.shown.cause << 8 | self.shown.hold << 12 | self.shown.iso_valid << 13)
