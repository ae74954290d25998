Top clock trunk trials
======================

Why
---

Top-16's ``clk`` tree is the tree builder's H-tree over the whole die with
1,008 delay cells added in 12 balancing rounds. Its register clock pins
reach 277 ps of slew at the typical corner (sign-off's bar is 150 ps) and
the own clock check reads 0.788 ns of skew at the slow corner. A scratch
report on top-16's tree stage (``cts.odb``) counted 103 clock nets with a
sink more than 400 um from its driver, up to 1,417 um, for example::

    clknet_7_41_0_clk_regs  drv (3565,3589)  sinks (3609,2334) (3601,2281) (3574,2383) (3576,3578)
    clknet_4_14_0_u_result_collect/data_clk  drv (3526,4009)  sinks (3600,3071) (3645,3048) ...

The top's registers lie in a U, the band along the north edge (1,452
registers, 8 clock gates and the SRAMs' clock pins) and the two spines (367
west, 471 east). The H-tree's branch points fall inside the partitions, and
legalizing moves its leaf buffers along the thin spines, far from the
registers they drive.

What was tried
--------------

``flow/fbg_top/clock_trunk.tcl``, which ``cts.tcl`` sources when
``CLOCK_TRUNK_DISTANCE`` is set:

- a trunk from the ``clk`` port down to the band's mean register height,
  west and east along it to the spines and down each spine, with a
  sg13g2_buf_16 every 800 um;
- the band cut into 8 stretches along x and each spine into 8 along y; the
  registers, clock gates and SRAM clock pins of each stretch move to a
  sg13g2_buf_16 tap at their centre, fed from the nearest trunk repeater;
- the tree builder then builds only the local trees under the 24 taps, the
  gated clocks' trees and ``axi_clk`` (``clock_tree_synthesis -clk_nets``);
- every clock net that drives no register pin gets ``set_routing_layers
  -clock TopMetal1-TopMetal2``, and the tree stage sizes the trees with
  TopMetal1's resistance and capacitance;
- the partitions' branch, the balancing rounds and the root delays that
  align the registers with the partitions' pins are the same code as
  top-16's.

The routed ECO also gained a relief buffer (``RELIEF_BUF``) for a driver
that has no larger size and whose net still breaks a slew or capacitance
limit. Both are off in the committed configuration. The trials ran with
these values in flow/fbg_top/config.mk; make passes the same values given
on its command line to the scripts' environment::

    make -f flow/Makefile LEVEL=fbg_top final CLOCK_TRUNK_DISTANCE=800 \
      CLOCK_BAND_TAPS=8 CLOCK_SPINE_TAPS=8 CLOCK_TRUNK_LAYER=TopMetal1 \
      CLOCK_ROUTING_LAYERS=TopMetal1-TopMetal2 RELIEF_BUF=sg13g2_buf_8

Both trials start from top-16's placed database (fiber-10's views) and ran
on 8 threads.

Figures
-------

Own clock check (``check-clock``) on each trial's extracted final database,
func mode; sign-off was not run on them.

=======================================  ==============  ==============  ==============
Figure                                   top-16          top-18          top-19
=======================================  ==============  ==============  ==============
clk skew at the registers, slow          0.788 ns        0.648 ns        not reached
clk skew at the registers, fast          0.239 ns        0.311 ns        not reached
mean clk insertion delay, slow           5.589 ns        4.763 ns        not reached
worst partition pin alignment, slow      0.326 ns        0.119 ns        not reached
axi_clk against clk, slow                0.530 ns        0.213 ns        not reached
clock-tree pin slew, slow                0.444 ns        0.314 ns        not reached
clock-tree pin slew, fast                0.321 ns        0.207 ns        not reached
delay cells in the clk register tree     1,008           568             664
cells after the tree stage               26,304          24,816          24,895
setup, hold at global route (ns)         +0.003, +0.045  +0.118, -0.055  +0.108, +0.052
setup, hold after detailed route (ns)    -0.077, -0.187  +0.061, -0.012  -0.105, -0.052
setup, hold after the routed ECO (ns)    +0.232, +0.041  +0.320, +0.094  not reached
slew misses, flow's final report, slow   21              9               not reached
capacitance misses, the same             5               3               not reached
=======================================  ==============  ==============  ==============

Top-16's figures are those of the release run of ``make signoff``
(runs/release_1_0.rst), whose top equals top-16.

Top-18 is the trunk alone. Its worst clock pins (0.314 ns at the slow
corner) were all on ``u_result_collect/data_clk``, whose clock gate in the
band drives 29 registers there and 33 up to 1,000 um down the east spine
through one tree. Top-19 adds a buffer beside each clock gate whose
registers lie in more than one of the band and the spines, feeding a tap
at the centre of each part.

Both trials' routes broke more antenna rules than top-16's (188 and 191 nets
after the first detailed route), which cost three antenna rounds of about
ten minutes each. The routed ECO of top-18 relieved no driver; top-19's
relieved one (an sg13g2_o21ai_1, the only size of its cell) and still
sized 32 drivers.

What it shows
-------------

The trunk takes the partitions' pins to 2.0 to 2.2 ns at the slow corner
(1.85 ns on the tree stage's estimate, against about 3.4 ns for top-16's
branch), which lets the registers trail them by the partition's 2.665 ns
with 0.8 ns less insertion delay. The alignment of the partitions' pins and
of axi_clk then passes the own bounds, and the skew falls from 0.788 to
0.648 ns, still over the 0.60 ns bound at the slow corner.

What it does not fix yet:

- The balancing still adds hundreds of delay cells (568 and 664), because
  the trunk is not matched by construction: taps near the port lead the far
  ends of the spines by about 1.8 ns on the tree stage's estimate, and the
  rounds close that gap one buffer at a time. A trunk whose branches are
  matched in length, or one computed delay per tap, is the next step.
- The tree stage sizes the trees with TopMetal1's resistance, but global
  routing put only part of the trunk on TopMetal1 and TopMetal2 (some trunk
  nets have no guide above Metal5), so the extracted skew is larger than
  the estimate's 0.2 ns.
- Clock-pin slew stays over the own bounds in top-18, on the one gated tree
  that spans the band and a spine. Top-19, which splits that tree by part,
  was stopped in its routed ECO's first antenna round (70 nets, 160
  diodes), so its clock figures were not measured.

Neither trial had a sign-off run, so the sign-off clock-slew figure at the
typical corner is not known for them. The released configuration keeps
top-16's tree.
