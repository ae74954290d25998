Design plan
===========

The subsystem is the correlation back end of a four-channel ultra-weak FBG
interrogator in IHP SG13G2. It takes the 96-bit ADC bus, subtracts the dark
offset, sums each grating's time gate, accumulates the gated sums of every
pulse into a spectrum matrix per fiber, cross-correlates each grating's
64-point spectrum with its fiber's template over 32 lags, and streams one
64-bit result per grating. Everything runs on one 85 MHz clock (``clk``), and
the AXI4-Lite slave runs on its synchronous half (``axi_clk``).

The design has two levels. The top level ``fbg_top`` holds the acquisition
front end, the gate table, the pulse sequencer, the result buffer, the register
file and every port of the subsystem. The partition ``fbg_fiber`` holds all the
work for one fiber and is placed four times, as ``u_fiber0`` to ``u_fiber3``.
Fiber n takes ADC channel n.

=============  ===============================  ============================================
Level          Cells (estimate)                 SRAM macros
=============  ===============================  ============================================
``fbg_fiber``  16,000                           four RM_IHPSG13_1P_2048x64_c2_bm_bist
``fbg_top``    11,000 of its own                one RM_IHPSG13_1P_256x48_c2_bm_bist,
                                                one RM_IHPSG13_1P_1024x64_c2_bm_bist
assembly       about 75,000                     18
=============  ===============================  ============================================

The ports, registers and everything visible at them are given in the interface
specification. This document gives the structure behind them, its floorplan,
clocking and budgets. The cell counts above are estimates until the first
synthesis, and no figure in this document comes from a run yet.

Data flow
---------

Acquisition
~~~~~~~~~~~

A sweep is 64 wavelength steps of P pulses (P from 1 to 8). The sequencer fires
``laser_trig`` once a pulse, every PERIOD cycles, and counts samples from the
trigger. Each ADC channel delivers two 12-bit samples a cycle. The front end
registers them and subtracts the channel's dark offset, which gives 13-bit
signed samples.

Each channel has a gate unit. It takes the start offsets of its gratings from
the 256x48 gate table, whose word at address {channel, grating[7:2]} holds the
12-bit offsets of four consecutive gratings. The table has one port that reads
one word a cycle, and a gate is at least two samples (one cycle) long, so four
channels of dense gates can use four offsets a cycle between them.

The first three words of each channel (gratings 0 to 11) are read once, while
the sequencer primes a sweep, into start registers of the gate unit, and the
later words of a pulse go through a queue of three words. A legal layout has at
most PERIOD gates a channel, so a pulse needs at most ceil(PERIOD / 4) - 3
later words a channel, which is at most PERIOD - 9 reads for all four channels
and leaves at least nine cycles a pulse.

At a trigger, the gate unit drops any queued word of the pulse before, which
gates that never opened leave behind, and the reader reads word 3 of the new
pulse next for that channel. A read takes three cycles to reach the queue, and
the reader serves one channel a cycle, so even four empty queues get word 3
within eight cycles of the first sample, or nine when a register read is forced
in. The twelve gates of the start words take at least twelve cycles, so every
pulse starts on time whatever the pulse before left unopened. Words of a pulse
that the gate unit has left are not counted as in flight.

Within a pulse, the later words of a channel are needed at most once every four
cycles, since four gates take four cycles. Each channel keeps three later words
queued or in flight. The reader serves the channels with room in turn, so a
channel waits at most four cycles, or five when a register read is forced in,
and the word arrives three cycles later. The third word behind a word that has
just been used up is needed at least nine cycles later, so the queue never runs
dry. A register read of the table takes a cycle that no channel needs, or the
next cycle once it has waited one pulse period, which the spare cycles of each
pulse pay back.

The gate unit sums the samples of the gate, shifts the sum right by the
channel's scale S and saturates it to 13 bits signed. A 16-bit point then
cannot overflow, because eight pulses of 4,095 give 32,760 and eight of -4,096
give -32,768. When the gate closes, the value goes down the feed to the
channel's partition with its grating, step, first-pulse and saturation flags. A
gate that opens late, runs into the next trigger or never opens is faulty.
Faults are collected per channel, and at the end of the sweep the end-of-sweep
marker carries the lowest faulty grating. That grating and all above it are
reported invalid. The marker is sent at the end of every sweep, with or without
a fault.

