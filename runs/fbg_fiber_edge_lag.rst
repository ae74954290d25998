Edge-lag ECO on the partition (fiber-eco-1)
===========================================

A peak on lag 0 or lag 31 was interpolated against a neighbour outside the
correlation window. The ECO flags such a grating in result bit [1] and reports
its integer lag with a fraction of 0 (interface specification, Edge lags).
The RTL change is ``eco/edge_lag.patch``. ``make eco`` applies it to a copy of
the sources, synthesizes the copy for the equivalence checks, and runs
``flow/fbg_fiber_eco/edge_lag.tcl`` on fiber-10's signed-off database.

The script works by query on the routed database. It taps the D pins of the
result register's lag bits (the next word's lag), and adds:

====================  =====  =====================================================
Cell                  Count  Function
====================  =====  =====================================================
sg13g2_or4_1          1      any of lag bits 0 to 3 set
sg13g2_and4_1         1      all of lag bits 0 to 3 set
sg13g2_nor2_1         3      lag 0, and two drivers of the fraction's enable
sg13g2_and2_1         13     lag 31, and the fraction's 12 D pins
sg13g2_or2_1          1      the edge flag, D of the new register
sg13g2_dlygate4sd3_1  1      hold at the port (minimum output delay -0.3 ns)
sg13g2_buf_4          1      the port's driver for ``res_data[1]``
====================  =====  =====================================================

The register for bit [1] is a spare scan flop (``spare_151_sg13g2_sdfrbp_1``,
99 um from the word's bit 2), clocked from the nearest leaf of the register
tree with room, with its scan pins on the tie cell that held ``res_data[1]``
at 0. The other spares of the right kinds stood more than 100 um from where
their gates belong, so the gates are new cells. Every signed-off cell was held
while the 21 new cells were legalized (largest move 75 um, the port buffer off
the die edge), 36 filler cells under them were taken out and the rest put back,
and 43 nets were routed again with no violation from the router.

Sign-off counts 21 changed instances (``eco_changed_cells``: 21 added, none
removed or resized) against 40,050 signed-off instances without filler cells,
0.05%, and its limit of 800 (under 2%).

==========================  ==============  ==============
Figure                      fiber-10        fiber-eco-1
==========================  ==============  ==============
setup, func slow            +1.283 ns       +1.283 ns
hold, fast                  +0.064 ns       +0.064 ns
``res_data[1]``, setup      constant        +5.644 ns
``res_data[1]``, hold       constant        +0.095 ns
cell area                   642,670 um2     642,880 um2
power, typical, workload    26.94 mW        26.95 mW
==========================  ==============  ==============

The first full run (``signoff run signoff/fbg_fiber_eco.toml --record -j 5``)
passed 29 checks, DRC and LVS among them, and failed frozen only because its
table listed an exception for filler cells, which the check does not count;
the exception was dropped. The second full run passed::

    figures: bench_grating_cycles=512 synth_cells=32253 die_area_um2=3.1485e+06
      cell_area_um2=6.4288e+05 power_mw=26.945 setup_slack_ns=1.2834
      hold_slack_ns=0.064216 eco_changed_cells=21
    SIGNOFF PASS fbg_fiber_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its frozen check kept the ports, outline, pins, pin order and the place of
every signed-off cell; equivalence proved the ECO's netlist against the
patched RTL's synthesis, and the RTL check compared it with the patched RTL. A first try of the script named each new net after
its cell, which a netlist cannot hold, and sign-off's netlist reader stopped on
it; the nets now carry a suffix.

Assembly with the ECO
---------------------

The top's database is not changed: ``make eco-assembly`` streams top-16's
layout with the ECO partition's GDS and writes the top's timing views again
with the partition's new ones. Flat timing of both levels with the ECO
partition (``make eco-flat-timing``) passes in all four sessions with the
same worst paths and figures as before the ECO:

==========  ======  ==========  ==================================================================
Session     Check   Slack       Path
==========  ======  ==========  ==================================================================
func slow   setup   +0.175 ns   m_axis_tready to u_axis_out.entry_data[66]
func fast   hold    +0.041 ns   u_result_collect/peak_q[81] to fields_q[77]
shift slow  setup   +33.997 ns  u_fiber1/u_spectrum_mem/dout_q[127] to scan_out[11]
shift fast  hold    +0.041 ns   u_result_collect/peak_q[81] to fields_q[77]
==========  ======  ==========  ==================================================================

The new register's path ends at the partition's ``res_data[1]``, which the
top leaves unconnected, so no flat path reaches it; at the partition's port it
has +5.644 ns of setup and +0.095 ns of hold against the port budgets.
