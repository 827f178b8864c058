..
   ============================================================================
   eco_2.rst
   Metal-only ECOs on the 1.3 layouts
   ============================================================================

========================================
Run record: eco_2, metal-only ECOs
========================================

The three metal-only ECO cases of release 1.2 (``runs/eco_1.rst``) were
built again by ``make tile-eco-revision cluster-eco-revision
tile-eco-spare`` on the 1.3 layouts (route_6, signoff_6; commit
0ebfe09's flow) and signed off again with ``make signoff-eco-revision
signoff-eco-spare``, from the working tree at commit 8f0c757, the
release commit. The tile's layout is that of
1.2, so its two cases change the same wires as before; the spine's case
runs on the cluster with the repeated clock trunk.

1. Change lists
===============

The change lists are those of eco_1. The revision cases move the bit's net
from the low cell to the high cell of ``g_revision[0]`` in each level::

    tile:    connect u_regs.g_revision[0].u_bit.u_high H  _18485_ -> _09756_
             connect u_regs.g_revision[0].u_bit.u_low  L  _09756_ -> _18485_
    cluster: connect u_spine.u_reg_master.g_revision[0].u_bit.u_high H  _07256_ -> _05090_
             connect u_spine.u_reg_master.g_revision[0].u_bit.u_low  L  _05090_ -> _07256_

The spare case maps its seven gates onto the same spares as in eco_1
(``spare_g01_dffhqn_0`` to ``spare_g05_ao21_0``), at the same distances.

2. Layout
=========

The columns are those of eco_1.

============== =========== ============ ========== ================ =============
Case           Nets routed Nets changed Layers     Routing faults   Metal stage
============== =========== ============ ========== ================ =============
tile revision  2           1            M1 to M3   0                38 s
tile spare     16          18           M1 to M6   0                44 s
spine revision 2           1            M1 to M3   0                73 s
============== =========== ============ ========== ================ =============

The metal stage's times ran beside the release run and another sign-off,
so they are longer than eco_1's.

3. Timing
=========

The flow's own timing of each changed layout, before and after, in ps:

============== ============== ============= ============== =============
Case           SS setup       SS hold       FF setup       FF hold
============== ============== ============= ============== =============
tile revision  26.36, 26.36   28.67, 28.67  179.57, 179.57 8.66, 8.66
tile spare     26.36, 24.58   28.67, 28.67  179.57, 179.57 8.66, 8.66
spine revision 57.91, 57.91   7.46, 7.46    308.03, 308.03 6.19, 6.19
============== ============== ============= ============== =============

4. Sign-off
===========

Each changed level was signed off with ``signoff/tile.eco.toml`` or
``signoff/cluster.eco.toml``, as in eco_1. The frozen figures of all three
cases are 0 cells added, removed, resized or moved, and the base layers,
clock tree, pins and outline unchanged.

==================== ================================================= ===================================
Case                 Run                                               Verdict
==================== ================================================= ===================================
tile revision        whole, ``make signoff-eco-revision``              SIGNOFF PASS, 30 passed; frozen,
                                                                       equiv, bench and record among them
spine revision       whole, ``make signoff-eco-revision``              SIGNOFF PASS, 31 passed; frozen,
                                                                       equiv, bench and record among them
tile spare           ``make signoff-eco-spare``: frozen, equiv,        all pass, antenna not applicable
                     routing, antenna, drc, lvs, slack
==================== ================================================= ===================================

::

    SIGNOFF PASS tile: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  equiv        6 of 6 items passed, 182 s      (cluster, spine revision)
    PASS  bench        16 of 16 items passed, 224 s
    PASS  frozen       5 of 5 items passed, 349 s
    PASS  gatesim      24 of 24 items passed, 734 s
    PASS  lvs          7 of 7 items passed, 1411 s
    PASS  drc          3 of 3 items passed, 3992 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cluster: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  equiv        6 of 6 items passed, 160 s      (tile, spare change)
    PASS  frozen       5 of 5 items passed, 194 s
    PASS  slack        36 of 36 items passed, 257 s
    PASS  lvs          7 of 7 items passed, 287 s
    PASS  routing      6 of 6 items passed, 335 s
    PASS  drc          3 of 3 items passed, 600 s

The bench ran its runs at revision 1 in both revision cases, and the
gate-level runs of the changed cluster passed at revision 1. Each record
check found every main figure within 2% of its level's released record,
and the changed cluster's slack equals the release's: setup +58.0 ps at
SS, hold +6.2 ps at FF. ``make signoff-eco-revision`` took 110 minutes,
beside the release run, 67 of them in the cluster's DRC.

5. Flat timing
==============

``make flat-eco-revision`` timed the changed cluster flat, from the two
sign-off runs' netlists and parasitics, with the changed tile in every
placement. It passed, and its ``func`` columns equal those of the 1.3
layouts' flat timing (signoff_6):

========= =========== ============= ============ ============ ==============
Placement Orientation func SS setup func SS hold func FF hold shift SS setup
========= =========== ============= ============ ============ ==============
u_tile_0  MY          26.4          33.4         10.0         4421.3
u_tile_1  R0          26.4          33.4         10.0         4469.0
u_tile_2  MY          26.4          33.4         10.0         4236.1
u_tile_3  R0          26.4          33.4         10.1         4281.2
u_tile_4  MY          26.4          33.4         10.0         4037.3
u_tile_5  R0          26.4          33.4         10.1         4103.7
u_tile_6  MY          26.4          33.4         10.0         3904.5
u_tile_7  R0          26.4          33.4         10.1         3917.4
spine     -           57.9          7.5          6.2          4398.0
========= =========== ============= ============ ============ ==============

::

    Across the cluster the spread of clk is 43.0 ps at SS and 39.4 ps at FF
    code_req_addr   output    28   461.0         u_tile_5 520.0

``make eco-pictures`` drew the changed regions again. The tile's two
pictures are byte-identical to those of eco_1. The spine's differs, since
the cluster around the bit was placed and routed again, and is shown below
(x 106.3 to 108.3 um, y 29.2 to 31.2 um), with the wires and vias only in
the released GDS in red, those only in the changed GDS in blue, and the
unchanged shapes of the same layers in grey.

.. image:: img/cluster_eco_revision_2.png
   :width: 240px