Accumulation
~~~~~~~~~~~~

The partition accumulates in place. Its four SRAMs form two buffers of two
banks, one buffer in acquisition and one in correlation. Point (g, s) lies in
bank s[2] XOR g[0]. Consecutive gratings of one pulse therefore alternate
banks, and each bank sees at most one gate in two cycles. The first pulse of a
step writes the point, and later pulses read it, add the new value and write it
back. In the densest pulse (one-cycle gates back to back, P above 1) each bank
then does one read and one write every two cycles, which fills its single port
exactly. Reads have priority over write-backs, and a write-back queue of about
half the read-to-write latency plus one entry absorbs the difference. Two beats
with the same point are at least 64 cycles apart, far more than that latency,
so no read can see a stale point.

Each sum carries its buffer select from the feed input through the read, the
add and the write-back. The end-of-sweep marker follows the last sum of its
sweep down the feed and flips the select for the sums behind it. The finished
buffer is handed to correlation only after its last write-back, so a sum of
either sweep lands in its own buffer however closely the sweeps follow.

Correlation
~~~~~~~~~~~

For grating g the partition computes C[L] = sum over i of s[i] t[i+L] for L = 0
to 31, against the fiber's 96-entry template t. It has LANES MAC lanes, each
computing one lag. A pass covers LANES lags. In each cycle of a pass one point
is broadcast to every lane, and each lane multiplies it by its entry of a
template window that moves by one entry a cycle. The next pass's window is
loaded during the current pass, and passes run back to back, with the
accumulators unloaded at the boundary. A grating therefore takes 64 x ceil(32 /
LANES) cycles. Lags of 32 and above, which the last pass computes when LANES
does not divide 32, are masked and read no template entry past 95.

The spectrum is read as 128-bit words. Each is two 64-bit reads at word {g,
s[5:3]}, one from each bank of the buffer, which together hold eight
consecutive steps. One word every eight cycles feeds the broadcast. Each
broadcast point is registered once per group of lanes, to keep its nets within
the cells' fanout limit.

The peak unit scans C[0] to C[31] in lag order and keeps the first maximum, its
lag p and the neighbours C[p-1] and C[p+1], with C[-1] and C[32] read as 0. The
interpolation divider is iterative, one quotient bit a cycle, and finishes well
inside the shortest grating time of 192 cycles. The result register hands the
64-bit word to the top with a toggle handshake (``res_req``, ``res_ack``),
which works across any number of registers on the way. The partition does not
know its fiber number, so the collector fills the fiber field from the port
that it took the result from.

Collection and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The collector takes results in arrival order, round robin on a tie, into the
1024x64 result buffer, which holds one sweep as a FIFO, and ``m_axis_`` streams
it out from registers. The grating count N, P and PERIOD are latched at each
sweep's first trigger and travel with the sweep. The partitions receive N with
``ctl_start``, and they mark their last result with ``res_last``. Once a fiber
has delivered ``res_last``, the collector takes none of its results until all
four fibers have delivered theirs, and it marks the last word of the sweep with
``m_axis_tlast``. So no word of the next sweep can enter a packet, even when
one fiber has 1 grating and the others 256.

The sequencer starts a sweep only while every partition reports ``ctl_ready``.
When a sweep's acquisition is shorter than the correlation of the sweep before
it (P = 1 at a 544-cycle period gives 34,816 cycles against 65,536), the next
sweep's first trigger waits, which lowers the sweep rate and loses no data. A
full result buffer stops the partitions in the same way. Each wait beyond the
end of a sweep sets ``STICKY.held``.

Units
-----

