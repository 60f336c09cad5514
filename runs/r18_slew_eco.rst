==================================================================
Run 18: the ECO on run 17's routed database with wide nets split
==================================================================

Run 18 repeats the timing ECO and the final stage on the routed database
of run 17 (the RTL of commit 314a778), with the slew repair of commit
3c5954c. Run 17's sign-off had found 43 pins over the 320 ps slew limit
at the slow corner and 49 at the fast one, all loads of one net.

The run is `make finish` (eight threads) at 03:21 UTC on run 17's build
folder: synthesis to detailed routing were kept by their stamps, and the
ECO and final stages ran again. Times are at the slow corner in the
flow's constraints at 833 ps.

The slew of run 17
==================

The pins over the limit were the 114 loads of net24797, which gates the
read data of the long profile buffers' macros (AND, NAND and OA211 gates
beside the macros), driven by place24846. The ECO had read 306 ps on them
with a BUFx10 driver and the wires before it, gave the driver a BUFx12,
and routed the net again with the driver's new outline. It then judged
the net on the old wires and saw no pin within 5% of the limit. The
sign-off read 340 ps (SS) and 363 ps (FF).

An extraction of run 17's final database in the flow's own session, with
the flow's rules, gave the same worst pins and slews as the sign-off's
parasitics at both corners (_164795_/A at 339.63 ps slow and 362.73 ps
fast, 68 and 72 pins over 280 ps with either), so the flow's extraction
can judge the ECO's result.

Two changes followed (commit 3c5954c):

- A net of more than 32 loads splits its loads over BUFx6f buffers in
  groups of at most 32, whatever its driver, instead of a stronger driver.
- A session of its own after the ECO extracts the new database and fails
  the stage on any pin over 320 ps at either corner (flow/eco_check.tcl).
  On run 17's ECO database it failed as it should::

      [ERROR FLW-0995] 49 pins over 320.0 ps of slew after the ECO: _164746_/A _164748_/A ...

ECO
===

::

    [INFO FLW-0980] Before the ECO: setup -80.44 ps, hold 1.61 ps
    [INFO FLW-0981] 19 cells to SLVT for setup, 0 cells to LVT for hold
    [INFO FLW-0982] 2 hold buffers inserted
    [INFO FLW-0986] 79 pins within 5% of the slew limit
    [INFO FLW-0989] Slew net net24426: 119 loads of place24475 (BUFx24_ASAP7_75t_L) split over 4 buffers
    [INFO FLW-0989] Slew net net24797: 114 loads of place24846 (BUFx10_ASAP7_75t_L) split over 4 buffers
    [INFO FLW-0992] 8 cells changed for slew, 0 pins still within 5% of the limit
    [INFO FLW-0983] 13 nets routed again

The router ended with no violation after five passes (252, 110, 110, 2
and 0 markers) in 31.5 min, with a peak of 37.7 GB. The check after it::

    [INFO FLW-0994] After the ECO: 0 pins within 5% of the 320 ps slew limit, 0 over 320.0 ps

The final report gave -80.15 ps at 833 ps (TNS -2,112 ps), as in run 17,
and a vectorless drop of 3.37% on VDD and 3.56% on VSS from the
analysis's default activity.

Sign-off
========

