Interface specification
=======================

This document gives everything that can be seen at the ports and registers of
the two levels, ``fbg_top`` and its partition ``fbg_fiber``. You can verify
either level from it alone. Cycle numbers count rising edges of ``clk``: "cycle
T" is the clock period that starts at edge T, and a register "captures at edge
T+1" what its input holds during cycle T.

Clocks and resets
-----------------

=============  ==========  ==========================================================
Clock          Period      Notes
=============  ==========  ==========================================================
``clk``        11.764 ns   Every register of both levels except the AXI4-Lite slave.
``axi_clk``    23.528 ns   Rising edges coincide with every second rising edge of ``clk``.
=============  ==========  ==========================================================

Both resets are active low. A reset pin is sampled by a two-register
synchronizer in its own domain, and the synchronized reset drives the
asynchronous clear of every register of that domain from one register of the
reset tree. Assertion and release therefore both take effect on a clock edge,
so that the other domain never sees a register clear between two of its own
edges. Each partition receives ``rst_n`` from a register of the top's reset
tree and uses it as the asynchronous clear of its own registers. In scan mode
(``scan_mode`` = 1) the synchronizers pass the reset pin through unchanged.

======================  ===================================  =========================
Reset                   Domain                               Minimum length
======================  ===================================  =========================
``rst_n``               ``clk``: the top and all partitions  16 ``clk`` cycles
``axi_rst_n``           ``axi_clk``: the AXI4-Lite slave     8 ``axi_clk`` cycles
======================  ===================================  =========================

The minimum lengths are derived as follows. ``rst_n`` needs 2 cycles in the
synchronizer, 1 in the reset-tree register, 1 more for the copy that each
partition receives, and 2 ``clk`` cycles (one ``axi_clk`` cycle) before the AXI
slave sees it, which gives 6. The remaining 10 cycles cover the longest register
operation that the slave may have in flight (a template read, 9 cycles at the
top, see `Register access timing`_), so the slave has answered it with SLVERR
before ``clk`` logic leaves reset. ``axi_rst_n`` needs 2 ``axi_clk`` cycles in
its synchronizer and 1 in the tree register, after which the ``clk`` side sees
it within one ``clk`` cycle. The ``clk`` side then completes the operation in
flight, at most 9 ``clk`` cycles, before the AXI side leaves reset, which gives
3 + 5 = 8 ``axi_clk`` cycles.

A reset shorter than its minimum length leaves the design in an undefined state
until a full-length reset follows.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone (``axi_rst_n`` high):

* Every ``clk`` register of the top and the partitions is cleared. Acquisition,
  correlation, the result buffer and the stream are emptied, and results in
  flight are lost. ``m_axis_tvalid`` falls, even in mid-packet. ``laser_``
  outputs are 0. All registers return to their reset values.
