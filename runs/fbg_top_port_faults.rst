Top RTL repair: gate reader, gating, register port, sequencer and BIST read-back
===============================================================================

Six faults of ``fbg_top`` were seen at its ports only. The partition and its
edge-lag ECO are not involved. The RTL changes are in commit ``6fe3bb6``, the
bench runs that show them in ``0e9ea4f`` and ``35b1343``, and the top was laid
out again from synthesis with the flow files unchanged.

Causes and repairs
------------------

========================================  ==========================================  ==========================================
Fault                                     Cause                                       Repair
========================================  ==========================================  ==========================================
Dense legal gates left a channel wrong    The reader served each channel in a fixed   The first word of each channel is read
and invalid (N = 4k + 1 gates packed at   slot of four cycles, one word of four       once while the sequencer primes a sweep
the end of a pulse, or 4 ceil(N/4) above  offsets a slot. After the short last word  and held in the gate unit. The later words
PERIOD)                                   of a pulse the next pulse's first word was  are then needed at most once every four
                                          needed at once, and a pulse needed          cycles, and the reader serves the channels
                                          ceil(N/4) words in PERIOD/4 slots.          with room in turn.
Gate 0 opened late after a pulse with     Words of the old pulse stayed at the        Gates 0 to 3 come from the held first
unopened gates                            queue's head and were dropped one a cycle   word. At a trigger every word of the old
                                          at the trigger, and the fetcher restarted   pulse is dropped at once, and a fetcher
                                          at word 0.                                  that is behind restarts at word 1.
A gate table read waited for the end of   A register access had only a slot whose     A read takes a cycle that no channel
the sweep                                 channel had three words queued.             needs, or the next one after waiting one
                                                                                      pulse period.
A read accepted with a write overtook it  A complete write waited for the previous   A write is carried out while the previous
                                          write's BVALID to be taken, a read did      response waits, and its response queues
                                          not.                                        behind it. AW and W are held off only
                                                                                      while two responses could be owed.
BIST read-back of SRAMs 16 and 17 at T+2  Their words were registered once, where    Three more registers on those words.
                                          the partitions' pass five stages.
CTRL.run = 0 answered before a first      The sequencer decided the start 20 cycles   The prime ends without a trigger when run
trigger did not stop it                   before the trigger and did not look at run  is 0, and ``ctl_start`` goes to the
                                          again, and ``ctl_start`` went out at the    partitions with the first trigger.
                                          decision.
========================================  ==========================================  ==========================================

The feed argument for the reader is in the plan (Acquisition). A unit bench
of the sequencer, the reader and four gate units, which is not part of the
repository, ran every channel at N = PERIOD, W = 2 and start = 2g for PERIOD
64 to 71, 73, 77, 81, 85, 97, 129 to 131 and 255 to 260, with table reads
polled back to back: no fault, and reads answered within PERIOD + 3 cycles.
With the queue cut to two words it faulted at PERIOD 65.

Bench runs
----------

Each new test joins an existing run, since sign-off takes at most 12 runs.

============================  ====================================================  ============================================  ========
Run                           Checks                                                On the RTL before ``6fe3bb6``                 After
============================  ====================================================  ============================================  ========
``r6,dense``                  gates packed at the end of a pulse (PERIOD 64, 544),  12 errors, e.g. fiber 0 grating 0 inval 1     passes
                              full rows at PERIOD 65 and 129, all four channels     and STICKY.fault set
                              full at PERIOD 64 and 65
``r7,gate_order``             starts 0, 2, 200; 1, 125, 127; three gates that       grating 0 wrong and invalid in every sweep    passes
                              never open
``r3,gate_read``              gate read in a dense sweep within PERIOD + 13         answered 3,908 cycles after AR (limit 77)     passes (longest 68
                              cycles, reads polled back to back, after                                                           cycles, 62 after the
                              ``axi_rst_n``                                                                                      reset)
``limits,write_read``         150 trials of a write and a read on one edge          14 of 20 same-edge trials read the old value  passes
``limits,write_queue``        a write carried out behind an untaken response, a     not run (added after the repair); fails on    passes
                              third held off, responses in order                    copies with the room count or the queued
                                                                                    response code broken
``r8,bist_latency``           16 back-to-back BIST reads of each of the 18 SRAMs    SRAMs 16 and 17: 15 of 19 checks wrong        passes
                              at T+5
``r2,run_stop``               CTRL.run = 0 0 to 40 cycles after a sweep end and     10 errors, e.g. a sweep 13 cycles after the   passes
                              10 to 17 cycles after a start from idle               BVALID of the stop