`make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` ran at commit 3c5954c
from 04:17 UTC: hand-off views, the routed picture, the risk report, then
each grade with the project's checks beside it. Every project check
passed at the 1.0625 GHz grade (shape, floorplan, cells, clocks, scan,
reset, idle power, read latency, copies). The sign-off command gave::

    SIGNOFF OPEN prach (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
      setup_slack_ns=0.027849 hold_slack_ns=0.003204 power_mw=190.56 wire_length_um=6.8914e+05
      cell_area_um2=15943

electrical passes at every corner in both modes, and so do routing
(1,288 s), lvs, drc, crossings (8 of 8), gatesim, equiv, mutants and
coverage. Setup (+27.8 ps at 941 ps, SS) and hold (+3.2 ps) are those of
run 17: the split nets are on no critical path. The figures were recorded
in runs/signoff.csv.

rtl is the one open check, with the counts of run 17: 101 of 101 outputs
proved equal to the RTL, clocks and resets of all 14,218 registers equal,
and 1,412 of 14,301 registers' next states and 168 macro inputs unproved,
with 1,345 RTL registers and 1,026 netlist flip-flops without a partner.

The 1.2 GHz grade ran next, with every project check passing again::

    SIGNOFF OPEN prach_1200 (not signed off): 26 passed; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
      setup_slack_ns=-0.080151 hold_slack_ns=0.003204 power_mw=214.86

Setup misses at SS by 80.2 ps on 70 of 32,249 endpoints (2.112 ns in
all), from tail.twiddle_1.multiplier.high_pair_qq[1][1] to
part_real[1][21], the multiplier stage of runs 15 to 17; it meets at TT
(+143.7 ps) and in shift mode (+54.4 ps at SS). electrical, routing, lvs,
drc and the rest pass. Its figures were recorded in runs/signoff.csv for
the first time. `make signoff` ended with exit status 0 at 06:02 UTC.

========================  ===========  ===========  ===========
Figure                    Run 17       Run 18       Limit
========================  ===========  ===========  ===========
setup, 941 ps, SS         +27.8 ps     +27.8 ps     0
setup, 833 ps, SS         --           -80.2 ps     0
hold                      +3.2 ps      +3.2 ps      0
power, workload, TT       190.6 mW     190.6 mW     --
power at 1.2 GHz, TT      --           214.9 mW     --
wire length               689,120 um   689,136 um   --
slew over 0.32 ns, SS     43 pins      none         none
slew over 0.32 ns, FF     49 pins      none         none
========================  ===========  ===========  ===========

The power figures rest on typical-only macro views and are estimates.
runs/prach_r18_routed.png is the flow's drawing of the routed database.

Register matching
=================

The rtl check pairs each register of the final netlist with one of the
RTL. equiv passes, so the netlist is the synthesized one, and the
registers without a partner come from synthesis. In the synthesized
netlist of run 17:

- Registers that load the same value and have no reset are merged, for
  example short_ingest.push_buffer into wr_buffer (both take
  edge_buffer). The check leaves such a register without a partner, and
  every register it feeds (short_ingest.entry_buffer here) then differs.
  Other merges of this kind: the two detectors' mean registers (both
  take the same profile sum), the divider's span and twice-NCS copies of
  NCS, the upper half of each macro delay line's write word, and the
  sign-bit copies of the correlators' byte products.
- Unpacked arrays written by index are taken as memories and mapped back
  to flip-flops in another shape: the tail's stage-3 delay line, 32 taps
  of 32 bits in the RTL, comes out as taps[0..3][0..255]. 992 of the
  1,345 RTL registers without a partner are such taps.

Two trials ran on copies of the project at this RTL, each synthesized
alone (`make synth`, two threads) and checked with `signoff run
--only rtl` on a configuration whose database is the synthesized one:

==================================  ==========  ================  =====================  ============
Synthesis                           Flip-flops  Registers         Without a partner      Macro inputs
                                                unproved          (RTL, netlist)         unproved
==================================  ==========  ================  =====================  ============
as in run 17                        15,230      1,410 of 14,302   1,344, 1,025           168
RTL edited in five files            --          899 of 15,289     141, 16                0
flip-flops kept, RTL as it is       15,787      0 of 15,627       none                   0
==================================  ==========  ================  =====================  ============

The RTL edits (packed tap arrays, one register where the RTL held two
copies) left merges across module instances. The third trial adds a step
to the flow's canonical read, as a SYNTH_CANONICALIZE_TCL hook, in which
memories are mapped to flip-flops word by word ahead of the flow's memory
passes, with no widening or read-register merging, and every flip-flop is
split into bits and marked keep::

    yosys proc
    yosys memory -nomap -nowiden -nordff
    yosys memory_map
    yosys opt_clean
    yosys simplemap t:\$*ff* t:\$dlatch* t:\$sr
    yosys opt_clean
    yosys setattr -set keep 1 t:\$_*FF* t:\$_DLATCH* t:\$_SR*

The rtl check then passes with every point proved. The step costs 557
flip-flops (3.7%), 1,592 cells (1.5%) and about 1% of cell area at
synthesis, and keeps 131 flip-flops that nothing reads (low product
bits). The project's continuous-integration run on a copy with the step
then placed the design at 833 ps, and failed:

- The placement repair ended at -93.6 ps over 59 endpoints, at
  tail.twiddle_1.multiplier.y[9], against -64.4 ps over 41 in run 17,
  in the same outline, at 52.9% of the free area.
- check-copies failed with 8 of 8 copies incomplete. The multipliers'
  x_held_real and x_held_imaginary copies, which carry keep in the RTL,
  no longer appear under their names in the synthesized netlist.

The step is therefore not in the flow. Keeping the copies' names and
winning back the placed timing are open, and so is the rtl check.
