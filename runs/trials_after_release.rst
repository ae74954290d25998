Trials after release 1.0: antenna, partition edges, BIST hold and the clock trunk
=================================================================================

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

Top-18's DRC: the cause of the killed run
-----------------------------------------

The GDS that sign-off checked in top-18's run (its ``drc/checked.gds``)
holds 259 cells, among them the SRAMs' bit cells and the partition's own
cells; release 1.0's holds 52 (the top and its standard cells). With no
sign-off run of the partition in the trial's folder, the command kept the
partitions' and SRAMs' contents in the layout that it checked. Its
``extra4`` deck (the latch-up rules LU.c and LU.c1), run alone on that GDS
with a log, passed 33 GB of resident memory within ten minutes and was
stopped; on release 1.0's GDS the same deck peaked at 2.3 GB. The kill was
the machine's out-of-memory killer (34 GB resident, kernel log), not a fault
of the layout. A trial's folder therefore gets the partition's sign-off run
beside the top's, as ``make signoff`` leaves it.

The frozen check, tried again
-----------------------------

``signoff run signoff/fbg_top_eco.toml --only frozen`` on release 1.0's
assembly (signoff 1.6d, 2026-12-26, 14:27 UTC) again refused the start
database ("frozen.start is the final layout itself"); the item stays open
under its 'tool:' row.

Top: trial top-23, the last configuration through the flow
----------------------------------------------------------

