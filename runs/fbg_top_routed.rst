Top routed
==========

Runs top-10 and top-11 took the top from synthesis to GDS on the partition's
routed views (fiber-8). Every stage ran with 8 threads.

=========  ========  ========  =========  ==========  ========  ==========  =====
Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow    Cells     Area (um2)  Util.
=========  ========  ========  =========  ==========  ========  ==========  =====
resize     +0.219    0.00      -0.531     4,525 est.  22,040    425,475     10.2%
cts        +0.064    0.00      +0.030                 25,383    511,512     12.3%
grt        -0.001    0.00      -0.058     0 grt       26,397    525,717     12.6%
route      -0.160    -0.16     -0.316     0 drt       26,769    527,742     12.7%
eco        -0.026    -0.03     -0.221     0 drt       27,570    538,403     12.9%
final      -0.086    -0.09     -0.094                 296,934   538,403     12.9%
=========  ========  ========  =========  ==========  ========  ==========  =====

The resize row is placement timing with ideal clocks; its overflow is the
estimate of the placer's route without the partitions obstructed. From route
on, the figures use the flow's nominal extraction, and the final row counts
fill cells.

Clock trees
-----------

The partitions' clock pins get a buffered branch through the spines, and the
register trees of ``clk`` and ``axi_clk`` are delayed at their roots until the
``clk`` registers trail the partition pins by the partition's insertion delay
(2.587 ns slow, 1.034 ns fast, from its views). With placement estimates the
stage met its targets::

    u_fiber0/clk arrives at 3.463 ns (slow)
    u_fiber3/clk arrives at 3.392 ns (slow)
    4 delay buffers at the clk tree's root, 12 at axi_clk's
    slow corner: partition pins 3.228 ns, clk registers 5.757 ns, axi_clk registers 5.770 ns

On the extracted final layout (``make -C flow LEVEL=fbg_top check-clock
CLOCK_DB=build/fbg_top/final.odb``) the branch came out shorter than estimated
and unevenly so, and the ``clk`` tree spreads widely:

=================================  ============  ============  ========
Figure (final, extracted)          Slow          Fast          Bound
=================================  ============  ============  ========
clk registers' arrival             5.041-6.250   2.269-2.821
clk skew at the registers          1.209 ns      0.553 ns      0.60 / 0.35, MISS
axi_clk skew at the registers      0.029 ns      0.018 ns      ok
axi_clk against clk (mean)         0.208 ns      0.022 ns      ok
partition pins                     2.448-2.912   1.229-1.338
alignment error, worst pin         0.514 ns      0.238 ns      0.30, MISS slow
clock-tree pin slew                0.340 ns      0.295 ns      0.22 / 0.15, MISS
=================================  ============  ============  ========

The tree builder's leaf buffers for the band's far registers are driven over
long wires (0.34 ns of slew at ``clkbuf_leaf_451_clk_regs/A``), and the
east partitions' pins now arrive 0.4 to 0.5 ns before the west ones. The
tree needs its own trunk across the band and a branch balanced on extracted
wires, which is the next work on the top.

Routing
-------

The first global route, with the partition's layer adjustments (0.65, 0.5,
0.15) and the partitions obstructed on TopMetal1 and TopMetal2, left 74
overflows, and repair then could not legalize 44 buffers that it had put on
the keep-outs. A trial with 0.3, 0.2 and 0.1 left 14, all in the 40 um gap
between the result buffer and the partitions' top edge::

    violation type: Horizontal congestion
        comment: capacity:27 usage:30 overflow:3
        bbox = (2354.4000, 3924.0000) - (2361.6000, 3931.2000) on Layer -

Run top-11 therefore moved both SRAMs to 70 um above the partitions, kept the
lower adjustments, and moved repair buffers off the keep-outs before
legalizing. Global route then ended with no overflow on any layer:

::

    Metal2          838282        253439           30.23%             0 /  0 /  0
    Metal3         1163773        297655           25.58%             0 /  0 /  0
    TopMetal2         89212          4675            5.24%             0 /  0 /  0
    Total          4709276        961484           20.42%             0 /  0 /  0

Detailed routing ended with no violation after three antenna rounds (199,
32, then 2 antenna nets). The routed ECO sized 9 cells on the one setup miss
(a result-buffer read-back into ``u_mbist_port.mbist_dout[43]``, from -0.160
to -0.026 ns), put 19 buffers in front of SRAM inputs near their slew limit,
inserted 13 hold buffers in ``func`` and 12 on the BIST paths with the
strobes released, and rerouted 2,060 nets with no violation.

The one BIST hold repair that ran before this fix had found no path: reading
the BIST constraints on top of the functional ones kept the strobes' case
analysis. The ECO now removes it first.

One more attempt was discarded. A second routed ECO from the same route, with
``repair_design`` on the extracted routes ahead of a 0.3 ns setup margin,
added 87 buffers on 127 nets and 127 hold buffers, and rerouted 2,763 nets.
Extracted again, it read 124 slew and 63 capacitance violations (up to
8.9 ns at ``u_csr/_1902_/A2``, which sign-off had read at 3.1 ns) and -2.714
ns of setup: the new buffers were sized on estimated wires that the reroute
made much longer. The slew and capacitance misses need repair at global
route with wider margins instead, or buffers placed along the long nets'
routes.

A third attempt (top-13) repeated the ECO of top-11 with a setup margin of
0.4 ns and a hold margin of 0.12 ns on the nominal extraction. A sign-off run
limited to parasitics, slack, electrical and clocks on its final layout
(``--only``, a scratch configuration that is not kept) read setup -0.265 ns
on 11 endpoints, now led by the result buffer's read-back into
``u_mbist_port.mbist_dout[43]``, whose wire buffer the resizer could not
rebuild (RSZ-0075), and hold -0.014 ns on 3 endpoints. Setup was no better,
so it was discarded too, and top-11 stays the routed top.
