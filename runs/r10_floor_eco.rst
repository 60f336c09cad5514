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

ROUTING_RESULTS

4. Timing repair, fill and GDS
==============================

REPAIR_RESULTS

5. Sign-off
===========

SIGNOFF_RESULTS

6. Not checked
==============

NOT_CHECKED
