#!/usr/bin/env python3
# ============================================================
# check_reciprocal.py  Exhaustive check of the root_gen angle arithmetic
# ============================================================

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.prach_model import SEQUENCE_LENGTH, cos1024, sin1024  # noqa: E402

FORMATS = (0, 1)


def read_constants(path):
    text = open(path).read()
    constants = {}
    for name in ("RECIPROCAL", "SHIFT", "SPLIT"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*FORMAT\s*==\s*1\s*\?\s*(\d+)\s*:\s*(\d+)\s*;", text)
        if not match:
            sys.exit(f"FAIL cannot read localparam {name} from {path}")
        constants[name] = {1: int(match.group(1)), 0: int(match.group(2))}
    return constants


def hardware_angle(p, reciprocal, shift, split):
    high = p * (reciprocal >> split)
    low = p * (reciprocal % (1 << split)) + (1 << (shift - 1))
    total = (high << split) + low
    if total >= 1 << (shift + 11):
        raise OverflowError(f"sum {total} exceeds {shift + 11} bits")
    return (total >> shift) & 1023


def specified_angle(p, n):
    return ((2048 * p + n) // (2 * n)) % 1024


def hardware_first_step(v, n):
    if v & 1:
        return (v + 1) >> 1
    if v == n - 1:
        return 0
    return (v + n + 1) >> 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "root_gen.sv"))
    args = parser.parse_args()

    constants = read_constants(args.rtl)
    failures = 0

    for fmt in FORMATS:
        n = SEQUENCE_LENGTH[fmt]
        reciprocal = constants["RECIPROCAL"][fmt]
        shift = constants["SHIFT"][fmt]
        split = constants["SPLIT"][fmt]

        # Reciprocal against the division, every phase
        wrong = [p for p in range(n) if hardware_angle(p, reciprocal, shift, split) != specified_angle(p, n)]
        failures += len(wrong)
        print(f"format {fmt} N={n} RECIPROCAL={reciprocal} SHIFT={shift} SPLIT={split}: "
              f"{n - len(wrong)}/{n} angles match" + (f", first wrong p={wrong[0]}" if wrong else ""))

        # Negated phase gives the negated angle
        wrong = [p for p in range(n) if specified_angle((n - p) % n, n) != (-specified_angle(p, n)) % 1024]
        failures += len(wrong)
        print(f"format {fmt}: angle(-p) = -angle(p) for {n - len(wrong)}/{n} phases")

        # First step of the recurrence
        inverse_of_two = (n + 1) // 2
        wrong = [v for v in range(1, n) if hardware_first_step(v, n) != ((v + 1) * inverse_of_two) % n]
        failures += len(wrong)
        print(f"format {fmt}: first step matches for {n - 1 - len(wrong)}/{n - 1} inverses")

    # Table symmetry used by the negated phase
    wrong = [a for a in range(1024)
             if int(sin1024((1024 - a) % 1024)) != -int(sin1024(a))
             or int(cos1024((1024 - a) % 1024)) != int(cos1024(a))]
    failures += len(wrong)
    print(f"table: sin(-a) = -sin(a) and cos(-a) = cos(a) for {1024 - len(wrong)}/1024 angles")

    if failures:
        print(f"FAIL {failures} mismatches")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
