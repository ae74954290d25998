Top sign-off
============

The full run on top-11 (``signoff run signoff/fbg_top.toml --record -j 12``,
61 minutes, 54 of them in DRC) took the partition's passing run of fiber-8 as
its ``levels`` evidence and ended::

    figures: ... die_area_um2=1.7586e+07 cell_area_um2=5.384e+05 wire_length_um=7.066e+06
      power_mw=137.49 period_ns=11.764 setup_slack_ns=-0.25542 hold_slack_ns=-0.075753
    SIGNOFF FAIL fbg_top (not signed off): 24 passed; failed: gatesim, structure,
      slack, clocks, electrical

DRC, LVS, routing, antenna, grid, IR drop (0.34% of the supply at 137.5 mW,
fed at the 122 strap ends of each rail), power, placement, macros, crossings,
equivalence, the bench, coverage and mutants passed. The partitions are black
boxes to DRC and LVS at this level and count with their own run.

=============  ===========================================================
Check          Miss
=============  ===========================================================
slack          setup -0.255 ns at the slow corner, 9 endpoints, TNS -1.064
               ns; hold -0.076 ns fast and -0.014 ns typical, 4 endpoints
electrical     36 slew pins (worst 3.119 ns against 2.507 ns) and 103
               capacitance pins (worst 799.6 fF against 600 fF) at slow
clocks         port skew 0.590 ns against 0.5 ns; clock-pin slew 272 ps
               against 150 ps at typical on 26 of 3,357 pins
gatesim        run mix on the synthesized and final netlists (below)
structure      2 constant AXI response bits and 17 unread AXI inputs
=============  ===========================================================

The structure miss is mended in the configuration: the bits are unused by
specification (word addresses, registers of at most 23 bits, ``wstrb``
ignored, responses OKAY or SLVERR) and are now listed under ``[[allow]]``
with that reason. ``signoff run --only structure`` then passed (7 of 7). The
other misses stand in the pending list.

Worst setup path
----------------

The worst path runs inside a gate unit, from its grating counter to the
registered grating number of the sum, through a long chain of small gates::

    Startpoint: g_gate[2].u_gate_unit/next_grating[0]$_DFF_PN0_
    Endpoint: g_gate[2].u_gate_unit/sum_grating[1]$_DFF_PN0_
      8  145.6719  0.4675  0.4989   6.3420 ^ g_gate[2].u_gate_unit/place16484/X (sg13g2_buf_2)
      1   94.3140  1.2461  1.1230  15.4893 ^ g_gate[2].u_gate_unit/_2909_/Y (sg13g2_a21oi_1)
      3  194.8457  0.3329  0.7628  16.2522 ^ place12824/X (sg13g2_buf_4)
                   0.3576  0.0741  16.3263 ^ g_gate[2].u_gate_unit/sum_grating[1]$_DFF_PN0_/D
                                   16.3263   data arrival time

On the flow's nominal extraction the path met timing, so the routed ECO did
not size it; with sign-off's 12% more capacitance it fails. Sizing the two
weak drivers (``a21oi_1`` into 94 fF, ``buf_1`` into 115 fF) is worth about
1 ns.

Gate-level run mix
------------------

The bench passes on the RTL, and fails on both netlists from random and
all-ones start states::

    BENCH FAIL [31911] mix: fiber 2 grating 12: expected 0000000083000008
      (peak 0 ... inval 1 ...), got f644ef1c833c0ee8 (peak -163254500 ... lag 30 frac 119 ... inval 1 ...)

In run mix the gates of fiber 2's gratings 12 and above never open. An
unopened gate sends no sum, so no point of those gratings is written in the
sweep, and the partition correlates what its spectrum buffer held before: zero
in the RTL bench, whose SRAM models start cleared, and random data in the
gate-level runs. The specification says that a faulty gate adds nothing, so
those points must read 0. The fix belongs in the RTL (write zero sums for
unopened gates, or clear a point that the first pulse does not write) and is
the first change after freeze. The bench itself misses the case on the RTL,
because its SRAM models start at 0.

Own checks on this layout
-------------------------

=============================  =================================================
Check                          Result
=============================  =================================================
flat timing (``sta``)          func slow setup -0.255 ns, fast hold -0.076 ns;
                               every loaded net annotated, 1,390 crossing nets
                               joined
IR drop of both levels         VDD 0.393%, VSS 0.396% (partition 0.07%, top
                               0.33%), limit 3%
layout checks                  pass: channels 39.92 and 39.90 um, 556 ports in
                               order on the north edge, every partition pin on
                               its spine's edge, layers, no TopMetal2 line over
                               5 um wide
scan shift                     pass: chains of 1,073, 1,073, 1,072 and 139 flops
BIST timing                    setup met; hold misses on 7 SRAM BIST pins at slow
                               (-0.250 ns) and 3 at fast (-0.062 ns)
clock trees                    skew 1.209 ns slow (bound 0.60), east partition
                               pins up to 0.514 ns off their alignment
=============================  =================================================

Not checked: the stricter antenna deck on the top's GDS (the partitions'
LEF has no antenna values, so nets into them are not judged by the flow or
by sign-off), and density, which the DRC run left out.
