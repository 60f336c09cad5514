====================================================
Run 13: release 1.1, fourth layout, signed off
====================================================

Run 13 rebuilt release 1.0 on an empty build folder, made the release 1.1
ECO a fourth time with the fixes for the four open items of run 12, and
ran both sign-offs. Every stage is a target of make on eight threads:
``make finish`` for 1.0, ``make eco-finish`` for the ECO, from commit
939f5c9 with the port-net change of section 2 (commit of this record), and
``make signoff-base`` and ``make signoff-eco`` for the sign-offs.

1. Release 1.0 on an empty build folder
=======================================

The 1.0 flow ran from synthesis to GDS in about 1 hour 45 minutes. Its sign-off
(``make signoff-base``, six jobs) gave::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and all eight project checks passed (check-shape, check-floorplan,
check-cells, check-clocks, check-scan with 48 chains and 13,353
flip-flops, check-reset-x, check-idle-power at 10.6%, check-read-latency).

2. What changed from run 12
===========================

Each change answers one of run 12's failing sign-off items.

Routing and lvs. The scratch session that routes the ECO's nets holds
every other net as special wiring, and the router judges no conflict
between two fixed shapes, a held wire and a cell. Before the first round,
``eco/route_changed.tcl`` now routes again every held net whose M1, V1 or
M2 shapes come within one pitch (36 nm; M2's spacing, end-of-line and
keep-out rules are 18, 31 and 25 nm) of the M1, V1 or M2 pin and
obstruction shapes of a new or moved cell. The apply stage passes the
patch's new cells, the repair its legalized cells::

    [INFO FLW-0985] 1348 new or moved cells, 21969 shapes on M1 V1 M2; 150 held nets come within 0.036 um of them
    [INFO FLW-0985] 46 new or moved cells, 476 shapes on M1 V1 M2; 0 held nets come within 0.036 um of them

Port buffers. ABC proves the 1.0 input buffers' outputs equal to their
ports, so the patch took port nets as inputs. The apply stage now moves
every load that the patch put on an input port's net to the output of
that port's single 1.0 buffer (an input buffer or, on six address bits,
the hold buffer that 1.0 put there), and routes both nets again::

    [INFO FLW-0975] 11 patch loads of port net ahb_hresetn moved to net536 behind input537
    [INFO FLW-0975] 37 patch loads moved from port nets to their buffers' outputs

A first apply kept the port net's 1.0 wire, since its pins were those of
1.0 again. Incremental global routing had dropped the wires of those 19
nets, and the routing stage stopped with FLW-0992 (19 unlisted nets with
no wire); the port nets are now routed again with the rest.

Clock-pin slew. Each new flip-flop still takes the nearest leaf of its own
gate's tree, now among the leaves with fewer than eight new flip-flops,
and one farther than 8 um from its leaf's driver starts at that driver,
among the leaf's own sinks. The floor registers' outputs have two cycles
into the limit (run 12, section 3). 58 of the 64 floor registers moved, by
8.9 to 47.0 um, onto ten configuration-gate leaves, eight at most on one;
the ten fold flip-flops were within 3.1 um of their detector-gate leaves
and stayed::

    [INFO FLW-0971] registers.long_floor\[20\]$_SDFFE_PN0P_ on clknet_leaf_28_clk_config, 47.0 um from its driver, moved to the driver
    [INFO FLW-0971] short_detector.fold_1$_SDFF_PN0_ on clknet_leaf_10_clk_detector, 1.7 um from its driver

Rerouted nets. Run 12's figure, 2,786, lay above its 2,349 routed nets by
about its 482 removed nets, so the bound now counts the nets of removed
cells: the patch's 2,049 routed and 482 removed nets, plus 20% of the
routed ones for released held nets and the repair's nets, 2,941
(``signoff/prach_eco.toml``). The union of the stages' routed-net lists
is 2,437 nets; with the 482 removed nets that is 2,919, and the check
counted 2,908.

