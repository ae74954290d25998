Slew on the long nets between the partitions and the band
==========================================================

Top-14 left 30 pins over the slew limit and 41 over the capacitance limit at
the slow corner after the routed ECO, all on nets that run from the
partitions' pins up the spines to the band. The runs below were judged at
global route, on the violators that ``report_check_types`` lists after the
stage's last repair, at the slow corner (slew limit 2.507 ns).

Cause. Three things were found, one after the other:

* Repair ran before the antenna diodes, the hold buffers and the last
  legalization, and nothing repaired slew after them.
* Repair skipped the nets of the ports held by case analysis, the BIST strobes
  ``mbist_en*``, ``mbist_men``, ``mbist_wen`` and ``mbist_ren``, which reach
  all 18 SRAMs and the partitions. Sign-off judges their slew all the same
  (top-14's worst pin, ``partition_diode_660/A``, is on ``mbist_en[7]``).
* Repair sizes its new buffers on straight Steiner trees. The top's routes go
  round the partitions, which block every layer up to TopMetal2, through the
  40 um channels and the spines. A net whose pins span 4 mm (``net19835``,
  four partition pins and a band register) was left by repair with one
  sg13g2_buf_8 and read a slew of 6.35 ns at its far diode.

==========  =========================================================  ==============  ============
Run         Change                                                     Slew misses     Worst slew
==========  =========================================================  ==============  ============
top-14      as signed off before                                       36 (sign-off)   4.34 ns
top-15      repair again after diodes, at a 30% margin                 44 (+2 fanout)  5.53 ns
probe       ``repair_design -max_wire_length 800`` on top-14's routes  stopped          -
top-16      repair before the diodes at 30%, then setup and hold       43              6.35 ns
            again; held nets released for repair; a buffer at every
            partition output
grt trial   as top-16, with repair's wire RC doubled                   22              4.28 ns
top-16      final layout after the routed ECO's driver sizing         21 (sign-off)   2.93 ns
top-17      the trial's setting through the flow                      not reached     -
==========  =========================================================  ==============  ============

The first try of top-15 repaired after the antenna step and then failed its
incremental global route with congestion (GRT-0116), after 834 antenna
jumpers and 246 new buffers; the repair was moved ahead of the antenna step.
The probe with a maximum wire length had added 1,079 buffers in 14,000 of the
31,000 nets after 15 minutes on 4 threads and was stopped, since it would
have added about half an hour to the stage for an estimate that still ignores
the detours.

Doubling the wire's resistance and capacitance per micron while repair runs
(a copy of the global-route script that scaled the kit's ``set_wire_rc`` and
``set_layer_rc`` figures by 2.0 around ``repair_design``) made it put 514
buffers where it had put 224, and halved the misses at global route. The rest lie on nets driven by
``u_csr`` and ``u_result_collect`` cells and on repair's own long-wire
buffers; the routed ECO sizes their drivers.

Top-16, without the doubled wire, was taken to sign-off: 21 pins over the
slew limit remain at the slow corner (worst ``wire3546/A`` 2.933 ns against
2.507 ns) and 22 over capacitance (worst ``hold20543/X`` 463.9 fF against
300 fF, a hold buffer of the routed ECO driving a long net). Top-17 ran the
flow with the doubled wire in a separate build folder: global route at
+0.003 ns and -0.126 ns, detailed route at +0.108 ns and -0.185 ns with no
overflow. It was stopped in the routed ECO to free the machine for the
sign-off runs, so its final misses are not known, and the setting is not in
the flow's configuration.
