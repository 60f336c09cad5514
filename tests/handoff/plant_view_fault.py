#!/usr/bin/env python3
# ==============================================================
# plant_view_fault.py  Hand-off views with one planted fault
# ==============================================================

# Usage: tests/handoff/plant_view_fault.py FAULT SOURCE TARGET
# TARGET gets links to every view in SOURCE, and a changed copy of the
# view that FAULT names. The faults act on the report valid pin, which
# every view of the block has.

import os
import re
import shutil
import sys
from decimal import Decimal

PIN = "rpt_valid"
RENAMED = "rpt_vld"
SITE = 0.054

# Routing pitch of M4 and M5, the signal pin layers
TRACK = Decimal("0.048")


def substitute(pattern, replacement, text, flags=0):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"plant_view_fault: '{pattern}' not found")
    return changed


def edit(change):
    """A text view changed by one function."""
    def plant(source, target):
        open(target, "w").write(change(open(source).read()))
    return plant


def cut(source, target):
    data = open(source, "rb").read()
    open(target, "wb").write(data[: len(data) // 2])


def leave_out(source, target):
    pass


def netlist_header(text):
    match = re.search(r"module\s+prach_top\s*\([^)]*\)\s*;", text)
    if not match:
        sys.exit("plant_view_fault: no port list of prach_top")
    return match.start(), match.end()


def rename_in_netlist(text):
    start, end = netlist_header(text)
    header = substitute(rf"(?<=[\s(,]){PIN}(?=\s*[,)])", RENAMED, text[start:end])
    text = text[:start] + header + text[end:]
    return substitute(rf"(\n\s*output\s+){PIN}\s*;", rf"\g<1>{RENAMED};", text)


def flip_in_liberty(text):
    return substitute(rf'(pin\("{PIN}"\)\s*\{{\s*direction\s*:\s*)output\s*;', r"\g<1>input;", text)


def outline_in_gds(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.cell("prach_top")
    box = top.dbbox()
    top.shapes(layout.layer(235, 0)).insert(db.DBox(box.right, box.bottom, box.right + SITE, box.top))
    layout.write(target)


def move_lef_pin(text):
    """The pin's rectangles one track along its edge: up on M4, right on M5."""
    match = re.search(rf"\n\s*PIN\s+{re.escape(PIN)}\n.*?\n\s*END\s+{re.escape(PIN)}\n", text, re.S)
    if not match:
        sys.exit(f"plant_view_fault: no pin {PIN} in the abstract")
    layers = set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(0)))
    if layers != {"M4"} and layers != {"M5"}:
        sys.exit(f"plant_view_fault: pin {PIN} is on {sorted(layers)}, not on M4 or M5 alone")

    def move(rectangle):
        x0, y0, x1, y1 = (Decimal(value) for value in rectangle.group(2).split())
        if layers == {"M4"}:
            y0, y1 = y0 + TRACK, y1 + TRACK
        else:
            x0, x1 = x0 + TRACK, x1 + TRACK
        return f"{rectangle.group(1)}{x0} {y0} {x1} {y1} ;"

    pin, count = re.subn(r"(RECT\s+)(\S+\s+\S+\s+\S+\s+\S+)\s*;", move, match.group(0))
    if count == 0:
        sys.exit(f"plant_view_fault: pin {PIN} has no rectangle")
    return text[: match.start()] + pin + text[match.end():]


def remove_lef_pins(text):
    changed, count = re.subn(r"\n\s*PIN\s+(\S+)\n.*?\n\s*END\s+\1(?=\n)", "", text, flags=re.S)
    if count == 0:
        sys.exit("plant_view_fault: no pins in the abstract")
    return changed


def other_grade(name):
    """A view replaced by a copy of another view of the same folder."""
    def plant(source, target):
        shutil.copyfile(os.path.join(os.path.dirname(source), name), target)
    return plant


def widen_lef(text):
    match = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not match:
        sys.exit("plant_view_fault: no SIZE in the abstract")
    width = float(match.group(1)) + SITE
    return text[: match.start()] + f"SIZE {width:g} BY {match.group(2)} ;" + text[match.end():]


# View, and the change made to it
FAULTS = {
    "liberty_truncated": ("prach_fast.lib", cut),
    "liberty_pin_renamed": ("prach_typical.lib", edit(lambda text: substitute(rf'pin\("{PIN}"\)', f'pin("{RENAMED}")', text))),
    "liberty_direction_flipped": ("prach_fast.lib", edit(flip_in_liberty)),
    "liberty_shift_direction_flipped": ("prach_shift_typical.lib", edit(flip_in_liberty)),
    "liberty_1200_direction_flipped": ("prach_1200_fast.lib", edit(flip_in_liberty)),
    "liberty_1200_shift_pin_renamed": ("prach_1200_shift_slow.lib", edit(lambda text: substitute(
        rf'pin\("{PIN}"\)', f'pin("{RENAMED}")', text))),
    "liberty_1200_other_grade": ("prach_1200_typical.lib", other_grade("prach_typical.lib")),
    "liberty_1200_missing": ("prach_1200_shift_fast.lib", leave_out),
    "lef_pin_renamed": ("prach.lef", edit(lambda text: substitute(
        rf"(\n\s*END\s+){PIN}\n", rf"\g<1>{RENAMED}\n", substitute(rf"(\n\s*PIN\s+){PIN}\n", rf"\g<1>{RENAMED}\n", text)))),
    "lef_direction_flipped": ("prach.lef", edit(lambda text: substitute(
        rf"(\n\s*PIN\s+{PIN}\n\s*DIRECTION\s+)OUTPUT\s*;", r"\g<1>INPUT ;", text))),
    "lef_outline": ("prach.lef", edit(widen_lef)),
    "lef_truncated": ("prach.lef", cut),
    "lef_missing": ("prach.lef", leave_out),
    "lef_pin_moved": ("prach.lef", edit(move_lef_pin)),
    "lef_no_pins": ("prach.lef", edit(remove_lef_pins)),
    "netlist_pin_renamed": ("prach.v", edit(rename_in_netlist)),
    "netlist_direction_flipped": ("prach.v", edit(lambda text: substitute(
        rf"(\n\s*)output(\s+{PIN}\s*;)", r"\g<1>input\g<2>", text))),
    "netlist_undeclared": ("prach.v", edit(lambda text: substitute(rf"\n\s*output\s+{PIN}\s*;", "", text))),
    "gds_outline": ("prach.gds", outline_in_gds),
    "gds_truncated": ("prach.gds", cut),
}


def main(fault, source, target):
    if fault not in FAULTS:
        sys.exit(f"plant_view_fault: unknown fault {fault}; known: {' '.join(FAULTS)}")
    view, plant = FAULTS[fault]
    os.makedirs(target, exist_ok=True)
    for name in sorted(os.listdir(source)):
        path = os.path.join(source, name)
        link = os.path.join(target, name)
        if os.path.lexists(link):
            os.remove(link)
        if name != view and os.path.isfile(path):
            os.symlink(os.path.abspath(path), link)

    plant(os.path.join(source, view), os.path.join(target, view))
    print(f"plant_view_fault: {fault} in {view}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: plant_view_fault.py FAULT SOURCE TARGET")
    main(*sys.argv[1:])
