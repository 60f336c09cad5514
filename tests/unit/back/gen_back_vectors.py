#!/usr/bin/env python3
# ==============================================================
# gen_back_vectors.py  Stimulus and expectations for the back end
# ==============================================================

import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import prach_model as pm

EVENT_ROOT = 0
EVENT_DROPPED = 1
EVENT_SETTINGS = 2
EVENT_RESET = 3
NOISE = 40

# settings.hex flag: with +ready=hold the short output must stall
# while both window sets are taken and points stream into one
FLAG_BLOCKED_FILL = 1


# ==============================================================
# Profile shaping
# ==============================================================

def quarter_square(x):
    return (x * x) >> 2


def quarter_square_root(value):
    # largest x in 0..32768 with floor(x^2 / 4) <= value
    x = min(32768, math.isqrt(4 * value + 3))
    while quarter_square(x) > value:
        x -= 1
    return x


def split_power(target):
    # four antenna values whose powers floor(x^2 / 4) add to target
    if target > 4 * quarter_square(32768):
        raise ValueError(f"power {target} out of range")
    first = quarter_square_root(target // 2)
    for x0 in range(first, max(-1, first - 400), -1):
        rest = target - quarter_square(x0)
        if rest < 0 or rest > 3 * quarter_square(32768):
            continue
        x1 = quarter_square_root(rest // 2)
        for step in range(0, 200):
            y1 = x1 - step
            if y1 < 0:
                break
            left = rest - quarter_square(y1)
            if left < 0 or left > 2 * quarter_square(32768):
                continue
            x2 = quarter_square_root(left)
            for y2 in range(x2, max(-1, x2 - 60), -1):
                last = left - quarter_square(y2)
                y3 = quarter_square_root(last)
                if quarter_square(y3) == last:
                    return [x0, y1, y2, y3]
    raise ValueError(f"no split for power {target}")


class RootStimulus:
    # four antenna frames in stream order, I and Q
    def __init__(self, fmt, rng, noise=NOISE):
        self.fmt = fmt
        self.nfft = pm.FFT_LENGTH[fmt]
        self.stream_of = pm.bitrev_indices(self.nfft)
        self.i = rng.integers(-noise, noise + 1, size=(pm.ANTENNAS, self.nfft))
        self.q = rng.integers(-noise, noise + 1, size=(pm.ANTENNAS, self.nfft))

    def set_point(self, t, values_i, values_q=None):
        s = self.stream_of[t]
        for a in range(pm.ANTENNAS):
            self.i[a, s] = values_i[a]
            self.q[a, s] = 0 if values_q is None else values_q[a]

    def set_power(self, t, power):
        # I = -32768 stands for 32768, the only value above 32767
        values = [-x if x == 32768 else x for x in split_power(power)]
        self.set_point(t, values)

    def fill(self, value_i, value_q):
        self.i[:, :] = value_i
        self.q[:, :] = value_q

    def profile(self):
        frames = [(self.i[a], self.q[a]) for a in range(pm.ANTENNAS)]
        return pm.profile_from_frames(frames, self.nfft)

    def words(self):
        result = []
        for a in range(pm.ANTENNAS):
            for s in range(self.nfft):
                result.append(((int(self.q[a, s]) & 0xFFFF) << 16) | (int(self.i[a, s]) & 0xFFFF))
        return result


def window_points(config):
    window, _ = pm.window_map(config.n, config.nfft, config.ncs)
    return [np.nonzero(window == v)[0] for v in range(config.nwin)]


def plant_peaks(stimulus, config, rng, windows, low, high):
    points = window_points(config)
    for v in windows:
        t = int(rng.choice(points[v]))
        stimulus.set_power(t, int(rng.integers(low, high)))


def plant_tie(stimulus, config, rng, v, power):
    # two equal maxima; the detector must report the lower t. The
    # short stream is in bit-reversed order, and the pair is chosen
    # so that the higher t arrives first.
    points = window_points(config)[v]
    while True:
        pair = sorted(int(t) for t in rng.choice(points, size=2, replace=False))
        if stimulus.stream_of[pair[1]] < stimulus.stream_of[pair[0]]:
            break
    for t in pair:
        stimulus.set_power(t, power)
    return pair


def plant_neighbours(stimulus, config, rng, powers):
    # points on consecutive stream positions in one window, so that
    # each update meets the one just ahead of it
    window, _ = pm.window_map(config.n, config.nfft, config.ncs)
    t_of = pm.bitrev_indices(stimulus.nfft)
    for start in rng.permutation(stimulus.nfft - len(powers)):
        run = [int(t_of[start + k]) for k in range(len(powers))]
        if len({int(window[t]) for t in run}) == 1 and window[run[0]] < config.nwin:
            for t, power in zip(run, powers):
                stimulus.set_power(t, power)
            return run
    raise ValueError("no consecutive points share a window")


def plant_pair(stimulus, config, rng, distance, powers, lower_first, used):
    # two points of one window, distance stream positions apart, the
    # later one meeting the earlier one's update in flight
    window, _ = pm.window_map(config.n, config.nfft, config.ncs)
    t_of = pm.bitrev_indices(stimulus.nfft)
    for start in rng.permutation(stimulus.nfft - distance):
        first = int(t_of[start])
        second = int(t_of[start + distance])
        v = int(window[first])
        if window[second] != v or v >= config.nwin or v in used:
            continue
        if (first < second) != lower_first:
            continue
        stimulus.set_power(first, powers[0])
        stimulus.set_power(second, powers[1])
        used.add(v)
        return v, first, second
    raise ValueError(f"no pair at distance {distance} in a free window")


def plant_threshold_pair(stimulus, config, rng, equal_window, above_window):
    # one window maximum exactly at T (not detected), one at T + 1
    points = window_points(config)
    t_equal = int(rng.choice(points[equal_window]))
    t_above = int(rng.choice(points[above_window]))
    for _ in range(40):
        _, _, mean = stimulus.profile()
        limit = (mean * config.thr) >> 4
        stimulus.set_power(t_equal, limit)
        stimulus.set_power(t_above, limit + 1)
        profile, _, mean = stimulus.profile()
        if ((mean * config.thr) >> 4) == limit and profile[t_equal] == limit:
            return limit
    raise ValueError("threshold pair did not settle")


# ==============================================================
# Scenario
# ==============================================================

class Scenario:
    def __init__(self, name, long_config, short_config, seed):
        self.name = name
        self.config = {pm.LONG: long_config, pm.SHORT: short_config}
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.occasion = {pm.LONG: 0, pm.SHORT: 0}
        self.next_buffer = {pm.LONG: 0, pm.SHORT: 0}
        self.initial = dict(self.config)
        self.records = {pm.LONG: [], pm.SHORT: []}
        self.profiles = {pm.LONG: [], pm.SHORT: []}
        self.notes = []

    def occasion_of_roots(self, fmt, roots, gaps=None):
        # roots: list of (slot, RootStimulus)
        config = self.config[fmt]
        number = self.occasion[fmt] & 0xFF
        self.occasion[fmt] += 1
        count = 0
        mean = 0
        for k, (slot, stimulus) in enumerate(roots):
            profile, total, mean = stimulus.profile()
            detections = pm.detect(profile, config, slot, mean)
            for preamble, advance, power in detections:
                self.records[fmt].append(pm.detection_record(fmt, number, preamble, advance, power))
            count += len(detections)
            buffer = self.next_buffer[fmt]
            self.next_buffer[fmt] ^= 1
            gap = 0 if gaps is None else gaps[k]
            self.events.append((EVENT_ROOT, fmt, buffer, number, slot, int(k == len(roots) - 1), gap,
                                stimulus.words()))
            self.profiles[fmt].append((profile, total))
        self.records[fmt].append(pm.end_record(fmt, number, count, mean))

    def dropped(self, fmt):
        number = self.occasion[fmt] & 0xFF
        self.occasion[fmt] += 1
        self.events.append((EVENT_DROPPED, fmt, 0, number, 0, 1, 0, []))
        self.records[fmt].append(pm.dropped_record(fmt, number))

    def settings(self, fmt, config):
        # taken only while the format is idle
        self.config[fmt] = config
        self.events.append((EVENT_SETTINGS, fmt, config.ncs, config.nwin, config.thr, 0, 0, []))
        self.notes.append(f"{'long' if fmt == pm.LONG else 'short'} settings: Ncs {config.ncs} "
                          f"NWIN {config.nwin} THR {config.thr}")

    def reset_during_root(self, fmt, slot, stimulus, cut):
        # the root is cut after cut samples by a reset and reports nothing
        number = self.occasion[fmt] & 0xFF
        self.occasion[fmt] += 1
        buffer = self.next_buffer[fmt]
        profile, total, _ = stimulus.profile()
        self.profiles[fmt].append((profile, total))
        self.events.append((EVENT_RESET, fmt, buffer, number, slot, 1, cut, stimulus.words()))
        self.next_buffer = {pm.LONG: 0, pm.SHORT: 0}
        self.notes.append(f"reset after {cut} samples of a root in buffer {buffer}")

    def root(self, fmt, windows=(), low=20000, high=4000000, noise=NOISE):
        stimulus = RootStimulus(fmt, self.rng, noise)
        plant_peaks(stimulus, self.config[fmt], self.rng, windows, low, high)
        return stimulus

    def write(self, directory, ready_low_start=0, ready_low_end=0, flags=0):
        os.makedirs(directory, exist_ok=True)
        banner = "// generated by tests/unit/back/gen_back_vectors.py"
        long_config = self.initial[pm.LONG]
        short_config = self.initial[pm.SHORT]
        settings = [long_config.ncs, long_config.nwin, long_config.thr,
                    short_config.ncs, short_config.nwin, short_config.thr,
                    ready_low_start, ready_low_end, flags]
        with open(os.path.join(directory, "settings.hex"), "w") as f:
            f.write(banner + "\n")
            f.writelines(f"{w:08x}\n" for w in settings)
        with open(os.path.join(directory, "events.hex"), "w") as f:
            f.write(banner + "\n")
            f.write(f"{len(self.events):08x}\n")
            for kind, fmt, buffer, number, slot, last, gap, words in self.events:
                f.writelines(f"{w:08x}\n" for w in (kind, fmt, buffer, number, slot, last, gap))
                f.writelines(f"{w:08x}\n" for w in words)
        for fmt, label in ((pm.LONG, "long"), (pm.SHORT, "short")):
            with open(os.path.join(directory, f"expect_{label}.hex"), "w") as f:
                f.write(banner + "\n")
                f.write(f"{len(self.records[fmt]):016x}\n")
                f.writelines(f"{r:016x}\n" for r in self.records[fmt])
            with open(os.path.join(directory, f"profile_{label}.hex"), "w") as f:
                f.write(banner + "\n")
                f.write(f"{len(self.profiles[fmt]):016x}\n")
                for profile, total in self.profiles[fmt]:
                    f.write(f"{total:016x}\n")
                    f.writelines(f"{int(p):016x}\n" for p in profile)
        with open(os.path.join(directory, "info.txt"), "w") as f:
            f.write(f"case {self.name}\n")
            for fmt, label in ((pm.LONG, "long"), (pm.SHORT, "short")):
                c = self.initial[fmt]
                f.write(f"{label}: Ncs {c.ncs} NWIN {c.nwin} THR {c.thr}, "
                        f"{len(self.profiles[fmt])} roots, {len(self.records[fmt])} records\n")
            f.writelines(note + "\n" for note in self.notes)


# ==============================================================
# Cases
# ==============================================================

def case_mixed():
    long_config = pm.FormatConfig(pm.LONG, 13, 64, 40)
    short_config = pm.FormatConfig(pm.SHORT, 2, 64, 40)
    s = Scenario("mixed", long_config, short_config, 11)
    nwin_long = long_config.nwin
    nwin_short = short_config.nwin

    # long occasion: two roots, edge windows, a tie and the T boundary
    first = s.root(pm.LONG, windows=(0, 1, nwin_long - 1, 5, 17, 40))
    pair = plant_tie(first, long_config, s.rng, 23, 3000000)
    limit = plant_threshold_pair(first, long_config, s.rng, 30, 31)
    s.notes.append(f"long root 0: tie at t {pair} in window 23, T = {limit} at windows 30 and 31")
    second = s.root(pm.LONG, windows=(0, 2, 62, 63))
    second.set_power(0, 5000000)
    s.occasion_of_roots(pm.LONG, [(5, first), (15, second)], gaps=[0, 0])

    # short occasion back to back with the long one
    third = s.root(pm.SHORT, windows=(0, 1, nwin_short - 1, 9, 33))
    pair = plant_tie(third, short_config, s.rng, 12, 2500000)
    limit = plant_threshold_pair(third, short_config, s.rng, 20, 21)
    s.notes.append(f"short root 0: tie at t {pair} in window 12, T = {limit} at windows 20 and 21")
    s.occasion_of_roots(pm.SHORT, [(3, third)], gaps=[0])

    s.dropped(pm.LONG)

    # two short roots of one occasion, then full-scale long samples
    fourth = s.root(pm.SHORT, windows=(0, 63, 62, 4))
    fourth.set_power(0, 6000000)
    fifth = s.root(pm.SHORT, windows=(1, 2, 3))
    s.occasion_of_roots(pm.SHORT, [(0, fourth), (7, fifth)], gaps=[3, 0])

    full = RootStimulus(pm.LONG, s.rng)
    full.fill(-32768, -32768)
    s.notes.append("long occasion 2: every sample -32768 on both parts, P = 2^31, PS = 2^41")
    s.occasion_of_roots(pm.LONG, [(0, full)], gaps=[1])

    s.dropped(pm.SHORT)
    s.dropped(pm.SHORT)

    sixth = s.root(pm.SHORT, windows=(0, 1, 63), noise=2000)
    seventh = s.root(pm.LONG, windows=(0, 63, 1), noise=2000)
    s.occasion_of_roots(pm.SHORT, [(15, sixth)], gaps=[0])
    s.occasion_of_roots(pm.LONG, [(2, seventh)], gaps=[0])
    return s


def case_wide():
    # largest cyclic shifts, two windows each
    long_config = pm.FormatConfig(pm.LONG, 419, 2, 24)
    short_config = pm.FormatConfig(pm.SHORT, 69, 2, 24)
    s = Scenario("wide", long_config, short_config, 23)
    for k in range(2):
        root = s.root(pm.LONG, windows=(0, 1))
        pair = plant_tie(root, long_config, s.rng, k, 4000000)
        s.notes.append(f"long root {k}: tie at t {pair} in window {k}")
        s.occasion_of_roots(pm.LONG, [(k, root)])
        root = s.root(pm.SHORT, windows=(0, 1))
        pair = plant_tie(root, short_config, s.rng, k, 4000000)
        s.notes.append(f"short root {k}: tie at t {pair} in window {k}")
        s.occasion_of_roots(pm.SHORT, [(k, root)])
    root = s.root(pm.SHORT, windows=(0,))
    root.set_power(0, 9000000)
    s.occasion_of_roots(pm.SHORT, [(3, root)])
    return s


def case_neighbours():
    # Consecutive short stream points share a window only for wide
    # windows (Ncs 40 to 46 with NWIN 3); each pair below has the
    # higher t first and meets the update just ahead of it.
    long_config = pm.FormatConfig(pm.LONG, 279, 3, 16)
    short_config = pm.FormatConfig(pm.SHORT, 46, 3, 16)
    s = Scenario("neighbours", long_config, short_config, 61)
    for k, powers in enumerate(([100000000, 100000000], [100000001, 100000000], [100000000, 100000001])):
        root = s.root(pm.SHORT, noise=3000)
        run = plant_neighbours(root, short_config, s.rng, powers)
        s.notes.append(f"short root {k}: powers {powers} at consecutive stream points t {run}")
        s.occasion_of_roots(pm.SHORT, [(k, root)], gaps=[0])
    s.occasion_of_roots(pm.LONG, [(0, s.root(pm.LONG, windows=(0, 1, 2), noise=3000))])
    return s


def case_middle():
    # middle shifts; short THR 0 reports every window with P > 0
    long_config = pm.FormatConfig(pm.LONG, 59, 14, 255)
    short_config = pm.FormatConfig(pm.SHORT, 9, 15, 0)
    s = Scenario("middle", long_config, short_config, 37)
    loud = s.root(pm.LONG, windows=(0, 13, 6), low=400000000, high=900000000)
    quiet = s.root(pm.LONG, windows=(3,))
    s.occasion_of_roots(pm.LONG, [(1, loud), (2, quiet)], gaps=[5, 2])
    for k in range(3):
        s.occasion_of_roots(pm.SHORT, [(k, s.root(pm.SHORT, windows=(0, 14, k + 1)))], gaps=[k])
    silent = RootStimulus(pm.SHORT, s.rng, noise=0)
    s.notes.append("short occasion 3: all-zero samples, no detection at THR 0")
    s.occasion_of_roots(pm.SHORT, [(4, silent)])
    return s


def case_backpressure():
    # THR 0 makes every window report; rpt_ready is held low while
    # two short roots complete, and one occasion passes 255 detections
    long_config = pm.FormatConfig(pm.LONG, 13, 64, 0)
    short_config = pm.FormatConfig(pm.SHORT, 2, 64, 0)
    s = Scenario("backpressure", long_config, short_config, 41)
    s.occasion_of_roots(pm.LONG, [(1, s.root(pm.LONG, windows=(0, 1)))], gaps=[0])
    roots = [(k, s.root(pm.SHORT, windows=(0, 63))) for k in range(2)]
    s.notes.append("short occasion 0: both roots finish while the long records fill the report queue")
    s.occasion_of_roots(pm.SHORT, roots, gaps=[0, 0])
    s.dropped(pm.SHORT)
    roots = [(k, s.root(pm.SHORT, windows=(k,))) for k in range(5)]
    s.notes.append("short occasion 2: 5 roots x 64 detections, count saturates at 255")
    s.occasion_of_roots(pm.SHORT, roots)
    return s


def case_latency():
    # one short root alone, NWIN 64
    long_config = pm.FormatConfig(pm.LONG, 13, 64, 40)
    short_config = pm.FormatConfig(pm.SHORT, 2, 64, 40)
    s = Scenario("latency", long_config, short_config, 53)
    s.occasion_of_roots(pm.SHORT, [(0, s.root(pm.SHORT, windows=(0, 63, 30)))])
    return s


def case_forwarding():
    # Ncs 46, NWIN 3: stream distances 1 and 3 occur only in window 2,
    # distance 2 only in windows 0 and 1. A pair whose first point
    # wins exposes a later point that compared against a stale entry.
    # The second point of a distance-3 pair has no read of its own, so
    # those pairs are the largest values of their root, above any
    # entry that a missing forward could leave in the compare.
    long_config = pm.FormatConfig(pm.LONG, 279, 3, 16)
    short_config = pm.FormatConfig(pm.SHORT, 46, 3, 0)
    s = Scenario("forwarding", long_config, short_config, 97)
    plans = [
        [(1, "first", False), (2, "first", True), (2, "tie", True)],
        [(3, "first", True), (2, "tie", False), (2, "first", False)],
        [(3, "tie", True), (2, "tie", True), (2, "second", True)],
        [(1, "tie", False), (2, "second", False), (2, "first", True)],
        [(1, "second", False), (2, "first", False), (2, "tie", False)],
    ]
    for k, plan in enumerate(plans):
        root = s.root(pm.SHORT, noise=NOISE)
        used = set()
        for distance, winner, lower_first in plan:
            low = 200000000 if distance == 3 else 10000000
            power = int(s.rng.integers(low, low + 90000000))
            powers = {"first": (power, power - 1), "tie": (power, power), "second": (power - 1, power)}[winner]
            v, first, second = plant_pair(root, short_config, s.rng, distance, powers, lower_first, used)
            s.notes.append(f"short root {k}: window {v}, distance {distance}, "
                           f"P {powers[0]} at t {first} then P {powers[1]} at t {second}")
        s.occasion_of_roots(pm.SHORT, [(k, root)], gaps=[k % 2])
    return s


def case_reuse():
    # Each window set is used again and again while Ncs and NWIN
    # change. Loud roots leave large maxima in every entry, and the
    # quiet roots after them report every window (THR 0), so an entry
    # left uncleared gives a wrong record.
    long_config = pm.FormatConfig(pm.LONG, 13, 64, 40)
    steps = [
        ((2, 64, 0), 3000, 2),
        ((17, 8, 0), NOISE, 2),
        ((2, 64, 0), NOISE, 3),
        ((69, 2, 0), 3000, 2),
        ((5, 27, 0), NOISE, 2),
        ((46, 3, 16), NOISE, 3),
        ((2, 64, 0), NOISE, 2),
    ]
    first = pm.FormatConfig(pm.SHORT, *steps[0][0])
    s = Scenario("reuse", long_config, first, 71)
    for k, (setting, noise, count) in enumerate(steps):
        config = pm.FormatConfig(pm.SHORT, *setting)
        if k > 0:
            s.settings(pm.SHORT, config)
        windows = (0, config.nwin - 1) if config.thr else ()
        roots = [s.root(pm.SHORT, windows=windows, noise=noise) for _ in range(count)]
        if k % 2:
            s.occasion_of_roots(pm.SHORT, list(enumerate(roots)))
        else:
            for slot, root in enumerate(roots):
                s.occasion_of_roots(pm.SHORT, [(slot, root)])
    return s


def case_reset():
    # A reset while a loud root fills window set 1. The quiet roots
    # after it report every window, so an entry that the clear after
    # reset missed gives a wrong record.
    long_config = pm.FormatConfig(pm.LONG, 13, 64, 40)
    short_config = pm.FormatConfig(pm.SHORT, 2, 64, 0)
    s = Scenario("reset", long_config, short_config, 83)
    s.occasion_of_roots(pm.SHORT, [(0, s.root(pm.SHORT, noise=3000))])
    s.reset_during_root(pm.SHORT, 1, s.root(pm.SHORT, noise=3000), 3 * 256 + 200)
    s.occasion_of_roots(pm.SHORT, [(0, s.root(pm.SHORT)), (1, s.root(pm.SHORT))])
    s.occasion_of_roots(pm.LONG, [(0, s.root(pm.LONG, windows=(0, 5, 63)))])
    return s


CASES = {
    "mixed": (case_mixed, 0, 0, 0),
    "wide": (case_wide, 0, 0, 0),
    "middle": (case_middle, 0, 0, 0),
    "neighbours": (case_neighbours, 0, 0, 0),
    "backpressure": (case_backpressure, 100, 9000, FLAG_BLOCKED_FILL),
    "latency": (case_latency, 0, 0, 0),
    "forwarding": (case_forwarding, 0, 0, 0),
    "reuse": (case_reuse, 0, 0, 0),
    "reset": (case_reset, 0, 0, 0),
}


def main():
    parser = argparse.ArgumentParser(description="Write the back-end bench cases.")
    parser.add_argument("output", help="directory that receives one folder per case")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    for name in args.cases:
        build, low_start, low_end, flags = CASES[name]
        scenario = build()
        scenario.write(os.path.join(args.output, name), low_start, low_end, flags)
        print(f"{name}: {len(scenario.events)} events, "
              f"{len(scenario.records[pm.LONG])} long and {len(scenario.records[pm.SHORT])} short records")


if __name__ == "__main__":
    main()
