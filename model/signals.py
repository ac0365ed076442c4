import numpy as np

SAMPLE_RATE = 15.36e6
FFT_SIZE = 1024
OCCUPIED = 600
CP_FIRST = 80              # 160 Ts at 30.72 MHz
CP_OTHER = 72              # 144 Ts
SYMBOLS_PER_SLOT = 7
ORDERS = (4, 16, 64)


def qam(rng, order, count):
    side = int(round(np.sqrt(order)))
    levels = 2 * np.arange(side) - (side - 1)
    points = rng.choice(levels, count) + 1j * rng.choice(levels, count)
    return points / np.sqrt(2 * (order - 1) / 3)


def ofdm(rng, samples, tilt_db=0.0, load=1.0):
    """Unit-power OFDM in the 10 MHz numerology, random QAM per symbol.

    tilt_db slopes the subcarrier power across the band and load is the share
    of resource blocks (12 subcarriers) in use, which colors the spectrum."""
    half = OCCUPIED // 2
    bins = np.r_[np.arange(-half, 0), np.arange(1, half + 1)]
    slope = 10 ** (tilt_db * (bins / half) / 40)
    out = []
    total = 0
    symbol = 0
    while total < samples:
        used = rng.random(OCCUPIED // 12) < load
        if not used.any():
            used[rng.integers(OCCUPIED // 12)] = True
        mask = np.repeat(used, 12)
        grid = np.zeros(FFT_SIZE, complex)
        grid[bins % FFT_SIZE] = qam(rng, rng.choice(ORDERS), OCCUPIED) * slope * mask
        body = np.fft.ifft(grid) * FFT_SIZE
        cp = CP_FIRST if symbol % SYMBOLS_PER_SLOT == 0 else CP_OTHER
        out.append(np.r_[body[-cp:], body])
        total += cp + FFT_SIZE
        symbol += 1
    signal = np.concatenate(out)[:samples]
    return signal / np.sqrt(np.mean(np.abs(signal) ** 2))


# FEEDBACK PATHS

PROFILES = ("direct", "exponential", "two_ray", "dense", "sparse", "fractional")


def qpsk_ofdm(samples, rng, fft=1024, used=600, cp=72):
    """QPSK on every occupied subcarrier, unit mean power per symbol."""
    sub = np.r_[1:used // 2 + 1, fft - used // 2:fft]
    symbols = []
    while sum(len(symbol) for symbol in symbols) < samples:
        bins = np.zeros(fft, complex)
        bins[sub] = (rng.choice([-1, 1], used) + 1j * rng.choice([-1, 1], used)) / np.sqrt(2)
        symbol = np.fft.ifft(bins) * np.sqrt(fft / used) * np.sqrt(fft)
        symbols.append(np.r_[symbol[-cp:], symbol])
    return np.concatenate(symbols)[:samples]


def profile(rng, name, taps=24):
    """Unnormalized feedback taps of one profile, at most taps long."""
    k = np.arange(taps)
    phase = np.exp(2j * np.pi * rng.random(taps))
    if name == "direct":
        h = np.zeros(taps, complex)
        h[0] = 1
        h[1:4] = 0.05 * phase[1:4]
    elif name == "exponential":
        h = 10 ** (-1.5 * k / 20) * phase
    elif name == "two_ray":
        h = np.zeros(taps, complex)
        h[1] = 1
        h[2] = 0.3 * phase[2]
        late = rng.integers(10, taps)
        h[late] = 0.5 * phase[late]
    elif name == "dense":
        h = 10 ** (-0.8 * k / 20) * (rng.standard_normal(taps) + 1j * rng.standard_normal(taps))
    elif name == "sparse":
        h = np.zeros(taps, complex)
        for tap in rng.choice(taps, 4, replace=False):
            h[tap] = (0.3 + rng.random()) * phase[tap]
    elif name == "fractional":
        centre = 3 + rng.random()
        h = np.sinc(k - centre) * np.hanning(taps + 2)[1:-1] * phase[0]
        h += 0.2 * 10 ** (-2 * k / 20) * phase * (k > 6)
    else:
        raise ValueError("unknown profile %s" % name)
    return h


def feedback(rng, name, isolation_db, taps=24):
    h = profile(rng, name, taps)
    return h * np.sqrt(10 ** (-isolation_db / 10) / np.sum(np.abs(h) ** 2))


def gain_word(db):
    return int(round(256 * 10 ** (db / 20)))
