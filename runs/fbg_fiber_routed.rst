Fiber partition routed
======================

These runs (fiber-5 to fiber-7 in the table of runs) took the placed partition
of fiber-4 through the clock tree, global route with antenna repair, detailed
route, a hold repair on the extracted routes, fill and the final database, and
streamed the GDS with the kit's cells and SRAM. The clock tree is described in
the clock tree record. Every stage ran with 8 threads.

===========  ========  ========  =========  ==========  =======  ==========  ======
Stage        WNS (ns)  TNS (ns)  Hold (ns)  Overflow    Cells    Area (um2)  Util.
===========  ========  ========  =========  ==========  =======  ==========  ======
spares       +1.603    0.00      -0.378                 34,812   569,693     57.1%
cts          +1.921    0.00      +0.047                 39,677   641,336     64.3%
grt          +1.533    0.00      +0.058     0 grt       40,111   643,851     64.5%
route        +2.272    0.00      +0.015     0 drt       40,140   644,009     64.5%
eco          +2.272    0.00      +0.072     0 drt       40,143   644,047     64.5%
final        +2.271    0.00      +0.072                 87,788   644,047     64.5%
===========  ========  ========  =========  ==========  =======  ==========  ======

The spares row is placement timing with ideal clocks. From cts on, clocks are
propagated and the SDC is read again after the tree, so that the port budgets
count from the tree's mean arrival. From route on, the figures use the
extracted parasitics (the platform's nominal rules). The cell count of the
final row includes the fillers, and the area leaves them out.

Global route had no overflow on Metal2 to Metal5 with adjustments of 0.65,
0.5, 0.15 and 0.15, and setup held +1.53 ns there, so detailed routing went
ahead. Antenna repair at global route took 148 violations to none. Detailed
routing took 15 minutes and ended with no violation. Its 29 antenna nets were
repaired with diodes in one more round. The worst setup paths after routing
are the 2048x64 reads into ``u_spectrum_mem/dout_q`` with about 2.3 ns to
spare.

Hold after routing
------------------

The flow's hold repair before routing works on estimated wires. On the
extracted routes, two endpoints at the fast corner fell under the 0.05 ns
margin, so the ``eco`` stage repairs hold on the routed layout, routes the 26
nets whose pins changed, repairs the antennas that this makes, and routes
again. It added 2 hold buffers and left no router violation.

Two attempts were discarded. Extraction inside a timing session with two
corners loaded gave +2.998 ns of setup and -0.188 ns of hold on fiber-5, while
the same extraction written to a SPEF and read back gave +2.341 and +0.007,
and sign-off later read +1.732 and +0.070. The stages now time the routed
layout only through a SPEF. In fiber-6, ``repair_design`` was also run on the
routed layout to mend five SRAM input slews. Its long-wire buffers drove up to
393 fF once routed, and sign-off found 44 slew pins, 34 capacitance pins and 6
antenna nets, so that step was dropped again.

Clock at the routed layout
--------------------------

``make check-clock CLOCK_DB=build/fbg_fiber/final.odb`` on the final
database, with extracted parasitics::

    clock slow  func  registers' arrival               2.562 to 2.787 ns, mean 2.724
    clock slow  func  SRAM lead over the mean        1.903 ns  at least 1.000  ok
    clock fast  func  registers' arrival               1.128 to 1.236 ns, mean 1.195
    clock fast  func  SRAM lead over the mean        0.808 ns  at least 0.450  ok

==================================  =========  =========
Figure (final, extracted)           Slow       Fast
==================================  =========  =========
skew at the registers               0.225 ns   0.108 ns
insertion delay (mean)              2.724 ns   1.195 ns
latest SRAM clock pin               0.821 ns   0.387 ns
SRAM lead over the mean             1.903 ns   0.808 ns
worst clock-tree pin slew           0.127 ns   0.077 ns
==================================  =========  =========

The shift mode gave the same figures.

Sign-off
--------

The run of fiber-5 failed parasitics because four port buffers were named
after their bus bits (``mbist_en[0]_port_buffer``), which a SPEF does not
match, and electrical on five SRAM data pins (0.669 ns against the SRAMs'
0.5952 ns). The buffers are now named without brackets, and global route
repairs slew and capacitance with a 10% margin. Timing passed, with +1.732 ns
of setup and +0.070 ns of hold, as did routing, DRC and LVS.

The full run on fiber-7 (``signoff run signoff/fbg_fiber.toml --out
build/signoff/fbg_fiber-full --record``, 24 minutes) passed 24 checks,
among them slack, clocks, parasitics, antenna, routing, DRC (1,422 s) and
LVS, and failed five::

    figures: ... cell_area_um2=6.4405e+05 wire_length_um=2.2707e+06 period_ns=11.764
      setup_slack_ns=1.6511 hold_slack_ns=0.07073 timed_endpoints=20294
    SIGNOFF FAIL fbg_fiber (not signed off): 24 passed; failed: gatesim,
      structure, power, ir, electrical

=============  ==========================================================
Check          Miss
=============  ==========================================================
electrical     3 data pins of SRAM 0 over 0.5952 ns at the slow corner,
               worst A_DIN[43] at 0.6034 ns, in both modes
structure      res_data[0], [1], [30] and [31] constant, scan_mode unread
gatesim        11 of 22 items, the bench's scan_out check at cycle 17
power, ir      no activity, the workload stops on the same check
=============  ==========================================================

Each miss has a row in the pending list. The electrical miss belongs to this
flow: the drivers of the three pins need a size up on the routed layout, or a
larger slew margin at global route. The others come from the RTL and the
bench. The figures of this run are recorded in the sign-off record of runs.

Not checked
-----------

Timing rests on the kit's SRAM Liberty models and on the platform's nominal
extraction rules, which sign-off scales by 1.12 and 0.88 for its slow and fast
corners. The extra DRC rules and the density rules were not run. Power and IR
drop were not measured, because the workload stops on the bench's
``scan_out`` check (see the pending list).
