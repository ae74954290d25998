Integration notes
=================

``fbg_top`` is the correlation subsystem of the four-channel FBG interrogator,
a hard block of about 3,750 x 4,136 um in IHP SG13G2. It contains its own
logic, two SRAMs and four placed copies of the partition ``fbg_fiber``, and
every one of its 556 ports lies on its north edge, where the acquisition block
abuts. Its ports, registers and behaviour are given in the interface
specification, and its floorplan, budgets and their derivations in the design
plan.

Clocks
------

The block has two clock pins. ``clk`` runs at 85 MHz (11.764 ns). ``axi_clk``
is ``clk`` divided by two, and its rising edges must coincide with every second
rising edge of ``clk`` at the pins. Which edges of ``clk`` they meet does not
matter. Derive both from one source, for example ``axi_clk`` from a divider on
``clk`` whose output your tree balances to ``clk`` at the pins.

There is no synchronizer between the two domains. Every path between them is a
single-cycle synchronous path of 11.764 ns, and was timed with the two pins in
phase and a 50% duty cycle on both. An offset between the pins comes straight
off the slack of those paths, so include it when you time the chip.

The block builds its own clock tree from each pin. The Liberty views give the
insertion delay from the pin to the registers, and you balance your tree to the
pins. In ``shift`` both clocks run at 50 ns (20 MHz), in phase.

