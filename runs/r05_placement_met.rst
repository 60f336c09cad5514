=========================================
Run 5: placement meets 941 ps, checks pass
=========================================

Run 5 placed the RTL with four-bit twiddle slices and the six root clock
gates fixed side by side at the die centre. Synthesis gave 106,962 cells
with 13,353 flip-flops, and the outline came to a 257.904 x 161.190 um core
(die 262.224 x 165.510 um) at 52.0% of the free area, with the macros at
33.0% of the core.

The flow's reports at the slow corner, ideal clocks, estimated wires, 5%
derates and 28 ps uncertainty, with scan_en free::

    global place report_wns        wns max -1.70
    detailed place report_wns      wns max -2.10
    detailed place report_tns      tns max -2.10
    3_place_repair.rpt             wns 5.92   tns 0.0

The placement repair therefore had one endpoint to mend. Timing before
routing is inside the 47 ps allowed, with margin.

The project's floorplan and scan check (make check-floorplan) passed every
item; its lines read::

    pass  utilization at the floorplan       52.0% of the free core area (target 52%)
    pass  SLVT share of cells                7.3% of 105605 cells (limit 32%)
    pass  density by region                  worst 55.4% (limit 60%)
    pass  every scan flip-flop in a chain    13353 of 13353 in 48 chains
    pass  chains of at most 350, one clock   longest 283

Density there is cell area over the region's area that macros leave free.
Counted over the rows alone, which stop 1 um short of each macro, the two
channels between the middle-band macros read 60.1% and 62.0%.

The early sign-off run on the placed database (signoff run --early) passed
lock, placement taps, exceptions, constrained and sdc in both modes. The
withdrawn-shape check found no fakeram_256x128 in the platform or the
placed database.

Not run yet: clock tree, global and detailed routing, hold repair, GDS,
power, drop and the full sign-off.
