..
   ============================================================================
   route_6.rst
   The cluster's repeated clock trunk for release 1.3
   ============================================================================

===================
Run record: route_6
===================

The cluster was built again from global placement with the repeated clock
trunk, the foot's chain of repeaters and the port registers moved into the
foot band (plan, section 10). The tile's layout is unchanged: its final DEF
is byte-identical to that of route_5. The runs below decided the cluster's
layout. Runs a to e ran on the working tree ahead of commit 0ebfe09, run f
at that commit. Heads are the global route's estimates of each tap's mean
arrival, late derate, as ``reports/global_route_heads.rpt`` lists them.
Setup and hold are the flow's final reports at SS and FF, which run on the
extraction that sign-off uses.

1. Runs
=======

The table lists each run, its change and its result.

=== ============================================ ============== ============ ========
Run Change                                       Heads, groute  Setup SS     Hold FF
=== ============================================ ============== ============ ========
a   repeaters every 56 um or less, 26 ps offset  520 to 546 ps  not routed   -
b   every 84 um or less, insertion behind pin    480 to 526 ps  not routed   -
c   gated heads' delay buffers kept apart        437 to 465 ps  not routed   -
d   tree stage aims 20 ps before the tiles       417 to 443 ps  -132.2 ps    +4.2 ps
e   global route's setup repair keeps buffers    417 to 443 ps  +57.5 ps     +4.5 ps
f   ECO keeps 6 ps of hold                       417 to 443 ps  +57.9 ps     +6.2 ps
=== ============================================ ============== ============ ========

2. Causes and fixes
===================

Run a repeated the trunk every 56 um, eight stages to each row tap. A
``BUFx12f`` stage took 26 to 33 ps on the global route's estimate, so the
row taps were reached at 282 ps, 78 ps later than the unrepeated trunk of
1.2 on the same estimate. The stage length was then derived from the
wire's and the repeater's figures (plan, section 10) and set to 84 um,
six stages to each tap.

In run b the tiles' heads came 60 to 95 ps before the spine's. Two faults
added to each other. The tile published its insertion delay with the
delay of its clock port's driving cell in it, 177.5 ps at SS where 146.5 ps
lie behind the pin's loads, so the tree stage aimed the spine 31 ps late.
And the balance took a gated head's delay buffers for free loads of the
tap in its next round, so a free head's buffer delayed the gated head as
well::

    clk_row_tap_1/Y       (BUFx12f)   1262.79
    clk_balance4893/Y     (BUFx4)     1285.04    free head, round 0
    clk_balance3585/Y     (BUFx4)     1326.78    free head, round 1, before both
    clk_balance3579/Y     (BUFx4)     1363.88    gated head
    clk_row_1_gates/Y     (BUFx12f)   1392.75

Run c published the tile's insertion behind the pin and kept the gated
heads' chains out of the free loads. The heads then spread over 28 ps, the
latest a gated head that the tree stage had balanced on the placement's
estimate, which read the spine's trees up to 60 ps early against the
global route. From run d the tree stage aims 20 ps before the tiles, and
the global route brings every head to the latest, here the tiles.

Run d missed setup by 132 ps on the up-bus, from the last stage to row 0::

    Startpoint: u_spine.u_sample_in.stage_data_q[243]$_DFF_P_
    Endpoint: u_spine.g_row[0].u_row.g_in[0].u_buffer.head_q[51]$_DFF_P_
    ...
                              -132.24   slack (VIOLATED)

The path held 35 buffers that visited every row and the foot band. On the
global route the setup repair had removed 546 buffers, met every end on
its own incremental figures, and then, timed in full, found those paths
154 ps short. From run e the global route's setup repair keeps every
buffer (``repair_route_options``), and the same repair met setup with 57.5
ps. Run f raised the ECO's hold margin from 3 to 6 ps, since the target is
+5 ps at FF, and its two rounds routed 458 nets again.

3. Result
=========

Run f is the layout of release 1.3's cluster. Its final report and flat
timing on the flow's extraction are listed below beside route_5's.

============================== ============= =============
Figure                         route_5 (1.2) route_6 f
============================== ============= =============
Setup, SS                      +4.9 ps       +57.9 ps
Hold, FF                       +4.8 ps       +6.2 ps
Spine flops, clk at SS         485.6 ps      415.2 ps
Skew at the spine's flops, SS  82.5 ps       43.0 ps
Cells as placed                29,190        30,315
Utilization                    81.5%         81.6%
============================== ============= =============

.. image:: img/cluster_route_6.png
   :width: 240px

.. image:: img/cluster_clock_6.png
   :width: 240px

The second picture shows the routed clock distribution with its repeaters
marked in red, drawn by ``make clock-picture``.
