#!/usr/bin/env python3
# ==============================================================
# plant_copy_fault.py  Netlist copy missing a duplicated register
# ==============================================================

# Usage: plant_copy_fault.py copy|bit REGISTER NETLIST OUTPUT
# copy removes every flip-flop of REGISTER in its first instance, as a
# merge with its twin would. bit removes one of them.

import re
import sys

INSTANCE = re.compile(r"\s*(?:\(\*.*?\*\)\s*)*(\w+)\s+\\(\S+)\s*\(", re.S)


def register_statements(text, register):
    """Start, end and name of each flip-flop of REGISTER, by instance."""
    flop = re.compile(r"(?P<path>(?:.*\.)?)" + re.escape(register) + r"(?:\[\d+\])*\$_\w*DFF\w*")
    found = {}
    start = 0
    for match in re.finditer(r";", text):
        statement = INSTANCE.match(text, start, match.start())
        if statement and re.search(r"DFF|SDF", statement.group(1)):
            name = flop.fullmatch(statement.group(2))
            if name:
                found.setdefault(name.group("path"), []).append((start, match.end(), statement.group(2)))
        start = match.end()
    return found


def main(mode, register, source, target):
    text = open(source).read()
    found = register_statements(text, register)
    if not found:
        sys.exit(f"plant_copy_fault: no flip-flop of {register} in {source}")

    path = sorted(found)[0]
    statements = found[path]
    if mode == "copy":
        chosen = statements
    elif mode == "bit":
        chosen = [statements[len(statements) // 2]]
    else:
        sys.exit(f"plant_copy_fault: unknown mode {mode}")

    # Edit from the end so that earlier offsets stay valid
    for start, end, name in sorted(chosen, reverse=True):
        text = text[:start] + text[end:]
    print(f"plant_copy_fault: removed {len(chosen)} of {len(statements)} flip-flops of {path}{register}")
    if len(chosen) == 1:
        print(f"plant_copy_fault: removed {chosen[0][2]}")

    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: plant_copy_fault.py copy|bit REGISTER NETLIST OUTPUT")
    main(*sys.argv[1:])
