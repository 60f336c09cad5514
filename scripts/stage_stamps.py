#!/usr/bin/env python3
# ==============================================================
# stage_stamps.py  Reuse flow stages whose inputs are unchanged
# ==============================================================

"""Keep or drop flow results by the content of their inputs.

The flow's own make compares dates, and a fresh checkout dates every
source anew. Before the flow runs, 'check' keeps a stage whose inputs
hash to its stamp (its results are touched in stage order, so make
sees them as current) and drops it and every later stage otherwise.
After the flow, 'record' writes a stamp for each stage that exists.
'done' tells whether a stage and every stage before it would be kept,
so that a target can leave the flow's make alone: its final report
otherwise runs again and writes the final database anew.
"""

import glob
import hashlib
import os
import sys
import time

STAGES = [
    ("synth",
     ["rtl/*.sv", "flow/config.mk", "flow/scan_swap.tcl", "constraints/prach_flow.sdc",
      "scripts/setup_platform.sh"],
     ["1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc", "1_synth.odb",
      "1_synth.sdc"]),
    ("floorplan",
     ["flow/floorplan.tcl", "flow/macro_place.tcl", "flow/clock_gates.tcl", "flow/pdn.tcl"],
     ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb",
      "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb", "2_floorplan.odb",
      "2_floorplan.sdc"]),
    ("place",
     ["flow/pins.tcl", "flow/scan_stitch.tcl", "flow/place_repair.tcl"],
     ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb",
      "3_4_place_resized.odb", "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"]),
    ("cts",
     ["flow/cts.mk", "flow/cts_pre.tcl", "flow/cts_post.tcl", "flow/tree_sinks.tcl"],
     ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"]),
    ("grt",
     ["flow/route.mk", "flow/grt_*.tcl"],
     ["5_1_grt.odb", "5_1_grt.sdc"]),
    ("route",
     ["flow/drt_*.tcl"],
     ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"]),
    ("eco",
     ["flow/eco*.tcl"],
     ["5_4_eco.odb"]),
    ("finish",
     ["flow/final_*.tcl"],
     ["6_1_fill.odb", "6_1_fill.sdc", "6_final.odb", "6_final.sdc", "6_final.gds",
      "6_final.v", "6_final.spef"]),
]


def digest(patterns, running):
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            running.update(path.encode())
            with open(path, "rb") as stream:
                running.update(stream.read())
    return running.hexdigest()


def check(results):
    running = hashlib.sha256()
    keep = True
    moment = time.time()
    for name, inputs, outputs in STAGES:
        stamp_path = os.path.join(results, f".stamp_{name}")
        current = digest(inputs, running)
        present = all(os.path.exists(os.path.join(results, item)) for item in outputs)
        recorded = open(stamp_path).read().strip() if os.path.exists(stamp_path) else ""
        if keep and present and recorded == current:
            for item in outputs:
                moment += 1.0
                os.utime(os.path.join(results, item), (moment, moment))
            print(f"stage_stamps: {name} kept, inputs unchanged")
            continue
        if keep:
            print(f"stage_stamps: {name} and later stages run again")
        keep = False
        for item in outputs + [f".stamp_{name}"]:
            path = os.path.join(results, item)
            if os.path.exists(path):
                os.remove(path)


def done(results, last):
    if last not in [name for name, _, _ in STAGES]:
        sys.exit(f"stage_stamps: no stage {last}")
    running = hashlib.sha256()
    for name, inputs, outputs in STAGES:
        stamp_path = os.path.join(results, f".stamp_{name}")
        current = digest(inputs, running)
        present = all(os.path.exists(os.path.join(results, item)) for item in outputs)
        recorded = open(stamp_path).read().strip() if os.path.exists(stamp_path) else ""
        if not present or recorded != current:
            return False
        if name == last:
            return True


def record(results):
    running = hashlib.sha256()
    for name, inputs, outputs in STAGES:
        current = digest(inputs, running)
        if all(os.path.exists(os.path.join(results, item)) for item in outputs):
            with open(os.path.join(results, f".stamp_{name}"), "w") as stream:
                stream.write(current + "\n")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "done":
        kept = done(sys.argv[2], sys.argv[3])
        print(f"stage_stamps: {sys.argv[3]} {'kept' if kept else 'runs'}")
        sys.exit(0 if kept else 1)
    if len(sys.argv) != 3 or sys.argv[1] not in ("check", "record"):
        sys.exit("usage: stage_stamps.py check|record RESULTS_DIR, or done RESULTS_DIR STAGE")
    results = sys.argv[2]
    os.makedirs(results, exist_ok=True)
    if sys.argv[1] == "check":
        check(results)
    else:
        record(results)


if __name__ == "__main__":
    main()
