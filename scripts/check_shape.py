#!/usr/bin/env python3
# ==============================================================
# check_shape.py  Withdrawn RAM shape absent from platform and netlists
# ==============================================================

# Usage: scripts/check_shape.py PATH...
# A PATH is a platform folder or a netlist, database, DEF or GDS. No
# file may name the withdrawn shape, in its name or its contents.

import gzip
import os
import sys

WITHDRAWN = b"fakeram_256x128"


def files_under(path):
    if os.path.isfile(path):
        return [path]
    found = []
    for root, _, names in os.walk(path, followlinks=True):
        found.extend(os.path.join(root, name) for name in sorted(names))
    return found


def contents(path):
    with open(path, "rb") as stream:
        head = stream.read(2)
    opener = gzip.open if head == b"\x1f\x8b" else open
    with opener(path, "rb") as stream:
        return stream.read()


def main(paths):
    if not paths:
        print("check_shape: FAIL no platform or netlist given")
        return 1

    failures = 0
    for path in paths:
        if not os.path.exists(path):
            print(f"check_shape: FAIL {path} does not exist")
            failures += 1
            continue

        files = files_under(path)
        if not files:
            print(f"check_shape: FAIL {path} holds no file")
            failures += 1
            continue

        hits = []
        for name in files:
            if WITHDRAWN in os.path.basename(name).encode():
                hits.append(f"{name} (file name)")
                continue
            try:
                data = contents(name)
            except (OSError, EOFError) as error:
                print(f"check_shape: FAIL cannot read {name}: {error}")
                failures += 1
                continue
            if WITHDRAWN in data:
                hits.append(name)

        for hit in hits:
            print(f"check_shape: FAIL {WITHDRAWN.decode()} named in {hit}")
        failures += len(hits)
        if not hits:
            print(f"check_shape: {path}: {len(files)} files, no {WITHDRAWN.decode()}")

    print("check_shape: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
