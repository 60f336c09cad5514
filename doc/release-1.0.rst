.. ============================================================
.. release-1.0.rst  Terek-PRACH release 1.0 notes
.. ============================================================

===============================
Terek-PRACH Release 1.0 Notes
===============================

1 Release
=========

Terek-PRACH 1.0 is the first release of the dual-format PRACH detector to
chip integration. It holds the frozen RTL, the flow that takes it to a
routed GDS on ASAP7 at 1.0625 GHz, the sign-off configuration and the
hand-off views of one run. Its figures come from run 8, ``make signoff``
from a clean checkout at commit 536ae06, unless another run is named. The Terek-PRACH Integration Notes describe how
the chip places and connects the three instances.

The release contains the items below.

============================  =================================================
Item                          Location
============================  =================================================
RTL, frozen at run 7          ``rtl/``
testbench and unit benches    ``tb/``, ``tests/``
reference model and cases     ``model/``, ``tests/cases/``
constraints by mode           ``constraints/``
flow settings and hooks       ``flow/``
technology set-up and checks  ``scripts/``, ``mk/``
sign-off configuration        ``signoff/``
documents                     ``doc/``
run records                   ``runs/``
hand-off views                ``build/handoff/``, written by ``make handoff``
                              and listed in its ``MANIFEST``
============================  =================================================

The hand-off views are built from the checkout and are not committed. The
manifest of the release gives run r08 and commit 536ae06, with the size and
SHA-256 of each view.


2 Sign-off
==========

The release run is made from a clean checkout with the commands below.

::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/prach.toml --release

The first rebuilds every stage of the flow to GDS, the timing ECO
included, writes and checks the hand-off views (``make handoff``), and runs
the sign-off command beside the project's own checks. The block is signed
off when the command gives SIGNOFF PASS and every own check passes. The
second applies the release bars, under which nothing may stand open.

The verdicts of run 8 are given below.

======================================  ==================================
Check                                   Run 8
======================================  ==================================
sign-off command                        SIGNOFF PASS (28 passed)
sign-off command, ``--release``         SIGNOFF PASS (29 passed)
``check-scan``                          pass, 48 chains
``check-reset-x``                       pass
``check-idle-power``                    pass, 10.6%
``check-cells``                         pass, SLVT 7.3%
``check-clocks``                        pass, 27.3 ps worst port register
``check-read-latency``                  pass, one cycle for every role
``check-floorplan``                     pass
``check-shape``                         pass
``handoff-check``                       pass
======================================  ==================================


3 Results
=========

The table sets each target of the specification against run 8. Run 7, the
previous whole sign-off run, is given beside it. Timing, power and drop
through the macros rest on typical-only macro views and are estimates.

=====================================  ====================  ===========================  ==============================
Target                                 Limit                 Run 7                        Run 8
=====================================  ====================  ===========================  ==============================
setup, ``clk``, SS, extracted          941 ps period         +0.04 ps                     +9.99 ps
hold at SS and FF                      no violation          -7.6 ps at FF, -1.3 ps at    +7.43 ps at FF, +12.1 ps at SS
                                                             SS
fabric clock ``hclk``                  4.0 ns                met                          met
port budgets                           376, 423, 2,000 ps    met, port registers within   met, port registers within
                                                             37.9 ps of the mean          27.3 ps of the mean
clock-pin slew at TT                   60 ps                 79.1 ps                      31.9 ps
static drop                            at most 2.5%          2.509% (VSS)                 1.46%
power, sustained workload              none                  186.4 mW                     186.5 mW
idle over sustained cell power         at most 15%           10.3%                        10.6%
SLVT share of cells                    at most 32%           7.3%                         7.3%
IFFT busy, sustained workload          at least 95%          99.2%                        99.2%
short-occasion latency                 at most 1,500 cycles  1,343 cycles                 1,343 cycles
macros                                 at most 24, no        24, shape absent             24, shape absent
                                       256x128
scan chains                            at most 350           48, longest 298              48, longest 298
                                       flip-flops
DRC markers, judged rules              none                  33,813                       0
routing markers                        none                  10,671                       0
die area                               at most 43,401 um2    43,400.7 um2                 43,400.7 um2, frozen
=====================================  ====================  ===========================  ==============================

The clock insertion of ``clk`` at the slow corner was 301.2 to 359.7 ps
(mean 321.9 ps) in run 8, against 297.6 to 367.8 ps (mean 329.7 ps) in
run 7.


4 Changes since run 7
=====================

Run 8 builds the power grid with M6 and M7 straps at a 5.4 um pitch,
joined layer by layer, and M5 straps of 2.7 um pitch over each macro, in
place of the via stacks from M5 to M8. The timing ECO takes its parasitics
from a session of its own, so that the router's patches stay in the
database it writes. The clock-tree hook moves flip-flops that the tree
builder left on trunk nets to leaf nets, and the repair after the tree and
after global routing leaves the tree's cells in place. The sign-off
configuration lists the clock-domain crossings, and the testbench gained
probe runs. runs/r08_closure.rst gives each cause and fix.


5 Hand-off views
================

Each view is listed below with its file in ``build/handoff/``.

=========================  ===========================================
View                       File
=========================  ===========================================
GDS                        ``prach.gds``
abstract LEF               ``prach.lef``
Liberty, three corners     ``prach_slow.lib``, ``prach_typical.lib``,
                           ``prach_fast.lib``
netlist with scan          ``prach.v``
scan definition            ``prach.scandef``
parasitics                 ``prach.spef``
constraints                ``prach_func.sdc``, ``prach_shift.sdc``,
                           standalone, port delays resolved
technology set-up          ``setup_platform.sh``
manifest                   ``MANIFEST``
=========================  ===========================================

``make handoff`` writes the manifest only after the views pass the hand-off
check, which holds the netlist, the Liberty views and the abstract to the
same pins and directions and the abstract's outline to the GDS.
``make test-handoff-views`` and ``make test-handoff-check`` show the check
failing on planted faults.


6 Open items and limitations
============================

No row stands in ``signoff/pending``. The limitations below stand in this
release.

=====================================  ==========================================================
Limitation                             Effect
=====================================  ==========================================================
typical-only macro Liberty             timing, power and drop through the 24 macros are
                                       estimates, with a 10% derate in timing
no macro layout in the kit             the GDS references the macros by name and the chip
                                       merges their layout from the memory release
no antenna rules in the kit's LEF      the abstract carries no antenna figures
Liberty views                          functional mode only
ECO cell insertion                     exercised up to routing on a copy of run 8's database;
                                       a clean incremental route after insertion is not shown
cell count                             106,938 cells at synthesis, above the requirement's
                                       estimate of about 50,000, for the reasons given in the
                                       Terek-PRACH Specification, section 6
=====================================  ==========================================================