The mean clock arrival at the top's registers is 5.35 ns at the slow corner,
3.42 ns at the typical and 2.37 ns at the fast (top-16's timing views), and
inside each partition 2.67, 1.67 and 1.13 ns from the partition's clock pin
(fiber-10, unchanged by the ECO). The top's tree reaches the partitions' pins
ahead of its own registers by about the partitions' insertion delay, so that
the two levels' registers are clocked together.

Resets
------

``rst_n`` resets the ``clk`` domain (the top and all partitions) and
``axi_rst_n`` the ``axi_clk`` domain. Both are active low. Each must be held
low for at least its minimum length, 16 ``clk`` cycles for ``rst_n`` and 8
``axi_clk`` cycles for ``axi_rst_n`` (188.2 ns each), derived in the interface
specification, section Clocks and resets.

Both edges of each reset are synchronized inside, and a reset therefore acts
only while its clock runs. Keep both clocks running for the whole minimum
length, at power-up too. Until then the registers and outputs are unknown. You
may assert and release the pins at any time, and either reset may be applied
alone. What the other domain does meanwhile is given in the interface
specification, section Reset of one domain alone.

When ``scan_mode`` is 1 the synchronizers pass the pins straight to the
registers' clears. Hold both pins at 1 throughout scan shift and capture.

After ``rst_n`` rises, each partition writes 0 to its spectrum memory for
2,049 ``clk`` cycles (24.1 us) before it can take a sweep. A sweep started in
that time waits for the clear and sets ``STICKY.held``, so start the first
sweep after it, or clear ``STICKY.held`` before you rely on it.

Modes
-----

In functional operation hold ``scan_en``, ``scan_mode``, all 18 bits of
``mbist_en`` and the strobes ``mbist_men``, ``mbist_wen`` and ``mbist_ren`` at
0. Timing in ``func`` holds them at 0, and timing in ``shift`` holds the values
given in the interface specification, section Modes. Memory test and scan
capture are described below. Neither is a signed-off timing mode.

Memory test
-----------

The 18 SRAMs are tested from a memory-test controller of your own through the
``mbist_`` pins. Their numbering, the broadcast and the read-back latency are
given in the interface specification, section Memory test. The address, data,
mask and strobes reach each SRAM through buffers only, and each SRAM samples
them on ``clk``.

Before a test, set ``CTRL.run`` to 0 and wait until ``STATUS.running``, every
``STATUS.busy`` bit and the result-buffer bit (``STATUS[5]``) read 0. Keep
``scan_mode`` at 0. After the test, pulse ``rst_n`` for at least its minimum
length, so that the partitions clear their spectrum memories again, then
write the gate table again, because the test overwrites SRAM 16 and the table
has no other copy, and write again every register that the reset returned to
its reset value (interface specification, Reset of one domain alone). The
templates are registers without reset and keep their contents.

Run the controller with ``clk`` at 20 MHz (50 ns) or slower. The BIST paths are
removed from both signed-off modes by case analysis. A timing run of its own
(``make bist-timing bist-timing-top``, constraints ``fbg_fiber_bist.sdc`` and
``fbg_top_bist.sdc``) releases the strobes with both clocks at 50 ns and times
those paths at the slow and fast corners, and the top's routed ECO repairs
hold on them. The sign-off command does not run this mode.

Scan chains
-----------

The block has 20 chains, chain n running from ``scan_in[n]`` to
``scan_out[n]``, with the numbering of the interface specification, section
Scan chains. Chain 3 holds the ``axi_clk`` registers and shifts on ``axi_clk``,
and every other chain shifts on ``clk``. The scan registers are mux-D flops
(sg13g2_sdfrbp_1) with asynchronous clears, and the clock gates open while
``scan_en`` is 1.

To shift, set ``scan_en`` and ``scan_mode`` to 1, hold both resets at 1 and the
BIST strobes at 0, and run both clocks at 50 ns. The ports ``scan_in`` and
``scan_out`` have 10 ns each outside the block in ``shift``.

The chains are stitched by the flow. The RTL drives ``scan_out`` at 0, so
generate and simulate your patterns on the final netlists, where the flow's
scan step also reports each chain's length. Capture uses the functional paths,
which are timed in ``func``, with ``scan_en`` at 0 and ``scan_mode`` at 1. The
reset pins then act directly and no timing run covers them, which is why they
must stay at 1.

Pins and ports
--------------

All ports lie on Metal4 on the north edge, in the order of the interface
specification, section North-edge pin order. The design plan, section Top
level, gives their pitch and span, and the LEF view gives the exact positions.

Each input is timed as driven by a sg13g2_buf_4 and each output with a 10 fF
load. If the acquisition block differs, time the assembly with its own drivers
and loads. The budgets outside the block (for example 4.7 ns on ``adc_data``
and 11.8 ns on ``s_axil_`` against ``axi_clk``) are listed in the Timing
budgets document, section Top-level ports. They count from the mean clock
arrival at the block's port registers, and every minimum delay is 0 ns.

The block uses every routing layer up to TopMetal2, so route nothing across it.

Power
-----

The block has one supply, VDD at 1.20 V typical, and ground VSS. The SRAMs'
array supply is joined to VDD inside. The top's grid has TopMetal2 straps
running east to west across the die. Connect your grid to both ends of every
such strap, on the west and east edges. These points are the sources of the
block's IR-drop analysis, and fewer of them, or a feed on another layer, makes
its figure invalid.

The block keeps its static IR drop within 3% of the supply from those points,
1.5% in the partitions and 1.5% at the top. Any drop in your grid up to the
points comes on top. On TopMetal2, keep your lines at least 5 um from the
block's straps where both are wider than 5 um and run side by side for over 50
um.

Sign-off's power check on the bench's workload gives 26.9 mW for each
partition (run fiber-10, 26.9 mW after the ECO) and 143.5 mW for the block
(run top-16), at the typical corner. The static drop from those figures is
0.075% in the partition and 0.36% (VDD) and 0.38% (VSS) at the top, 0.44% on
each rail in all (``make ir-sum``).

Edge-lag ECO
------------

The partition was changed after sign-off by one ECO. A peak on the first or
last lag of the correlation window (lag 0 or 31) was interpolated against a
neighbour outside the window. After the ECO the partition flags such a
grating in bit [1] of its result word and reports its integer lag with a
fraction of 0, as the interface specification gives in Edge lags. Lags 1 to 30
are unchanged.

The ECO was made on the signed-off partition's routed database by a script
(``flow/fbg_fiber_eco/edge_lag.tcl``, ``make eco``): its outline, pins and
every signed-off cell stay where they were, and only the new cells' nets were
routed. The top's database is not changed. Its result collector forwards bits
[29:2] of each partition word and sets bits [1:0] to 0, so on ``m_axis_`` a
flagged grating shows as a lag of 0 or 31 with a fraction of 0, and bit [1]
reads 0. Treat a word with lag 0 or 31 as flagged.

Hand-off views
--------------

The Makefile builds these views for each level, for the frozen design
(``make handoff``, into ``build/handoff/frozen``) and after the ECO (``make
handoff-eco``, into ``build/handoff/eco``). Use the views from after the ECO.
The top's GDS after the ECO is the top's unchanged layout streamed with the
ECO partition, and its Liberty views are written again with the ECO
partition's. The README says which of them come from a signed-off run.

============  ==============================================  =============================================
View          Files                                           Content
============  ==============================================  =============================================
GDS           ``fbg_top.gds``, ``fbg_fiber.gds``              layout, the partitions merged into the top
LEF           ``fbg_top.lef``, ``fbg_fiber.lef``              abstract with pins, obstructions, supply pins
Liberty       ``LEVEL_slow.lib``, ``LEVEL_typ.lib``,          ``func`` timing, slow (1.08 V), typical
              ``LEVEL_fast.lib``                              (1.20 V), fast (1.32 V)
Netlist       ``fbg_top.v``, ``fbg_fiber.v``                  final netlists with scan chains and spares
SPEF          ``LEVEL_slow.spef``, ``LEVEL_typ.spef``,        parasitics, maximum, nominal and minimum RC
              ``LEVEL_fast.spef``                             (release 1.0's run copied only the slow and
                                                              fast ones)
SDC           ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``         the committed constraints of each mode
============  ==============================================  =============================================

The Liberty view of ``fbg_top`` leaves out the paths inside the partitions, so
it is not enough to time the chip. Time the assembly flat instead. Read both
levels' netlists, and read each level's SPEF, the partition's once for each of
``u_fiber0`` to ``u_fiber3``. Flat timing is the judge for this block too.

Known limitations
-----------------

The partition and the top are signed off before and after the ECO: the last
clean run of the flow that this commit holds gave SIGNOFF PASS at
``fbg_fiber``, ``fbg_fiber_eco``, ``fbg_top`` and ``fbg_top_eco``, with
setup and hold met at every corner in flat timing (the README names the run
and its figures). One own check misses: the strict antenna check, the kit's
antenna deck made to count a diode only where it joins the gate below the
layer that it judges, marks 4 gates in the top's GDS (worst ratio 298.7
against 200); sign-off's antenna check passes them. Two of them are top
buffers on long wires, one is inside the gate table's SRAM under its
address pins, and one is the input hold cell behind ``u_fiber0``'s pin
``feed_sum[5]``. The partition's LEF gives each input pin the sum of the
gate area behind it and no diffusion area. Where the partition joins a pin
to its gates only on a higher layer than the one judged, the deck weighs
the parent's wire against fewer gates than that sum (``mbist_bm[57]`` in
the clean run of ``8422810``: twice the ratio that the router's check
read), so give the wires that reach the partition's inputs a margin.
``signoff/pending`` gives the figures.

What you must do
----------------

#. Abut the acquisition block on the north edge in the stated pin order, and
   meet the port budgets with its own drivers and loads.
#. Deliver ``clk`` and ``axi_clk`` from one source, in phase at the pins, and
   include any offset between them in your timing.
#. Hold each reset low for at least its minimum length with its clock running,
   at power-up too.
#. Hold the scan and BIST control pins at 0 in functional operation.
#. Test the memories at 20 MHz or slower with the logic idle, and write the gate
   table again afterwards.
#. Shift the 20 chains at 50 ns with both resets at 1, using patterns made on
   the final netlists.
#. Connect the supply at both ends of every TopMetal2 strap, keep the TopMetal2
   spacing, and budget your own drop up to those points.
#. Route nothing across the block.
#. Time the chip flat with both levels' netlists and parasitics.
