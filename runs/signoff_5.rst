..
   ============================================================================
   signoff_5.rst
   Spare and revision cells in both levels, and their sign-off
   ============================================================================

================================================
Run record: signoff_5, spare and revision cells
================================================

Both levels were built again from the floorplan with the spare groups of
``flow/spares.tcl`` and the REVISION wrappers of ``rtl/common/metal_rev_bit.sv``
(commit bf54a55, flow run route_5), and signed off whole with ``--record``
(commit 5d84e6c), which wrote their figures into ``runs/signoff.csv``. The
tile's IR analysis was run again at the MY placement's feed points. The flat
timing of the cluster with its eight copies, the hold buffer count and the
extraction correlation followed, as ``make signoff`` runs them.

1. Verdicts
===========

::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL tile (not signed off): 1 passed (ir at the MY feed points)
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat-check: PASS, no negative slack, every spread within 100 ps and every compared port group
                within its budget in 4 sessions

2. Spares and revision cells
============================

The floorplan stage placed the groups below (``reports/spares.rpt``). Every
placeable point lies within 18.36 um of a group, and every flip-flop is on
a placeable point, so within the 20 um goal. After global placement each
REVISION bit's tie pair was placed side by side next to its loads
(``reports/revision_cells.rpt``).

======= ====== ===== ========== ======== ==================
Level   Groups Cells Area (um2) Reach    Revision pairs
======= ====== ===== ========== ======== ==================
Tile    22     418   45.23      18.36 um 4, at x 27.9 to 34.8
Cluster 35     665   71.95      18.36 um 4, at x 107.1 to 107.8
======= ====== ===== ========== ======== ==================

The structure check finds nothing to list for the spares: their inputs are
tied and their outputs open, and it reports constant outputs and unread
inputs at the ports only. A trial ``[[allow]]`` entry for ``spare_*``
failed the check as an entry that matches no finding, so the
configurations hold none and say why.

.. image:: img/tile_spares_1.png
   :width: 300px

.. image:: img/cluster_spares_1.png
   :width: 300px

The pictures mark the spares in red and the revision pairs in blue, drawn
by ``scripts/mark_picture.py`` from the final DEFs. The routed layouts are
``img/tile_route_5.png`` and ``img/cluster_route_5.png``.

3. Figures
==========

The main figures of release 1.1 (signoff_4) and of these layouts are listed
below, in ps where not stated.

======================= ============ ============ ============ ============
Figure                  Tile 1.1     Tile 1.2     Cluster 1.1  Cluster 1.2
======================= ============ ============ ============ ============
Setup, SS               +29.5        +26.6        +25.8        +6.6
Setup, TT               +122.6       +135.6       +196.8       +190.2
Hold, SS                +29.3        +28.4        +7.8         +20.2
Hold, TT                +16.6        +17.7        +11.7        +13.5
Hold, FF                +8.1         +8.3         +6.7         +5.8
Clock latency, SS       163.9        177.5        488.3        485.6
Skew at flops, SS       24.7         16.9         79.0         82.4
Port register skew      18.5         6.9          45.0         50.6
Clock slew, TT          35.3         35.0         47.2         55.0
Static IR drop          0.63%, MY    0.63%, MY    1.06%        1.06%
                        0.64%        0.64%
Die (um2)               10,975       10,975       113,352      113,352
Utilization             51.2%        51.6%        81.5%        81.5%
Cells as placed         20,700       20,981       30,347       29,190
Cell area (um2)         3,430.8      3,471.5      4,487.4      4,452.5
Cells at synthesis      18,114       18,014       15,639       15,639
Lines, branches covered 99.3%, 99.2% same         99.6%, 99.5% same
Mutants caught          100%         96.7%        100%         100%
======================= ============ ============ ============ ============

The cluster's setup slack fell to +6.6 ps on the path from the input
``s_axis_tdest[0]`` to ``u_spine.u_sample_in.free_q[20]``, which carries
hold buffers for the port's zero minimum delay. The port register skew of
the cluster, 50.6 ps against 50.9 ps, is the nearest limit. The tile's
utilization stays within a point of 52%, so its outline was not derived
again.

