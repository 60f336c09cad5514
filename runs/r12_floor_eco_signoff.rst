====================================================
Run 12: release 1.1, third layout, to sign-off
====================================================

Run 12 made the release 1.1 ECO a third time, from RTL whose limit takes
FLOOR - 1 when the floor binds (Terek-PRACH Specification, section 11.2),
repaired its timing, finished it and ran the 1.1 sign-off. Every stage is
a target of ``mk/eco.mk`` on eight threads (``make eco-route``, ``make
eco-repair``, ``make eco-finish``), from commit 752cca1 for the patch
and its routing and f26759b for the repair, the finish and the sign-off.

1. Why a third layout
=====================

The repair stage, with 1.0 cells that load a patch net left free in
``repair_design`` (it had stopped there with RSZ-3006), ran to its end on
the second layout. Every 1.0 endpoint met setup and hold at both corners,
and 32 endpoints stayed failing, all of them the short detector's record
registers::

    [INFO FLW-0937] 25 isolation buffers for 859 nets with new loads
    [INFO FLW-0940] 388 cells to SLVT for setup
    [INFO FLW-0942] 11 patch cells resized, 66 buffers added for the patch's nets
    [INFO FLW-0947] 8 delay cells of HB1xp67_ASAP7_75t_L inserted
    [INFO FLW-0949] 262 nets routed again in 18.6 min
    [INFO FLW-0920] Routed again and extracted
    [INFO FLW-0921]   slow setup clk          WNS   -117.85 ps  TNS    -1630.28 ps     32 failing
    [INFO FLW-0922]   1.0 endpoints missing setup: 0

    short_detector.record_data[27]$_SDFFE_PN0P_/D  1192.68 1310.53 -117.85 (VIOLATED)

The path runs from the stage-3 window entry through the 32-bit compare
with the limit, the floor flag's equality term and the record's enable
(about 500 ps of patch logic), and ends on an x1 NOR2 that drives 22 fF
with 280 ps of slew. The equality term is what the floor added to a 1.0
window test. With the limit at FLOOR - 1 the test P > limit already
means P >= FLOOR, so the third RTL drops the floor flag and the equality
terms, and both window tests, the result queue and the records are those
of release 1.0.

2. The patch and its routing
============================

The patch is the size of the first layout's, with the fold moved off the
start path::

    endpoints changed       111
    old nets reused         2789 of 2845 candidates, 56 refuted, 0 undecided
    cells to add            1348 (1274 gates, 74 flip-flops)
    [INFO FLW-0973] 482 dead cells removed
    [INFO FLW-0974] 2020 nets to route, 482 nets removed

The 74 new flip-flops are the 64 floor registers on the configuration
gate's leaves and the fold's five flip-flops in each detector on the
detector gate's. Routing took three rounds and 73 minutes, 15.0 GB at its
peak::

    [INFO FLW-0994] Round 1 left 505 markers: 299 routed nets again, 230 held nets released: ...
    [INFO FLW-0994] Round 2 left 4 markers: 4 routed nets again, 4 held nets released: _080319_ eco__089509_ net14151 ...
    [INFO FLW-0989] 2020 ECO nets and 233 released nets routed, no router marker left

3. The floor's decrement
========================

