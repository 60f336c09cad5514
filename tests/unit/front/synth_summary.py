#!/usr/bin/env python3
# ============================================================
# synth_summary.py  Cell counts and logic depth of the front-end units
# ============================================================

import glob
import os
import re
import sys


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")


def main():
    directory = sys.argv[1]
    stats = sorted(glob.glob(os.path.join(directory, "*_stat.txt")))
    if not stats:
        sys.exit(f"FAIL no synthesis statistics in {directory}")

    print(f"{'unit':<22}{'cells':>8}{'flops':>8}{'area um2':>10}{'slack ps':>10}")
    for stat in stats:
        name = os.path.basename(stat)[:-len("_stat.txt")]
        text = read(stat)
        cells = re.search(r"^\s*(\d+)\s+\S+\s+cells$", text, re.MULTILINE)
        area = re.search(r"Chip area for module .*: ([\d.]+)", text)
        flops = sum(int(count) for count in re.findall(r"^\s*(\d+)\s+\S+\s+DFF\w+", text, re.MULTILINE))
        slack = re.search(r"worst slack max (-?[\d.]+)", read(os.path.join(directory, f"{name}_timing.txt")))
        if not (cells and area and slack):
            sys.exit(f"FAIL unreadable report for {name}")
        print(f"{name:<22}{cells.group(1):>8}{flops:>8}{float(area.group(1)):>10.1f}{float(slack.group(1)):>10.1f}")


if __name__ == "__main__":
    main()