Top-23 is ``3ab020b``'s detailed route from top-22's global route (the same
stages, whose scripts read the same; fiber-12's views), on 8 threads. Its
first detailed route held the same 2 Metal2 shorts in the east spine's
dense ``u_result_collect`` logic through 27 passes and ended clean after
86 minutes; the antenna rounds, against limits lowered 20%, added 397, 110
and 31 diodes, each followed by a detailed route (10 to 25 minutes). The
route stage took 2 hours 9 minutes and ended with 0 violations, setup
+0.162 ns and hold -0.189 ns on the extracted routes, 28,320 cells.

At the start of the routed ECO (sign-off's RC, slow corner) 6 pins were over
the slew limit, worst ``u_csr/place16248/A`` at 3.27 ns, a net between the
spines, and 20 drivers over 600 fF. The ECO then stopped: the relief buffer
for ``u_csr/wire19329`` (a sg13g2_buf_16), halfway to its load, lay on
``u_fiber3``; the placer could not legalize it (DPL-0036) and the next
buffer insertion failed (EST-0104). ``2c7b076`` moves such a point past the
nearest edge of the blockage under it, and the ECO was run again from the
routed database: 25 drivers sized, 219 hold buffers, 103 more against the
0.25 ns BIST margin (4,436 BIST endpoints under it), the relief buffer, 7
slew buffers at SRAM inputs, then a reroute of the changed nets that began
at 61,562 violations.

Top-24 ran the same detailed route with the routed antenna margin at 0, on
6 threads, to learn whether the margin at global route alone clears the
strict check. Its first passes equalled top-23's figure for figure (22,168,
7,139, 6,094, 431 violations), so the router gives the same result at 6
and at 8 threads; it was stopped after 20 minutes to free its cores, and
the question went to top-27.

Top: long nets between the spines, trials top-25 to top-29
----------------------------------------------------------

Cause, read from top-18's final database: of the 9 slew misses at the slow
corner, 4 lie on nets between the west and the east half of the die that
have no pin in the band, such as ``u_csr/net19336`` from a sg13g2_buf_16 at
(3661.4, 1527.1) in the east spine to ``u_csr/place16248`` at (229.4,
1069.7) in the west spine. Such a net runs through the 40 um channel
between the partitions' rows, about 3.3 mm, with a buffer at each end only.
Repair's buffers for it lie on its Steiner tree, over the partitions, and
moving them to the nearest edge of the flow's hard blockage, which covers
the partitions and their channels, puts them back in a spine. The channels
have rows (nine across the die between the partitions' rows) but no cell
may stand in them. Two of the other misses lie on the partitions'
``cfg_addr[5]`` (``net19317``), from a sg13g2_buf_16 in the middle of the
band to diodes at the foot of the east spine, about 4.8 mm, and three on
the net of a sg13g2_a21oi_1 that drives a gate and a diode 700 um away in
the east spine.

The trials start from top-22's placed database, so timing repair after
placement and every later stage are their own; fiber-12's views.

==========  ================================================  =================  ============================  ==============================
Trial       Change                                            Cells, area        First global route            Outcome
                                                              after repair       (overflow, setup)
==========  ================================================  =================  ============================  ==============================
top-20/22   none                                              21,925, 422,768    0, -0.238 ns                  grt +0.069 / +0.000 ns
top-25      ``repair_design -max_wire_length 1500`` after     22,862, 444,869    1,522, -1.404 ns              stopped in repair
            placement
top-26      the same at 2,500 um                              22,165, 428,429    1,077, -1.209 ns              stopped
top-27      a repeater for each net between the halves at     21,981, 424,089    0, -0.190 ns                  the repeaters landed in the
            the channels' crossing (56)                                                                        east spine; stopped in the ECO
top-29      the same, placed in a window cut out of the       21,979, 424,042    0, -0.190 ns                  route +0.335 / -0.135 ns; no
            blockage over the channels' rows                                                                   miss between the spines
==========  ================================================  =================  ============================  ==============================

With a wire bound, repair took 16 to 21 s (857 long wires and 1,625 buffers
in all at 1,500 um; 533 and 928 at 2,500 um, against 688 buffers without),
but it puts its repeaters on the Steiner trees, over the partitions, and
moving them to the blockage's edges left clusters and long segments: the
first global route overflowed on TopMetal1 and TopMetal2 in the band's gap
under the SRAMs (820 of 1,077 on TopMetal2 at 2,500 um) and setup fell by
about a nanosecond. Top-25's repair of that ran for over 40 minutes on one
thread. Both were stopped.

Top-27 inserted one sg13g2_buf_8 for each net between the halves without a
pin in the band, at the crossing of the column and the row channel, (1905.3,
1959.1), driving its loads in the other half. The crossing lies under the
flow's blockage, so legalization moved all 56 repeaters to the east spine's
edge at about (3560, 1960), where they split nothing: at the start of its
routed ECO, ``u_csr/place16251/A`` read 4.03 ns on a net that the repair at
global route had made anew from the east spine to the west spine. Its route
stage took 68 minutes with the routed antenna margin at 0 (281, 47 and 18
diodes against the kit's limits) and ended at setup -0.028 ns and hold
-0.130 ns. It was stopped in its routed ECO's reroute to free cores.

Top-29 (``flow/scripts/crossing.tcl``, the setting ``CROSSING_REPEATER``)
cuts a window of 500 um by 30 um out of that blockage over the channel's
rows at the crossing, places each repeater on a row site there and fixes
it, runs after the first legalization and again after each repair at global
route, and leaves pins within 500 um of the crossing alone, so that no
repeater gets another. It placed 54 repeaters; the repairs at global route
added none. Global route ended at setup +0.046 ns and hold +0.046 ns with
no overflow, and 8 slew misses on its estimate (top-22: 20), worst
``_4215_/B`` at 3.52 ns; it also shows 5 fanout misses that top-22 did not
have, worst ``u_result_collect/place15655/X`` with 31 loads, 25 of them
diodes from the global route's antenna repair against the lowered limits
(``place15025/X``: 16 diodes of 24 loads); the repair at global route runs
before that antenna step, and nothing repairs fanout after it.

Top-29 then routed with the routed antenna margin at 0 (317, 47 and 7
diodes) in 65 minutes on 6 threads, with 0 violations, setup +0.335 ns and
hold -0.135 ns on the extracted routes (top-23: +0.162 and -0.189 ns). At
the start of its routed ECO (sign-off's RC, slow corner) no slew miss lies
on a net between the spines. Ten pins miss, worst ``place12928/A`` at
3.29 ns behind a sg13g2_o21ai_1 620 um away in the band; the others are on
nets from the middle of the band to the foot of a spine, such as
``mbist_en[3]`` from a sg13g2_buf_8 at (2149.0, 3916.1) to ``u_fiber1``'s
pin and diode at the foot of the west spine (about 4.9 mm, 2.96 ns), and on
band logic that drives the east spine. Top-23, without the repeaters, had 6
at the same point, worst the net between the spines at 3.27 ns. The routed
ECOs of top-23 and top-29 were still running when these records were
committed (top-23's reroute at 634 violations after 1 hour 40 minutes), so
neither trial has a final database, a sign-off run or its own checks, and
the strict antenna question for the routed margin at 0 stays open.

The last commit sets ``CROSSING_REPEATER = sg13g2_buf_8`` for the top, with
the routed antenna margin kept at 20%. The nets from the middle of the band
to the foot of a spine are the next class: their routes run down a spine,
where rows stand, but repair's buffers for them are placed over the
partitions and pushed back to the band or the spine's edge.


Top: the routed ECO, trials top-30 to top-32
--------------------------------------------

Cause, read from top-29's routed ECO: its reroute began at 59,371
violations because 12,801 of the top's nets were routed again. Two
diagnostic sessions on top-29's routed database (the ECO's steps up to the
reroute, nothing saved) gave the reasons. First, legalization placed every
cell again, so each new cell shifted its neighbours: with
``detailed_placement -incremental`` 8,771 nets still changed, and with every
unchanged cell held firm 6,583. Second, of the 3,429 new cells about 3,160
were delay cells from the BIST hold repair at its 0.25 ns margin: the BIST
constraints time every register, so the margin reached 4,377 ordinary
endpoints, and the repair reported only 51 buffers. A third finding: the
ECO's sizing looked drivers up in the database by the names in the
timer's reports, and the database escapes brackets, so drivers such as
``g_gate[3].u_gate_unit/place14846`` were never sized.

All trials below start from top-29's routed database (setup +0.335 ns, hold
-0.135 ns on sign-off's RC) and rerun only the routed ECO, each in a
worktree of its own with fiber-12's views.

==========  ==========================================  ============  =========  ================  ==================================
Trial       ECO change                                  Nets routed   ECO time   Setup, hold       Slew and capacitance
                                                        again                    (ns)
==========  ==========================================  ============  =========  ================  ==================================
top-29      none (``2c7b076``)                          12,801        stopped    not reached       10 slew, 24 capacitance at start
top-30      unchanged cells held in place, BIST hold    685           44 min     +0.313, +0.098    3 slew misses left before the
            margin 0.10 ns, drivers found through the                                              reroute; its relief repeater moved
            timer                                                                                  1,409 um by legalization
top-31      the relief halfway along an L-shaped route  685           36 min     +0.332, +0.098    none left before the reroute;
            that bends off the blockages                                                           sign-off: 1 slew, 4 capacitance
top-32      drivers sized or relieved within 10% of     748           51 min     +0.310, +0.098    sign-off: none over at any
            their limits, the rerouted layout checked                                              corner
==========  ==========================================  ============  =========  ================  ==================================

Top-30's reroute began at 5,571 violations and ended clean, with antenna
rounds of 102, 11 and 0 diodes; its relief repeater for a net from the band
to the foot of a spine stood past a partition's edge, beside the channels'
window, and legalization took it 1,409 um away. Top-31 puts the relief
halfway along an L-shaped route from the driver to its loads' centre whose
bend lies off the blockages, which is a point in a spine: legalization moved
no relief more than 56 um, and no slew or capacitance miss was left on the
extracted routes before the reroute.

Top-31's sign-off run (``signoff run`` in its folder, with fiber-12's
sign-off run copied in) found 1 slew pin and 4 capacitance pins over at the
slow corner: ``partition_diode_658/A`` at 3.95 ns on the partitions'
``mbist_en[1]``, whose driver the ECO had sized to sg13g2_buf_16 and judged
at 2.50 ns on its old route; the reroute of that driver's net took it from
0.934 to 1.168 pF. The four capacitance pins were 1 to 2% over 600 fF
(worst ``place15395/X``, 621.9 fF). The flow's own timing of the final
database reads the same figures as sign-off. Top-32 therefore sizes or
relieves every driver within 10% of its slew or capacitance limit (55 sized,
5 relieved), and after the reroute extracts the layout and repairs again
where a pin is over; no pin was, so that second round did not run. One net
still broke the router's antenna check after the ECO's three antenna
rounds (``net16443`` at ``wire17395/A``).

Top-32's sign-off run (stopped in DRC to free the machine, after the
checks below had ended): no slew or capacitance pin over at any corner in
either mode, the first top with none; gate-level simulation passes, 24 of
24, with the changed collision check (below); slack, equivalence, the bench,
IR drop and the rest pass. Three checks fail. Antenna: ``net16443`` on
Metal3 at ``wire17395/A``, ratio 219.8 against 200, the net that the third
antenna round's reroute left (``a0ba7a9`` allows five rounds). Clocks:
``u_result_collect/mem_din[56]``, a register on a port path behind the
gated clock's east tap, arrives 0.512 ns after the mean of the port
registers at the slow corner against 0.5 ns (top-31: within it), besides
the pending row for the typical clock-pin slew, which has no miss left.
Routing: 9,834 minimum-area violations on Metal2 to Metal4, 3 spacing
violations on one net and one on another: the check of the rerouted layout
had extracted it before the save, and extraction drops the router's
patches, so the saved database had none (sign-off's own note says so). That
check was taken out again (``558c2e5``); the margins stay. Top-32's own
checks: scan shift through all 20 chains, layout geometry and BIST timing
at both corners pass; the clock tree misses (below).

Top-34 (``a0ba7a9``, five antenna rounds) was stopped in its routed ECO when
the patch loss was found, and top-35 reruns the ECO of ``558c2e5`` on
top-29's routes.

Top-35: the last commit's routed ECO
------------------------------------

Top-35 is ``558c2e5``'s routed ECO on top-29's routed database, in a
worktree of its own with fiber-12's build and the partition's sign-off run
redone there with the changed collision check (SIGNOFF PASS, 30 checks).
The ECO sized 55 drivers, relieved 5, routed 748 nets again and took five
antenna rounds (122, 11, 2, 2 and 3 diodes) to end with no net over the
router's check, in 60 minutes beside four other jobs; setup +0.310 ns and
hold +0.098 ns on the flow's extraction.

Its sign-off run (``signoff run signoff/fbg_top.toml`` in that worktree):
SIGNOFF FAIL, 28 checks passed, DRC and LVS among them (the run took 87 minutes). Antenna, electrical (19 of 19: no slew, capacitance or fanout
pin over at any corner), slack (36 of 36), gate-level simulation (24 of 24),
routing, equivalence, the bench, coverage, power and the rest pass. Clocks
fails on one item: ``u_result_collect/mem_din[56]`` arrives 0.51171 ns after
the port registers' mean at the slow corner, against 0.5 ns, behind the
gated clock's east tap (pending row ``fbg_top:clocks:port_skew/*``).
Mutants, IR drop and LVS pass. The record check fails because
runs/signoff.csv holds release 1.0's figures: cell area 532,790 um2 against
573,310, power 134.31 mW against 143.46 and wire length 6.966 m against
7.147 m, each beyond its 2%.

Own checks on top-35: layout geometry passes; BIST timing passes at both
corners (worst hold +0.067 ns at the fast corner, +0.165 ns at the slow);
scan shift passes through all 20 chains; the clock tree misses as top-32's (0.798 and 0.470 ns
of skew, 0.363 and 0.253 ns of pin slew); the strict antenna check
marks 84 shapes on 9 gates, worst ratio 246.4 (top-32: 136 on 14): three
gates inside the result buffer's SRAM at its inputs, one top cell's input in
the band beside that SRAM, and five gates inside partitions of fiber-12's
build (its own check had 28 markers at its 20% margin). The two band buffers
of top-32 are gone.

Top-33: the top's flow from a clean checkout
--------------------------------------------

Top-33 is the top's flow of ``a0ba7a9`` from synthesis in a clean clone
(build/ empty at the start of ``3e8079f``'s ``make signoff``, whose partition
steps had run there), with ``558c2e5``'s routed ECO script taken in before
that stage began; the partition is the one that clean checkout built.
Stages: resize setup +0.315 ns with 55 crossing repeaters and a global-route
overflow of 1,738 on the estimate (top-29: +0.575 ns, 1,076), clock tree
+0.279 ns, global route +0.551 ns and +0.051 ns with no overflow, detailed
route in 63 minutes with antenna rounds of 257, 43, 17, 3 and 4 diodes,
setup +0.210 ns and hold -0.144 ns, with 4 nets still over the router's
antenna check; routed ECO in 28 minutes (61 drivers sized, 3 relieved, 718
nets routed again, antenna rounds of 131, 16, 1 and 0 diodes, no net over),
setup +0.240 ns and hold +0.092 ns. From the floorplan to the GDS the flow
took 1 hour 52 minutes on 6 threads beside two other jobs.

Its sign-off run (``signoff run signoff/fbg_top.toml`` in the clean clone,
with the partition's sign-off run made there first): electrical fails on 2
slew pins and 2 capacitance pins at the slow corner (1 each at the typical
corner, 1 slew pin at the fast): ``partition_diode_659/A`` at 3.353 ns on
u_fiber1's ``mbist_en[2]``, about 5 mm from a sg13g2_buf_16 in the middle of
the band to the foot of the west spine, whose driver the ECO had sized from
sg13g2_buf_8 on its old route (the class of top-31's miss, which the 10%
margin did not catch here), ``partition_diode_1397/A`` at 2.56 ns behind a
port's sg13g2_buf_4, and the result buffer's SRAM outputs ``A_DOUT[5]`` and
``A_DOUT[3]`` at 72.88 and 65.81 fF against 64 fF, which no sizing reaches.
Antenna, slack, clocks (the port registers within 0.5 ns of their mean),
gate-level simulation (24 of 24), routing, equivalence, the bench,
coverage, power, the RTL comparison, DRC, LVS, IR drop and mutants pass.
The verdict is SIGNOFF FAIL with 28 checks passed, failed on electrical
(its checkout had no pending row for slew and capacitance; with the rows
now in signoff/pending those items are open) and on record (release 1.0's
figures). Flat timing across both levels passes in all four sessions (func
slow setup +0.240 ns, fast hold +0.071 ns), and the static IR drop of both
levels added is 0.359% on VDD. runs/signoff.csv now holds top-33's cell
area (534,029 um2), power (135.55 mW) and wire length (6.940 m), written by
``signoff run --only placement,routing,power --record`` in that clone; the
assembly with the ECO partition was not run, and its row keeps release
1.0's figures.

Own checks on top-33: layout geometry passes; BIST timing passes at both
corners (worst hold +0.029 ns at the fast corner); the clock tree misses
with 0.895 and 0.509 ns of skew and 0.389 and 0.270 ns of pin slew (slow and
fast). Scan shift passes through all 20 chains. The strict antenna check
marks 50 shapes on 6 gates, worst ratio 328.8: four top cells in the east
spine and the band, one gate inside the result buffer's SRAM at an input,
and one gate inside u_fiber2 at an input pin near its east edge (the
partition built there has fiber-13's configuration, whose own check has no
marker, so that one comes from the top's wire on the pin).

The pending rows for slew and capacitance were put back with top-33's
figures, since a clean checkout builds top-33's layout, not top-35's; the
row for the port registers' clock arrival, which top-35 misses by 12 ps and
top-33 meets, was not kept. A make step of the own clock check, run after
the checkout had been pulled to a later commit during the flow, took the
configuration's newer date for a change and began to rebuild the top from
its global route; it was stopped, the global route it had rewritten gave
the same figures, and the later stages' files were given their order of
dates back by hand before the clock check ran.

Top-31's other results: slack, DRC, LVS, IR drop, equivalence, the bench,
coverage and mutants pass; the clocks check fails only because the pending
row for the typical clock-pin slew has no miss under it any more; and gate-level
simulation failed (below). Its own checks: layout geometry passes, BIST
timing passes at both corners for the first time (worst hold +0.070 ns at
the fast corner), and the clock tree misses (below).

Gate-level simulation from random start values
----------------------------------------------

In top-31's sign-off run every gate-level test failed with the random start
values of seed 1 (12 of 24 items), and passed with the other seeds: the
spectrum memory's collision check fired at 29 ns. A rebuild of that
simulation with a print in the check showed the partitions' rst_n low at the
first edge, high at the next two and then low for the reset: the top's reset
relay for each partition is a register without reset, which at power-up
passes one edge of the synchronizer's random state before the reset reaches
it, and the partitions' registers, not yet reset, then read and cleared at
once. The check armed at the first low edge. It is not synthesized; it now
takes a reset as rst_n low on two edges in a row (commit ``0437870``, RTL
freeze table in the README). With it, all 48 runs of that gate-level build
pass, rebuilt by hand from the sign-off command's own compile lines;
fbg_fiber's sign-off run with the changed RTL (on fiber-12's build) gives
SIGNOFF PASS with 30 checks.

The top's clock tree on top-31 and top-32
-----------------------------------------

The own clock check on top-32's extracted layout: skew 0.798 ns at the slow
corner against 0.60 and 0.470 ns at the fast corner against 0.35, and a
clock pin slew of 0.363 ns against 0.22 at the input of ``u_data_gate``'s
east tap; every other figure passes, including the partitions' pin
alignment (0.013 to 0.118 ns against 0.30) and axi_clk (0.021 ns of skew).
Sign-off's own clock checks pass. Read from top-31's arrivals at the slow
corner: the band's registers arrive from 4.48 ns, the east spine's from its
trunk taps at 5.13 ns, and the latest, at 5.21 to 5.27 ns, are 62 registers
of ``u_result_collect`` behind the gated clock ``u_data_gate``, whose east
tap is fed from the gate's root buffer in the band through about 1.4 mm of
wire (net18688, 0.354 ns of slew at the tap). The skew is thus the trunk's
delay from the band to the spine's taps plus that one gated branch; the
tree builder balances each tap's own tree but not the taps against each
other. Not tried yet: delay at the band's taps to match the spines', and a
repeater or a clone of the gate for the east part.

The top's routed ECO on long nets: trials top-36 and top-38
-----------------------------------------------------------

Both start from top-33's routed database (``route.odb``, byte for byte the
one that a clean checkout builds: the clean run below made the same file)
and run the routed ECO of the commit named, on 6 threads.

Top-36 is ``6911119``'s ECO: a sg13g2_buf_8 halfway along the L-shaped route
of each signal net that runs over 3,000 um from its driver to a load (31 nets
of top-33, from 3,027 to 4,972 um: the mbist_en nets from the band to the
foot of a spine, and data nets from the band to both spines), before any
sizing, and a sg13g2_buf_4 in front of each SRAM output within the
margins (the result buffer's ``A_DOUT[5]`` and ``A_DOUT[3]``). It sized 58
drivers, relieved 2, routed 781 nets again in 24 minutes (antenna rounds of
155, 9 and 0 diodes), and ended at setup +0.222 ns and hold +0.092 ns. Its
sign-off run, stopped during DRC to free the cores for the clean run, fails
electrical on 2 slew pins and 3 capacitance pins at the slow corner:
``wire17132/A`` and ``ANTENNA_700/A`` at 2.601 ns against 2.507 ns, on
net19044, whose single repeater stood beside its driver in the band, since
its loads lie in both spines and halfway to their centre lies on a
partition; and ``place16394/X`` at 644.6 fF, ``place15880/X`` at 607.7 fF
and ``place15328/X`` at 600 fF against 600 fF, sg13g2_buf_2 drivers of 2.1
to 2.5 mm nets from the west spine to the band that were within the
margins' reach before the reroute laid the new wires beside them. Every
other check that ran passes: antenna, slack, clocks, gate-level simulation
(24 of 24), routing, equivalence, the RTL comparison, power, mutants, IR
drop and LVS. The flow's own report after the ECO listed the same five
pins, as top-33's had listed its four.

Top-38 is ``0430507``'s ECO: the loads of a net in both spines form two
groups with a repeater each (net19044 got one at the foot of each spine's
run), and a touch-up round (stage ``eco_touchup``) starts from the ECO's
saved database and its own extraction and sizes, relieves and buffers what
came within the 10% margins. The ECO: 32 repeaters, 58 drivers sized, 2
relieved, 2 SRAM output buffers, 9 SRAM input slew buffers, 782 nets routed
again (antenna rounds of 149, 19, 5 and 0 diodes), no pin over on the flow's
extraction, setup +0.201 ns and hold +0.057 ns, in 41 minutes beside four
other jobs. The touch-up: 7 drivers sized (``place16394`` and ``place15880``
among them), 2 SRAM input slew buffers, 72 nets routed again (15 and 0
diodes), setup +0.181 ns and hold +0.101 ns, in 23 minutes.

Top-38's sign-off run (``signoff run signoff/fbg_top.toml`` in its folder,
with the fiber partition's sign-off run of top-33's clean clone copied in):
SIGNOFF FAIL with 29 checks passed, failed only on electrical, whose 19
checked items pass (no slew, capacitance or fanout pin over at any corner
or mode) and whose two pending rows for slew and capacitance have nothing
under them ("remove the row"); ``0430507``'s successor removes them.
Slack (setup +0.181 ns at the slow corner, hold +0.101 ns at the fast,
runs/fbg_top_signoff38.rst), clocks (the port registers within 0.5 ns of
their mean), antenna, gate-level simulation (24 of 24), routing, DRC, LVS,
IR drop, equivalence, the RTL comparison, the bench, coverage, mutants,
power and record (top-33's figures, within 2%) pass. Its own checks: layout
geometry, scan shift through all 20 chains and BIST timing at both corners
(worst hold +0.214 ns) pass; the clock tree misses with 0.956 ns of skew at
the slow corner and 0.551 ns at the fast, and 0.469 ns of clock pin slew at
``clk_tree_delay_758/A``, the gated clock's east branch, 1.4 mm from its
root (top-33: 0.895 ns, 0.509 ns and 0.389 ns; the reroute beside that net
raised its slew); the strict antenna check marks 52 shapes, worst ratio
328.8, on the gates of top-33's 50.

Clean run of 6911119
--------------------

``make signoff`` in a clean clone of ``6911119`` with an empty build folder,
started at 02:32 UTC on 2026-12-27, with the trials top-36 to top-39
beside it. The partition to GDS and its views took 55 minutes, the top from
synthesis to GDS 1 hour 40 minutes (routed database at 04:45, the routed ECO
in 20 minutes). The partition's flow and the top's up to the routed database
made top-33's files again (``route.odb`` equal byte for byte, the same
antenna rounds of 257, 43, 17, 3 and 4 diodes), and the routed ECO made
top-36's result (setup +0.222 ns, hold +0.092 ns, the same five pins in its
report). Results:

- ``fbg_fiber`` sign-off: SIGNOFF PASS, 30 checks. ``fbg_fiber_eco``:
  SIGNOFF PASS, 31 checks.
- ``fbg_top`` sign-off: killed by the kernel's out-of-memory guard at 05:36
  (its Python process at 17.5 GB, with trial top-38's sign-off run and the
  strict antenna checks beside it), after 24 checks had passed and
  electrical was open under the pending rows (top-36's five pins). The IR
  sum of both levels then failed for want of its report.
- ``fbg_top_eco`` sign-off: stopped by hand at 05:45, after its corners
  check, to keep memory for top-38's run; the stop ended the make run with
  an error once the running steps had finished (06:13), so the hand-off
  views after the ECO, the flat timing and the IR sum with the ECO
  partition did not run. Its frozen item was open under the tool row, its
  electrical items under the rows for the top's layout.
- Own checks: four-state reset, sample latency, layout geometry (both
  assemblies), BIST timing (both; top hold +0.069 ns at the fast corner),
  the partition's clock trees (both), the unchanged top database, scan
  shift (both) and flat timing across both levels (func slow setup
  +0.222 ns, fast hold +0.071 ns, all four sessions) pass. The top's clock
  tree misses (0.896 ns and 0.509 ns of skew). The strict antenna check
  passes for the partition (no marker) and marks 50 shapes in the top,
  worst ratio 328.8, in both assemblies.

The run shows every step starting and ending in one invocation from an
empty build folder; it does not show the sign-off runs of the top
together, since one was killed and the other stopped.

The top's clock tree: where its skew comes from, trials top-37 and top-39
-------------------------------------------------------------------------

Each clk register's arrival on top-33's extracted layout at the slow corner
(the own clock check's timing, with the tree walked from each register up
to its tap) falls into regions: the band's taps west of the middle from
4.49 to 4.67 ns, the west spine's taps 4.56 to 4.66 ns, the band's east
taps 4.82 to 4.91 ns, the east spine's taps 4.96 to 5.12 ns, and the gated
clock ``u_data_gate``'s registers 5.07 to 5.24 ns in the band and 5.31 to
5.39 ns in the east spine (mean 4.737 ns). The clk port stands at the die's
north-west corner (x = 383 um), so the trunk runs 3.3 mm east along the
band before it turns down the east spine, and the east side passes through
more trunk repeaters. The balancing rounds of the clock tree step
(flow/fbg_top/cts.tcl) judge arrivals on wires estimated at
CLOCK_TRUNK_LAYER's RC, TopMetal1's, and ended within 2.75 to 2.92 ns before
the root's delay; but the global router did not keep the trunk on TopMetal1
and TopMetal2 (``set_routing_layers -clock``): its guides and the routed
wires put the band's trunk on Metal5 and Metal4 (``clk_trunk_east_1_out``:
992 um on Metal5, 34 um on TopMetal1; ``clk_trunk_east_6_out``: 667 um on
Metal4), whose resistance is many times TopMetal1's. The east side thus
arrives later than the rounds saw; that its extra trunk stages on thin
metal account for the whole of the difference is an inference from the
layers and the arrivals, not a measured split. The gated clock's east tap adds to that:
it is fed from the gate's root in the band through one net of about
1.4 mm, with a repair buffer (``wire18658``) beside the root.

Trial top-37 is top-33's placement with CLOCK_TRUNK_LAYER = Metal5, so that
the rounds see the wires that the router lays, and a last antenna round at
limits 25% lower (``ANTENNA_FINAL_MARGIN``, next section); its ECO is
``6911119``'s, followed by ``0430507``'s touch-up round. The clock tree
step put 465 delay cells into the register tree (top-33: 778). The own
clock check on its routed database reads 0.640 ns of skew at the slow
corner and 0.350 ns at the fast (top-33's final database: 0.895 and
0.509 ns), with the partitions' pins and axi_clk aligned (errors 0.007 to
0.117 ns), and 0.447 ns of clock pin slew at the result buffer SRAM's
``A_CLK``. Setup at global route fell to +0.074 ns (top-33: +0.551 ns) and
came back to +0.257 ns after detailed routing.