The one surviving mutant of the tile forces the REVISION case of the read
multiplexer never to match. At revision 0 the register then still reads 0,
which is exactly what it must read, so no run of the bench at revision 0 can
tell them apart. The revision 1 run (``make check-revision``) reads 1 and
would catch it, but the sign-off command draws its mutants from the design
as it stands.

4. Power
========

Power on the bench's sustained workload at TT, from the power check, is
listed below by component in mW. The cluster's macro power holds the eight
tile copies at their own run's power.

=============== ======== ======== =========== ===========
Component       Tile 1.1 Tile 1.2 Cluster 1.1 Cluster 1.2
=============== ======== ======== =========== ===========
Clock           1.78     1.86     2.15        2.37
Sequential      2.19     2.24     2.63        2.72
Combinational   0.031    0.034    0.18        0.16
Leakage         0.79     0.80     0.05        0.05
Macros          37.91    37.91    335.27      336.40
Total           41.91    42.05    340.22      341.66
=============== ======== ======== =========== ===========

The clock power rose by 0.08 mW in the tile and 0.22 mW in the cluster,
whose trees now also reach the spare flops' clock pins (44 in the tile,
70 in the cluster). The split of the rise between those pins and the
rebuilt trees was not measured.

5. Flat timing
==============

``make flat-timing flat-check`` timed the cluster with its copies on the
sign-off runs' netlists and parasitics (``doc/slack_table.rst``). The worst
setup is +4.6 ps in the spine, on the same port path as the cluster's own
run, and +26.4 ps in every copy. The worst hold is +5.8 ps at FF. The clock
of ``clk`` spreads over 82.5 ps at SS and 72.0 ps at FF across 44,126
flops, spare flops included. The nearest budget is ``code_req_addr``,
482.0 of 520 ps in ``u_tile_5``.

6. Project checks
=================

The floorplan and scan checks, the four-state reset check, the hand-off
views and their comparison, the hold buffer count and the correlation all
ran on these layouts, each beside its failure case. ``make signoff`` ended
with exit status 0.

Hold buffers, from ``make hold-count``:

================================ ========== ===========
Count                            1.1        1.2
================================ ========== ===========
Tile                             819        627
Cluster                          4,666      3,793
Cluster with its eight copies    11,218     8,809
================================ ========== ===========

The flow's final extraction agrees with sign-off's at both levels and both
corners (``make correlation``): the clock to 0.0 ps at every flop, and the
worst slacks within 0.52 ps. The tile's worst setup at FF, 5.26 ps apart at
1.1, reads 179.45 ps against sign-off's 179.06 ps.

That gap came from the helper that the constraints source to place the
port budgets at the registers' mean clock arrival. It runs a branch of its
own in the router, which lacks OpenSTA's inner commands. On the 1.1 tile at
FF, with sign-off's parasitics and one corner loaded in both sessions, that
branch counted the six SRAM clock pins among the sinks (their instances
read ``is_macro`` 0 there, while sign-off's branch leaves CLASS BLOCK
masters out) and measured each register with the router's timer, up to 0.1
ps from OpenSTA's. The means came out at 95.70 and 95.74 ps, dozens of
registers lay within 0.002 ps of either, and the two sessions took
``u_link_south.u_in_queue.entry0_q[23]`` and ``u_xrf_0.g_row[22].row_q[15]``.
Their clock reconvergence credits on the output paths differed by 5.26 ps.
Without the SRAM pins the router's branch still picks a third register, so
no setting of the project aligns the pick. At 1.2 the worst FF setup path
no longer depends on the pick, and the row is gone from ``signoff/pending``,
but the two sessions can still take different registers after any change of
the layout.

The global-route estimates still differ from sign-off's extraction, on the
safe side at the tile and in the clock trunk at the cluster, as
``signoff/pending`` lists. The hand-off views' late arcs lie 0.06 to 1.25
ps after the layout, and no early arc more than 0.05 ps before it.
