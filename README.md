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

<img src="runs/fbg_fiber_placed.png" width="240" alt="fbg_fiber placed: 2 x 2 SRAM array with the logic channel">

The specification is in doc/: `plan.rst` (architecture, floorplan, clocking,
budgets), `interface.rst` (ports, registers and behaviour of both levels),
`budgets.rst` (port budgets), `design_review.rst` (review findings and their
tests) and `integration.rst` (notes for chip integration).

## Targets and measured results

Figures come from the runs and commits named. Placed timing is at the slow
corner (1.08 V, 125 C) with scan flops, clock gates, 5% OCV and 0.35 ns setup
uncertainty, ideal clocks and placement parasitics; sign-off figures are the
sign-off command's, on extracted parasitics. Both rest on the kit's SRAM
Liberty views.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Partition placed WNS, slow | >= -0.59 ns | +1.603 ns | fiber-4 (runs/fbg_fiber_placed.rst) | `2c95625` |
| Top placed WNS, slow | >= -0.59 ns | +0.298 ns | top-9 (runs/fbg_top_grt_trial.rst) | `7f4f747` |
| Partition sign-off setup, func slow | >= 0 | +1.651 ns | full sign-off run of fiber-7 (runs/fbg_fiber_routed.rst) | `c8a9d4b` |
| Partition sign-off hold, fast | >= 0 | +0.071 ns | full sign-off run of fiber-7 | `c8a9d4b` |
| Partition DRC and LVS | clean | 0 markers, LVS pass | full sign-off run of fiber-7 | `c8a9d4b` |
| SRAM clock lead, slow and fast | >= 1.0 and 0.45 ns | 1.903 and 0.808 ns | fiber-7, `make -f flow/Makefile check-clock` (runs/fbg_fiber_clock.rst) | `c8a9d4b` |
| Partition static IR drop | <= 1.5% per rail | 0.07% at 26.3 mW (workload run, typical corner) | sign-off power and ir on fiber-7 | `c8a9d4b` |
| Correlation throughput | <= 544 cycles a grating | 512 (LANES = 4) | fbg_fiber bench, run workload | `214e1d0` |
| Partition size | 16,000 cells planned | 29,672 synthesized, 34,812 placed | fiber-2, fiber-4 (runs/fbg_fiber_lanes.rst) | `2c95625` |
| Top size, own cells | 11,000 planned | 21,903 placed | top-9 | `7f4f747` |
| Partition outline | from 52% utilization | 1,630 x 1,932 um | fiber-4 (runs/fbg_fiber_outline.rst) | `2c95625` |
| Sample latency | <= 6 cycles | 5 cycles to every partition | `make sample-latency` | `214e1d0` |
| Fiber bench | every run passes | 11 of 11 | `make bench` | `214e1d0` |
| Top bench | every run passes | 11 of 11 | `make bench` | `214e1d0` |
| Coverage, lines and branches | 90% each | fbg_fiber 100% and 100%, fbg_top 99.1% and 97.0% | `make coverage` | `214e1d0` |
| Fiber mutants | 85% and 70% | 29 of 30, 19 of 20 | `make mutants` | `214e1d0` |
| Top mutants | 85% and 70% | 26 of 30, 15 of 20 | `make mutants` | `214e1d0` |

## What is closed and what is open

Nothing is signed off yet. Closed so far:

- the specification and review table, the reference model and the generated
  cases, the RTL of both levels at full size, both testbenches, and the SDC of
  both levels in both modes;
- the flow through placement of both levels, with scan replacement, chains
  stitched by placement, power grid and spare cells;
- the partition's clock tree, routing, fill and GDS, with one full sign-off
  run;
- the own checks that need no routed top: scan shift through every chain,
  four-state reset, sample latency and the partition's clock figures, each
  with a `-bad` target that shows it failing on a bad input.

Open, each with its figure in `signoff/pending` where the sign-off command
judges it:

- the partition's full sign-off run ended SIGNOFF FAIL; three SRAM data pins
  stay up to 8 ps over their 0.5952 ns slew limit, and the checks that a bench
  fault stopped in that run (gate simulation, power, IR drop) and the
  structure check pass in a later `--only` run on the same layout;
- the top has no clock tree, routing, GDS or sign-off run yet, and its
  partitions are not yet obstructed for routing in the flow;
- flat timing across both levels, the BIST timing run, and the checks of
  channel widths, pin sides, routing layers, summed IR drop and TopMetal2
  spacing are not written yet;
- RTL freeze and the partition's fixed outline are not declared.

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
| `make fiber`, `make top` | The flow through placement, with the partition's views for the top. |
| `make fiber-routed` | The partition's clock tree, routing, fill, final database and GDS. |
| `make signoff` | Every level to GDS, `signoff run` and the own checks, outside CI; it fails while the top is not routed. |
| `make scan-shift`, `make reset-xcheck`, `make sample-latency` | The own checks, each with a `-bad` target. |
| `make early`, `make check-floorplan`, `make pictures` | Early sign-off runs, the floorplan and scan check, layout pictures. |

Build products go to build/, which you can make a link to a cache folder.
