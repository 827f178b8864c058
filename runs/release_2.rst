..
   ============================================================================
   release_2.rst
   Release 1.1: make signoff with the release bars from a clean clone
   ============================================================================

========================
Run record: release 1.1
========================

Release 1.1 of Murre-KPC is commit 9921e4f. Two release runs were made. The
first, of commit 5ab07cf, is recorded here in full. In a fresh clone of
that commit, with an empty home folder and no environment but the path, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt both levels from the RTL to GDS
(15.6 minutes of layout stages), ran the whole sign-off of each with the
release bars, in which nothing may be open, and the project's own checks,
flat timing, the hand-off views, the hold buffer count and the
correlation. It took 137 minutes, with a second whole ``make signoff`` of
the same layouts on the machine at the same time, so that the two
cluster DRC runs shared the cores (3,455 s for the cluster's DRC, against
737 s for the tile's).

The layouts came out identical to those of route_4 (run e) and signoff_4:
the DEF and GDS of each level are byte-identical to those of the other
run, and the parasitics differ only in their date line. The record check
of each run found its figures within 2% of ``runs/signoff.csv``, and the
sign-off figures equal those of signoff_4 (setup +29.5 ps and +25.8 ps at
SS, hold +8.1 ps and +6.7 ps at FF, 41.91 mW and 340.22 mW).

``make signoff`` ended with exit status 2, on the correlation's one listed
miss: the tile's setup at FF on the flow's extraction is 5.26 ps from
sign-off's, over the 5 ps limit (``runs/correlation_1.rst``,
``signoff/pending``). Every other step passed.

1. Verdicts
===========

::

    signoff run signoff/tile.toml --release --out build/signoff-runs/tile-full
    PASS  slack        36 of 36 items passed, 183 s
    PASS  clocks       10 of 10 items passed, 452 s
    PASS  drc          3 of 3 items passed, 737 s
    PASS  ir           2 of 2 items passed, 1177 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/tile.toml -D placement=my --only ir --out build/signoff-runs/tile-ir-my
    PASS  ir           2 of 2 items passed, 981 s
    signoff run signoff/cluster.toml --release --out build/signoff-runs/cluster-full
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 340 s
    PASS  clocks       16 of 16 items passed, 828 s
    PASS  ir           2 of 2 items passed, 2541 s
    PASS  drc          3 of 3 items passed, 3455 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2. The project's checks
=======================

::

    check_floorplan: all 10 checks passed     (tile, placed and routed)
    check_floorplan: all 13 checks passed     (cluster, placed and routed)
    check_util_final: failed as expected (utilization FAIL 54.9 % ..., allowed 51.0 to 53.0 when final)
    scan_shift: 4 passed, 0 failed            (tile)
    scan_shift: 36 passed, 0 failed           (cluster with its tile copies)
    scan_shift_cluster_tb: failed as expected (scan_shift: chain 33 length 2176 ... 1081 mismatches: FA)
    fourstate cluster: 5 passed, 0 failed
    fourstate tile: 9 passed, 0 failed
    flat-check: PASS, no negative slack, every spread within 100 ps and every compared port group
        within its budget in 4 sessions
    flat_negative_slack, flat_late_flop, flat_bad_line, flat_budget_excess: failed as expected
    flat_spef_drop_net: stopped as expected
    netlist-check: PASS, 32372 nets join the same 101267 pins in both netlists
    Result: PASS. No arc of a view is earlier than the layout by more than ...
    handoff_early_arc: failed as expected (... code_req_addr[0] late rise: view 282.12 ps, layout 282.66 ps, 0.54 ps early)
    corr_late_flop: failed as expected (corr_late_flop: FAIL, 6.0 ps apart, over 5.0 ps)
    corr_drop_flop: failed as expected (corr_drop_flop: FAIL, 1 clock pins in one table only)
    tile_ss final: PASS, within 5.0 ps
    tile_ff final: FAIL, 5.3 ps apart, over 5.0 ps
    cluster_ss final: PASS, within 5.0 ps
    cluster_ff final: PASS, within 5.0 ps

The hold count gave 819 hold buffers in the tile and 4,666 in the spine,
11,218 in the cluster with its eight copies (``runs/hold_1.rst``). The
estimate lines of the correlation are printed and not held
(``runs/correlation_1.rst``, section 4).

3. The release moved to commit 9921e4f
======================================

``.ci/run``, on a fresh clone of a later commit with the same Makefile
and layouts, with an empty home folder, failed after 842 s::

    check_floorplan: 3 of 13 checks failed
    check_channel_row: failed without the expected line

The failure case moves the lowest row of tiles 7 um down and expected the
channel check's line at the 1.0 outline (``widest 12.87 um``); at the 1.1
outline the same edit gives ``widest 13.02 um``. The check failed as it
must, on the wrong figure, and ``make signoff`` does not run this case, so
the release run above did not see it. Commit 9921e4f expects the 1.1
figure, and the release was made again from it (section 4).

4. The release run of commit 9921e4f
====================================

In a fresh clone of commit 9921e4f, with an empty home folder and no
environment but the path, ``make signoff SIGNOFF_FLAGS=--release`` ran as
in section 1 and took 119 minutes (11.9 minutes of layout stages), with
``.ci/run`` on a fresh clone of the same commit beside it for its first 20
minutes. ``.ci/run`` passed there in 1,218 s. The DEF of each level and
both GDS files are byte-identical to those of the first run's layouts and
of route_4, and the parasitics differ only in their date line. The
verdicts and the project's checks read as in sections 1 and 2, with the
same figures::

    signoff run signoff/tile.toml --release --out build/signoff-runs/tile-full
    PASS  slack        36 of 36 items passed, 212 s
    PASS  clocks       10 of 10 items passed, 598 s
    PASS  drc          3 of 3 items passed, 901 s
    PASS  ir           2 of 2 items passed, 1362 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/tile.toml -D placement=my --only ir --out build/signoff-runs/tile-ir-my
    PASS  ir           2 of 2 items passed, 1035 s
    signoff run signoff/cluster.toml --release --out build/signoff-runs/cluster-full
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 255 s
    PASS  clocks       16 of 16 items passed, 619 s
    PASS  ir           2 of 2 items passed, 1386 s
    PASS  drc          3 of 3 items passed, 2363 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat-check: PASS, no negative slack, every spread within 100 ps and every compared port group
        within its budget in 4 sessions
    tile_ff final: FAIL, 5.3 ps apart, over 5.0 ps

``make signoff`` again ended with exit status 2 on that one listed line of
the correlation, and every other step passed.

5. Not run here
===============

The layouts' pictures and the run records were not made again. The clone
stood beside the locked limits, so the lock check compared them. Commit
9921e4f differs from 5ab07cf in run records, documents, the wording of
``signoff/pending`` and the channel case's expected figure, and the
commits after it in run records and documents only.
