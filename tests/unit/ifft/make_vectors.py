#!/usr/bin/env python3
# ============================================================
# make_vectors.py  Stimulus and expected outputs for the IFFT benches
# ============================================================
"""Write cycle-by-cycle vectors for the IFFT unit benches.

Expected values come from the reference model (model.prach_model):
ifft_frame for tail and full outputs, ifft_head for the head outputs,
cos1024/sin1024 for the ROM and mulq15 for the multiplier.
"""

import argparse
import contextlib
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import prach_model as pm  # noqa: E402

HEAD_LATENCY = 776
TAIL_LATENCY = 279
LONG_FRAME = 1024
BLOCK = 256
LONG = 0
SHORT = 1

# ============================================================
# Saturation count
# ============================================================

# Wrap the model's sat16 and mulq15 to count clipped values, so the log
# shows that the extreme frames reach both saturating paths.
CLIPPED = {"twiddle": 0, "rotation": 0}
_model_sat16 = pm.sat16
_model_mulq15 = pm.mulq15
_inside_multiply = [False]


def _counting_sat16(x):
    values = np.asarray(x, dtype=np.int64)
    path = "twiddle" if _inside_multiply[0] else "rotation"
    CLIPPED[path] += int(np.count_nonzero((values < -32768) | (values > 32767)))
    return _model_sat16(values)


def _counting_mulq15(*arguments):
    _inside_multiply[0] = True
    try:
        return _model_mulq15(*arguments)
    finally:
        _inside_multiply[0] = False


pm.sat16 = _counting_sat16
pm.mulq15 = _counting_mulq15


@contextlib.contextmanager
def uncounted():
    saved = dict(CLIPPED)
    yield
    CLIPPED.update(saved)


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def pack_sample(i, q):
    return (to_unsigned(q, 16) << 16) | to_unsigned(i, 16)


# ============================================================
# Test frames
# ============================================================

