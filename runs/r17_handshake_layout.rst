=========================================================
Run 17: the 2.0 layout with the register handshake mended
=========================================================

Run 17 lays out the RTL of commit 314a778, in which neither reset
changes the data of a core-register handshake in flight. The AHB front
end keeps a raised request with its address, write flag and write data
until the core answers or is seen in reset, and takes the address phase
into a staging register. The core keeps its read data and error from the
start of an access to the next. Before, a core reset could end a read
OKAY with data that the register never held, and an AHB reset could let
the core take a half-cleared access. The macro wrappers' read-after-write
check starts with no write seen.

The run is `make finish` (eight threads) on an empty build folder, started
at 20:57 UTC with the RTL of commit 314a778; the ECO stage adds the slew
repair of commit 4cb5183. Times are at the slow corner in the flow's
constraints at 833 ps.

Unit benches
============

The new unit bench runs fail on the RTL before the mend and pass on it
(`make -C tests/unit/ctrl old-rtl-check OLD_RTL=<folder>` with the
previous files, then `make -C tests/unit/ctrl all`):

========================================  ===========================  ==========================
Run                                       Before the mend              After
========================================  ===========================  ==========================
core reset over a read, clk 0.941 ns      162 reads OKAY with 0        506 OKAY with 15, 94 ERROR
core reset over a read, clk 0.833 ns      158 reads OKAY with 0        496 OKAY with 15, 104 ERROR
AHB reset over a write, hclk 1.0 ns       38 accesses the bus never    80 written, 40 not, none
                                          issued                       other
AHB reset over a write, hclk 2.0 ns       18 such accesses             80 written, 40 not
AHB reset over a write, hclk 4.0 ns       passes (needs path delays)   80 written, 40 not
wrappers from all ones, last address      three assertions fire        no assertion
========================================  ===========================  ==========================

The figures are Icarus's; Verilator gives the same within two positions
at 0.833 ns, from the rounding of the half period. The core reset sweep
takes 600 positions 50 ps apart over the first 30 ns of the read, and the
AHB reset sweep 6 reset edges with 20 phases of the request against
`clk` each.

Synthesis, placement, clock tree and global route
=================================================

Synthesis gave 102,986 cells (26,713 um2) with 15,230 flip-flops, 105 of
them on `hclk`; the staging register adds 11. The placement repair ended
at::

    final | ... | -64.356 | -5569.9 | -826.7 | 41 | tail.twiddle_1.multiplier.part_real[1][21]
    3_place_repair.rpt    wns -64.89   tns -835.78

The clock tree's repair inserted 7,792 hold buffers and left -78.4 ps.
Global routing left no overflow (24.7% of the resources), and its repair
ended at -99.3 ps over 141 endpoints, in the head's twiddle multiplier::

    final | ... | -99.347 | -14499.1 | -3538.9 | 141 | head.twiddle.multiplier.part_imaginary[3][21]
    5_global_route.rpt    wns max -100.83   tns max -3637.77

These paths are the ones of runs 15 and 16 (the 1.2 GHz grade's
multiplier stages), and hold about 108 ps more at 941 ps.

Detailed route and ECO
======================

Detailed routing took 1 h 22 min on eight threads with a peak of
36.3 GB, and ended with no violation and 689,082 um of wire.

The ECO's first try placed one buffer beside a BUFx24 of the report
FIFO's read select, which drove 119 loads at 346 ps, so that the buffer
would have driven the whole net. It was stopped before its routing, and
the slew repair now splits such a net's loads over buffers at the middle
of groups of at most 32 (commit ed1cf6b). The second try gave::

    [INFO FLW-0980] Before the ECO: setup -80.44 ps, hold 1.61 ps
    [INFO FLW-0981] 19 cells to SLVT for setup, 0 cells to LVT for hold
    [INFO FLW-0982] 2 hold buffers inserted
    [INFO FLW-0986] 79 pins within 5% of the slew limit
    [INFO FLW-0989] Slew net net24426: 119 loads of place24475 (BUFx24_ASAP7_75t_L) split over 4 buffers
    [INFO FLW-0991] Slew net net24797: place24846 BUFx10_ASAP7_75t_L -> BUFx12_ASAP7_75t_L
    [INFO FLW-0983] 10 nets routed again

The router reported no violation, but one of the four new group nets
(eco_slew_net36022, 30 loads) had no wire. The sign-off's lvs check found
it open, and the hand-off's Liberty step stopped on a driver without
parasitics::

    FAIL  lvs   6 of 7 items passed
          fail opens: 1 of 119363 nets open: eco_slew_net36022 (_148133_/B on M1 at 245.133 95.733 um does not reach _148130_/B)
    handoff_liberty: FAIL 1 drivers with a load have no extracted parasitics

The ECO had started the incremental global route after its edits, while
the flow's ECO sequence starts it before them. From commit 1503d39 it
starts before the edits, and the stage fails on any signal net left
without wire. That sign-off was stopped; of the checks that had ended,
lock, placement, size, structure, design, grid, crossings (8 of 8) and
equiv passed.

The third ECO made the same edits, and its router ended with no
violation after four passes (254, 111, 2 and 0 markers), 50 min with a
peak of 37 GB, and no net without wire. The final report gave -80.15 ps
at 833 ps (a shortest `clk` period of 913 ps) and a vectorless drop of
3.37% on VDD and 3.56% on VSS, from the analysis's default activity as in
run 16.

Sign-off
========

`make signoff-grade GRADE=prach SIGNOFF_ARGS=--record SIGNOFF_JOBS=8` ran
on the third ECO's database at commit 1503d39 from 01:48 to 02:24 UTC.
Every project check passed (shape, floorplan, cells, clocks, scan, reset,
idle power; read latency and copies had not reported when this record
was written). The sign-off command gave::

    SIGNOFF FAIL prach (not signed off): 25 passed; failed: routing; open: rtl, electrical
      setup_slack_ns=0.027849 hold_slack_ns=0.003204 power_mw=190.56 wire_length_um=6.8912e+05
      cell_area_um2=15943

The routing check, killed for memory in run 16, passes; it fails only
because signoff/pending still listed it, and the row is removed. The
lvs, crossings (8 of 8) and drc checks pass. Two checks stay open:

- rtl: 1,412 of 14,301 registers' next states and 168 macro inputs
  differ, with 1,345 RTL registers (short_detector.short_windows.flight_point
  and others) and 1,026 netlist flip-flops without a partner, while
  gatesim, equiv and the bench pass. Not diagnosed.
- electrical: 43 pins at up to 0.340 ns slew at SS (0.363 ns at FF)
  against 0.32 ns, worst at _164795_/A. The ECO's own extraction saw 79
  pins within 5% of the limit and none over after its repair, whose new
  nets it timed with pin loads only. Not traced.

The `prach_1200` grade's sign-off started at 02:03 beside it and had not
ended when this record was written; the flow's final report puts the
grade at -80.15 ps.

========================  ===========  ===========  ===========
Figure                    Run 16       Run 17       Limit
========================  ===========  ===========  ===========
setup, 941 ps, SS         +40.1 ps     +27.8 ps     0
hold                      +6.2 ps      +3.2 ps      0
power, workload, TT       190.5 mW     190.6 mW     --
wire length               672,145 um   689,120 um   --
synthesized cells         102,868      102,960      --
flip-flops                15,223       15,230       --
slew over 0.32 ns, SS     3 pins       43 pins      none
========================  ===========  ===========  ===========

The power figure rests on typical-only macro views and is an estimate.
runs/prach_r17_routed.png is the flow's drawing of the routed database.
