==================================================
Run 10: release 1.1, the detection floor as an ECO
==================================================

Run 10 made release 1.1 (Terek-PRACH Specification, section 11) as a
functional ECO on the release 1.0 routed database. The 1.0 RTL, scripts and
database were rebuilt unchanged, the RTL patch and the test patch were
applied to a copy (``make eco-tree``), and the copy was synthesized with the
1.0 settings (``make eco-synth``, 1_2_yosys.v of the flow variant eco11).
Every stage below is a target of ``mk/eco.mk`` and keeps a content stamp,
so ``make signoff-eco`` rebuilds it from committed files on an empty build
folder.

1. The patch, register by register
==================================

``eco/find_patch.py`` compares the new synthesized netlist with the 1.0
one. Synthesis maps both through ABC, which restructures the whole netlist,
so a gate-for-gate match flagged 8,293 registers as changed. The comparison
is therefore functional. Both netlists are flattened to gates in Yosys with
every flip-flop, clock gate and macro cut into ports named INSTANCE.PIN, and
ABC's multi-output miter, ``fraig`` and ``&sat -a -z`` decide each register
input, macro input and output port. The six flip-flops that synthesis left
unnamed are paired by their next-state function on 16,384 random and
biased patterns first::

    endpoints matched       29051
    endpoints changed       111
    endpoints undecided     0 (taken as changed)
    old nets reused         2829 of 2878 candidates, 49 refuted, 0 undecided
    registers added         84
    cells to add            1335 (1271 gates, 64 flip-flops)

The 111 changed endpoints are the two roots' limits (64), the read data and
error of the configuration registers (33) and the AHB front end's address,
write flag, response and two state bits (14), which now map 0x040 and
0x044. Random patterns alone had missed the front end's changes, which
show only at those two addresses. Of the 84 registers that only the new
netlist names, 64 are the floors. The other 20 (short-window result and
stage-3 entries) feed no changed endpoint, since the 1.0 synthesis had
merged them, and are not created; sign-off's equivalence check pairs merged
registers. The changed cones are copied from the new netlist, except where
ABC proves a net equal to a net of the 1.0 netlist, which is then taken from
the routed database (2,829 nets).

2. Into the routed database
===========================

``eco/eco_apply.tcl`` reads the 1.0 final database, removes the fillers,
creates the patch's cells and nets, reconnects the 111 endpoints and
removes the gates left without a load, following only cells behind nets
that the patch changed::

    [INFO FLW-0970] 1335 cells added, 111 endpoints reconnected
    [INFO FLW-0973] 488 dead cells removed
    max displacement           14.2 u
    [INFO FLW-0974] 1999 nets to route, 488 nets removed

Each new cell starts at the mean place of its placed neighbours, and only
new cells are legalized, every other cell being locked. The 64 floor
flip-flops became scan flip-flops (SDFHx1), each on the nearest leaf of the
configuration gate's tree (1.0 to 16.3 um from the leaf's driver), and each
went into the chain just ahead of the nearest old flip-flop on that leaf.
The chains were traced on the patched database: 48 chains, 13,417 scan
flip-flops, longest 298 (limit 350). No detector register is added,
because the floor is folded into the root's limit (review case E5).

3. Routing
==========

The 1,999 nets whose pins changed were routed by ``eco_route_changed``
(run 9) on eight threads, every other net held as special wiring.

The first round routed the 1,999 nets with a limit of 10 passes. Its
markers fell from 3,725 to 384, and 179 held nets among their sources
were released, five clock leaves of the detector and configuration gates
among them::

    [INFO FLW-0986] 116605 nets held as special wiring, 1999 nets to route
    [INFO DRT-0199]   Number of violations = 3725.  (passes 0 to 9: 3725, 1600,
        1403, 672, 517, 483, 425, 390, 386, 384)
    [INFO FLW-0979] 384 markers left, 179 held nets among their sources

The second round routed 2,178 nets without a pass limit. Its markers fell
to 1 by the ninth pass, then moved between 1 and 28, and the round ended
after all 64 passes with one M2 short against the held net _092139_::

    3953, 1323, 1131, 153, 32, 10, 6, 6, 1, 1, ... 1, 3, 1, ... 4, 4, 28, 9, 9, 8, 8, 4, 4, ... 1
    [INFO FLW-0994] Round 2 left 1 markers, released 1 nets: _092139_

The third round, 2,179 nets from the start again, began at 4,088 markers
and was stopped at its first pass, so the ECO database is not routed.

===============================  ==========================  ==========================
Item                             Round 1                     Round 2
===============================  ==========================  ==========================
nets routed                      1,999                       2,178
nets held as special wiring      116,605                     116,426
pin access                       10 min                      5 min
passes                           10 (limit)                  64, no limit
markers at the end               384                         1
wall time                        39 min                      77 min
peak memory                      15.0 GB                     15.9 GB
threads                          8                           8
===============================  ==========================  ==========================

The second round's late passes are the router's stubborn-tile passes,
which sweep the whole die with the 116,426 held nets in it, and they took
from seconds to over ten minutes each. After its ninth pass the round
gained nothing, and each round routes all its nets from the start again,
so the third round repeats the whole work for one released net. The
routing step was changed after it:
every round now stops after 12 passes and releases the held nets among
the sources of the markers left, up to five rounds, and only a round that
finds no held net to release runs without the limit, since a further
round costs its pin access (5 to 10 minutes) where a late stubborn pass
cost up to ten. The changed step has not run yet.

An earlier attempt, with the release step of the first version of the
routing step, stopped in its second round with DRT-0218 (guide not
connected to design) on the released nets. The router kept its pin access
from the first detailed route of the session, and each round now runs in a
session of its own (run 9).

4. Timing repair, fill and GDS
==============================

Not run. The repair stage (``eco/eco_repair.tcl``) extracts the routed
database in a session of its own, swaps cells of failing setup paths to
their SLVT twins, then may resize and buffer only the patch's own cells,
with every 1.0 cell held, and puts a delay cell in front of each endpoint
that still misses hold. The final stage then fills, reports and streams
the GDS as in 1.0. Neither has run on the ECO database.

5. Sign-off
===========

Not run on the ECO database. On the patched copy, ``signoff run
signoff/prach_eco.toml --only design,bench`` passes (14 and 16 items), and
coverage and mutants pass on the patched RTL (29 of 30 and 20 of 20 with the
probe runs). The release 1.0 configuration was signed off again on its
rebuilt database at commit d930bc9: SIGNOFF PASS, 29 passed, record 22 of
22, and every project check passed.

6. Not checked
==============

Timing of the patched database, the setup cost by path group, hold, power,
drop and the idle ratio were not measured, and the equivalence, frozen and
goals checks of the 1.1 configuration were not run. The floor logic lies in
the configuration unit and beside the two detectors' limit registers, away
from the tail's twiddle multipliers, but no timing report shows that yet.
The 20 registers that only the 1.1 synthesis names are not created; that
the equivalence check pairs them as merged registers is expected and not
shown. The frozen exceptions are written from the patch's lists alone.