=====  =====================================  ===========================================================
Level  Unit                                   Function
=====  =====================================  ===========================================================
top    ``axil_port``                          AXI4-Lite slave on ``axi_clk``, toggle bridge to ``csr``
top    ``csr``                                registers, template and gate-table access, status, ``irq``
top    ``adc_front``                          input registers, dark subtraction
top    ``gate_reader``, ``gate_unit`` x4      gate-table reader and prefetch, gating, fault collection
top    ``pulse_seq``                          pulses, steps, sweeps, ``laser_`` outputs, ``ctl_start``
top    ``result_collect``, ``axis_out``       result FIFO in the 1024x64 SRAM, per-fiber completion, stream
top    ``mbist_port``                         BIST broadcast, read-back select and register
fiber  ``feed_in``, ``acc_engine``            input registers, read-modify-write with buffer select
fiber  ``spectrum_mem``                       four SRAM wrappers, bank mapping, output registers
fiber  ``template_store``                     96 x 16-bit template in registers, ``cfg_`` access
fiber  ``corr_lanes``                         LANES MAC lanes and template windows
fiber  ``peak_search``, ``interp_div``        peak, neighbours, parabolic divider
fiber  ``fiber_ctrl``, ``res_out``            sweep and buffer control, result register and handshake
=====  =====================================  ===========================================================

SRAMs, clock gates and reset synchronizers are used only through the wrappers
in ``rtl/common``, and every SRAM has A_DLY tied to 1.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 2 x 2 array of 2048x64 SRAMs with a channel of standard
cells across its middle. The kit's SRAMs have all their signal pins on one long
edge, the bottom one in R0. The upper row is placed R0 and the lower row MX, so
all four pin edges face the channel. Buffer 0 takes the west column (SRAMs 0
and 1) and buffer 1 the east column (SRAMs 2 and 3). The two banks of a buffer
then face each other across the channel, with the 128-bit word register between
them. The partition's pins lie on its west edge at the channel's mouth, with
``feed_in`` and ``res_out`` beside them. Signals route on Metal1 to Metal5.

The outline follows from a standard-cell utilization of 52%, counted as cell
area over the core area that is left after the SRAMs and their keep-outs.
Counted over the whole core, the same cells come to about 14%, because the
SRAMs take about two thirds of it. The keep-outs are 20 um on the pin edge of
each SRAM and 5 um on its other edges, and the core lies 5 um inside the
outline.

===============================  ==============================================  =============
Quantity                         Derivation                                      Result
===============================  ==============================================  =============
SRAM area                        4 x 784.48 x 626.7 um                           1.966 mm2
cell area (estimate)             16,000 cells at about 25 um2 after scan         0.40 mm2
row area at 52%                  0.40 / 0.52                                     0.77 mm2
core width                       2 x 784.48 + 4 x 5 (keep-outs)                  1,589 um
rows in the channel              0.77 mm2 / 1,589 um, 128 rows of 3.78 um        483.8 um
outline width                    1,589 + 2 x 5                                   1,600 um
outline height                   2 x 626.7 + 4 x 5 + 2 x 20 + 483.8              1,797 um
===============================  ==============================================  =============

The outline is therefore about 1,600 x 1,800 um (2.88 mm2). The cell area is an
estimate. The outline is fixed at RTL freeze from the area measured after scan
replacement, because a scan flop (sg13g2_sdfrbp_1, 68.9 um2) is 16 um2 larger
than a plain one (sg13g2_dfrbp_1, 52.6 um2), and the tree and repairs add more
later. Note that sign-off's utilization figure counts the SRAMs too and will
read about (0.40 + 1.966) / 2.84 = 83% for this outline.

The first placements replaced this estimate with a measurement, and the
outline was fixed at RTL freeze (commit 0185e44) from it. After scan
replacement the partition's cells take 522,041 um2 (29,704 cells, scan stage
of run fiber-7), and the outline follows from them.

===============================  ==============================================  =============
Quantity                         Derivation                                      Result
===============================  ==============================================  =============
cell area after scan             29,704 cells, measured                          522,041 um2
row area at 52%                  522,041 / 0.52                                  1,003,925 um2
row width                        1,630 - 2 x 5                                   1,620 um
channel height                   1,003,925 / 1,620                               619.7 um
outline height                   2 x (5 + 626.7 + 20) + 619.7 + 2 x 3.78,        1,931.58 um
                                 rounded up to whole rows of 3.78 um
