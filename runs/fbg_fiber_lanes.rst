Partition size and LANES
========================

The partition was first synthesized at the planned LANES = 8, and LANES was
then set to the value that brings the partition nearest the planned 16,000
cells. The per-unit counts come from Yosys (read_slang, hierarchical synth, ABC
mapping to the slow library at an 11.764 ns target), before scan replacement,
buffering and spare cells. The level counts in the last two rows come from the
flow's ORFS synthesis (ABC_AREA = 1, ABC's buffers removed), runs fiber-1 and
fiber-2 of the table of runs.

==========================  ==============  ==============
Unit                        LANES = 8       LANES = 4
==========================  ==============  ==============
corr_lanes                  18,087          9,326
template_store              4,708           4,584
fiber_ctrl                  2,559           2,612
interp_div                  2,037           2,037
acc_engine                  1,237           1,237
peak_search                 708             708
spectrum_mem                638             638
res_out                     201             201
feed_in                     91              91
Flat, Yosys                 30,056          21,246
Level, ORFS synthesis       39,276          29,672
==========================  ==============  ==============

LANES = 4 is the smallest value the plan allows, so it is the nearest to
16,000, and it is set as the default of ``fbg_fiber``. A grating then takes
64 x ceil(32 / 4) = 512 cycles, and the fiber bench's workload run measures
``FIGURE grating_cycles 512`` against the goal of at most 544. A sweep of 256
gratings takes 131,072 cycles, inside the fastest sweep of 139,264.

The partition is still well above the planned 16,000 cells: 29,672 after
synthesis and 34,812 placed (run fiber-4, with scan flops, repair buffers and
342 spare cells with their ties). The template store (1,536 registers and its
96-way read multiplexer), the 512 saturated flags of the two buffers and the
serial divider take about 9,200 cells together, whatever LANES is. The function
was neither padded nor cut to reach the estimate. The locked planned size of
the partition is 32,000 cells, and the size check allows 1.5 times that.
