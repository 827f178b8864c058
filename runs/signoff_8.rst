..
   ============================================================================
   signoff_8.rst
   Whole sign-off of both levels with the mended crossing and fetch
   ============================================================================

=====================
Run record: signoff_8
=====================

The tile of run route_8a and the cluster of run route_8e were signed off
whole with ``--record``. The tile was built at commit c7a9081 and the
cluster at commit 9baee90, and the commits between them change no input
of the tile's layout. Both gave SIGNOFF PASS and wrote their figures to
``runs/signoff.csv``::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's whole run used the testbench before the three new tests. Its
lock, design, bench, coverage, gatesim and mutant checks were run again at
commit 8ca181b with the tests in place, and passed. The cluster's run
already had them. The first whole run of the cluster, on run route_8b,
failed only its clock slew at TT (133 ps against 60, ``runs/route_8.rst``
section 4).

.. image:: img/tile_route_8.png
   :width: 240px

.. image:: img/cluster_route_8.png
   :width: 240px

The pictures are of the signed-off layouts, the tile of route_8a and the
cluster of route_8e, drawn by ``scripts/layout_picture.tcl``.

1. Figures
==========

The table compares the run's figures with those of release 1.3 (runs
signoff_5 and signoff_6) and of the gated tile alone (run signoff_7).

============================== ============ ============ ============
Figure                         1.3          signoff_7    this run
============================== ============ ============ ============
Tile setup at SS               +26.6 ps     +29.5 ps     +29.7 ps
Tile hold at FF                +8.3 ps      +7.1 ps      +8.3 ps
Tile power at TT, workload     42.05 mW     21.42 mW     21.14 mW
Tile clock slew at TT          not recorded 34.9 ps      28.5 ps
Tile IR drop, R0 and MY feeds  0.63 and     not recorded 0.34 and
                               0.64 %                    0.34 %
Cluster setup at SS            +58.0 ps     not run      +15.1 ps
Cluster hold at FF             +6.2 ps      not run      +7.8 ps
Cluster power at TT, workload  341.65 mW    not run      174.24 mW
Cluster clock slew at TT       57.9 ps      not run      48.9 ps
Cluster port register skew, SS 15.6 ps      not run      9.3 ps
Cluster IR drop                1.06 %       not run      0.53 %
Cells after synthesis, tile    18,014       18,116       18,078
Cells after synthesis, cluster 15,639       not run      15,704
============================== ============ ============ ============

The cluster's power is its own cells' 5.12 mW and eight times the tile's
21.14 mW, which holds the 16 mW that the configuration adds for the
macros' own draw. The cluster's cells draw 2.22 mW in clock cells, 2.69 mW
in flops and 0.21 mW in other logic.

2. Response crossing
====================

The response data now lead the acknowledge by two ``clk`` cycles, under
the same bound of one ``clk`` period. Sign-off's setup report at SS gives
the crossing paths into ``ring_clk`` with their slack against that bound,
the least of the response data::

    slack max setup 0.839334 u_spine.u_handshake.u_sync_rsp_data.stage1_q[32]$_DFF_P_/D u_spine.u_handshake.rsp_data_q[32]$_DFFE_PP_/QN

So the slowest response bit reaches its first stage 178 ps after its
launch, a clock period and more before the acknowledge can. The crossing
check lists the flag's echo with the other synchronized bits and finds no
unlisted crossing.

3. Function
===========

The bench's 12 runs passed at both levels, with the three new tests
chained onto ``rst_core`` and ``rst_axi``. The runs took 45 s in all,
over the 40 s that the design description allows them, which the command
notes as slowing gatesim and mutants. Line and branch coverage stand at
99.6 and 99.5 % in the cluster and 99.3 and 99.2 % in the tile. The
cluster's mutants were all caught (30 of 30). The tile's survivor is the
known one, REVISION's case never matching.

4. Flat timing and the project's checks
=======================================

Flat timing with both levels' netlists and every tile copy's sign-off
parasitics (``make flat-timing flat-check``) passed in all four sessions::

    flat-check: PASS, no negative slack, every spread within 100 ps and every compared port group within its budget in 4 sessions

Every copy keeps +29.2 ps of setup at SS and +8.4 ps of hold at FF, and the
spine +10.0 ps and +7.8 ps. The clock at the flops spreads over 55.6 ps at
SS and 39.0 ps at FF across the cluster. The port group nearest its
revised budget is ``reg_rsp_rdata``, 480.3 of 570 ps in ``u_tile_4``, and
``code_req_addr`` uses 458.5 of 520 ps. ``doc/slack_table.rst`` takes
these figures.

The following checks passed, each beside its failure case, which failed as
it must: the floorplan check on both levels placed and routed, the scan
shift through the tile's four chains and the cluster's 36, the four-state
reset check, the macro clock check, and the view comparison at every
corner of both levels::

    Result: PASS. No arc of a view is earlier than the layout by more than
    0.1 ps at any corner, no check is smaller, no early arc is later, and

While the views were written, the full timer moved only the cluster's
``ring_rst_n`` setup tables by more than 0.01 ps, by 29.17 ps at FF,
35.33 ps at TT and up to 46.60 ps at SS. The lines below are from the
cluster's SS view and then the tile's (``build/*/logs/handoff/``)::

    view-bound: ring_rst_n setup, fall against rise ring_clk: view -2.07 ps, timer 44.52 ps, table moved +46.60 ps
    view-bound: tables 1802, timed 1802, moved 4, largest move 46.60 ps
    view-bound: tables 2076, timed 2076, moved 3, largest move 0.01 ps

``make hold-count`` gives 935 hold buffers in the tile and 2,471 in the
cluster's own logic, 9,951 with the eight copies, against the goal of
9,700 (7,473 in release 1.3). 1,320 of the cluster's stand on port paths
and 183 on the fill data from the foot to row 0, where release 1.3 had
520 on that crossing.

``make correlation`` failed. The flow's final extraction passes at both
corners of the cluster and at SS in the tile, but the tile's worst setup at
FF reads 9.14 ps worse than sign-off's, and the global-route estimates of
both levels read setup 13.4 to 45.1 ps worse than sign-off's::

    tile_ff final: FAIL, 9.1 ps apart, over 5.0 ps
    tile_ss estimate: FAIL, 13.4 ps apart, over 5.0 ps
    cluster_ss estimate: FAIL, 45.1 ps apart, over 5.0 ps

Each stands in ``signoff/pending`` with its figures.

5. Not run
==========

The metal-only ECO cases were not built on these layouts. The release
run from a clean clone was not made.