outline                          1,630 x 1,931.58 um                             3,148,475 um2
===============================  ==============================================  =============

The floorplan script now takes the height as fixed (``DIE_HEIGHT``). The core
that is left after the SRAMs and their keep-outs is 1,008,475 um2, so the
utilization comes to 51.8% (``make check-layout``). The die area of
3,148,475 um2 is the figure for the partition's outline goal.

The partition has 375 signal pins: ``clk`` and ``rst_n``, 32 for the feed, 11
for ``ctl_``, 41 for ``cfg_``, 67 for ``res_``, 212 for ``mbist_`` and 10 for
``scan_``. They lie on Metal3 at 0.84 um (two tracks) in the order of the
interface specification's partition port table, which takes 315 um of the 524
um channel mouth, centred on it.

Top level
~~~~~~~~~

::

                          north edge: 556 pins
    +--------------------------------------------------------------+
    | band: adc_front, gate units, gate table, sequencer, csr,     |
    | result buffer, collector, stream, AXI slave, BIST port       |
    +-------+---------------------+----+---------------------+-----+
    | west  | u_fiber0 (R0)       |    | u_fiber2 (MY)       | east|
    | spine | pins on west edge   |    | pins on east edge   |spine|
    |       +---------------------+    +---------------------+     |
    |       | u_fiber1 (R0)       |    | u_fiber3 (MY)       |     |
    +-------+---------------------+----+---------------------+-----+

The four partitions form two columns with 40 um channels between them. The west
column is placed R0 and the east column MY, which turns each partition's pins
towards the spine on its side. The partitions' supply pins are symmetric about
their vertical centre line and keep their places in the mirrored copies. No
top-level signal crosses a partition.

The band along the north edge holds the top's logic and its two SRAMs. Both
SRAMs are placed MX on the band's south side with their pin edges facing north
towards the logic. The gate table is centred over the west column and the
result buffer over the east one, which leaves the middle of the band to the
north pins and to the turns of both spines' buses (run top-9). The gate units
of channels 0 and 1 sit in the band's west part and those of channels 2 and 3
in its east part, over their spines, and the collector and stream sit in the
middle under the ``m_axis_`` pins. The top's registers at the partition
ports sit at the north end of each spine.

Each spine carries two partitions' ports. Signals common to both partitions of
a column (``cfg_we``, ``cfg_addr``, ``cfg_wdata``, the BIST address, data,
mask, strobes and select, ``scan_en`` and ``scan_mode``) count once.

===============================  ==============================================  =============
Quantity                         Derivation                                      Result
===============================  ==============================================  =============
own signals per partition        375 - 170 (common) - 1 (``clk``)                204
common signals per spine         24 (cfg) + 144 (mbist) + 2 (scan)               170
signals per spine                2 x 204 + 170                                   578
spine width                      578 x 0.48 um / (2 layers x 60% use)            231 um
spine with straps and repeaters  rounded up                                      250 um
band height                      5 + 79.4 (21 rows) + 20 + 336.46 + 5            446 um
die width                        2 x 5 + 2 x 250 + 2 x 1,600 + 40                3,750 um
die height                       5 + 446 + 40 + 2 x 1,800 + 40 + 5               4,136 um
===============================  ==============================================  =============

Spine signals run north to south on Metal2 and Metal4 at the 0.48 um track
pitch, and turn to the partition pins on Metal3 and Metal5. The band's height
is set by the 1024x64 SRAM (336.46 um), not by the logic. The top's cells, at
an estimated 0.275 mm2 (11,000 cells at 25 um2), fill about 22% of the band's
free rows of 1.27 mm2.

The placed top differs from these estimates in two figures. The partition is
1,932 um high, not 1,800 um. The band is 700 um high, because a 460 um band left
only about 65 um of rows above the result buffer, under all 556 north pins, and
global routing overflowed there (run top-3, recorded with the top's placement in
runs/). The die is therefore 3,810 x 4,615 um.

