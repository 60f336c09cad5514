#!/usr/bin/env python3
# ==============================================================
# find_patch.py  Register-by-register functional patch finder
# ==============================================================

"""Find the functional patch between two synthesized netlists.

Every register, macro input and output port of the new netlist is
compared with its namesake in the old one, cone against cone, down to
registers, ports, macros and constants. A net of the new netlist that
matches an old net gate for gate is taken from the routed netlist; the
rest of each changed cone is copied. The patch is written as JSON for
apply_patch.py.

usage: find_patch.py OLD_SYNTH NEW_SYNTH ROUTED_NETLIST LEF_DIR LIB_DIR PATCH_JSON REPORT
"""

import glob
import gzip
import itertools
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

# --------------------------------------------------------------
# Pin directions from the LEFs
# --------------------------------------------------------------


def read_directions(lef_dir):
    directions = {}
    for path in sorted(glob.glob(f"{lef_dir}/*.lef")):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


# --------------------------------------------------------------
# Structural Verilog
# --------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F]+|[().,;\[\]:{}]")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}          # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}        # net -> (cell, pin) or ("<port>", name)
        self.loads = defaultdict(list)
        self.read(path)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                kind = directions.get(master, {}).get(pin)
                if kind is None:
                    sys.exit(f"find_patch: no direction for {master}/{pin}")
                if kind == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers[port] = ("<port>", port)
        for port in self.outputs:
            self.loads[port].append(("<port>", port))

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(");", text.index("module ")) + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], words[1])
                continue
            if words[0] == "assign":
                sys.exit(f"find_patch: assign not handled in {path}: {statement[:80]}")
            self.instance(statement)

    def declare(self, kind, rest):
        if kind not in ("input", "output"):
            return
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            bits = range(min(high, low), max(high, low) + 1)
        else:
            names, bits = rest, None
        for name in names.split(","):
            name = net_name(name)
            target = self.inputs if kind == "input" else self.outputs
            if bits is None:
                target.add(name)
            else:
                target.update(f"{name}[{bit}]" for bit in bits)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            sys.exit(f"find_patch: cannot read '{statement[:80]}'")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = self.connection(bit)
            else:
                pins[pin] = self.connection(net)
        self.cells[name] = (master, pins)

    @staticmethod
    def connection(net):
        if not net:
            return None
        if re.fullmatch(r"\d+'[bh][01]", net):
            return "<const" + net[-1] + ">"
        return net_name(net)


# --------------------------------------------------------------
# Cell functions from the Liberty
# --------------------------------------------------------------

def read_functions(lib_dir):
    functions = {}
    for path in sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text, inputs):
    if text.strip() in ("0", "1"):
        constant = MASK if text.strip() == "1" else 0
        return lambda *_: constant
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s()~&|^]", expression):
        sys.exit(f"find_patch: cannot read the function '{text}'")
    return eval(f"lambda {', '.join(inputs)}: {expression}")


# --------------------------------------------------------------
# Random-pattern signatures
# --------------------------------------------------------------

# Each anchor (register output, macro output, clock-gate output, port)
# gets the same patterns in both netlists. Part of the patterns is
# biased towards 0 or 1, so that bus compares with constants (address
# decodes) are hit.
WIDTH = 1 << 14
MASK = (1 << WIDTH) - 1
SEGMENTS = [(0, 8192, 1), (8192, 11264, 4), (11264, 14336, -4)]


def patterns(key):
    generator = random.Random(key)
    value = 0
    for start, end, bias in SEGMENTS:
        length = end - start
        bits = generator.getrandbits(length)
        for _ in range(abs(bias) - 1):
            bits &= generator.getrandbits(length)
        if bias < 0:
            bits = ~bits & ((1 << length) - 1)
        value |= bits << start
    return value & MASK | generator.getrandbits(WIDTH - 14336) << 14336


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def is_macro(master):
    return master.startswith("fake")


