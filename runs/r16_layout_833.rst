=====================================================
Run 16: the 2.0 layout with a five-stage multiplier
=====================================================

Run 16 is the second layout of release 2.0. Each twiddle multiplier takes
one more stage (commit 7f7de48): the first stage picks a multiple of the
sample for each two-bit pair of a twiddle nibble, the second adds a
nibble's pairs and forms the real and imaginary differences, and the
low sums that follow have three operands, not six. The scan stitching of
commit c603c6c lets two clock branches share chains. The run is `make
finish ORFS_ARGS="NUM_CORES=8"`, started at 07:59 UTC at commit c603c6c,
on the build folder of run 15 (synthesis and every later stage ran
again). Times are at the slow corner in the flow's constraints at
833 ps.

Synthesis and placement
=======================

Synthesis gave 102,868 cells with 15,223 flip-flops, against 108,852 and
13,563 in run 15. The flip-flops first stopped the placement::

    [ERROR FLW-0946] 15223 flip-flops need 49 chains of 350, the block has 48

Each clock branch took whole chains, and the branches' part-filled
chains came to 49 for 48 scan ports. The accumulator and short-path
branches (723 and 777 flip-flops) now share five chains in place of
six::

    [INFO FLW-0954] Branches clk/accumulator_gate.icg and clk/short_path_gate.icg share 5 chains

The placement repair started at -197.6 ps (the floor path into
short_detector.root_limit, which the flow's own constraints time in one
cycle, while the sign-off modes give it two) and ended at::

    final | ... | -31.896 | -2651.6 | -119.1 | 8 | tail.twiddle_3.multiplier.part_imaginary[2][20]
    3_place_repair.rpt    wns -31.67   tns -121.47

That is within 42 ps, 5% of 833 ps, as the plan requires before the clock
tree. `make check-floorplan` passed every item::

    info  utilization at the floorplan       51.8% of the free core area (52% at the freeze)
    pass  SLVT share of cells                6.1% of 105215 cells (limit 32%)
    pass  density by region                  worst 57.1% (limit 60%)
    pass  every scan flip-flop in a chain    15223 of 15223 in 48 chains
    pass  chains of at most 350, one clock   longest 335
    pass  flip-flops of clk in its chains    15129 of 16450 places (47 chains)
    pass  flip-flops of hclk in its chains   94 of 350 places (1 chain)

`make check-copies` found both copies of x_held in all four multipliers.

Clock tree and global route
===========================

The clock tree's repair inserted 7,635 hold buffers and left setup at::

    final | ... | -57.955 | -4603.4 | -719.6 | 66 | tail.twiddle_1.multiplier.part_real[3][20]
    wns max -58.20    tns max -751.44

Global routing left no overflow (24.1% of the resources). Its repair
started at -76.8 ps over 678 endpoints and ended at -63.9 ps over 112::

    final | 23 | 1783 | 368 | 9 | 836 | +0.1% | -63.877 | -9781.0 | -2407.3 | 112 | tail.twiddle_1.multiplier.part_real[3][20]

The worst path, read on the clock-tree database with propagated clocks
and placement estimates, is the new second stage::

    tail.twiddle_1.multiplier.low_pair_ii[3][2]/CLK        423.3  (clock network)
    ... 26 cells ...
    tail.twiddle_1.multiplier.part_real[3][20]/D          1234.4
    capture clock network 358.9, reconvergence 28.6
    slack (VIOLATED)                                        -62.2

Two causes add up. The four-operand sum of a nibble's pairs maps to 26
cells (765 ps), where a carry-save pair and one 22-bit add were
expected, so synthesis did not form the carry-save tree. The clock tree
puts the launching register 64 ps later than the capturing one inside the
tail's gated branch, as run 15 saw for the saturated output (89 ps). At
941 ps the same path has about 44 ps of slack, so the 1.0625 GHz grade
is not at risk from it.

The run went on into detailed routing, so that the 1.0625 GHz grade can
be signed off on the database and the 1.2 GHz grade's miss is measured on
extracted wires.

Detailed routing, timing ECO and final report
=============================================

Detailed routing took 1 h 8 min on eight threads with a peak of 35.6 GB,
and ended with no violation after four iterations (34,336, 4,275,
2,559, then 5 and 0)::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 672145 um.

