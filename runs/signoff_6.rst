..
   ============================================================================
   signoff_6.rst
   The cluster's repeated clock trunk, signed off
   ============================================================================

=======================================
Run record: signoff_6, repeated trunk
=======================================

The cluster of route_6 (commit 0ebfe09) was signed off whole with
``--record`` at commit 0ebfe09, which wrote its figures into
``runs/signoff.csv`` (commit e29907d). The tile's layout is byte-identical
to route_5's, so its whole run of signoff_5 stands and was not repeated.
The flat timing of the cluster with its copies, the hold buffer count, the
correlation and the hand-off views followed, as ``make signoff`` runs them.

1. Verdict
==========

The cluster's run ended as follows (checks in the order that they ended):

::

    PASS  clocks       16 of 16 items passed, 476 s
    PASS  lvs          7 of 7 items passed, 872 s
    PASS  ir           2 of 2 items passed, 1004 s
    PASS  mutants      2 of 2 items passed, 1046 s
    PASS  drc          3 of 3 items passed, 2114 s
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check read::

    port_skew/func/SS/clk pass 0.015616 ns (at most 0.050863), u_spine.u_code_fetch.r_data_q[29]$_DFF_P_/CLK
        at 0.3995, mean 0.4151; 0 of 346 port registers over
    slew/func/TT pass 57.943 ps (at most 60), u_spine.u_sample_in.stage_data_q[114]$_DFF_P_/CLK

2. Figures
==========

The cluster's main figures are listed below against release 1.2
(signoff_5), in ps where not stated. The tile's are those of signoff_5.

