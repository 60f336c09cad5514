===============================================
Run 2: first placement at 941 ps, multiplier fix
===============================================

The first floorplan and placement ran on the netlist of run 1 with scan
flip-flops swapped in after synthesis and 48 chains stitched after global
placement. The outline came to a 254.0 x 158.8 um core at 51.9% of the
free area, with the macros at 34% of the core.

Timing after global placement and resizing, at the slow corner in the
flow's constraints (scan_en free, 5% derates, 28 ps uncertainty)::

    wns max -95.71
    tns max -5015.60

    Endpoint: tail.twiddle_2.multiplier.product_iq_low[22]$_SDFF_PP0_
    ... _180021_/Y (MAJx2_ASAP7_75t_SL) ... 10 more MAJx2 in series
    973.46   data arrival time
    -95.71   slack (VIOLATED)

Grouped by unit, the failing endpoints were 52 in the tail's second twiddle
multiplier, 39 in its third, 38 in its first and 33 in the head's twiddle
multiplier, all in the first stage, which held a 16x9 multiply followed by a
ripple carry chain. Ten endpoints in the correlators missed by a few
picoseconds.

The fix split each twiddle into a signed six-bit high part and two unsigned
five-bit parts, so the first stage holds 16x6 multiplies; the second stage
forms the exact low sum with the rounding constant, and the third adds the
high difference and saturates. The latency stays three cycles and the
results are unchanged (IFFT unit bench, 4,196 multiplier products and all
frame runs, no mismatch; top-level bench, twelve runs pass).

The picture of this run showed the intended bands: long bin pairs along
the north edge with the short profile macro at the north-east corner,
short bin pairs at the south-west, long profile pairs at the south-east,
and the delay-line and window-set macros in a line across the middle band.
