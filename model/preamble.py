# ==============================================================
# preamble.py  Planted preamble synthesis and floating-point check
# ==============================================================

from dataclasses import dataclass

import numpy as np

from model import prach_model as pm

PEAK_BIN = 8000.0


# ==============================================================
# Planted preambles
# ==============================================================

@dataclass
class Plant:
    slot: int
    window: int
    delay: int
    snr_db: float = 0.0

    def index(self, config):
        return self.slot * config.nwin + self.window

    def position(self, config):
        # correlation peak position in sequence samples, (Cv - tau) mod N
        return (self.window * config.ncs - self.delay) % config.n

    def describe(self, config):
        u = config.roots[self.slot]
        return (f"root {u} (slot {self.slot}), window {self.window} (Cv {self.window * config.ncs}), "
                f"delay {self.delay} samples (TA {16 * self.delay}), level {self.snr_db:+.1f} dB, "
                f"preamble index {self.index(config)}")


def zadoff_chu(u, n):
    k = np.arange(n, dtype=np.float64)
    return np.exp(-1j * np.pi * u * k * (k + 1) / n)


def lowest_delay(config, window):
    # smallest delay whose nearest profile point stays inside the window
    for delay in range(config.ncs):
        exact = ((window * config.ncs - delay) % config.n) * config.nfft / config.n
        point = int(np.floor(exact + 0.5)) % config.nfft
        lower = ((window - 1) * config.ncs) * config.nfft / config.n if window else None
        if window == 0:
            if point == 0 or point * config.n > (config.n - config.ncs) * config.nfft:
                return delay
        elif lower < point <= window * config.ncs * config.nfft / config.n:
            return delay
    raise ValueError("no delay keeps the peak inside the window")


def synthesize(config, plants, rng, noise_db=0.0, count=None, peak=PEAK_BIN):
    # returns beats (count, 4, 2) of int64: frequency bins of the planted signal
    n = config.n
    sample = np.arange(n)
    signal = np.zeros((pm.ANTENNAS, n), dtype=np.complex128)
    for plant in plants:
        sequence = zadoff_chu(config.roots[plant.slot], n)
        shifted = sequence[(sample - plant.delay + plant.window * config.ncs) % n]
        amplitude = 10.0 ** (plant.snr_db / 20.0)
        gain = rng.uniform(0.6, 1.0, pm.ANTENNAS)
        phase = rng.uniform(0.0, 2.0 * np.pi, pm.ANTENNAS)
        signal += (amplitude * gain * np.exp(1j * phase))[:, None] * shifted[None, :]
    sigma = 10.0 ** (noise_db / 20.0) / np.sqrt(2.0)
    signal += sigma * (rng.standard_normal((pm.ANTENNAS, n)) + 1j * rng.standard_normal((pm.ANTENNAS, n)))

    bins = np.fft.fft(signal, axis=-1)
    bins *= peak / np.abs(bins).max()
    beats = np.zeros((n, pm.ANTENNAS, 2), dtype=np.int64)
    beats[:, :, 0] = np.round(bins.real).T
    beats[:, :, 1] = np.round(bins.imag).T

    if count is not None and count != n:
        if count < n:
            beats = beats[:count]
        else:
            extra = rng.integers(-PEAK_BIN, PEAK_BIN, (count - n, pm.ANTENNAS, 2))
            beats = np.concatenate([beats, extra])
    return beats


# ==============================================================
# Floating-point path
# ==============================================================

def float_profile(beats, u, config):
    # ideal conjugate DFT reference, scaled like the 15-bit one
    n = config.n
    spectrum = np.fft.fft(zadoff_chu(u, n))
    reference = np.conj(spectrum) / np.conj(spectrum[0]) * (32767.0 / 32768.0)
    bins = beats[:n, :, 0].T + 1j * beats[:n, :, 1].T
    padded = np.zeros((pm.ANTENNAS, config.nfft), dtype=np.complex128)
    padded[:, :n] = bins * reference[None, :]
    z = np.fft.ifft(padded, axis=-1)
    return (np.abs(z) ** 2).sum(axis=0) / 4.0


def circular_distance(a, b, n):
    d = abs(a - b) % n
    return min(d, n - d)


def check_occasion(beats, config, plants, records, explain=True):
    # returns a list of problems, empty when the records agree with the plants
    problems = []
    detections = [pm.decode_record(r) for r in records if (r >> 62) == pm.RECORD_DETECTION]

    for plant in plants:
        found = [d for d in detections if d["index"] == plant.index(config) & 0xFF]
        if not found:
            problems.append(f"planted preamble {plant.index(config)} not detected")
            continue
        advance = found[0]["advance"]
        if abs(advance - 16 * plant.delay) > 8:
            problems.append(f"preamble {plant.index(config)}: TA {advance}, planted {16 * plant.delay}")

    if explain:
        for d in detections:
            slot, window = divmod(d["index"], config.nwin)
            position = (window * config.ncs - d["advance"] / 16.0) % config.n
            near = [p for p in plants if p.slot == slot
                    and circular_distance(position, p.position(config), config.n) <= 2.0]
            if not near:
                problems.append(f"detection {d} matches no planted preamble")

    # fixed-point profile against the floating one
    for slot, u in enumerate(config.roots):
        fixed, _, _ = pm.root_profile(beats, u, config)
        reference = float_profile(beats, u, config)
        error = np.abs(fixed - reference).max()
        if error > 0.02 * reference.max() + 64.0:
            problems.append(f"root {u}: profile differs from float path by {error:.0f}")
    return problems


def neighbour_count(config, plants, records):
    count = 0
    for r in records:
        d = pm.decode_record(r)
        if d["type"] == pm.RECORD_DETECTION and d["index"] not in [p.index(config) & 0xFF for p in plants]:
            count += 1
    return count
