===========================================
Run 15: the 2.0 layout closed at 833 ps
===========================================

Run 15 is the layout of release 2.0: the 1.1 function with the operand
register of the twiddle multipliers duplicated, synthesized with ABC's
delay target at 833 ps and taken through the whole flow with the
1.2 GHz constraints, at commit 68640ba (`make finish
ORFS_ARGS="NUM_CORES=8"`, started at 06:41 UTC on a build folder whose
stage stamps had all gone stale with the RTL).

Synthesis and placement
=======================

Synthesis gave 108,852 cells with 13,563 flip-flops, 849 fewer cells
than the trial (run 14), which ran with no delay target. `make
check-copies` found both copies of x_held, every bit, in all four
multipliers::

    check_copies: PASS 8 of 8 copies complete in .../base/1_2_yosys.v

The outline is that of release 1.0; the netlist fills it at 52.9% of the
free core area. The placement repair started from the detailed placement
at -147.1 ps over 173 endpoints and ended with none below zero::

    final |  5 | 467 | 30 | 3 | 54 | +0.0% | 0.125 | ... | 0 | head.twiddle.multiplier.product_iq[2][18]
    3_place_repair.rpt    wns 0.07   tns 0.0

The trial's repair ended at -19.7 ps with x_held driving eight
multiplies. With each copy driving four, the failing endpoints before the
repair fell from 344 to 173, and the repair met every one of them.

`make check-floorplan` passed every item on the placed database::

    pass  outline frozen at the RTL freeze   die 262.224 x 165.510 um, core 257.904 x 161.190 um
    info  utilization at the floorplan       52.9% of the free core area (52% at the freeze)
    pass  SLVT share of cells                6.5% of 111006 cells (limit 32%)
    pass  density by region                  worst 57.4% (limit 60%)
    pass  every scan flip-flop in a chain    13563 of 13563 in 48 chains
    pass  chains of at most 350, one clock   longest 302
    pass  flip-flops of clk in its chains    13469 of 16450 places (47 chains)
    pass  flip-flops of hclk in its chains   94 of 350 places (1 chain)

The north-east region, which the trial put at 60.2%, reads 57.1%. The
early sign-off (`signoff run --early` on 3_place.odb) passed lock,
placement, exceptions, constrained and sdc for both `prach` and
`prach_1200`.

Clock tree and global route
===========================

After the clock tree and its repair the slow corner read::

    wns max -19.44    tns max -146.05

Global routing left no overflow (23.6% of the resources used). Its
timing repair started at -67.4 ps over 670 endpoints, every one of them
in a twiddle multiplier's partial products, and stalled there for most of
its 2,000 passes (21 min)::

       0* | ... | -67.369 | -11895.0 | -12200.5 | 670 | tail.twiddle_1.multiplier.product_qq[1][17]
    final | ... | -40.662 |  -2786.9 |   -904.9 |  43 | tail.twiddle_1.multiplier.y[0]

The 16x4 partial products take about 23 cells after the operand
register, which placement's wire estimates had just met and the global
routes did not. The last worst endpoint, the saturated output, starts at
real_low with 640 ps of adder and saturation logic and lost 89 ps to the
clock tree (launch 449.6 ps, capture 360.8 ps on the placement
estimates of the routed database).

The run was stopped at the start of detailed routing, since timing was
40 ps short at global route. The next run gives the multiplier one more
stage (run 16).
