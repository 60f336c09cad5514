=================================================
Run 3: placement with 16x6 products, operand fanout
=================================================

Run 3 repeated the placement of run 2 with the twiddle multiplier split
into 16x6 products. The outline came to a 254.9 x 159.3 um core, 52.0% of
the free area with 12,837 scan flip-flops, and the macros took 33.8% of the
core.

Timing at the slow corner after detailed placement, from the flow's
report::

    detailed place report_tns   tns max -2097.99
    detailed place report_wns   wns max -53.72

All 72 failing endpoints were in the twiddle multipliers, 67 of them in the
tail's second one. The worst path after global placement spent 264 ps in
the buffer tree and wire that carry one sample bit from the previous
butterfly's output register to the six multiplies, and 670 ps in the 16x6
product::

    tail.stage_4.out_sample[18]$_DFF_P_/QN          57.41
    place16907 (BUFx10)  place16906 (BUFx6f, fanout 16)
    place16905/Y (BUFx6f)                          263.57
    ... 21 cells of the product ...
    tail.twiddle_2.multiplier.product_qi_high[19]/D 932.63
    slack (VIOLATED)                               -56.45

The fix registers the sample and the twiddle beside the multiplies, so the
fanout tree starts next to them. The multiplier latency becomes four
cycles, the head latency 775 and the tail latency 276 cycles; the arbiter's
lead follows from the head's figure. The short-occasion latency in the
bench moved from 1,340 to 1,343 cycles.
