..
   ============================================================================
   flat_1.rst
   First flat timing of the routed cluster
   ============================================================================

=========================
Run record: flat_1
=========================

Both levels' final netlists were linked flat, with the tile's extracted
parasitics read into each of the eight copies by instance path and the
cluster's own parasitics extracted from its final database (``make
flat-timing FLAT_CLUSTER_STAGE=12_final``, on the route_1 layouts of commit
0cf89a5). Each mode and corner was timed in a session of its own.

1. Worst slack by placement
===========================

The worst slack of each placement is listed below in ps. A path counts for
every tile copy that it touches, and the spine's row holds the paths that
touch no copy.

========= =========== ============= ============ ============ ==============
Placement Orientation func SS setup func SS hold func FF hold shift SS setup
========= =========== ============= ============ ============ ==============
u_tile_0  MY          22.6          41.7         10.1         4244.1
u_tile_1  R0          22.4          41.7         10.1         4404.3
u_tile_2  MY          22.5          41.7         10.1         4185.1
u_tile_3  R0          22.4          41.7         10.1         4243.2
u_tile_4  MY          -12.2         41.7         10.1         3914.4
u_tile_5  R0          -23.9         41.7         10.1         4034.8
u_tile_6  MY          -27.2         41.7         10.1         3895.2
u_tile_7  R0          -14.3         41.7         10.1         3946.3
spine     -           9.2           27.8         1.3          4253.7
========= =========== ============= ============ ============ ==============

In ``shift`` hold equals the ``func`` figures. The four misses run from the
cluster's ``scan_in`` ports of the top two rows to the first scan flop of
each tile's chain, for example ``scan_in[24]`` to
``u_tile_6/u_alu_0.u_mul.sum_q[31]/SI`` at -27.2 ps. They are timed in
``func`` because the case analysis on ``scan_en`` does not cut the scan
flop's scan-in arc. The tiles' own paths meet timing in every placement, with the same
slack in the MY and R0 copies, and the worst of them is the operand loop at
+22.4 ps.

2. Clock arrival
================

The clock arrival at every flop of the cluster spreads as follows.

======== ====== ========= =========
Clock    Flops  SS spread FF spread
======== ====== ========= =========
clk      43,704 62.8 ps   73.2 ps
ring_clk 224    2.3 ps    2.5 ps
======== ====== ========= =========

Both lie within the 100 ps of the specification. Each tile copy spreads by
16.4 ps at SS, and the copies' arrivals lie between 383.9 and 418.6 ps at SS.

3. Budget revision
==================

The tile's port budgets are revised exactly once, from the first flat run
on the final layouts of both levels. This run shows no miss on a tile port
other than the scan inputs, whose budget is the catch-all of the cluster,
so the revision is left until the cluster's scan-input paths are repaired
and the run is repeated. The budgets stay at half the period each side.

An earlier run of the same script on an intermediate cluster layout, before
its clock gates were upsized and its trunk rebalanced, gave a spread of
149.6 ps at SS and setup misses up to -427 ps in the spine. It was a trial of
the script and is not counted as the first flat run.
