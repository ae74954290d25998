Gate reader start words, and the top laid out from d76be38
==========================================================

Gates left unopened at the end of a pulse still made legal gates of the next
pulse open late, after the port-fault repair of ``6fe3bb6``. The RTL change is
``d76be38``, the bench cases ``a46853d``. The top was laid out again from
synthesis with the flow files of ``7feb58b``, and the partition and its
edge-lag ECO are unchanged.

Cause and repair
----------------

A gate unit drops the words that its unopened gates leave in its three-word
queue only at the trigger. Until then the queue is full, so the reader cannot
prefetch the next pulse's words. With one start word (gratings 0 to 3), every
such channel needs word 1 within four cycles of the trigger, while the reader
serves one channel a cycle and a word takes three cycles to arrive. A channel
whose fetch pointer was still on the old pulse also lost one read to a stale
word, since its restart acted a cycle late.

``d76be38`` holds three start words a channel (gratings 0 to 11), read once
while the sequencer primes a sweep. Twelve gates take at least twelve cycles,
and four empty queues get word 3 within eight cycles of the first sample (nine
with a forced register read). A fetch pointer that is behind now reads word 3
of the gate unit's pulse in the same cycle, and words in flight of a pulse that
the gate unit has left no longer count as taken room. The plan's reader
paragraphs give the feed argument as built. The start words add 384 registers
and their selection: 20,924 synthesized cells against 18,909.

Bench cases
-----------

The eight cases join the run ``r7,gate_order``. Every one uses PERIOD 64 and
lets the gratings beyond the first one that breaks the layout rule go
unopened or late. The first wrong word of each on the RTL before
``d76be38`` (sign-off bench, gate_order log):

==================  ==============================================  ===========================================================  ======
Case                Layout                                          Before ``d76be38``                                           After
==================  ==============================================  ===========================================================  ======
``stale_all``       W 2, N 24, starts 0 to 14, then 130 and up,     fiber 1 grating 4: peak 1074256 lag 22 inval 1, expected     passes
                    all four fibers, P 2                            -339852 lag 29 inval 0 (16 of 96 words wrong)
``stale_w3``        the same with W 3                               16 of 96 words wrong                                         passes
``stale_three``     fibers 0 to 2 only                              12 of 76                                                     passes
``stale_two``       fibers 0 and 2 only                             8 of 56                                                      passes
``stale_n20``       N 20 (three unused words)                       8 of 80                                                      passes
``stale_dense``     24 densest legal gates, 24 beyond               80 of 192                                                    passes
``stale_long``      16 legal gates to sample 124, 16 beyond         48 of 128                                                    passes
``stale_overlap``   8 legal gates, then overlapping late gates,     15 of 288                                                    passes
                    gates 62 to 71 unopened
==================  ==============================================  ===========================================================  ======

On ``d76be38`` the top bench passes 16 of 16 items, coverage 3 of 3 and
mutants 2 of 2 with the same survivors as before (`signoff run --only`,
lock, design, bench, coverage, mutants). The gate_order run takes 4.8 s of
its 20 s.

Layout
------

Trial t53 (a worktree of ``d76be38`` on the partition of the clean run of
``f605ec9``, whose files are the same) and the clean run below gave the same
figure at every stage, 8 threads:

==============  =========  =========  =========  ========  =======  ===========
Stage           WNS (ns)   TNS (ns)   Hold (ns)  Overflow  Cells    Area (um2)
==============  =========  =========  =========  ========  =======  ===========
resize          -2.674     -5.07      -0.608     480       26,266   508,121
tree            -3.002     -5.80      +0.043               29,641   586,986
global route    +0.072     0.00       +0.032     0         32,513   621,153
route           -0.402     -4.41      -0.006     0 drt     32,928   623,412
routed ECO      +0.241     0.00       +0.053     0 drt     33,453   630,999
touch-up        +0.257     0.00       +0.089     0 drt     33,517   631,836
==============  =========  =========  =========  ========  =======  ===========

