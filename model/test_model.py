# ==============================================================
# test_model.py  Unit tests of the PRACH reference model
# ==============================================================

import atexit
import math
import os
import unittest
from dataclasses import replace
from fractions import Fraction

import numpy as np

from model import prach_model as pm
from model.case_files import case_names, load_case
from model.preamble import Plant, check_occasion, lowest_delay, synthesize, zadoff_chu

TALLY = {"passed": 0, "failed": 0, "registered": False}
CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_NAMES = ["basic", "workload", "latency", "shift_large", "shift_small",
              "list_max", "list_one", "mixed", "stall", "errors", "floor"]


def _print_tally():
    print(f"{TALLY['passed']} passed, {TALLY['failed']} failed")


class ModelTest(unittest.TestCase):
    # count every test once for the closing line, printed after the runner's summary
    def run(self, result=None):
        if result is None:
            result = self.defaultTestResult()
        if not TALLY["registered"]:
            atexit.register(_print_tally)
            TALLY["registered"] = True
        before = len(result.failures) + len(result.errors)
        super().run(result)
        after = len(result.failures) + len(result.errors)
        TALLY["failed" if after > before else "passed"] += 1
        return result


# ==============================================================
# Error bounds
# ==============================================================

def ifft_error_bound(length, amplitude):
    # worst-case complex error in LSB against numpy.fft.ifft, inputs within +-amplitude
    butterfly = 0.5 * math.sqrt(2.0)
    magnitude = math.sqrt(2.0) * amplitude
    twiddle = 0.5 * math.sqrt(2.0) + magnitude * (1.0 + 0.5 * math.sqrt(2.0)) / 32768.0
    stages = pm.log2_exact(length)
    twiddles = stages // 2 - 1
    return stages * butterfly + twiddles * twiddle


# angle quantization of half a unit of 2 pi / 1024, plus table rounding
ROOT_ERROR_BOUND = 32767.0 * 2.0 * math.sin(math.pi / 2048.0) + 0.5 * math.sqrt(2.0)


# ==============================================================
# Tables and roots
# ==============================================================

class TableTest(ModelTest):
    def test_sine_table(self):
        self.assertEqual(len(pm.SIN_TABLE), 257)
        self.assertEqual(pm.SIN_TABLE[0], 0)
        self.assertEqual(pm.SIN_TABLE[256], 32767)
        self.assertEqual(pm.SIN_TABLE[128], 23170)

    def test_sin_cos(self):
        angle = np.arange(1024)
        ideal = 32767.0 * np.exp(2j * np.pi * angle / 1024.0)
        self.assertLessEqual(np.abs(pm.cos1024(angle) - ideal.real).max(), 0.5)
        self.assertLessEqual(np.abs(pm.sin1024(angle) - ideal.imag).max(), 0.5)
        self.assertEqual(int(pm.sin1024(1024 + 5)), int(pm.sin1024(5)))

    def test_modular_inverse(self):
        for n in (139, 839):
            for u in range(1, n):
                self.assertEqual(u * pm.modular_inverse(u, n) % n, 1)
        self.assertEqual(pm.modular_inverse(138, 139), 138)
        with self.assertRaises(ValueError):
            pm.modular_inverse(0, 139)