The north edge carries all 556 ports: 96 ``adc_``, 3 ``laser_``, 4 clocks and
resets, ``irq``, 114 ``s_axil_``, 67 ``m_axis_``, 229 ``mbist_`` and 42
``scan_``. They lie on Metal4 at 5.76 um (12 tracks) in the order of the
interface specification's section North-edge pin order, which takes 3,203 um
centred on the 3,750 um edge. ADC channels 0 and 1 enter at the west end, near
their gate units and spine, and channels 2 and 3 at the east end.

The top may route and strap up to TopMetal2. Its TopMetal2 grid joins the
partitions' TopMetal1 supply pins.

Clocking
--------

``clk`` (11.764 ns) clocks every register of both levels except the AXI4-Lite
slave. ``axi_clk`` is ``clk`` divided by two in phase. Its rising edges
coincide with every second rising edge of ``clk``. The top's SDC gives
``axi_clk`` exactly 23.528 ns at its port. A period of 23.529 ns, which the
limit would allow, has no common period with ``clk``, and the timer would then
judge every path from ``clk`` to ``axi_clk`` against a 1 ps window. The top's
sign-off configuration lists the pair under related_clocks. All paths between
the two clocks are timed as ordinary synchronous paths, with no synchronizer
and no exception, and the two trees are balanced as one.

The top's tree reaches each partition's clock pin early by that partition's
insertion delay, taken from its timing view, and the partitions' registers are
then clocked with the top's. The partitions' clock pins are taken off ``clk``
before the tree is built and get a branch of their own: a buffer at the port,
a trunk along the band to each spine and down it, and one leg for each
partition, with a repeater every 600 um. Delay buffers in front of the earlier
legs balance the four pins. The tree builder then makes the register trees of
``clk`` and ``axi_clk``, with the top's SRAMs on the ``clk`` tree. It leaves
the gated branches and the far ends of the spines late, so the ``clk`` tree is
balanced in twelve rounds: each puts buffers or a delay cell in front of the
highest tree cells, or registers, whose registers all lead the 99th percentile
of the arrivals. Each register tree is then delayed at its root until the ``clk`` registers trail the
partition pins by the partition's mean register arrival at the slow corner
(2.59 ns, written beside each timing view) and the ``axi_clk`` registers match
the ``clk`` registers. Those rounds see estimated wires, and on the routes the
east spine arrives 0.3 to 0.4 ns late, since the router lays the band's trunk
on other layers than the estimate assumes. Each round of the routed ECO
therefore balances the ``clk`` register tree again on the extraction, before
any other repair: buffers go in front of the highest tree cells whose
registers all lead the median arrival by more than 0.075 ns, and balancing
buffers of the tree stage come out of the chain in front of those whose
registers all trail it; a clock pin over 0.20 ns of slew more than 200 um
from its driver gets repeaters at most 500 um apart along its route, which
take along the antenna diodes that lie nearer to the pins they drive than
to any other pin of the net.

The own clock check (``make check-clock``) holds the top's ``clk`` registers
within 0.60 ns of each other at the slow corner and 0.35 ns at the fast
corner, the mean insertion delay under 7.0 and 3.5 ns, each partition's
clock pin within 0.30 ns of its alignment and the tree's pin slew under 0.22
and 0.15 ns. Sign-off and the flat timing of both levels time every path
with the propagated arrivals, so these bounds do not make a path meet; they
bound what the tree takes from the budgets. A port budget counts from the
mean register arrival, and a register within 0.60 ns of every other stands
less than 0.60 ns from that mean, 5% of the 11.764 ns period. At the fast
corner, where hold binds, 0.35 ns of spread asks at most about one and a
half delay cells of padding on a path from the latest to the earliest
register (sg13g2_dlygate4sd3_1, 0.24 ns fast). The check also runs at the
typical corner, where the slew bound is sign-off's 150 ps and the other bounds
are the slow corner's (the SRAM advance, the fast corner's): in the clean run
of 0a81eb2 a slow-corner pin at 0.188 ns, within 0.22, read 151.68 ps at the
typical corner in sign-off. Inside the partition, the SRAMs' clock pins are
taken from the tree ahead of the registers, with an advance of at least 1.0 ns
at the slow corner and 0.45 ns at the fast corner, measured at the pins. The
advance serves the read path, and it is also what meets the SRAMs' input hold
(see Timing). The top's two SRAMs are clocked with the registers and get hold
padding instead. A_BIST_CLK of every SRAM is tied to its own clock net.