* The AXI slave stays alive. While it sees the ``clk`` side in reset it holds
  ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` at 0, and
  answers every transfer that it had already accepted with SLVERR (``bresp`` or
  ``rresp`` = 2, ``rdata`` = 0). A write that it answers so may or may not have
  taken effect before the reset. Once the ``clk`` side has left reset, the slave
  accepts transfers again.

``axi_rst_n`` alone (``rst_n`` high):

* Every ``axi_clk`` register is cleared. ``s_axil_bvalid`` and
  ``s_axil_rvalid`` fall and an answer in flight is lost. The readies are 0
  while the reset is asserted.
* The ``clk`` side completes the register operation in flight, if any, and
  ignores its completion. A write that had reached the ``clk`` side therefore
  takes effect. The ``clk`` side accepts no new operation until both sides are
  idle. Acquisition, correlation and the stream continue undisturbed.

The first transfer after either reset ends is accepted and served normally, in
the first cycle that the slave raises its ready.

Modes
-----

=========  =========================================  ================================
Mode       Clocks                                     Static inputs
=========  =========================================  ================================
``func``   ``clk`` 11.764 ns, ``axi_clk`` 23.528 ns   ``scan_en`` = 0, ``scan_mode`` = 0,
                                                      ``mbist_en``, ``mbist_men``,
                                                      ``mbist_wen``, ``mbist_ren`` = 0
``shift``  ``clk`` and ``axi_clk`` 50 ns              ``scan_en`` = 1, ``scan_mode`` = 1,
                                                      ``rst_n`` = 1, ``axi_rst_n`` = 1,
                                                      BIST strobes = 0
=========  =========================================  ================================

Memory test runs with ``scan_mode`` = 0 and the functional logic idle (the
sequencer stopped and no correlation busy). It is not a timed mode of this
design, see the plan.

Top level ``fbg_top``
---------------------

Ports
~~~~~

All ports are synchronous to ``clk`` unless the table says otherwise. Outputs
come from registers, except ``scan_out`` (from the last register of each chain).

===========================  ====  =====  =====================================================
Port                         Dir   Width  Function
===========================  ====  =====  =====================================================
``clk``                      in    1      Main clock.
``axi_clk``                  in    1      AXI4-Lite clock, ``clk`` divided by 2, in phase.
``rst_n``                    in    1      ``clk`` domain reset, active low.
``axi_rst_n``                in    1      ``axi_clk`` domain reset, active low.
``adc_data``                 in    96     Channel c, sample k of the cycle at bits [24c+12k +: 12], unsigned.
``laser_trig``               out   1      One-cycle pulse at each laser pulse.
``laser_step``               out   1      High with ``laser_trig`` on the first pulse of each step, 0 otherwise.
``laser_sweep``              out   1      High with ``laser_trig`` on the first pulse of each sweep, 0 otherwise.
``m_axis_tdata``             out   64     Result word.
``m_axis_tvalid``            out   1      AXI4-Stream valid.
``m_axis_tready``            in    1      AXI4-Stream ready.
``m_axis_tlast``             out   1      High on the last result of a sweep.
``s_axil_awaddr``            in    16     ``axi_clk``. Write address (byte address, bits [1:0] ignored).
``s_axil_awvalid``           in    1      ``axi_clk``.
``s_axil_awready``           out   1      ``axi_clk``.
``s_axil_wdata``             in    32     ``axi_clk``.
``s_axil_wstrb``             in    4      ``axi_clk``. Ignored: every write updates the whole register.
``s_axil_wvalid``            in    1      ``axi_clk``.
``s_axil_wready``            out   1      ``axi_clk``.
``s_axil_bresp``             out   2      ``axi_clk``. 0 OKAY, 2 SLVERR.
``s_axil_bvalid``            out   1      ``axi_clk``.
``s_axil_bready``            in    1      ``axi_clk``.
``s_axil_araddr``            in    16     ``axi_clk``.
``s_axil_arvalid``           in    1      ``axi_clk``.
``s_axil_arready``           out   1      ``axi_clk``.
``s_axil_rdata``             out   32     ``axi_clk``.
``s_axil_rresp``             out   2      ``axi_clk``. 0 OKAY, 2 SLVERR.
``s_axil_rvalid``            out   1      ``axi_clk``.
``s_axil_rready``            in    1      ``axi_clk``.
``irq``                      out   1      Level interrupt, ``|(STICKY & IRQ_EN)``.
``mbist_addr``               in    11     BIST address, broadcast to every SRAM (low bits used).
``mbist_din``                in    64     BIST write data, broadcast (low bits used).
``mbist_bm``                 in    64     BIST bit mask, broadcast (low bits used).
``mbist_men``                in    1      BIST memory enable strobe.
``mbist_wen``                in    1      BIST write strobe.
``mbist_ren``                in    1      BIST read strobe.
``mbist_en``                 in    18     Per SRAM: 1 hands the SRAM to the BIST pins.
``mbist_sel``                in    5      Selects the SRAM whose read data appears on ``mbist_dout``.
``mbist_dout``               out   64     Registered BIST read data.
``scan_en``                  in    1      Scan shift enable.
``scan_mode``                in    1      Scan mode: resets from the pins, clock gates open under ``scan_en``.
``scan_in``                  in    20     Scan chain inputs.
``scan_out``                 out   20     Scan chain outputs.
===========================  ====  =====  =====================================================

Scan chains
~~~~~~~~~~~

=============  =========================================
Chain          Registers
=============  =========================================
0 to 2         the top's ``clk`` registers
3              the top's ``axi_clk`` registers
4 + 4f + i     chain i of partition ``u_fiber<f>``
=============  =========================================

The chains are stitched in the layout. In functional mode ``scan_out`` shows
the last register of each chain and has no specified value. The RTL, which has
no chains, drives it at 0.

North-edge pin order
~~~~~~~~~~~~~~~~~~~~

Every port is on the north edge. From west to east, and within a bus from bit
0 upwards:

#. ``adc_data[0]`` to ``adc_data[47]`` (channels 0 and 1)
#. ``laser_trig``, ``laser_step``, ``laser_sweep``
#. ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``, ``irq``
#. ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wdata``,
   ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_bresp``,
   ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr``, ``s_axil_arvalid``,
   ``s_axil_arready``, ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``,
   ``s_axil_rready``
#. ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
#. ``mbist_addr``, ``mbist_din``, ``mbist_bm``, ``mbist_men``, ``mbist_wen``,
   ``mbist_ren``, ``mbist_en``, ``mbist_sel``, ``mbist_dout``
#. ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
#. ``adc_data[48]`` to ``adc_data[95]`` (channels 2 and 3)

Acquisition
~~~~~~~~~~~

A sweep is 64 steps (s = 0 to 63) of P pulses (q = 0 to P-1). The sequencer
fires ``laser_trig`` once per pulse, every PERIOD cycles. ``laser_step`` is
high with the trigger of q = 0, and ``laser_sweep`` with the trigger of s = 0,
q = 0. The sweep ends PERIOD cycles after its last trigger, at the time that a
next trigger would have come.

Sample numbering. The cycle in which ``laser_trig`` is 1 at the output pin is
cycle 0 of the pulse. In cycle k of the pulse, ``adc_data[24c +: 12]`` is
sample 2k of channel c and ``adc_data[24c+12 +: 12]`` is sample 2k+1. Sample
2k is the earlier one.

Dark subtraction. Each sample x (12 bits unsigned) becomes
d = x - DARK[c], 13 bits signed, in the range -4095 to 4095.

Gating. Channel c has its grating count N[c] (1 to 256), its gate width W[c]
(2 to 64 samples), its scale S[c] (0 to 7) and N[c] start offsets start[c][g]
(12 bits, in samples) in the gate table. In each pulse the gate unit handles
gratings g = 0 to N[c]-1 in order. Gate g opens at sample
o = max(start[c][g], e), where e is the first sample after gate g-1 (its
o + W[c]), or 0 for g = 0, and covers samples o to o+W[c]-1. Its sum is

    sum = d[o] + d[o+1] + ... + d[o+W-1]

and its value is v = sum >>> S[c] (arithmetic shift, rounding towards minus
infinity) clamped to -4096 to 4095. The gate is saturated when the clamp
changes the value. The gate is faulty when it opens late (o > start[c][g]),
when it is still open at the next trigger (it is then closed there and its
partial sum is used), or when it has not opened by the next trigger (no value).
The next trigger includes the end of the sweep.

For correct operation the offsets must satisfy
start[c][g+1] >= start[c][g] + W[c] and start[c][N-1] + W[c] <= 2 PERIOD.
When they break this rule, the gratings concerned are still flagged as
described below, and their values are unspecified, except that a gate without
a value adds nothing to its point (see Accumulation).

Accumulation. Point (g, s) of fiber c is the sum of the values v of gate g over
the P pulses of step s: 16 bits signed, which cannot overflow. Every point
starts each sweep at 0, and a faulty gate that has no value adds nothing, so a
grating whose gate has no value in any pulse of a step has point 0 there. A
grating whose gate never opens in a sweep has all 64 points 0 and therefore
C[L] = 0 for every L. Its result has peak lag 0, fraction 0 (b = 0), peak 0,
pclip 0, sat 0 and inval 1.

Each grating of a sweep carries two status flags:

* saturated: some gate of the grating was saturated in this sweep;
* invalid: some gate of this grating or of a lower-numbered grating of the same
  channel was faulty in this sweep.

Correlation and result
~~~~~~~~~~~~~~~~~~~~~~

Fiber c has a template t[0..95] (16 bits signed). For each grating g < N[c]
the partition computes, for L = 0 to 31,

    C[L] = sum over i = 0..63 of p[g][i] * t[i+L]

where p[g][i] is point (g, i), without overflow (C is 38 bits signed). The peak
lag p is the lowest L with the largest C[L]. The neighbours are
C[p-1] and C[p+1], where C[-1] and C[32] read as 0 (after the edge-lag ECO,
p = 0 and p = 31 are not interpolated, see Edge lags below). With
a = C[p-1] - C[p+1] and b = 2 (C[p-1] - 2 C[p] + C[p+1]), the fraction is

    f = 0 if b = 0, otherwise trunc(2048 a / b) clamped to -2048 to 2047

where trunc rounds towards zero. f is the parabolic offset of the peak in
units of 1/2048 lag, so a tie C[p] = C[p+1] gives f = +1024 (+0.5).

Result word. One 64-bit word per grating:

=========  =====  =========================================================
Bits       Field  Content
=========  =====  =========================================================
[63:32]    peak   C[p] clamped to 32 bits signed.
[31:30]    fiber  Fiber (channel) number.
[29:22]    grat   Grating g.
[21:17]    lag    Peak lag p, 0 to 31.
[16:5]     frac   f, 12 bits signed, or 0 when edge is 1.
[4]        sat    The grating's saturated flag.
[3]        inval  The grating's invalid flag.
[2]        pclip  C[p] did not fit in 32 bits and was clamped.
[1]        edge   The peak lag p is 0 or 31 (after the edge-lag ECO).
[0]        resv   Reserved, 0.
=========  =====  =========================================================

Edge lags. After the edge-lag ECO, a peak on the first or last lag of the
window is reported without interpolation, because one of its neighbours lies
outside the window. When p is 0 or 31, edge is 1, lag carries p and frac is 0.
For p = 1 to 30, edge is 0 and lag and frac are as described above, with the
neighbours C[0] and C[31] taken as computed. A flat correlation (every C[L]
equal, including all zero) has p = 0 and is therefore flagged with frac 0.
The same holds for a tie between lag 0 and any other lag. A tie between lag 31
and a lower lag gives the lower lag. The frozen partition, without the ECO,
leaves bit [1] at 0 and interpolates p = 0 and p = 31 against C[-1] = 0 and
C[32] = 0. The top fills bits [1:0] of every word on ``m_axis_`` with 0 and is
not changed by the ECO, so on the stream a flagged grating shows as lag 0 or
31 with frac 0, and bit [1] is set only in the partition's ``res_data``.

Each sweep produces exactly N[0] + N[1] + N[2] + N[3] words on ``m_axis_``, in
one packet that ends with ``m_axis_tlast``. Within a packet each fiber's words
come in increasing grating order. Fibers interleave in the order in which their
results become ready, round robin among fibers whose results are ready in the
same cycle. No word of the next sweep enters the packet: a fiber that has
finished its part of a sweep holds its next results until every fiber has
finished that sweep.

Sweep-level flow control. The sequencer starts a sweep (fires its first
trigger) only when ``CTRL.run`` is 1 and every partition can take a new sweep,
which needs the correlation of the sweep before the previous one to be done.
When the result buffer is full the partitions hold their results, their
correlation stops, and the next sweep start waits. Nothing is dropped. Results
also wait in the partitions and the stream output, so while ``m_axis_`` stalls
more sweeps can start than the buffer holds. How many is not specified. If a
sweep start waits beyond the end of the previous sweep for this reason,
``STICKY.held`` is set. After ``rst_n`` rises, each partition clears its
spectrum memory for 2,049 cycles before it can take a sweep, so a first sweep
whose start falls in that time waits for the clear and also sets
``STICKY.held``. The count N[c], P and PERIOD are latched at the first
trigger of a sweep and apply to the whole sweep, to its correlation and to its
packet, whatever is written later. When nothing holds it, the first trigger of a
sweep comes 53 cycles after the end of the previous sweep, and at the earliest
25 cycles after the AW and W handshakes of a ``CTRL.run`` = 1 write that finds
``STATUS.running`` at 0.

Stream. ``m_axis_`` follows AXI4-Stream: a word is transferred in a cycle with
``tvalid`` and ``tready`` both 1, and ``tvalid``, ``tdata`` and ``tlast`` hold
while ``tready`` is 0.

Register map
~~~~~~~~~~~~

Registers are 32 bits at word addresses. Unlisted bits read as 0 and are
ignored on write. Writes to read-only registers are ignored and return OKAY. An access to an address not listed here returns SLVERR (a
read returns 0) and sets ``STICKY.decode``. "Stop only" registers accept a
write only while ``STATUS.running`` is 0. A write to them while it is 1, or a
template write or read refused as described below, has no effect, returns
SLVERR (a read returns 0) and sets ``STICKY.refused``. Reads of other registers
are always allowed.

================================  =========  =======================================================================
Address                           Access     Content
================================  =========  =======================================================================
0x0000 ID                         RO         0x46424701.
0x0004 CTRL                       RW         [0] run. Writing 1 starts sweeps; writing 0 stops after the sweep in acquisition.
0x0008 STATUS                     RO         [0] running, [4:1] busy for fibers 0 to 3, [5] result buffer not empty.
0x000C STICKY                     RW1C       [3:0] sat per channel, [7:4] fault per channel, [8] held, [9] decode, [10] refused, [11] done.
0x0010 IRQ_EN                     RW         [11:0] interrupt enables for STICKY.
0x0020 PULSES                     stop only  [2:0] P - 1.
0x0024 PERIOD                     stop only  [15:0] pulse period in cycles; values below 64 act as 64. Reads return the value written.
0x0040 + 4c CHAN c                stop only  [11:0] DARK, [14:12] S, [22:16] W; W below 2 acts as 2, above 64 as 64. Reads return the value written.
0x0050 + 4c COUNT c               stop only  [7:0] N - 1.
0x1000 + 4 (256 c + g) GATE c, g  stop only  [11:0] start[c][g]. Reads wait for a gate reader cycle.
0x2000 + 0x200 f + 4 i TMPL f, i  see below  [15:0] t[i] of fiber f, i = 0 to 95; reads sign-extend to 32 bits.
================================  =========  =======================================================================

Reset values are 0, except PERIOD (544) and the CHAN width fields (2). The gate
table and the templates are SRAM or registers without reset and hold whatever
was last written, or an unknown value after power-up.

``STATUS.running`` is 1 from the write of ``CTRL.run`` = 1 until the sequencer
has sent the end of the last sweep to the partitions and 16 more cycles have
passed. ``STATUS.busy[f]`` is 1 while partition f has any sweep awaiting or in
correlation, or a result that the collector has not taken. A sweep counts from
its end, not during its acquisition, and ``busy[f]`` rises at most 16 cycles
after the end.

Template access. A template write or read of fiber f is carried out only while
``STATUS.running`` is 0 and ``STATUS.busy[f]`` is 0. Otherwise it is refused.

STICKY bits are set by hardware and cleared by writing 1. When hardware sets a
bit in the same cycle as software clears it, the bit stays set. ``sat[c]`` is
set 5 cycles after the gate's last sample is at the pins, ``fault[c]`` 4 cycles
after a late gate's first sample, or 3 cycles after the trigger or sweep end
that closes or skips a gate, and ``done`` 2 cycles after the transfer with
``m_axis_tlast``. The bits are:
``sat[c]`` (a gate of channel c saturated), ``fault[c]`` (a gate of channel c
was faulty), ``held`` (a sweep start waited for a partition or the result
buffer), ``decode``, ``refused`` and ``done`` (a packet ended with
``m_axis_tlast``).

Register access timing
~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave holds at most one write and one read. AW and W may come in
either order and are accepted independently, each when its holding register is
empty. A write is carried out even while the response of the write before it
waits for ``s_axil_bready``, and its response then waits behind that one. The
first of AW and W of a new write is accepted only while at most one write is in
progress or answered and not taken. When a write and a read are both ready to be carried out in the same
cycle, the write is carried out first, so a read of the same address returns the
new value. No order between a write and a read that arrive in different cycles
is guaranteed beyond AXI4-Lite's.

While the sequencer is stopped, a register operation takes at most 9 ``clk``
cycles once it reaches the ``clk`` side: gate table reads wait for a free
reader cycle (at most 4 cycles), and template reads go to the partition and
back. While the sequencer runs, a gate table read waits at most one pulse
period (PERIOD cycles) for a reader cycle, because dense gates can keep the
reader busy. Counted at the ports, from the handshake (AW and W both, or AR)
to BVALID or RVALID, this is at most 13 ``clk`` cycles, plus the wait of a gate
table read and any operation that the slave carries out before it. A reset
of one side during such a long operation behaves as described above; the first
access after the reset is then only answered later. There is no other ordering
rule.

Conflicts on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  =============================================================
Requests that meet                                     Outcome
=====================================================  =============================================================
Gate table reader and a register read of the table     The reader goes first for at most one pulse period (see `Register access timing`_).
Gate table reader and a register write                 Cannot meet: writes are stop only.
Template write or read and the MAC lanes               Cannot meet: refused with SLVERR while the partition is busy.
Result buffer write and stream read in one cycle       Both take effect; the buffer holds at most 1024 words and 8 sweep ends.
AXI write and read in the same cycle                   The write is carried out first.
STICKY set and clear in the same cycle                 The bit stays set.
Register write while running                           Stop-only registers: refused, SLVERR, ``STICKY.refused``.
                                                       CTRL, STICKY, IRQ_EN: take effect.
Count, P or PERIOD written during a sweep              Cannot meet: stop only, and latched at each sweep's first trigger.
=====================================================  =============================================================

Memory test
~~~~~~~~~~~

The 18 SRAMs are numbered: 4f + b for SRAM b of partition f (b as in the
partition's table below), 16 for the gate table and 17 for the result buffer.
``mbist_en[n]`` = 1 gives SRAM n to the BIST pins. The strobes, address, data
and mask reach the SRAMs through buffers only, and the SRAM samples them on its
own clock (``clk``). For a BIST read whose strobes are at the pins in cycle T,
``mbist_dout`` shows the word read from cycle T+5 on, provided ``mbist_sel``
holds the SRAM number from cycle T to T+5. ``mbist_dout`` holds its value until
the next read or a change of ``mbist_sel``, after which it is unspecified until
the next read. SRAMs narrower than 64 bits return their width in the low bits
and 0 above. Word {c, g[7:2]} of SRAM 16 holds start[c][g] in bits
[12 g[1:0] +: 12].

Partition ``fbg_fiber``
-----------------------

Ports
~~~~~

All ports are synchronous to ``clk``. Inputs are captured by a register at the
partition's edge, and outputs come from registers, except the ``mbist_`` inputs
(buffered to the SRAM pins) and ``scan_out``.

=====================  ====  =====  ========================================================================
Port                   Dir   Width  Function
=====================  ====  =====  ========================================================================
``clk``                in    1      Clock.
``rst_n``              in    1      Reset, active low, from a register of the top's reset tree.
``feed_valid``         in    1      A feed beat is present.
``feed_swap``          in    1      The beat is the end-of-sweep marker.
``feed_sum``           in    13     Gate value v, signed.
``feed_grating``       in    8      Grating g; on the marker, the lowest invalid grating.
``feed_step``          in    6      Step s.
``feed_first``         in    1      First pulse of the step (q = 0): write the point, do not add.
``feed_sat``           in    1      The gate was saturated.
``feed_invalid``       in    1      On the marker only: gratings from ``feed_grating`` upwards are invalid.
``ctl_start``          in    1      One-cycle pulse at the first trigger of a sweep.
``ctl_count``          in    8      N - 1 for the sweep, valid with ``ctl_start``.
``ctl_busy``           out   1      A sweep awaits or is in correlation, or a result is not yet taken.
``ctl_ready``          out   1      The partition can take a new sweep.
``cfg_req``            in    1      One-cycle template access request.
``cfg_we``             in    1      1 write, 0 read; valid with ``cfg_req``.
``cfg_addr``           in    7      Template entry, 0 to 95.
``cfg_wdata``          in    16     Write data.
``cfg_rdata``          out   16     Read data.
``res_req``            out   1      Toggles when a new result is presented.
``res_ack``            in    1      Toggles when the top has taken the result.
``res_data``           out   64     Result word, fiber field 0.
``res_last``           out   1      The presented result is the last of its sweep.
``mbist_addr``         in    11     BIST address.
``mbist_din``          in    64     BIST data.
``mbist_bm``           in    64     BIST bit mask.
``mbist_men``          in    1      BIST strobes.
``mbist_wen``          in    1
``mbist_ren``          in    1
``mbist_en``           in    4      Per SRAM b.
``mbist_sel``          in    2      Selects SRAM b for ``mbist_dout``.
``mbist_dout``         out   64     Registered BIST read data.
``scan_en``            in    1      Scan shift enable.
``scan_mode``          in    1      Scan mode.
``scan_in``            in    4      Chain inputs.
``scan_out``           out   4      Chain outputs.
=====================  ====  =====  ========================================================================

The pins lie on one edge (west for the placement R0), from north to south in
the order of this table.

Feed
~~~~

A beat with ``feed_valid`` = 1 and ``feed_swap`` = 0 adds ``feed_sum`` into
point (``feed_grating``, ``feed_step``) of the acquisition buffer, or writes it
there when ``feed_first`` is 1, and sets the grating's saturated flag when
``feed_sat`` is 1. A beat with ``feed_swap`` = 1 ends the sweep. If
``feed_invalid`` is 1 it marks gratings ``feed_grating`` and above as invalid.
Beats may come in every cycle. Within a pulse the gratings come in increasing
order, so consecutive beats alternate between the two banks, and two beats with
the same grating and step are at least 64 cycles apart. The marker comes after
the last sum of its sweep. The first sum of the next sweep follows it by at
least 18 cycles (see `Sweeps`_), possibly while write-backs of the old sweep are
still queued. Sums that follow the marker go to the other buffer, and the
finished buffer is correlated only after its last write is done.

Sweeps
~~~~~~

``ctl_start`` comes at least 2 cycles before the first beat of its sweep. It
latches ``ctl_count`` for that sweep and clears the sweep's saturated and
invalid flags. The top sends ``ctl_start`` only while ``ctl_ready`` is 1, and at
least 16 cycles after the previous marker.

``ctl_ready`` is 1 when the buffer that the next sweep will write is neither
being read by correlation nor holding a sweep that awaits it.

Correlation takes 64 x ceil(32 / LANES) cycles per grating, back to back, and
stops while a finished result waits to be taken. Results come in increasing
grating order, and ``res_last`` marks grating N-1.

Correlation leaves its buffer at 0. After the last read of each spectrum word,
on the grating's last pass, it writes 0 to that word in both SRAMs of the
buffer, so the buffer is all 0 when it next takes an acquisition. A memory-test
read of gratings 0 to N-1 of a correlated buffer therefore returns 0.

Reset and memory clear
~~~~~~~~~~~~~~~~~~~~~~

``ctl_ready`` is 0 while ``rst_n`` is low. When ``rst_n`` is released, the
partition writes 0 to every word of its four SRAMs, all four in parallel and one
word per cycle, which takes 2048 cycles. ``ctl_ready`` stays 0 until the clear
has finished, so no sweep can start before. When ``rst_n`` rises in cycle T,
``ctl_ready`` is 1 from cycle T+2049. ``ctl_busy`` is 0 during the clear, and
template access is not affected by it.

Memory BIST keeps priority over the clear, as over every functional access. Once
BIST has written the SRAMs, they hold whatever it left, and a reset must follow
before functional use. The reset runs the clear again.

Result handshake
~~~~~~~~~~~~~~~~

A result is pending while ``res_req`` differs from ``res_ack``. The partition
changes ``res_data`` and ``res_last`` only while no result is pending, and
toggles ``res_req`` in the same cycle as or after the change. The top toggles
``res_ack`` once it has taken the result. Both sides may add registers on the
way, so no timing between the toggles is assumed.

Template access
~~~~~~~~~~~~~~~

A request is a one-cycle pulse on ``cfg_req``. A write (``cfg_we`` = 1) stores
``cfg_wdata`` into entry ``cfg_addr``. A read loads entry ``cfg_addr`` into
``cfg_rdata``, which is valid from 2 cycles after ``cfg_req`` at the pin and
holds until the next read. Entries 96 to 127 do not exist: writes are ignored
and reads return 0. Requests are at least 4 cycles apart, and only come while
``ctl_busy`` is 0. Should a write arrive while ``ctl_busy`` is 1, it is
ignored, and a read then returns an unspecified value.

Spectrum memory
~~~~~~~~~~~~~~~

Four RM_IHPSG13_1P_2048x64_c2_bm_bist SRAMs form two buffers of two banks:
SRAM b = 2 x buffer + bank. Point (g, s) is in bank s[2] XOR g[0], at word
{g, s[5:3]}, bits [16 s[1:0] +: 16]. For BIST reads, ``mbist_dout`` shows the
word from 3 cycles after the strobes at the partition's pins.