def frame_set(length, generator):
    full_i = generator.choice([-32768, 32767], size=length)
    full_q = generator.choice([-32768, 32767], size=length)
    alternating = np.where(np.arange(length) % 2 == 0, 32767, -32768)
    step = np.where(np.arange(length) < length // 2, -32768, 32767)
    impulse = np.zeros(length, dtype=np.int64)
    impulse[length // 3] = 32767
    return {
        "random": (generator.integers(-32768, 32768, length), generator.integers(-32768, 32768, length)),
        "all_minimum": (np.full(length, -32768), np.full(length, -32768)),
        "alternating": (alternating, alternating[::-1].copy()),
        "step": (step, step),
        "full_scale_signs": (full_i, full_q),
        "all_maximum": (np.full(length, 32767), np.full(length, 32767)),
        "impulse": (impulse, np.zeros(length, dtype=np.int64)),
    }


# ============================================================
# Schedule
# ============================================================

class Schedule:
    """Inputs and expected outputs of head and tail, one entry per cycle."""

    def __init__(self, cycles):
        self.cycles = cycles
        self.head_in = [0] * cycles
        self.tail_in = [0] * cycles
        self.head_out = [0] * cycles
        self.tail_out = [0] * cycles
        self.head_busy = [False] * cycles
        self.tail_busy = [False] * cycles
        self.head_starts = []
        self.tail_starts = []
        self.resets = set()
        self.samples = 0

    def _check_entry(self, starts, cycle, period, latency, name):
        if starts:
            previous = starts[-1]
            aligned = (cycle - previous) % period == 0 and cycle > previous
            if not aligned and cycle < previous + latency + period:
                raise ValueError(f"{name} entry at {cycle} breaks the rule after {previous}")
        starts.append(cycle)

    def _mark_busy(self, busy, start, last):
        for c in range(start + 1, min(last + 1, self.cycles)):
            busy[c] = True

    def _expect_tail(self, cycle, fmt, antenna, buffer, z_i, z_q, quarter):
        for k in range(BLOCK):
            word = (1 << 39) | (int(k == 0) << 38) | (fmt << 37) | (antenna << 35) | (buffer << 34)
            word |= (quarter << 32) | pack_sample(z_i[k], z_q[k])
            self.tail_out[cycle + TAIL_LATENCY + k] = word
        self.samples += BLOCK

    def _tail_block(self, cycle, fmt, antenna, buffer, quarter, z_i, z_q):
        self._check_entry(self.tail_starts, cycle, BLOCK, TAIL_LATENCY, "tail")
        self._mark_busy(self.tail_busy, cycle, cycle + TAIL_LATENCY + BLOCK - 1)
        self._expect_tail(cycle, fmt, antenna, buffer, z_i, z_q, quarter)

    def short(self, cycle, antenna, buffer, frame):
        frame_i, frame_q = (np.asarray(x, dtype=np.int64) for x in frame)
        for k in range(BLOCK):
            word = (1 << 39) | (int(k == 0) << 38) | (SHORT << 37) | (antenna << 35) | (buffer << 34)
            self.tail_in[cycle + k] = word | pack_sample(frame_i[k], frame_q[k])
        z_i, z_q = pm.ifft_frame(frame_i, frame_q, BLOCK)
        self._tail_block(cycle, SHORT, antenna, buffer, 0, z_i, z_q)
        return cycle + BLOCK

    def long(self, cycle, antenna, buffer, frame):
        frame_i, frame_q = (np.asarray(x, dtype=np.int64) for x in frame)
        self._check_entry(self.head_starts, cycle, LONG_FRAME, HEAD_LATENCY, "head")
        self._mark_busy(self.head_busy, cycle, cycle + HEAD_LATENCY + LONG_FRAME - 1)
        for k in range(LONG_FRAME):
            word = (1 << 36) | (int(k == 0) << 35) | (antenna << 33) | (buffer << 32)
            self.head_in[cycle + k] = word | pack_sample(frame_i[k], frame_q[k])

        with uncounted():
            head_i, head_q = pm.ifft_head(frame_i, frame_q)
        out_cycle = cycle + HEAD_LATENCY
        for k in range(LONG_FRAME):
            word = (1 << 38) | (int(k % BLOCK == 0) << 37) | (antenna << 35) | (buffer << 34)
            word |= ((k // BLOCK) << 32) | pack_sample(head_i[k], head_q[k])
            self.head_out[out_cycle + k] = word

        # The tail turns each head quarter into a quarter of the full
        # transform; check that the model agrees before relying on it.
        full_i, full_q = pm.ifft_frame(frame_i, frame_q, LONG_FRAME)
        for quarter in range(4):
            part = slice(quarter * BLOCK, (quarter + 1) * BLOCK)
            with uncounted():
                block_i, block_q = pm.ifft_block(head_i[part], head_q[part], BLOCK)
            if not (np.array_equal(block_i, full_i[part]) and np.array_equal(block_q, full_q[part])):
                raise AssertionError("ifft_head and a 256-point tail differ from ifft_frame")
            self._tail_block(out_cycle + quarter * BLOCK, LONG, antenna, buffer, quarter,
                             full_i[part], full_q[part])
        return cycle + LONG_FRAME

    def reset(self, cycle, length):
        # everything in flight is lost: no output leaves after the reset
        # edge, and inputs still scheduled from then on are withdrawn
        self.resets.update(range(cycle, cycle + length))
        for c in range(cycle, self.cycles):
            self.head_in[c] = 0
            self.tail_in[c] = 0
        for c in range(cycle + 1, self.cycles):
            self.head_out[c] = 0
            self.tail_out[c] = 0
            self.head_busy[c] = False
            self.tail_busy[c] = False
        self.head_starts.clear()
        self.tail_starts.clear()
        self.samples = sum(1 for word in self.tail_out if word)
        return cycle + length

    def write(self, path):
        with open(path, "w") as stimulus:
            stimulus.write(f"{self.cycles:032x}\n")
            for c in range(self.cycles):
                word = (int(c in self.resets) << 127) | (self.tail_in[c] << 64) | self.head_in[c]
                stimulus.write(f"{word:032x}\n")
        with open(path.with_suffix(".expect"), "w") as expect:
            expect.write(f"{self.cycles:032x}\n")
            for c in range(self.cycles):
                head = self.head_out[c] | (int(not self.head_busy[c]) << 39)
                tail = self.tail_out[c] | (int(not self.tail_busy[c]) << 40)
                expect.write(f"{(tail << 64) | head:032x}\n")


# ============================================================
# Scenarios
# ============================================================

def scenario_tail(generator):
    frames = frame_set(BLOCK, generator)
    schedule = Schedule(4800)

    # one root, four antennas back to back
    cycle = 3
    for antenna in range(4):
        cycle = schedule.short(cycle, antenna, 0, frame_set(BLOCK, generator)["random"])

    # a gap of one slot while the tail is still busy
    start = cycle + BLOCK
    cycle = schedule.short(start, 1, 1, frames["random"])

    # first cycle with the tail empty, then an arbitrary later cycle
    start = start + TAIL_LATENCY + BLOCK
    cycle = schedule.short(start, 2, 0, frames["impulse"])
    start = start + TAIL_LATENCY + BLOCK + 37
    cycle = schedule.short(start, 3, 1, frames["all_maximum"])

    # extreme frames back to back
    cycle = start + BLOCK
    for index, name in enumerate(["all_minimum", "alternating", "step", "full_scale_signs"]):
        cycle = schedule.short(cycle, index, index % 2, frames[name])
    for _ in range(2):
        signs = frame_set(BLOCK, generator)["full_scale_signs"]
        cycle = schedule.short(cycle, 0, 0, signs)
    return schedule


def scenario_long(generator):
    frames = frame_set(LONG_FRAME, generator)
    schedule = Schedule(10200)

    # three long frames back to back, then short frames straight after
    # the last long block has entered the tail
    cycle = 5
    for antenna, name in enumerate(["random", "step", "full_scale_signs"]):
        last_long = cycle
        cycle = schedule.long(cycle, antenna, antenna % 2, frames[name])
    tail_cycle = last_long + HEAD_LATENCY + LONG_FRAME
    short_frames = frame_set(BLOCK, generator)
    for antenna in range(5):
        name = "random" if antenna != 2 else "all_minimum"
        tail_cycle = schedule.short(tail_cycle, antenna % 4, 1, short_frames[name])

    # a long frame whose first head output follows the last short block
    # without a gap, then one more long frame back to back
    cycle = tail_cycle - HEAD_LATENCY
    cycle = schedule.long(cycle, 3, 0, frame_set(LONG_FRAME, generator)["random"])
    last_long = schedule.long(cycle, 0, 1, frames["alternating"]) - LONG_FRAME

    # a short frame behind it, and a long frame after everything drained
    tail_cycle = last_long + HEAD_LATENCY + LONG_FRAME
    tail_cycle = schedule.short(tail_cycle, 1, 0, short_frames["alternating"])
    cycle = tail_cycle + 400
    schedule.long(cycle, 2, 1, frames["all_minimum"])
    return schedule


def scenario_reset(generator):
    long_frames = frame_set(LONG_FRAME, generator)
    short_frames = frame_set(BLOCK, generator)
    schedule = Schedule(5000)

    # a short block just ahead of a long frame's head output, and a reset
    # while the head sends its second quarter and the tail its first
    schedule.short(4 + HEAD_LATENCY - BLOCK, 1, 1, short_frames["random"])
    schedule.long(4, 0, 0, long_frames["random"])
    cycle = schedule.reset(4 + HEAD_LATENCY + BLOCK + 100, 16)

    # traffic from the first cycle after the reset
    schedule.short(cycle, 2, 0, short_frames["step"])
    schedule.long(cycle, 3, 1, long_frames["full_scale_signs"])
    schedule.short(cycle + HEAD_LATENCY + LONG_FRAME, 0, 1, short_frames["random"])
    return schedule


def scenario_misaligned(generator):
    # a block 100 cycles off its slot while the tail is busy must stop the run
    schedule = Schedule(1200)
    schedule.short(2, 0, 0, frame_set(BLOCK, generator)["random"])
    schedule.tail_starts.clear()
    schedule.short(2 + BLOCK + 100, 1, 0, frame_set(BLOCK, generator)["random"])
    return schedule


def write_rom(path):
    angles = np.arange(1024)
    cosine = pm.cos1024(angles)
    sine = pm.sin1024(angles)
    with open(path, "w") as rom:
        for a in angles:
            rom.write(f"{to_unsigned(cosine[a], 16) << 16 | to_unsigned(sine[a], 16):08x}\n")


def write_multiplier(path, generator, count):
    edge = np.array([-32768, -32767, -1, 0, 1, 32766, 32767])
    x_i = np.concatenate([np.repeat(edge, len(edge) * 4), generator.integers(-32768, 32768, count)])
    x_q = np.concatenate([np.tile(np.repeat(edge, 4), len(edge)), generator.integers(-32768, 32768, count)])
    w_i = np.concatenate([np.tile([32767, -32767, 23170, -23170], len(edge) ** 2),
                          generator.integers(-32767, 32768, count)])
    w_q = np.concatenate([np.tile([-32767, 32767, 23170, -23170], len(edge) ** 2),
                          generator.integers(-32767, 32768, count)])
    bypass = np.zeros(len(x_i), dtype=np.int64)
    bypass[::5] = 1
    y_i, y_q = pm.mulq15(x_i, x_q, w_i, w_q)
    y_i = np.where(bypass == 1, x_i, y_i)
    y_q = np.where(bypass == 1, x_q, y_q)
    with open(path, "w") as vectors:
        vectors.write(f"{len(x_i):032x}\n")
        for n in range(len(x_i)):
            word = int(bypass[n]) << 96 | pack_sample(x_i[n], x_q[n]) << 64
            word |= (to_unsigned(w_q[n], 16) << 48) | (to_unsigned(w_i[n], 16) << 32) | pack_sample(y_i[n], y_q[n])
            vectors.write(f"{word:032x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)

    generator = np.random.default_rng(arguments.seed)
    scenarios = (("tail", scenario_tail), ("long", scenario_long), ("reset", scenario_reset),
                 ("misaligned", scenario_misaligned))
    for name, build in scenarios:
        CLIPPED.update(twiddle=0, rotation=0)
        schedule = build(generator)
        schedule.write(arguments.directory / f"{name}.stimulus")
        print(f"{name}: {schedule.cycles} cycles, {schedule.samples} tail samples, "
              f"{CLIPPED['twiddle']} twiddle and {CLIPPED['rotation']} rotation results saturated")
    write_rom(arguments.directory / "rom.expect")
    write_multiplier(arguments.directory / "multiplier.vectors", generator, 4000)
    return 0


if __name__ == "__main__":
    sys.exit(main())
