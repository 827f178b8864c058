..
   ============================================================================
   release_3.rst
   Release 1.2: make signoff with the release bars from a clean clone
   ============================================================================

========================
Run record: release 1.2
========================

Release 1.2 of Murre-KPC is commit 5d84e6c, the layouts of route_5 with
their sign-off record (signoff_5). In a fresh clone of that commit, with an
empty home folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both
levels from the RTL to GDS (11.8 minutes of layout stages) and ran the
whole sign-off of each with the release bars. The layouts came out
identical to those of signoff_5: the final DEF and the GDS of each level
are byte-identical to those of the working tree.

Both levels' whole runs gave SIGNOFF PASS with the release bars, and each
record check found its figures within 2% of ``runs/signoff.csv``. The
project's checks that ``make signoff`` runs after the two sign-offs
passed: the floorplan, scan and four-state checks and flat timing inside
the run, and the hand-off views, the hold count and the correlation in
the same clone and build folder afterwards (section 2). The lock check has
nothing to compare in the clone, which has no lock folder beside it, and
passed in signoff_5.

A second whole sign-off, of the spine's ECO case, shared the machine with
this run for its first hour, and the tile's spare-case sign-off and a
clean-clone CI run for its second, so that the DRC windows of the two
cluster runs shared the cores.

.. image:: img/tile_route_5.png
   :width: 240px

.. image:: img/cluster_route_5.png
   :width: 240px

The pictures are of the route_5 layouts, which the clone rebuilt
byte-identical, drawn by ``scripts/layout_picture.tcl``.

1. Verdicts
===========

::

    signoff run signoff/tile.toml --release --out build/signoff-runs/tile-full
    PASS  slack        36 of 36 items passed, 346 s
    PASS  drc          3 of 3 items passed, 961 s
    PASS  clocks       10 of 10 items passed, 1008 s
    PASS  ir           2 of 2 items passed, 1619 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff run signoff/tile.toml -D placement=my --only ir --out build/signoff-runs/tile-ir-my
    PASS  ir           2 of 2 items passed, 1124 s
    signoff run signoff/cluster.toml --release --out build/signoff-runs/cluster-full
    PASS  slack        36 of 36 items passed, 431 s
    PASS  clocks       16 of 16 items passed, 983 s
    PASS  lvs          7 of 7 items passed, 1650 s
    PASS  drc          3 of 3 items passed, 3781 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

2. Project checks
=================

The run was stopped by the landing of 1.2 while it built the hand-off
views, after the floorplan, scan-shift, four-state and flat timing checks
and their failure cases had passed. The last two lines of the ``make
signoff`` recipe were then run in the same clone, build folder and empty
home folder, with no file changed in between:

::

    make handoff handoff-compare handoff-compare-fails
    make hold-count correlation-fails correlation

Both ended with exit status 0, so every line of the recipe has passed on
the release's layouts, though not as one command. The figures equal those
of signoff_5 and the README:

=============================== ==========================================
Check                           Result
=============================== ==========================================
check_floorplan, final          tile 10 of 10, cluster 13 of 13 pass;
                                utilization 51.6%, channels 6.02 um
Scan shift, tile and cluster    every chain, 0 mismatches
Four-state, cluster             5 passed, 0 failed
Flat timing, eight placements   worst setup +4.6 ps (spine), tile copies
                                +26.4 ps; FF hold +5.8 ps (spine)
Spread of clk at the flops      82.5 ps at SS, 72.0 ps at FF
Hand-off netlist                30,584 nets join the same 98,973 pins
Hand-off arcs against layout    late +0.06 to +1.25 ps, early -0.05 to
                                0.00 ps; none earlier by more than 0.1 ps
Hold buffers                    627 a tile, 3,793 in the cluster, 8,809
                                with the eight copies
Correlation, final extraction   within 0.52 ps at both levels and corners
Correlation, estimate           tile 11.5 ps, cluster 103.7 ps, both
                                listed in ``signoff/pending``
=============================== ==========================================

3. CI
=====

``.ci/run`` passed on a clean clone of commit 4dd659c, whose layouts and
flow equal the release's, with an empty home folder (exit 0, 40 minutes
on the shared machine).
