=======================================================
Run 8: closure of the run-7 misses at their causes
=======================================================

Run 8 took the frozen RTL from synthesis to a routed GDS again, on a new
build machine with an empty build folder, and ran ``make signoff`` from a
clean checkout. It ran on eight threads. Synthesis gave 106,962 cells. Each class of run 7's misses was read first and
fixed where it arose; the sections below give the tool's lines and the
figures before and after.

Routing, DRC and the GDS
========================

run 7's ECO (flow/eco.tcl) read the routed database, extracted it, swapped
43 cells and wrote the database that the final stage streamed. Extraction
drops the detailed router's patches from the database in memory: the
short M2 and M3 extensions that give a V1 its 5 nm end cap and fill the
notches between wire ends. Every later file lacked them, which gives the
three rules with most markers in run 7::

    V1.M2.EN.2   30,806   enclosure of V1 by M2 on one side : 5nm
    M3.S.6        2,335   min. corner-to-corner spacing between two M3 : 20nm
    M2.S.6          329   min. corner-to-corner spacing between two M2 : 20nm

and the router markers (corner spacing on M2 to M5, end of line) that the
sign-off checker found where the flow's router had reported none. The same
database without patches is the likely cause of the two million violations
that the cell-adding ECO of run 7 met in its router's first pass. The log
of that trial went with the old build folder and was not read again. The ECO
now takes its parasitics from a session of its own (flow/eco_extract.tcl),
so that the database it edits and writes never went through extraction.

The two other judged rules came from the grid. pdngen joined M5 to M8 with
a via stack at each crossing, whose M6 pad took the height of the 1.6 um M8
strap and whose M7 pad had no enclosure around V7::

    M6.W.2        314   max. vertical width of M6 : 640nm
    V7.M7.EN.1     48   min. enclosure of V7 by M7 on at least two opposite sides : 11nm

The grid now has M7 straps (0.544 um) and joins each layer to the next
(flow/pdn.tcl), as the next section describes.

Static drop
===========

VSS dropped 2.509% against 2.5% in run 7, next to the IFFT tail's delay
line. The macros draw their current through their M4 supply bars, and an
8.36 um wide 64x64 macro met only one or two M5 straps at the 5.4 um pitch.
Above M5 the current reached M8 only at the stacks, every 10.8 um. A
vectorless comparison on run 8's placement (OpenROAD analyze_power_grid,
activity 0.2, the macros' Liberty power, not the sign-off's figures) gave
these drops, outside the root gates' row, whose currents before the tree
are not meaningful:

=======================================  ============  ============  ============
Grid                                     Worst VSS     Worst VDD     Mean VSS
=======================================  ============  ============  ============
run 7 (M5-M8 stacks)                     9.86 mV       9.05 mV       1.08 mV
M6 at 5.4 um, M7 at 10.8 um              9.93 mV       10.56 mV      1.04 mV
M6 and M7 at 5.4 um                      8.72 mV       8.98 mV       0.84 mV
and macro M5 straps at 2.7 um (run 8)    5.82 mV       6.01 mV       0.81 mV
=======================================  ============  ============  ============

The worst point in every case is a macro supply pin. Global routing used
0.70% of M7, so the straps cost no routing.

Clock tree
==========

Run 7 had one clock pin at 79.1 ps of slew at TT (limit 60 ps), and hold
misses on inputs into the same registers. Reading run 8's tree showed the
cause: the tree builder leaves the odd flip-flop on a trunk net that also
drives buffers, at the end of a long wire. Before the fix::

    flop long_ingest.wr_addr[2] at (75.0, 147.7) on clknet_3_6_0_clk_regs,
      driven by clkbuf_3_6_0_clk_regs at (47.6, 119.1)
    78.0 ps slew at long_ingest.wr_addr[2]$_DFF_P_/CLK (SS, placement)

flow/cts_post.tcl now moves each such flip-flop to the nearest leaf net
below its trunk. Two were moved, and the worst clock-pin slew after repair
fell from 78.0 to 35.8 ps at SS. The flip-flops, clock gates and tree
buffers are also held FIRM while the repair buffers are legalized after
the tree and after global routing, so that the sinks keep the places the
tree was built for.

======================================  ============  ============
Clock tree step (SS, placement)         Before fix    Run 8
======================================  ============  ============
flip-flops on trunk nets                2             0
worst clock-pin slew                    78.0 ps       35.8 ps
hold buffers after the tree             7,978         7,951
setup after repair                      -0.67 ps      -0.67 ps
hold after repair                       +12.57 ps     +12.57 ps
======================================  ============  ============

Global route
============

