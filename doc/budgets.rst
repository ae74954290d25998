Timing budgets
==============

The subsystem is timed in two modes at two levels. ``fbg_top`` holds the
acquisition logic in the north band and places ``fbg_fiber`` four times
(``u_fiber0`` to ``u_fiber3``). Every port budget below is an input or output
delay that counts from the mean clock arrival at the registers of its level.
The top's tree reaches each partition's clock pin early by that partition's
own insertion delay, so the partition's registers and the top's registers share
one mean arrival. A budget therefore splits one clock period between the two
sides of a boundary, and flat timing across both levels with extracted
parasitics is the final judge of the split.

Every constraint file applies the same timing environment:

=========================  ===================================================
Setting                    Value
=========================  ===================================================
``clk``                    11.764 ns in ``func``, 50 ns in ``shift``
``axi_clk``                23.528 ns in ``func`` (exactly twice ``clk``, rising edges together), 50 ns in ``shift``
Uncertainty                0.35 ns setup, 0.05 ns hold, on every clock
Derate                     0.95 early and 1.05 late, on cell and net delays
Port drive                 ``sg13g2_buf_4`` on every input, clocks included
Port load                  10 fF on every port
=========================  ===================================================

``axi_clk`` must never be written as 23.529 ns. The timer then finds no common
period and times every path between the clocks against a 1 ps window.

Case analysis
-------------

=========================================================  ========  =========
Port                                                       ``func``  ``shift``
=========================================================  ========  =========
``scan_en``                                                0         1
``scan_mode``                                              0         1
``rst_n``, ``axi_rst_n`` (top), ``rst_n`` (partition)      free      1
``mbist_en``, ``mbist_men``, ``mbist_wen``, ``mbist_ren``  0         0
=========================================================  ========  =========

Every BIST check of the SRAMs is conditioned on the strobes, which reach the
SRAM pins through buffers only. Holding them at 0 removes those checks in both
modes, so the BIST address, data and mask inputs time to no register. The BIST
read-back path (``mbist_sel`` to ``mbist_dout``) stays timed in both modes.
Memory test itself is not a signed-off mode, and a timing run of its own
covers it (see Memory test timing).

Top-level ports
---------------

The interface specification gives the functional budgets of the data
interfaces. The rest are chosen here. A minimum of 0.0 ns means that the
outside gives no hold margin.

=========================  =========  ===========  =========================  =================  =============
Ports                      Mode       Clock        Input (min, max)           Output (min, max)  Source
=========================  =========  ===========  =========================  =================  =============
``adc_data``               ``func``   ``clk``      0.0, 4.7 ns                                   specification
``m_axis_``                ``func``   ``clk``      0.0, 5.3 ns                0.0, 5.3 ns        specification
``laser_``                 ``func``   ``clk``                                 0.0, 6.4 ns        specification
``s_axil_``                ``func``   ``axi_clk``  0.0, 11.8 ns               0.0, 11.8 ns       specification
``irq``                    ``func``   ``clk``                                 0.0, 5.3 ns        chosen
``mbist_``                 ``func``   ``clk``      0.0, 3.0 ns                0.0, 3.0 ns        chosen
``scan_in``, ``scan_out``  ``func``   ``clk``      0.0, 3.0 ns                0.0, 3.0 ns        chosen
``scan_in``, ``scan_out``  ``shift``  ``clk``      0.0, 10.0 ns               0.0, 10.0 ns       chosen
``rst_n``, ``axi_rst_n``   ``func``   own          0.0 ns, bounded to 5.0 ns                     chosen
=========================  =========  ===========  =========================  =================  =============

In ``shift`` the functional ports keep their ``func`` figures, because the
mux-D flops still check their D pins while the chains shift.

``irq`` takes the stream's 5.3 ns. An interrupt controller synchronizes it, so
the figure only keeps its register near the pin.

The memory-test controller of the chip launches and captures on ``clk`` from
its own registers beside the north edge. Its 3.0 ns leaves the top
11.764 - 0.35 - 3.0 = 8.41 ns for ``mbist_sel`` to reach the farthest
partition pin (2.30 ns of route, see below) and for the partition's own
4.41 ns share, which together take 6.71 ns. The same figure serves ``scan_in``
and ``scan_out`` in ``func``, where they travel the same spine. In ``shift``
the scan ports get 10.0 ns, a fifth of the 50 ns period, which leaves the
chains more than 35 ns inside.

Reset pins
~~~~~~~~~~

``rst_n`` and ``axi_rst_n`` are asynchronous. In ``func`` each reaches only the
first stage of its own synchronizer, because ``scan_mode`` = 0
holds the bypass off. Each pin gets a zero input delay on its own clock, so
that the port is clocked, then a ``set_max_delay -ignore_clock_latency`` of
5.0 ns and a hold false path. The bound keeps the pin-to-stage delay under half
a ``clk`` period, so that either edge of a reset is sampled at most one cycle
late. The minimum reset lengths of the interface specification allow for that
cycle. The hold check is cut because the synchronizer resolves a pin that
changes at any time. In ``shift`` both pins are held at 1 and the synchronizers
pass them through, so no reset can fire while the chains shift.

Partition ports
---------------

One set of budgets holds for all four placed contexts. The setup figures come
from the far partition's route (``u_fiber1`` and ``u_fiber3``) at the slow
corner, and the hold figures from the near partition's route (``u_fiber0`` and
``u_fiber2``) at the fast corner. The mirrored column has the same route
lengths as the other.

