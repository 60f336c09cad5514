=====================================================
Run 11: release 1.1 routed, its timing read, refolded
=====================================================

Run 11 took the release 1.1 ECO of run 10 through detailed routing with a
changed routing step, read its extracted timing, found the floor's fold too
deep for the clock period, changed the 1.1 RTL and made the ECO again from
the new patch. Every stage is a target of ``mk/eco.mk`` (``make
eco-route``, ``make eco-repair``) on eight threads, from commit cde86c4 for
the first layout and 377bf08 for the second.

1. Routing in rounds that keep their wires
==========================================

Run 10's rounds each routed all their nets from the start, so a round that
released one held net repeated the whole work (4,088 markers at the third
round's first pass). From this run on, every round stops after 12 passes
and its wires are copied back in any case. The next round routes only the
nets named in a marker left, with the held nets among the markers' sources
released; every other net keeps its wire of the earlier round and is held
as special wiring. Six rounds at most; a round that leaves markers with no
net among their sources stops the stage.

The first layout (run 10's patch, 1,999 changed nets) routed to 0 markers
in three rounds, 67 minutes in all::

    [INFO FLW-0994] Round 1 left 371 markers: 225 routed nets again, 180 held nets released: ...
    [INFO FLW-0994] Round 2 left 5 markers: 3 routed nets again, 4 held nets released: _006198_ _014337_ _035377_ net14156
    [INFO FLW-0989] 1999 ECO nets and 184 released nets routed, no router marker left

=========================  ===============  ===============  ===============
Item                       Round 1          Round 2          Round 3
=========================  ===============  ===============  ===============
nets routed                1,999            405              7
passes                     12 (limit)       12 (limit)       6
markers, first pass        3,725            2,586            186
markers at the end         371              5                0
wall time                  34.6 min         22.7 min         3.7 min
peak memory                14.8 GB          11.9 GB          8.2 GB
threads                    8                8                8
=========================  ===============  ===============  ===============

The 184 released nets are unchanged nets of the 1.0 layout whose wires
blocked a new pin; five of them are clock leaves of the detector and
configuration gates (released in round 1, as in run 10).

2. Timing of the first layout
=============================

``eco/eco_extract.tcl`` extracted the routed database in a session of its
own, and the repair stage read it at both corners::

    [INFO FLW-0980] Patched and routed: setup -839.89 ps, hold -4.42 ps

and then stopped in its first swap pass with STA-2201 (``get_property`` on
a timing path), so no repair ran on this layout. An own session with the
same database, SDC and SPEF gave, at the slow corner (worst endpoint of
each register group, 1.0 met every one of them, WNS +9.99 ps in run 8)::

    -839.9  32 long_detector.root_limit
    -462.7  32 short_detector.root_limit
    -333.0   1 registers.response_error
    -296.7   8 registers.long_thr
    -263.0  32 registers.response_rdata
    -241.2   9 registers.long_ncs
    -227.4  16 registers.busy_low
    -111.5   1 registers.configured
     -94.6   1 registers.long_enable
     -49.6  14 short_detector.partial_1
     -40.7  31 long_detector.root_mean
    tns max -65691.17

Two causes, read from the paths:

- The fold of run 10's RTL chose between T and FLOOR - 1 in the cycle that
  starts a root. The limit's selection by the head buffer arrived at
  1,230 ps (through the 1.0 start path's fanout buffers), and the 32-bit
  compare with FLOOR (a chain of ten MAJx2), the select's fanout to 32 bits
  and the multiplexer followed it: 2,043 ps at root_limit[26] against a
  required 1,203 ps. No cell swap or buffer recovers 840 ps; the RTL had
  to change.
- The patch hangs its new gates on 1.0 nets that ABC proved equal (2,829
  reused nets), with no buffer between. Old drivers now carry the new
  loads: front_end.core_address[0] drives 59 loads at 610 ps slew
  (clock to QN 286.8 ps), and 1.0 endpoints that the patch never changed,
  such as the THR, NCS and busy registers, miss by up to 297 ps. The
  response_error path (-333 ps) is the same load on core_address[0] ahead
  of the new error decode.

Hold at the fast corner was -4.42 ps on a scan input in the long detector
and -1.72 ps on core_address[6] (hclk), both on nets that the patch
loaded or rerouted.

3. The fold off the start path
==============================

The 1.1 RTL now folds the floor in during the two cycles after a root
starts (Terek-PRACH Specification, section 11.2): the limit loads T at the
start as in 1.0, the next cycle compares FLOOR with it in two halves of 16
bits into flags, and the cycle after loads FLOOR as the limit when FLOOR is
greater and sets the root's floor flag, which turns the window test into
P >= limit through an equality term. The first window test reads the
limit four cycles after the start (short format) and six (long format);
an assertion in each detector stops a run that reads it while the fold is
pending, and ``make test-eco-fold-assert`` shows it firing on a copy whose
fold starts two cycles late. On the patched copy: design 14 of 14, bench
16 of 16, coverage 3 of 3 (lines 99.1%, branches 98.8%) and mutants 2 of 2
(all 86.7%, control 100.0%, by the design's own bench).

One survivor lies in the new logic: short_detector.detection_floor[3]
stuck at 1 in the low half's compare. It changes a detection only when the
floor lies at most 7 below T with bit 3 clear and a window maximum lies
between the floor and T; the floor cases set floors from window maxima,
and no case plants a maximum that close under T. A better test is open.

4. The second layout
====================

The changed RTL went through the same stages (``make eco-route`` at
commit 377bf08, on an empty eco11 folder from synthesis on)::

    endpoints matched       28765
    endpoints changed       397
    endpoints undecided     0 (taken as changed)
    old nets reused         3887 of 4596 candidates, 709 refuted, 0 undecided
    cells to add            2008 (1931 gates, 77 flip-flops)
    [INFO FLW-0970] 2008 cells added, 397 endpoints reconnected
    [INFO FLW-0973] 1237 dead cells removed
    max displacement           15.4 u
    [INFO FLW-0974] 3208 nets to route, 1237 nets removed

More endpoints change than in the first layout: the short format's
detection (``test_detect``) now carries the floor flag, and it enables the
result queue (204 flip-flops), the record and the detection count. The 13
fold flip-flops each went on the nearest leaf of the detector gate (0.2 to
3.6 um from the leaf's driver), the 64 floor registers on leaves of the
configuration gate. Routing closed in three rounds:

=========================  ===============  ===============  ===============
Item                       Round 1          Round 2          Round 3
=========================  ===============  ===============  ===============
nets routed                3,208            448              4
passes                     12 (limit)       12 (limit)       4
markers, first pass        5,198            2,365            47
markers at the end         364              2                0
wall time                  31.7 min         21.6 min         1.9 min
peak memory                17.5 GB          16.1 GB          6.1 GB
threads                    8                8                8
=========================  ===============  ===============  ===============

::

    [INFO FLW-0989] 3208 ECO nets and 201 released nets routed, no router marker left

Extracted and timed before any repair (own session, slow corner), 2,694
endpoints miss setup, the worst by 577.3 ps::

    -577.3  64 short_detector.record_data
    -512.5   1 registers.response_error
    -369.5 1024 reports.entry
    -345.4  16 registers.long_thr
    -309.0  31 long_detector.root_limit
    -288.9 204 short_detector.short_windows.result_queue

The limit's path no longer holds a compare: from the 1.0 start logic it
passes a NOR2, a buffer, an OAI21 and an AO21, but the OAI21x1 drives
31.9 fF (409 ps slew) and the AO21x1 29.0 fF to a 1.0 flip-flop some way
off. The worst path starts at core_reset.late, whose QN now drives 59
loads at 835.6 ps slew, since the new flip-flops' synchronous resets hang
on it directly, and ends through an x1 NOR2 driving 24.5 fF. Both are the
second cause of section 2 and the patch's own weak drivers, which the
repair stage is to mend: every 1.0 net that gained loads gets a buffer in
front of the new loads, and the patch's own cells are sized and buffered
with every 1.0 cell held.

5. Repair
=========

``eco/eco_repair.tcl`` was rewritten in this run: it times both corners
on the extracted parasitics after each step, puts a buffer in front of
the new loads of every 1.0 net that gained them (clock and scan-enable
nets left as they are), swaps cells of failing paths to their SLVT twins,
then sizes and buffers only the patch's own cells with every 1.0 cell
held, adds delay cells for hold, legalizes only the new cells and routes
only their nets.

On the first layout (run 10's RTL, in a copy of its database) the
isolation buffers and swaps brought every 1.0 endpoint back to its setup
and hold; the 64 limit endpoints of the start-cycle fold stayed failing
(-455 ps), as section 2 expected::

    [INFO FLW-0921]   slow setup clk          WNS   -455.09 ps  TNS   -17328.57 ps     64 failing
    [INFO FLW-0922]   1.0 endpoints missing setup: 0

On the second layout the stage ran to its patch repair::

    [INFO FLW-0937] 31 isolation buffers for 859 nets with new loads
    [INFO FLW-0921]   slow setup clk          WNS   -252.82 ps  TNS   -13455.48 ps    223 failing
    [INFO FLW-0921]   fast hold  clk          WNS     -9.26 ps  TNS       -9.26 ps      1 failing
    [INFO FLW-0940] 396 cells to SLVT for setup
    [INFO FLW-0921]   slow setup clk          WNS   -114.86 ps  TNS    -1869.24 ps     32 failing
    [INFO FLW-0922]   1.0 endpoints missing setup: 0
    [INFO FLW-0922]   1.0 endpoints missing hold: 0
    [ERROR RSZ-3006] Failed to insert buffer before loads for net eco__005853_

The patch's own repair stopped there: repair_design tried to buffer a new
net whose load is the scan input of a new floor register
(registers.short_floor[10]), which the stage had held with the 1.0 cells.
The 32 endpoints left at -114.9 ps were not listed before the stop. The
fix (hold new flip-flops' scan inputs out of the held set, or leave such
nets to the delay-cell step) is not made.

A later version of the stage (the committed eco/eco_repair.tcl) ran to
its end on the copy of the first layout, on four threads, in 43.9 min, of
which the reroute took 39.4 min (four rounds of 56, 10, 7 and 2 nets, 0
markers, 8.7 GB peak). It reads the change lists without dropping the
escapes of bus names, which had held the 64 floor registers with the 1.0
cells and caused the RSZ-3006 stop above; it isolates only nets that break
a limit or carry the most new loads on a 1.0 path within 5 ps of failing
(19 buffers, BUFx4 above 16 new loads, next to the driver), swaps the
scan-enable driver that the new flip-flops overloaded to SLVT, and adds 9
HB1xp67 delay cells. Slack on its own extraction of the result (clk; hclk
meets setup by 1,415 ps and more)::

    step                 slow setup          slow hold   fast setup   fast hold   1.0 misses (setup/hold)
    start                -839.9 / -65,691    -4.42       -39.6        -1.23       140 / 2
    isolation            -752.8 / -35,916    -4.42       +6.4         -1.23       0 / 2
    SLVT swaps           -515.9 / -20,914    -4.42       +88.5        -1.23       0 / 2
    delay cells          -517.3 / -21,992    +10.29      +86.5        +2.52       0 / 0
    rerouted, extracted  -523.2 / -24,013    +9.23       +82.9        +1.92       0 / 0

Every 1.0 endpoint meets setup and hold at both corners and no pin breaks
a slew, capacitance or fanout limit; the 64 endpoints left are the
start-cycle fold's, which the second layout's RTL removes. This version
has not run on the second layout. Its reroute is slow because every marker
lies in the address-decode cluster, where the patch hangs 22 to 53 loads
on each of about seven 1.0 nets; isolating them when the patch is applied,
before its own routing, would take most of that work out of this stage
(not written).

6. Not run
==========

Hold repair, fill, GDS, the hand-off views, the prach_eco sign-off and the
project checks on the ECO database were not run on either layout, so
release 1.1 is not signed off. The setup cost by path group, power, drop
and the idle ratio of the ECO are not measured. The frozen exceptions in
signoff/prach_eco.frozen.toml still list the first layout's cells and must
be rewritten (``make eco-frozen``) from the second layout's change lists
once the repair runs through.