class RootTest(ModelTest):
    def test_phase_closed_form(self):
        for n in (139, 839):
            inv2 = (n + 1) // 2
            for u in (1, 2, 70, n - 2, n - 1):
                v = pm.modular_inverse(u, n)
                k = np.arange(n)
                phases, _ = pm.root_phases(u, n)
                np.testing.assert_array_equal(phases, k * (v * k + 1) % n * inv2 % n)

    def test_angle_rounding(self):
        for n in (139, 839):
            for p in range(n):
                exact = Fraction(1024 * p, n)
                rounded = math.floor(exact + Fraction(1, 2)) % 1024
                self.assertEqual((2048 * p + n) // (2 * n) % 1024, rounded)

    def test_reference_against_dft(self):
        for n in (139, 839):
            worst = 0.0
            for u in range(1, n):
                spectrum = np.fft.fft(zadoff_chu(u, n))
                ideal = 32767.0 * np.conj(spectrum) / np.conj(spectrum[0])
                ref_i, ref_q = pm.root_reference(u, n)
                worst = max(worst, np.abs(ref_i + 1j * ref_q - ideal).max())
            self.assertLessEqual(worst, ROOT_ERROR_BOUND, f"N {n}")


# ==============================================================
# Correlator and IFFT
# ==============================================================

class CorrelatorTest(ModelTest):
    def test_mulq15_rounding(self):
        self.assertEqual(pm.mulq15(1, 0, 16384, 0)[0], 1)
        self.assertEqual(pm.mulq15(-1, 0, 16384, 0)[0], 0)
        self.assertEqual(pm.mulq15(-3, 0, 16384, 0)[0], -1)
        self.assertEqual(pm.mulq15(-32768, 32767, -32767, -32767)[0], 32767)
        self.assertEqual(pm.mulq15(-32768, -32768, 32767, 32767)[1], -32768)

    def test_zero_padding(self):
        rng = np.random.default_rng(11)
        for n, nfft in ((139, 256), (839, 1024)):
            ref_i, ref_q = pm.root_reference(5, n)
            bins = rng.integers(-8000, 8000, (2, n))
            frame_i, frame_q = pm.correlate((bins[0], bins[1]), ref_i, ref_q, nfft)
            self.assertEqual(len(frame_i), nfft)
            self.assertFalse(frame_i[n:].any() or frame_q[n:].any())
            expect_i, expect_q = pm.mulq15(bins[0], bins[1], ref_i, ref_q)
            np.testing.assert_array_equal(frame_i[:n], expect_i)
            np.testing.assert_array_equal(frame_q[:n], expect_q)


class IfftTest(ModelTest):
    AMPLITUDE = 16384

    def _compare(self, length, trials, seed):
        rng = np.random.default_rng(seed)
        x_i = rng.integers(-self.AMPLITUDE, self.AMPLITUDE, (trials, length))
        x_q = rng.integers(-self.AMPLITUDE, self.AMPLITUDE, (trials, length))
        z_i, z_q = pm.ifft_frame(x_i, x_q, length)
        order = pm.bitrev_indices(length)
        points = (z_i + 1j * z_q)[:, order]
        ideal = np.fft.ifft(x_i + 1j * x_q, axis=-1)
        return np.abs(points - ideal).max()

    def test_long_against_numpy(self):
        self.assertLessEqual(self._compare(1024, 64, 1), ifft_error_bound(1024, self.AMPLITUDE))

    def test_short_against_numpy(self):
        self.assertLessEqual(self._compare(256, 256, 2), ifft_error_bound(256, self.AMPLITUDE))

    def test_impulse_order(self):
        # a constant frame puts everything on point 0, stream position 0
        z_i, z_q = pm.ifft_frame(np.full(256, 4096), np.zeros(256, dtype=np.int64), 256)
        self.assertEqual(z_i[0], 4096)
        self.assertFalse(z_i[1:].any() or z_q.any())

    def test_head_then_tail(self):
        rng = np.random.default_rng(3)
        x_i = rng.integers(-32767, 32768, (4, 1024))
        x_q = rng.integers(-32767, 32768, (4, 1024))
        head_i, head_q = pm.ifft_head(x_i, x_q)
        tail_i, tail_q = pm.ifft_block(head_i.reshape(4, 4, 256), head_q.reshape(4, 4, 256), 256)
        full_i, full_q = pm.ifft_frame(x_i, x_q, 1024)
        np.testing.assert_array_equal(tail_i.reshape(4, 1024), full_i)
        np.testing.assert_array_equal(tail_q.reshape(4, 1024), full_q)

    def test_rotation_saturates(self):
        x_i = np.zeros(4, dtype=np.int64)
        x_q = np.array([0, -32768, 0, 32767])
        z_i, _ = pm.ifft_block(x_i, x_q, 4)
        self.assertEqual(list(z_i[2:]), [16383, -16384])


# ==============================================================
# Windows and detection
# ==============================================================

class WindowTest(ModelTest):
    CONFIGS = ((839, 1024, 13), (839, 1024, 419), (839, 1024, 100), (139, 256, 2), (139, 256, 69))

    def test_position_from_window(self):
        for n, nfft, ncs in self.CONFIGS:
            window, advance = pm.window_map(n, nfft, ncs)
            t = np.arange(nfft)
            position = ((nfft - t) % nfft) * n / nfft
            reported = (window * ncs - advance / 16.0) % n
            error = np.minimum(np.abs(position - reported), n - np.abs(position - reported))
            self.assertLess(error.max(), 1.0 / 16.0 + 1e-9, f"N {n} Ncs {ncs}")
            self.assertLess(advance.max(), 16 * ncs)

    def test_order_ties_threshold(self):
        config = pm.FormatConfig(pm.SHORT, 69, 2, 16, [1])
        window, advance = pm.window_map(139, 256, 69)
        members = np.nonzero(window == 1)[0]
        profile = np.ones(256, dtype=np.int64)
        profile[members[3]] = 500
        profile[members[7]] = 500
        self.assertEqual(pm.detect(profile, config), [(1, int(advance[members[3]]), 500)])

        # window 0 comes last
        profile[0] = 1000
        self.assertEqual([d[0] for d in pm.detect(profile, config)], [1, 0])

        # a maximum equal to the threshold is no detection
        self.assertEqual(len(pm.detect(profile, config, mean=500)), 1)
        self.assertEqual(len(pm.detect(profile, config, mean=999)), 1)
        self.assertEqual(len(pm.detect(profile, config, mean=1000)), 0)

    def test_slot_index(self):
        config = pm.FormatConfig(pm.LONG, 13, 64, 16, [1, 2, 3])
        profile = np.ones(1024, dtype=np.int64)
        profile[0] = 5000
        self.assertEqual(pm.detect(profile, config, slot=2)[0][0], 2 * 64)


# ==============================================================
# Detection floor
# ==============================================================

class FloorTest(ModelTest):
    def _profile(self):
        # windows 1, 3 and 5 of one short root peak at 4000, 7000 and 9000, the rest at 100
        config = pm.FormatConfig(pm.SHORT, 17, 8, 16, [1])
        window, advance = pm.window_map(139, 256, 17)
        profile = np.full(256, 100, dtype=np.int64)
        peaks = {}
        for v, power in ((1, 4000), (3, 7000), (5, 9000)):
            point = np.nonzero(window == v)[0][2]
            profile[point] = power
            peaks[v] = (v, int(advance[point]), power)
        return config, profile, peaks

    def _release_1_0(self, profile, config, mean):
        # the release 1.0 rule: maximum above T alone
        threshold = (int(mean) * config.thr) >> 4
        return [peak for peak in pm.window_peaks(profile, config) if peak[2] > threshold]

    def test_zero_is_release_1_0(self):
        config, profile, _ = self._profile()
        rng = np.random.default_rng(41)
        for mean in (0, 99, 100, 3999, 4000, 8999, 9000):
            self.assertEqual(pm.detect(profile, config, mean=mean), self._release_1_0(profile, config, mean))
        for _ in range(20):
            noisy = rng.integers(0, 1 << 20, 256)
            mean = int(noisy.sum()) >> 8
            self.assertEqual(pm.detect(noisy, config, mean=mean), self._release_1_0(noisy, config, mean))

    def test_between_two_peaks(self):
        config, profile, peaks = self._profile()
        config.floor = 5000
        self.assertEqual(pm.detect(profile, config, mean=1000), [peaks[3], peaks[5]])

    def test_above_every_peak(self):
        config, profile, _ = self._profile()
        config.floor = 9001
        self.assertEqual(pm.detect(profile, config, mean=1000), [])
        config.floor = pm.FLOOR_MAX
        self.assertEqual(pm.detect(profile, config, mean=0), [])

    def test_equal_to_a_maximum(self):
        config, profile, peaks = self._profile()
        config.floor = 7000
        self.assertEqual(pm.detect(profile, config, mean=1000), [peaks[3], peaks[5]])
        config.floor = 7001
        self.assertEqual(pm.detect(profile, config, mean=1000), [peaks[5]])

    def test_threshold_still_applies(self):
        # T = 7000 rejects the maximum of 7000 even with FLOOR at or below it
        config, profile, peaks = self._profile()
        for floor in (1, 4000, 7000):
            config.floor = floor
            self.assertEqual(pm.detect(profile, config, mean=7000), [peaks[5]])

    def test_end_record_counts_reported(self):
        config = pm.FormatConfig(pm.SHORT, 17, 8, 128, [7, 60])
        rng = np.random.default_rng(42)
        beats = synthesize(config, [Plant(0, 1, 4), Plant(0, 5, 9, 6.0), Plant(1, 3, 2)], rng, 0.0)
        plain = pm.occasion_records(beats, config, 3)
        powers = sorted(r & 0xFFFFFFFF for r in plain[:-1])
        self.assertGreaterEqual(len(powers), 3)
        for floor, kept in ((0, len(powers)), (powers[1], len(powers) - 1), (powers[-1] + 1, 0)):
            records = pm.occasion_records(beats, replace(config, floor=floor), 3)
            end = pm.decode_record(records[-1])
            self.assertEqual((end["type"], end["index"], end["power"]), (1, kept, plain[-1] & 0xFFFFFFFF))
            self.assertEqual(records[:-1], [r for r in plain[:-1] if r & 0xFFFFFFFF >= floor])

    def test_floor_per_occasion(self):
        config = pm.FormatConfig(pm.LONG, 100, 8, 160, [129])
        registers = pm.RegisterConfig(long=config, long_enable=True)
        rng = np.random.default_rng(43)
        occasions = [synthesize(config, [Plant(0, 2, 30, 3.0)], rng, 3.0) for _ in range(2)]
        plain, _ = pm.run(registers, occasions, [])
        floored, _ = pm.run(registers, occasions, [], {pm.LONG: [0, pm.FLOOR_MAX], pm.SHORT: []})
        ends = [pm.decode_record(r) for r in floored if r >> 62]
        self.assertEqual(floored[:len(floored) - 1], plain[:len(floored) - 1])
        self.assertEqual([(e["occasion"], e["index"]) for e in ends][-1], (1, 0))

    def test_range(self):
        config = pm.FormatConfig(pm.LONG, 100, 8, 160, [129], pm.FLOOR_MAX)
        config.validate()
        for floor in (-1, pm.FLOOR_MAX + 1):
            config.floor = floor
            with self.assertRaises(ValueError):
                config.validate()


# ==============================================================
# Planted preambles
# ==============================================================

class PlantedTest(ModelTest):
    def _plant(self, config, occasions, seed, noise_db):
        rng = np.random.default_rng(seed)
        for plants in occasions:
            beats = synthesize(config, plants, rng, noise_db)
            records = pm.occasion_records(beats, config, 0)
            problems = check_occasion(beats, config, plants, records)
            self.assertEqual(problems, [], f"Ncs {config.ncs}, plants {plants}")

    def _edges(self, config):
        last = config.nwin - 1
        edge = config.ncs - 1
        return [
            [Plant(0, 0, 0), Plant(1, last, edge)],
            [Plant(0, last, lowest_delay(config, last)), Plant(1, 0, edge)],
            [Plant(0, 0, edge), Plant(1, last, lowest_delay(config, last), 3.0)],
        ]

    def test_long_largest_shift(self):
        config = pm.FormatConfig(pm.LONG, 419, 2, 160, [25, 813])
        self._plant(config, self._edges(config), 21, 3.0)

    def test_long_smallest_shift(self):
        config = pm.FormatConfig(pm.LONG, 13, 64, 160, [129, 710])
        occasions = self._edges(config) + [[Plant(0, 31, 6), Plant(1, 10, 0), Plant(1, 50, 12)]]
        self._plant(config, occasions, 22, 3.0)

    def test_short_largest_shift(self):
        config = pm.FormatConfig(pm.SHORT, 69, 2, 128, [3, 136])
        self._plant(config, self._edges(config), 23, 0.0)

    def test_short_smallest_shift(self):
        config = pm.FormatConfig(pm.SHORT, 2, 64, 128, [1, 138])
        occasions = self._edges(config) + [[Plant(0, 20, 1), Plant(1, 40, 0)]]
        self._plant(config, occasions, 24, 0.0)

    def test_several_roots(self):
        config = pm.FormatConfig(pm.LONG, 100, 8, 160, [1, 300, 838])
        occasions = [[Plant(0, 3, 40), Plant(1, 0, 99), Plant(2, 7, 0)]]
        self._plant(config, occasions, 25, 3.0)
        config = pm.FormatConfig(pm.SHORT, 17, 8, 128, [7, 60, 100])
        occasions = [[Plant(0, 1, 16), Plant(1, 5, 8), Plant(2, 7, lowest_delay(config, 7))]]
        self._plant(config, occasions, 26, 0.0)


# ==============================================================
# Records and runs
# ==============================================================

class RecordTest(ModelTest):
    def test_fields(self):
        record = pm.detection_record(pm.SHORT, 300, 77, 4095, 0x12345678)
        self.assertEqual(pm.decode_record(record), {"type": 0, "format": 1, "occasion": 44,
                                                    "index": 77, "advance": 4095, "power": 0x12345678})
        self.assertEqual(pm.end_record(pm.LONG, 1, 300, 9) >> 45 & 0xFF, 255)
        self.assertEqual(pm.dropped_record(pm.LONG, 2), (2 << 62) | (2 << 53))

    def test_beat_packing(self):
        beat = np.array([[1, -1], [-32768, 32767], [0, 5], [-2, 0]])
        word = pm.pack_beat(beat)
        self.assertEqual(word & 0xFFFFFFFF, 0xFFFF0001)
        np.testing.assert_array_equal(pm.unpack_beat(word), beat)

    def test_run_with_dropped(self):
        config = pm.FormatConfig(pm.SHORT, 17, 8, 128, [7, 60])
        registers = pm.RegisterConfig(short=config, short_enable=True)
        rng = np.random.default_rng(31)
        occasions = [synthesize(config, [Plant(0, 2, 3)], rng, 0.0, count)
                     for count in (139, 138, 139, 140)]
        long_records, short_records = pm.run(registers, [], occasions)
        self.assertEqual(long_records, [])
        ends = [pm.decode_record(r) for r in short_records if r >> 62]
        self.assertEqual([(e["type"], e["occasion"]) for e in ends], [(1, 0), (2, 1), (1, 2), (2, 3)])
        self.assertEqual(short_records[-1], pm.dropped_record(pm.SHORT, 3))

    def test_register_round_trip(self):
        registers = pm.RegisterConfig(long=pm.FormatConfig(pm.LONG, 13, 64, 100, [1, 838]),
                                      short=pm.FormatConfig(pm.SHORT, 2, 4, 0, [138]),
                                      long_enable=True, short_enable=True)
        writes = registers.writes()
        self.assertEqual(writes[-1], (pm.REG_CTRL, 0x103))
        self.assertEqual(pm.RegisterConfig.from_writes(writes), registers)
        self.assertNotIn(pm.REG_FLOOR[pm.LONG], [address for address, _ in writes])

        registers.long.floor = 0x12345
        registers.short.floor = pm.FLOOR_MAX
        writes = registers.writes()
        self.assertIn((pm.REG_FLOOR[pm.LONG], 0x12345), writes)
        self.assertIn((pm.REG_FLOOR[pm.SHORT], pm.FLOOR_MAX), writes)
        self.assertEqual(pm.RegisterConfig.from_writes(writes), registers)


class CaseFileTest(ModelTest):
    def test_committed_cases(self):
        # a missing case file fails here rather than being skipped
        self.assertEqual(case_names(CASE_DIRECTORY), sorted(CASE_NAMES))
        for name in CASE_NAMES:
            case = load_case(CASE_DIRECTORY, name)
            long_records, short_records = pm.run(case["writes"], case["long"], case["short"], case["floors"])
            self.assertEqual(long_records, case["expect_long"], name)
            self.assertEqual(short_records, case["expect_short"], name)
            self.assertEqual(case["writes"][-1][0], pm.REG_CTRL, name)

    def test_floor_near_threshold(self):
        # the last floor occasion of each format sets FLOOR to a rejected maximum less than 8 under T
        case = load_case(CASE_DIRECTORY, "floor")
        registers = pm.RegisterConfig.from_writes(case["writes"])
        for fmt in (pm.LONG, pm.SHORT):
            config = replace(registers.format(fmt), floor=case["floors"][fmt][-1])
            beats = case["long" if fmt == pm.LONG else "short"][-1]
            near = []
            for slot, u in enumerate(config.roots):
                profile, _, mean = pm.root_profile(beats, u, config)
                limit = pm.threshold_of(mean, config.thr)
                near += [(power, limit) for _, _, power in pm.window_peaks(profile, config, slot)
                         if power == config.floor]
            self.assertTrue(near, fmt)
            power, limit = near[0]
            self.assertTrue(power <= limit < power + 8 and not power & 8, (fmt, power, limit))
            reported = [r & 0xFFFFFFFF for r in pm.occasion_records(beats, config, 0)[:-1]]
            self.assertNotIn(power, reported, fmt)


if __name__ == "__main__":
    unittest.main()
