Trials after release 1.0: antenna, partition edges, BIST hold and the clock trunk
==================================================================================

Release 1.0 (``01ee022``, runs/release_1_0.rst) left the top open and four
own checks missing. These trials put a fix for each cause through the flow
and its checks. All ran on 8 threads per flow stage, each in its own build
folder, from the release run's databases where the change starts later in
the flow; the stages that a change does not reach were kept, because their
scripts and settings read the same. No trial is a clean-checkout run.

Partition: strict antenna
-------------------------

Cause. The strict copy of the kit's antenna deck marked 8 gate shapes in
each partition, 4 gates in all, each inside an SRAM: the address, BIST
address and data inputs of ``g_sram[0]``, ``g_sram[2]`` and ``g_sram[3]``.
The deck counts the SRAM's own wiring from its pin to the gate and the
drawn gate area. The router's check (OpenROAD's, the one that the flow's
repair uses) reads the LEF's gate area and no macro wiring, and put the
same nets under the limit: 196.8 against 200 where the deck read 214.5 on
fiber-10; on fiber-12's routes, 146.1 and 129.4 where the deck read 200.5
and 214.5.

=========  ========  ==================================================  =============  ===================  ==========================
Run        Commit    Change                                              Diodes added   Setup, hold (final)  Strict antenna markers
=========  ========  ==================================================  =============  ===================  ==========================
fiber-10   d37edd9   release 1.0's partition                             442 in all     +1.283, +0.064 ns    38, worst 214.5
fiber-11   1229ef5   ``repair_antennas -ratio_margin 20`` on the routes  none more      +1.283, +0.064 ns    38, worst 214.5
fiber-12   d4169e7   every layer's limits lowered 20% for each repair    68 (510)       +1.276, +0.064 ns    28, worst 214.5
fiber-13   71d65ba   the limits lowered 40%                              371 (813)      +1.191, +0.064 ns    none
=========  ========  ==================================================  =============  ===================  ==========================

Each trial starts from fiber-10's global route (``grt.odb``), so routing,
the routed ECO, fill and the views are its own. Fiber-11 showed that the
margin of ``repair_antennas`` only sets how far below the limit its diodes
bring a net: its routes and cells are fiber-10's exactly, and a probe with a
60% margin on its routed database still found no net. The flow therefore
lowers the tech's PAR, CAR, PSR and CSR limits for each repair round and
restores them after it (``flow/scripts/antenna.tcl``); a probe of that on
fiber-11's routed database found 34 nets at 20%, and one on fiber-12's final
database 126 nets at 40%.

Sign-off: fiber-11 (in the first, stopped ``make signoff`` of trial
top-20) and fiber-12 (in its second) gave SIGNOFF PASS, 30 checks, and
fiber-12's edge-lag ECO partition SIGNOFF PASS, 31 checks. The strict
antenna check on fiber-13's GDS passed with no marker in 31 rules.
``signoff run signoff/fbg_fiber.toml`` on fiber-13 gave SIGNOFF PASS, 30
checks: setup +1.191 ns (func, slow), hold +0.065 ns (fast), 26.9 mW, IR
drop 0.075%. Fiber-13 has no edge-lag ECO partition and no top built on
its views yet; trial top-20 below took fiber-12's.

The strict check of each trial is ``tests/check_antenna.py`` on the level's
final GDS, as ``make check-antenna`` runs it.

Top: trial top-20 through ``make signoff``
------------------------------------------

Trial top-20 is ``make signoff`` in a checkout of ``a0af44f`` whose build
folder held fiber-12 (``a0af44f``'s partition flow differs from
fiber-12's ``d4169e7`` only in a comment and in settings that the partition
does not read) and the top's stages up to the clock tree from the first,
stopped attempt at ``7ad29ca``, which ``a0af44f`` builds the same way: the
later commits change global routing and the routed ECO only. Those stages
read fiber-11's views, whose abstract equals fiber-12's; their figures equal
top-19's. It carries:

- the clock trunk of trials top-18 and top-19 (runs/fbg_top_clock_trunk.rst),
  now in the configuration, with a tap per part for the gated clock
  ``u_result_collect/u_data_gate`` (29 registers in the band, 33 in the
  east spine);
- the abstract's gate areas on the partition's 222 input pins, which the
  top's antenna check and repair now read (the sign-off command's antenna
  check had noted "not checked, for want of ANTENNAGATEAREA in the LEF: the
  inputs of fbg_fiber");
- routing obstructions over each partition's open strips: 6 per partition,
  Metal1 to TopMetal1, 5.2 um wide along the channel edge;
- antenna repair on the routes against limits lowered 20%;
- a 0.25 ns hold margin on the BIST paths in the routed ECO, and the relief
  buffer, halfway to the loads for a largest buffer.

Figures so far, flow stages at sign-off's corner RC:

==========  =============  ============  ========  =====================================================
Stage       Setup (ns)     Hold (ns)     Overflow  Note
==========  =============  ============  ========  =====================================================
cts         +0.647         +0.048                  top-19's tree: 16 trunk repeaters, 24 taps
grt         +0.070         +0.019        0         top-19: +0.108, +0.052
route       not reached                            stopped in the third detailed route, below
==========  =============  ============  ========  =====================================================

