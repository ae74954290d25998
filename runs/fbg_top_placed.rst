Subsystem top placed
====================

The top was placed four times here (top-1 to top-4 in the table of runs) with
the partition as a macro from its placed-stage views
(LEF abstract and one Liberty view a corner, each written in a session of its
own). Timing is at the slow corner with scan flops, clock gates, 5% OCV, 0.35 ns
setup uncertainty, ideal clocks and placement parasitics. Paths inside the
partitions are not part of these figures.

Band height
-----------

The first placements used a north band of 460 um. The result buffer
(RM_IHPSG13_1P_1024x64, 336 um high) then left a logic strip of about 65 um
above it, under all 556 north pins. Global routing, run to estimate congestion,
overflowed heavily, most of it in the band::

    Metal3          586532        209734           35.76%             3 /  1 / 5133
    Metal5         1016319        202780           19.95%             8 /  1 / 7639
    Total          2958635        890216           30.09%            16 / 18 / 16383

Sorting the congestion report by region gave 10,470 of the overflow in the band
and 5,913 over the partitions. The band was raised to 700 um, which gives a strip
of about 300 um above the result buffer and makes the die 3,810 x 4,615 um.

==========================  ===============  ===============
Figure (resize stage)       band 460 um      band 700 um
==========================  ===============  ===============
WNS (ns)                    -6.113           -5.637
TNS (ns)                    -48.23           -129.65
Global-route overflow       16,383           7,340
Overflow in the band        10,470           2,343
Overflow over partitions    5,913            4,997
Cells                       21,256           20,617
==========================  ===============  ===============

The overflow over the partitions comes from nets that the router takes across a
partition, where only TopMetal2 is free. The plan routes nothing across a
partition, so the spines need routing guidance before detailed routing. That is
not done here.

Worst paths
-----------

The runs above (top-2, top-3) missed the target of -0.59 ns by about 5 ns, in
two places:

* ``u_result_collect`` took the four partitions' ``res_data`` and ``res_req``
  straight into its arbiter and the ``mem_din`` multiplexer, with inputs from
  both spines, 3.3 mm apart. The worst path ran from
  ``u_result_collect.req_q[3]`` through the grant logic to
  ``u_result_collect.mem_din[20]`` (-6.11 ns), with 7.8 ns in one a221oi_1
  driving 0.59 pF across the die.
* ``u_mbist_port`` selects ``mbist_dout`` from 18 SRAMs in one cycle, four of
  them partitions at the far ends of the spines.

The RTL then changed (15,017 top cells, with each partition's result
registered as ``u_result_collect.data_q`` before the multiplexer), and the last
run (top-4) with the 700 um band gave::

    u_mbist_port.mbist_dout[60]$_DFF_PN0_/D (sg13g2_sdfrbp_1)   10.983   14.686   -3.703 (VIOLATED)
    u_mbist_port.mbist_dout[62]$_DFF_PN0_/D (sg13g2_sdfrbp_1)   11.017   14.716   -3.699 (VIOLATED)
    u_mbist_port.mbist_dout[58]$_DFF_PN0_/D (sg13g2_sdfrbp_1)   11.014   14.688   -3.674 (VIOLATED)

==========================  ===============
Figure (top-4, resize)      band 700 um
==========================  ===============
WNS (ns)                    -3.701
TNS (ns)                    -164.49
Global-route overflow       6,985
Overflow in the band        2,402
Overflow over partitions    4,583
Cells                       21,117
==========================  ===============

All ten worst endpoints are now ``u_mbist_port.mbist_dout``. The path starts at
the ``mbist_sel`` pin (3.0 ns input delay), crosses the die twice on buffer
chains (2.2 ns and 2.1 ns on single buf_16 stages driving about 0.55 pF) and
reaches the register at 14.69 ns against 10.98 ns. This RTL path needs
pipelining: ``mbist_sel`` registered at the pins, and a register stage for each
partition's read-back in its spine ahead of the final multiplexer. The interface
specification's read-back latency (``mbist_dout`` from cycle T+4) must allow for
the extra stages.

The CI checks, run on the top's global placement, found 8 unconstrained
endpoints, ``u_result_collect.data_q[1:0]``, ``[65:64]``, ``[129:128]`` and
``[193:192]``. They capture the partitions' ``res_data[1:0]``, which the
partition ties to 0 (reserved bits), so its timing view has no arc for them.
Either the collector leaves those bits out or the partition's view must carry
them. ``res_data[31:30]`` (fiber field) are left out of the view for the same
reason.

Scan and checks
---------------

The first 460 um run left 71 scan flops off the chains: the timing-driven
placer had sized them to sg13g2_sdfrbp_2 before stitching, and the stitcher
took only the _1 flops. It now takes every drive strength of the scan flop, and
the floorplan check then found all 2,591 scan flops on the top's four chains
(three on ``clk``, one on ``axi_clk``). The floorplan check passes on the last
top: partitions R0 in the west column and MY in the east, both SRAMs MX, 556
north pins in the interface specification's order, and 123 TopMetal2 straps,
none wider than 5 um, so the wide-line spacing rule does not apply.
check_power_grid reports every shape of VDD and VSS connected, so the
TopMetal2 straps join the partitions' TopMetal1 pins.

Not checked
-----------

Hold (-0.6 ns with ideal clocks, from the SRAM input hold), the clock tree,
routing, IR drop and the partition's paths in flat timing were not run. The
pdngen warnings PDN-0110 (no via between Metal4 and Metal5) come from Metal5
straps that end 0.09 um into the gap between an SRAM's VDD! and VDDARRAY!
pins. The other straps over those pins connect.
