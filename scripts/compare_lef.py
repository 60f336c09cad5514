#!/usr/bin/env python3
# ==============================================================
# compare_lef.py  Two abstracts of prach_top compared
# ==============================================================

# Usage: scripts/compare_lef.py REFERENCE COMPARED
# Exits 0 with one PASS line when both abstracts give the same result,
# and 1 with a FAIL line otherwise.

import collections
import re
import sys
from decimal import Decimal, InvalidOperation

MACRO = "prach_top"

# Differences listed before the verdict
SHOWN = 10


class LefError(Exception):
    pass


# --------------------------------------------------------------
# Reader
# --------------------------------------------------------------

class Words:
    """The words of a LEF file, with comments removed."""

    def __init__(self, path):
        try:
            with open(path, encoding="utf-8") as stream:
                text = stream.read()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {path}: {error}")
        self.path = path
        self.words = re.sub(r"#[^\n]*", "", text).split()
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise LefError(f"{self.path} ends inside MACRO {MACRO}")
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)


def number(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"'{word}' is not a number")


def read_geometry(words, owner):
    """Shapes of a PORT or OBS block as a Counter of (layer, kind, coordinates)."""
    shapes = collections.Counter()
    layer = None
    while True:
        keyword = words.next()
        if keyword == "END":
            return shapes
        body = words.statement()
        if keyword == "LAYER":
            if not body:
                raise LefError(f"LAYER without a name in {owner}")
            layer = body[0]
            continue
        if keyword in ("WIDTH", "CLASS"):
            continue
        if keyword not in ("RECT", "POLYGON", "PATH", "VIA"):
            raise LefError(f"{keyword} in {owner} not understood")
        if layer is None and keyword != "VIA":
            raise LefError(f"{keyword} before any LAYER in {owner}")
        if keyword == "VIA":
            shapes[("via", keyword, tuple(body))] += 1
            continue

        mask = ()
        if body[:1] == ["MASK"]:
            mask, body = ("MASK", body[1]), body[2:]
        values = [number(word) for word in body]
        if keyword == "RECT":
            if len(values) != 4:
                raise LefError(f"RECT with {len(values)} values in {owner}")
            x0, y0, x1, y1 = values
            values = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
        elif len(values) % 2 or not values:
            raise LefError(f"{keyword} with {len(values)} values in {owner}")
        shapes[(layer, keyword, mask + tuple(values))] += 1


