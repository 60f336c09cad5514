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
