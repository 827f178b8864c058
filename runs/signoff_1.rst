..
   ============================================================================
   signoff_1.rst
   Whole sign-off of the tile that passes
   ============================================================================

=============================
Run record: signoff_1, tile
=============================

The tile of route_1, unchanged, was signed off whole once more after the
bench gained the ``tile_sweep`` run and full read-back of every tile. The
first of these runs recorded the main figures into ``runs/signoff.csv``
(``--record``) and failed only because the pending rows for mutants and the
record no longer covered a miss. With those rows removed, the second run
(``signoff run signoff/tile.toml``) gave the verdict below.

::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed   (29 of 30, and 20 of 20 in control logic)
    PASS  ir           2 of 2 items passed   (0.64 %, R0 feed points)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures are those of route_1: setup +30.7 ps at SS, hold +8.7 ps at FF,
clock skew 16.4 ps, insertion delay 177.5 ps, utilization 57.3%, 41.95 mW on
the workload, and no router or DRC violation.

The IR analysis of this run is fed at the M7 landing points of the R0
placement. The MY placement's feed points were judged by a separate run of
the ir check (``-D placement=my --only ir``), which passed with a drop of
0.64% (``PASS  ir  2 of 2 items passed``). The utilization of 57.3% lies above the target of 52%, which
the sign-off command does not measure, and stays in ``signoff/pending``.
