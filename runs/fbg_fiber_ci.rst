Fiber partition CI placement
============================

``make -f flow/Makefile ci`` runs the partition from its RTL through global
placement, then three checks on that database: the constraint, endpoint, macro
and supply checks of the flow, the floorplan and scan check, and the floorplan
check on its bad case, which must fail. From an empty build folder it took
3 min 3 s on 8 threads, synthesis included.

The first timed run failed in the floorplan check::

    MISS: cell u_spectrum_mem/g_sram\[1\].u_sram/place12070 lies in the keep-out of u_spectrum_mem/g_sram\[0\].u_sram/u_macro
    MISS: cell u_spectrum_mem/g_sram\[1\].u_sram/place12069 lies in the keep-out of u_spectrum_mem/g_sram\[1\].u_sram/u_macro
    check_floorplan fbg_fiber: 2 misses

Two buffers of the timing-driven placer overlapped the edge of the blockage
that covers the SRAM rows. The top's placement left 438 such cells in its SRAM
keep-outs. The placement stage now moves every cell that overlaps a hard
blockage to the blockage's nearest edge before it saves the database, and the
repair stage does the same after each repair. The rerun passed::

    CI placement checks passed
    check_floorplan fbg_fiber: pass
    PASS: check_floorplan rejected the bad case

==============================  ==============  ==============
Figure                          First run       Rerun
==============================  ==============  ==============
Floorplan check misses          2               0
Cells moved off blockages       none            113
WNS at global placement (ns)    +1.603          +1.603
==============================  ==============  ==============

The constraint check reads the SDC and fails on any warning, which is how
OpenSTA reports an object that matches nothing. The endpoint check runs
check_setup for unconstrained endpoints, unclocked registers, loops and
generated clocks. The supply check needs every supply pin on a supply net and
check_power_grid clean on VDD and VSS after a legalization in the check's own
session, because cells reach the rails only once they are legal.

signoff's early run is not part of this target.
