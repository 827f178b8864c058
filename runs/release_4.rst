..
   ============================================================================
   release_4.rst
   Release 1.3: make signoff with the release bars from a clean clone
   ============================================================================

========================
Run record: release 1.3
========================

Release 1.3 of Murre-KPC is commit 8f0c757: the cluster of route_6 with its
sign-off record (signoff_6) beside the tile of 1.2. In a fresh clone of
that commit, with an empty home folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt both levels from the RTL to GDS (12.4
minutes of layout stages) and ran the whole sign-off of each with the
release bars, in 138.5 minutes in all. The final DEF and the GDS of each
level are byte-identical to those of the working tree that signoff_6 signed
off.

Both levels' whole runs gave SIGNOFF PASS with the release bars, and each
record check found its figures within 2% of ``runs/signoff.csv``. The
project's checks that followed passed, up to the hand-off views: the
floorplan, scan and four-state checks, flat timing and its failure cases,
the hold buffer count, and the correlation with its failure cases. The
views' comparison holds the listed miss of ``signoff/pending``
(``handoff-compare-cluster``), and its failure case, which ran ahead of it,
stopped the run because it counted that miss as its own (section 3). The
lock check has nothing to compare in the clone, which has no lock folder
beside it, and passed in signoff_6.

.. image:: img/tile_route_5.png
   :width: 240px

.. image:: img/cluster_route_6.png
   :width: 240px

The pictures are of the tile's route_5 layout, which 1.3 keeps, and the
cluster's route_6 layout, drawn by ``scripts/layout_picture.tcl``.

1. Verdicts
===========

::

    signoff run signoff/tile.toml --release --out build/signoff-runs/tile-full
    PASS  slack        36 of 36 items passed, 395 s
    PASS  clocks       10 of 10 items passed, 1276 s
    PASS  drc          3 of 3 items passed, 1432 s
    PASS  ir           2 of 2 items passed, 2045 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff run signoff/tile.toml -D placement=my --only ir --out build/signoff-runs/tile-ir-my
    PASS  ir           2 of 2 items passed, 1412 s
    signoff run signoff/cluster.toml --release --out build/signoff-runs/cluster-full
    PASS  slack        36 of 36 items passed, 350 s
    PASS  clocks       16 of 16 items passed, 809 s
    PASS  lvs          7 of 7 items passed, 1605 s
    PASS  mutants      2 of 2 items passed, 2478 s
    PASS  drc          3 of 3 items passed, 3538 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The main figures equal those of the working tree's runs: tile setup +26.6
ps at SS and hold +8.3 ps at FF; cluster setup +58.0 ps and hold +6.2 ps,
clock latency 415.1 ps and port register skew 15.6 ps.

2. Project checks
=================

The checks that the recipe runs after the two sign-offs ended as below.

============================================ =====================================================
Check                                        Result
============================================ =====================================================
Floorplan and scan, placed and routed        pass; failure cases fail as expected
Scan shift, tile and cluster; four-state     pass; failure cases fail as expected
Flat timing                                  pass: worst setup +26.4 ps, hold at FF +6.2 ps,
                                             spread 43.0 ps at SS and 39.4 ps at FF; the
                                             clock arrival table equals the working tree's
Hold buffer count                            tile 627, cluster 2,457, with the copies 7,473
Correlation, final extraction                pass at both levels and corners; the estimates
                                             fail as ``signoff/pending`` lists
Hand-off views                               written; netlist check passes
Views' failure case                          stopped the run, see section 3
Views' comparison                            not reached; in the working tree it fails on the
                                             listed miss alone
============================================ =====================================================

3. The views' failure case
==========================

``handoff-compare-fails`` edits the tile's SS view so that one output arc
starts 1 ps early, and required the comparison to fail on that line alone.
With the cluster's listed miss in the views, the comparison of the edited
views failed on three lines::

    handoff-compare: cluster ff m_axis_tready setup rise: view 5.81 ps, layout 10.52 ps, 4.71 ps smaller
    handoff-compare: cluster tt m_axis_tready setup rise: view 23.27 ps, layout 29.23 ps, 5.96 ps smaller
    handoff-compare: tile ss code_req_addr[0] late rise: view 339.36 ps, layout 339.89 ps, 0.53 ps early
    handoff_early_arc: failed on more than the edit

Commit a4d0365, after the release, judges the case against the
comparison of the views as built: it takes away the lines that that
comparison already reports and requires exactly the edit's. In the working
tree the case then passes, and ``make handoff-compare`` fails on the two
lines of the listed miss alone. The release run was not repeated with that
commit, so on the release commit ``make signoff`` ends at the failure case.
