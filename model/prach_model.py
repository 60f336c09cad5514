# ==============================================================
# prach_model.py  Bit-exact reference model of Terek-PRACH
# ==============================================================

from dataclasses import dataclass, field, replace

import numpy as np

LONG = 0
SHORT = 1
SEQUENCE_LENGTH = {LONG: 839, SHORT: 139}
FFT_LENGTH = {LONG: 1024, SHORT: 256}
NCS_RANGE = {LONG: (13, 419), SHORT: (2, 69)}
ANTENNAS = 4

INT16_MIN = -32768
INT16_MAX = 32767
FLOOR_MAX = (1 << 32) - 1


# ==============================================================
# Basic arithmetic
# ==============================================================

def _array(x):
    return np.asarray(x, dtype=np.int64)


def sat16(x):
    return np.clip(_array(x), INT16_MIN, INT16_MAX)


def rshift(x, s):
    return _array(x) >> s


def mulq15(x_i, x_q, w_i, w_q):
    x_i = _array(x_i)
    x_q = _array(x_q)
    w_i = _array(w_i)
    w_q = _array(w_q)
    out_i = sat16(rshift(x_i * w_i - x_q * w_q + 16384, 15))
    out_q = sat16(rshift(x_i * w_q + x_q * w_i + 16384, 15))
    return out_i, out_q


def log2_exact(n):
    bits = int(n).bit_length() - 1
    if n != 1 << bits:
        raise ValueError(f"{n} is not a power of two")
    return bits


def bitrev_indices(length):
    bits = log2_exact(length)
    index = np.arange(length, dtype=np.int64)
    result = np.zeros(length, dtype=np.int64)
    for b in range(bits):
        result |= ((index >> b) & 1) << (bits - 1 - b)
    return result


# ==============================================================
# Sine table
# ==============================================================

SIN_TABLE = np.floor(32767.0 * np.sin(np.pi * np.arange(257) / 512.0) + 0.5).astype(np.int64)


def sin1024(a):
    a = _array(a) & 1023
    quadrant = a >> 8
    r = a & 255
    magnitude = np.where(quadrant & 1, SIN_TABLE[256 - r], SIN_TABLE[r])
    return np.where(quadrant & 2, -magnitude, magnitude)


def cos1024(a):
    return sin1024(_array(a) + 256)


# ==============================================================
# Root generator
# ==============================================================

def modular_inverse(u, n):
    u = int(u)
    n = int(n)
    if not 1 <= u < n:
        raise ValueError(f"root {u} outside 1..{n - 1}")
    return pow(u, -1, n)