class Simulator:
    def __init__(self, netlist, functions, directions, aliases):
        self.netlist = netlist
        self.functions = functions
        self.directions = directions
        self.aliases = aliases
        self.values = {}
        self.compiled = {}

    def anchor_key(self, net):
        if net.startswith("<const"):
            return net
        driver = self.netlist.drivers.get(net)
        if driver is None:
            sys.exit(f"find_patch: net {net} has no driver")
        cell, pin = driver
        if cell == "<port>":
            return "port " + pin
        master = self.netlist.cells[cell][0]
        if is_register(master) or is_macro(master):
            return f"state {self.aliases.get(cell, cell)} {pin}"
        return None

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.anchor_key(top)
            if key is not None:
                if key == "<const0>":
                    self.values[top] = 0
                elif key == "<const1>":
                    self.values[top] = MASK
                else:
                    self.values[top] = patterns(key)
                stack.pop()
                continue
            cell, pin = self.netlist.drivers[top]
            master, pins = self.netlist.cells[cell]
            inputs = [name for name, other in pins.items()
                      if name != pin and self.directions[master].get(name) != "OUTPUT"]
            missing = [pins[name] for name in inputs if pins[name] is not None and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if (master, pin) not in self.compiled:
                text = self.functions.get(master, {}).get(pin)
                if text is None:
                    sys.exit(f"find_patch: no function for {master}/{pin}")
                self.compiled[(master, pin)] = (compile_function(text, inputs), inputs)
            function, names = self.compiled[(master, pin)]
            arguments = [self.values[pins[name]] if pins[name] is not None else 0 for name in names]
            self.values[top] = function(*arguments) & MASK
            stack.pop()
        return self.values[net]


def informative(value):
    ones = bin(value).count("1")
    return 64 <= ones <= WIDTH - 64



# --------------------------------------------------------------
# Proofs with Yosys and ABC
# --------------------------------------------------------------

# Each netlist is flattened to gates with its flip-flops, clock gates
# and macros turned into ports named INSTANCE.PIN, so that ABC's miter
# pairs them by name.
YOSYS_SCRIPT = """{reads}
blackbox DFFHQNx1_ASAP7_75t_L
read_verilog -lib {icg}
read_verilog {netlist}
hierarchy -top prach_top
setattr -set keep 1 prach_top/w:*
flatten
expose -evert t:DFFHQNx1_ASAP7_75t_L t:ICGx2_ASAP7_75t_L t:fake*
opt_clean
write_blif {blif}
"""

ICG_STUB = """(* blackbox *)
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
"""


def blif_names(text, kind):
    match = re.search(r"^\.%s((?:[^\n]*\\\n)*[^\n]*)" % kind, text, re.M)
    return match, match.group(1).replace("\\\n", " ").split()


def set_blif_names(text, kind, names):
    match, _ = blif_names(text, kind)
    return text[:match.start()] + "." + kind + " " + " ".join(names) + text[match.end():]


def write_blifs(work, lib_dir, old_path, new_path):
    libs = sorted(path for path in glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_*.lib*")
                  if re.search(r"_(LVT|SLVT)_", path) and "FAKE" not in path)
    reads = "\n".join(f"read_liberty -ignore_miss_func -overwrite {path}" for path in libs)
    reads += "\n" + "\n".join(f"read_liberty -lib {lib_dir}/{macro}.lib"
                              for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"))
    with open(f"{work}/icg.v", "w") as stream:
        stream.write(ICG_STUB)
    jobs = []
    for tag, netlist in (("old", old_path), ("new", new_path)):
        with open(f"{work}/{tag}.ys", "w") as stream:
            stream.write(YOSYS_SCRIPT.format(reads=reads, icg=f"{work}/icg.v", netlist=netlist,
                                             blif=f"{work}/{tag}.blif"))
        jobs.append(subprocess.Popen(["yosys", "-q", "-l", f"{work}/{tag}.log", f"{work}/{tag}.ys"]))
    for job in jobs:
        if job.wait() != 0:
            sys.exit(f"find_patch: Yosys failed, see {work}")
    return open(f"{work}/old.blif").read(), open(f"{work}/new.blif").read()


def prove(work, tag, old_text, new_text, outputs):
    """Outputs (name: (old signal, new signal)) that ABC does not prove equal."""
    texts = []
    for text, side in ((old_text, 0), (new_text, 1)):
        extra = "".join(f".names {pair[side]} {name}\n1 1\n" for name, pair in outputs.items()
                        if pair[side] != name)
        text = set_blif_names(text, "outputs", sorted(outputs))
        text = text.replace("\n.end", "\n" + extra + ".end", 1)
        texts.append(text)
    _, old_inputs = blif_names(texts[0], "inputs")
    _, new_inputs = blif_names(texts[1], "inputs")
    every = sorted(set(old_inputs) | set(new_inputs))
    for side in (0, 1):
        texts[side] = set_blif_names(texts[side], "inputs", every)
        with open(f"{work}/{tag}_{side}.blif", "w") as stream:
            stream.write(texts[side])
    result = subprocess.run(
        ["yosys-abc", "-c", f"miter -m {work}/{tag}_0.blif {work}/{tag}_1.blif; fraig; "
                            f"&get -n; &sat -a -z -C 20000; &put; write_blif {work}/{tag}_miter.blif"],
        capture_output=True, text=True)
    with open(f"{work}/{tag}_abc.log", "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(f"{work}/{tag}_miter.blif"):
        sys.exit(f"find_patch: ABC failed, see {work}/{tag}_abc.log")
    undecided = re.search(r"Undef calls\s+(\d+)", result.stdout)
    text = open(f"{work}/{tag}_miter.blif").read()
    _, miter_outputs = blif_names(text, "outputs")
    if len(miter_outputs) != len(outputs):
        sys.exit("find_patch: the miter lost outputs")
    constant = set()
    for block in re.split(r"\n(?=\.)", text):
        lines = block.strip().split("\n")
        if lines[0].startswith(".names") and len(lines[0].split()) == 2 and \
                [line.strip() for line in lines[1:]] in ([], ["0"]):
            constant.add(lines[0].split()[1])
    # The miter orders its outputs by name
    different = [name for name, output in zip(sorted(outputs), miter_outputs) if output not in constant]
    return different, int(undecided.group(1)) if undecided else 0

# --------------------------------------------------------------
# Patch
# --------------------------------------------------------------

def main():
    old_path, new_path, routed_path, lef_dir, lib_dir, patch_path, report_path = sys.argv[1:8]
    sys.setrecursionlimit(1000000)
    directions = read_directions(lef_dir)
    functions = read_functions(lib_dir)
    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)
    routed = Netlist(routed_path, directions)

    # Flip-flops that synthesis left unnamed are paired in order
    def unnamed(netlist):
        return sorted((name for name, (master, _) in netlist.cells.items()
                       if is_register(master) and re.fullmatch(r"_\d+_", name)),
                      key=lambda name: int(name.strip("_")))
    old_sim = Simulator(old, functions, directions, {})
    old_unnamed = unnamed(old)
    new_unnamed = unnamed(new)
    aliases = {}
    if len(old_unnamed) == len(new_unnamed) and len(old_unnamed) <= 8:
        for order in itertools.permutations(new_unnamed):
            trial = dict(zip(order, old_unnamed))
            probe = Simulator(new, functions, directions, trial)
            if all(probe.value(new.cells[name][1]["D"]) == old_sim.value(old.cells[trial[name]][1]["D"])
                   for name in order):
                aliases = trial
                break
    if len(aliases) != len(new_unnamed):
        sys.exit("find_patch: the unnamed flip-flops of the two netlists do not pair")

    # A register that only the new netlist names stands for an old one
    # with the same next state, which synthesis had merged
    old_by_next = {}
    for name, (master, pins) in old.cells.items():
        if master.startswith("DFF"):
            value = old_sim.value(pins["D"])
            if informative(value):
                old_by_next.setdefault(value, name)
    probe = Simulator(new, functions, directions, aliases)
    merged = {}
    for name, (master, pins) in new.cells.items():
        if master.startswith("DFF") and name not in old.cells and name not in aliases:
            value = probe.value(pins["D"])
            if value in old_by_next:
                merged[name] = old_by_next[value]
    aliases.update(merged)
    new_sim = Simulator(new, functions, directions, aliases)

    def old_name(name):
        return aliases.get(name, name)

    # Endpoints: register and macro input pins, output ports
    changed = []
    added = []
    removed = []
    same = 0
    endpoints = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not (is_register(master) or is_macro(master)):
            continue
        if old_name(name) not in old.cells:
            added.append(name)
            continue
        if old.cells[old_name(name)][0] != master:
            sys.exit(f"find_patch: {name} changed its cell")
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                continue
            endpoints.append((name, pin, net, old.cells[old_name(name)][1].get(pin)))
    for port in sorted(new.outputs):
        endpoints.append(("<port>", port, port, port))
    kept = {old_name(name) for name in new.cells}
    for name, (master, pins) in old.cells.items():
        if (is_register(master) or is_macro(master)) and name not in kept:
            removed.append(name)
    if removed:
        sys.exit(f"find_patch: registers removed by the change are not handled: {removed[:5]}")

    # Every endpoint is proved equal or shown different by ABC
    work = os.path.join(os.path.dirname(os.path.abspath(patch_path)), "find_patch")
    os.makedirs(work, exist_ok=True)
    old_text, new_text = write_blifs(work, lib_dir, old_path, new_path)
    # Unnamed flip-flops get neutral port names on both sides, since
    # the new netlist may use the old one's numbers for other cells
    neutral = {name: f"unnamed_flop_{index}" for index, name in enumerate(old_unnamed)}
    for old_flop, label in neutral.items():
        old_text = old_text.replace(old_flop + ".", label + ".")
    for new_flop, old_flop in aliases.items():
        if old_flop in neutral:
            new_text = new_text.replace(new_flop + ".", neutral[old_flop] + ".")
    _, old_outputs = blif_names(old_text, "outputs")
    _, new_outputs = blif_names(new_text, "outputs")
    common = set(old_outputs) & set(new_outputs)

    def point(cell, pin):
        if cell == "<port>":
            return pin
        return f"{neutral.get(old_name(cell), old_name(cell))}.{pin}"

    compared = {}
    for cell, pin, new_net, old_net in endpoints:
        if point(cell, pin) in common:
            compared[point(cell, pin)] = (point(cell, pin), point(cell, pin))
        elif not (new_net is None and old_net is None):
            sys.exit(f"find_patch: endpoint {point(cell, pin)} is missing from the proof")
    different, undecided = prove(work, "endpoints", old_text, new_text, compared)
    different = set(different)

    reconnect = []
    for cell, pin, new_net, old_net in endpoints:
        if point(cell, pin) not in different:
            same += 1
            continue
        reconnect.append((old_name(cell) if cell != "<port>" else cell, pin, new_net))
        if cell != "<port>" and old_name(cell) not in changed:
            changed.append(old_name(cell))

    # Map an old net to the routed netlist: its driver's pin there
    def routed_net(old_net):
        cell, pin = old.drivers[old_net]
        if cell == "<port>":
            return old_net
        if cell in routed.cells:
            return routed.cells[cell][1].get(pin)
        return None

    # Old nets by signature, where the routed netlist still has them
    for net in list(old.drivers):
        old_sim.value(net)
    by_signature = {}
    for net, value in old_sim.values.items():
        if net.startswith("<const") or not informative(value) or value in by_signature:
            continue
        if routed_net(net) is not None:
            by_signature[value] = net

    # Nets of the changed cones that an old net matches on every
    # pattern are proved equal before the old net is reused
    cone = set()
    stack = [net for _, _, net in reconnect if net is not None]
    while stack:
        net = stack.pop()
        if net in cone or net.startswith("<const"):
            continue
        cone.add(net)
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "<port>":
            continue
        master, pins = new.cells[driver[0]]
        if is_register(master) or is_macro(master):
            continue
        stack.extend(other for name, other in pins.items() if other is not None and name != driver[1])
    candidates = {}
    for net in sorted(cone):
        value = new_sim.value(net)
        if informative(value) and value in by_signature:
            candidates[f"candidate_{len(candidates)}"] = (by_signature[value], net)
    refuted, undecided_candidates = prove(work, "candidates", old_text, new_text, candidates) \
        if candidates else ([], 0)
    proved = {pair[1]: routed_net(pair[0]) for name, pair in candidates.items() if name not in set(refuted)}

    new_cells = []
    new_nets = set()
    realized = {}
    ties = {}

    def realize(net):
        if net in realized:
            return realized[net]
        if net.startswith("<const"):
            value = net[6]
            if value not in ties:
                ties[value] = f"eco_tie{'hi' if value == '1' else 'lo'}"
                new_cells.append({"name": ties[value], "master": f"TIE{'HI' if value == '1' else 'LO'}x1_ASAP7_75t_L",
                                  "pins": {"H" if value == "1" else "L": ties[value] + "_net"}})
                new_nets.add(ties[value] + "_net")
            realized[net] = ties[value] + "_net"
            return realized[net]
        if net in proved:
            realized[net] = proved[net]
            return realized[net]
        driver = new.drivers.get(net)
        if driver is None:
            sys.exit(f"find_patch: net {net} of the new netlist has no driver")
        cell, pin = driver
        if cell == "<port>":
            realized[net] = net
            return net
        master, pins = new.cells[cell]
        if (is_register(master) or is_macro(master)) and old_name(cell) in routed.cells:
            target = routed.cells[old_name(cell)][1].get(pin)
            realized[net] = target
            return target
        output = f"eco_{net}".replace("[", "_").replace("]", "_").replace(".", "_").replace("$", "_")
        realized[net] = output
        new_nets.add(output)
        entry = {"name": f"eco_{cell}" if not is_register(master) else cell, "master": master, "pins": {}}
        new_cells.append(entry)
        for other_pin, other_net in pins.items():
            if other_pin == pin:
                entry["pins"][other_pin] = output
            elif other_net is None:
                entry["pins"][other_pin] = None
            elif directions[master][other_pin] == "OUTPUT":
                sys.exit(f"find_patch: {cell} has a second output {other_pin}")
            else:
                entry["pins"][other_pin] = realize(other_net)
        return output

    patch_reconnect = []
    for cell, pin, new_net in reconnect:
        target = realize(new_net) if new_net is not None else None
        patch_reconnect.append({"inst": cell, "pin": pin, "net": target})

    new_flops = [cell for cell in new_cells if is_register(cell["master"])]
    gates = [cell for cell in new_cells if not is_register(cell["master"])]
    clock_of = {}
    for flop in new_flops:
        clock = flop["pins"].get("CLK")
        driver = routed.drivers.get(clock)
        clock_of[flop["name"]] = routed.cells[driver[0]][0] if driver else None

    patch = {
        "new_cells": new_cells,
        "new_nets": sorted(new_nets),
        "reconnect": patch_reconnect,
        "new_flops": [flop["name"] for flop in new_flops],
        "changed_registers": changed,
    }
    with open(patch_path, "w") as stream:
        json.dump(patch, stream, indent=1)

    masters = defaultdict(int)
    for cell in new_cells:
        masters[cell["master"]] += 1
    with open(report_path, "w") as stream:
        stream.write(f"endpoints matched       {same}\n")
        stream.write(f"endpoints changed       {len(reconnect)}\n")
        stream.write(f"endpoints undecided     {undecided} (taken as changed)\n")
        stream.write(f"old nets reused         {len(proved)} of {len(candidates)} candidates, "
                     f"{len(refuted)} refuted, {undecided_candidates} undecided\n")
        stream.write(f"registers added         {len(added)}\n")
        stream.write(f"registers paired        {len(aliases)} (unnamed or merged in the old netlist)\n")
        stream.write(f"registers changed       {len(changed)}\n")
        stream.write(f"cells to add            {len(new_cells)} ({len(gates)} gates, {len(new_flops)} flip-flops)\n")
        stream.write(f"new nets                {len(new_nets)}\n\n")
        for name in added:
            stream.write(f"added    {name}\n")
        for name in changed:
            stream.write(f"changed  {name}\n")
        for cell, pin, new_net in reconnect:
            if cell == "<port>":
                stream.write(f"port     {pin}\n")
        stream.write("\n")
        for master, count in sorted(masters.items()):
            stream.write(f"{count:6d}  {master}\n")
    print(open(report_path).read())


if __name__ == "__main__":
    import threading
    threading.stack_size(1 << 29)
    outcome = []

    def guarded():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            outcome.append(1)

    worker = threading.Thread(target=guarded)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
