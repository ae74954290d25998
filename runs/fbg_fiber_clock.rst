Fiber partition clock tree
==========================

This run (fiber-5 in the table of runs) built the partition's clock tree on the
placed database of fiber-4 and repaired setup and hold after it. The SRAMs'
clock pins must lead the registers by at least 1.0 ns at the slow corner and
0.45 ns at the fast corner, measured at the pins, to meet the SRAMs' input hold
(see the design plan, section Timing).

The SRAMs' A_CLK and A_BIST_CLK pins are taken off ``clk`` before the tree
builder runs, so that it balances the 4,332 registers alone (clusters of 8,
buffers every 100 um). The SRAMs get their own branch from the port: a root
buffer, repeaters along the channel, one buffer for each column and one beside
each SRAM's pins, all sg13g2_buf_16. The register tree is then delayed at its
root by a chain of sg13g2_buf_4, one buffer at a time, until the lead holds at
both corners with 0.1 ns to spare. The fast corner binds, so the chain took six
buffers and the slow lead came out well above its minimum.

The figures below are from ``make check-clock`` (one session for each corner
and mode, late arrivals with the SDC's derates, placement parasitics). The lead
is the registers' mean arrival less the latest SRAM clock pin. The two modes
gave the same figures.

==================================  =========  =========  ===============
Figure                              Slow       Fast       Bound
==================================  =========  =========  ===============
registers' arrival                  2.561 to   1.152 to
                                    2.795 ns   1.306 ns
skew at the registers               0.234 ns   0.153 ns   0.40, 0.25 ns
insertion delay (mean)              2.704 ns   1.213 ns   3.0, 1.5 ns
latest SRAM clock pin               0.999 ns   0.569 ns
SRAM lead over the mean             1.705 ns   0.644 ns   1.0, 0.45 ns
worst clock-tree pin slew           0.133 ns   0.112 ns   0.22, 0.15 ns
==================================  =========  =========  ===============

::

    clock slow  func  SRAM lead over the mean        1.705 ns  at least 1.000  ok
    clock fast  func  SRAM lead over the mean        0.644 ns  at least 0.450  ok
    clock slow  func  skew at the registers          0.234 ns  at most 0.400  ok

How the chain was placed
------------------------

The first two trials missed the slew bound at the top of the tree, because one
net carried the clock about 800 um from the west-edge port to the tree's root
near the middle of the channel. Repeating every clock wire over 300 um
(``repair_clock_nets``) cured the slew but added buffers to some branches and
not others, and the skew rose to 0.464 ns. Spreading the delay chain evenly
along the same line repeats that wire without touching the branches.

========================================  ============  ============  ===========
Trial                                     Lead (s, f)   Skew (s)      Slew (s, f)
========================================  ============  ============  ===========
chain at the tree's root                  1.42, 0.63    0.234         0.395, 0.293
chain at the port                         1.36, 0.63    0.234         0.385, 0.381
chain at the port, long wires repeated    1.46, 0.66    0.464         0.129, 0.108
chain spread from port to root (kept)     1.71, 0.64    0.234         0.133, 0.112
========================================  ============  ============  ===========

Ports and ties
--------------

The first complete stage left 6,592 limit violations behind. ``scan_en`` drove
all 4,334 SCE pins straight from the port (a slew of 55.7 ns), and the BIST
strobes drove the SRAM pins unbuffered (1.21 ns against the SRAMs' 1.0 ns),
because ``buffer_ports`` and ``repair_design`` pass over nets that case
analysis holds. The registers without a reset also shared one tie-high cell a
module (768 RESET_B loads on one net in the correlation lanes). The stage now
buffers the held ports, gives each tied pin its own tie cell (2,804 tie-high
and 4 tie-low cells), and runs ``repair_design`` with the case analysis lifted,
before the tree. After that the stage reports no slew, capacitance or fanout
violation.

=================  ==========  ========  ========  =========  =======  ==========
Stage              WNS (ns)    TNS (ns)  Hold (ns) Violators  Cells    Area (um2)
=================  ==========  ========  ========  =========  =======  ==========
cts, first         +1.921      0.00      +0.047    6,592      36,878   621,022
cts, kept          +1.921      0.00      +0.047    0          39,677   641,336
=================  ==========  ========  ========  =========  =======  ==========

Hold repair after the tree added 272 buffers. The worst hold paths end on scan
data pins, and the SRAM data pins are not among them.

The check fails as it should on a bad bound: ``make check-clock-bad`` runs the
slow corner with a skew bound of 1 ps and passes only when the check exits 1
with the skew miss::

    clock slow  func  skew at the registers          0.234 ns  at most 0.001  MISS
    PASS: clock_check rejected a 1 ps skew bound

Not checked
-----------

The figures rest on placement parasitics and on the kit's SRAM Liberty models.
The typical corner was not measured; its slew bound of 150 ps is sign-off's.
The insertion delay of 2.7 ns at the slow corner is what the top's tree must
make up at each partition's clock pin.
