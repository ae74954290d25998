Top routed ECO of d983809: diodes judged without the partitions' inputs, and a repeater on the east trunk
=======================================================================================================

The layout of ``d76be38`` (runs/fbg_top_start_words.rst) passed the sign-off
command at both assemblies, and two own checks of the top missed: the
strict antenna deck marked the input of the spine buffer ``wire14095``
(worst 254.9 against 200), and the own clock check read 0.153 ns at the east
trunk's ``clk_trunk_east_4/A`` at the typical corner against 0.150. Commit
``d983809`` changes the top's routed ECO for both. The RTL, the partition
and its edge-lag ECO are unchanged. Times are UTC, 2026-12-29 and 30.

Causes
------

Antenna. The partition's abstract gives each input pin the gate area that
it reaches inside (``flow/scripts/abstract.tcl``), and the router's check
counted that area with every top wire that joins the pin. The net of
``wire14095/A`` runs 907 um on Metal4 from that gate to ``u_fiber2``'s pin
``mbist_bm[47]`` (Metal3), and joins its driver ``wire4802`` and its only
diode ``partition_diode_876`` on Metal5. Up to Metal4 the deck sees that
gate alone with the wire; the router's check added the partition pin's
0.7254 um2 and read 127.3 (``check_antennas -net net4802 -verbose`` on the
final database of d76be38). Read from the same database with the
partitions' 888 signal input pins taken off their nets, the router's check
gives that pin, and no other, over the limit (at the routed rounds' 3%
margin as at none; at a 30% margin 350 pins on 173 nets).

Clock. ``clk_trunk_east_3`` (``sg13g2_buf_16``, the largest buffer) drives
``clk_trunk_east_4`` about 765 um away, the band tap ``clk_tap_band_4`` and
the tree's delay cell ``clk_tree_delay_74``. The routed ECO put repeaters
on clock pins over 0.20 ns at the slow corner, and on register clock pins
over 0.17 ns whose driver has no larger size; the trunk pin read 0.197 ns
at the slow corner, so it was left to sizing, which cannot enlarge its
driver.

Changes in d983809
------------------

- ``flow/scripts/eco.tcl``: after the ECO's reroute, with
  ``PARTITION_DIODES`` (set for the top only), the partitions' input pins
  are taken off their nets, ``check_antennas`` runs against the routed
  rounds' limits, the pins are put back, and each gate pin that the report
  names gets a diode beside it; the changed nets are routed again with the
  usual antenna rounds, until the check names none or three passes have
  run. The report is parsed, and a count that differs from the check's own
  stops the stage.
- ``flow/scripts/eco_clock.tcl``: the lower repeater bound
  (``CLOCK_LARGEST_DRIVER_SLEW_NS``, 0.17 ns at the slow corner, formerly
  ``CLOCK_LEAF_REPEATER_SLEW_NS``) applies to every clock pin whose driver
  has no larger size, not only to register clock pins. It acts only with
  ``ECO_CLOCK_REPAIR``, which only the top sets.

The partition's routed ECO was run again with these scripts in a separate
build (``make -f flow/Makefile LEVEL=fbg_fiber final`` from the route stage
of the run of d76be38): its ``final.def`` and ``final.odb`` are the same
byte for byte (MD5 07b717ba... and 09655f63...).

The run
-------

Trial t60: a worktree of the change (same flow files as ``d983809``) on a
copy of the build of the run of d76be38, all checkout files dated before
the build's, with the top's ``eco.odb`` and later removed, so that ``make``
redid the top from its routed ECO, 8 threads. The stages before it are
that run's; their inputs have the same content, but for the comments and
the renamed variable in ``flow/fbg_top/config.mk``, which only the routed
ECO reads.

==============  =========  =========  =========  ========  =======  ===========
Stage           WNS (ns)   TNS (ns)   Hold (ns)  Overflow  Cells    Area (um2)
==============  =========  =========  =========  ========  =======  ===========
route           -0.402     -4.41      -0.006     0 drt     32,928   623,412
routed ECO      +0.261     0.00       +0.005     0 drt     33,423   630,724
touch-up        +0.258     0.00       +0.088     0 drt     33,479   631,574
final           +0.258     0.00       +0.088               300,185  631,574
==============  =========  =========  =========  ========  =======  ===========

