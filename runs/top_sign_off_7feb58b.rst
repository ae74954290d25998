Top sign-off after the port-fault repair: the clean run of f605ec9 and the flow of 7feb58b
==========================================================================================

This record covers two builds made on 2026-12-29 from the same RTL, the
top's after the port-fault repair (``6fe3bb6`` with ``dc03a7e``'s rewritten
expression; runs/fbg_top_port_faults.rst), and the partition, which has not
changed. Times are UTC.

Clean run of f605ec9
--------------------

``make signoff`` in a fresh clone of ``f605ec9``, build/ linked to an empty
folder, from 03:03, 8 threads (the flow files of ``8422810``).

- Partition: final setup +1.328 ns, hold +0.064 ns, 645,498 um2 of cells,
  the same figures as the build of ``6fe3bb6``. ``fbg_fiber`` SIGNOFF PASS,
  30 checks (04:07); ``fbg_fiber_eco`` SIGNOFF PASS, 31 checks (04:17).
- Top: the rewritten expression of ``dc03a7e`` gave another netlist, so the
  layout differs from the build of ``6fe3bb6``. Stages (setup, hold):
  resize -0.078 ns; tree +0.021, +0.045; global route +0.131, -0.016;
  route -0.106, -0.098; routed ECO +0.228, +0.014 (3 clock repeaters, 19
  balancing buffers added and 6 delay cells removed); touch-up and final
  +0.305, +0.076 ns; 583,431 um2 of cells. Synthesis to views took about 85
  minutes.
- ``fbg_top`` SIGNOFF FAIL, 29 checks passed (05:01 to 05:58): clocks
  failed with 3 of 3,798 register clock pins over sign-off's 150 ps at the
  typical corner, worst ``u_result_collect/req_q[2]$_DFF_PN0_/CLK`` at
  153.49 ps, in func and shift. The own clock check missed the same way
  (typical pin slew 0.153 ns; slow 0.193 ns and fast pass).
- The strict antenna check passes on the partition and marks 22 markers in
  6 of 31 rules on the top (worst ratio 224.1), before and after the ECO.
- Layout geometry, BIST timing, scan shift, four-state reset, sample
  latency, the partition's clock trees and flat timing (func slow setup
  +0.305 ns) passed, before and after the ECO where the step exists.
- ``fbg_top_eco``'s sign-off was stopped by hand at 06:10, twelve minutes
  in, to leave memory to the build below; stopping it ended the whole
  ``make signoff`` (the IR drop sum of both levels had read the runs but not
  printed its verdict). It would have met the same clock miss, since the
  assembly's top database is the top's.

So this flow, which closed the build of ``6fe3bb6`` with a typical pin slew
of 0.135 ns, missed on another netlist of the same logic by 3.5 ps: its
margin against the typical corner's bar is not dependable.

The top with the flow of 7feb58b (trial t52)
--------------------------------------------

A worktree of ``f605ec9`` with the top's flow changes that ``7feb58b``
commits: the SRAM address pins' fixed buffers (sg13g2_buf_2) and diodes of
``6387450``, the touch-up's rule that keeps a delay cell whose removal would
leave a load over 200 um from its driver (``261c5b3``), the lower repeater
bound for register clock pins whose driver has no larger size (0.17 ns at
the slow corner), and one new rule: a clock repeater whose planned point
lies on a hard blockage goes to the blockage's edge nearest its loads (in
the run of ``261c5b3`` it went to the edge nearest the point, beside its
driver, and five registers 400 um across the result buffer's SRAM read
0.213 ns at the typical corner). The partition's flow files are unchanged.

The top ran from synthesis to GDS and views on 6 threads (the committed
flow pins 8) from 03:06, beside the clean run, on the partition of the
build of ``6fe3bb6``, whose routed database is the clean run's byte for byte.
No run has shown that 6 and 8 threads give this layout alike; trial t49
(runs/trials_after_release.rst) gave every stage figure of the 8-thread
clean run of ``6387450`` at 6 threads.

- 36 buffers fixed at the SRAM address pins, at most 10.1 um from their
  points, and 36 diodes, at most 14.8 um.
- Stages (setup, hold): resize -0.287 ns; tree +0.025, +0.050; global route
  +0.071, +0.051 (overflow 0); route -0.040, +0.007; routed ECO +0.313,
  -0.013 (2 clock repeaters, 58 balancing buffers added and 15 delay cells
  removed, 36 long-net repeaters, 43 drivers sized, 181 hold buffers,
  antenna rounds of 54, 4 and 0 diodes); touch-up and final +0.166, +0.066
  ns (64 balancing buffers added and 18 removed, no repeater, 6 drivers
  sized, 66 hold buffers, antenna rounds of 10 and 0); 582,497 um2 of cells.
  Synthesis to views took about 95 minutes.
- Own clock check passes at every corner: pin slew 0.180, 0.136 and 0.109
  ns (slow, typical, fast; bars 0.22, 0.15, 0.15), skew at the registers
  0.506, 0.387 and 0.285 ns.
- Strict antenna check of the top's GDS: no marker in 31 rules (29.2 min).

For the sign-off, the partition's folders of the clean run (its build, the
ECO partition and both sign-off runs) were copied into this build, since the
partition is the same.

Sign-off and own checks of trial t52
------------------------------------

Both sign-off runs were made with ``--record``, which writes the figures to
runs/signoff.csv instead of comparing them. That file was lost with the
worktree when the session stopped, and the figures below are the runs'
own lines.

- ``fbg_top`` SIGNOFF PASS, 29 checks passed, not applicable: frozen,
  rebuilt, goals, faults, record (06:21 to 07:24). Clocks 16 of 16, DRC 3 of
  3 (3,787 s), LVS 12 of 12, mutants and gate-level simulation pass.
- ``fbg_top_eco`` SIGNOFF PASS, 30 checks passed, not applicable: rebuilt,
  goals, faults, record (07:09 to 07:58).

::

  figures: bench_cycles=5.491e+05 synth_cells=18909 die_area_um2=1.7586e+07 core_area_um2=1.748e+07
    cell_area_um2=5.825e+05 wire_length_um=6.9159e+06 power_mw=138.01 period_ns=11.764
    setup_slack_ns=0.16605 hold_slack_ns=0.066104 timed_endpoints=20336 exceptions=9 excepted_endpoints=8
  SIGNOFF PASS fbg_top: 29 passed; not applicable: frozen, rebuilt, goals, faults, record
  SIGNOFF PASS fbg_top_eco: 30 passed; not applicable: rebuilt, goals, faults, record

The assembly's power was 138.05 mW, its other figures the same.

Own checks on this build, all passing: the strict antenna check of the
top's GDS (no marker in 31 rules) and of both levels after the ECO (no
marker, 38.9 min), the unchanged top database after the ECO, scan shift,
layout geometry and BIST timing before and after the ECO. The four-state
reset, sample latency and the partition's clock trees are the clean run's,
on the same RTL and partition. Flat timing and the IR drop sum of both
levels were not run on this build before the session stopped.

What it decided
---------------

The flow of ``7feb58b`` closed the top's clocks and antennas on this RTL,
where the clean run of ``f605ec9`` missed both. It was not one ``make
signoff`` of a clean checkout, and the top ran at 6 threads. Since then the
gate reader has changed (``d76be38``), so the top is laid out again with
this flow, and this build serves only as the record of the flow's first
pass.
