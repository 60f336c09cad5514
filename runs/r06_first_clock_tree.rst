=====================================
Run 6: first clock tree, not accepted
=====================================

Run 6 built the clock tree on the placement of run 5 with the stock
settings of the flow's tree step (BUFx24 buffers, separate macro trees)
and then ran the hook that reads the constraints again on the built tree
and repairs setup and hold at the slow and fast corners. It took 13
minutes on three threads. It decided the work of the next stage and is not
the basis of any figure in the README.

The tree builder found 14 clock nets, among them a macro net and a register
net under each of the six root gates::

    [INFO CTS-0011]  Clock net "clk_tail_regs" for registers has 4351 sinks.
    [INFO CTS-0011]  Clock net "clk_detector_regs" for registers has 3871 sinks.
    [INFO CTS-0010]  Clock net "clk_config" has 894 sinks.

The flow's report after repair::

    cts final report_wns            wns max -248.26
    cts final report_tns            tns max -18047.26
    cts final report_clock_skew     471.27 setup skew
       532.89 source latency enables.open[3]$_SDFF_PN1_/CLK ^
       -89.62 target latency accumulator_gate.icg/CLK ^
    [INFO RSZ-0046] Found 7553 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 440 hold buffers.

Three causes are read from these lines, and each is the next stage's work:

* The builder balanced the free-running registers to the gated ones by
  delay buffers, so the gate-enable registers are clocked about 530 ps
  after the root gates' clock pins. The enable path into each gate then
  loses that skew. The gates and their enable registers need one branch,
  built first, with the gated branches balanced below it.
* Most hold misses are scan shift paths (worst on a scan input, -111.6 ps
  at the fast corner) between flip-flops on different gated branches. The
  chains are stitched by placement alone; they should also follow the
  clock branches.
* The scan input's zero minimum delay was counted against a clock
  arriving 500 ps late at the flip-flop; the port budgets must take the
  mean arrival on the built tree, which this hook's second reading of the
  constraints did not give for the scan ports.

Setup repair alone had reached -9.1 ps (8 endpoints, all in a twiddle
multiplier's output stage) before the hold buffers went in.
