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

<img src="runs/fbg_fiber_final.png" width="240" alt="fbg_fiber routed: 2 x 2 SRAM array with the logic channel"> <img src="runs/fbg_top_final.png" width="240" alt="fbg_top routed: four partitions in two columns, the band along the north edge">

The specification is in doc/: `plan.rst` (architecture, floorplan, clocking,
budgets), `interface.rst` (ports, registers and behaviour of both levels),
`budgets.rst` (port budgets), `design_review.rst` (review findings and their
tests) and `integration.rst` (notes for chip integration).

## Targets and measured results

Figures come from the runs and commits named. Placed timing is at the slow
corner (1.08 V, 125 C) with scan flops, clock gates, 5% OCV and 0.35 ns setup
uncertainty, ideal clocks and placement parasitics; sign-off figures are the
sign-off command's, on extracted parasitics with the corner's maximum or
minimum RC. All of them rest on the kit's SRAM Liberty views.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | full run of fiber-9 (runs/fbg_fiber_corners.rst) | `4445c49` |
| Partition setup, func slow | >= 0 | +1.651 ns | full run of fiber-9 | `4445c49` |
| Partition hold, fast | >= 0 | +0.071 ns | full run of fiber-9 | `4445c49` |
| Partition DRC and LVS | clean | clean | full run of fiber-9 | `4445c49` |
| SRAM clock lead, slow and fast | >= 1.0 and 0.45 ns | 1.937 and 0.797 ns | fiber-9, `make -C flow LEVEL=fbg_fiber check-clock` (corner capacitance) | `4445c49` |
| Partition static IR drop | <= 1.5% per rail | 0.07% at 26.3 mW | full run of fiber-9 | `4445c49` |
| Partition utilization after scan | 52% | 51.8% (522,041 um2 over 1,008,475 um2) | `make check-layout` on fiber-9 | `4445c49` |
| Partition outline | from 52% utilization | 1,630 x 1,931.58 um, 3,148,475 um2 | fixed at RTL freeze (doc/plan.rst, Floorplan) | `8e507b9` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, misses below | full run of top-14 (runs/fbg_top_corners.rst) | `d8dd969` |
| Top setup, func slow | >= 0 | -0.086 ns, 1 endpoint | full run of top-14 | `d8dd969` |
| Top hold, fast | >= 0 | -0.0003 ns, 4 endpoints | full run of top-14 | `d8dd969` |
| Top DRC and LVS | clean | clean (partitions and SRAMs as black boxes) | full run of top-14 | `d8dd969` |
| Static IR drop, both levels added | <= 3% per rail | VDD 0.406%, VSS 0.389% at 140.5 mW (top) | `make ir-sum` on top-14 and fiber-9 | `d8dd969` |
| Flat timing, both levels | >= 0 | setup -0.086 ns, hold -0.0003 ns (the top's paths) | `make flat-timing` on top-14 | `d8dd969` |
| Channel widths | <= 40 um | 39.92 and 39.90 um | `make check-layout` on top-14 | `d8dd969` |
| Pin sides and order, routing layers, TopMetal2 spacing | as specified | pass at both levels | `make check-layout` on top-14 and fiber-9 | `d8dd969` |
| Top clock skew at the registers, slow | <= 0.60 ns (own bound) | 0.798 ns (1.209 ns on top-11) | `make -C flow LEVEL=fbg_top check-clock` on top-14 | `d8dd969` |
| Scan shift, every chain | pass | 4 x 1,083 in fbg_fiber; 1,073, 1,073, 1,072, 139 at the top | `make scan-shift` on fiber-9 and top-14 | `d8dd969` |
| BIST timing at 50 ns | >= 0 at both corners | partition passes (hold +0.055 ns); top misses hold on 3 SRAM BIST pins by up to 0.214 ns (slow) and 6 by up to 0.112 ns (fast) | `make bist-timing bist-timing-top` on fiber-9 and top-14 | `d8dd969` |
| Correlation throughput | <= 544 cycles a grating | 512 (LANES = 4) | fbg_fiber bench, run workload | `214e1d0` |
| Partition size | 16,000 cells planned | 29,672 synthesized, 34,812 placed | fiber-2, fiber-4 (runs/fbg_fiber_lanes.rst) | `2c95625` |
| Top size, own cells | 11,000 planned | 21,774 placed | top-14 | `d8dd969` |
| Sample latency | <= 6 cycles | 5 cycles to every partition | `make sample-latency` | `214e1d0` |
| Benches | every run passes | fbg_fiber 11 of 11, fbg_top 11 of 11 on RTL | `make bench` | `214e1d0` |
| Coverage, lines and branches | 90% each | fbg_fiber 100% and 100%, fbg_top 99.1% and 97.0% | `make coverage` | `214e1d0` |
| Mutants | 85% and 70% | fbg_fiber 29 of 30 and 19 of 20, fbg_top 26 of 30 and 15 of 20 | `make mutants` | `214e1d0` |

## RTL freeze

The RTL was frozen at commit `0185e44`. From then on an RTL change needs a
reason from a report, a review or a failing test. Changes since the freeze:

| Change | Reason | Files | Commit |
|---|---|---|---|
| Every spectrum point starts each sweep at 0: the correlation writes 0 to each word after its last read, and the partition clears its four SRAMs in 2,048 cycles after reset, with `ctl_ready` low until then | gate-level run mix of the top: gratings whose gates never open returned the spectrum memory's earlier content; the new fiber bench runs `unopened` and `reset` from random SRAM content fail on the frozen RTL | rtl/fiber/spectrum_mem.sv, corr_lanes.sv, fiber_ctrl.sv, fbg_fiber.sv | this change |

The edge-lag ECO is not an RTL change of the frozen design: it is kept as a
patch in eco/ that `make eco-sources` applies to a copy.

## What is closed and what is open

The partition is signed off (SIGNOFF PASS on fiber-9, rebuilt from a clean
build folder). The top is routed to GDS (top-14) and has had a full sign-off
run, which ended SIGNOFF FAIL. Every miss has a row in `signoff/pending` with
its figure, and runs/fbg_top_corners.rst gives the reports. The routed stages
now time each corner at sign-off's capacitance, and their final figures equal
sign-off's at both levels. In short, still open at the top:

- setup -0.086 ns on one path, the result buffer's read-back into
  `u_mbist_port`, and hold -0.0003 ns on 4 SRAM input pins at the fast corner;
- slew and capacitance on long nets between the partitions and the band (30
  and 41 pins at the slow corner), and clock-pin slew 216 ps against 150 ps at
  the typical corner on 15 pins;
- the top's clock tree spreads 0.798 ns at the slow corner on the extracted
  layout (1.209 ns on top-11), against an own bound of 0.60 ns; sign-off's
  port skew now passes;
- gate-level simulation of the top, run mix: gratings whose gates never open
  carry the spectrum memory's earlier content instead of 0, because no sum
  is written for them. The RTL runs start from zeroed memories and do not
  see it, while the gate-level runs start from random contents;
- the top's BIST paths miss hold on 3 SRAM pins by up to 0.214 ns at the slow
  corner and on 6 by up to 0.112 ns at the fast corner;
- the strict antenna check marks 46 gate shapes in the partition's GDS (worst
  ratio 248 against 200) and 90 in the top's, partitions included (worst 262).

