..
   ===========================================================================
   slack_table.rst
   Worst slack of each tile placement, flat
   ===========================================================================

==============================
Murre-KPC Per-Placement Slack
==============================

The cluster is timed flat, with both levels' netlists and each tile copy's
extracted parasitics read by its instance path, in the ``func`` mode. The
tile's port budgets were revised exactly once, from the first flat run
(flat_1, layouts of commit 0cf89a5, 100 um tile). The figures after the
revision are those of the flat run of release 1.2 (flat_5, layouts of
commit bf54a55 with spare and revision cells, 104.76 um tile), on the
sign-off runs' own netlists and parasitics. The Murre-KPC Plan, section 7.3, derives the revised budgets.

1. Slack by placement
=====================

1.1 Before and after the revision
---------------------------------

The worst slack of each placement is listed below in ps. A path counts for
every tile copy that it starts in, ends in or passes through, and the
spine's row holds the paths that touch no copy.

========= =========== ========= ========= ========= ========= ========= =========
Placement Orientation SS setup  SS setup  SS hold   SS hold   FF hold   FF hold
                      before    after     before    after     before    after
========= =========== ========= ========= ========= ========= ========= =========
u_tile_0  MY          22.6      26.4      41.7      33.4      10.1      10.1
u_tile_1  R0          22.4      26.4      41.7      33.4      10.1      10.1
u_tile_2  MY          22.5      26.4      41.7      33.4      10.1      10.1
u_tile_3  R0          22.4      26.4      41.7      33.4      10.1      10.1
u_tile_4  MY          -12.2     26.4      41.7      33.4      10.1      10.1
u_tile_5  R0          -23.9     26.4      41.7      33.4      10.1      10.1
u_tile_6  MY          -27.2     26.4      41.7      33.4      10.1      10.1
u_tile_7  R0          -14.3     26.4      41.7      33.4      10.1      10.1
spine     -           9.2       4.6       27.8      20.1      1.3       5.8
========= =========== ========= ========= ========= ========= ========= =========

Every placement is clean after the revision. In ``shift`` hold equals the
``func`` figures and setup holds more than 3,500 ps in every placement.
Before the revision the top rows missed setup on the paths from the
cluster's scan inputs to their first scan flops, which the cluster now gates
with ``scan_en``.

1.2 Paths across the copy's pins
--------------------------------

The worst slack of the paths that cross each copy's pins (into the copy,
out of it or through it, the clock pin aside) is listed below in ps beside
the worst slack of all the placement's paths, in ``func``, from flat_5.

========= =========== ============ ================= =========== ================ =========== ================
Placement Orientation SS setup all SS setup crossing SS hold all SS hold crossing FF hold all FF hold crossing
========= =========== ============ ================= =========== ================ =========== ================
u_tile_0  MY          26.4         297.1             33.4        64.1             10.1        28.8
u_tile_1  R0          26.4         297.7             33.4        64.5             10.1        29.2
u_tile_2  MY          26.4         282.0             33.4        90.0             10.1        29.6
u_tile_3  R0          26.4         281.5             33.4        96.9             10.1        28.6
u_tile_4  MY          26.4         265.5             33.4        80.6             10.1        35.1
u_tile_5  R0          26.4         262.6             33.4        81.3             10.1        36.3
u_tile_6  MY          26.4         295.4             33.4        67.7             10.1        29.7
u_tile_7  R0          26.4         295.6             33.4        82.7             10.1        33.6
========= =========== ============ ================= =========== ================ =========== ================

The worst path of every copy lies inside it, so the all-path columns are
alike. Across the pins the row-2 copies (``u_tile_4``, ``u_tile_5``) are
the tightest in setup, and the row-0 copies at SS and ``u_tile_3`` at FF in
hold, each with more than 28 ps in hand. ``make flat-timing``
writes this table in this layout with the other flat tables, and
``scripts/flat_tables.py placements`` prints it alone from the four
session files and the cluster's DEF.

2. Clock spread
===============

The clock arrival at every flop of the cluster spreads as below, against
the specification's 100 ps.

======== ====== ========== ========= ========== =========
Clock    Flops  SS before  SS after  FF before  FF after
======== ====== ========== ========= ========== =========
clk      44,126 62.8 ps    82.5 ps   73.2 ps    72.0 ps
ring_clk 224    2.3 ps     1.8 ps    2.5 ps     1.9 ps
======== ====== ========== ========= ========== =========

The figures before the revision were read on the flow's own extraction, and
those after it on sign-off's, which reads the long clock wires slower.
