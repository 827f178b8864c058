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
revision are those of the flat run of release 1.3 (signoff_6, layouts of
commit 0ebfe09 with the repeated clock trunk, 104.76 um tile), on the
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
u_tile_0  MY          22.6      26.4      41.7      33.4      10.1      10.0
u_tile_1  R0          22.4      26.4      41.7      33.4      10.1      10.0
u_tile_2  MY          22.5      26.4      41.7      33.4      10.1      10.0
u_tile_3  R0          22.4      26.4      41.7      33.4      10.1      10.1
u_tile_4  MY          -12.2     26.4      41.7      33.4      10.1      10.0
u_tile_5  R0          -23.9     26.4      41.7      33.4      10.1      10.1
u_tile_6  MY          -27.2     26.4      41.7      33.4      10.1      10.0
u_tile_7  R0          -14.3     26.4      41.7      33.4      10.1      10.1
spine     -           9.2       57.9      27.8      7.5       1.3       6.2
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
the worst slack of all the placement's paths, in ``func``, from signoff_6.

========= =========== ============ ================= =========== ================ =========== ================
Placement Orientation SS setup all SS setup crossing SS hold all SS hold crossing FF hold all FF hold crossing
========= =========== ============ ================= =========== ================ =========== ================
u_tile_0  MY          26.4         303.4             33.4        86.8             10.0        39.5
u_tile_1  R0          26.4         303.8             33.4        88.4             10.0        39.6
u_tile_2  MY          26.4         293.0             33.4        58.3             10.0        23.0
u_tile_3  R0          26.4         292.9             33.4        58.2             10.1        22.4
u_tile_4  MY          26.4         289.9             33.4        56.3             10.0        20.6
u_tile_5  R0          26.4         287.1             33.4        56.8             10.1        19.2
u_tile_6  MY          26.4         304.7             33.4        64.1             10.0        23.8
u_tile_7  R0          26.4         304.8             33.4        60.6             10.1        22.6
========= =========== ============ ================= =========== ================ =========== ================

The worst path of every copy lies inside it, so the all-path columns are
alike. Across the pins the row-2 copies (``u_tile_4``, ``u_tile_5``) are
the tightest in setup and at FF in hold, and the row-1 and row-2 copies at
SS in hold, each with more than 19 ps in hand. ``make flat-timing``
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
clk      44,126 62.8 ps    43.0 ps   73.2 ps    39.4 ps
ring_clk 224    2.3 ps     2.0 ps    2.5 ps     2.0 ps
======== ====== ========== ========= ========== =========

The figures before the revision were read on the flow's own extraction, and
those after it on sign-off's. Release 1.2 spread over 82.5 ps at SS and
72.0 ps at FF, before the clock trunk was repeated.