def read_pin(words, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": collections.Counter()}
    while True:
        keyword = words.next()
        if keyword == "END":
            ending = words.next()
            if ending != name:
                raise LefError(f"END {ending} inside PIN {name}")
            return pin
        if keyword == "PORT":
            pin["shapes"] += read_geometry(words, f"PIN {name}")
            continue
        body = words.statement()
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(body)
        elif keyword == "USE":
            pin["use"] = " ".join(body)


def read_macro(path):
    """SIZE, pins in order and obstructions of the macro."""
    words = Words(path)
    while True:
        if words.index >= len(words.words):
            raise LefError(f"no MACRO {MACRO} in {path}")
        if words.next() == "MACRO" and words.index < len(words.words) and words.words[words.index] == MACRO:
            words.next()
            break

    macro = {"size": None, "pins": collections.OrderedDict(), "obstructions": collections.Counter()}
    while True:
        keyword = words.next()
        if keyword == "END":
            ending = words.next()
            if ending != MACRO:
                raise LefError(f"END {ending} inside MACRO {MACRO}")
            break
        if keyword == "PIN":
            name = words.next()
            if name in macro["pins"]:
                raise LefError(f"PIN {name} is listed twice")
            macro["pins"][name] = read_pin(words, name)
        elif keyword == "OBS":
            macro["obstructions"] += read_geometry(words, "OBS")
        elif keyword == "SIZE":
            body = words.statement()
            if len(body) != 3 or body[1] != "BY":
                raise LefError("SIZE not understood")
            macro["size"] = (number(body[0]), number(body[2]))
        else:
            words.statement()

    if macro["size"] is None:
        raise LefError(f"MACRO {MACRO} in {path} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"MACRO {MACRO} in {path} has no pins")
    return macro


# --------------------------------------------------------------
# Comparison
# --------------------------------------------------------------

def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(str(value) for value in values)}"


def shape_differences(label, reference, compared):
    """One line naming the first shapes found in one abstract alone."""
    only_reference = sorted(shape_text(shape) for shape in (reference - compared).elements())
    only_compared = sorted(shape_text(shape) for shape in (compared - reference).elements())
    if not only_reference and not only_compared:
        return []
    parts = []
    if only_reference:
        parts.append(f"{len(only_reference)} only in the reference (first {only_reference[0]})")
    if only_compared:
        parts.append(f"{len(only_compared)} only in the compared (first {only_compared[0]})")
    return [f"{label}: {sum(reference.values())} against {sum(compared.values())} shapes, " + ", ".join(parts)]


def compare(reference, compared):
    differences = []

    if reference["size"] != compared["size"]:
        differences.append("size: {} x {} against {} x {}".format(*reference["size"], *compared["size"]))

    # Pins and their order
    names = list(reference["pins"])
    others = list(compared["pins"])
    missing = [name for name in names if name not in compared["pins"]]
    added = [name for name in others if name not in reference["pins"]]
    if missing:
        differences.append(f"pins: {len(missing)} only in the reference, first {' '.join(missing[:3])}")
    if added:
        differences.append(f"pins: {len(added)} only in the compared, first {' '.join(added[:3])}")
    common = [name for name in names if name in compared["pins"]]
    common_order = [name for name in others if name in reference["pins"]]
    for position, (first, second) in enumerate(zip(common, common_order)):
        if first != second:
            differences.append(f"pin order: place {position + 1} holds {first} against {second}")
            break

    for name in common:
        pin = reference["pins"][name]
        other = compared["pins"][name]
        for field in ("direction", "use"):
            if pin[field] != other[field]:
                differences.append(f"pin {name} {field}: {pin[field]} against {other[field]}")
        differences += shape_differences(f"pin {name}", pin["shapes"], other["shapes"])

    # Obstructions by layer
    layers = sorted({shape[0] for shape in reference["obstructions"]} | {shape[0] for shape in compared["obstructions"]})
    for layer in layers:
        on_layer = [collections.Counter({shape: count for shape, count in macro["obstructions"].items() if shape[0] == layer})
                    for macro in (reference, compared)]
        differences += shape_differences(f"OBS {layer}", *on_layer)
    return differences


def counts(macro):
    pin_shapes = sum(sum(pin["shapes"].values()) for pin in macro["pins"].values())
    layers = len({shape[0] for shape in macro["obstructions"]})
    return (f"{len(macro['pins'])} pins with {pin_shapes} shapes, "
            f"OBS {sum(macro['obstructions'].values())} shapes on {layers} layers")


def main(reference_path, compared_path):
    try:
        reference = read_macro(reference_path)
        compared = read_macro(compared_path)
    except LefError as error:
        print(f"compare_lef: FAIL  {error}")
        return 1

    print(f"compare_lef: reference {reference_path}: {counts(reference)}")
    print(f"compare_lef: compared  {compared_path}: {counts(compared)}")
    differences = compare(reference, compared)
    for line in differences[:SHOWN]:
        print(f"difference  {line}")
    if len(differences) > SHOWN:
        print(f"difference  and {len(differences) - SHOWN} more")

    width, height = reference["size"]
    compared_items = (f"size {width} x {height}, {counts(reference)}, "
                      "with pin order, directions and uses")
    if differences:
        first = differences[0].split(":")[0]
        plural = "s" if len(differences) > 1 else ""
        print(f"compare_lef: FAIL  {len(differences)} difference{plural}, the first in {first}, over {compared_items}")
        return 1
    print(f"compare_lef: PASS  no difference over {compared_items}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py REFERENCE COMPARED")
    sys.exit(main(sys.argv[1], sys.argv[2]))
