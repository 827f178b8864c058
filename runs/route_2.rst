..
   ============================================================================
   route_2.rst
   Second routed pass: revised tile budgets and cluster closure
   ============================================================================

=================================
Run record: route_2, both levels
=================================

Both levels were taken to GDS again (``make tile-handoff cluster-gds``, 6
threads) with the tile's port budgets revised once from flat_1 (plan,
section 7.3) and the cluster's fixes below. The RTL is that of commit
fd42a01, which gates the tiles' scan inputs with ``scan_en``, and is the
RTL freeze.

1. Tile
=======

With the revised budgets the routed tile meets setup with +27.1 ps in the
flow's own extraction and +32.8 ps at sign-off. Sign-off holds every port of
a partition to at least half the period outside, which a first try of the
revision, with budgets under half the period for most groups, broke::

    fail input_delay/func: code_fill_data[0] ...: [0, 0.46] ns against the mean
         clock arrival at SS (min at most 0, max at least 0.5086)

Groups whose figure and margin come to less now keep half the period. A
repair sequence that ended with a load repair freed of case analysis left
the tile at +13.5 ps in the flow and was not kept (section 2.3). The tile of
this run is the one that signs off (``runs/signoff_2.rst``).

2. Cluster
==========

The whole sign-off run of route_1 failed on the lines below. Each was traced
to its cause and fixed in the flow, the constraints or the RTL.

::

    fail setup/func/SS: -0.04486 ns, scan_in[24] to u_tile_6/scan_in[0]
    fail hold/func/FF: -0.020723 ns, u_spine.u_sample_in.stage_data_q[218]/QN to
         u_spine.g_row[0].u_row.fill_data_q[66]/SI; 73 of 15853 endpoints miss
    fail slew/func/TT: 70.251 ps (at most 60) ...; 59 of 6752 pins over
    fail port_skew/func/FF/clk: 0.053275 ns (at most 0.050863)
    fail slew/func/SS: 37 pins over; worst load_slew15830/A 0.3264 ns
    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tvalid
    fail SS: 78 of 34939 loaded nets have no or partial parasitics
    fail unlisted/func: 88 crossings with no [[crossing]] entry

2.1 Causes and fixes
--------------------

* Scan inputs in ``func``: case analysis on ``scan_en`` does not cut a scan
  flop's scan-in arc, so the ports' paths to the top rows' first scan flops
  were timed at 510 ps. ``murre_cluster`` now gates the tiles' scan inputs
  with ``scan_en``. A gate inserted by the flow instead made the tiles' pins
  differ from the RTL in the equivalence checks (``32 of 2528 macro inputs
  differ``), so the gate is in the RTL.
* Parasitics, power and IR: the scan output gates were named
  ``scan_out[26]__gate``, which the parasitics reader took for a bus bit.
  They are named without brackets now.
* Hold at FF: the foot's tap hung on the trunk's foot and reached the
  tiles' arrival by buffers alone, while the rows' clocks run through long
  trunk wires. At FF the foot came 69 ps before the first row. The foot's tap
  now hangs on the trunk's split at mid-height. Sign-off's extraction also
  put the rows' taps up to 21 ps later than the flow's, so hold repair keeps
  30 ps in hand, and one ECO round on the routed layout mends the misses
  that routing leaves (-3.2 ps at SS before it, +22.4 ps after).
* Clock slew: the trees aim at 40 ps at SS. Port skew: every free port
  register joins the foot's tap, wherever it stands.
* Slew of the scan enable: setup repair took buffers out of the constant
  scan enable nets (21 pins at 693 ps in one trial). The scan enable's tree
  from detailed placement is now kept. Freeing the test controls for a last
  load repair instead broke detailed placement (116,619 buffers, 342,015
  sites short) and was dropped.
* ``s_axis_tvalid``: setup repair rebuilt logic from the port's net. Every
  port now keeps a buffer of its own (the router's setting, in ``tools/``).
* Crossings: entries for the three resets and the handshake's control and
  data synchronizers.

2.2 Up-bus and links
--------------------

With the clock fixed, one path was left at sign-off: ``stage_data_q[230]``
to the top row's buffer, -28.6 ps. All four up-bus stages stood in the foot
band, 400 um below the top row. The stages are now moved after global
placement along the spine, the last one to the rows' mid-height. A fence and
a fixed placement were tried first: with either, repair after global routing
found 16,358 to 28,244 long wires, added 82,225 to 116,619 buffers and
overflowed. The nets between two tiles' link pins are kept as drawn, since
repair buffers could stand only in the spine and the detour cost 205 ps.

2.3 Resets and the balance
--------------------------

The resets' bound was one period from the port, while their budget of
510 ps counts from the registers' mean clock arrival, over 400 ps behind the
port. With the balanced tree that missed by 31 ps, so the bound is now two
periods, which leaves about one period inside. Routed, the spine's trees came
out 25 ps later against the tiles than the placement estimate at the tree
stage, and the flat spread was 98.5 ps at SS. The spine's heads now aim
25 ps ahead of the tiles, which gave 77.8 ps.

3. Results
==========

The table compares the sign-off figures of the cluster with route_1. The
whole run of this layout is recorded in ``runs/signoff_2.rst``.

============================== ================ ================
Figure                         route_1          route_2
============================== ================ ================
Setup slack, SS                -44.9 ps         +46.8 ps
Hold slack, FF                 -20.7 ps         +9.9 ps
Clock slew, TT                 70.3 ps          within 60 ps
Port-register skew, FF         53.3 ps          within 50.9 ps
Pins over the slew limit       37               0
Nets without parasitics        78               0
Unlisted crossings             88               0
Flow's hold, SS and FF         not judged       -3.2 and +2.0 ps before the
                                                ECO, +22.4 and +10.2 ps after
============================== ================ ================

The pictures of both routed levels follow, the tile and the cluster. Flat_2
and signoff_2 are made on these layouts.

.. image:: img/tile_route_2.png
   :width: 45%

.. image:: img/cluster_route_2.png
   :width: 45%