Trial top-39 is top-37's clock settings without the last antenna round, and
a line of sg13g2_buf_16 repeaters, one every 800 um short of the tap
(``clock_repeaters`` in a copy of flow/fbg_top/clock_trunk.tcl), from the
gated clock's root in the band to its east tap, in place of the one 1.4 mm
net; it was run to its routed database only. Its clock tree step put 446
delay cells into the register tree. On its routed database the own check
reads 0.707 ns of skew at the slow corner and 0.398 ns at the fast, with
0.382 ns of clock pin slew at the result buffer SRAM's ``A_BIST_CLK`` and
``A_CLK``: the gate's east registers came earlier (mean 5.34 ns in top-33,
5.18 ns here) and its branch's slew is gone from the list, but the gate's
band part (up to 5.24 ns) and the east spine's lowest taps (5.03 to 5.05
ns) are now the latest while the band's west taps start at 4.53 ns, so the
spread did not shrink. Setup after detailed routing was +0.366 ns. Neither
top-37's setting nor top-39's line is in the last commit; the next step
they point to is to keep the trunk on the upper metals the rounds assume,
or to balance the taps on the routed arrivals.

Top-37's routed ECO (``6911119``'s, 34 repeaters, 65 drivers sized, 3
relieved, 3 SRAM output buffers, 741 nets routed again) left one
capacitance pin over (``u_result_collect/place15762/X``, 630 fF against
600 fF), which ``0430507``'s touch-up round, run on its saved database,
mended with 2 repeaters and 4 drivers sized (21 nets routed again): setup
+0.330 ns and hold +0.101 ns on the flow's extraction, no pin over. The own
clock check on its final database: 0.620 ns of skew at the slow corner
against 0.60 and 0.344 ns at the fast corner against 0.35 (top-38: 0.956
and 0.551 ns), the partitions' pins within 0.053 to 0.117 ns of their
alignment and axi_clk within 0.041 ns; the clock pin slew misses, 0.458 ns
(slow) and 0.308 ns (fast) at the result buffer SRAM's ``A_CLK`` and
0.369 ns at the gated clock's east branch. The SRAM's clock pin now has the
worst slew; the registers' spread is 20 ps over the slow bound.

Strict antenna: a last routed round at lower limits (top-37)
-------------------------------------------------------------

Top-37 (previous section) also ran ``ANTENNA_FINAL_MARGIN = 25``: after the
routed rounds at the kit's limits, one more round judged the nets against
limits 25% lower and a round at the kit's limits followed its reroute. In
the detailed route that last round added 172 diodes and the one after it
13; in the routed ECO 42 and 2; in the touch-up round 5 and 4. The sign-off
run of top-37 fails its antenna check on one net, ``net16616`` on Metal3 at
``place16615/A``, 206.01 against 200: the touch-up's round after the last
one added 4 diodes and its reroute was not checked again. The committed
option (flow/scripts/antenna.tcl) now repeats the rounds at the kit's
limits after the last round until one adds no diode; no level's
configuration sets it. The strict antenna check on
top-37's GDS marks 27 shapes, worst ratio 238.7 (top-38: 52, worst
328.8); top-37's sign-off run had not reached DRC's end when these records
were written.