The repair stage's WNS line now keeps the worst path of each group (run
12 printed the last one found), and check-floorplan counts no filler or
decap cell and reads a routed database's wires with the wire decoder
(section 5).

3. The patch and its routing
============================

The patch is run 12's: 111 endpoints, 1,348 cells added (74 flip-flops),
482 removed::

    [INFO FLW-0970] 1348 cells added, 111 endpoints reconnected
    [INFO FLW-0973] 482 dead cells removed
    [INFO FLW-0974] 2049 nets to route, 482 nets removed

Routing took three rounds, 55 minutes, on eight threads::

    [INFO FLW-0994] Round 1 left 427 markers: 265 routed nets again, 190 held nets released: ...
    [INFO FLW-0994] Round 2 left 1 markers: 1 routed nets again, 1 held nets released: _006837_
    [INFO FLW-0989] 2049 ECO nets and 341 released nets routed, no router marker left

==========  ======  ===========  =========
Round       Nets    Wall time    Peak RSS
==========  ======  ===========  =========
1           2,199   33 min 26 s  15.6 GB
2           455     19 min 56 s  14.9 GB
3           2       1 min 47 s   5.7 GB
==========  ======  ===========  =========

4. Repair
=========

The repair's reroute took 14.5 minutes::

    [INFO FLW-0933] 449 nets of 1.0 carry new loads; left as they are: 18 clock nets, 12 scan-enable nets (buffered only for a limit) and 59 nets that lost every 1.0 load
    [INFO FLW-0937] 16 isolation buffers for 449 nets with new loads
    [INFO FLW-0940] 75 cells to SLVT for setup
    [INFO FLW-0942] 0 patch cells resized, 30 buffers added for the patch's nets
    [INFO FLW-0947] 0 delay cells of HB1xp67_ASAP7_75t_L inserted
    [INFO FLW-0989] 80 ECO nets and 3 released nets routed, no router marker left

Setup and hold at each step, clock clk, on the stage's own extraction
(hclk meets setup by 1,405 ps and hold by 9.18 ps and more)::

    step                 slow setup WNS / TNS (count)    slow hold   fast setup   fast hold   1.0 misses (setup/hold)
    start                -291.82 / -33,756.1 (256)       +7.69       --           --          --
    isolation            -91.66 / -588.4 (25)            +7.69       --           --          --
    SLVT swaps           +9.99 / 0 (0)                   +7.69       +215.56      +5.53       0 / 0
    rerouted, extracted  +9.99 / 0 (0)                   +7.64       +214.66      +5.53       0 / 0

5. Sign-off
===========

``make eco-finish`` filled the layout and wrote the GDS, and ``make
signoff-eco SIGNOFF_ARGS=--record`` (eight jobs) ran the sign-off beside
the project's checks on the ECO database and wrote the 1.1 hand-off
views. Every check passed; the verdict was FAIL only because the five
``prach-eco`` rows of run 12 still stood in signoff/pending with nothing
failing under them::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row prach-eco:electrical: remove the row
    (the same for lvs, clocks, routing and goals)
    SIGNOFF FAIL prach-eco (not signed off): 24 passed; failed: routing, lvs, clocks, electrical, goals

The rows were removed (commit e78ceba), and ``signoff run
signoff/prach_eco.toml --release`` (eight jobs) on the same database gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS prach-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks on the ECO database, with the patched RTL and bench::

    check-shape        pass
    check-cells        pass, SLVT 7.4% of 117,787 cells
    check-clocks       pass at slow, typical and fast
    check-scan         pass, 48 chains, 13,427 flip-flops shifted
    check-reset-x      pass
    check-idle-power   pass, idle 10.6% of sustained
    check-read-latency pass
    check-floorplan    FAIL in the sign-off run; pass after the fix below

