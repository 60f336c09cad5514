.. ============================================================
.. design_review.rst  Terek-PRACH design review findings
.. ============================================================

=========================
Terek-PRACH Design Review
=========================

Before design work the plan was reviewed against the requirements by working
concrete cases through it and recomputing its budgets. Only faults shown by a
failing case were kept. The first review gave R1 to R12, and a second review
of the plan gave R13 to R17. R18 covers a later change of the architecture,
the short window sets moved from flip-flops into macros. E1 to E5 are the
review of release 1.1, the detection floor made as an ECO on the release 1.0
layout. G1 to G3 are the review of release 2.0, one layout closed at
1.2 GHz and signed off at 1.0625 and 1.2 GHz. A blocking fault
stops the block from working or signing off, a serious one misses a
requirement in some case, and a minor one is a wrong figure or rule that fails
nothing alone.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - ``rst_n`` is held low for 16 cycles with nothing queued. The
       gate-enable registers reset to 0, so the detector gate stays shut,
       the report FIFO gets no edge and ``rpt_valid`` keeps its power-up
       value.
     - blocking
     - Gate-enable registers reset to 1, so all root gates are open during
       reset. ``rst_n`` lasts at least 16 ``clk`` cycles.
     - four-state simulation after reset, gate-level runs from random
       starts, resets run
   * - R2
     - A record shown with ``rpt_ready`` high transfers at edge t, but a
       registered ready is seen at t + 1 and the record is sent twice.
       ``ahb_hreadyout`` cannot answer an IDLE or a read in its first
       data-phase cycle.
     - blocking
     - ``rpt_ready`` drives the output register's load enable and the FIFO
       pop directly. ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` drive
       the ``ahb_hreadyout`` flip-flop directly. Outputs still come from
       flip-flops.
     - stall run, registers run (back-to-back, IDLE and zero-wait
       transfers)
   * - R3
     - A profile word holding 5 is rewritten with 8 and reads 13, because
       the kit's 256x64 model ORs each write into the old word.
     - blocking
     - Own models of all three shapes, named in the sign-off
       configuration. Wrappers assert read-after-write and the one-cycle
       read latency.
     - wrapper unit tests in ``tests/unit/``, workload run reusing each
       buffer at least twice
   * - R4
     - One short root with the IFFT free, and a second occasion whose last
       bin follows 139 cycles later. The 128 profile reads share the
       short-profile port with the second root's first pass, and the first
       occasion's last report leaves at about cycle 1,580.
     - serious
     - The short detector keeps window maxima in its own window sets during
       the fourth pass and never reads the profile macro. Derived latency
       1,399 cycles at NWIN = 64, measured 1,343 at NWIN = 8.
     - latency run, alone (prints the figure) and with a following occasion
       (asserts the bound)
   * - R5
     - Short root 138 is its own inverse. A search started at the
       occasion's commit adds 138 cycles, giving 1,592.
     - serious
     - The inverse is found when the list entry is written and is stored
       beside the root.
     - latency run with root 138, registers run
   * - R6
     - A long root followed by a short root. The head's pipeline registers
       were left out of its latency, so the long frame's last samples and
       the short frame's first meet at the tail input.
     - minor
     - H is 768 plus the head's registers, stated in the specification. An
       assertion allows one tail source per cycle.
     - mixed run, both orders
   * - R7
     - A write sampled one edge after ``ahb_hresetn`` rises completes OKAY
       while a synchronized reset still holds the front end, and nothing is
       written.
     - serious
     - AHB-Lite releases the reset on an ``hclk`` edge, so the front end
       uses ``ahb_hresetn`` directly as a synchronous reset, timed as an
       ``hclk`` input.
     - resets run, write in the first cycle after the AHB reset, read back
   * - R8
     - ``rst_n`` is low for 3 ``clk`` cycles. The ``hclk`` status register
       samples every 4 ns and misses it about a third of the time, so the
       configuration is cleared unseen.
     - minor
     - Sticky CORE_RESET_SEEN in the ``hclk`` domain, cleared by software,
       and a minimum ``rst_n`` width of 16 cycles.
     - resets run, minimum-width core reset, then a STATUS read
   * - R9
     - About 53,000 of 58,500 cells go into the 48 um middle band with
       8,865 um2 free, 79% density before the clock tree and repair add 8
       to 24%, while the macro channels take almost nothing.
     - serious
     - Logic is placed beside the macros it serves, in the pin channels.
       No region exceeds 60% density at placement.
     - first placement run, floorplan check of density by region
   * - R10
     - The north row's nine 256x64 macros (150.5 um) and five 14 um
       channels need 220.5 um, more than the 212 um core.
     - blocking
     - The kit's tap script places a tap at both ends of every row, so the
       channels are sized from pin escape (8 um) and hold cells. Row widths
       are checked against the outline at RTL freeze.
     - first floorplan run, CI floorplan check
   * - R11
     - 100,000 cells was called the limit. It is the specification's planned size,
       and the synthesized netlist may hold 1.5 times that.
     - minor
     - Wording corrected. Cells are counted at the first synthesis with the
       final settings.
     - first synthesis count in ``runs/``
   * - R12
     - The flow holds ``scan_en`` at 1. An integrated clock gate whose test
       enable is held at 1 passes no edge in OpenSTA, so no hold is
       repaired on shift paths across gated branches, and sign-off fails
       them at the fast corner.
     - serious
     - The flow's constraints leave ``scan_en`` free.
     - shift-mode sign-off, hold at the fast corner
   * - R13
     - ``rpt_ready`` is low while two short roots run back to back. The
       second root's fourth pass overwrites the window maxima of the
       first before they are tested, and its detections are lost.
     - serious
     - Two window sets, each with its own profile sum. A short root is
       granted only with a free set. A full FIFO pauses only the window
       tests and the long scan.
     - stall run with ``rpt_ready`` held low, back-end unit testbench
   * - R14
     - Shift-mode sign-off holds ``scan_en`` at 1 by case analysis, so the
       flip-flops behind the root gates are unclocked and their shift
       paths go untimed.
     - serious
     - ``scan_en`` is left free in the shift mode too. The case value 0
       is set only in func.
     - shift-mode sign-off, setup and hold at the slow and fast corners,
       scan shift simulation
   * - R15
     - A root is rewritten while its format runs, and an occasion granted
       during the inverse search uses the new root with the old inverse.
     - serious
     - List writes are allowed only while the format is disabled and idle,
       and end in ERROR otherwise. The write completes only after its
       search.
     - registers run
   * - R16
     - A core reset clears the configuration, then an AHB reset clears
       CORE_RESET_SEEN before software reads STATUS. The detector stays
       silent with nothing to show why.
     - minor
     - CONFIGURED in CTRL, in the core domain, set by software and cleared
       only by a core reset.
     - resets run, core reset then AHB reset, CTRL read
   * - R17
     - Every occasion was to end with an end record, but a dropped
       occasion had neither a record nor a number, so the records after a
       count error could not be predicted.
     - minor
     - Every received occasion is numbered, and a dropped one sends an end
       record of the dropped type.
     - errors run
   * - R18
     - The short detector with its two window sets in flip-flops (64
       entries each) synthesizes to 34,052 cells (4,823 um2), more than
       half of the 58,500 cells estimated for the rest of the block, and
       its area would set a larger outline.
     - serious
     - Each window set is one 64x64 1R1W macro (``fakeregfile_64x64``
       behind ``sram_rf_64x64``). A point reads, compares and writes its
       window's entry, with forwarding over the three entries in flight.
       The window tests clear the entries they read, and both macros are
       swept once after a reset. The short detector is 8,343 cells, and
       the block holds 24 macros, the release's cap.
     - back-end unit testbench cases in ``tests/unit/back``, each with
       ``rpt_ready`` high, toggled, random and held low for a stretch;
       stall run
   * - E1
     - The patch makes the old decode gates of 0x040 dead and the ECO
       removes them, and upsized cells move in legalization. A frozen
       placement check fails on every removed or moved start cell, while
       the plan exempted only new cells, which were never start cells.
     - blocking
     - The frozen table's exceptions list every removed cell and every new
       flip-flop (a new sink of the clock tree) by name, in groups with
       their reasons, written from the ECO stages' own lists and compared
       with them by ``make eco-frozen``. New gates and same-footprint
       swaps change no start cell and are not listed.
       Only new cells are legalized, so no start cell moves. Setup is
       repaired by same-footprint swaps first. Goals bound the cells
       added, removed and moved and the nets routed again.
     - the 1.1 sign-off run (run 13): frozen passes, cells moved 0,
       goals pass (1,394 added, 482 removed, 2,908 nets rerouted)
   * - E2
     - The release 1.0 registers run and the configuration unit bench
       write and read 0x040 expecting ERROR. On the patched design both
       end OKAY and the runs fail, so every 1.0 test cannot pass
       unchanged.
     - serious
     - The test patch moves the probes to 0x050 and adds 0x040 and 0x044 to
       the bench's register map. Equivalence with release 1.0 is claimed
       for detection with both floors at 0 only.
     - registers run and configuration unit bench on the patched copy
   * - E3
     - A variant that changes only the synthesized netlist keeps the 1.0
       design file, so the RTL check compares the patched layout with the
       1.0 RTL and the bench runs the 1.0 testbench.
     - serious
     - The 1.1 configuration names its own design file, which lists the
       patched copy's RTL, bench and cases.
     - the 1.1 sign-off runs (runs 12 and 13), rtl and bench checks,
       passing in both
   * - E4
     - The cell-adding ECO had never routed to the end. Run 8's trial
       stopped in the router's first pass, and the floor cuts many more
       nets (new flip-flops, split scan nets, clock leaves, cones).
     - serious
     - The ECO routes only the nets whose pins changed, in a session of
       their own with every other net held, and the insertion trial is
       routed to the end first, with markers, memory and time recorded.
       Held nets whose wires come within a pitch of a new cell's shapes
       are routed too, since the held router judges no such conflict.
     - the insertion trial's run record (run 9); the ECO's routing to 0
       markers and the sign-off routing and lvs checks passing (run 13)
   * - E5
     - With the compare one stage later, the flag flip-flop would be a
       detector register. Hung on the configuration gate, which clocks
       only during an access, it would keep a stale value and a window
       below FLOOR would be reported.
     - serious
     - The floor is folded into the root's limit in the two cycles after
       the root starts, so no flag follows the window test. The fold's
       flip-flops (five in each detector) are
       clocked by the detector gate, which is open while a root starts and
       runs, and the 64 floor registers by the
       configuration gate, which they are written through. Each new
       flip-flop takes the nearest leaf of its own gate's tree that has
       fewer than eight new ones, starts at that leaf's driver when it lies
       more than 8 um away, and joins a chain of that branch.
     - floor cases in the basic, registers and resets runs with the format
       running; scan shift through every chain of the ECO database
   * - G1
     - The allowance for added depth on the short-occasion path was taken
       from the 1.0 bench figure (1,343 cycles). 130 added cycles would
       pass the bench at 1,473 while the derivation's worst case, with 64
       windows, would pass 1,500.
     - minor
     - The allowance comes from the derivation of the Terek-PRACH
       Specification, section 3.5, whose worst case was 1,399 cycles, so at
       most 101 cycles may be added on that path. The floor compare takes
       no stage. Release 2.0 adds three cycles on the path, one in each of
       the tail's twiddle multipliers, and the derivation gives 1,402.
     - the specification's latency derivation; the bench's latency run at
       both grades (1,346 cycles)
   * - G2
     - The 48 chains were read as 16,800 places. The ``hclk`` flip-flops
       fill a chain of their own, so 3,200 added ``clk`` flip-flops would
       put 16,507 on 47 chains, 351.2 on average.
     - minor
     - The ceiling is per domain: 47 x 350 = 16,450 ``clk`` flip-flops.
       The floorplan check reports each domain's flip-flops against the
       places of its own chains.
     - ``make check-floorplan`` on the placed database (run 14: 13,385
       ``clk`` flip-flops of 16,450 places); scan shift through every
       chain of the final netlist (``make check-scan``)
   * - G3
     - Two copies of ``x_held`` with the same D, enable, reset and clock
       are merged by synthesis, so the next run would show the same fanout
       and equivalence could not notice.
     - minor
     - Each copy's process carries a keep attribute (on the declaration
       the front end gives it to the wire only), and ``make check-copies``
       finds every bit of every kept copy in each multiplier of the
       synthesized netlist.
     - ``make check-copies`` and ``make test-check-copies`` in CI and in
       the trial's record (run 14)