`make signoff` has not been run end to end in one invocation: each of its
steps was run on its own on the same databases (the records in runs/ name
them).

The own checks that the sign-off command does not make stand in `make
signoff`: scan shift through every chain, four-state reset, sample latency,
layout geometry (utilization, channels, pin sides, layers, TopMetal2 spacing),
flat timing across both levels in `sta`, the IR drop of both levels added per
rail, the BIST timing run and the clock trees of both levels. Each has a
`-bad` target that shows it failing on a bad input.
`make check-antenna` checks the antenna ratios of both levels' final GDS
with a stricter copy of the kit's KLayout deck, which does not count a driver
that only a higher metal joins, and so also judges the nets that cross the
partition's edge. The top puts a diode beside every partition input and
every gate that a partition drives, since the partition's abstract carries
no antenna values.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: benches, coverage and mutants at both levels, the four-state reset and sample latency checks, the partition through global placement with its checks and `signoff run --early`, the top's synthesis with `signoff run --early`, the model self-tests and the cases against their generator. |
| `make bench`, `make mutants`, `make coverage` | `signoff run --only` on both levels. |
| `make cases` | Regenerates tests/cases/ from the model. |
| `make fiber`, `make top` | The partition to GDS with its views, and the top through placement. |
| `make routed`, `make handoff` | Both levels to GDS with their views, and the hand-off views in build/handoff/. |
| `make signoff` | Every level to GDS, `signoff run` at both levels and every own check, outside CI. |
| `make scan-shift`, `make reset-xcheck`, `make sample-latency` | Own checks, each with a `-bad` target. |
| `make check-layout`, `make check-antenna`, `make flat-timing`, `make ir-sum`, `make bist-timing`, `make bist-timing-top` | Own sign-off checks, each with a `-bad` target. |
| `make early`, `make check-floorplan`, `make pictures` | Early sign-off runs, the floorplan and scan check, layout pictures. |

Build products go to build/, which you can make a link to a cache folder.
