#!/usr/bin/env python3
# ==============================================================
# write_views.py  Small consistent hand-off views for check tests
# ==============================================================

# Usage: tests/handoff/write_views.py FOLDER
# Run from the project's root with KLayout's Python module. The views
# follow the layout of the flow's writers (write_abstract_lef,
# write_verilog, write_timing_model with the supply pins of
# handoff_liberty.tcl, def2stream) for a block of a few ports, so
# that scripts/handoff_check.tcl passes on them.

import os
import shutil
import sys

import klayout.db as db

TOP = "prach_top"
WIDTH = 13.824
HEIGHT = 8.64
SITE = 0.054

# Name, direction, width (0 for a scalar), edge, clock
PORTS = [
    ("clk", "input", 0, "south", None),
    ("rst_n", "input", 0, "south", "clk"),
    ("hclk", "input", 0, "south", None),
    ("in_l_valid", "input", 0, "west", "clk"),
    ("in_l_ready", "output", 0, "west", "clk"),
    ("in_l_data", "input", 4, "west", "clk"),
    ("rpt_valid", "output", 0, "east", "clk"),
    ("rpt_ready", "input", 0, "east", "clk"),
    ("rpt_data", "output", 2, "east", "clk"),
    ("ahb_hresetn", "input", 0, "south", "hclk"),
    ("ahb_hrdata", "output", 2, "south", "hclk"),
    ("scan_en", "input", 0, "north", "clk"),
    ("scan_in", "input", 2, "north", "clk"),
    ("scan_out", "output", 2, "north", "clk"),
]
CLOCKS = ("clk", "hclk")
CORNERS = {"slow": 0.63, "typical": 0.70, "fast": 0.77}

# Liberty views of each grade and mode, one for each corner
VIEWS = ("prach", "prach_shift", "prach_1200", "prach_1200_shift")

# Vertical M9 supply straps, x range in um
STRAPS = {"VDD": (2.0, 3.6), "VSS": (4.1, 5.7)}


def bits(name, width):
    if width == 0:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


def pin_shapes():
    """Pin rectangles on the die edge, in um, by edge."""
    shapes = {}
    for edge in ("west", "east", "south", "north"):
        names = [bit for name, _, width, side, _ in PORTS if side == edge for bit in bits(name, width)]
        span = HEIGHT if edge in ("west", "east") else WIDTH
        pitch = span / (len(names) + 1)
        for index, name in enumerate(names):
            centre = round((index + 1) * pitch, 3)
            if edge == "west":
                shapes[name] = ("M4", (0.0, centre - 0.012, 0.084, centre + 0.012))
            elif edge == "east":
                shapes[name] = ("M4", (WIDTH - 0.084, centre - 0.012, WIDTH, centre + 0.012))
            elif edge == "south":
                shapes[name] = ("M5", (centre - 0.012, 0.0, centre + 0.012, 0.084))
            else:
                shapes[name] = ("M5", (centre - 0.012, HEIGHT - 0.084, centre + 0.012, HEIGHT))
    return shapes


# --------------------------------------------------------------
# Abstract
# --------------------------------------------------------------

def write_lef(path):
    shapes = pin_shapes()
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        "    DATABASE MICRONS 1000 ;",
        "END UNITS",
        "",
        f"MACRO {TOP}",
        f"  FOREIGN {TOP} 0 0 ;",
        "  CLASS BLOCK ;",
        f"  SIZE {WIDTH:g} BY {HEIGHT:g} ;",
    ]
    for name, direction, width, _, _ in PORTS:
        for bit in bits(name, width):
            layer, (x0, y0, x1, y1) = shapes[bit]
            lines += [
                f"  PIN {bit}",
                f"    DIRECTION {direction.upper()} ;",
                "    USE SIGNAL ;",
                "    PORT",
                f"      LAYER {layer} ;",
                f"        RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;",
                "    END",
                f"  END {bit}",
            ]
    for name, use in (("VSS", "GROUND"), ("VDD", "POWER")):
        x0, x1 = STRAPS[name]
        lines += [
            f"  PIN {name}",
            "    DIRECTION INOUT ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M9 ;",
            f"        RECT  {x0:g} 1.08 {x1:g} {HEIGHT - 1.08:g} ;",
            "    END",
            f"  END {name}",
        ]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
        lines += [f"    LAYER {layer} ;", f"      RECT  0.2 0.2 {WIDTH - 0.2:g} {HEIGHT - 0.2:g} ;"]
    lines += ["  END", f"END {TOP}", "", "END LIBRARY", ""]
    open(path, "w").write("\n".join(lines))


# --------------------------------------------------------------
# Netlist
# --------------------------------------------------------------

def write_netlist(path):
    names = [name for name, _, _, _, _ in PORTS] + ["VSS", "VDD"]
    lines = [f"module {TOP} (" + ",\n    ".join(names) + ");"]
    for name, direction, width, _, _ in PORTS:
        size = f"[{width - 1}:0] " if width else ""
        lines.append(f" {direction} {size}{name};")
    lines += [" inout VSS;", " inout VDD;", "", " wire n0;", ""]
    lines += [
        " DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk),",
        "    .D(in_l_valid),",
        "    .QN(n0));",
        " BUFx2_ASAP7_75t_L b0 (.A(n0),",
        "    .Y(rpt_valid));",
        "endmodule",
        "",
    ]
    open(path, "w").write("\n".join(lines))


# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------

def scalar(name, value, pad):
    return [f"{pad}    {name}(scalar) {{", f'{pad}      values("{value}");', f"{pad}    }}"]


