Release 1.0: make signoff from a clean checkout
================================================

Command and checkout
--------------------

A clean clone of commit ``01ee022``, build/ linked to an empty cache folder,
``make signoff`` in one invocation (steps six at a time, as the Makefile
pins; every flow stage on 8 threads). It started at 02:54 and ended at
07:52 (UTC, 2026-12-26), 298 minutes in all (1,510 CPU minutes). Nothing was run by hand in
that checkout; the command's own log gives each step's start and end.

Result: ``make signoff`` ended with "make signoff: failed" and make's exit
status 2, listing seven failed steps: the layout checks, BIST timing, the
top's clock tree and the strict antenna ratios, each before and after the
ECO but the clock tree. The sign-off command exits 0 on SIGNOFF OPEN (every
miss under a pending row), so the two runs of the top are not in that list,
although neither is signed off. Every other step passed.

Steps
-----

=======================================  =====  =====  =============================================
Step                                     Start  End    Result
=======================================  =====  =====  =============================================
four-state reset                         02:54  02:54  pass, both levels
sample latency                           02:54  02:54  pass, 5 cycles to every partition (limit 6)
fbg_fiber to GDS and views               02:54  03:24  built
fbg_fiber sign-off                       03:24  03:57  SIGNOFF PASS, 30 passed
fbg_fiber clock tree                     03:24  03:27  pass
fbg_fiber edge-lag ECO                   03:24  03:37  built
fbg_fiber_eco sign-off                   03:37  04:08  SIGNOFF PASS, 31 passed
ECO clock tree                           03:37  03:39  pass
fbg_top supply feed points               03:24  03:26  written
fbg_top to GDS and views                 03:26  05:18  built
fbg_top sign-off                         05:18  06:36  SIGNOFF OPEN, 27 passed; open: antenna, clocks, electrical
fbg_top clock tree                       05:18  05:21  fail: skew 0.788 ns, u_fiber0 alignment 0.326, axi_clk 0.530, pin slew 0.444 and 0.321 ns
scan shift                               05:18  05:58  pass, 4 partition chains and 20 top chains
layout checks                            05:18  05:20  fail: one top Metal2 segment of net20069 over u_fiber2's edge
strict antenna ratios                    05:18  06:19  fail: fbg_fiber 38 markers (worst 214.5), fbg_top 92 (worst 338.4)
BIST timing                              05:18  05:21  fail: top hold at the fast corner, 2 pins, worst -0.043 ns
hand-off views                           06:36  06:36  written (SPEF slow and fast only)
IR drop of both levels                   06:36  06:36  pass, VDD and VSS 0.440% (limit 3%)
flat timing                              06:36  06:44  pass, 4 sessions: func slow setup +0.175 ns, fast hold +0.041 ns
assembly with the ECO                    05:20  05:21  built
ECO top database unchanged               05:28  05:28  pass
ECO layout checks                        05:21  05:22  fail: as the frozen top
ECO BIST timing                          05:22  05:28  fail: as the frozen top
ECO scan shift                           05:21  05:59  pass
ECO strict antenna ratios                05:21  06:23  fail: as the frozen levels
fbg_top_eco sign-off                     06:36  07:46  SIGNOFF OPEN, 27 passed; open: frozen (tool), antenna, clocks, electrical
ECO flat timing                          07:46  07:52  pass, 4 sessions, the same worst paths
ECO IR drop of both levels               07:46  07:46  pass, 0.440% per rail
hand-off views after the ECO             07:46  07:46  written (SPEF slow and fast only)
=======================================  =====  =====  =============================================

Against the README
------------------

The figures of every sign-off run equal those recorded before from the
same commits' step-by-step runs (fiber-10, fiber-eco-1, top-16 and the
assembly with the ECO), compared figure by figure from each run's
report.json. The only differences are:

- fbg_fiber and fbg_fiber_eco pass one check more (``record``, which the
  step-by-step runs did not apply), and RTL simulation time differs.
- fbg_top: gate-level simulation and levels now pass. In top-16's full run
  gate-level simulation failed on the collision check fixed by ``d04b0dd``
  (it passed when rerun on its own), levels failed because the partition's
  RTL had changed after its sign-off run, and slack failed only on two
  pending rows that no longer had a miss under them (removed since).
  Antenna is now open under its pending row instead of failing. The verdict
  is SIGNOFF OPEN instead of FAIL: every check that misses has a pending
  row.
- fbg_top_eco: frozen is open under its 'tool:' row instead of stopping
  with an error, and the verdict is SIGNOFF OPEN instead of FAIL; every
  figure equals the earlier run's.
- The top's strict antenna check ran to its end for the first time: 92
  markers, worst ratio 338.4 on Metal4 and above, 2 on Metal2 (202.7) and
  10 on Metal3 (329.4).

Figures: fbg_top setup +0.228 ns (func, slow), hold +0.041 ns (fast), power
143.5 mW, IR drop 0.384%; fbg_fiber setup +1.283 ns, hold +0.064 ns, power
26.9 mW.

The hand-off folders hold SPEF at the slow and fast corners only; copying
the typical one was added after this run (``530b312``).

Not run
-------

``signoff run --release``, whose bars allow nothing open, was not run: the
top's open items would fail it.
