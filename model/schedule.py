SHORT_SHIFT = 8          # residual meter, 256 samples
LONG_SHIFT = 12          # residual meter, 4096 samples
COUNT_MASK = (1 << 24) - 1  # dwell counter, a dwell of 2**24 or more never ends
FOLLOW_FLOOR = 4         # least k_mu that FOLLOW leaves
TRIM_HALVES = 1          # largest trim of the gain near its target, in half octaves


# SETTINGS

class ScheduleSettings:
    """Fields of the MU_SHIFT word that the schedule reads."""

    def __init__(self, word):
        self.k_slow = word & 0xF
        self.enable = (word >> 4) & 1
        self.k_fast = (word >> 5) & 0x7
        self.dwell = (word >> 8) & 0xF
        self.rise = (word >> 12) & 0x3
        self.follow = (word >> 14) & 1


def schedule_word(k_slow=6, enable=1, k_fast=5, dwell=10, rise=1, follow=1):
    fields = ((k_slow, 0xF), (enable, 1), (k_fast, 0x7), (dwell, 0xF), (rise, 0x3), (follow, 1))
    if any(not 0 <= value <= top for value, top in fields):
        raise ValueError("schedule field out of range")
    return k_slow | enable << 4 | k_fast << 5 | dwell << 8 | rise << 12 | follow << 14


def magnitude(re, im):
    """|re| + |im| in one's complement, so no carry chain sits in front of the adder."""
    return (re ^ (re >> 31)) + (im ^ (im >> 31))


def half_octaves(v):
    """2 log2(v) rounded down to a half octave, from the leading one and the bit below it."""
    if v <= 0:
        return 0
    top = v.bit_length() - 1
    below = (v >> (top - 1)) & 1 if top else 0
    return 2 * top + below


# SCHEDULE

class Schedule:
    """Step size of one path. It starts large after every restart, every move of the
    gain to another half octave and every rise of the residual, and is halved in steps
    while the gain holds. With follow set it is raised by one octave of step per octave
    of power that the gain is below its target, but not past k_mu = FOLLOW_FLOOR. A rise
    or a fall of at most TRIM_HALVES that ends at most TRIM_HALVES below the target is a
    trim, which keeps the level."""

    trim_restarts = True    # experiment: False restarts only on a fall of two half octaves or more

    def __init__(self, word, target):
        self.s = ScheduleSettings(word)
        self.target = target
        self.reset()

    def reset(self):
        self.level = 0
        self.count = 0
        self.short = 0
        self.long = 0
        self.gain_prev = 0
        self.half_prev = 0
        self.below = 0

    @property
    def k_mu(self):
        s = self.s
        if not s.enable:
            return s.k_slow
        settled = min(s.k_fast + self.level, s.k_slow)
        return max(settled - self.below, min(settled, FOLLOW_FLOOR))

    def step(self, e, adapt, gain, word=None, target=None):
        """Take e(n), a(n) and G(n) of sample n. The new k_mu serves sample n + 2.

        word and target, if given, are the settings from this sample on."""
        if word is not None:
            self.s = ScheduleSettings(word)
        if target is not None:
            self.target = target
        s = self.s

        # residual meters
        m = magnitude(*e)
        self.short += m - (self.short >> SHORT_SHIFT)
        self.long += m - (self.long >> LONG_SHIFT)
        short = self.short >> SHORT_SHIFT
        long = self.long >> LONG_SHIFT
        risen = short > long + (long >> s.rise)

        # gain below its target, and moved to another half octave other than by a trim
        half = half_octaves(gain)
        target_half = half_octaves(self.target)
        self.below = max(target_half - half, 0) if s.follow else 0
        trim = half >= self.half_prev - TRIM_HALVES and half >= target_half - TRIM_HALVES
        moved = half != self.half_prev and not trim
        if not self.trim_restarts:
            moved = half < self.half_prev - 1
        rising = gain > self.gain_prev
        self.half_prev = half
        self.gain_prev = gain

        # restart, wait while the gain rises, or climb
        if not adapt or moved or risen:
            self.level = 0
            self.count = 0
        elif rising:
            pass
        elif s.k_fast + self.level < s.k_slow:
            if (self.count >> (s.dwell + self.level)) & 1:
                self.level += 1
                self.count = 0
            else:
                self.count = (self.count + 1) & COUNT_MASK
        return self.k_mu
