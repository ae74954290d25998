Worst paths at sign-off: the clean run of 8422810
=================================================

Excerpts of the sign-off command's timing reports from ``make signoff`` in
a fresh clone of ``8422810`` (runs/trials_after_release.rst, "Clean run of
8422810"), with extracted parasitics at the corner's maximum or minimum RC:
``signoff run signoff/fbg_top.toml`` (SIGNOFF PASS, 30 checks) and
``signoff run signoff/fbg_fiber.toml`` (SIGNOFF PASS, 30 checks). Each
excerpt is the path of least slack over the report's path groups, with only
its header and slack lines kept; they were cut from the reports by a short
script that is not part of the repository. The figures rest on the kit's
SRAM Liberty views.

fbg_top, func mode, slow corner, setup
--------------------------------------
::

    Startpoint: u_result_collect/fields_q[3]$_DFF_PN0_
    Endpoint: u_result_collect/mem_din[5]$_DFFE_PN0P_
    Path Group: clk
    Path Type: max
                                           15.0460   data arrival time
                                 -0.3500   15.6608   clock uncertainty
                                 -0.4441   15.3913   library setup time
                                           15.3913   data required time
                                          -15.0460   data arrival time
                                            0.3453   slack (MET)

fbg_top, func mode, fast corner, hold
-------------------------------------
::

    Startpoint: g_gate[2].u_gate_unit/next_grating[5]$_DFF_PN0_
    Endpoint: u_result_collect/mem_din[9]$_DFFE_PN0P_
    Path Group: clk
    Path Type: min
                                            1.9770   data arrival time
                                  0.0500    2.0928   clock uncertainty
                                 -0.1047    1.8914   library hold time
                                            1.8914   data required time
                                           -1.9770   data arrival time
                                            0.0856   slack (MET)

fbg_fiber, func mode, slow corner, setup
----------------------------------------
::

    Startpoint: u_corr_lanes/valid[5]$_DFF_PN0_
    Endpoint: u_corr_lanes/window[55]$_DFF_P_
    Path Group: clk
    Path Type: max
                                           12.1882   data arrival time
                                 -0.3500   13.9217   clock uncertainty
                                 -0.5518   13.5162   library setup time
                                           13.5162   data required time
                                          -12.1882   data arrival time
                                            1.3281   slack (MET)

fbg_fiber, func mode, fast corner, hold
---------------------------------------
::

    Startpoint: u_spectrum_mem/mbist_dout[0]$_DFFE_PN0P_
    Endpoint: mbist_dout[0] (output port clocked by clk)
    Path Group: clk
    Path Type: min
                                            1.4745   data arrival time
                                  0.0500    1.1098   clock uncertainty
                                            1.4098   data required time
                                           -1.4745   data arrival time
                                            0.0648   slack (MET)

