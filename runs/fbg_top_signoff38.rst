Worst paths at sign-off: trial top-38 and the partition of the clean run
========================================================================

Excerpts of the sign-off command's timing reports, with extracted
parasitics at the corner's maximum or minimum RC: for the top, ``signoff
run signoff/fbg_top.toml`` in trial top-38's folder (``0430507``'s routed
ECO and touch-up round on the routed database that a clean checkout makes,
runs/trials_after_release.rst); for the partition, the sign-off run of the
clean run of ``6911119`` (SIGNOFF PASS, 30 checks). Each excerpt is the
path of least slack over the report's path groups, with only its header and
slack lines kept. The figures rest on the kit's SRAM Liberty views.

fbg_top, func mode, slow corner, setup
--------------------------------------
::

    Startpoint: g_gate[2].u_gate_unit/next_grating[0]$_DFF_PN0_
    Endpoint: g_gate[2].u_gate_unit/invalid_lowest[5]$_DFFE_PN0P_
    Path Group: clk
    Path Type: max
                                           15.5074   data arrival time
                                 -0.3500   15.7765   clock uncertainty
                                 -0.3176   15.6886   library setup time
                                           15.6886   data required time
                                          -15.5074   data arrival time
                                            0.1812   slack (MET)

fbg_top, func mode, fast corner, hold
-------------------------------------
::

    Startpoint: g_gate[3].u_gate_unit/queue_word[120]$_DFFE_PN0P_
    Endpoint: u_result_collect/end_position[33]$_DFFE_PN0P_
    Path Group: clk
    Path Type: min
                                            1.9664   data arrival time
                                  0.0500    2.0894   clock uncertainty
                                 -0.0956    1.8655   library hold time
                                            1.8655   data required time
                                           -1.9664   data arrival time
                                            0.1009   slack (MET)

fbg_fiber, func mode, slow corner, setup
----------------------------------------
::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_spectrum_mem/mbist_dout[23]$_DFFE_PN0P_
    Path Group: asynchronous
    Path Type: max
                                           12.3086   data arrival time
                                 -0.3500   13.9137   clock uncertainty
                                           13.4995   data required time
                                          -12.3086   data arrival time
                                            1.1909   slack (MET)

fbg_fiber, func mode, fast corner, hold
---------------------------------------
::

    Startpoint: u_spectrum_mem/mbist_dout[0]$_DFFE_PN0P_
    Endpoint: mbist_dout[0] (output port clocked by clk)
    Path Group: clk
    Path Type: min
                                            1.4792   data arrival time
                                  0.0500    1.1146   clock uncertainty
                                            1.4146   data required time
                                           -1.4792   data arrival time
                                            0.0647   slack (MET)

