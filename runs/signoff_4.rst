..
   ============================================================================
   signoff_4.rst
   Whole sign-off of both levels for release 1.1
   ============================================================================

===================================
Run record: signoff_4, both levels
===================================

Both levels of route_4 were signed off whole, the tile first, each with
``--record``, which wrote their main figures into ``runs/signoff.csv``
(commit 614111a). The tile's IR analysis was run again at the MY
placement's feed points. Both give SIGNOFF PASS with the outline goals met,
and ``signoff/pending`` holds no row of the sign-off command. The layout
pictures are in ``runs/route_4.rst``.

The first whole run of the cluster (route_4, run d) also passed, with a
static VSS drop of 1.98% against the cluster's 2.0% under the ports. The
rows there were cut (run e), and the run below replaced it.

1. Verdicts
===========

::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL tile (not signed off): 1 passed (ir at the MY feed points)
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    drop/VDD  1.06 % (at most 2), 7.40 mV at u_tile_0 (52.380, 88.023)
    drop/VSS  1.06 % (at most 2), 7.40 mV at u_tile_6 (52.380, 419.799)

2. Figures
==========

The main figures are listed below for release 1.0 (signoff_3) and 1.1,
in ps where not stated.

======================= ============ ============ ============ ============
Figure                  Tile 1.0     Tile 1.1     Cluster 1.0  Cluster 1.1
======================= ============ ============ ============ ============
Setup, SS               +43.1        +29.5        +88.1        +25.8
Setup, TT               +142.2       +122.6       +254.9       +196.8
Hold, SS                +40.7        +29.3        +26.9        +7.8
Hold, TT                +22.0        +16.6        +23.9        +11.7
Hold, FF                +12.3        +8.1         +7.0         +6.7
Clock latency, SS       181.6        163.9        508.6        488.3
Skew at flops, SS       27.7         24.7         64.4         79.0
Port register skew      7.7          18.5         44.6         45.0
Clock slew, TT          27.9         35.3         55.2         47.2
Static IR drop          0.63%, MY    0.63%, MY    1.06%        1.06%
                        0.64%        0.64%
Die (um2)               11,088       10,975       114,383      113,352
Utilization             52.3%        51.2%        82.1%        81.5%
Cells as placed         22,792       20,700       36,527       30,347
Cell area (um2)         3,607.7      3,430.8      5,132.5      4,487.4
Lines, branches covered 99.3%, 99.2% same         99.6%, 99.5% same
Mutants caught          100%         100%         100%         100%
======================= ============ ============ ============ ============

The cluster's skew and port skew are the spine's flops alone. Across the
cluster with its copies the clock spreads over 79.0 ps at SS and 67.3 ps
at FF (``runs/flat_4.rst``). The nearest limits are the port register
skew (45.0 ps against 50.9 ps) and the cluster's hold at FF (+6.7 ps).

The cluster as placed holds 8 x 20,700 + 30,347 = 195,947 cells, against
218,863 in release 1.0 and the specification's estimate of about 206,000.
No logic was added or removed; the difference is hold buffers
(``runs/hold_1.rst``) and the repairs that follow them.

3. Power
========

Power on the bench's sustained workload at TT, from the power check, is
listed below by component in mW. The cluster's macro power holds the eight
tile copies at their own run's power.

=============== ======== ======== =========== ===========
Component       Tile 1.0 Tile 1.1 Cluster 1.0 Cluster 1.1
=============== ======== ======== =========== ===========
Clock           1.61     1.78     2.25        2.15
Sequential      2.19     2.19     2.63        2.63
Combinational   0.029    0.031    0.20        0.18
Leakage         0.79     0.79     0.06        0.05
Macros          37.91    37.91    333.95      335.27
Total           41.74    41.91    339.03      340.22
=============== ======== ======== =========== ===========

The tile's clock power rose by 0.17 mW with its new tree, estimated from
the extraction rules, and the components are the command's own split, which
does not sum to the total.

4. Not checked here
===================

Every path through an SRAM rests on the typical-only views, and its slack
is an estimate. The record check compares later runs against these
figures.
