.. ============================================================
.. release-1.1.rst  Terek-PRACH release 1.1 notes
.. ============================================================

===============================
Terek-PRACH Release 1.1 Notes
===============================

1 Release
=========

Terek-PRACH 1.1 adds an absolute detection floor per format to release
1.0, in two registers of the clk domain, LONG_FLOOR at 0x040 and
SHORT_FLOOR at 0x044 (Terek-PRACH Specification, section 11). A window is
detected when its maximum is greater than T and at least its format's
floor; with both floors at their reset value of 0 the block detects and
reports exactly as release 1.0. The change is a functional ECO on the 1.0
routed database: the pins, their order and shapes, the outline, the power
grid and the supply-only layers M8 and M9 are those of release 1.0, and no
1.0 cell moved. Its figures come from run 13 (runs/r13_floor_eco_signed_off.rst)
at commit e78ceba, unless another run is named. The Terek-PRACH
Integration Notes give the new registers and their constraints.

The release contains the items of release 1.0 and the items below.

============================  =================================================
Item                          Location
============================  =================================================
RTL patch                     ``eco/rtl.patch``
test patch: specification,    ``eco/test.patch``
interface description, model,
cases, testbench
ECO stages                    ``eco/``, ``mk/eco.mk``
floor constraints             ``constraints/prach_floor.sdc``
sign-off configuration        ``signoff/prach_eco.toml``,
                              ``signoff/prach_eco.frozen.toml``
run records                   ``runs/r09_insertion_trial.rst`` to
                              ``runs/r13_floor_eco_signed_off.rst``
hand-off views                ``build/handoff_eco/``, written by ``make
                              handoff FLOW_VARIANT=eco11
                              HANDOFF_DIR=build/handoff_eco`` and listed in
                              its ``MANIFEST``
============================  =================================================

The 1.0 RTL, flow and database stay as they are: make applies the two
patches to a copy (``make eco-tree``), synthesizes the copy with the 1.0
settings and applies the functional patch, found register by register, to
a copy of the 1.0 routed database. The hand-off views are built from the
checkout and are not committed; the manifest gives the commit of the
checkout that wrote them, with the size and SHA-256 of each view.


2 Sign-off
==========

The release run is made from a clean checkout with the commands below.

::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/prach_eco.toml --release

The first builds release 1.0 to GDS and signs it off, then builds the ECO
on the 1.0 database, writes the 1.1 hand-off views and runs the 1.1
sign-off beside the project's checks on the ECO database. Release 1.1 is
signed off when its configuration gives SIGNOFF PASS and every project
check passes on the ECO database. The second applies the release bars.

The verdicts of run 13 are given below.

==========================================  ==================================
Check                                       Run 13
==========================================  ==================================
1.0 sign-off (``prach``)                    SIGNOFF PASS (29 passed, record
                                            22 of 22)
1.1 sign-off (``prach-eco``), ``--record``  every check passed; FAIL on the
                                            five stale pending rows of run 12
1.1 sign-off, ``--release``                 SIGNOFF PASS (30 passed, record
                                            23 of 23)
``check-scan``                              pass, 48 chains, 13,427 flip-flops
``check-reset-x``                           pass
``check-idle-power``                        pass, 10.6%
``check-cells``                             pass, SLVT 7.4%
``check-clocks``                            pass at each corner
``check-read-latency``                      pass
``check-floorplan``                         pass (the fixed check, run on the
                                            same database)
``check-shape``                             pass
``handoff-check``                           pass
==========================================  ==================================

``make signoff`` as one command on an empty build folder was not run for
this release: run 13 ran the 1.0 flow, the ECO stages and both sign-offs
as their separate make targets on one build folder that started empty.


3 Results
=========

The table sets release 1.0, as signed off again in run 13, against
release 1.1. Timing, power and drop through the macros rest on
typical-only macro views and are estimates.

=====================================  ====================  ====================  ====================
Target                                 Limit                 1.0, run 13           1.1, run 13
=====================================  ====================  ====================  ====================
setup, ``clk``, func, SS, extracted    941 ps period         +9.99 ps              +9.99 ps
setup, shift, SS                       10 ns shift period    +96.5 ps              +25.9 ps
hold, SS / TT / FF                     no violation          +12.1 / +12.8 /       +11.0 / +10.6 /
                                                             +7.4 ps               +6.8 ps
clock-pin slew at TT                   60 ps                 31.9 ps               31.9 ps
static drop                            at most 2.5%          1.46%                 1.46%
power, sustained workload              none                  186.5 mW              186.6 mW
idle over sustained cell power         at most 15%           10.6%                 10.6%
SLVT share of cells                    at most 32%           7.3%                  7.4%
short-occasion latency                 at most 1,500 cycles  1,343 cycles          1,343 cycles
scan chains                            at most 350           48, longest 298       48, longest 304
                                       flip-flops
DRC markers, judged rules              none                  0                     0
routing markers                        none                  0                     0
cells added / removed / moved          1,480 / 530 / 0       --                    1,394 / 482 / 0
nets rerouted                          at most 2,941         --                    2,908
die area                               at most 43,401 um2    43,400.7 um2          43,400.7 um2, frozen
=====================================  ====================  ====================  ====================

The bounds on cells and nets are the ECO's own goals, derived from the
patch's size in ``signoff/prach_eco.toml``.


4 Changes since release 1.0
===========================

The floor is folded into each root's limit in the two cycles after the
root starts: the limit takes FLOOR - 1 when the floor binds, so the 1.0
window tests, result queue and records stand (Terek-PRACH Specification,
section 11.2). The path from the floor registers into the limit has two
setup cycles (``constraints/prach_floor.sdc``), since FLOOR is static
while its format runs; a floor probe in the bench checks that in every
probe run.

The ECO adds 1,348 cells (74 flip-flops: 64 floor registers on the
configuration gate, five fold flip-flops in each detector on the detector
gate), removes 482, and the timing repair adds 16 isolation buffers and
30 buffers and makes 75 SLVT swaps. The new flip-flops are scan
flip-flops in existing chains of their own gate's branch. Held 1.0 wires
within a pitch of a new cell's shapes are routed again, and loads that the
patch put on input-port nets sit behind the ports' 1.0 buffers. The causes
and fixes of each of the four layouts are in runs 10 to 13.


5 Hand-off views
================

The views are those of release 1.0 (Terek-PRACH Release 1.0 Notes,
section 5) with Liberty views of the shift mode beside the functional
ones (``prach_shift_slow.lib``, ``prach_shift_typical.lib``,
``prach_shift_fast.lib``), in ``build/handoff_eco/``. Their check passes
(run 13).


6 Open items and limitations
============================

No row stands in ``signoff/pending``. The limitations of release 1.0
stand, except the ECO cell insertion, which runs 9 and 13 routed to the
end. Further:

=====================================  ==========================================================
Limitation                             Effect
=====================================  ==========================================================
shift-mode setup                       +25.9 ps at SS against +96.5 ps in 1.0; the path that
                                       sets it was not read
wire length                            699,617 um against 655,939 um in 1.0, the growth on M3
                                       to M7; not broken down by net
density on the routed database         the middle band's east third at 60.3% of its free area
                                       (59.5% in 1.0's final database); the specification's
                                       60% holds at placement and is not judged on a routed
                                       database
=====================================  ==========================================================
