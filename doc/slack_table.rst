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
revision are those of the flat run on the layouts of run signoff_8 (tile
of commit c7a9081, cluster of commit 9baee90, 104.76 um tile), on the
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
u_tile_0  MY          22.6      29.2      41.7      24.6      10.1      8.4
u_tile_1  R0          22.4      29.2      41.7      24.6      10.1      8.4
u_tile_2  MY          22.5      29.2      41.7      24.6      10.1      8.4
u_tile_3  R0          22.4      29.2      41.7      24.6      10.1      8.4
u_tile_4  MY          -12.2     29.2      41.7      24.6      10.1      8.4
u_tile_5  R0          -23.9     29.2      41.7      24.6      10.1      8.4
u_tile_6  MY          -27.2     29.2      41.7      24.6      10.1      8.4
u_tile_7  R0          -14.3     29.2      41.7      24.6      10.1      8.4
spine     -           9.2       10.0      27.8      12.4      1.3       7.8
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
the worst slack of all the placement's paths, in ``func``, from signoff_8.

========= =========== ============ ================= =========== ================ =========== ================
Placement Orientation SS setup all SS setup crossing SS hold all SS hold crossing FF hold all FF hold crossing
========= =========== ============ ================= =========== ================ =========== ================
u_tile_0  MY          29.2         281.0             24.6        90.0             8.4         39.4
u_tile_1  R0          29.2         281.4             24.6        89.2             8.4         39.1
u_tile_2  MY          29.2         263.2             24.6        88.7             8.4         39.5
u_tile_3  R0          29.2         262.8             24.6        90.2             8.4         39.5
u_tile_4  MY          29.2         252.0             24.6        95.4             8.4         40.3
u_tile_5  R0          29.2         261.4             24.6        91.1             8.4         41.4
u_tile_6  MY          29.2         278.8             24.6        89.1             8.4         30.2
u_tile_7  R0          29.2         279.2             24.6        91.1             8.4         31.9
========= =========== ============ ================= =========== ================ =========== ================

The worst path of every copy lies inside it, so the all-path columns are
alike. Across the pins the row-2 copies (``u_tile_4``, ``u_tile_5``) are
the tightest in setup, and the top copies (``u_tile_6``, ``u_tile_7``) at
FF in hold, each with more than 30 ps in hand. ``make flat-timing``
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
clk      44,137 62.8 ps    55.6 ps   73.2 ps    39.0 ps
ring_clk 225    2.3 ps     1.9 ps    2.5 ps     1.9 ps
======== ====== ========== ========= ========== =========

The figures before the revision were read on the flow's own extraction, and
those after it on sign-off's. At SS the spine's flops take the clock from
420.2 to 461.7 ps and the tile copies' from 455.4 to 475.8 ps. Release 1.3
spread over 43.0 ps at SS and 39.4 ps at FF, and release 1.2 over 82.5 and
72.0 ps, before the clock trunk was repeated.
