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

<img src="runs/fbg_top_final.png" width="240" alt="fbg_top routed: four partitions in two columns, the band along the north edge">

The specification is in doc/: `plan.rst` (architecture, floorplan, clocking,
budgets), `interface.rst` (ports, registers and behaviour of both levels),
`budgets.rst` (port budgets), `design_review.rst` (review findings and their
tests) and `integration.rst` (notes for chip integration).

## Status

**Release 1.0 is commit `01ee022`.** `make signoff` ran once, in one
invocation, on a clean checkout of it with an empty build folder (02:54 to
07:52 UTC on 2026-12-26, 298 minutes, runs/release_1_0.rst), and every sign-off figure
it gave equals the one in the table below. The release is declared with the
misses below open; `signoff run --release`, whose bars allow nothing open,
was not run. The commits after it change the configuration (next
paragraph), add the typical-corner SPEF to the hand-off, and record the
release run and the trials.

**The last commit has not been through `make signoff`.** Its configuration
differs from the release's in the flow only (runs/trials_after_release.rst):
the partition repairs antennas on its routes against limits lowered 40%
(fiber-13: the strict antenna check passes with no marker, and `signoff
run` gives SIGNOFF PASS, 30 checks, setup +1.191 ns, hold +0.065 ns); its
abstract carries the gate area behind each input pin; the top takes the
clock trunk, routing obstructions over the partitions' open edge strips,
antenna repair against limits lowered 20% at global and detailed route, a
0.25 ns BIST hold margin and a relief buffer in the routed ECO, and a
repeater fixed at the crossing of the channels for each net between the
west and the east spine (`CROSSING_REPEATER`, flow/scripts/crossing.tcl).
Trial top-29 took the repeaters through detailed routing (with the routed
antenna margin at 0, which the configuration keeps at 20%): no slew miss
between the spines at the start of its routed ECO, and 10 on nets from the
band to the spines' feet and inside the band (worst 3.29 ns; top-23 without
them: 6, worst the net between the spines at 3.27 ns).

Trial top-23 took that top (without the crossing repeaters) through
detailed routing for the first time: 2 hours 9 minutes, 0 violations after
three antenna rounds (397, 110 and 31 diodes), setup +0.162 ns and hold
-0.189 ns on the extracted routes. Its routed ECO first stopped on a relief
buffer that lay on a partition (fixed by `2c7b076`); run again, its reroute
of the changed nets began at 61,562 violations and was at 634 after 1 hour
40 minutes of the ECO when this was committed. No top with this
configuration has a final database, a sign-off run or its own checks yet. At this pace one `make signoff` of the last commit would take
well over six hours (release 1.0: 298 minutes).

