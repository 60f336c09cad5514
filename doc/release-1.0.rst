.. ============================================================
.. release-1.0.rst  Terek-PRACH release 1.0 notes
.. ============================================================

===============================
Terek-PRACH Release 1.0 Notes
===============================

.. Fields in square brackets are filled from the release run.


1 Release
=========

Terek-PRACH 1.0 is the first release of the dual-format PRACH detector to
chip integration. It holds the frozen RTL, the flow that takes it to a
routed GDS on ASAP7 at 1.0625 GHz, the sign-off configuration and the
hand-off views of one run. The release was made from commit [fill: commit]
by run [fill: run number], and every figure below comes from that run
unless another run is named. The Terek-PRACH Integration Notes describe how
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
manifest of the release gives run [fill: run number] and commit [fill:
commit], with the size and SHA-256 of each view.


2 Sign-off
==========

The release run is made from a clean checkout with the command below.

::

    make signoff SIGNOFF_ARGS=--release

It rebuilds every stage of the flow to GDS, the timing ECO included, writes
and checks the hand-off views (``make handoff``), and runs the sign-off
command (``signoff run signoff/prach.toml --release``) beside the project's
own checks. With ``--release`` the command applies the release bars, and no
row may stand open in ``signoff/pending``. The block is signed off when the
command gives SIGNOFF PASS and every own check passes. The run's main
figures are then recorded in ``runs/signoff.csv`` with ``--record``.

The verdicts of the release run are given below.

======================================  ==================================
Check                                   Release run
======================================  ==================================
sign-off command, ``--release``         [fill: verdict]
``check-scan``                          [fill: pass or fail]
``check-reset-x``                       [fill: pass or fail]
``check-idle-power``                    [fill: pass or fail]
``check-cells``                         [fill: pass or fail]
``check-clocks``                        [fill: pass or fail]
``check-floorplan``                     [fill: pass or fail]
``check-shape``                         [fill: pass or fail]
``handoff-check``                       [fill: pass or fail]
======================================  ==================================


3 Results
=========

The table sets each target of the specification against the release run.
Run 7, the last whole sign-off run before the release, is given beside it.
Timing and power through the macros rest on typical-only macro views and
are estimates.

=====================================  ====================  ===========================  ==============================
Target                                 Limit                 Run 7                        Release run
=====================================  ====================  ===========================  ==============================
setup, ``clk``, SS, extracted          941 ps period         +0.04 ps                     [fill: setup slack]
hold at SS and FF                      no violation          -7.6 ps at FF, -1.3 ps at    [fill: hold slack]
                                                             SS
fabric clock ``hclk``                  4.0 ns                met                          [fill]
port budgets                           376, 423, 2,000 ps    met, port registers within   [fill: port-register spread]
                                                             37.9 ps of the mean
static drop, VSS                       at most 2.5%          2.509%                       [fill: VSS drop]
static drop, VDD                       at most 2.5%          within                       [fill: VDD drop]
power, sustained workload              none                  186.4 mW                     [fill: power]
idle over sustained cell power         at most 15%           10.3%                        [fill: idle ratio]
SLVT share of cells                    at most 32%           7.3%                         [fill: SLVT share]
IFFT busy, sustained workload          at least 95%          99.2%                        [fill: busy figure]
short-occasion latency                 at most 1,500 cycles  1,343 cycles                 [fill: latency]
macros                                 at most 24, no        24, shape absent             [fill: macro count]
                                       256x128
scan chains                            at most 350           48, longest 298              [fill: chains, longest]
                                       flip-flops
DRC markers                            none                  33,813                       [fill: DRC count]
routing markers                        none                  10,671                       [fill: routing count]
die area                               at most 43,401 um2    43,400.7 um2                 43,400.7 um2, frozen
=====================================  ====================  ===========================  ==============================

The clock insertion of ``clk`` at the slow corner was [fill: clk insertion
range and mean] in the release run, against 297.6 to 367.8 ps (mean
329.7 ps) in run 7.


4 Changes since run 7
=====================

The release run builds the power grid with M7 straps (0.544 um wide at a
10.8 um pitch) between M6 and M8, joined to M6 and to M8, in place of the
via stacks from M5 to M8 that run 7 used. The M6 straps of the release run
lie at a pitch of [fill: M6 pitch], against 10.8 um in run 7. The
Integration Notes, section 7.1, describe the grid of [fill: run whose grid
the notes describe]. Other changes since run 7 are [fill: changes of the
release run, or none].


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
                           ``prach_flow.sdc``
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

The rows of ``signoff/pending`` at the release run are [fill: rows, or
none]. The limitations below stand in this release whatever its verdict.

=====================================  ==========================================================
Limitation                             Effect
=====================================  ==========================================================
typical-only macro Liberty             timing and power through the 24 macros are estimates,
                                       with a 10% derate in timing
no macro layout in the kit             the GDS references the macros by name and the chip
                                       merges their layout from the memory release
no antenna rules in the kit's LEF      the abstract carries no antenna figures
constraints read ``sdc.tcl``           the mode files take the mean port-register arrival from
                                       the sign-off command's ``sdc.tcl``
cell count                             106,940 cells at synthesis in run 7, above the
                                       requirement's estimate of about 50,000, for the reasons
                                       given in the Terek-PRACH Specification, section 6
=====================================  ==========================================================
