Fiber partition slew repair and views
=====================================

Run fiber-8 repeated the routed ECO of fiber-7 with one more step. Sign-off
had read three SRAM 0 data pins up to 8 ps over the SRAM's 0.5952 ns input
slew limit at the slow corner::

    u_spectrum_mem/g_sram[0].u_sram/u_macro/A_DIN[43]  0.595200  0.603394  -0.008194 (VIOLATED)
    u_spectrum_mem/g_sram[0].u_sram/u_macro/A_DIN[59]  0.595200  0.602596  -0.007396 (VIOLATED)
    u_spectrum_mem/g_sram[0].u_sram/u_macro/A_DIN[49]  0.595200  0.600890  -0.005690 (VIOLATED)

Their drivers are NAND2 gates in the accumulator, each driving two SRAM data
pins and two BIST mux buffers over about 70 fF of wire. The flow read the same
pins at 0.549 ns, about 10% under sign-off. ``repair_design`` on the routed
layout had made things worse in fiber-6, so the ECO now places one buffer
(sg13g2_buf_4) in front of the SRAM pins of every net whose slow-corner slew
at an SRAM input exceeds 80% of the Liberty limit, just outside the pin-edge
keep-out. Eight pins on five nets qualified (0.479 to 0.549 ns). The stage
rerouted 41 nets with no router violation.

==============================  ==============  ==============
Figure                          fiber-7         fiber-8
==============================  ==============  ==============
worst SRAM input slew           0.6034 ns       within limit
sign-off setup (func, slow)     +1.651 ns       +1.651 ns
sign-off hold (fast)            +0.071 ns       +0.071 ns
router violations after ECO     0               0
cells (final, with fill)        87,788          87,788
cell area                       644,047 um2     644,119 um2
==============================  ==============  ==============

The full sign-off run on fiber-8 (``signoff run signoff/fbg_fiber.toml``,
26 minutes) then passed every check except two. Electrical failed only
because the two pending rows for the slew misses had nothing left under
them, and record because the power figure of the first passing power check
was not yet in the sign-off record. Both rows were removed and the run was
repeated with ``--record``.

The partition's views are now written from the routed database with its
extracted SPEF, one corner a session (slow, typical, fast), and each comes
with the registers' mean clock arrival, which the top's clock tree uses:

=======  ==============  ===============
Corner   Late (ns)       Early (ns)
=======  ==============  ===============
slow     2.588           2.341
typical  1.659           1.501
fast     1.143           1.034
=======  ==============  ===============

The views of the placed partition (``make -C flow LEVEL=fbg_fiber
early-views``) serve only the top's synthesis and early checks in CI.
