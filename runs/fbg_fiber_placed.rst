Fiber partition placed
======================

This run (fiber-4 in the table of runs, the same figures as fiber-3) took the
partition's RTL (29,708 cells after ABC's buffers were
removed, LANES = 4) through synthesis, floorplan, scan replacement, power grid,
global placement, repair with detailed placement, and spare cells. Timing is at
the slow corner with every register a scan flop, the two clock gates, 5% OCV,
0.35 ns setup uncertainty, ideal clocks and placement parasitics.

===========  ========  ========  ========  =========  =======  ============  ======
Stage        WNS (ns)  TNS (ns)  Hold (ns) Overflow   Cells    Area (um2)    Util.
===========  ========  ========  ========  =========  =======  ============  ======
place        +1.603    0.00      -0.340    0.195 gpl  33,781   555,994       55.7%
resize       +1.599    0.00      -0.390    0 grt      34,128   560,194       56.1%
spares       +1.603    0.00      -0.378               34,812   569,693       57.1%
===========  ========  ========  ========  =========  =======  ============  ======

The target of -0.59 ns is met with 1.6 ns to spare. The worst paths are the
2048x64 reads into the spectrum word register, which leave the SRAM 9.48 ns
after its clock::

    u_spectrum_mem/dout_q[106]$_DFF_P_/D (sg13g2_sdfrbp_1)   11.076    9.477    1.599 (MET)
    u_spectrum_mem/dout_q[119]$_DFF_P_/D (sg13g2_sdfrbp_1)   11.076    9.476    1.600 (MET)

The hold figure is with ideal clocks. It comes from the SRAMs' input hold
(1.08 ns on A_DIN and A_BM), which the clock lead of the tree and hold repair
must cover after this stage. Global routing, run only to estimate congestion,
had no overflow on Metal2 to Metal5.

Floorplan and scan
------------------

The outline is 1,630 x 1,932 um (see the outline record). The 4,332 registers
are sg13g2_sdfrbp_1 and are stitched by location into four chains of 1,083
flops from scan_in[i] to scan_out[i]. There are 342 spare cells (1% of
34,124 cells) on a 30 x 12 grid through the channel, each with its own tie-low
cell. The partition's supply pins are 43 TopMetal1 straps (21 VDD, 22 VSS)
that mirror about x = 815 um.

The floorplan check passed on this database (keep-outs of 20 um on the pin
edge and 5 um elsewhere clear, 375 pins on the west edge in the order of the
interface specification, all scan flops on chains). The CI checks passed on the
global placement: no unconstrained endpoint, no constraint warning, macros
legal, and every supply pin connected, with both nets reported connected by
check_power_grid.

Not checked
-----------

No clock tree, routing, extraction or sign-off run was made here. The slack
rests on the kit's SRAM Liberty models with a corrected output capacitance limit
(see the tool notes below). Hold and clock-path slew are left to the stages
after placement.

Tool notes
----------

The kit's SRAM views state A_DOUT's max_capacitance as 6.4e-14 in a library
whose unit is 1 pF, and repair_design stopped with RSZ-0169 on the first run::

    [ERROR RSZ-0169] Max cap for driver .../u_macro/A_DOUT[9] of type
    RM_IHPSG13_1P_2048x64_c2_bm_bist is unreasonably small 0.000pF.

The stages read a build copy of each SRAM view with 0.064 pF. Sign-off reads
the kit's views and may report the same limit.
