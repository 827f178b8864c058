..
   ============================================================================
   eco_1.rst
   Metal-only ECOs on the 1.2 layouts
   ============================================================================

========================================
Run record: eco_1, metal-only ECOs
========================================

The metal-only ECO stage (``eco.mk``, ``scripts/eco_changes.py``,
``flow/eco_metal.tcl``) was run on the released 1.2 databases (route_5,
signoff_5) for three changes: metal revision 1 of the tile and of the
spine (``tests/cases/eco_revision_1.patch``), and a sticky STATUS flag in
the tile, which needs spare gates and a spare flip-flop
(``tests/cases/eco_spare_logic.patch``). The released layouts stay at
revision 0; each changed database is built under ``build/eco/`` by ``make
tile-eco-revision cluster-eco-revision tile-eco-spare``. Every change list
below was derived by the script from the patched RTL's netlist against the
released layout's netlist.

1. Change lists
===============

The revision cases move the bit's net from the low cell to the high cell of
``g_revision[0]`` in each level. Bits 1 to 3 stay at 0.

::

    tile:    connect u_regs.g_revision[0].u_bit.u_high H  _18485_ -> _09756_
             connect u_regs.g_revision[0].u_bit.u_low  L  _09756_ -> _18485_
    cluster: connect u_spine.u_reg_master.g_revision[0].u_bit.u_high H  _07256_ -> _05090_
             connect u_spine.u_reg_master.g_revision[0].u_bit.u_low  L  _05090_ -> _07256_

The spare case adds ``go_refused_seen_q``, set by a refused PF_GO and
cleared by a CTRL write, and reads it in STATUS bit 10. Random-simulation
signatures found one changed point, the data input of
``u_regs.reg_rsp_rdata[10]``, and one new register. The new register is
rebuilt from the layout's own logic, so the list holds seven gates.

========== ======== =================== ============= ===========
Gate       Kind     Spare               Distance (um) Layout pins
========== ======== =================== ============= ===========
g1         dffhqn   spare_g01_dffhqn_0  1.30          2
g2         ao21     spare_g01_ao21_0    8.31          3
g3         nand2    spare_g01_nand2_0   0.32          1
g4         and2     spare_g01_and2_0    11.47         2
g5         and2     spare_g01_and2_1    0.59          2
g6         inv      spare_g05_inv_0     10.58         2
g7         ao21     spare_g05_ao21_0    10.01         3
========== ======== =================== ============= ===========

Distances run from the spare to the centre of the layout pins that it
joins, whose number the last column gives. g4 and g5 split a three-input
AND of the synthesized netlist, which no spare kind gives whole.

2. Layout
=========

Nets are those whose pins changed, and whose wires were destroyed and
routed again by the incremental router. The wires of one more net (two in
the spare case) changed as the router made room. Layers are those whose
wires differ from the release's DEF.

============== =========== ============ ========== ================ =============
Case           Nets routed Nets changed Layers     Routing faults   Metal stage
============== =========== ============ ========== ================ =============
tile revision  2           1            M1 to M3   0                25 s
tile spare     16          18           M1 to M6   0                28 s
spine revision 2           1            M1 to M3   0                45 s
============== =========== ============ ========== ================ =============

Each case's whole build (synthesis of the patch, change list, metal stage,
final stage, GDS and the tile's views) took about 2.5 minutes for the tile
and 4 for the cluster.

.. image:: img/tile_eco_spare_1.png
   :width: 360px

The picture shows the spare case's changed region (x 8 to 44 um, y 30 to
58 um), with the spare groups in red, the seven spares used in blue and
``u_regs.reg_rsp_rdata[10]`` in green, drawn by ``scripts/mark_picture.py``.
``make eco-pictures`` draws this picture and the two below into
``build/eco/pictures``, byte-identical to the copies here.

.. image:: img/tile_eco_revision_1.png
   :width: 240px

.. image:: img/cluster_eco_revision_1.png
   :width: 240px

The two pictures show the metal that the revision cases changed, in a
window of 2 x 2 um around each level's bit (tile x 27.7 to 29.7 um, y 50.7
to 52.7 um; cluster x 106.3 to 108.3 um, y 29.2 to 31.2 um). Wires and vias
only in the released GDS are red, those only in the changed GDS blue, and
the unchanged shapes of the same layers grey. They are drawn by
``scripts/change_picture.py``, which compares the two GDS files layer by
layer and stops when its window holds no difference. Over the whole tile
the changed GDS differs from the released one in M2, M3, V1 and V2 alone,
in one or two shapes of each. The changed cluster's GDS, which merges the
changed tile, differs in the same four layers, in the eight tile copies'
shapes and the spine's own.

3. Timing
=========

The flow's own timing of each changed layout, before and after, in ps:

============== ============== ============= ============== =============
Case           SS setup       SS hold       FF setup       FF hold
============== ============== ============= ============== =============
tile revision  26.36, 26.36   28.67, 28.67  179.57, 179.57 8.66, 8.66
tile spare     26.36, 24.58   28.67, 28.67  179.57, 179.57 8.66, 8.66
spine revision 4.89, 4.89     20.12, 20.12  275.58, 275.58 4.76, 4.76
============== ============== ============= ============== =============