The timing ECO on the routed database, at 833 ps, found setup beyond
what same-footprint swaps mend and hold met::

    [INFO FLW-0980] Before the ECO: setup -67.85 ps, hold 2.72 ps
    [INFO FLW-0981] 27 cells to SLVT for setup, 0 cells to LVT for hold
    [INFO FLW-0982] 0 hold buffers inserted

The flow's final report, at 833 ps, gives::

    finish report_wns    wns max -67.85
    finish report_tns    tns max -864.49
    Percentage drop : 3.31 %   (VDD)
    Percentage drop : 3.26 %   (VSS)

The vectorless drop is the flow's default-activity figure (run 13 gave
4.00% and 5.11% on 1.1); the sign-off's drop figures are below.

Hand-off views and the drop-in comparison
=========================================

`make handoff` wrote the 22 views (Liberty by grade, corner and mode, SDC
by grade and mode) and its check passed (`handoff_check: PASS`, 1,027 port
delays in each SDC view). The comparison of the abstract with that of
release 1.1 failed::

    compare_lef: FAIL  285 differences, the first in pin in_l_last, over size
      262.224 x 165.51, 517 pins with 563 shapes, OBS 13 shapes on 13 layers
    difference  pin in_l_last: ... reference M4 RECT 0 90.72 0.084 90.744,
      compared M4 RECT 0 82.944 0.084 82.968

The outline, the pin names, directions, layers and order, and the
obstructions are equal. 285 pins moved along their edge: the flow's pin
hook gives each interface a window of its edge, and the pin placer
orders the pins inside that window by the new placement. Release 2.0 is
therefore not yet a drop-in replacement. The pins must be placed at the
positions of the 1.1 abstract, written from it into the flow's pin hook,
and the layout run again.

Shift mode and drop
===================

`make report-shift-paths` shows that shift-mode setup at the slow corner
is set by the crossing bound from `hclk` to `clk`, from the AHB address
register into the short format's THR and NWIN registers::

    GRADE=prach        path delay  135.3 ps   front_end.core_address[9] -> registers.short_thr[3]
    GRADE=prach_1200   path delay   27.3 ps   (the bound is 833 ps)

Both clocks' own groups have more than 6.4 ns at the 10 ns shift period.
The register writes from the access handshake, the FLOOR registers among
them, meet the 833 ps bound.

`make report-drop` places the flow's vectorless figures::

    VDD 20.83 mV (3.31%) on M1 at (11.097, 85.050)
      outputs held to 1.0 toggle a clock period: 8.78 mV (1.39%) worst, 2.60 mV at this node
    VSS 20.57 mV (3.26%) on M1 at (259.605, 107.460)
      rail with 48 stacks 5.400 um apart, node 3.345 um past the last one
      outputs held to 1.0 toggle a clock period: 9.11 mV (1.45%) worst, 2.80 mV at this node

Both points come from the analysis's default activity, which drives
their cells at more than one toggle a clock period; held to one, the
worst node reads 1.45%. The VSS point also lies on an M1 rail end at the
east core edge, 3.3 um past the last via stack where the stacks are
5.4 um apart. That stub is a weak spot of the lower grid, small against
the 2.2% that the 1.2 GHz grade needs, and an added stack at the rail
ends is left for the next layout.

Sign-off at both grades
=======================

Both grades ran side by side (`make signoff-grade GRADE=prach
SIGNOFF_ARGS=--record` and `GRADE=prach_1200`, four jobs each). Every
project check passed at both grades (shape, floorplan, cells, clocks,
scan, reset, idle power, read latency, copies). The sign-off command
gave::

    SIGNOFF FAIL prach (not signed off): 25 passed; failed: rtl, routing, electrical
      setup_slack_ns=0.040149 hold_slack_ns=0.006195 power_mw=190.46 wire_length_um=6.7215e+05
    SIGNOFF FAIL prach_1200 (not signed off): 25 passed; failed: rtl, slack, electrical, record
      setup_slack_ns=-0.067851 hold_slack_ns=0.006195 power_mw=214.75

The rtl check found 1,345 register next states differing, with 831
unnamed flip-flops in the final netlist and 1,146 RTL registers without
a partner, while gatesim, equiv and the bench passed; the register
matching is suspected and was not diagnosed. Electrical found three
delay-line flip-flop pins at 0.338 ns slew against 0.32 ns. The routing
check's OpenROAD session was killed (exit -9) with both grades' checks
running at once, a memory limit of running them side by side. At 1.2 GHz
setup misses by 67.9 ps. The figures of `prach` were recorded into
runs/signoff.csv. Each miss is a row of signoff/pending.
