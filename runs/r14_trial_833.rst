=====================================================
Run 14: the 1.1 RTL synthesized and placed at 833 ps
=====================================================

Run 14 took the RTL of release 1.1, unchanged, through synthesis and
placement with the flow's constraints at the 1.2 GHz grade (clk 833 ps,
28 ps setup uncertainty, 5% derates, scan_en free), in the outline, pins
and macro placement of release 1.0. It ran as `make place
FLOW_VARIANT=trial ORFS_ARGS="NUM_CORES=8"` at commit 2a958ca with the
1.1 patches applied to rtl/ and the grade's constraints in the working
tree; those changes landed in the next commit. Synthesis took 4 min 25 s
and the flow to a placed database 29 min.

The flow takes ABC's delay target from the first `set clk_period` line
of the SDC, which now names the grade's variable, so the trial's
synthesis ran with no delay target (its clock_period.txt is empty). The
flow settings give the target, 833 ps, from the next run on.

Synthesis gave 109,701 cells with 13,479 flip-flops and six clock gates.
Placement holds 113,818 standard cells, 6.7% of them SLVT.

Failing endpoints
=================

The endpoints below zero were grouped by the first one or two levels of
their flat instance names (`make report-units`). Before the setup repair
that follows detailed placement, on the resized database::

    wns -136.6 tns -8353.6 endpoints 348

    tail.twiddle_*                             206     -136.6      -7261.4
    head.twiddle                                27      -44.5       -325.7
    long_correlator                              8      -34.3       -127.5
    head.stage_*                                14      -21.2       -139.5
    short_detector.short_windows                82      -18.5       -437.6
    short_correlator                             6      -12.9        -48.0
    short_detector                               4       -4.2         -9.8
    tail.stage_*                                 1       -4.1         -4.1

After the placement repair (1,131 cells resized, 87 buffers, 172 pin
swaps), on 3_place.odb::

    3_place_repair.rpt    wns -19.67   tns -44.63

    tail.twiddle_*                               5      -19.7        -44.6
    head.twiddle                                 1       -0.1         -0.1

Every failing endpoint after the repair lies in a twiddle multiplier.
The worst path starts at the operand register and spends 120 ps in the
buffer tree that carries one sample bit to the partial products::

    tail.twiddle_2.multiplier.x_held[16]$_DFF_P_/QN (SDFHx4)     41.8
    place25693/Y (BUFx12f_ASAP7_75t_SL)                           63.2
    place25692/Y (BUFx12f_ASAP7_75t_SL)                          139.8
    place25691/Y (BUFx6f_ASAP7_75t_SL)                           161.5
    ... 23 cells of the 16x4 product ...
    tail.twiddle_2.multiplier.product_qq[1][18]$_SDFF_PP0_/D     787.7
    data required time                                           768.0
    slack (VIOLATED)                                             -19.7

Before the repair the same tree took 208 ps (x_held[19], fanout 18 at
its last buffer, -136.6 ps). Each bit of x_held feeds eight 16x4
multiplies, so one register drives every partial product of its half.
The long correlator's sum of products, the head's butterfly and the
short window tests missed by up to 34 ps before the repair and met after
it; none of them is changed.

Fix
===

x_held is duplicated in the RTL, one copy for each pair of products, so
each copy drives four multiplies. The copies carry a keep attribute,
since synthesis would merge registers with the same D, clock and reset,
and `make check-copies` holds the synthesized netlist to every copy of
every bit (design review case G3).

Floorplan check
===============

`make check-floorplan FLOW_VARIANT=trial` failed on two items::

    FAIL  utilization at the floorplan       53.2% of the free core area (target 52%)
    FAIL  north east                              1358      2258    60.2%    63.0%
    pass  SLVT share of cells                6.7% of 113818 cells (limit 32%)
    pass  every scan flip-flop in a chain    13479 of 13479 in 48 chains
    pass  chains of at most 350, one clock   longest 303

The outline is that of release 1.0, fixed at its RTL freeze at 52% and
kept for a drop-in replacement, so the larger netlist fills it at 53.2%.
The north-east region, at 60.2% of the area that macros leave free, is
0.2 points over the 60% limit.

Not run: clock tree, routing and every later stage; the trial database is
not kept for the release.