def root_phases(u, n):
    # phase p_k and angle a_k by the generator's own recurrence
    v = modular_inverse(u, n)
    inv2 = (n + 1) // 2
    p = 0
    d = ((v + 1) * inv2) % n
    phases = np.zeros(n, dtype=np.int64)
    for k in range(n):
        phases[k] = p
        p = (p + d) % n
        d = (d + v) % n
    angles = ((2048 * phases + n) // (2 * n)) % 1024
    return phases, angles


def root_reference(u, n):
    _, angles = root_phases(u, n)
    return cos1024(angles), -sin1024(angles)


# ==============================================================
# Correlator
# ==============================================================

def correlate(bins_iq, ref_i, ref_q, nfft):
    bin_i, bin_q = bins_iq
    bin_i = _array(bin_i)
    bin_q = _array(bin_q)
    n = len(ref_i)
    product_i, product_q = mulq15(bin_i[..., :n], bin_q[..., :n], ref_i, ref_q)
    shape = product_i.shape[:-1] + (nfft,)
    frame_i = np.zeros(shape, dtype=np.int64)
    frame_q = np.zeros(shape, dtype=np.int64)
    frame_i[..., :n] = product_i
    frame_q[..., :n] = product_q
    return frame_i, frame_q


# ==============================================================
# IFFT, radix-2^2 single-path delay feedback
# ==============================================================

QUARTER_EXPONENT = np.array([0, 2, 1, 3], dtype=np.int64)


def _check_int16(*arrays):
    for x in arrays:
        if x.size and (x.min() < INT16_MIN or x.max() > INT16_MAX):
            raise ValueError("IFFT input outside 16 bits")


def _stage_pair(x_i, x_q, length):
    # x has shape (..., blocks, length); result (..., 4 * blocks, length / 4)
    half = length // 2
    quarter = length // 4

    sum_i = (x_i[..., :half] + x_i[..., half:]) >> 1
    sum_q = (x_q[..., :half] + x_q[..., half:]) >> 1
    diff_i = (x_i[..., :half] - x_i[..., half:]) >> 1
    diff_q = (x_q[..., :half] - x_q[..., half:]) >> 1

    # trivial rotation by +j on the second half of the difference stream
    rotated_i = diff_i.copy()
    rotated_q = diff_q.copy()
    rotated_i[..., quarter:] = sat16(-diff_q[..., quarter:])
    rotated_q[..., quarter:] = diff_i[..., quarter:]

    quarters_i = []
    quarters_q = []
    for s_i, s_q in ((sum_i, sum_q), (rotated_i, rotated_q)):
        quarters_i.append((s_i[..., :quarter] + s_i[..., quarter:]) >> 1)
        quarters_q.append((s_q[..., :quarter] + s_q[..., quarter:]) >> 1)
        quarters_i.append((s_i[..., :quarter] - s_i[..., quarter:]) >> 1)
        quarters_q.append((s_q[..., :quarter] - s_q[..., quarter:]) >> 1)

    # twiddle W_L^(e n3), quarter 0 passes through
    if quarter > 1:
        n3 = np.arange(quarter, dtype=np.int64)
        step = 1024 // length
        for m in (1, 2, 3):
            angle = (QUARTER_EXPONENT[m] * n3 * step) % 1024
            quarters_i[m], quarters_q[m] = mulq15(quarters_i[m], quarters_q[m],
                                                  cos1024(angle), sin1024(angle))

    out_i = np.stack(quarters_i, axis=-2)
    out_q = np.stack(quarters_q, axis=-2)
    shape = out_i.shape[:-3] + (out_i.shape[-3] * 4, quarter)
    return out_i.reshape(shape), out_q.reshape(shape)


def ifft_block(i, q, length=None):
    x_i = _array(i)
    x_q = _array(q)
    _check_int16(x_i, x_q)
    if length is None:
        length = x_i.shape[-1]
    if x_i.shape[-1] != length:
        raise ValueError("block length mismatch")
    log2_exact(length)
    lead = x_i.shape[:-1]
    x_i = x_i.reshape(lead + (1, length))
    x_q = x_q.reshape(lead + (1, length))
    size = length
    while size > 1:
        x_i, x_q = _stage_pair(x_i, x_q, size)
        size //= 4
    return x_i.reshape(lead + (length,)), x_q.reshape(lead + (length,))


def stage_pair(i, q, length):
    # one BF2I/BF2II pair and its twiddle on blocks of the given length
    x_i = _array(i)
    x_q = _array(q)
    _check_int16(x_i, x_q)
    if x_i.shape[-1] != length:
        raise ValueError("block length mismatch")
    lead = x_i.shape[:-1]
    out_i, out_q = _stage_pair(x_i.reshape(lead + (1, length)), x_q.reshape(lead + (1, length)), length)
    return out_i.reshape(lead + (length,)), out_q.reshape(lead + (length,))


def ifft_head(i, q):
    return stage_pair(i, q, 1024)


def ifft_frame(i, q, nfft):
    if nfft not in (256, 1024):
        raise ValueError("frame length must be 256 or 1024")
    return ifft_block(i, q, nfft)


# ==============================================================
# Accumulator and profile
# ==============================================================

def profile_from_frames(frames, nfft):
    if len(frames) != ANTENNAS:
        raise ValueError("a profile needs four antenna frames")
    stream = np.zeros(nfft, dtype=np.int64)
    for z_i, z_q in frames:
        z_i = _array(z_i)
        z_q = _array(z_q)
        stream += (z_i * z_i + z_q * z_q) >> 2
    profile = stream[bitrev_indices(nfft)]
    total = int(profile.sum())
    mean = total >> log2_exact(nfft)
    return profile, total, mean


# ==============================================================
# Peak detection
# ==============================================================

@dataclass
class FormatConfig:
    fmt: int
    ncs: int
    nwin: int
    thr: int
    roots: list = field(default_factory=list)
    floor: int = 0

    @property
    def n(self):
        return SEQUENCE_LENGTH[self.fmt]

    @property
    def nfft(self):
        return FFT_LENGTH[self.fmt]

    def validate(self):
        low, high = NCS_RANGE[self.fmt]
        if not low <= self.ncs <= high:
            raise ValueError(f"Ncs {self.ncs} outside {low}..{high}")
        if not 1 <= self.nwin <= 64 or self.nwin * self.ncs > self.n:
            raise ValueError(f"NWIN {self.nwin} invalid for Ncs {self.ncs}")
        if not 0 <= self.thr <= 255:
            raise ValueError("THR outside 8 bits")
        if not 0 <= self.floor <= FLOOR_MAX:
            raise ValueError("FLOOR outside 32 bits")
        if not 1 <= len(self.roots) <= 16:
            raise ValueError("root list length outside 1..16")
        if len(self.roots) * self.nwin > 256:
            raise ValueError("preamble indices exceed 8 bits")
        for u in self.roots:
            modular_inverse(u, self.n)


def window_map(n, nfft, ncs):
    # window index v and timing advance of every point t
    t = np.arange(nfft, dtype=np.int64)
    q = (nfft - t) % nfft
    d = q * n
    e = ncs * nfft
    wrap = d > (n - ncs) * nfft
    ceiling = (d + e - 1) // e
    window = np.where(wrap, 0, ceiling)
    remainder = np.where(wrap, n * nfft - d, ceiling * e - d)
    advance = remainder >> (log2_exact(nfft) - 4)
    return window, advance


def window_order(nwin):
    return list(range(1, nwin)) + [0]


def threshold_of(mean, thr):
    return (int(mean) * thr) >> 4


def window_peaks(profile, config, slot=0):
    # every window's maximum in report order: preamble index, advance, power
    profile = _array(profile)
    window, advance = window_map(config.n, config.nfft, config.ncs)
    peaks = []
    for v in window_order(config.nwin):
        points = np.nonzero(window == v)[0]
        best = points[int(np.argmax(profile[points]))]
        peaks.append((slot * config.nwin + v, int(advance[best]), int(profile[best])))
    return peaks


def detect(profile, config, slot=0, mean=None):
    # a window is reported when its maximum is above T and at least FLOOR
    profile = _array(profile)
    if mean is None:
        mean = int(profile.sum()) >> log2_exact(config.nfft)
    threshold = threshold_of(mean, config.thr)
    return [peak for peak in window_peaks(profile, config, slot)
            if peak[2] > threshold and peak[2] >= config.floor]


# ==============================================================
# Report records
# ==============================================================

RECORD_DETECTION = 0
RECORD_END = 1
RECORD_DROPPED = 2


def detection_record(fmt, occasion, preamble, advance, power):
    # the preamble index field is 8 bits wide and keeps the low bits
    return ((RECORD_DETECTION << 62) | (fmt << 61) | ((occasion & 0xFF) << 53)
            | ((preamble & 0xFF) << 45) | ((advance & 0x1FFF) << 32) | (power & 0xFFFFFFFF))


def end_record(fmt, occasion, count, mean):
    return ((RECORD_END << 62) | (fmt << 61) | ((occasion & 0xFF) << 53)
            | (min(count, 255) << 45) | (mean & 0xFFFFFFFF))


def dropped_record(fmt, occasion):
    return (RECORD_DROPPED << 62) | (fmt << 61) | ((occasion & 0xFF) << 53)


def decode_record(record):
    return {
        "type": (record >> 62) & 3,
        "format": (record >> 61) & 1,
        "occasion": (record >> 53) & 0xFF,
        "index": (record >> 45) & 0xFF,
        "advance": (record >> 32) & 0x1FFF,
        "power": record & 0xFFFFFFFF,
    }


# ==============================================================
# Occasions
# ==============================================================

def root_profile(beats, u, config):
    # beats has shape (N, 4, 2): bin, antenna, I/Q
    beats = _array(beats)
    ref_i, ref_q = root_reference(u, config.n)
    bin_i = beats[:config.n, :, 0].T
    bin_q = beats[:config.n, :, 1].T
    frame_i, frame_q = correlate((bin_i, bin_q), ref_i, ref_q, config.nfft)
    z_i, z_q = ifft_frame(frame_i, frame_q, config.nfft)
    frames = [(z_i[a], z_q[a]) for a in range(ANTENNAS)]
    return profile_from_frames(frames, config.nfft)


def occasion_detections(beats, config):
    per_root = []
    mean = 0
    for slot, u in enumerate(config.roots):
        profile, _, mean = root_profile(beats, u, config)
        per_root.append(detect(profile, config, slot, mean))
    return per_root, mean


def occasion_records(beats, config, occasion):
    beats = _array(beats)
    if len(beats) != config.n:
        return [dropped_record(config.fmt, occasion)]
    per_root, mean = occasion_detections(beats, config)
    records = []
    for detections in per_root:
        for preamble, advance, power in detections:
            records.append(detection_record(config.fmt, occasion, preamble, advance, power))
    count = sum(len(d) for d in per_root)
    records.append(end_record(config.fmt, occasion, count, mean))
    return records


# ==============================================================
# Register configuration and whole run
# ==============================================================

REG_CTRL = 0x008
REG_NCS = {LONG: 0x020, SHORT: 0x030}
REG_NWIN = {LONG: 0x024, SHORT: 0x034}
REG_THR = {LONG: 0x028, SHORT: 0x038}
REG_LIST_LEN = {LONG: 0x02C, SHORT: 0x03C}
REG_FLOOR = {LONG: 0x040, SHORT: 0x044}
REG_ROOT = {LONG: 0x100, SHORT: 0x200}
CTRL_LONG_EN = 1 << 0
CTRL_SHORT_EN = 1 << 1
CTRL_CONFIGURED = 1 << 8


@dataclass
class RegisterConfig:
    long: FormatConfig = None
    short: FormatConfig = None
    long_enable: bool = False
    short_enable: bool = False

    def format(self, fmt):
        return self.long if fmt == LONG else self.short

    def enabled(self, fmt):
        return self.long_enable if fmt == LONG else self.short_enable

    def writes(self):
        result = []
        ctrl = CTRL_CONFIGURED
        for fmt, enable_bit in ((LONG, CTRL_LONG_EN), (SHORT, CTRL_SHORT_EN)):
            config = self.format(fmt)
            if config is None:
                continue
            config.validate()
            result.append((REG_NCS[fmt], config.ncs))
            result.append((REG_NWIN[fmt], config.nwin))
            result.append((REG_THR[fmt], config.thr))
            result.append((REG_LIST_LEN[fmt], len(config.roots)))
            # a zero floor is the reset value and needs no write
            if config.floor:
                result.append((REG_FLOOR[fmt], config.floor))
            for i, u in enumerate(config.roots):
                result.append((REG_ROOT[fmt] + 4 * i, u))
            if self.enabled(fmt):
                ctrl |= enable_bit
        result.append((REG_CTRL, ctrl))
        return result

    @classmethod
    def from_writes(cls, writes):
        fields = {LONG: {"roots": [0] * 16}, SHORT: {"roots": [0] * 16}}
        ctrl = 0
        for address, data in writes:
            for fmt in (LONG, SHORT):
                if address == REG_NCS[fmt]:
                    fields[fmt]["ncs"] = data
                elif address == REG_NWIN[fmt]:
                    fields[fmt]["nwin"] = data
                elif address == REG_THR[fmt]:
                    fields[fmt]["thr"] = data
                elif address == REG_LIST_LEN[fmt]:
                    fields[fmt]["length"] = data
                elif address == REG_FLOOR[fmt]:
                    fields[fmt]["floor"] = data
                elif REG_ROOT[fmt] <= address < REG_ROOT[fmt] + 64:
                    fields[fmt]["roots"][(address - REG_ROOT[fmt]) // 4] = data
            if address == REG_CTRL:
                ctrl = data
        result = cls(long_enable=bool(ctrl & CTRL_LONG_EN), short_enable=bool(ctrl & CTRL_SHORT_EN))
        for fmt in (LONG, SHORT):
            f = fields[fmt]
            if "ncs" not in f:
                continue
            config = FormatConfig(fmt, f["ncs"], f["nwin"], f["thr"], f["roots"][:f.get("length", 0)],
                                  f.get("floor", 0))
            if fmt == LONG:
                result.long = config
            else:
                result.short = config
        return result


def run(register_config, long_occasions, short_occasions, floors=None):
    # every occasion is a beat array of shape (count, 4, 2); its count is its length. floors, where
    # given, holds each format's FLOOR for every occasion in place of the configured one.
    if not isinstance(register_config, RegisterConfig):
        register_config = RegisterConfig.from_writes(register_config)
    expected = []
    for fmt, occasions in ((LONG, long_occasions), (SHORT, short_occasions)):
        records = []
        if occasions:
            if not register_config.enabled(fmt):
                raise ValueError("occasions given for a disabled format")
            config = register_config.format(fmt)
            config.validate()
            for number, beats in enumerate(occasions):
                own = config
                if floors is not None:
                    own = replace(config, floor=floors[fmt][number])
                    own.validate()
                records.extend(occasion_records(beats, own, number & 0xFF))
        expected.append(records)
    return expected[0], expected[1]


# ==============================================================
# Beat packing
# ==============================================================

def pack_beat(beat):
    # beat has shape (4, 2): antenna, I/Q
    word = 0
    for a in range(ANTENNAS):
        i = int(beat[a][0]) & 0xFFFF
        q = int(beat[a][1]) & 0xFFFF
        word |= ((q << 16) | i) << (32 * a)
    return word


def unpack_beat(word):
    beat = np.zeros((ANTENNAS, 2), dtype=np.int64)
    for a in range(ANTENNAS):
        lane = (word >> (32 * a)) & 0xFFFFFFFF
        for part, shift in ((0, 0), (1, 16)):
            value = (lane >> shift) & 0xFFFF
            beat[a, part] = value - 0x10000 if value & 0x8000 else value
    return beat
