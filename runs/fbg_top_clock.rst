Top clock tree balancing
========================

The routed top-11 had its ``clk`` registers spread over 1.209 ns at the slow
corner (extracted), which showed at sign-off as port skew (0.590 ns against
0.5 ns), setup and hold misses. The spread was already there on placement
estimates right after the tree. Grouped by the clock gate above them (a
scratch report on the tree stage's database, slow corner, placement
estimates), run top-14's first tree read::

    clk root                                 n= 2290 min=5.400 mean=5.692 max=6.705
    clk g_gate[0].u_gate_unit/u_queue_gate   n=  150 min=6.168 mean=6.173 max=6.181
    clk g_gate[2].u_gate_unit/u_queue_gate   n=  150 min=6.367 mean=6.373 max=6.380
    clk u_csr/u_config_gate                  n=  151 min=6.165 mean=6.181 max=6.195

Binned by place, the far (south) ends of both spines came last (6.2 to
6.7 ns) and the band's ungated registers first (5.4 to 5.6 ns). The tree
builder's H-tree is about 30 levels of sg13g2_buf_16 deep, one every 100 um,
and it neither balances the gated branches against the free ones nor the
long spine legs against the band.

Trials from the same placement, each judged on the tree stage's estimates
(spread and percentiles of the ungated ``clk`` registers at the slow corner;
the gated groups fell inside the spread in the last three):

=========================================  ==========  ===========  ==========  ======
Tree                                       Spread (s)  p10 to p90   Stage WNS   Cells
=========================================  ==========  ===========  ==========  ======
stock options (first top-14 tree)          1.305 ns    5.52-6.14    -0.147 ns   0
-balance_levels -obstruction_aware         1.305 ns    5.52-6.14    -0.147 ns   0
buffer distance 200 um                     1.410 ns    5.44-6.10    +0.033 ns   0
one buffer per early leaf, 8 rounds        stopped: 3,077 buffers, the leaves' parents slowed with them
delay at highest early tree cells, 12      0.799 ns    5.91-6.02    +0.067 ns   699
  the same with 200 um, 20 rounds          1.247 ns    6.03-6.13    +0.339 ns   1,965
  with early registers too, 12 rounds      0.194 ns                 +0.190 ns   971
=========================================  ==========  ===========  ==========  ======

The kept method walks the tree from the root and, in each round, puts a
delay in front of the highest tree cells, or single registers, whose
registers all lead the 99th percentile of the arrivals: several
sg13g2_buf_4 for a gap of up to 1 ns, or one sg13g2_dlygate4sd3_1 above.
The first form left a few registers early, because their leaf buffer also
fed delayed subtrees; letting a register take its own delay closed them.
In the flow run of top-14 it added 937 cells, the clk registers came to
5.942 to 6.131 ns at the slow corner, and the root delay chain that aligns
them with the partitions' pins needed no cell. The fast corner is less even
(2.84 to 3.41 ns), because the delay cells and buffers scale differently
between corners.