Clock gates are used only through the ``clk_gate`` wrapper (sg13g2_slgcp_1),
with the test enable on ``scan_en``. A register behind a closed gate is still
reset, because the resets are asynchronous clears.

The design has no multicycle path and no false path inside a clock.

Resets and modes
----------------

``rst_n`` and ``axi_rst_n`` are active low. Each is synchronized in its own
domain by ``rst_sync`` with two stages, and both edges are synchronized, so
assertion and release both fall on a clock edge. The synchronized reset drives
the asynchronous clears of its domain from one register of the reset tree, and
each partition receives ``rst_n`` from a further register. Recovery and removal
are therefore ordinary timed paths, and every path of the AXI bridge is a timed
synchronous path even while one side is in reset. In scan mode the
synchronizers pass the pin through, which keeps shifted data from firing a
reset. The minimum lengths, 16 ``clk`` cycles for ``rst_n`` and 8 ``axi_clk``
cycles for ``axi_rst_n``, include the synchronizer and tree cycles and are
derived in the interface specification, section Clocks and resets.

The pins ``rst_n`` and ``axi_rst_n`` are asynchronous inputs into the first
synchronizer stage. The SDC bounds each with a set_max_delay of 5.0 ns, under
half a ``clk`` period, and removes its hold check. Either edge of a reset is
then sampled at most one cycle late, which the minimum lengths allow for.

Sign-off times two modes, ``func`` and ``shift``, with the clocks and static
inputs of the interface specification, section Modes. The BIST strobes are held
at 0 in both, and in the kit's Liberty every BIST check is conditioned on
A_BIST_MEN, A_BIST_WEN and A_BIST_REN. Case analysis therefore removes all BIST
checks in both modes. The strobes reach the SRAMs through buffers only so that
this case analysis holds. Because of it, the BIST paths (the broadcast of
address, data and mask to 18 SRAMs and the read-back) are never timed by
sign-off. A separate timing run is planned for them, with the strobes released
at a test clock of 20 MHz (50 ns) and setup and hold repaired on those paths at
every corner. That run is not yet made.

Functional mode rules are in the interface specification. In particular, the
count N, P and PERIOD are latched at each sweep's first trigger, and the
template, gate table and dark offsets change only while the unit that reads
them is idle.

Timing
------

The targets are 85 MHz at the slow corner (1.08 V, 125 C) with 5% derate on
cells and nets, 0.35 ns setup and 50 ps hold uncertainty, and hold also at the
fast corner. The SRAM figures below are the kit's Liberty values.

SRAM read paths
~~~~~~~~~~~~~~~

A register at the SRAM pins captures the read data. It has 11.764 - 0.35 - 0.3
(setup) = 11.11 ns from the registers' clock edge.

===========  ===========================  ===========  ====================  ===========
SRAM         Clock to output, slow        Derated      Early clock           Margin
===========  ===========================  ===========  ====================  ===========
2048x64      8.99 ns                      9.44 ns      1.0 ns                2.67 ns
1024x64      7.27 ns                      7.64 ns      none                  3.47 ns
256x48       5.26 ns                      5.52 ns      none                  5.59 ns
===========  ===========================  ===========  ====================  ===========

Without the early clock the 2048x64 read would leave 1.67 ns for the route to
the register. The advance costs the SRAM inputs as much, but their paths start
at registers and need far less than the 11.764 - 1.0 - 0.35 - 0.85 (A_MEN
setup) = 9.56 ns that remain.

