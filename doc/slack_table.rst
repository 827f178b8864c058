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
revision are those of the flat run of release 1.1 (flat_4, layouts of
commit ffa8c03, 104.76 um tile), on the sign-off runs' own netlists and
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
u_tile_0  MY          22.6      29.4      41.7      29.3      10.1      8.4
u_tile_1  R0          22.4      29.4      41.7      29.3      10.1      8.4
u_tile_2  MY          22.5      29.4      41.7      29.3      10.1      8.4
u_tile_3  R0          22.4      29.4      41.7      29.3      10.1      8.4
u_tile_4  MY          -12.2     29.4      41.7      29.3      10.1      8.4
u_tile_5  R0          -23.9     29.4      41.7      29.3      10.1      8.4
u_tile_6  MY          -27.2     29.4      41.7      29.3      10.1      8.4
u_tile_7  R0          -14.3     29.4      41.7      29.3      10.1      8.4
spine     -           9.2       31.8      27.8      7.8       1.3       6.7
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
the worst slack of all the placement's paths, in ``func``, from flat_4.

========= =========== ============ ================= =========== ================ =========== ================
Placement Orientation SS setup all SS setup crossing SS hold all SS hold crossing FF hold all FF hold crossing
========= =========== ============ ================= =========== ================ =========== ================
u_tile_0  MY          29.4         311.5             29.3        107.9            8.4         40.1
u_tile_1  R0          29.4         311.7             29.3        97.1             8.4         38.0
u_tile_2  MY          29.4         311.5             29.3        88.6             8.4         41.7
u_tile_3  R0          29.4         311.7             29.3        92.3             8.4         40.0
u_tile_4  MY          29.4         211.7             29.3        69.3             8.4         27.5
u_tile_5  R0          29.4         205.4             29.3        77.0             8.4         29.9
u_tile_6  MY          29.4         337.6             29.3        86.4             8.4         33.0
u_tile_7  R0          29.4         337.7             29.3        85.4             8.4         33.5
========= =========== ============ ================= =========== ================ =========== ================

The worst path of every copy lies inside it, so the all-path columns are
alike. Across the pins the row-2 copies (``u_tile_4``, ``u_tile_5``) are
the tightest, in setup on ``reg_rsp_rdata`` to row 1's down-bus registers
and in hold on ``samp_out_data`` to their row stage. ``make flat-timing``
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
clk      43,704 62.8 ps    79.0 ps   73.2 ps    67.3 ps
ring_clk 224    2.3 ps     2.9 ps    2.5 ps     3.1 ps
======== ====== ========== ========= ========== =========

The figures before the revision were read on the flow's own extraction, and
those after it on sign-off's, which reads the long clock wires slower.
