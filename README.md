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

The block is **not signed off**. It is placed at the real clock; clock tree,
routing, GDS and the full sign-off run are still open (see below).

## Targets and results

The table sets each target of the requirements against the latest figure
and names the run that gave it. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 941 ps | placed WNS PENDING | run 3 (placement) |
| Fabric clock `hclk` | 4.0 ns | placed, no failing hclk path PENDING | run 3 |
| IFFT busy, sustained workload | at least 95% | 99.2% | bench `workload` |
| Short-occasion latency | at most 1,500 cycles | 1,340 cycles | bench `latency` |
| Bin-buffer and profile read latency | one cycle after the registered address | one cycle at every macro wrapper | `tests/unit/ctrl` |
| Macros | at most 24, no 256x128 | 24, shape absent from platform and netlist | run 3, `make check-shape` |
| Starting utilization | 52% | 51.9% | run 3 (outline report) |
| SLVT share of cells | at most 32% | PENDING | run 3 |
| Scan chains | at most 350 flip-flops | 48 chains, at most 266 | run 3 |
| Cells | about 50,000 (planned 100,000) | 102,011 at first synthesis | run 1 |
| Static IR drop | at most 2.5% per rail | not measured yet | |
| Idle over sustained cell power | at most 15% | not measured yet | |
| Hold at SS and FF, routed timing | no violation | not run yet | |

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

Each failing sign-off item stands in `signoff/pending` with its figure.
