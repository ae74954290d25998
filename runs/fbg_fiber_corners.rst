Partition rebuilt at sign-off's corner parasitics
=================================================

Run fiber-9 rebuilt the partition from a clean build folder on a new
machine, from synthesis to GDS and views, with one change to the routed
stages: they now extract the layout once per corner and time each corner as
sign-off does. Sign-off's parasitics step notes how it reads the flow's rules::

    PASS  corners      12 of 12 items passed
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are
            its capacitance times 1.12 and 0.88

The routed stages therefore scale the nominal extraction's capacitance by
1.12 at the slow corner and 0.88 at the fast one (``adjust_rc``), and the
partition's slow and fast views and the BIST timing check read those
extractions. A first try with the kit's separate max and min rule files gave
a route at -11.267 ns: OpenRCX read several times the nominal capacitance
from them (435 fF on a net of one load), so they are not used.

Placement came out as in fiber-4 (34,812 cells placed), so the build
repeats at 8 threads. The routed ECO found no slew or capacitance violator
to size, buffered 10 SRAM inputs and rerouted 71 nets.

==========================  ==============  ==============  ==============
Figure                      fiber-8 flow    fiber-9 flow    fiber-9 sign-off
==========================  ==============  ==============  ==============
setup, func slow            +2.271 ns       +1.651 ns       +1.651 ns
hold, fast                  +0.072 ns       +0.071 ns       +0.071 ns
cell area                   644,119 um2     644,192 um2     644,190 um2
==========================  ==============  ==============  ==============

The flow's final figures now equal sign-off's. The full run
(``signoff run signoff/fbg_fiber.toml --record -j 6``, 29 minutes, 28 of
them until DRC ended) passed::

    figures: ... cell_area_um2=6.4419e+05 wire_length_um=2.2715e+06
      power_mw=26.303 period_ns=11.764 setup_slack_ns=1.6512 hold_slack_ns=0.07073
    SIGNOFF PASS fbg_fiber: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