The first repair of this layout left 22 endpoints failing, every one a
bit of a root's limit, by up to 439.9 ps before repair and 310.4 ps
after it. Synthesis maps FLOOR - 1 as a borrow chain of 15 AND gates
(818 ps from the floor register's output to the last XNOR), and the floor
registers sit 95 ps later in the configuration gate's tree than the
limit does in the detector gate's::

    Startpoint: registers.long_floor[1]$_SDFFE_PN0P_
    Endpoint: long_detector.root_limit[29]$_DFFE_PP_
        396.5  clock network delay (propagated)
        568.9 ^ registers.long_floor[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
       1387.0 ^ eco__171918_/Y (XNOR2x2_ASAP7_75t_L)
       1609.6 ^ long_detector.root_limit[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                -439.9   slack (VIOLATED)

FLOOR is written only while its format is disabled and idle (interface
description, ERROR cases), and the limit takes FLOOR - 1 two cycles after
a root starts, so that path has two cycles by design. The constraints
(``constraints/prach_floor.sdc``, read by both sign-off modes and by the
repair) give it a multicycle path of two for setup with hold at the
launch edge. A floor probe in the bench checks in every probe run that
FLOOR keeps its start-cycle value through both fold cycles (32 folds in
the workload, 40 in the basic run), and ``make test-eco-floor-probe``
shows it failing on a copy whose short FLOOR moves in the first fold
cycle.

The same repair also left 24 SE pins of the long floor registers above
the 320 ps slew limit (367 ps): the stage never buffered scan-enable
nets. It now puts a buffer in front of the new loads of a scan-enable net
that breaks a limit.

4. Repair
=========

On the repair with both changes (37 minutes, of which the reroute took
20)::

    [INFO FLW-0936] Isolation pass 1: 16 nets, 11 for a limit: ...
    [INFO FLW-0937] 21 isolation buffers for 447 nets with new loads
    [INFO FLW-0940] 45 cells to SLVT for setup
    [INFO FLW-0942] 0 patch cells resized, 23 buffers added for the patch's nets
    [INFO FLW-0947] 6 delay cells of HB1xp67_ASAP7_75t_L inserted
    [INFO FLW-0954] 50 cells to legalize
    [INFO FLW-0989] 90 ECO nets and 6 released nets routed, no router marker left

Setup and hold at each step, clock clk, on the stage's own extraction
(TNS and counts cover every endpoint; hclk meets setup by 1,419 ps and
hold by 1.96 ps and more)::

    step                 slow setup TNS (count)   slow hold   fast setup   fast hold   1.0 misses (setup/hold)
    start                -34,022.7 (253)          +12.28      +201.55      +6.24       184 / 0
    isolation            -126.6 (10)              +12.28      +201.55      +6.24       0 / 0
    SLVT swaps           0 (0), WNS +4.56         +12.28      +201.55      +6.24       0 / 0
    rerouted, extracted  0 (0), WNS +5.72         +11.13      +201.92      +6.52       0 / 0

The stage's WNS line keeps the last path found for each clock, and with
the multicycle path read it printed -142.0 ps at the start, where a 1.0
endpoint at -295.4 ps stood beside it. Its TNS and counts enumerate every
endpoint, so they are the figures above.

5. Sign-off
===========

``make eco-finish`` filled the layout and wrote the GDS, and the sign-off
ran on it (``signoff run signoff/prach_eco.toml --record``, six jobs)
beside the project's checks on the ECO database (``make eco-checks``) and
the 1.1 hand-off views (``make handoff FLOW_VARIANT=eco11
HANDOFF_DIR=build/handoff_eco``, 14 views, hand-off check passing). The
sign-off gave SIGNOFF FAIL. Its items, with the frozen check run again
(``--only frozen``) after the exceptions were cut to what the check
judges (commit 16394cf)::

    PASS  placement, size, structure, grid, design (14 of 14), crossings,
          parasitics, slack (36 of 36), corners, macros, bench (16 of 16),
          coverage (3 of 3), equiv (6 of 6), power, ir, exceptions,
          constrained, sdc, gatesim
    PASS  frozen       9 of 9 items passed (second run)
    FAIL  electrical   fail port_buffers: 19 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
    FAIL  lvs          fail shorts: 60 shorts: _003303_ to _007306_ to the inside of registers.long_floor[4]$_SDFFE_PN0P_, ...
    FAIL  clocks       fail slew/func/TT: 114.93 ps (at most 60), registers.long_floor[24]$_SDFFE_PN0P_/CLK; 34 of 13427 pins over
    FAIL  routing      Short/M2 169, Lef58EolKeepOut/M2 57, Corner_Spacing/M2 7, Lef58SpacingEndOfLine/M2 4,
                       Metal_Spacing/M2 3; 74 shorts
    PASS  drc (0 judged markers), mutants (all 90.0%, control 100.0%), rtl
    FAIL  goals        fail nets_rerouted: 2786 (at most 2420)
    SIGNOFF FAIL prach-eco (not signed off): 23 passed; failed: frozen, routing, lvs, clocks, electrical, goals

The bound on rerouted nets was the patch's 2,020 nets plus 20%. The check
counts 2,786: beside the patch's nets, the 233 released nets and the
repair's 96, it counts every 1.0 net whose wire changed, among them the
nets of the swapped cells and the 1.0 nets that the isolation buffers
split. The bound is to be derived again from what the check counts; it
was not raised to the figure here.

The first frozen run failed on 1,333 names in the exceptions that match no
change: the frozen check judges only removed or moved start cells and the
clock tree's sinks, so new gates, buffers and delay cells and the
same-footprint swaps must not be listed. ``eco/frozen_except.py`` now
lists the 482 removed cells and the 74 new flip-flops.

The routing, lvs and part of the electrical misses share one cause. The
1.0 wires that the ECO holds run on M2 over the sites that the fillers
left free, and the ECO's legalization placed new cells there: the floor
flip-flops, whose SDFHx1 cell has M2 and V1 shapes of its own, and the
isolation buffers beside their 1.0 drivers. Net _003303_, a 1.0 net whose
pins the ECO never changed, keeps its M2 segment from x 201.213 to
202.581 um at y 45.513 um, across registers.long_floor[4] (x 200.394 to
201.744 um on that row). The ECO router holds such wires as special
wiring and reported no marker for them. The fix, not made, is to route
again every held net whose wire meets the shapes of a new or moved cell,
in the apply stage and in the repair's legalization.

The 19 ports are inputs whose nets the patch took as they are, where ABC
proved them equal to the outputs of the 1.0 input buffers. The repair
buffers a 1.0 net that gained loads only for a limit or a path within
5 ps of failing, so the port nets kept their new loads. The clock-pin
slew is that of the 32 long floor flip-flops and two more, hung on
configuration-gate leaves 17 to 47 um away (FLW-0971 lines of the apply
stage); the configuration gate has no leaf near the long detector.

The project's checks on the ECO database, with the patched RTL and bench::

    check-shape        pass
    check-cells        pass, SLVT 7.4% of cells
    check-clocks       pass at slow, typical and fast
    check-scan         pass, 48 chains, 13,427 flip-flops shifted
    check-reset-x      pass
    check-idle-power   pass, idle 10.5% of sustained
    check-read-latency pass, one cycle for every role on the RTL and the final netlist
    check-floorplan    FAIL: counts filler cells into region density (97.1%) and stops on the
                       routed database's wires; it was written for the placed database

The before-and-after table gives release 1.0 (run 8's figures as run
again on this build at commit cf427a1) against the ECO database of this
run. Power and drop rest on typical-only macro views and are estimates.

========================================  ==============  ==============
Figure                                    1.0             1.1, run 12
========================================  ==============  ==============
cells placed                              116,875         117,791
cells added / removed / resized / moved   --              1,398 / 482 / 9 / 0
nets rerouted                             --              2,786
registers                                 13,353          13,479
cell area                                 15,513.3 um2    15,629.4 um2
wire length                               655,939 um      699,180 um
setup, func, SS / TT / FF                 +9.99 / +150.9  +5.73 / +137.0
                                          / +217.7 ps     / +199.5 ps
setup, shift, SS / TT / FF                +96.5 / +333.7  +37.5 / +286.3
                                          / +435.2 ps     / +406.1 ps
hold, func and shift, SS / TT / FF        +12.1 / +12.8   +13.7 / +9.0
                                          / +7.4 ps       / +1.8 ps
setup by path group, SS, flow SDC         clk +9.99,      clk +5.72,
                                          hclk met        hclk +1,419 ps
judged DRC markers                        0               0
sign-off router markers                   0               240
static drop                               1.46%           1.46%
power, sustained workload                 186.5 mW        186.7 mW
idle over sustained cell power            10.6%           10.5%
clock-pin slew at TT                      31.9 ps         114.9 ps
SLVT share of cells                       7.3%            7.4%
========================================  ==============  ==============

The ECO costs 4.3 ps of setup on clk at the slow corner in the functional
mode. Which path now sets that figure was not read. The 1.0 column is the
sign-off of this build at commit cf427a1, and the 1.1 column is this
run's sign-off, except its setup by path group, which is the repair
stage's own extraction. The idle ratio
comes from check-idle-power on each database.

6. Not run
==========

Release 1.1 is not signed off. The four failing items stand in
signoff/pending. The fixes named above (routing again the held nets over
new cells, buffering the port nets, a clock leaf for the floor registers,
and a floorplan check for a routed ECO database) are not made or run, and
neither are the release run (``--release``), the release notes and the
tag. The record that this run wrote for ``prach-eco`` was not kept, since
the run failed. The 1.0 configuration was not rebuilt from an empty build
folder in this run.
