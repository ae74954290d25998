Partition rebuilt with the memory clear (fiber-10)
==================================================

The top's gate-level run mix found gratings whose gates never open returning
the spectrum memory's earlier content, because no first-pulse write reaches
their points. The RTL now starts every point of a sweep at 0: the
correlation writes 0 to each spectrum word after its last read, and after
reset the partition clears its four SRAMs in 2,048 cycles with ``ctl_ready``
low. This is the first RTL change after the freeze (README, RTL freeze).

Run fiber-10 rebuilt the partition from synthesis with the same outline,
pins, floorplan and flow settings as fiber-9, on 8 threads, in 41 minutes to
views. The clear adds a 12-bit counter and the write path of the clear on
each SRAM's inputs; synthesis went from 32,119 to 32,209 cells.

==========================  ==============  ==============  ==============
Figure                      fiber-9         fiber-10 flow   fiber-10 sign-off
==========================  ==============  ==============  ==============
setup, func slow            +1.651 ns       +1.283 ns       +1.283 ns
hold, fast                  +0.071 ns       +0.064 ns       +0.064 ns
cell area                   644,190 um2     642,668 um2     642,670 um2
power, typical, workload    26.30 mW                        26.94 mW
static IR drop, VDD         0.07%                           0.075%
==========================  ==============  ==============  ==============

The full run (``signoff run signoff/fbg_fiber.toml --record -j 6``) passed::

    figures: bench_grating_cycles=512 synth_cells=32209 die_area_um2=3.1485e+06
      cell_area_um2=6.4267e+05 power_mw=26.939 setup_slack_ns=1.2834 hold_slack_ns=0.064232
    SIGNOFF PASS fbg_fiber: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two surviving mutants are the ones listed before (acc_engine lines 155
and 186); the bench's mutant scores are 29 of 30 and 19 of 20.

The setup slack fell by 0.37 ns against fiber-9. Sign-off's worst paths at
the slow corner now run from ``u_corr_lanes/valid[5]`` to the template window
registers (``window[55]`` +1.283 ns, ``window[48]`` +1.382 ns), followed by
``rst_n`` to the memory-test read-back registers (+1.398 ns). The clear's
logic is not on them; the change of worst path came with the new placement
and was not analysed further.
