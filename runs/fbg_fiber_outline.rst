Fiber partition outline
=======================

The first placement of the partition's RTL (29,672 cells once ABC's buffers
were removed) showed that the provisional outline of 1,630 x 1,750 um is too
small for the channel. The floorplan stage reported::

    cells after scan 520974 um2: a channel of 618 um, an outline of 1630 x 1932 um (fitted height 1932)
    channel from 654.26 to 1276.96 um, 623 um high
    375 pins on the west edge, from 808.50 to 1122.66 um

At 1,750 um the channel between the SRAM keep-outs is 441 um high, which gives
714,600 um2 of rows. The cells after scan replacement (520,974 um2) would fill
73% of that before any repair, against the plan's 52%.

Cause and fix
-------------

The plan sized the channel for about 0.40 mm2 of cells. Scan replacement alone
adds 20 um2 to each of the 4,332 registers, and the measured area after scan is
0.52 mm2. The floorplan stage therefore derives the outline's height from the
measured area: the width stays at 1,630 um (two SRAM columns), and the channel
holds the cells after scan at 52%, or the 375 west-edge pins at two Metal3
tracks each if that is more. DIE_HEIGHT in the partition's settings fixes the
height at RTL freeze.

==========================  ==================  ==================
Figure                      1,630 x 1,750 um    1,630 x 1,932 um
==========================  ==================  ==================
Channel height              441 um              623 um
Utilization after scan      73%                 52.2%
Utilization after spares    about 80%           57.0%
==========================  ==================  ==================

The 73% and 80% figures are computed from the measured areas and were not
placed. The 1,932 um outline makes the top's die 3,810 x 4,373 um instead of the
planned 3.8 x 4.0 mm, because the band and two partition rows no longer fit in
4.0 mm. The RTL at this point had 29,672 cells, nearly twice the 16,000 of the
plan, and the outline will move with it until the RTL is frozen.
