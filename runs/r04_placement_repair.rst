==========================================
Run 4: setup repair after detailed placement
==========================================

Run 4 placed the RTL with the twiddle multiplier's operand stage and added
setup repair after detailed placement (flow/place_repair.tcl). Before the
repair the flow's report read::

    detailed place report_wns   wns max -124.70

The worst path started at the operand register of the tail's second
twiddle multiplier, spent about 250 ps in a four-buffer tree to the six
multiplies and then 570 ps in a 16x6 product. Repair removed 590 buffers,
inserted 655, resized 804 instances (647 of them to a faster flavour) and
cloned 4::

    Iter  | Removed | Resized | Inserted | Cloned | WNS     | EnTNS   | Viol
       0* |       0 |       0 |        0 |      0 | -124.70 | -6689.1 |  111
    final |     590 |     804 |      655 |      4 |  -51.72 |  -432.1 |   21
    [WARNING RSZ-0062] Unable to repair all setup violations.

After legalization the placement report (3_place_repair.rpt) gave::

    wns -49.92
    tns -412.29

This is 3 ps short of the 47 ps allowed before routing. All 21 failing
endpoints were still in the tail's second twiddle multiplier, so the next
change went to its product stage: four-bit slices of the twiddle instead
of five- and six-bit ones, with the same latency and results.