SRAM input hold and early clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a clock slew of about 0.1 ns, the hold time on A_DIN and A_BM is 1.08 ns
slow and 0.42 ns fast, and on A_ADDR 0.85 ns slow and 0.39 ns fast. The
launching register's clock to output is at least 0.27 ns slow and 0.12 ns fast
(sg13g2_sdfrbp_1), or 0.25 and 0.11 ns after the 5% early derate. With an
advance A the hold slack on a data pin is A + 0.25 - 1.08 - 0.05 at the slow
corner.

=============================  =========================================  ===========
Case                           Arithmetic                                 Result
=============================  =========================================  ===========
partition, slow, A = 1.0 ns    1.0 + 0.25 - 1.08 - 0.05                   +0.12 ns
partition, fast, A = 0.45 ns   0.45 + 0.11 - 0.42 - 0.05                  +0.09 ns
top SRAMs, slow, no advance    padding needed 1.08 + 0.05 - 0.25          0.88 ns
top SRAMs, fast, no advance    padding needed 0.42 + 0.05 - 0.11          0.36 ns
=============================  =========================================  ===========

The advance is a minimum, measured at the SRAM pins at each corner. Where it
falls short, hold buffers make up the rest. The margin of about 0.1 ns covers
the rise of the hold time with a slower clock (about 0.03 ns for each 0.1 ns of
clock slew). At the top, two sg13g2_dlygate4sd3_1 (0.54 ns slow, 0.24 ns fast
each) cover each data and mask pin that a register drives.

Port budgets
~~~~~~~~~~~~

The budget of every port at both levels, and the route model behind the
partition's, are given in the Timing budgets document. The top's functional
budgets are the specification's limits: 4.7 ns on ``adc_``, 5.3 ns on
``m_axis_``, 6.4 ns on ``laser_`` and 11.8 ns on ``s_axil_`` against
``axi_clk``. They leave 6.71, 6.11, 5.01 and 11.38 ns inside, after the 0.35 ns
of uncertainty. A path from an ``s_axil_`` input to an output would need 11.8 +
11.8 = 23.6 ns outside, more than the 23.528 ns period, so every ``s_axil_``
output comes from an ``axi_clk`` register. The stream outputs come from
registers too.

The partition has one set of budgets for all four placed contexts, with the
setup figures taken from the far partition's route and the hold figures from
the near partition's. Every functional partition port is registered at the
partition's edge, and the top's register at the other end sits in the band
where it meets the spine. The longest such route, to the pins of ``u_fiber1``
or ``u_fiber3``, is about 2.8 mm down the spine and 0.3 mm into the band and
the pins. The functional ports get 4.5 ns outside the partition, about twice
what that route needs, and the partition keeps 11.764 - 4.5 - 0.35 = 6.91 ns
for its side. The feed is not relayed in the spine, which keeps the spare stage
of the sample latency free.