The repair after global routing keeps 20% of slew and capacitance in hand
(flow/grt_pre.tcl), for the three data pins over 0.32 ns after routing in
run 7. A first trial also raised the hold margin there from 15 to 25 ps;
it found 13,315 endpoints and inserted a buffer for each, about 2,000 in
ten minutes, and was stopped. The margin stays at 15 ps. The stage then
gave no overflow::

    M2   749843   362307   48.32%   0 / 0 / 0
    M7   630688     4387    0.70%   0 / 0 / 0
    Total            23.49%   0 / 0 / 0
    [INFO RSZ-0032] Inserted 483 hold buffers.
    global route report_wns    wns max -3.31
    global route report_tns    tns max -9.28

against -22.54 and -124.73 ps in run 7. The worst hold path there was
in_l_data[4] into long_ingest.edge_data[4] at +11.95 ps (FF).

Detailed route, ECO and sign-off
================================

Detailed routing took 80 minutes on eight threads and ended with no
violation after 6 iterations (32,890, 3,602, 2,229, 41, 6, 6, 0). The ECO
then read the parasitics of its own extraction session::

    [INFO FLW-0980] Before the ECO: setup -15.61 ps, hold 7.43 ps
    [INFO FLW-0981] 16 cells to SLVT for setup, 0 cells to LVT for hold
    [INFO FLW-0980] After the swaps: setup 9.99 ps, hold 7.43 ps
    [INFO FLW-0982] 0 hold buffers inserted

No endpoint missed hold, so the ECO added no cell and routed nothing
again. To exercise the insertion, the same ECO ran on a copy of the routed
database with the hold target raised to 12 ps (``PRACH_ECO_HOLD_TARGET``,
variant ``ecodemo``, not used for sign-off)::

    [INFO FLW-0982] 57 hold buffers inserted
    [INFO FLW-0980] After the hold buffers: setup 9.99 ps, hold 12.00 ps
    max displacement           17.9 u
    [INFO FLW-0983] 96 nets routed again

Only the new cells moved in legalization, and only the 96 nets that they
cut lost their wires. The router then started on the whole database with
those nets' guides::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        Completing 40% with 162 violations.

At that point the trial held 35.6 GB on four threads while the sign-off
run was about to start beside it, and it was stopped. Whether the router
closes those nets without a marker is therefore not shown. Run 7's trial
reported two million violations in its first pass, against 162 at 40% of
this trial's first pass, which supports the diagnosis of the dropped
patches.

``make signoff`` ran from a clean checkout at commit 536ae06 on the kept
stages, with ``--record``. Every check passed except lock, which is not
applicable in a checkout that has no locked copy beside it (``signoff
lock`` passes in the project). The figures of the run, and the project's
own checks:

===============================  ===========================  ===========================
Item                             Run 7                        Run 8
===============================  ===========================  ===========================
setup slack, SS                  +0.04 ps                     +9.99 ps (func), +96.5 (shift)
hold slack                       -7.6 ps FF, -1.3 ps SS       +7.43 ps FF, +12.1 ps SS
static drop                      VSS 2.509%                   1.46% (10.2 mV)
clock-pin slew, TT               79.1 ps                      31.9 ps
clock skew at port registers     37.9 ps                      27.3 ps (limit 47)
data pins over 0.32 ns, SS       3                            0
router markers (sign-off)        10,671                       0
DRC markers, judged rules        33,813                       0
shapes missing from the GDS      11                           0
crossings without an entry       4,714                        0
power, workload                  186.4 mW                     186.5 mW
idle over sustained cell power   10.3%                        10.6%
SLVT share                       7.3%                         7.3%
cell area                        15,483 um2                   15,513 um2
scan shift                       48 chains pass               48 chains pass
read latency, every macro role   not measured                 1 cycle, RTL and netlist
===============================  ===========================  ===========================

Power, drop and every path through a macro rest on typical-only macro
views and are estimates. The known risks of the requirements, read from
the final database at SS with extracted parasitics (``make report-risks``):

=============================================  ==========================================
Risk                                           Worst figure of run 8
=============================================  ==========================================
correlator's 128-bit read from two macros      +247.0 ps into long_bins pair 2's second
                                               macro, +337.8 ps out of pair 3's first
delay-line macros into the butterflies         +530.2 ps out of head stage 1, bank 0
root gates in front of the SRAM reads          +433.4 ps at the long path gate's enable
SLVT share                                     7.3% of cells, limit 32%
=============================================  ==========================================

check-scan first failed on run 8: hold repair had put ten buffers on
scan_in[46], and the trace followed only eight between two stages. It now
follows 32 and shifts every chain.

Continuous integration
======================

CI took about 28 minutes in the last landing. The flow to a placed
database is its longest branch (26 minutes here), and about 9 of those
minutes went to the flow's metric reports (for example 3 minutes 14
seconds for the resize step, of which 40 seconds were repair and
estimation). CI now sets SKIP_REPORT_METRICS = 1. A clean-clone run of
.ci/run took 21 minutes 23 seconds while detailed routing ran beside it on
eight threads, and its placed database had the same checksum as the flow's
(3_5_place_dp a256960118a7364f94cf), so the design that CI checks is
unchanged.
