# FBG correlation subsystem

This repository holds the correlation subsystem of a four-channel ultra-weak
FBG array interrogator in IHP SG13G2 at 85 MHz. The top level `fbg_top` takes
the 96-bit ADC bus, gates and averages each grating's returns, sequences the
laser, and streams one 64-bit result per grating on AXI4-Stream, with an
AXI4-Lite register port at 42.5 MHz. Each fiber has its own partition
`fbg_fiber`, placed four times, which accumulates a double-buffered spectrum
matrix in four 2048x64 SRAMs and correlates each grating's 64-point spectrum
with its fiber's template over 32 lags, with a peak search and a parabolic
divider.

<img src="runs/fbg_top_final.png" width="240" alt="fbg_top routed from d76be38 with the routed ECO of d983809: four partitions in two columns, the band along the north edge">

The specification is in doc/: `plan.rst` (architecture, floorplan, clocking,
budgets), `interface.rst` (ports, registers and behaviour of both levels),
`budgets.rst` (port budgets), `design_review.rst` (review findings and their
tests) and `integration.rst` (notes for chip integration).

## Status

**Release 1.0 is commit `01ee022`.** The top's RTL has changed since (RTL
freeze, below). `6fe3bb6` mended six faults seen at its ports and `dc03a7e`
rewrote one expression with the same logic (runs/fbg_top_port_faults.rst).
`d76be38` holds each channel's first three gate-table words for the sweep,
so that gates left unopened no longer delay the legal gates of the next
pulse (runs/fbg_top_start_words.rst). The partition and its edge-lag ECO are
unchanged.

**The top laid out from `d76be38`, with the routed ECO of `d983809`.** The
top was laid out from synthesis with the top flow of `7feb58b`
(runs/fbg_top_start_words.rst). `d983809` changed only the top's routed ECO:
a diode beside each gate that breaks the antenna limits when the
partitions' input pins are off their nets, and the lower clock repeater
bound for every clock pin whose driver has no larger size. The top was
redone from that stage on the routed database of the same build (trial t60,
8 threads); the partition's routed ECO, run again with the new scripts,
gave the same database byte for byte. `make signoff` then ran in that
worktree at `d983809` from 00:51 UTC on 2026-12-30, with every level's
stages up to date (runs/fbg_top_partition_inputs.rst). What it gave:

- `fbg_fiber` SIGNOFF PASS (30 checks) and `fbg_fiber_eco` SIGNOFF PASS
  (31 checks).
- `fbg_top_eco` SIGNOFF PASS, 31 checks, frozen and record included: setup
  +0.258 ns, hold +0.088 ns, 631,574 um2 of cells, 138.35 mW, 20,924
  synthesized cells.
- `fbg_top` SIGNOFF PASS, 30 checks, record included: setup +0.258 ns,
  hold +0.088 ns, 138.31 mW. Its sign-off in the invocation was killed at
  01:11 UTC by the machine's out-of-memory guard during its DRC, which ran
  beside the partitions' sign-off runs and the strict antenna checks (25
  checks had passed, none had failed); this result is from the run started
  again alone at 02:37 after the invocation ended (03:38), followed by flat
  timing, the IR drop sum and the hand-off views.
- Own checks that pass: four-state reset, sample latency, scan shift through
  every chain, layout geometry and BIST timing of both levels, before and
  after the ECO; the strict antenna ratios of both levels' GDS, before and
  after the ECO (no marker in 31 rules); the partition's clock trees; the
  unchanged top database after the ECO; flat timing of both
  levels in all four sessions, before and after the ECO (+0.258 ns setup,
  +0.077 ns hold); the IR drop of both levels added, before and after the
  ECO (0.409% VDD, 0.370% VSS).
- Own check that misses, under a row in `signoff/pending`: the top's clock
  tree at the slow corner, clk skew at the registers 0.650 ns against the
  plan's 0.60 (typical 0.440 ns and fast 0.315 ns pass; tree pin slew 0.170,
  0.124 and 0.099 ns pass, where the run of `d76be38` read 0.153 ns at the
  typical corner). The 13 latest registers hang behind the repeater that
  the ECO put on the east trunk. Sign-off's clock check passes.

The design is therefore not signed off in full: all four levels pass the sign-off command, and one own
check of the top misses. The top has no functional or metal-only ECO
script: each RTL change was laid out again from synthesis, and the only
ECO in the tree is the partition's edge-lag ECO. The picture above is the
final database of this run (runs/fbg_top_placed.png is still the clean run
of `8422810`'s placement).

Earlier runs, from release 1.0 to the clean run of `8422810` (SIGNOFF PASS
at all four levels on the RTL before the port-fault repair) and the attempts
after it, are in runs/release_1_0.rst and runs/trials_after_release.rst.
The top laid out from `6fe3bb6`, the clean run of `f605ec9` (SIGNOFF FAIL on
typical-corner clock slew) and trial t52 with `7feb58b`'s flow (SIGNOFF PASS
at both assemblies on that RTL) are in runs/fbg_top_port_faults.rst and
runs/top_sign_off_7feb58b.rst. The layout of `d76be38` before the routed ECO
of `d983809` (both assemblies SIGNOFF PASS; the own clock check at the
typical corner and the strict antenna check missed) is in
runs/fbg_top_start_words.rst. The target table below names each run.

Release 1.0's results:

- Signed off: the partition `fbg_fiber` (SIGNOFF PASS, 30 checks) and the
  partition after the edge-lag ECO (`fbg_fiber_eco`, SIGNOFF PASS, 31
  checks).
- Not signed off: the top `fbg_top`, SIGNOFF OPEN with 27 checks passed. It
  meets setup and hold at every corner and passes DRC, LVS, IR drop,
  equivalence, gate-level simulation, the bench, its coverage and mutants.
  Open, each under a row in `signoff/pending`: slew and capacitance of long
  nets at the slow corner, clock-pin slew at the typical corner and one
  antenna net (the antenna rows have since been removed, since top-18 has no
  antenna miss).
- Not signed off: the assembly with the ECO partition (`fbg_top_eco`),
  SIGNOFF OPEN with 27 checks passed: the top's own open items, and the
  frozen check, which the sign-off command cannot run on an unchanged top
  (a 'tool:' row; `make eco-top-unchanged` passes in its place).
- Own checks that pass at both levels, before and after the ECO: scan shift
  through every chain, four-state reset, sample latency, flat timing across
  both levels, the IR drop of both levels, and the partition's clock tree
  and BIST timing. Own checks that miss: the top's clock tree, the layout
  check (one top wire over a partition's edge), the strict antenna ratios of
  both levels, and the top's BIST hold at the fast corner (Open items).

## Targets and measured results

Figures come from the runs and commits named. Sign-off figures are the
sign-off command's, on extracted parasitics with the corner's maximum or
minimum RC. All of them rest on the kit's SRAM Liberty views.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| `make signoff` of `d983809`: the top of `d76be38` redone from its routed ECO | SIGNOFF PASS at every level; every own check passes | `fbg_fiber` SIGNOFF PASS (30 checks), `fbg_fiber_eco` (31), `fbg_top` (30, record included; its run in the invocation killed by the out-of-memory guard and run again alone), `fbg_top_eco` (31, frozen and record included); own checks pass but the top's clock tree (slow-corner skew) | trial t60 and its `make signoff` (runs/fbg_top_partition_inputs.rst) | `d983809` |
| Top setup, func slow; hold, fast; `d983809` | >= 0 | +0.258 ns and +0.088 ns (sign-off of the assembly); flat timing of both levels +0.258 ns and +0.077 ns, all 4 sessions met | `make signoff` of `d983809` | `d983809` |
| Top clock tree, own check, `d983809` | skew <= 0.60, 0.60 and 0.35 ns; pin slew <= 0.22, 0.15 and 0.15 ns (slow, typical, fast) | skew 0.650 (miss), 0.440 and 0.315 ns; pin slew 0.170, 0.124 and 0.099 ns | `check-clock`, `make signoff` of `d983809` | `d983809` |
| Strict antenna ratio, `d983809` | <= 200 | no marker in 31 rules in either level's GDS, before and after the ECO | `make signoff` of `d983809` | `d983809` |
| Static IR drop, both levels added, before and after the ECO, `d983809` | <= 3% per rail | VDD 4.911 mV (0.409%), VSS 4.444 mV (0.370%) | `make signoff` of `d983809` | `d983809` |
| One `make signoff` of the top laid out from `d76be38` | SIGNOFF PASS at every level; every own check passes | `fbg_fiber` SIGNOFF PASS (30 checks), `fbg_fiber_eco` (31), `fbg_top` (30, record included), `fbg_top_eco` (31); own checks pass but the top's clock tree (typical) and the top's strict antenna, before and after the ECO | clean run of `d76be38`, restarted once in the same build (runs/fbg_top_start_words.rst) | `d76be38`, `9390aa1` |
| Top setup, func slow; hold, fast; `d76be38` | >= 0 | +0.257 ns and +0.089 ns (sign-off); flat timing of both levels +0.257 ns and +0.077 ns, all 4 sessions met | clean run of `d76be38` | `d76be38` |
| Top clock tree, own check, `d76be38` | skew <= 0.60, 0.60 and 0.35 ns; pin slew <= 0.22, 0.15 and 0.15 ns (slow, typical, fast) | skew 0.544, 0.408 and 0.298 ns; pin slew 0.197, 0.153 (miss, at `clk_trunk_east_4/A`) and 0.126 ns | `check-clock`, clean run of `d76be38` | `d76be38` |
| Strict antenna ratio, top, `d76be38` | <= 200 | 24 markers at one gate, worst 254.9 (pending row), the same after the ECO; the partition's GDS: none | `make signoff`, clean run of `d76be38` | `d76be38` |
| Static IR drop, both levels added, `d76be38` | <= 3% per rail | VDD 4.903 mV (0.409%), VSS 4.682 mV (0.390%) | `make signoff`, clean run of `d76be38` | `d76be38` |
| Legal gates behind a pulse that left gates unopened | exact and valid | the eight `stale_*` cases pass (16 to 80 wrong words each on the RTL before) | bench run `r7,gate_order` | `d76be38`, `a46853d` |
| Top sign-off of the repaired RTL, run by check | SIGNOFF PASS | not one SIGNOFF PASS: the whole run passed 26 checks (DRC killed for memory, LVS and levels waiting for the partition, record of the earlier RTL); by check afterwards power 137.79 mW, IR drop, DRC (3 of 3), LVS (12 of 12) and levels pass; record not judged alone | top laid out from `6fe3bb6` (runs/fbg_top_port_faults.rst) | `6fe3bb6`, `dc03a7e` |
| Assembly with the ECO partition, repaired top | SIGNOFF PASS | not signed off: equivalence, frozen, slack, clocks, electrical, levels and record pass by check; bench, DRC, LVS, gate-level simulation and the rest not run | the same build | `dc03a7e` |
| Top setup, func slow; hold, fast; repaired top | >= 0 | +0.250 ns and +0.069 ns (sign-off); flat timing of both levels in all 4 sessions met | the same build | `6fe3bb6` |
| Top clock tree, own check, repaired top | skew <= 0.60, 0.60 and 0.35 ns; pin slew <= 0.22, 0.15 and 0.15 ns (slow, typical, fast) | skew 0.449, 0.395 and 0.327 ns; pin slew 0.178, 0.135 and 0.110 ns | `check-clock`, the same build | `6fe3bb6` |
| Strict antenna ratio, repaired top | <= 200 | 10 markers at 1 gate, worst 224.0, inside the result buffer's SRAM (pending row); the partition's GDS: none | `make check-antenna`, the same build | `6fe3bb6` |
| Gate table read while the sequencer runs | within one pulse period for a reader cycle; PERIOD + 13 cycles at the ports | 68 cycles at PERIOD 64 (limit 77), 62 after an `axi_rst_n` pulse | bench run `r3,gate_read` | `6fe3bb6` |
| One `make signoff` from a clean checkout of the last flow commit | one invocation; SIGNOFF PASS at every level; every own check passes | one invocation, 17:43 to 21:11 UTC; SIGNOFF PASS at `fbg_fiber` (30 checks), `fbg_fiber_eco` (31), `fbg_top` (30) and `fbg_top_eco` (31); every own check passes but the top's strict antenna check | clean run of `8422810` (runs/trials_after_release.rst) | `8422810` |
| Top setup, func slow; hold, fast; last clean run | >= 0 | +0.345 ns and +0.086 ns (sign-off, runs/fbg_top_signoff_final.rst); flat timing of both levels +0.345 ns and +0.077 ns, all 4 sessions met | clean run of `8422810` | `8422810` |
| Top clock tree, own check, last clean run | skew <= 0.60 ns slow, 0.35 ns fast; pin slew <= 0.22 and 0.15 ns | skew 0.397 and 0.269 ns; pin slew 0.160 and 0.103 ns; partitions' pins within 0.035 to 0.131 ns of their alignment | `check-clock`, clean run of `8422810` | `8422810` |
| Strict antenna ratio, top, last clean run | <= 200 | 74 markers at 4 gates, worst 298.7 (pending row); the partition's GDS: none | `make signoff`, clean run of `8422810` | `8422810` |
| One `make signoff` from a clean checkout of `0a81eb2` (diodes fixed at pins; flow since taken back) | one invocation; SIGNOFF PASS at every level | `fbg_fiber` SIGNOFF PASS (30 checks; setup +1.288 ns, hold +0.056 ns), `fbg_fiber_eco` SIGNOFF PASS (31); `fbg_top` SIGNOFF FAIL, 28 passed (setup +0.468 ns, hold +0.071 ns, 134.18 mW), failed on clocks (3 pins at 151.68 ps typical against 150) and record (setup above the recorded bound); `fbg_top_eco` SIGNOFF FAIL, 29 passed, on the same two; flat timing, IR drop (0.347%, 0.335%), clock trees, BIST, scan, layout, reset and latency pass | clean run of `0a81eb2` (runs/trials_after_release.rst) | `0a81eb2` |
| Strict antenna ratio, top, clean run of `0a81eb2` | <= 200 | 10 markers at 1 gate, worst 223.4 (inside the gate table's SRAM, under its pins A_ADDR[2..3] and A_BIST_ADDR[2..3]); the partition's GDS: none | `make signoff`, clean run of `0a81eb2` | `0a81eb2` |
| One `make signoff` from a clean checkout of `6387450` (SRAM address buffers; flow since taken back) | one invocation; SIGNOFF PASS at every level | stopped at 05:55 UTC after the top's own clock check missed at the typical corner (0.172 ns against 0.150); `fbg_fiber` SIGNOFF PASS (30 checks), `fbg_fiber_eco` SIGNOFF PASS (31); the top's flow ended at setup +0.197 ns, hold +0.053 ns | clean run of `6387450` (runs/trials_after_release.rst) | `6387450`, `7b26e51` |
| Strict antenna ratio, top, `6387450`'s flow | <= 200 | no marker in 31 rules | `tests/check_antenna.py` on trial t49, whose stages equal that clean run's | `6387450` |
| Top clock tree, own check, `261c5b3`'s touch-up on t49's routed ECO | pin slew <= 0.22, 0.15 and 0.15 ns slow, typical and fast | 0.169, 0.137 and 0.115 ns; skew 0.243, 0.197 and 0.159 ns | `check-clock` on trial t50 | `261c5b3` |
| `make signoff` of `261c5b3` on the clean run of `6387450`'s build, redone from the routed ECO on | SIGNOFF PASS at every level; every own check passes | `fbg_fiber` SIGNOFF PASS (30 checks), `fbg_fiber_eco` SIGNOFF PASS (31); `fbg_top` SIGNOFF FAIL, 28 passed (setup +0.213 ns, hold +0.100 ns, 135.63 mW; record passes), on clocks (5 of 3,357 register clock pins at 213.09 ps typical against 150) and electrical (`u_result_collect/place15353/X` 626.4 fF against 600, slow); `fbg_top_eco` SIGNOFF FAIL, 29 passed, on the same two; strict antenna: no marker at either level, before or after the ECO; own top clock check misses at every corner (0.254, 0.213, 0.183 ns) | runs/trials_after_release.rst | `261c5b3` |
| Own clock check at the typical corner, on the clean run of `8422810`'s final databases | pin slew <= 0.15 ns | the top 0.125 ns, the partition 0.088 ns, the partition after the ECO 0.088 ns | `check-clock` | `cb4914f` |
| Static IR drop, both levels added, last clean run | <= 3% per rail | VDD 4.367 mV (0.364%), VSS 4.085 mV (0.340%) | `make signoff`, clean run of `8422810` | `8422810` |
| Partition sign-off with a diode at each gate of its input ports | SIGNOFF PASS | SIGNOFF PASS, 30 checks (ECO partition 31); setup +1.328 ns, hold +0.065 ns, 26.93 mW; 231 input diodes | clean runs of `b773776` and `8422810` | `b773776` |
| One `make signoff` from a clean checkout of `b773776` | one invocation | stopped at 19:14 in its assembly's sign-off; `fbg_fiber`, `fbg_fiber_eco` and `fbg_top` SIGNOFF PASS (top setup +0.298 ns, hold +0.047 ns); own clock check missed on pin slew (0.511 ns at a diode left on the gated clock's old net); strict antenna 74 markers at 4 gates | clean run of `b773776` (runs/trials_after_release.rst) | `b773776` |
| One `make signoff` from a clean checkout | one invocation | ran to its end in 298 minutes; every sign-off figure equal to the runs named below; failed on seven own-check steps (Open items) | release run (runs/release_1_0.rst) | `01ee022` |
| One `make signoff` from a clean checkout, after the release | one invocation | every step started and ended in one invocation (02:32 to 06:13 UTC); `fbg_fiber` and `fbg_fiber_eco` SIGNOFF PASS (30 and 31 checks); the top's sign-off killed by the out-of-memory guard with trials beside it, the assembly's stopped by hand; flat timing, scan shift, BIST timing, layout geometry, reset and latency checks pass; the top's clock tree and strict antenna miss | clean run (runs/trials_after_release.rst) | `6911119` |
| One `make signoff` from a clean checkout | one invocation; SIGNOFF PASS at every level; every own check passes | one invocation; `fbg_fiber` SIGNOFF PASS (30 checks), `fbg_fiber_eco` SIGNOFF PASS (31), `fbg_top` SIGNOFF PASS (30); `fbg_top_eco` SIGNOFF FAIL, 30 passed, only on record (release 1.0's figures in runs/signoff.csv, since renewed); every own check passes but the top's clock tree and the top's strict antenna check | clean run of `57f1575` (runs/trials_after_release.rst) | `57f1575` |
| Top setup, func slow; hold, fast; clean run of `57f1575` | >= 0 | +0.141 ns and +0.055 ns (sign-off); flat timing of both levels the same | clean run of `57f1575` | `57f1575` |
| Top clock tree, own check, clean run of `57f1575` | skew <= 0.60 ns slow, 0.35 ns fast | 0.629 ns (miss) and 0.347 ns; pin slew 0.188 ns; the 35 registers behind the gated clock's east tap late | `check-clock`, clean run of `57f1575` | `57f1575` |
| Top clock tree, own check, `ac49073`'s ECO on the clean run of `57f1575`'s routes | skew <= 0.60 ns slow, 0.35 ns fast; pin slew <= 0.22 and 0.15 ns | skew 0.213 and 0.155 ns; pin slew 0.188 and 0.109 ns; partitions' pins within 0.010 to 0.123 ns of their alignment | `check-clock` on trial top-45 | `ac49073` |
| Top sign-off's layout and timing groups, `ac49073`'s ECO on the clean run of `57f1575`'s routes | pass | 15 of 15 (slack, clocks, electrical, antenna, routing, equivalence and the rest; not DRC, LVS, gate-level simulation or power); setup +0.108 ns, hold +0.082 ns | `signoff run --only` on trial top-45 | `ac49073` |
| Strict antenna ratio, top, clean run of `57f1575` | <= 200 | 8 markers at one gate, worst 232.7: the hold delay cell behind `u_fiber0`'s pin `feed_sum[2]`; the partition's own GDS: none | `make signoff`, clean run of `57f1575` | `57f1575` |
| Top sign-off, `57f1575`'s routed ECO on top-38's routes | SIGNOFF PASS | SIGNOFF PASS, 30 checks; setup +0.422 ns, hold +0.071 ns, 135.6 mW; no slew, capacitance or fanout pin over | `signoff run` on trial top-40 (runs/trials_after_release.rst) | `57f1575` |
| Top clock tree, own check, `57f1575`'s ECO on top-38's routes | skew <= 0.60 ns slow, 0.35 ns fast; pin slew <= 0.22 and 0.15 ns | skew 0.408 and 0.213 ns; pin slew 0.191 and 0.126 ns; partitions' pins within 0.029 to 0.141 ns of their alignment; axi_clk within 0.158 ns | `check-clock` on top-40 | `57f1575` |
| BIST timing, layout geometry and scan shift at the top, `57f1575`'s ECO on top-38's routes | pass | pass; BIST hold +0.224 ns slow, +0.109 ns fast; all 20 chains | top-40 | `57f1575` |
| Top sign-off, `0430507`'s routed ECO on a clean checkout's routes | SIGNOFF PASS | SIGNOFF FAIL, 29 passed, failed only on the two pending rows for slew and capacitance, with nothing under them (removed since); DRC, LVS, slack, clocks, antenna, gate-level simulation (24 of 24), IR drop, mutants and record pass | `signoff run` on top-38 (runs/trials_after_release.rst) | `0430507` |
| Top slew, capacitance and fanout, every corner and mode, `0430507` | none over | none over (19 of 19 items; top-36, the previous commit's ECO: 2 slew pins at 2.601 ns, 3 capacitance pins up to 644.6 fF) | top-38 | `0430507` |
| Top setup, func slow; hold, fast; `0430507` | >= 0 | +0.181 ns and +0.101 ns (runs/fbg_top_signoff38.rst) | top-38 | `0430507` |
| Flat timing, both levels, clean run | >= 0 | func slow setup +0.222 ns, fast hold +0.071 ns; all 4 sessions met | `make signoff`, clean run | `6911119` |
| Top clock skew at the registers, own check, `0430507` | <= 0.60 ns slow, 0.35 ns fast | 0.956 and 0.551 ns; pin slew 0.469 ns against 0.22 (trial top-37, not committed: 0.640 and 0.350 ns on its routed database) | `check-clock` on top-38 | `0430507` |
| Strict antenna ratio, top, `57f1575`'s ECO on top-38's routes | <= 200 | 42 markers, worst 328.8 (top-41, with a last round 40% lower, not committed: 18, worst 214.8; the partition: none) | `tests/check_antenna.py` on top-40 | `57f1575` |
| Strict antenna ratio, top, `0430507` | <= 200 | 52 markers, worst 328.8 (the clean run: 50; the partition: none) | `tests/check_antenna.py` on top-38 | `0430507` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | full run of fiber-10 (runs/fbg_fiber_memory_clear.rst) | `d37edd9` |
| Partition sign-off, release run | SIGNOFF PASS | SIGNOFF PASS, 30 checks, the same figures | `make signoff`, release run | `01ee022` |
| Partition setup, func slow | >= 0 | +1.283 ns | fiber-10 | `d37edd9` |
| Partition hold, fast | >= 0 | +0.064 ns | fiber-10 | `d37edd9` |
| Partition DRC and LVS | clean | clean | fiber-10 | `d37edd9` |
| Partition static IR drop | <= 1.5% per rail | VDD 0.075%, VSS 0.056% at 26.9 mW | fiber-10 | `d37edd9` |
| Partition outline | at most 3,148,476 um2 | 1,630 x 1,931.58 um, 3,148,475 um2 | fiber-10 | `d37edd9` |
| Partition utilization after scan | 52% | 51.9% (523,623 um2 over 1,008,475 um2) | `make check-layout` on fiber-10 | `d37edd9` |
| SRAM clock lead, slow and fast | >= 1.0 and 0.45 ns | 1.955 and 0.797 ns | `check-clock` on fiber-10 | `d37edd9` |
| ECO partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | full run of fiber-eco-1 (runs/fbg_fiber_edge_lag.rst) | `ba47242` |
| ECO partition sign-off, release run | SIGNOFF PASS | SIGNOFF PASS, 31 checks, the same figures | `make signoff`, release run | `01ee022` |
| ECO changed instances | under 2% (800) | 21 added, 0 removed or resized, of 40,050 | fiber-eco-1 | `ba47242` |
| ECO setup and hold | >= 0 | +1.283 ns and +0.064 ns | fiber-eco-1 | `ba47242` |
| Top with the ECO partition, sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 passed: electrical, clocks, antenna (the top's, pending) and frozen (a tool limit, below) open; DRC, LVS, gatesim, levels and the rest pass | `make signoff`, release run | `01ee022` |
| Flat timing with the ECO partition | >= 0 | func slow setup +0.175 ns, fast hold +0.041 ns; shift met (4 of 4 sessions) | `make eco-flat-timing` | `75f68b3` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 passed: electrical, clocks and antenna open under pending rows (top-16 itself: SIGNOFF FAIL, also on gatesim, runs/fbg_top_signoff16.rst) | `make signoff`, release run (runs/release_1_0.rst) | `01ee022` |
| Top setup, func slow | >= 0 | +0.228 ns (top-14: -0.086) | top-16 | `f856f92` |
| Top hold, fast | >= 0 | +0.041 ns (top-14: -0.0003) | top-16 | `f856f92` |
| Top DRC and LVS | clean | clean (partitions and SRAMs as black boxes) | top-16 | `f856f92` |
| Top slew and capacitance, slow | none over | 21 and 22 pins over (worst 2.933 ns against 2.507, 463.9 fF against 300) | top-16 | `f856f92` |
| Top clock-pin slew, typical | <= 150 ps | 277 ps on 23 of 3,357 pins | top-16 | `f856f92` |
| Static IR drop, both levels added | <= 3% per rail | VDD 0.440%, VSS 0.440% (5.28 mV) at 143.5 mW | `make ir-sum` on top-16 and fiber-10 | `d04b0dd` |
| Flat timing, both levels | >= 0 | func slow setup +0.175 ns, fast hold +0.041 ns; shift met (4 of 4 sessions) | `make flat-timing` on top-16 and fiber-10 | `d04b0dd` |
| Top clock skew at the registers, slow | <= 0.60 ns (own bound) | 0.788 ns | `check-clock` on top-16 | `f856f92` |
| Scan shift, every chain | pass | 4 x 1,086 in fbg_fiber; 1,073, 1,073, 1,072, 139 and 16 x 1,086 at the top | `make scan-shift` on fiber-10 and top-16 | `d04b0dd` |
| BIST timing at 50 ns | >= 0 at both corners | partition passes; top misses hold on 2 pins at the fast corner by up to 0.043 ns | `make bist-timing bist-timing-top` on fiber-10 and top-16 | `f856f92` |
| Strict antenna ratio | <= 200 | partition 38 markers, worst 214.5; top 92 markers, worst 338.4 | `make signoff`, release run | `01ee022` |
| Strict antenna ratio, partition | <= 200 | no marker (fiber-12, 20% margin: 28, worst 214.5) | `tests/check_antenna.py` on fiber-13 (runs/trials_after_release.rst) | `71d65ba` |
| Partition sign-off with the 40% antenna margin | SIGNOFF PASS | SIGNOFF PASS, 30 checks; setup +1.191 ns, hold +0.065 ns; 813 diodes (442 in fiber-10) | `signoff run` on fiber-13 | `71d65ba` |
| Top sign-off with the clock trunk | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed; open: electrical (slew 9 pins, worst 3.384 ns; capacitance 3 pins, 625.1 fF against 600) and clocks (typical clock-pin slew 251 ps on 23 pins); failed: antenna (no miss under its row), DRC (KLayout killed, no result), LVS, levels and record (the trial's folder, runs/trials_after_release.rst) | `signoff run` on trial top-18 | `077c971` |
| BIST timing at the top with the clock trunk | >= 0 at both corners | pass; fast hold +0.095 ns | `make bist-timing-top` on top-18 | `077c971` |
| Top sign-off, `a0ba7a9`'s top flow from a clean checkout | SIGNOFF PASS | SIGNOFF FAIL, 28 passed: electrical (2 slew pins, worst 3.353 ns; 2 SRAM output pins, 72.88 fF against 64; now under pending rows) and record (release 1.0's figures, renewed since) fail; antenna, slack, clocks, gate-level simulation, routing, DRC, LVS and IR drop pass | `signoff run` on top-33 (runs/trials_after_release.rst) | `558c2e5` |
| Top sign-off, `558c2e5`'s routed ECO on top-29's routes | SIGNOFF PASS | SIGNOFF FAIL, 28 passed: clocks (one port register 0.512 ns from the mean against 0.5) and record (release 1.0's figures) fail; antenna, electrical, slack, gate-level simulation, routing, DRC, LVS, IR drop and mutants pass | `signoff run` on trial top-35 (runs/trials_after_release.rst) | `558c2e5` |
| Top slew, capacitance and fanout, every corner and mode | none over | none over (sign-off's electrical check, 19 of 19; top-31: 1 slew and 4 capacitance pins) | top-35 | `558c2e5` |
| Top setup, func slow; hold, fast | >= 0 | +0.310 ns and +0.098 ns (runs/fbg_top_signoff35.rst) | top-35 | `558c2e5` |
| Top antenna, sign-off's check | no net over | none (top-32 with three rounds: 1 net, 219.8) | top-35 | `558c2e5` |
| Top gate-level simulation | every run passes | 24 of 24 (top-31, before `0437870`: 12 of 24) | top-35 | `558c2e5` |
| Top port registers' clock arrival, slow | within 0.5 ns of the mean | 0.512 ns at `u_result_collect/mem_din[56]` (pending row) | top-35 | `558c2e5` |
| Top clock skew at the registers, own check | <= 0.60 ns slow, 0.35 ns fast | 0.798 and 0.470 ns; pin slew 0.363 ns against 0.22 | `check-clock` on top-35 | `558c2e5` |
| BIST timing at the top | >= 0 at both corners | pass; hold +0.067 ns fast, +0.165 ns slow | `make bist-timing-top` on top-35 | `558c2e5` |
| Layout geometry at the top | pass | pass (release 1.0: one wire over a partition's edge) | `make check-layout` on top-31, top-32 and top-35 | `558c2e5` |
| Strict antenna ratio, top | <= 200 | top-32: 136 markers on 14 gates, worst 246.4; top-35: 84 markers on 9 gates, worst 246.4 (3 inside the result buffer's SRAM, 1 top cell, 5 inside partitions of fiber-12's build) | `tests/check_antenna.py` on top-32 and top-35 | `558c2e5` |
| Routed ECO of the top | one stage | 685 to 748 nets routed again, 36 to 60 minutes (top-29: 12,801 nets, stopped after two hours) | top-30 to top-35 | `558c2e5` |
| Partition sign-off with the changed collision check | SIGNOFF PASS | SIGNOFF PASS, 30 checks, on fiber-12's build and on the partition built in a clean checkout of `3e8079f` | `signoff run` in top-35's folder and in top-33's | `0437870` |
| Correlation throughput | <= 544 cycles a grating | 512 (LANES = 4) | fbg_fiber bench, run workload | `be391b2` |
| Sample latency | <= 6 cycles | 5 cycles to every partition | `make sample-latency` | `214e1d0` |
| Benches | every run passes | fbg_fiber 12 of 12; fbg_top 12 of 12 runs, which hold 19 tests | `signoff run --only bench` | `a46853d` |
| Coverage, lines and branches | 90% each | fbg_fiber 100% and 100% (`012e6cb`); fbg_top 99.3% and 97.7% | `make coverage`; the top's sign-off of `d76be38`'s layout | `012e6cb`, `d76be38` |
| Mutants | 85% and 70% | fbg_fiber 29 of 30 and 19 of 20 (`012e6cb`); fbg_top 26 of 30 and the control set passes | `signoff run --only mutants`, and the top's sign-off of `d76be38`'s layout | `35b1343`, `d76be38` |

## RTL freeze

The RTL was frozen at commit `0185e44`. From then on an RTL change needs a
reason from a report, a review or a failing test. Changes since the freeze:

| Change | Reason | Files | Commit |
|---|---|---|---|
| Every spectrum point starts each sweep at 0: the correlation writes 0 to each word after its last read, and the partition clears its four SRAMs in 2,048 cycles after reset, with `ctl_ready` low until then | gate-level run mix of the top: gratings whose gates never open returned the spectrum memory's earlier content; the new fiber bench runs `unopened` and `reset` from random SRAM content fail on the frozen RTL | rtl/fiber/spectrum_mem.sv, corr_lanes.sv, fiber_ctrl.sv, fbg_fiber.sv | `be391b2` |
| The spectrum memory's collision check, which is not synthesized, starts at the first reset | the top's gate-level runs start from random register states, and the check fired at 18 ns, before any reset | rtl/fiber/spectrum_mem.sv | `d04b0dd` |
| The same check takes a reset as rst_n low on two edges in a row | the top's gate-level run with the random start values of seed 1 (trial top-31) fired it at 29 ns in every test: the top's reset relay, a register without reset, passed one low edge of the synchronizer's random state to the partitions and then two high ones before the reset reached them | rtl/fiber/spectrum_mem.sv | `0437870` |
| The gate reader holds each channel's first word for the sweep and serves channels with room in turn; a table read waits at most one pulse period; words of a pulse with unopened gates are dropped at the trigger; a sweep whose prime ends with `CTRL.run` at 0 fires no trigger, and `ctl_start` follows the first trigger; a write is carried out while the previous response waits, with one response queued; BIST read-back of SRAMs 16 and 17 at T+5 | faults seen at the top's ports: dense legal gates starved a channel, gate 0 opened late after unopened gates, a table read waited for the sweep end, a read overtook a write accepted with it, SRAMs 16 and 17 read back at T+2, and a stop answered before a first trigger did not stop it; bench runs `dense`, `gate_order`, `gate_read`, `write_read`, `bist_latency` and `run_stop` fail on the earlier RTL and pass on this one (runs/fbg_top_port_faults.rst) | rtl/top/gate_reader.sv, gate_unit.sv, pulse_seq.sv, axil_port.sv, mbist_port.sv, fbg_top.sv | `6fe3bb6` |
| The gate reader holds each channel's first three words (gratings 0 to 11) for the sweep instead of one, and a channel whose gate unit has left the fetcher's pulse reads word 3 of the new pulse in the same cycle | gates left unopened filled a channel's queue until the trigger, and legal gratings 4 and up of the next pulse opened late on up to four channels, wrong and invalid; the eight `stale_*` cases of bench run `gate_order` fail on the earlier RTL and pass on this one (runs/fbg_top_start_words.rst) | rtl/top/gate_reader.sv, gate_unit.sv, fbg_top.sv | `d76be38` |

The edge-lag ECO is not an RTL change of the frozen design: it is kept as a
patch in eco/ that `make eco-sources` applies to a copy.

## Edge-lag ECO

A peak on lag 0 or 31 was interpolated against a neighbour outside the
correlation window. The partition now flags such a grating in result bit [1]
and reports its integer lag with a fraction of 0. The change is
`eco/edge_lag.patch`, which `make eco-sources` applies to a copy of rtl/ and
tb/; `make eco` takes the signed-off partition's routed database through
`flow/fbg_fiber_eco/edge_lag.tcl` into build/fbg_fiber_eco/, and `make
eco-assembly` streams the unchanged top with it and writes the top's views
again. The directed bench runs at lags 0 and 31 fail on the frozen RTL and
pass on the patched one; the workload still takes 512 cycles a grating.

The top was not changed, and it sets bits [1:0] of every word on `m_axis_`
to 0, so on the stream a flagged grating shows as lag 0 or 31 with frac 0
and bit [1] reads 0 (doc/integration.rst, Edge-lag ECO).

## Open items and known weaknesses

Each sign-off miss has a row in `signoff/pending` with its figure. Besides
those:

- A check that the project writes failed on the repaired RTL before it was
  mended: the four-state reset check could not compile the gate reader under
  Icarus Verilog (a part-select under a loop index), which `dc03a7e` rewrote
  with the same logic.
- The clock tree's margins are thin: on the top laid out from `d76be38`
  with the routed ECO of `d983809`, skew 0.650 ns against 0.60 at the slow
  corner (the pending row) and typical pin slew 0.124 ns against 0.150;
  without that ECO's trunk repeater, skew 0.544 ns and typical pin slew
  0.153 ns. Antenna rounds run after the clock repair and can load clock
  nets (trial top-41: one clock pin at 0.228 ns with a diode of a
  last round on its net). The routed ECO's clock repair depends on where
  the placement leaves the leaves; its history is in
  runs/trials_after_release.rst and runs/top_sign_off_7feb58b.rst.
- The top's timing-driven placement can leave long nets zigzagging between
  the west and east spines: in the run of `d76be38` the path from
  `u_fiber3/cfg_rdata[12]` crossed the die three times and read -3.002 ns
  after the tree. The repair at global route mended it (+0.072 ns), but the
  flow has no step that prevents it.
- The flow does not repeat exactly every time: with the same inputs and 8
  threads the partition's tree-stage database differs between clean runs
  (detailed placement mirrored 19,115 or 19,116 cells); from global route
  on, the clean runs of `b773776` and `8422810` have the same databases
  byte for byte, while those of `6911119` and `57f1575` differ.
- Run time: in the clean run of `8422810` the partition from synthesis to
  GDS took 27 minutes and the top from floorplan to GDS 64 minutes (18:12
  to 19:16; the detailed route 30, the routed ECO 10 and its touch-up 7);
  the top's sign-off took 51 minutes, most of it
  DRC (3,060 s), and the whole run 3 hours 28 minutes. The top's and the assembly's
  sign-off runs go one after the other, since each takes about 18 GB of
  memory at its peak: run side by side in the run of `261c5b3`, with the
  strict antenna checks and scan shift beside them, the machine had 44.5
  GB of its 48 in use at the peak.
- Mutant survivors: in fbg_fiber `acc_engine` lines 155 and 186; at the top
  (26 of 30 and the control set caught, on `35b1343` and in the top's sign-off of `d76be38`'s layout) the partition's BIST
  address bit 7, which no test can see since BIST contents are cleared
  before functional use, and survivors argued equivalent to the design:
  ctl_busy and feed_in ack without reset, the pulse_seq latch gate's clock,
  pulse_next_end without reset, the gate unit's epoch reset to another value
  or not reset (epochs are only compared with the reader's, which follows
  the unit's at the prime), ctl_count loaded every cycle (count_last holds
  for the sweep and the partition reads it with ctl_start), and the
  correlation accumulator loaded during a pause. None of these arguments is
  a proof.
- The bench case `limits_edge` compares late and truncated gates exactly,
  which the specification leaves open, so it is stricter than the
  specification.
- The ECO's bench checks bit [1] at the partition only; the top cannot see it.
- The sign-off command's frozen check refuses a start database equal to the
  final one, which is what an unchanged top is. The assembly's check now
  starts from the signed-off top's DEF, written from that database, which
  it accepts (6 of 6 items pass on release 1.0's assembly); `make
  eco-top-unchanged` (with its `-bad` target) still compares the assembly's
  copy of the top database with the signed-off one byte for byte.
- Gate-level simulation of the top failed in top-16's full run on the
  partition's collision check, which sampled before the first reset, and in
  top-31's with the random start values of one seed, where the top's reset
  relay passed one low edge of its random power-up state to the partitions
  before the reset. The check was changed both times (commits `d04b0dd` and
  `0437870`); top-32's gate-level simulation passes, 24 of 24.

The own checks that the sign-off command does not make stand in `make
signoff`: scan shift through every chain, four-state reset, sample latency,
layout geometry (utilization, channels, pin sides, layers, TopMetal2 spacing),
strict antenna ratios, flat timing across both levels in `sta`, the IR drop
of both levels added per rail, the BIST timing run and the clock trees of
both levels, and each again on the assembly with the ECO (tests/eco_checks.mk).
Each has a `-bad` target that shows it failing on a bad input.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: benches, coverage and mutants at both levels, the ECO partition's bench, the four-state reset and sample latency checks, the partition through global placement with its checks and `signoff run --early`, the top's synthesis with `signoff run --early`, the model self-tests and the cases against their generator. |
| `make bench`, `make mutants`, `make coverage` | `signoff run --only` on both levels. |
| `make cases` | Regenerates tests/cases/ from the model. |
| `make fiber`, `make top` | The partition to GDS with its views, and the top through placement. |
| `make routed`, `make handoff`, `make handoff-eco` | Both levels to GDS with their views, and the hand-off views of the frozen and the ECO assemblies in build/handoff/frozen and build/handoff/eco. |
| `make eco`, `make eco-assembly` | The edge-lag ECO on the signed-off partition, and the top streamed and timed with it. |
| `make signoff` | Every level to GDS, `signoff run` at both levels before and after the ECO and every own check, outside CI. Its steps run side by side where their inputs allow (`SIGNOFF_JOBS`, 6 by default), with their marks in build/signoff/steps; the two sign-off runs of the top run one after the other, since each needs over 18 GB at its peak. |
| `make scan-shift`, `make reset-xcheck`, `make sample-latency` | Own checks, each with a `-bad` target. |
| `make check-layout`, `make check-antenna`, `make flat-timing`, `make ir-sum`, `make bist-timing`, `make bist-timing-top` | Own sign-off checks, each with a `-bad` target. |
| `make early`, `make check-floorplan`, `make pictures` | Early sign-off runs, the floorplan and scan check, layout pictures. |

Build products go to build/, which you can make a link to a cache folder.