check-floorplan failed in that run on two items that the 1.0 final
database fails too (run on it here): its chain walk looked through at most
four buffers between two scan flip-flops, where hold repair put more
(10,083 of 13,427 found), and it judged density by region against the
specification's 60%, which holds at placement (Terek-PRACH Specification,
section 7.2). The walk now looks through 32 buffers, and on a routed
database the regions are reported, not judged. On the 1.0 placed database
the check still judges density (worst 56.0%). On the ECO database it
passes: 13,427 of 13,427 flip-flops in 48 chains, longest 304; worst
region 66.4% (a pin channel, as in the 1.0 final database), and the middle
band's east third at 60.3% against 59.5% in the 1.0 final database.

The before-and-after table gives release 1.0 (this run's sign-off of the
1.0 build) against this run's ECO database. Power and drop rest on
typical-only macro views and are estimates.

========================================  ==============  ==============
Figure                                    1.0             1.1, run 13
========================================  ==============  ==============
standard cells                            116,875         117,787
cells added / removed / resized / moved   --              1,394 / 482 / 9 / 0
nets rerouted                             --              2,908
cell area                                 15,513.3 um2    15,629.3 um2
wire length                               655,939 um      699,617 um
setup, func, SS / TT / FF                 +9.99 / +150.9  +9.99 / +148.6
                                          / +217.7 ps     / +211.5 ps
setup, shift, SS / TT / FF                +96.5 / +333.7  +25.9 / +270.2
                                          / +435.2 ps     / +392.1 ps
hold, func and shift, SS / TT / FF        +12.1 / +12.8   +11.0 / +10.6
                                          / +7.4 ps       / +6.8 ps
setup by path group, SS, flow SDC         clk +9.99,      clk +9.99,
                                          hclk met        hclk +1,405 ps
judged DRC markers                        0               0
sign-off router markers                   0               0
static drop                               1.46%           1.46%
power, sustained workload                 186.5 mW        186.6 mW
idle over sustained cell power            10.6%           10.6%
clock-pin slew at TT                      31.9 ps         31.9 ps
SLVT share of cells                       7.3%            7.4%
========================================  ==============  ==============

The ECO costs no setup on clk at the slow corner in the functional mode:
the worst path is 1.0's. Shift-mode setup at the slow corner fell from
+96.5 to +25.9 ps; which path sets it was not read. Wire length grew by
43,677 um, all of it on M3 to M7 (M4 +10,799, M5 +11,765, M6 +14,950 um);
it was not broken down by net. The 1.0 column is the sign-off of this
build, the 1.1 column this run's, except setup by path group, which is
the repair stage's own extraction. The idle ratio comes from
check-idle-power on each database.

6. The flow's own drop figure
=============================

The flow's final report on the ECO database prints the same vectorless
static drop as on the 1.0 database of this run: 25.2 mV (4.00%) on VDD
and 32.2 mV (5.11%) on VSS, at the slow corner with default activity::

    Net              : VDD
    Worstcase IR drop: 2.52e-02 V
    Percentage drop  : 4.00 %
    Net              : VSS
    Worstcase IR drop: 3.22e-02 V
    Percentage drop  : 5.11 %

The VDD point was read on run 8's database (Terek-PRACH Integration
Notes, section 7): an M1 rail end 3.6 um past the last M5 strap, where the
default activity puts 264 uW on three cells against 4.0 uW under the
workload; an artefact of that analysis, not a weak spot of the grid. The
ECO keeps the 1.0 grid, M8 and M9 included. The VSS point of the flow's
report was not located in this run. The sign-off's analysis at the
workload's power gives 1.46% on both databases.

7. Not run
==========

The ECO's sign-off with ``--record`` and the project's checks ran once,
before the pending rows were removed and check-floorplan was fixed; the
check-floorplan figures above are from a run of the fixed check on the
same database. ``make signoff`` as one command on an empty build folder
was not run in this session: the 1.0 flow, the ECO stages and both
sign-offs ran as the separate targets named above, on one build.
