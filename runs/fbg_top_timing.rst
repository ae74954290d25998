Top placed timing
=================

Runs top-5 to top-7 took the top from -4.02 ns to +0.08 ns of setup slack at
the slow corner after the repair stage, with the partition as a macro from its
placed-stage views (run fiber-4), scan flops, clock gates, 5% OCV, 0.35 ns
setup uncertainty, ideal clocks and placement parasitics. Every change was in
the RTL. The partitions sit at the far ends of the two spines, so every path
that collects a word from all four of them crosses the die.

Read-back of the memory test
----------------------------

Run top-5 registered each partition's read-back word, but the 18-way
multiplexer still followed the unregistered select from the pins, and the
placer spread its gates across the die::

    u_mbist_port.mbist_dout[57]$_DFF_PN0_/D (sg13g2_sdfrbp_1)   11.05   15.07   -4.02 (VIOLATED)

The select is now registered at the pins, each partition's word register is
cleared unless its partition is selected, and the last stage is an OR of six
registered words. The read-back latency stays at five cycles.

Result collector
----------------

With the read-back fixed, run top-6 failed in one group only: from the request
registers through the round-robin grant to a 4-way multiplexer whose inputs
come from both spines::

    u_result_collect/_1960_/Y (sg13g2_a221oi_1)   2.557   10.611
    u_result_collect/mem_din[18]$_DFFE_PN0P_/D    -1.186 slack (VIOLATED)

Each partition's result port now passes two relay registers, which the toggle
handshake allows, and the grant is registered before the word is selected by an
AND-OR of registered words. The buffer write therefore comes one cycle later.
The top bench caught a counting fault of the first version of this change (a
take and a read in the same cycle), and passed after it was fixed.

==========================  =========  =========  =========
Figure (resize stage)       top-5      top-6      top-7
==========================  =========  =========  =========
WNS (ns)                    -4.021     -1.186     +0.077
TNS (ns)                    -120.80    -2.18      0.00
Hold, ideal clocks (ns)     -0.637     -0.637     -0.620
Global-route overflow       5,622      8,119      6,744
Cells                       21,036     21,589     21,826
==========================  =========  =========  =========

Not done
--------

The overflow is from nets that the global router takes across the partitions,
where only TopMetal2 is free. Routing guidance for the spines, the clock tree,
hold repair and routing are not done, so these figures are placement
estimates only.
