# Terek-PRACH

Terek-PRACH is the dual-format random access (PRACH) detector of the
integrated access-backhaul node chip. It takes frequency-domain bins of four
antennas on two 128-bit ingest ports, correlates them with Zadoff-Chu
references computed on the fly for long (839) and short (139) preambles,
runs one shared pipelined IFFT, sums the power-delay profile over the
antennas and reports detected preambles with their timing advance and power
on a 64-bit report port. Configuration arrives over AHB-Lite on its own
clock. The block is one flat level, `prach` (top module `prach_top`), on
ASAP7 at 1.0625 GHz, with 24 SRAM macros from the memory release that
withdraws the 256x128 shape.

![Placed layout](runs/prach_placed.png)

The block is **not signed off**. It is placed at the real clock with scan;
clock tree, routing, GDS, power, drop and the full sign-off run are still
open (see below). The picture shows the macros over the placement density
of run 5.

## Targets and results

The table sets each target of the requirements against the latest figure
and names the run that gave it. Runs are described in `runs/`; bench
figures come from `signoff run --only bench` on the RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, slow corner | 941 ps | placed WNS +5.9 ps, TNS 0 (ideal clocks, estimated wires) | run 5 |
| Fabric clock `hclk` | 4.0 ns | no failing path at placement | run 5 |
| Setup and hold uncertainty, 5% OCV | 28 ps, 8 ps, 5% | in the constraints; early sign-off `sdc` passes | run 5 early |
| Port budgets | 376, 423, 2,000 ps | in the constraints; early sign-off `sdc` passes | run 5 early |
| IFFT busy, sustained workload | at least 95% | 99.2% | bench `workload` |
| Short-occasion latency | at most 1,500 cycles | 1,343 cycles | bench `latency` |
| Bin-buffer and profile read latency | one cycle after the registered address | one cycle at every macro wrapper | `tests/unit/ctrl` |
| Macros | at most 24, no 256x128 | 24; shape absent from platform, netlist and database | run 5, `make check-shape` |
| Starting utilization | 52% | 52.0% (core 257.9 x 161.2 um) | run 5 |
| Density by region at placement | at most 60% | 55.4% of the free area | run 5 |
| SLVT share of cells | at most 32% | 7.3% | run 5 |
| Scan chains | at most 350 flip-flops | 48 chains, longest 283 | run 5 |
| Cells | about 50,000 (planned 100,000) | 106,962 at synthesis | run 5 |
| Static IR drop | at most 2.5% per rail | not measured | |
| Idle over sustained cell power | at most 15% | not measured | |
| Hold at SS and FF, routed setup | no violation | not run | |

The cell count lies well above the requirement's 50,000; the specification
gives the count by unit and the reason (six complex multipliers and the
pipeline registers).

## Use

The test command, which CI runs, is

    make ci

It builds the run-time platform, runs the model's tests and the unit benches,
runs `signoff run signoff/prach.toml --only lock,design,bench,coverage,mutants`,
takes the flow through placement, runs `signoff run --early` on the placed
database and holds the placement to the floorplan and scan targets. Other
targets: `make platform`, `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, `make check-shape`, `make picture`.

Required tools, all installed on the build machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the project's sign-off command `signoff`. Only
`signoff`'s verdict `SIGNOFF PASS` counts as sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench; `tb/models/` behavioural models of the kit macros and clock gate |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases (inputs and expected reports) |
| `tests/unit/` | unit benches of the IFFT, front end, back end and control |
| `constraints/` | SDC by mode: flow, `func`, `shift` |
| `flow/` | ORFS settings and the hooks for scan, floorplan, macros, pins and grid |
| `scripts/` | technology set-up and the project's own checks |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and the layout picture |

## Open items

Each sign-off item that needs the routed database stands in
`signoff/pending`. The next stage is the clock tree (root gates at the die
centre, macro clock pins on the register tree; run 6 shows what the stock
tree leaves to fix), routing and GDS, then a
whole `signoff run`, the project's own scripts (scan shift simulation,
four-state reset simulation, idle-power ratio) and RTL freeze. Flat timing
across a hierarchy does not apply: the block is one flat level with no
hardened partition.
