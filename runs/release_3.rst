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
project's checks that ``make signoff`` runs after the two sign-offs (the
floorplan, scan and reset checks, flat timing, the hand-off views, the hold
count and the correlation) were still running when this record was
written, so neither their results nor the run's exit status are recorded
here. They passed on the same layouts in signoff_5. The lock check has nothing to compare in the clone, which
has no lock folder beside it, and passed in signoff_5.

A second whole sign-off, of the spine's ECO case, shared the machine with
this run for its first hour, and the tile's spare-case sign-off and a
clean-clone CI run for its second, so that the DRC windows of the two
cluster runs shared the cores.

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

2. CI
=====

``.ci/run`` passed on a clean clone of commit 4dd659c, whose layouts and
flow equal the release's, with an empty home folder (exit 0, 40 minutes
on the shared machine).