============================  ====================================================  ============================================  ========

The bench ran 16 of 16 items, coverage and mutants passed (26 of 30 and the
control set; ``signoff run --only lock,design,bench,coverage,mutants`` on
``35b1343``). The ``limits_edge`` case compares late and truncated gates
exactly, which the specification leaves open, so it is stricter than the
specification.

Layout run
----------

The top was taken from synthesis to GDS and views with the flow files of
``8422810`` on 8 threads, in a clone of ``6fe3bb6`` whose partition had been
built from ``bca8654``'s partition files (equal to ``6fe3bb6``'s).

=============  ============  ===========  ==========  ========  ==============
Stage          Setup (ns)    Hold (ns)    Cells       Area um2  Note
=============  ============  ===========  ==========  ========  ==============
resize         +0.060        -0.523       24,196      467,781
cts            +0.048        +0.046       27,480      542,917
grt            +0.089        +0.026       30,421      577,732   overflow 0
route          -0.386        0.000        30,795      579,768
routed ECO     +0.263        -0.022       31,236      585,877   8 clock repeaters, 23 buffers added and 19 delay cells removed
touch-up       +0.250        +0.069       31,258      586,113   antenna rounds of 16, 8, 2, 1 and 0 diodes
=============  ============  ===========  ==========  ========  ==============

The cell area is 9.3% above the clean run of ``8422810`` (536,026 um2): the
held first words, the wider queue epochs and the three BIST read-back stages
add about 400 registers with their scan muxes. Synthesis to views took 110
minutes (route 27, routed ECO 40, touch-up 26).

The own clock check on the final database passes at every corner: skew
0.449, 0.395 and 0.327 ns (slow, typical, fast; bounds 0.60, 0.60 and 0.35),
clock-tree pin slew 0.178, 0.135 and 0.110 ns (bounds 0.22, 0.15 and 0.15).
Layout geometry and BIST timing at the fast corner pass.

Sign-off
--------

The sign-off and own-check steps of ``make signoff`` were run one at a time
on this build, not as one ``make signoff``: the checkout was fast-forwarded
to ``35b1343``, then ``79066aa`` and ``dc03a7e`` (bench, records and one
rewritten expression of the gate reader, no flow input).

=============================  ========================================================================
Run                            Result
=============================  ========================================================================
``fbg_fiber``                  SIGNOFF PASS, 30 checks (setup +1.328 ns, hold +0.065 ns, 26.925 mW)
``fbg_fiber_eco``              SIGNOFF PASS, 31 checks
``fbg_top``, whole run         26 passed; DRC ended in error (KLayout killed, out of memory, with both
                               partition sign-offs beside it), LVS in error and levels failed (the
                               partition's own sign-off had not yet run), record failed (the recorded
                               figures were the earlier RTL's, and power read 30.095 mW, the
                               partitions counted as drawing nothing for the same reason)
``fbg_top``, by check          power 137.79 mW and IR drop pass once the partition's sign-off existed;
                               DRC (3 of 3), LVS (12 of 12) and levels pass; record, run alone, gives
                               no figure and so was not judged
``fbg_top_eco``, by check      lock, design, equivalence, frozen (6 of 6), electrical, slack, clocks,
                               levels and record pass; bench, coverage, mutants, gate-level simulation,
                               DRC, LVS, antenna, power, IR drop and the rest not run
=============================  ========================================================================

Own checks on this build: scan shift through all 20 chains of the top and 4
of the partition, four-state reset of both levels (after ``dc03a7e``; on
``6fe3bb6`` Icarus Verilog could not compile the gate reader), sample latency
(5 cycles), BIST timing of both levels at both corners (after the ECO, the
top's fast hold +0.146 ns), layout geometry of both levels and after the ECO,
the clock trees of the top, the partition and the ECO partition, flat timing
in all four sessions (func slow setup +0.150 ns, fast hold +0.069 ns), the IR
drop of both levels added (VDD 4.628 mV, 0.386%; VSS 4.385 mV, 0.365%; after
the ECO the same, from the same top run) and the unchanged top database after
the ECO all pass. The strict antenna check passes on the partition and misses
on the top: 10 markers at one gate inside the result buffer's SRAM, worst
ratio 224.0 (pending row). After the ECO, scan shift and flat timing (func slow setup +0.150 ns,
fast hold +0.069 ns, all four sessions) pass, and the assembly's strict
antenna check was not run.