Detailed routing met 0 violations after its first pass (19 minutes). The
first antenna round, against limits lowered 20%, added 628 diodes and
routed again (0 violations); the second added 139, and that detailed route
came down to 81 violations (Metal2 spacing and shorts, 7 shorts and 5
spacing on TopMetal1) in its fifth pass and then ran its fifth guide-tile
iteration on one thread from about 11:18 to 12:21, when the run was
stopped. The rest of ``make signoff`` had run on fiber-12 by then: four-state
reset and sample latency pass, fbg_fiber and fbg_fiber_eco SIGNOFF PASS (30
and 31 checks), and both partitions' clock checks pass. Nothing of the top
after global routing was measured.

Each antenna round is a full detailed route of the top (20 to 25
minutes), so ``070a2f5`` also lowers the limits for the global-route repair
(``ANTENNA_GRT_STRICT_MARGIN``), which puts most diodes in before detailed
routing; trial top-22 below.

Top: trial top-22, antenna repair at global route
-------------------------------------------------

Top-22 is ``070a2f5``'s global route and detailed route, from top-20's
clock-tree stage and fiber-12's views. The global-route repair against the
lowered limits left no antenna violation there, and the stage ended at
setup +0.069 ns, hold +0.000 ns, overflow 0 (top-20: +0.070, +0.019). Its
first detailed route came down from 22,168 violations to 2 in ten passes,
both one Metal2 short between ``u_result_collect/_0589_`` and
``u_result_collect/net15520`` at (3618.2, 3045.1) in the east spine, and
still held them after eighteen, at about four minutes a pass. It was
still running when these records were committed; the antenna rounds after
it, the routed ECO and sign-off were not reached.

A first attempt of the same run with ``REPAIR_MAX_WIRE_UM = 1200`` (every
wire buffered within 1,200 um in the global-route repair) was stopped after
the repair's first pass had run 25 minutes on one thread over 29,919 nets
without ending; the whole global-route stage of the release takes 8
minutes. The earlier probe with 800 um (runs/fbg_top_long_nets.rst) had
been stopped the same way. The bound was left out.

Top: trial top-21, the H-tree with the same fixes
-------------------------------------------------

Top-21 is top-20's configuration without the trunk (the released H-tree),
on fiber-11's views, run at a lower priority beside top-20. Its global
route ended at setup -0.595 ns (TNS -0.91 ns) and hold -0.144 ns, on the
recovery path from ``u_core_reset.stage[2]`` through the reset tree to
``u_mbist_port.fiber_dout_q[106]``, where a sg13g2_buf_8 drove 0.67 pF and
the next stage took 2.08 ns. The route stage's bound (-0.1 ns) stopped it
before detailed routing. Top-16, the same tree without the obstructions and
the partition gate areas, had ended global route at +0.003 and +0.045 ns.
The cause was not looked into further.

Top: sign-off of trial top-18
-----------------------------

Top-18 (the trunk alone, runs/fbg_top_clock_trunk.rst) had no sign-off
run. Its final database was streamed with the flow's GDS step and run
through ``signoff run signoff/fbg_top.toml`` from a checkout of
``077c971`` (the commit after the trial, whose trunk script gives the same
tree), with fiber-10's views:

- Pass: 23 checks, among them slack (36 of 36 items, every mode and
  corner), gate-level simulation (24 of 24), equivalence, routing, power,
  IR drop and mutants.
- Open under their pending rows: electrical and clocks. Slew: 9 pins over
  at the slow corner, worst ``u_csr/place16248/A`` at 3.384 ns against
  2.507 ns (release 1.0: 21 pins, worst 2.933 ns), 1 at typical and 1 at
  fast. Capacitance: 3 pins at the slow corner, worst
  ``u_result_collect/peak_q[12]``'s flop output at 625.1 fF against 600 fF
  (release 1.0: 22), and 1 at typical (65 fF against 64 fF on a result
  buffer output). Clock-pin slew at the typical corner: 251.26 ps against
  150 ps on 23 of 3,357 pins, worst ``u_result_collect/mem_din[52]``
  (release 1.0: 277.05 ps on 23).
- Antenna: no net over the ratios, so the check failed on the pending row
  that expected one ("nothing fails under the pending row: remove the row").
  It also noted that the partition's inputs were not checked, for want of
  ANTENNAGATEAREA in fiber-10's abstract.
- LVS: error on the partition, "nothing shows that this macro is clean",
  since the trial's build folder holds no sign-off run of fiber-10; every
  other LVS item passed.
- DRC: error: KLayout was killed (exit -9) after 7,557 s with no
  output, so there is no DRC result.
- Levels and record: levels failed because no sign-off run of fiber-10's
  GDS is in the trial's folder; record failed on figures that differ from
  release 1.0's recorded ones: cell area 530,950 against 573,310 um2, wire
  length 6.96 against 7.15 m, and power 26.5 against 143.5 mW. The power
  gap was not looked into.
- Verdict: SIGNOFF FAIL, 23 passed; failed: antenna, drc, lvs, levels,
  record; open: clocks, electrical. Sign-off's figures: setup +0.320 ns,
  hold +0.094 ns.

Own checks on top-18: the BIST timing run passes at both corners (hold
+0.224 ns slow, +0.095 ns fast, at the gate table's A_BIST_DIN[36]); the
layout check misses on a Metal5 segment of ``u_result_collect/net19186``
at u_fiber1's north-east corner (1882.46, 1938.30), inside the open strip
that top-20's obstructions cover. Its clock check is in
runs/fbg_top_clock_trunk.rst.