The routed ECO put 10 clock repeaters, one of them halfway between
``clk_trunk_east_3`` and ``clk_trunk_east_4`` at (2650, 4341) um (the
plan listed ``clk_tree_delay_74/A`` at 0.172 ns too, but at 343 um it is
under half the furthest load's distance, so it stayed on the driver's net),
and 34 repeaters on long nets; its antenna rounds placed 113, 4, 3, 4 and 8
diodes. The check without the partitions' inputs then named 7 gate pins on
4 nets, ``wire14095/A`` among them; their diodes and two more of the usual
round followed, and the check named none. The touch-up round added 29
balancing buffers, removed 79 delay cells, relieved 9 drivers and placed 19
and 2 diodes; its check without the partitions' inputs named none.

``make signoff`` then ran in the same worktree, moved to ``d983809``, from
00:51; the levels' stages were up to date and were not built again.

Sign-off
--------

::

  SIGNOFF PASS fbg_fiber: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS fbg_fiber_eco: 31 passed; not applicable: rebuilt, levels, faults
  figures: bench_cycles=5.491e+05 synth_cells=20924 die_area_um2=1.7586e+07 core_area_um2=1.748e+07
    cell_area_um2=6.3157e+05 wire_length_um=7.0901e+06 power_mw=138.35 period_ns=11.764
    setup_slack_ns=0.25835 hold_slack_ns=0.088409 timed_endpoints=22276 exceptions=9 excepted_endpoints=8 max_delays_ns=5
  SIGNOFF PASS fbg_top_eco: 31 passed; not applicable: rebuilt, goals, faults

The assembly's run took from 01:22 to 02:32 (DRC 4,218 s, LVS 12 of 12,
gate-level simulation 24 of 24, mutants 2 of 2, frozen 6 of 6, record 16 of
16 against the figures of trial t53). The top's own sign-off started at
00:51 beside the partitions' sign-off runs, the strict antenna checks and
scan shift; at 01:11, during its DRC, the machine's out-of-memory guard
killed its KLayout processes (one held 23.5 GB) and the run ended
("Killed") after 25 checks had passed and none had failed. The IR drop sum
of both levels before the ECO then found no report and failed, as it
should. ``make signoff`` ended at 02:32 with three failed steps: the top's
sign-off, that IR drop sum, and the top's clock tree. The top's sign-off was
started again alone at 02:37, followed by flat timing, the IR drop sum and
the hand-off views:

::

  SIGNOFF PASS fbg_top: 30 passed; not applicable: frozen, rebuilt, goals, faults

at 03:38, with the assembly's figures but for power (138.31 mW); flat
timing passed in all four sessions and the IR drop sum at 0.409% and 0.370%
(03:44).

Own checks
----------

===========================================  ===============================================================
Check                                        Result
===========================================  ===============================================================
four-state reset, sample latency             pass (5 cycles to every partition, limit 6)
scan shift                                   pass, both levels, before and after the ECO (20 chains at the top)
layout geometry, BIST timing                 pass, both levels, before and after the ECO
partition clock tree                         pass, before and after the ECO
top clock tree                               miss at the slow corner: clk skew 0.650 ns (bound 0.60),
                                             registers 4.601 to 5.251 ns; typical 0.440 ns and fast 0.315 ns
                                             pass; tree pin slew 0.170, 0.124 and 0.099 ns pass
strict antenna ratios                        pass: no marker in 31 rules in either level's GDS, before and
                                             after the ECO (top 28.1 and 33.2 min)
flat timing, both levels                     pass: func slow setup +0.258 ns, func fast hold +0.077 ns, all 4
                                             sessions, before and after the ECO
IR drop, both levels added                  pass, before and after the ECO: VDD 4.911 mV (0.409%),
                                             VSS 4.444 mV (0.370%)
unchanged top database after the ECO         pass
===========================================  ===============================================================

The new step's report parser was seen to stop on a bad input once, by
hand: with ``check_antennas`` replaced by a stub that wrote a pin line
without its colon and returned one net, the stage stopped with "check_antennas
gave 1 nets, ... lists 1 nets and 0 pins". No project test runs it.

The clock miss
--------------

The 13 latest registers (5.246 to 5.251 ns at the slow corner; the next
group 5.085 ns) hang on the two leaf buffers of ``clk_tap_east_2``, behind
the new repeater on the east trunk. The earliest are
``u_result_collect/mem_din`` registers at 4.601 ns. In the run of d76be38,
without that repeater, the slow corner's arrivals spanned 4.620 to 5.164 ns
(0.544 ns). The touch-up round's balancing did not act on that tap's
branch; why was not traced. The repair of the trunk pin's slew therefore
cost the skew bound, and the top is not signed off in full. The pending
row gives the next step: trunk buffers closer than 800 um at the tree
stage, so that the tree's balancing sees the trunk's delay. It was not
tried.