def pin_group(bit, direction, clock, indent):
    pad = " " * indent
    lines = [f'{pad}pin("{bit}") {{', f"{pad}  direction : {direction};"]
    if bit in CLOCKS:
        lines += [f"{pad}  clock : true;", f"{pad}  capacitance : 0.9809;"]
        for kind, delay in (("min_clock_tree_path", "95.0"), ("max_clock_tree_path", "110.0")):
            lines += [f"{pad}  timing() {{", f"{pad}    timing_sense : positive_unate;", f"{pad}    timing_type : {kind};"]
            lines += scalar("cell_rise", delay, pad) + scalar("cell_fall", delay, pad)
            lines += [f"{pad}  }}"]
    elif direction == "input":
        lines += [f"{pad}  capacitance : 0.5504;"]
        for kind, value in (("hold_rising", "2.0"), ("setup_rising", "9.0")):
            lines += [f"{pad}  timing() {{", f'{pad}    related_pin : "{clock}";', f"{pad}    timing_type : {kind};"]
            lines += scalar("rise_constraint", value, pad) + scalar("fall_constraint", value, pad)
            lines += [f"{pad}  }}"]
    else:
        lines += [f"{pad}  capacitance : 0.0000;"]
        lines += [f"{pad}  timing() {{", f'{pad}    related_pin : "{clock}";', f"{pad}    timing_type : rising_edge;"]
        for table, value in (("cell_rise", "51.0"), ("rise_transition", "9.4"), ("cell_fall", "50.0"), ("fall_transition", "8.6")):
            lines += scalar(table, value, pad)
        lines += [f"{pad}  }}"]
    lines.append(f"{pad}}}")
    return lines


def write_liberty(path, library, voltage):
    lines = [
        f"library ({library}) {{",
        '  comment                        : "";',
        "  delay_model                    : table_lookup;",
        "  simulation                     : false;",
        "  capacitive_load_unit (1,fF);",
        "  leakage_power_unit             : 1pW;",
        '  current_unit                   : "1mA";',
        '  pulling_resistance_unit        : "1kohm";',
        '  time_unit                      : "1ps";',
        '  voltage_unit                   : "1v";',
        "",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "",
        "  nom_process                    : 1.0;",
        "  nom_temperature                : 25.0;",
        f"  nom_voltage                    : {voltage:.2f};",
        f"  voltage_map (VDD, {voltage:.2f});",
        "  voltage_map (VSS, 0);",
    ]
    for name, _, width, _, _ in PORTS:
        if width:
            lines += [
                f'  type ("{name}") {{',
                "    base_type : array;",
                "    data_type : bit;",
                f"    bit_width : {width};",
                f"    bit_from : {width - 1};",
                "    bit_to : 0;",
                "  }",
            ]
    lines += ["", f'  cell ("{TOP}") {{', f"    area : {WIDTH * HEIGHT:.3f};", "    is_macro_cell : true;"]
    for name, direction, width, _, clock in PORTS:
        if width == 0:
            lines += pin_group(name, direction, clock, 4)
            continue
        lines += [f'    bus("{name}") {{', f"      bus_type : {name};", f"      direction : {direction};"]
        for bit in bits(name, width):
            lines += pin_group(bit, direction, clock, 6)
        lines += ["    }"]
    for name, kind in (("VSS", "primary_ground"), ("VDD", "primary_power")):
        lines += [f"    pg_pin({name}) {{", f"      voltage_name : {name};", f"      pg_type : {kind};", "    }"]
    lines += ["  }", "", "}", ""]
    open(path, "w").write("\n".join(lines))


# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------

def write_gds(path):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(TOP)

    # Die outline as def2stream writes it, then pins and straps
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, WIDTH, HEIGHT))
    numbers = {"M4": 40, "M5": 50, "M9": 90}
    for bit, (layer, box) in pin_shapes().items():
        top.shapes(layout.layer(numbers[layer], 251)).insert(db.DBox(*box))
        top.shapes(layout.layer(numbers[layer], 2)).insert(db.DText(bit, db.DTrans(db.DVector((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))))
    for name, (x0, x1) in STRAPS.items():
        top.shapes(layout.layer(90, 0)).insert(db.DBox(x0, 1.08, x1, HEIGHT - 1.08))
    layout.write(path)


def main(folder):
    os.makedirs(folder, exist_ok=True)
    write_lef(os.path.join(folder, "prach.lef"))
    write_netlist(os.path.join(folder, "prach.v"))
    for view in VIEWS:
        for corner, voltage in CORNERS.items():
            write_liberty(os.path.join(folder, f"{view}_{corner}.lib"), f"{view.replace('prach', 'prach_top')}_{corner}", voltage)
    write_gds(os.path.join(folder, "prach.gds"))

    # Views that the check only reads for their header or compares as copies
    open(os.path.join(folder, "prach.spef"), "w").write('*SPEF "IEEE 1481-1998"\n*DESIGN "prach_top"\n')
    open(os.path.join(folder, "prach.scandef"), "w").write(
        "VERSION 5.8 ;\nDESIGN prach_top ;\n\nSCANCHAINS 0 ;\n\nEND SCANCHAINS\n\nEND DESIGN\n")
    for name in ("prach_func.sdc", "prach_shift.sdc", "prach_1200_func.sdc", "prach_1200_shift.sdc", "prach_flow.sdc"):
        shutil.copyfile(os.path.join("constraints", name), os.path.join(folder, name))
    shutil.copy2(os.path.join("scripts", "setup_platform.sh"), os.path.join(folder, "setup_platform.sh"))
    print(f"write_views: wrote the views of {TOP} to {folder}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: write_views.py FOLDER")
    main(sys.argv[1])
