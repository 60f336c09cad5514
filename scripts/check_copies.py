#!/usr/bin/env python3
# ==============================================================
# check_copies.py  Duplicated registers present in a netlist
# ==============================================================

# Usage: scripts/check_copies.py NETLIST RTL...
# A register assigned in an always_ff process that carries keep is a
# copy. Every instance of its module in the flat netlist must hold a
# flip-flop for every bit of every copy.

import re
import sys

# Flip-flop instance as Yosys names it, path.register[bit]$_DFF_P_
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLOP_NAME = re.compile(r"^(?P<path>(?:.*\.)?)(?P<register>[A-Za-z_]\w*)(?P<bits>(?:\[\d+\])*)\$_\w*DFF\w*$")
FLOP_CELL = re.compile(r"DFF|SDF")

SPAN = r"\s*(\d+)\s*:\s*(\d+)\s*"
RANGE = r"\[" + SPAN + r"\]"
KEYWORDS = {"begin", "end", "else", "if", "for", "case", "unique", "priority"}


def fail(message):
    print(f"check_copies: FAIL {message}")
    sys.exit(1)


# --------------------------------------------------------------
# Registers from the RTL
# --------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def process_body(text, start):
    """Text of the always_ff statement that begins at start."""
    event = re.compile(r"\s*@\s*\([^)]*\)\s*").match(text, start)
    position = event.end() if event else start
    if not re.match(r"begin\b", text[position:]):
        return text[position:text.index(";", position) + 1]
    depth = 0
    for word in re.finditer(r"\b(begin|end)\b", text[position:]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return text[position:position + word.end()]
    raise ValueError("always_ff without its end")


def assigned_registers(body):
    """Names on the left of nonblocking assignments."""
    body = re.sub(r"\bfor\s*\([^;]*;[^;]*;[^)]*\)", " ", body)
    names = []
    for arrow in re.finditer(r"<=", body):
        before = body[:arrow.start()].rstrip()
        while before.endswith("]"):
            before = before[:before.rindex("[")].rstrip()
        name = re.search(r"([A-Za-z_]\w*)$", before)
        if not name:
            continue
        lead = before[:name.start()].rstrip()
        word = re.search(r"(\w+)$", lead)
        if not lead or lead[-1] in ";):" or (word and word.group(1) in KEYWORDS):
            names.append(name.group(1))
    return names


def register_bits(body, name):
    """Every bit index of a declared register, as tuples."""
    declaration = re.search(
        r"\blogic\s+(?:signed\s+|unsigned\s+)?(?P<packed>(?:" + RANGE + r"\s*)*)\b" + name +
        r"\s*(?P<unpacked>(?:\[[^\]]*\]\s*)*)[;,=]", body)
    if not declaration:
        raise ValueError(f"no logic declaration of {name}")

    # Unpacked dimensions name their own index, packed ones are one vector
    dimensions = []
    for text in re.findall(r"\[([^\]]*)\]", declaration.group("unpacked")):
        span = re.fullmatch(SPAN, text)
        if re.fullmatch(r"\s*\d+\s*", text):
            dimensions.append(range(int(text)))
        elif span:
            low, high = sorted(int(value) for value in span.groups())
            dimensions.append(range(low, high + 1))
        else:
            raise ValueError(f"cannot size {name} [{text}]")
    packed = [sorted(int(value) for value in span) for span in re.findall(RANGE, declaration.group("packed"))]
    if len(packed) == 1:
        dimensions.append(range(packed[0][0], packed[0][1] + 1))
    elif packed:
        width = 1
        for low, high in packed:
            width *= high - low + 1
        dimensions.append(range(width))

    bits = [()]
    for dimension in dimensions:
        bits = [index + (value,) for index in bits for value in dimension]
    return set(bits)


def read_rtl(paths):
    """Per module: every register, and the bits of each kept copy."""
    modules = {}
    for path in paths:
        try:
            text = strip_comments(open(path).read())
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = module.groups()
            registers = set()
            copies = {}
            for process in re.finditer(r"(\(\*(?P<attributes>[^*]*)\*\)\s*)?\balways_ff\b", body):
                try:
                    assigned = assigned_registers(process_body(body, process.end()))
                    registers.update(assigned)
                    if process.group("attributes") and re.search(r"\bkeep\b", process.group("attributes")):
                        for register in assigned:
                            copies[register] = register_bits(body, register)
                except ValueError as error:
                    fail(f"{path} module {name}: {error}")
            if copies:
                modules[name] = (registers, copies)
    return modules


# --------------------------------------------------------------
# Flip-flops from the netlist
# --------------------------------------------------------------

def read_flops(path):
    """Path, register and bit index of every flip-flop."""
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    flops = []
    for cell, name in INSTANCE.findall(text):
        if not FLOP_CELL.search(cell):
            continue
        match = FLOP_NAME.match(name[1:] if name.startswith("\\") else name)
        if match:
            bits = tuple(int(value) for value in re.findall(r"\d+", match.group("bits")))
            flops.append((match.group("path"), match.group("register"), bits))
    return flops


def bit_list(bits):
    """Bit indices, the first eight."""
    shown = ["[" + "][".join(str(value) for value in index) + "]" for index in sorted(bits)[:8]]
    return " ".join(shown) + (" ..." if len(bits) > 8 else "")


# --------------------------------------------------------------
# Check
# --------------------------------------------------------------

def main(netlist, rtl):
    modules = read_rtl(rtl)
    if not modules:
        fail("no always_ff process with keep in the RTL")
    flops = read_flops(netlist)
    if not flops:
        fail(f"no flip-flops in {netlist}")

    incomplete = 0
    checked = 0
    stray = 0
    for module, (registers, copies) in sorted(modules.items()):
        found = {}
        for path, register, bits in flops:
            if register in registers:
                found.setdefault(path, {}).setdefault(register, set()).add(bits)

        # An instance path holds flip-flops of most of the module's
        # other registers, so a name that another module also uses
        # makes no instance.
        anchors = (registers - set(copies)) or registers
        instances = sorted(path for path, held in found.items() if 2 * len(anchors & set(held)) > len(anchors))
        if not instances:
            fail(f"no instance of {module} in {netlist}")
        print(f"check_copies: {module} instances {' '.join(path.rstrip('.') or '(top)' for path in instances)}")

        for path in instances:
            for register, expected in sorted(copies.items()):
                held = found[path].get(register, set())
                missing = expected - held
                extra = held - expected
                note = f", missing {bit_list(missing)}" if missing else ""
                note += f", unexpected {bit_list(extra)}" if extra else ""
                print(f"check_copies: {path}{register} {len(held & expected)} of {len(expected)} bits{note}")
                checked += 1
                incomplete += bool(missing or extra)

        for path in sorted(set(found) - set(instances)):
            for register in sorted(set(found[path]) & set(copies)):
                print(f"check_copies: {path}{register} lies outside every instance of {module}")
                stray += 1

    if incomplete or stray:
        fail(f"{incomplete} of {checked} copies incomplete, {stray} outside an instance, in {netlist}")
    print(f"check_copies: PASS {checked} of {checked} copies complete in {netlist}")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: check_copies.py NETLIST RTL...")
    main(sys.argv[1], sys.argv[2:])