4. Sign-off
===========

Each changed level was signed off with ``signoff/tile.eco.toml`` or
``signoff/cluster.eco.toml``, whose ``frozen`` check holds base layers,
placement, clock tree, pins and outline to the released DEF and whose
``equiv`` check compares the layout with the patched RTL's netlist. The
frozen figures of all three cases are 0 cells added, removed, resized or
moved, with 1 (tile revision), 18 (tile spare) and 1 (spine revision) nets
rerouted.

==================== ================================================= ===================================
Case                 Run                                               Verdict
==================== ================================================= ===================================
tile revision        whole, ``make signoff-eco-revision``              SIGNOFF PASS, 30 passed; frozen,
                                                                       equiv, bench and record among them
spine revision       frozen, equiv, drc, lvs, antenna (``--only``)     all pass, antenna not applicable
spine revision       whole, ``make signoff-eco-revision``              SIGNOFF PASS, 31 passed; frozen,
                                                                       equiv, bench and record among them
tile spare           frozen, equiv, drc, lvs, antenna (``--only``)     all pass, antenna not applicable
tile spare           ``make signoff-eco-spare``: frozen, equiv,        all pass, antenna not applicable
                     routing, antenna, drc, lvs, slack
==================== ================================================= ===================================

::

    SIGNOFF PASS tile: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed    (cluster, spine revision, whole run)
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed    (2,220 s)
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cluster: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       5 of 5 items passed    (cluster, spine revision, first run)
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed    (3,534 s)
    PASS  frozen       5 of 5 items passed    (tile, spare change)
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed

The tile's revision run holds the bench's 15 runs at revision 1 (the case's
design description adds ``+revision=1`` to each), and its record check
found every main figure within 2% of the released tile's. Its slack equals
the release's: setup +26.6 ps at SS, hold +8.3 ps at FF.

``make signoff-eco-revision`` signed off both revision cases whole, one
after the other, each with SIGNOFF PASS: the tile in 21 minutes and the
cluster in 59, 37 of them in DRC. The cluster's run reads the changed
tile's views and GDS. Its bench ran the 16 runs at revision 1, and the
gate-level run of the changed layout's netlist read revision 1 in all
eight tiles and in the spine. Its record check found every main figure
within 2% of the released cluster's, and its slack equals the release's:
setup +6.6 ps at SS, hold +5.8 ps at FF. Its frozen figures are again 0
cells added, removed, resized or moved and 1 net rerouted. The change-list
script changed after the first partial runs above, so make built the
cases again from it. The change lists came out the same, and the spare
case's DEF is byte-identical to the one that its partial runs signed off.

``make flat-eco-revision`` then timed the changed cluster flat, from the
two sign-off runs' netlists and parasitics, with the changed tile in every
placement. It passed, and its placement, crossing and clock tables equal
those of the release's flat timing (signoff_5):

========= =========== ============= ============ ============ ==============
Placement Orientation func SS setup func SS hold func FF hold shift SS setup
========= =========== ============= ============ ============ ==============
u_tile_0  MY          26.4          33.4         10.1         4432.6
u_tile_1  R0          26.4          33.4         10.1         4420.1
u_tile_2  MY          26.4          33.4         10.1         4218.4
u_tile_3  R0          26.4          33.4         10.1         4247.9
u_tile_4  MY          26.4          33.4         10.1         4066.6
u_tile_5  R0          26.4          33.4         10.1         4078.5
u_tile_6  MY          26.4          33.4         10.1         3965.2
u_tile_7  R0          26.4          33.4         10.1         3962.4
spine     -           4.6           20.1         5.8          4347.4
========= =========== ============= ============ ============ ==============

::

    Across the cluster the spread of clk is 82.5 ps at SS and 72.0 ps at FF
    code_req_addr   output    28   482.0         u_tile_5 520.0
    flat-check: PASS, no negative slack, every spread within 100 ps and every
                compared port group within its budget in 4 sessions

The spare case's first partial run was made with a configuration equal to
``signoff/tile.eco.toml`` but for its name; ``make signoff-eco-spare`` ran
it again under the committed configuration, with routing and slack too
(``SIGNOFF PARTIAL tile: 6 passed; not applicable: antenna``). The slack
check there holds the changed tile to every corner and mode. The spare
case was not signed off whole or timed flat, which the change does not
ask for.

5. Failure cases
================

``make eco-fails`` stops the change list on a flag with an asynchronous
reset, which needs a flop that no spare offers, and the metal stage on a
database with one cell moved by a site:

::

    eco_unmappable: no spare kind gives u_regs.go_refused_seen_q$_DFFE_PN0P_ (DFFASRHQNx1_ASAP7_75t_R),
                    a flop with a reset or preset
    eco_moved_cell: cell u_regs.request_q$_SDFF_PP0_ moved from (15660 60750 FS) to (15714 60750 FS)

The change list also re-simulates the patched layout with a second seed and
must match the changed netlist at every point; a wrong input wired into a
list by hand made it fail, naming ``reg_rsp_rdata[10]``. The equiv check
of the changed netlist against the released layout fails, naming the same
register, so it does see a missing change.