======================= ============ ============ ===============================
Figure                  Cluster 1.2  Cluster 1.3  Target of the release
======================= ============ ============ ===============================
Setup, SS               +6.6         +58.0        +20 or more
Setup, TT               +190.2       +226.7
Hold, SS                +20.2        +7.4
Hold, TT                +13.5        +9.6
Hold, FF                +5.8         +6.2         +5 or more
Clock latency, SS       485.6        415.1        437 or less
Skew at flops, SS       82.4         42.9
Port register skew      50.6         15.6         30 or less
Clock slew, TT          55.0         57.9         60 at most (the check's)
Static IR drop          1.06%        1.06%
Utilization             81.5%        81.5%
Cells as placed         29,190       28,420
Cell area (um2)         4,452.5      4,439.6
Wire length (um)        372,405      391,836
Lines, branches covered 99.6%, 99.5% same
Mutants caught          100%         100%
======================= ============ ============ ===============================

The worst setup path at SS moved from the sample input's port to the
up-bus, whose last stage feeds the top row's buffers::

    1.2  s_axis_tdest[0] -> u_spine.u_sample_in.free_q[20]                       +6.6 ps
    1.3  u_spine.u_sample_in.stage_data_q[213]
           -> u_spine.g_row[3].u_row.g_in[1].u_buffer.head_q[21]                 +58.0 ps

The credit counters that ended the 1.2 path now stand in the foot band, a
few microns from the port. The worst hold at FF lies inside row 1's input
buffer (``g_entry[0].word_q[26]`` to ``g_entry[2].word_q[26]``, +6.2 ps).
The tile's worst paths are unchanged: setup +26.6 ps from
``u_alu_1.u_mul.sum_q[4]`` to ``u_alu_1.orf[6][31]``, hold +8.3 ps at FF
from ``samp_in_data[24]``.

The clock slew at TT rose from 55.0 to 57.9 ps of the 60 ps allowed, at a
flop of the up-bus's first stage. It is now the cluster's nearest limit.

3. Clock stages
===============

Each repeater of the distribution is listed below with its input's arrival
and slew, its delay and its output slew, in ps at the late derate, from
sign-off's extraction at SS and FF (``make clock-stages``). The last column
is the input's arrival on the global route's estimate at SS.

================== ===== ======= ===== ======== ====== ======== ====== ========
Repeater           y um  SS at A SS in SS delay SS out FF delay FF out Est at A
================== ===== ======= ===== ======== ====== ======== ====== ========
clk_trunk_foot     2.7   5.9     20.0  25.3     32.0   12.6     15.7   6.1
clk_trunk_1        86.9  44.8    49.9  28.7     26.6   15.7     12.0   43.6
clk_trunk_2        170.6 86.0    45.0  27.9     26.1   15.5     11.3   86.7
clk_trunk_mid      254.6 126.7   45.8  32.1     33.3   17.2     17.6   129.6
clk_branch_lower_1 199.3 168.0   42.2  26.8     20.1   14.6     9.9    173.2
clk_branch_lower   143.9 201.5   27.8  29.4     36.8   15.5     19.9   206.7
clk_row_tap_0      88.6  241.0   46.4  28.8     20.1   15.9     10.4   248.6
clk_tile_tap_0     88.6  240.9   46.3  39.5     48.0   20.6     27.4   248.6
clk_row_tap_1      199.3 240.5   45.6  27.4     18.5   15.1     9.9    246.4
clk_tile_tap_1     199.0 240.6   45.6  39.5     47.9   20.6     27.3   246.4
clk_branch_upper_1 309.7 166.7   39.8  26.9     20.1   14.5     10.3   172.5
clk_branch_upper   365.3 200.0   26.9  29.2     35.6   15.5     19.3   207.7
clk_row_tap_2      310.0 238.2   43.5  27.2     19.1   14.9     10.1   251.5
clk_tile_tap_2     310.0 238.2   43.5  38.9     47.4   20.2     27.0   251.5
clk_row_tap_3      420.7 238.8   44.6  27.4     18.8   15.1     10.0   250.9
clk_tile_tap_3     420.7 238.8   44.6  39.0     47.1   20.3     26.9   250.9
clk_foot_chain_1   17.8  39.2    39.3  26.7     20.3   14.4     10.2   42.0
clk_foot_chain_2   18.1  72.8    28.3  24.3     19.7   13.7     10.1   77.4
clk_foot_chain_3   18.4  104.0   27.7  24.2     19.6   13.7     10.0   110.7
clk_foot_chain_4   18.1  134.9   27.6  24.2     20.4   13.7     10.3   143.2
clk_foot_chain_5   18.1  166.9   30.4  23.8     14.8   13.8     8.4    177.4
clk_foot_tap       17.8  193.9   17.2  18.9     8.4    11.3     4.9    205.6
================== ===== ======= ===== ======== ====== ======== ====== ========

The four row taps' inputs lie within 2.8 ps of each other. The 1.2 trunk
reached its split with a 231 ps edge after 77 ps of wire; every stage now
keeps its input edge under 50 ps. The foot's tap is reached 47 ps before
the row taps at SS and 34 ps before them at FF, and its balance buffers
make up the rest.

4. Flat timing, hold buffers, correlation and views
===================================================

``make flat-timing flat-check`` on the sign-off runs' netlists and
parasitics passed (``doc/slack_table.rst``): worst setup +26.4 ps in every
copy and +57.9 ps in the spine, worst hold at FF +10.0 ps in the copies and
+6.2 ps in the spine. The clock spreads over 43.0 ps at SS and 39.4 ps at
FF across 44,126 flops, and the copies' flops lie from 402.7 to 423.5 ps at
SS against the spine's mean of 415.2 ps. The nearest budget is
``code_req_addr``, 461.0 of 520 ps in ``u_tile_5``. The failure cases of
both scripts failed as expected.

Hold buffers, from ``make hold-count``:

================================ ========== ===========
Count                            1.2        1.3
================================ ========== ===========
Tile                             627        627
Cluster                          3,793      2,457
Cluster with its eight copies    8,809      7,473
================================ ========== ===========

``make correlation`` found the flow's final extraction equal to sign-off's
at every flop of both levels and both corners, and the worst slacks within
2.0 ps. The global-route estimates still differ, as ``signoff/pending``
lists (``runs/correlation_3.rst``).

``make handoff handoff-compare`` wrote both levels' views. Every arc of the
tile's views and of the cluster's SS view agrees with the layout within
0.1 ps, but at FF and TT the cluster's view gives ``m_axis_tready`` a
rising setup check 4.71 and 5.96 ps smaller than the layout's timing. The
layout's path runs through a full adder from its CON output into its SN
output, an arc between two outputs of one cell, which the layout tool's
timing model leaves out: with the CON-to-SN arcs of the cluster's 55 full
adders disabled, the layout's own check at FF reads 5.81 ps, the view's
figure. ``signoff/pending`` lists the miss, and ``make signoff`` runs the
comparison last.

5. Power
========

Power on the bench's sustained workload at TT, from the power check, in
mW. The tile is that of signoff_5.

=============== ======== =========== ===========
Component       Tile     Cluster 1.2 Cluster 1.3
=============== ======== =========== ===========
Clock           1.86     2.37        2.32
Sequential      2.24     2.72        2.72
Combinational   0.034    0.16        0.20
Leakage         0.80     0.05        0.07
Macros          37.91    336.40      336.40
Total           42.05    341.66      341.65
=============== ======== =========== ===========

The cluster's clock power fell by 0.05 mW. Its distribution holds 22
repeaters where 1.2's held 14 buffers, and 20 delay buffers where 1.2's
held 40. How the change splits between the two was not measured.
