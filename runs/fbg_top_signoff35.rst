Worst paths at sign-off: trial top-35 and its partition
========================================================

Excerpts of the sign-off command's timing reports, written by
``signoff run`` in trial top-35's folder (``558c2e5``'s routed ECO on trial
top-29's routes, runs/trials_after_release.rst), with extracted parasitics
at the corner's maximum or minimum RC. The partition is fiber-12's build,
with its sign-off run redone there under the changed collision check. The
figures rest on the kit's SRAM Liberty views. Only the header and the slack
lines of each path are kept.

fbg_top, func mode, slow corner, setup
--------------------------------------
::

    Startpoint: g_gate[2].u_gate_unit/next_grating[0]$_DFF_PN0_
    Endpoint: g_gate[2].u_gate_unit/invalid_lowest[4]$_DFFE_PN0P_
    Path Group: clk
    Path Type: max
                                           15.3316   data arrival time
                                 -0.3500   15.7295   clock uncertainty
                                 -0.3158   15.6418   library setup time
                                           15.6418   data required time
                                          -15.3316   data arrival time
                                            0.3102   slack (MET)

fbg_top, func mode, fast corner, hold
-------------------------------------
::

    Startpoint: g_gate[0].u_gate_unit/cycle[9]$_DFF_PN0_
    Endpoint: u_csr/bridge_rdata[22]$_DFFE_PN0P_
    Path Group: clk
    Path Type: min
                                            1.9244   data arrival time
                                  0.0500    2.0100   clock uncertainty
                                 -0.1001    1.8268   library hold time
                                            1.8268   data required time
                                           -1.9244   data arrival time
                                            0.0976   slack (MET)

fbg_fiber, func mode, slow corner, setup
----------------------------------------
::

    Startpoint: u_corr_lanes/valid[5]$_DFF_PN0_
    Endpoint: u_corr_lanes/window[55]$_DFF_P_
    Path Group: clk
    Path Type: max
                                           12.2590   data arrival time
                                 -0.3500   13.9388   clock uncertainty
                                 -0.5513   13.5349   library setup time
                                           13.5349   data required time
                                          -12.2590   data arrival time
                                            1.2760   slack (MET)

fbg_fiber, func mode, fast corner, hold
---------------------------------------
::

    Startpoint: u_spectrum_mem/mbist_dout[0]$_DFFE_PN0P_
    Endpoint: mbist_dout[0] (output port clocked by clk)
    Path Group: clk
    Path Type: min
                                            1.4790   data arrival time
                                  0.0500    1.1148   clock uncertainty
                                            1.4148   data required time
                                           -1.4790   data arrival time
                                            0.0642   slack (MET)

In shift mode the worst setup slack is +34.28 ns at the top and +32.68 ns in
the partition, and the worst hold slack equals func mode's (+0.098 ns and
+0.064 ns).
