Top rebuilt with a balanced clock tree and corner parasitics
============================================================

Run top-14 rebuilt the top from a clean build folder on the partition's
views of fiber-9, with four changes against top-11:

- the ``clk`` register tree is balanced after the tree builder
  (runs/fbg_top_clock.rst), 937 delay cells;
- a diode stands beside every partition input and every gate that a
  partition drives (1,480), put in before global routing;
- the routed stages time each corner at sign-off's capacitance (1.12 times
  the nominal extraction at the slow corner, 0.88 at the fast);
- the routed ECO first sizes up the drivers of slew and capacitance
  violators and the clock buffers whose register pins slew over 0.17 ns at
  the slow corner (79 cells), then repairs setup by sizing and buffering.
  Its first try crashed in the resizer's buffer removal (``stitchTrees``),
  so that move is left out.

=========  ========  ========  =========  ==========  ========  ==========
Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow    Cells     Area (um2)
=========  ========  ========  =========  ==========  ========  ==========
resize     +0.157    0.00      -0.559     4,518 est.  21,774    419,838
cts        +0.266    0.00      +0.024                 26,131    520,580
grt        +0.104    0.00      -0.278     0 grt       28,165    537,320
route      -0.300    -0.50     -0.211     0 drt       28,555    539,443
eco        -0.086    -0.09     -0.000     0 drt       29,159    547,916
final      -0.086    -0.09     -0.000                 297,824   547,916
=========  ========  ========  =========  ==========  ========  ==========

Global route met setup with no overflow, but hold read -0.278 ns at the fast
corner on scan and spine paths after the stage's last legalization, so the
top now routes from a global-route hold of -0.3 ns and leaves hold to the
ECO. The ECO inserted 133 hold buffers in ``func`` and 29 on the BIST paths,
14 SRAM slew buffers, and rerouted 1,862 nets with no router violation.

Sign-off
--------

The full run (``signoff run signoff/fbg_top.toml --record -j 8``, 57
minutes, 57 of them until DRC ended) ended::

    figures: ... cell_area_um2=5.4792e+05 wire_length_um=7.0847e+06 power_mw=140.51
      period_ns=11.764 setup_slack_ns=-0.085715 hold_slack_ns=-0.000308
    SIGNOFF FAIL fbg_top (not signed off): 25 passed; failed: clocks; open: gatesim,
      slack, electrical

DRC, LVS, routing, antenna, grid, IR drop, power, placement, macros,
crossings, equivalence, the bench, coverage, mutants and levels passed. The
clocks check failed only because the pending row for port skew had nothing
left under it; the row is removed, and its clock-pin slew miss is pending.
Setup and hold read the same as the flow's final stage::

    fail setup/func/slow_1p08V_125C: -0.085715 ns (at least 0),
      u_result_collect/u_buffer/u_macro/A_DOUT[43] to u_mbist_port.mbist_dout[43]$_DFF_PN0_/D;
      1 of 7202 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.000308 ns (at least 0),
      u_gate_reader.mem_bm[46]$_DFFE_PN0P_/Q to u_gate_reader.u_table/u_macro/A_BM[38]; 4 of 7198 endpoints miss

=====================================  ==================  ==================
Figure (sign-off)                      top-11              top-14
=====================================  ==================  ==================
setup, func slow                       -0.255 ns, 9 ends   -0.086 ns, 1 end
hold, fast                             -0.076 ns, 4 ends   -0.0003 ns, 4 ends
slew pins over, slow                   36                  30
capacitance pins over, slow            103                 41
port skew, clk                         0.590 ns (miss)     pass
clock-pin slew, typical                272 ps, 26 pins     216 ps, 15 pins
clk skew, extracted, slow (own check)  1.209 ns            0.798 ns
clk skew, extracted, fast (own check)  0.553 ns            0.276 ns
=====================================  ==================  ==================

The slew misses now show first at the new diodes (``partition_diode_660/A``
at 4.34 ns against 2.507 ns): they sit at the far ends of long nets between
the partitions and the band, where the partition's own input pin has no slew
limit in its view. The capacitance misses are repair buffers driving the
same nets (880.6 fF against 600 fF). Sizing the drivers was not enough for
these nets; they need buffers along their routes before detailed routing.

The clock check on the extracted layout (``make -C flow LEVEL=fbg_top
check-clock CLOCK_DB=build/fbg_top/final.odb``) still misses at the slow
corner: skew 0.798 ns against the own bound of 0.60 ns, u_fiber3's pin
0.321 ns off its alignment, ``axi_clk`` 0.371 ns off ``clk``, and 0.437 ns of
slew at the root's input nets (``wire18730/A``, ``partition_clk_root/A``),
which the port now drives directly because the register tree needs no root
delay chain.

Own checks on this layout
-------------------------

=============================  =================================================
Check                          Result
=============================  =================================================
flat timing (``sta``)          func slow setup -0.086 ns, fast hold -0.0003 ns
                               in func and shift; shift slow passes
layout checks                  pass: channels 39.92 and 39.90 um, 556 ports in
                               order, partition pins on their spines' edges,
                               layers, TopMetal2 spacing
scan shift                     pass: chains of 1,073, 1,073, 1,072 and 139 flops
BIST timing                    partition passes; the top misses hold on 3 SRAM
                               BIST pins at slow (-0.214 ns) and 6 at fast
                               (-0.112 ns)
IR drop of both levels         VDD 0.406%, VSS 0.389% (top 4.04 and 4.03 mV,
                               partition 0.83 and 0.63 mV), limit 3%
strict antenna                 fbg_fiber 46 markers, worst ratio 248.3
                               against 200 (Ant.b, Metal4 and up); fbg_top,
                               partitions included, 90 markers, worst 261.6
                               (35 minutes for both levels)
=============================  =================================================