=======================================  =========  ================  =================
Ports                                    Mode       Input (min, max)  Output (min, max)
=======================================  =========  ================  =================
``feed_``, ``ctl_``, ``cfg_``, ``res_``  both       -0.2, 4.5 ns      -0.3, 4.5 ns
``rst_n``                                ``func``   -0.2, 4.5 ns
``mbist_`` inputs                        both       0.0, 7.0 ns
``mbist_dout``                           both                         -0.3, 4.5 ns
``scan_in``, ``scan_out``                ``func``   0.0, 7.0 ns       0.0, 7.0 ns
``scan_in``, ``scan_out``                ``shift``  0.0, 15.0 ns      0.0, 15.0 ns
=======================================  =========  ================  =================

Every partition input is captured by a register at its edge and every output
comes from a register, so the inside of the partition needs little of the
period. The maxima are therefore set about twice as large as the route needs,
and the partition keeps at least 4.41 ns for its own side.

Route model
~~~~~~~~~~~

The route figures come from an OpenSTA model of one wire, run on the kit's
Liberty before any layout exists. They are estimates, to be replaced by the
flat timing of the routed assembly. The wire is Metal4 at the flow platform's
0.631 ohm/um and 0.166 fF/um, scaled by 1.11 at the slow corner and 0.89 at
the fast corner for the extraction spread. An ``sg13g2_sdfrbp_1`` launches it,
``sg13g2_buf_8`` repeaters sit every 500 um (the fastest spacing of those
tried), and an ``sg13g2_buf_4`` at the partition pin feeds the capture flop.
The slow corner carries the late derate of 1.05 and the fast corner the early
derate of 0.95.

=========================================================  ========  ===========
Case                                                       Corner    Result
=========================================================  ========  ===========
Band register to far partition pin, 3 mm                   slow      1.99 ns (0.74 ns of it clock to output)
Repeated wire alone, 3 mm                                  slow      1.25 ns
Repeated wire alone, 5.5 mm (north pins to far partition)  slow      2.30 ns
Band register to near partition pin, 100 um                fast      0.13 ns
Capture flop setup                                         slow      0.33 ns
Capture flop hold                                          fast      -0.09 ns
=========================================================  ========  ===========

Both levels hold every register on a port path within 300 ps of its own mean
clock arrival, so a register on the far side of a boundary can be up to 0.30 ns
early or late against the mean that the budget counts from.

Derivation
~~~~~~~~~~

Interface to the band, inputs:

* maximum: 1.99 ns of route from the band's launch register, plus 0.30 ns for
  that register's clock offset, gives 2.29 ns. The budget is 4.5 ns, which
  leaves 2.21 ns for detours around the SRAM strips, a crowded spine and
  repeaters off their best places. The partition keeps
  11.764 - 0.35 - 4.5 = 6.91 ns for the path from its pin to its input
  register.
* minimum: 0.13 ns from a launch register placed right at the near
  partition's pins, less 0.30 ns of clock offset, gives -0.17 ns. The budget
  is -0.2 ns.

Interface to the band, outputs:

* maximum: 1.25 ns of repeated wire, plus 0.33 ns of setup at the top's
  capture register and 0.30 ns for its clock offset, gives 1.88 ns. The budget
  is 4.5 ns, and the partition keeps 6.91 ns from its output register's clock
  to its pin.
* minimum: no wire, no hold credit (the fast table's -0.09 ns is not taken,
  because the slow corner's hold is larger) and 0.30 ns of clock offset give
  -0.30 ns. The budget is -0.3 ns.

``rst_n`` of the partition comes from a ``clk`` register of the top's reset
tree and drives the asynchronous clear of every partition register. It gets
the inputs' figures, and recovery and removal are timed against them.
``mbist_dout`` goes to a register of the top's read-back multiplexer, so it
takes the outputs' figures.

Test ports, which run from the top's north pins through the spine without a
register:

* ``mbist_`` inputs and ``scan_in``, maximum: the top's 3.0 ns plus 2.30 ns of
  route gives 5.30 ns. The budget is 7.0 ns, which leaves 4.41 ns inside for
  the ``mbist_sel`` decode to the 64-bit read-back register. No clock offset
  is added, because the top's budget counts from the same mean arrival.
* ``scan_out`` in ``func``, maximum: 2.30 ns of route plus the top's 3.0 ns
  gives 5.30 ns. The budget is 7.0 ns.
* Minimum: the top's 0.0 ns and a route of at least zero give 0.0 ns.
* ``scan_in`` and ``scan_out`` in ``shift``: the top's 10.0 ns plus 2.30 ns
  gives 12.30 ns. The budget is 15.0 ns, which leaves the partition 34.65 ns.

Memory test timing
------------------

The BIST timing run (``constraints/fbg_top_bist.sdc`` and
``constraints/fbg_fiber_bist.sdc``) leaves the strobes free, runs ``clk`` and
``axi_clk`` at 50 ns, and holds ``scan_en`` and ``scan_mode`` at 0. The other
ports keep their ``func`` budgets.

======================  =====  ================  =================
Ports                   Level  Input (min, max)  Output (min, max)
======================  =====  ================  =================
``mbist_``              top    0.0, 10.0 ns      0.0, 10.0 ns
``mbist_`` inputs       fiber  0.0, 15.0 ns
``mbist_dout``          fiber                    -0.3, 4.5 ns
======================  =====  ================  =================

The controller gets a fifth of the 50 ns period at the top, as the scan ports
do in ``shift``. The partition's inputs add the top's 10.0 ns and a spine
route of about 5 ns, and its read-back output keeps the functional budget.

What the budgets leave out
--------------------------

The split at each boundary is not checked by sign-off at either level. The top
is timed with the partition's timing view, and only flat timing shows a top
route that takes more than the partition's budget assumes. The route figures
above are estimates from the wire model, not from a layout. The top's
``scan_in[3]`` and ``scan_out[3]`` belong to the ``axi_clk`` chain but are
constrained on ``clk``. With the rising edges together this times them as
synchronous paths between related clocks.
