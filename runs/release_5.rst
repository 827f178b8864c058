..
   ============================================================================
   release_5.rst
   make signoff with the release bars on the mended layouts
   ============================================================================

========================
Run record: release_5
========================

In a fresh clone of commit 11577a4, with an empty home folder, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt both levels from the RTL to GDS
and ran the whole sign-off of each with the release bars, then the
project's checks, in 79.8 minutes in all. The commits after 11577a4 change
documents, records and one testbench task (commit 0251c3c joins two copies
of a checked write), and no input of the layouts. The final DEF and the GDS
of each level are byte-identical to those of the working tree that
signoff_8 signed off.

Both levels' whole runs gave SIGNOFF PASS with the release bars, and each
record check found its figures within 2% of ``runs/signoff.csv``. The lock
check has nothing to compare in the clone, which has no lock folder beside
it::

    signoff run signoff/tile.toml --release --out build/signoff-runs/tile-full
    PASS  slack        36 of 36 items passed, 241 s
    PASS  clocks       10 of 10 items passed, 671 s
    PASS  ir           2 of 2 items passed, 1072 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff run signoff/tile.toml -D placement=my --only ir --out build/signoff-runs/tile-ir-my
    PASS  ir           2 of 2 items passed, 659 s
    signoff run signoff/cluster.toml --release --out build/signoff-runs/cluster-full
    PASS  slack        36 of 36 items passed, 157 s
    PASS  clocks       16 of 16 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 982 s
    PASS  drc          3 of 3 items passed, 1718 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. image:: img/tile_route_8.png
   :width: 240px

.. image:: img/cluster_route_8.png
   :width: 240px

The pictures are of the signed-off layouts, the tile of route_8a and the
cluster of route_8e, drawn by ``scripts/layout_picture.tcl``.

1. Project checks
=================

The checks that the recipe runs after the two sign-offs ended as below.

============================================ =====================================================
Check                                        Result
============================================ =====================================================
Floorplan and scan, placed and routed        pass; failure cases fail as expected
Scan shift, tile and cluster; four-state     pass; failure cases fail as expected
Flat timing                                  pass; the tables equal those of signoff_8
Macro clocks                                 pass; failure case fails as expected
Hold buffer count                            equal to signoff_8's, 9,951 with the copies
Correlation                                  failure cases fail as expected; the final
                                             extraction passes at both corners of the cluster
                                             and at SS in the tile, and the three misses of
                                             ``signoff/pending`` fail, which stops the run
Hand-off views and their comparison          not reached
============================================ =====================================================

The correlation stopped the recipe as its listed misses give::

    tile_ff final: FAIL, 9.1 ps apart, over 5.0 ps
    tile_ss estimate: FAIL, 13.4 ps apart, over 5.0 ps
    cluster_ss estimate: FAIL, 45.1 ps apart, over 5.0 ps
    make: *** [Makefile:523: signoff] Error 2

2. Not run
==========

The hand-off views and their comparison were not reached in the clone.
In the working tree, on the same layouts, ``make handoff
handoff-compare-fails handoff-compare`` passed (``runs/signoff_8.rst``,
section 4). The metal-only ECO cases are not part of the recipe and were
not run.
