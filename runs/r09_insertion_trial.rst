=======================================================
Run 9: cell insertion routed on the 1.0 layout
=======================================================

Run 9 repeated the hold-buffer insertion of the 1.0 timing ECO on the
1.0 routed database (base results: 5_3_fillcell.odb, 5_route.sdc and
5_4_eco_input.spef at both corners) with the hold target at 12 ps, and
routed the cut nets with the new routing step, eco/route_changed.tcl.
It runs as ``make eco-trial`` (mk/eco_trial.mk) through the flow's
environment, writes only below build/eco/trial, and ran on four router
threads. The insertion matched the demonstration of run 8 line for
line::

    [INFO FLW-0980] After the swaps: setup 9.99 ps, hold 7.43 ps
    [INFO FLW-0982] 57 hold buffers inserted
    [INFO FLW-0980] After the hold buffers: setup 9.99 ps, hold 12.00 ps
    [INFO FLW-0983] 96 nets routed again

1. Why the router took the whole die
====================================

Run 8 recorded the demonstration as stopped for memory. Its log
(ecodemo/5_4_eco.log) shows that the router stopped by itself, 9
minutes into its first pass, on a pin of a net the ECO never touched::

    [INFO DRT-0157] Number of guides:     1031399
    [INFO DRT-0184] Done with 479956 vertical wires in 10 frboxes and 333371 horizontal wires in 6 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 40% with 162 violations.
        elapsed time = 00:09:11, memory = 34444.74 (MB).
    [ERROR DRT-1231] Pin reports.entry\[2\]\[53\]$_DFFE_PP_/SE does not have access point

The guides were not written by ``global_route -end_incremental``. The
routed database already holds the 1.0 global route of every net
(1,031,102 guides on 117,734 nets in 5_3_fillcell.odb), and a
``-start_incremental`` and ``-end_incremental`` pair with no edit
leaves that count as it is. After the insertion the database holds
1,031,399 guides on 117,783 nets, the figure the router read, and
track assignment then placed about 813,000 wires for all of them.

Every signal net with two pins or more has a wire, which the router
takes as initial routing. Its first three passes tile the whole die
whatever changed, and the router's source shows that in these passes
each tile rebuilds every routed net that crosses it. That is the work
of a full route, and the memory too: 34.5 GB at 30% of the first pass
on four threads, against a peak of 35.0 GB for the whole 1.0 route on
eight (the router's own figures).

The router's source raises DRT-1231 when none of a pin's access points
lies in the tile working on it. The SE pin is on net17760, a 42-pin
scan-enable net that the ECO left alone. A routed net's pins are found
at its wire ends, while the access points are computed afresh in the
ECO's session, so an untouched pin can meet this in any tile. That
reading comes from the source and was not reproduced. The remedy in the
tool notes (destroy the failing nets' wires and run again) would repeat
the whole-die passes for each new failing pin, so it was not taken.

2. The routing step
===================

eco_route_changed takes the names of the nets whose pins changed and a
work folder. It writes the DEF and the database's guides, and routes in
a scratch OpenROAD session of its own. There every other net becomes a
special net whose segments, vias and patches are special-wire boxes,
which the router keeps fixed, and only the listed nets are routed. Their
new wires are then encoded into the ECO's database, and no other net's
wire is written. In run 9's first round::

    [INFO FLW-0986] 117718 nets held as special wiring, 96 nets to route
    [INFO DRT-0157] Number of guides:     671
    [INFO DRT-0184] Done with 286 vertical wires in 10 frboxes and 231 horizontal wires in 6 frboxes.

Three findings of the trial shaped the step:

* Incremental global routing gave no guide to 8 new nets whose pins lie
  in one gcell, and the router does not route a net without guides.
  Those nets get the gcells over their pins on M1 to M3.
* A held wire can run over a new cell's pins. The first full trial ended
  after all 64 passes with two M2 shorts at the pins of eco_hold26731 and
  eco_hold26739, each against a held net the router could not move. The
  first round therefore stops after 10 passes, and a held net in a
  marker left then loses its wire and is routed in the next round. Run 9
  released two nets, _001058_ and _019705_, and its second round ended
  clean at the fourth pass (87, 6, 1, 0).
* A second ``detailed_route`` in the same session stopped with DRT-0218
  (guide not connected to design) on the released nets. The router
  keeps its pin access from one run to the next, and the first run had
  given those pins none, which is the likely cause. Each round is
  therefore a session of its own.

Two other settings were tried and left out: a global route made in the
scratch session saw none of the held wires (0% resource reduction) and
gave 176 markers after the first pass against 87 with the database's
guides, and MALLOC_ARENA_MAX=2 left the memory at 11 GB after the first
pass while doubling its time.

3. Results
==========

The routing check of the sign-off command ran afresh on trial.odb, with
a copy of the configuration (build/eco/trial/trial.toml)::

    PASS  routing      7 of 7 items passed, 619 s

with 0 rule violations, 0 shorts and 0 of 117,814 signal nets open.
The trial's session compares the raw data of every untouched wire with
the start database::

    [INFO FLW-0955] 117693 untouched wires kept, 0 changed, 2 released

That check was seen to fail once, on the 1.0 database with one wire
destroyed (FLW-0956 names _000001_). A comparison of the NETS sections of
two DEFs, written from 5_3_fillcell.odb and trial.odb, also found the
same routing on all 117,716 nets outside the 41 changed ones (39 cut, 2
released). The figures before and after, the first from run 8's log:

===============================  ==========================  ==========================
Item                             Run 8 demonstration         Run 9
===============================  ==========================  ==========================
guides read by the router        1,031,399                   671, then 701
wires in track assignment        813,327 (first pass)        517, then 538
pin access                       8 min 32 s                  2 min 57 s, then 3 min 15 s
router memory, peak              34.5 GB, not finished       12.4 GB (scratch session)
ECO session beside it            in the router's figure      5.4 GB
router time                      stopped after 18 min        16 min, then 14 min
whole trial                      not finished                32 min 33 s, and 10 min check
threads                          4                           4
nets routed                      all, from the 1.0 guides    96 cut nets and 2 released
router markers at the end        162 at 40%, DRT-1231 stop   0 (router), 0 (sign-off)
untouched wires changed          not known                   0 of 117,693
===============================  ==========================  ==========================

Both processes together peaked at 17.8 GB. Most of the scratch
session's memory comes in the first whole-die pass, which raised it from
3.2 to 10.9 GB for 96 nets. A 4-net test on the 1.0 database, which
routed net17760 itself without DRT-1231 and then passed the same routing
check, peaked at 4.4 GB.

The thread count hardly moves the memory. The second round's inputs,
routed again on eight threads with other jobs holding the load average
near 15, gave the same passes (87, 6, 1, 0) in 9 min 29 s against
14 min 2 s on four, at 12.9 GB against 12.3 GB. The release 1.1 ECO
should therefore route on eight threads and budget 13 GB for each
scratch session, plus the session that calls it (5.4 GB in the trial,
which also holds both corners' parasitics).

4. Not checked
==============

Timing was not read on the routed trial: the slack lines above use the
1.0 parasitics with pin loads on the new nets. The DRC deck, LVS and the
GDS were not run on trial.odb. The held clock nets carry a non-default
rule, and whether the scratch router kept that rule's spacing to them
was not checked. The sign-off check notes that it holds such nets to
the LEF's spacing only. The demonstration was not run again, so its
column is from run 8's log. The trial inserted 57 cells, not the 100 to
1,000 of the release 1.1 patch.
