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
revision are those of the final flat run (flat_3, layouts of commit
05dc742, 105.30 um tile), on the sign-off runs' own netlists and
parasitics. The Murre-KPC Plan, section 7.3, derives the revised budgets.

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
u_tile_0  MY          22.6      44.0      41.7      40.7      10.1      12.3
u_tile_1  R0          22.4      44.1      41.7      40.7      10.1      12.3
u_tile_2  MY          22.5      44.0      41.7      40.7      10.1      12.3
u_tile_3  R0          22.4      44.0      41.7      40.7      10.1      12.3
u_tile_4  MY          -12.2     44.0      41.7      40.7      10.1      12.3
u_tile_5  R0          -23.9     44.1      41.7      40.7      10.1      12.3
u_tile_6  MY          -27.2     44.0      41.7      40.7      10.1      12.3
u_tile_7  R0          -14.3     44.1      41.7      40.7      10.1      12.3
spine     -           9.2       89.7      27.8      26.9      1.3       7.7
========= =========== ========= ========= ========= ========= ========= =========

Every placement is clean after the revision. In ``shift`` hold equals the
``func`` figures and setup holds more than 3,400 ps in every placement.
Before the revision the top rows missed setup on the paths from the
cluster's scan inputs to their first scan flops, which the cluster now gates
with ``scan_en``.

1.2 Paths across the copy's pins
--------------------------------

The worst slack of the paths that cross each copy's pins (into the copy,
out of it or through it, the clock pin aside) is listed below in ps beside
the worst slack of all the placement's paths, in ``func``. The figures come
from a later flat run on the same netlists and parasitics as flat_3, which
gave the all-path figures of the table above unchanged.

========= =========== ============ ================= =========== ================ =========== ================
Placement Orientation SS setup all SS setup crossing SS hold all SS hold crossing FF hold all FF hold crossing
========= =========== ============ ================= =========== ================ =========== ================
u_tile_0  MY          44.0         388.6             40.7        107.4            12.3        44.2
u_tile_1  R0          44.1         390.2             40.7        109.4            12.3        37.8
u_tile_2  MY          44.0         377.6             40.7        120.7            12.3        40.8
u_tile_3  R0          44.0         377.5             40.7        123.8            12.3        42.9
u_tile_4  MY          44.0         207.5             40.7        110.3            12.3        44.2
u_tile_5  R0          44.1         222.2             40.7        108.4            12.3        41.7
u_tile_6  MY          44.0         388.1             40.7        90.6             12.3        37.5
u_tile_7  R0          44.1         388.4             40.7        93.7             12.3        36.2
========= =========== ============ ================= =========== ================ =========== ================

The worst path of every copy lies inside it, so the all-path columns are
alike. Across the pins the row-2 copies (``u_tile_4``, ``u_tile_5``) are
the tightest in setup, on ``code_req_addr`` to the spine's row-1 stage,
and the row-3 copies the tightest in hold at SS, on ``samp_out_data`` to
their row stage. ``make flat-timing`` writes this table in this layout
with the other flat tables, and ``scripts/flat_tables.py placements``
prints it alone from the four session files and the cluster's DEF.

2. Clock spread
===============

The clock arrival at every flop of the cluster spreads as below, against
the specification's 100 ps.

======== ====== ========== ========= ========== =========
Clock    Flops  SS before  SS after  FF before  FF after
======== ====== ========== ========= ========== =========
clk      43,704 62.8 ps    64.5 ps   73.2 ps    62.8 ps
ring_clk 224    2.3 ps     2.2 ps    2.5 ps     2.5 ps
======== ====== ========== ========= ========== =========

The figures before the revision were read on the flow's own extraction, and
those after it on sign-off's, which reads the long clock wires slower.