Flat timing across both levels, with the extracted parasitics of both levels
(the partition's read once for each of its four copies), is the judge. The
budgets only let the two levels close apart.

Sample latency
--------------

The requirement is at most 6 cycles from a gate's last ADC sample at the north
pins to its gated sum registered in the farthest partition. Take the sample at
the pins in cycle T.

=====  ===================================================  =================
Stage  Register                                             Captures at edge
=====  ===================================================  =================
1      ``adc_front`` input register                         T+1
2      dark subtraction                                     T+2
3      gate sum, with the last sample added                 T+3
4      feed launch (shift, clamp, flags)                    T+4
5      ``feed_in`` input register of the partition          T+5
=====  ===================================================  =================

Five stages against six cycles leave one spare, kept for a relay register in
the spine if the far route ever misses. The feeds of all four partitions have
the same five stages, and the latency does not depend on the placed copy.

Correlation throughput
----------------------

The laser's fastest sweep is 64 steps of 4 pulses at 6.4 us, which is 6.4 us x
85 MHz = 544 cycles a pulse and 64 x 4 x 544 = 139,264 cycles a sweep. A sweep
of 256 gratings must therefore be correlated at no more than 139,264 / 256 =
544 cycles a grating. At LANES = 8 a grating takes 64 x 4 = 256 cycles and a
sweep 65,536 cycles, 47% of the fastest sweep. The bench measures the figure as
cycles per grating.

The acquisition side has no such limit, because the densest pulse exactly fills
each bank port and the correlation reads only the other buffer.

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail is split as 1.5% in the partition and
1.5% at the top, because the two drops add at a partition's cells. At the
typical supply of 1.20 V this is 18 mV for each level. The partition's drop is
judged from its TopMetal1 supply pins, and the top's drop from its feed points
to the partition pins, with each partition's current taken from its own
sign-off run.

The partition's grid has Metal5 straps across the SRAMs' Metal4 supply pins
(VDD!, VDDARRAY! and VSS!, with VDDARRAY! on VDD) and TopMetal1 straps above,
which are its supply pins. The top has a TopMetal2 grid running east to west
across the die, with TopMetal1 straps in the band and spines. It is fed where
the chip's grid reaches its TopMetal2 straps, at both ends of each strap on the
west and east edges, and these points are given to sign-off as the sources. On
TopMetal2, lines wider than 5 um that run side by side for over 50 um are kept
at least 5 um apart, in straps and rings too.

Sign-off's power check on the bench's workload gives 26.9 mW for each
partition (run fiber-10) and 143.5 mW for the block (run top-16), at the
typical corner. The static drop from those figures is 0.075% in the
partition and 0.38% at the top, 0.44% in all (``make ir-sum``).

ECO readiness
-------------

A late change to the partition must leave its outline, its pin positions and
the top unchanged, touch under 2% of its instances (800 of the 40,050 of the
signed-off partition, filler cells left out), meet the same limits and close
flat timing again. The design keeps room for that:

* The partition's result word has two reserved status bits that read as 0.
  The top's result collector does not forward them: it sets bits [1:0] of
  every word on ``m_axis_`` to 0, so a flag in them is seen only at the
  partition's port unless the top changes too.
* About 1% of the partition's cells are spare gates and scan flops with tied
  inputs, spread through the channel.
* The frozen RTL and scripts stay as they are, and the flow rebuilds the
  frozen database from them. A change is a patch in ``eco/`` and a script on
  the routed database, with its own sign-off configuration.

The edge-lag ECO was made this way (``eco/edge_lag.patch``,
``flow/fbg_fiber_eco/edge_lag.tcl``, ``signoff/fbg_fiber_eco.toml``). The
script finds the result register's bits by name, adds the gates that flag
the next word's lag and clear its fraction at the registers' D pins, and a
register for bit [1] behind a delay cell and a port buffer. It uses a spare
where one of the right kind stands within 100 um of the new cell's place,
legalizes the new cells with every other cell held, puts back the filler
cells that they do not cover, and routes only the nets whose pins changed.

The RTL was frozen at commit 0185e44. From then on an RTL change needs a
reason from a report, a review or a failing test. The README lists the one
change made since, the memory clear that gate-level simulation called for.

Because the pins and outline stay fixed, the top is not rebuilt after a
partition change. Only the partition's views and the flat timing are redone.

Sizing by LANES
---------------

LANES is the sizing parameter, and it starts at 8. The cells are counted at the
first synthesis, and LANES is then set to the useful value that brings the
partition nearest 16,000 cells. A value of 9 or 10 takes as many passes as 8,
and 12 as many as 11, so only 4, 5, 6, 7, 8 and 11 are useful. Below 4 a
grating takes 64 x 11 = 704 cycles, over the 544 allowed.

=====  ======  ==================  ================  ====================  ==============
LANES  Passes  Cycles a grating    Cycles a sweep    Share of the fastest  Masked lags
=====  ======  ==================  ================  ====================  ==============
4      8       512                 131,072           94%                   none
5      7       448                 114,688           82%                   32 to 34
6      6       384                 98,304            71%                   32 to 35
7      5       320                 81,920            59%                   32 to 34
8      4       256                 65,536            47%                   none
11     3       192                 49,152            35%                   32
=====  ======  ==================  ================  ====================  ==============

The cycles a sweep are for 256 gratings, against the fastest sweep of 139,264
cycles. An unmasked lag of 35 would read template entry 63 + 35 = 98.
