#!/usr/bin/env python3
# ============================================================
# check_log.py  Pass or fail a unit bench log
# ============================================================

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: check_log.py LOG")

try:
    lines = open(sys.argv[1]).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL cannot read log: {error}")

failures = [line for line in lines
            if re.search(r"\bERROR\b|%Error|[Aa]ssertion failed|\bFAIL\b|\$fatal|[Ss]egmentation", line)]
verdicts = [line for line in lines if line.startswith("TEST ")]

if failures:
    print("\n".join(failures[:20]))
    sys.exit(f"FAIL {sys.argv[1]}: {len(failures)} error lines")
if not verdicts or verdicts[-1] != "TEST PASS":
    sys.exit(f"FAIL {sys.argv[1]}: no TEST PASS line")

print(f"PASS {sys.argv[1]}")
