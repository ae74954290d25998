Top global route trial
======================

The placed top of run top-7 overflowed 6,744 times in the global-route
estimate of its repair stage, most of it over the partitions, where the router
takes nets across on TopMetal1 and TopMetal2. The plan routes no top-level
signal across a partition. This trial (top-8) routed the same placed database
globally, with signals on Metal2 to TopMetal2, the layer adjustments of the
partition's flow (Metal2 0.65, Metal3 0.5, 0.15 above) and routing
obstructions over each partition on every routing layer. It was run by hand in
openroad from build/fbg_top/resize.odb; the script is not part of the flow yet.

::

    Metal2          405430        174873           43.13%             0 /  1 / 40
    Metal3          725851        257026           35.41%             2 /  0 / 256
    Metal4         1010884        347148           34.34%             0 /  3 / 366
    Metal5         1251251        234358           18.73%             4 /  2 / 407
    TopMetal1         176271         23238           13.18%             1 /  2 / 552
    TopMetal2          89212          6896            7.73%             2 /  1 / 48
    Total          3658899       1043539           28.52%             9 /  9 / 1669

=====================================  ==============  ==============
Figure                                 top-7 resize    top-8 trial
=====================================  ==============  ==============
Global-route overflow                  6,744           1,669
Overflow over the partitions           most            0
Overflow in the band (y > 3,500 um)    part            1,669
=====================================  ==============  ==============

With the partitions closed, every remaining overflow lies in the band, in its
middle 2 mm (x from 1,000 to 2,500 um), where the 556 north pins, the two SRAMs'
pin edges and the turns of both spines' buses meet. The obstructions over the
partitions therefore belong in the top's floorplan, and the band needs more
routing room in its middle (a taller band, or the SRAMs moved apart) before
the top is routed.

Run top-9 then moved the two SRAMs apart: the gate table is centred over the
west column and the result buffer over the east one. The repair stage met
timing again (+0.298 ns), and the same trial gave::

    Metal3          725984        260026           35.82%             2 /  0 / 60
    Metal5         1250830        216876           17.34%             3 /  0 / 73
    Total          3658834       1004301           27.45%             6 /  4 / 161

=====================================  ==============  ==============
Figure                                 top-8 trial     top-9 trial
=====================================  ==============  ==============
Global-route overflow                  1,669           161
Overflow in the band                   1,669           about 70
Overflow in the channel between rows   0               about 60
=====================================  ==============  ==============

The obstructions are still only in this trial script, not in the flow, and no
clock tree or detailed route of the top has been run.
