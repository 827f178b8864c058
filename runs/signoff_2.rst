..
   ============================================================================
   signoff_2.rst
   Whole sign-off of both levels at RTL freeze
   ============================================================================

===================================
Run record: signoff_2, both levels
===================================

Both levels of route_2 were signed off whole, the tile first, each with
``--record``, which wrote their main figures into ``runs/signoff.csv``. The
RTL is that of the freeze (commit fd42a01) and the flow that of commit
acbf183. Both runs give SIGNOFF PASS, so ``signoff/pending`` holds no row for
either level's checks. The layouts are those of route_2, whose record holds
their pictures; the cluster's is below.

.. image:: img/cluster_route_2.png
   :width: 30%

1. Tile
=======

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    SIGNOFF PASS tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The IR analysis of this run is fed at the M7 landing points of the R0
placement. A separate run of the ir check at the MY placement's points
(``-D placement=my --only ir``) passed with 0.64%.

2. Cluster
==========

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The cluster's IR analysis is fed at the crossings of the chip's M8 straps
with its M7 straps and adds each tile copy's own power from the tile's run.

3. Figures
==========

The main figures of both runs are below.

============================== =============== ===============
Figure                         Tile            Cluster
============================== =============== ===============
Setup slack, SS                +32.8 ps        +46.8 ps
Hold slack, FF                 +9.9 ps         +9.9 ps
Clock skew                     22.0 ps         83.0 ps
Clock insertion delay, SS      177.4 ps        450.3 ps
Port-register skew             7.9 ps          28.6 ps
Clock slew                     35.1 ps         48.5 ps
Static IR drop                 0.63 % (R0),    1.10 % (VDD),
                               0.64 % (MY)     1.07 % (VSS)
Power on the workload          42.1 mW         341.6 mW
Utilization                    58.3 %          81.8 %
Mutants caught                 30 of 30, 20    30 of 30, 20 of
                               of 20 in        20 in control
                               control
Coverage, lines and branches   through the     99.6 %, 99.5 %
                               cluster's bench
============================== =============== ===============

The drops of the two levels add to at most 1.10 + 0.64 = 1.74%, within the 3%
of the specification. The tile's utilization of 58.3% lies above the target
of 52%, which the sign-off command does not measure. The plan states the
outline that 52% gives from this area, and the next layout pass takes it.
The cluster's lines and branches left uncovered are two lines of
``tile_seq`` and two of ``xrf``.

4. From a clean checkout
========================

The whole sequence was then run once more by ``make signoff`` in a fresh
clone of commit 86575ef, whose bench adds the check that caught the tile's
last surviving mutant. It rebuilt both levels from the RTL to GDS in 40
minutes in all, with sign-off, and gave layouts identical to those above
(the same DEF files), so the recorded figures were met again::

    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    PASS  ir           2 of 2 items passed   (MY feed points)
    SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    check_floorplan: all 10 checks passed    (tile)
    check_floorplan: all 13 checks passed    (cluster)
    scan_shift: 4 passed, 0 failed
    fourstate cluster: 5 passed, 0 failed
    fourstate tile: 9 passed, 0 failed
    flat-check: PASS, no negative slack and every spread within 100 ps in 4 sessions

In that run the tile's mutants were caught 30 of 30 and 20 of 20 in control
logic. The lock is not compared in a clone that stands alone.