The sign-off command was run on trial top-18 (the trunk alone) after the
release run: SIGNOFF FAIL with 23 checks passed, slack and gate-level
simulation among them; open on 9 slew and 3 capacitance misses at the slow
corner (21 and 22 in the release) and 251 ps of typical clock-pin slew
(277 ps); failed on antenna (its pending row had no miss left), on DRC, on
LVS and levels, and on record (its figures differ from the release's). The
DRC and LVS failures come from the trial's folder, which held no sign-off
run of the partition: the command then kept the partitions' and SRAMs'
contents in the GDS it checked, and KLayout ran out of memory (34 GB).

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
| One `make signoff` from a clean checkout | one invocation | ran to its end in 298 minutes; every sign-off figure equal to the runs named below; failed on seven own-check steps (Open items) | release run (runs/release_1_0.rst) | `01ee022` |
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
| Correlation throughput | <= 544 cycles a grating | 512 (LANES = 4) | fbg_fiber bench, run workload | `be391b2` |
| Sample latency | <= 6 cycles | 5 cycles to every partition | `make sample-latency` | `214e1d0` |
| Benches | every run passes | fbg_fiber 12 of 12, fbg_top 12 of 12, both ECO benches 12 of 12 | `make bench`, ECO configurations | `1a1c27e` |
| Coverage, lines and branches | 90% each | fbg_fiber 100% and 100%, fbg_top 99.1% and 97.1% | `make coverage` | `012e6cb` |
| Mutants | 85% and 70% | fbg_fiber 29 of 30 and 19 of 20, fbg_top 27 of 30 and 16 of 20 | `make mutants` | `012e6cb` |

## RTL freeze

The RTL was frozen at commit `0185e44`. From then on an RTL change needs a
reason from a report, a review or a failing test. Changes since the freeze:

| Change | Reason | Files | Commit |
|---|---|---|---|
| Every spectrum point starts each sweep at 0: the correlation writes 0 to each word after its last read, and the partition clears its four SRAMs in 2,048 cycles after reset, with `ctl_ready` low until then | gate-level run mix of the top: gratings whose gates never open returned the spectrum memory's earlier content; the new fiber bench runs `unopened` and `reset` from random SRAM content fail on the frozen RTL | rtl/fiber/spectrum_mem.sv, corr_lanes.sv, fiber_ctrl.sv, fbg_fiber.sv | `be391b2` |
| The spectrum memory's collision check, which is not synthesized, starts at the first reset | the top's gate-level runs start from random register states, and the check fired at 18 ns, before any reset | rtl/fiber/spectrum_mem.sv | `d04b0dd` |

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

- The released top's clock tree is the tree builder's H-tree with delay
  cells (runs/fbg_top_clock.rst): 5.589 ns of mean insertion delay at the
  slow corner and 0.788 ns of skew against the own bound of 0.60 ns, with
  leaf buffers up to 1.4 mm from their registers. The clock trunk designed
  from the floorplan (flow/fbg_top/clock_trunk.tcl) is in the last commit's
  configuration. Trial top-18 took the skew to 0.648 ns and the mean
  insertion delay to 4.763 ns, and met the partition-pin and axi_clk
  alignment bounds; its skew and clock-pin slew (0.314 ns on the one gated
  tree that spans the band and a spine) still miss, and sign-off reads
  251 ps at the typical corner on 23 pins (runs/fbg_top_clock_trunk.rst,
  runs/trials_after_release.rst). The tap per part for that gate (top-19,
  top-20) has not reached a finished layout.
- Strict antenna: release 1.0 has 38 markers in the partition (worst ratio
  214.5) and 92 in the top (worst 338.4), on SRAM inputs, hold buffers and a
  partition input that the router's check read under 200. The partition's
  flow at the last commit removes every marker (fiber-13). The top's flow
  at the last commit has not been checked: no finished top has been built
  with it. The repair at global route against the lowered limits put 25
  diodes on one net in trial top-29, a fanout miss that nothing repairs
  after it.
- Layout check: release 1.0 and top-18 each have one top-level wire in the
  5.2 um strip at a partition's channel edge that its abstract leaves open.
  The last commit obstructs those strips; no finished top has been checked
  with them.
- Long nets: the remaining slew and capacitance misses (9 and 3 pins in
  top-18) are on long nets and a flop output. Four of the nine slew misses
  are nets between the west and the east spine through the channel between
  the partitions' rows, where the flow's blockage let no repeater stand
  (runs/trials_after_release.rst, trials top-25 to top-29). The relief
  buffer halfway along a largest buffer's net has not run on a finished
  layout.
- Run time: the top's detailed route with the antenna rounds took 2 hours 9
  minutes in top-23, each round a full detailed route, and the routed ECO's
  reroute more than an hour; the first detailed route spent 86 minutes on 2
  Metal2 shorts in the dense logic of the east spine.
- Mutant survivors: in fbg_fiber `acc_engine` lines 155 and 186; at the top
  survivor 18 (the partition's BIST address bit 7, which no test can see
  since BIST contents are cleared before functional use) and five that are
  equivalent to the design (ctl_busy and feed_in ack without reset, the
  pulse_seq latch gate, the gate unit's epoch at the sweep end, ctl_count
  loaded every cycle, the correlation accumulator loaded during a pause);
  each was made by hand and left every run unchanged, which supports the
  argument but is not a proof.
- The ECO's bench checks bit [1] at the partition only; the top cannot see it.
- The sign-off command's frozen check cannot serve the assembly with the ECO:
  it refuses a start database equal to the final one, which is what an
  unchanged top is. The item is pending with a reason that starts with
  'tool:', and `make eco-top-unchanged` (with its `-bad` target) compares the
  assembly's copy of the top database with the signed-off one byte for byte
  in its place.
- Gate-level simulation of the top failed in top-16's full run on the
  partition's collision check, which sampled before the first reset. The
  check was fixed (commit `d04b0dd`); the release run's gate-level
  simulation passes at both levels.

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
