#!/usr/bin/env python3
# ==============================================================
# frozen_except.py  Frozen-layout exceptions from the ECO's lists
# ==============================================================

"""Write the [frozen] table of the 1.1 sign-off configuration.

usage: frozen_except.py CHANGES REPAIR OUTPUT

CHANGES is the patch's list (added and removed cells) and REPAIR the
timing repair's (swapped cells, and the buffers and delay cells that it
added). Every name is listed with its reason, so that the frozen check
holds the rest of the 1.0 layout. A line of another kind stops it.
"""

import sys

REASONS = {
    "added": "added by the functional patch: floor registers and the changed cones",
    "removed": "left without a load by the patch and removed",
    "resized": "swapped to their SLVT twins, same footprint, for setup or scan-enable slew",
    "isolation": "added as buffers between a 1.0 net and the loads that the patch put on it",
    "buffer": "added as buffers on nets of the patch for slew or setup",
    "hold": "added as delay cells for hold",
}


def read(path, kinds):
    entries = []
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in kinds:
            sys.exit(f"frozen_except: {path} line {number} is not a known change: {line.strip()}")
        entries.append((words[0], words[1]))
    return entries


def main():
    changes, repair, output = sys.argv[1:4]
    groups = {key: [] for key in REASONS}
    for kind, name in read(changes, ("added", "removed")):
        groups[kind].append(name)
    # A resized cell of the patch is already listed as added
    for kind, name in read(repair, ("resized", "isolation", "buffer", "hold", "patch_resized")):
        if kind != "patch_resized":
            groups[kind].append(name)

    lines = [
        "# Written by eco/frozen_except.py from the change lists of the ECO",
        "# stages (make eco-frozen); the names are those of the database.",
        "",
        "[frozen]",
        'start  = "build/flow/results/asap7/prach/base/6_final.odb"',
        'keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]',
        'layers = ["M8", "V8", "M9"]',
        'reason = "release 1.1 is a functional ECO on the 1.0 routed database; only the '
        'listed cells differ, each group with its reason below"',
        "except = [",
    ]
    for kind, names in groups.items():
        if not names:
            continue
        lines.append(f"  # {len(names)} cells {REASONS[kind]}")
        lines.extend(f"  '{name}'," for name in sorted(set(names)))
    lines.append("]")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{len(names)} {kind}" for kind, names in groups.items())
    print(f"frozen_except: {counts}")


if __name__ == "__main__":
    main()
