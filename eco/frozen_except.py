#!/usr/bin/env python3
# ==============================================================
# frozen_except.py  Frozen-layout exceptions from the ECO's lists
# ==============================================================

"""Write the [frozen] table of the 1.1 sign-off configuration.

usage: frozen_except.py CHANGES REPAIR OUTPUT

CHANGES is the patch's list (added and removed cells) and REPAIR the
timing repair's (swapped cells, and the buffers and delay cells that it
added). The frozen check judges only what changed among the start
database's cells and the clock tree's sinks, so the table lists the
removed cells and the new flip-flops, each group with its reason. New
gates, buffers and delay cells and same-footprint swaps leave the start
placement as it was and are not listed. A line of another kind, or an
added cell that is neither a patch gate nor a register, stops it.
"""

import sys

REASONS = {
    "removed": "left without a load by the patch and removed",
    "register": "added as the patch's flip-flops, each on the nearest leaf of its own gate's tree",
}


def is_register(name):
    # Registers keep their RTL names with the flip-flop suffix of synthesis
    if "$_" in name and "DFF" in name:
        return True
    if name.startswith("eco__"):
        return False
    sys.exit(f"frozen_except: added cell {name} is neither a patch gate nor a register")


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
        if kind == "removed":
            groups["removed"].append(name)
        elif is_register(name):
            groups["register"].append(name)
    read(repair, ("resized", "isolation", "buffer", "hold", "patch_resized"))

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