The misses after placement and the tree were two register-read bits into
``u_csr``'s read mux. In the resized database the buffers that the timing-driven
placement had put on the net from ``u_fiber3/cfg_rdata[12]`` lie in the west
and east spines by turns, so the path crosses the die three times through the
crossing repeaters (``u_csr/bridge_rdata[12]``, -3.002 ns after the tree). The repair at global route
mended it. The routed ECO put 9 clock repeaters and 34 repeaters on nets
longer than 3,000 um; its antenna rounds placed 144, 8, 7 and 5 diodes.

Sign-off
--------

``make signoff`` ran in a clean worktree of ``d76be38`` with build/ linked to
an empty folder, 8 threads, from 15:58 UTC. It was stopped by hand at 16:22,
during the partition's routed ECO, when the top of trial t53 read -3.0 ns
after the tree (before its global route showed that the flow mends it), and
started again in the same build at 16:23. The checkout was moved to
``9390aa1`` before the top's sign-off, which adds the bench cases, the
records and the recorded figures (taken from trial t53) and changes no flow
input. The ECO's copy of the bench was brought to the same content.

::

  SIGNOFF PASS fbg_fiber: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS fbg_fiber_eco: 31 passed; not applicable: rebuilt, levels, faults
  figures: bench_cycles=5.491e+05 synth_cells=20924 die_area_um2=1.7586e+07 core_area_um2=1.748e+07
    cell_area_um2=6.3184e+05 wire_length_um=7.1017e+06 power_mw=138.25 period_ns=11.764
    setup_slack_ns=0.25664 hold_slack_ns=0.088695 timed_endpoints=22276 exceptions=9 excepted_endpoints=8 max_delays_ns=5
  SIGNOFF PASS fbg_top: 30 passed; not applicable: frozen, rebuilt, goals, faults
  SIGNOFF PASS fbg_top_eco: 31 passed; not applicable: rebuilt, goals, faults

The assembly's figures equal the top's but for power (138.28 mW); its frozen
check passed 6 of 6. ``make signoff`` ended at 20:40 with three failed steps:
the top's clock tree, and the strict antenna ratios before and after the ECO.
The top's DRC took 3,524 s, LVS passed 12 of 12, gate-level simulation 24 of
24, mutants 2 of 2 with the survivors listed in the README.

Own checks
----------

===========================================  ===============================================================
Check                                        Result
===========================================  ===============================================================
four-state reset, sample latency             pass (5 cycles to every partition, limit 6)
scan shift                                   pass, both levels, before and after the ECO (20 chains at the top)
layout geometry, BIST timing                 pass, both levels, before and after the ECO
partition clock tree                         pass, before and after the ECO
top clock tree                               miss at the typical corner: 0.153 ns at ``clk_trunk_east_4/A``
                                             (bound 0.150); slow 0.197 ns and fast 0.126 ns pass, skew
                                             0.544, 0.408 and 0.298 ns
strict antenna ratios                        partition: no marker; top: 24 markers in 4 rules at one gate,
                                             worst 254.9; the same after the ECO
flat timing, both levels                     pass: func slow setup +0.257 ns, func fast hold +0.077 ns, all
                                             4 sessions
IR drop, both levels added                   pass: VDD 4.903 mV (0.409%), VSS 4.682 mV (0.390%)
unchanged top database after the ECO         pass
flat timing and IR drop after the ECO        pass, the same figures
===========================================  ===============================================================

The antenna marker is at the input of the buffer ``wire14095`` in the east
spine at (3569, 1958) um. Its net runs from ``wire4802`` at (3581, 3020) um
to ``u_fiber2``'s pin ``mbist_bm[47]``. Its only diode,
``partition_diode_876`` at (3583, 2899) um, stands about 940 um from that
gate, so the deck does not count it there. The clock miss is at the east trunk's buffer input. In trial
t52 the routed ECO had put a repeater in front of that buffer; here the pin
reads 0.197 ns at the slow corner, under the repair's 0.20 ns, so it was left
alone, and the net also carries a delay cell of the tree stage
(``clk_tree_delay_74``). Both are pending rows with their next steps. No
further run was made: a change to the flow would need another layout and
sign-off of the top, about three hours, which did not fit in this session.
