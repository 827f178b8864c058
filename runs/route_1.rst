..
   ============================================================================
   route_1.rst
   First routed pass and sign-off runs of both levels
   ============================================================================

=================================
Run record: route_1, both levels
=================================

Both levels were taken from placement through the clock tree, global and
detailed routing, extraction and GDS (``make tile-handoff cluster-gds``, 6
threads), with the flow of commit 0cf89a5 and the RTL of commit 4fcd40c.
The sign-off command was then run whole on each level. Neither level signs
off.

1. Tile
=======

The tile's second whole run (``tile-full2``) failed only on mutants and on
the record, whose file did not exist yet. Its main figures are below.

============================== ================== ================================
Figure                         Value              Target
============================== ================== ================================
Setup slack, SS                +30.7 ps           0 or more
Hold slack, FF                 +8.7 ps            0 or more
Clock skew at flops            16.4 ps            40 ps (tile share)
Clock insertion delay, SS      177.5 ps           published with the views
Utilization                    57.3 %             52 % (outline set at RTL freeze)
Static IR drop, R0 feed points 0.64 %             1.0 %
Power, workload                41.95 mW           none
Router violations, DRC         0, 0               0, 0
Mutants caught                 22 of 30           26 of 30
============================== ================== ================================

The first whole run (``tile-full``) had failed three more checks. Each was
fixed at its cause before the second run.

* ``ir``: ``drop/VDD: 1.5989 % (at most 1), 11.2 mV at u_irf.u_ram_hi``.
  The M5 and M6 strap pitch was halved to 2.7 um, which gave 0.64 %.
* ``electrical``: ``port_buffers: 83 ports meet logic with no buffer or
  pad between``. The ports are buffered after the clock tree.
* ``gatesim``: ``Assertion failed in ... u_sample_in.a_write_source`` at the
  first edge from a random start. The latency checks in ``sample_in`` now
  wait for the cluster's reset port (commit 4fcd40c).

The IRF read clock is about 92 ps ahead of the registers, not the planned
150 ps: a separate BUFx16f fed from the port's net was the earliest tap
available without delaying the other registers. The operand loop still
meets timing with it. The IR run for the MY feed points did not run, because
the bench did not build while it was being extended.

2. Cluster
==========

The cluster's whole run (``cluster-full``) was made on an earlier layout,
while the bench was being extended and did not build, so bench, coverage,
gatesim, power, ir and goals could not run. A run of the layout checks on
the final layout (``cluster-full-check2``) gave the lines below.

::

    FAIL  slack    setup/func/SS: -0.04486 ns, scan_in[24] to u_tile_6/scan_in[0]; 7 of 15941 endpoints miss
                   hold/func/FF: -0.020723 ns; 73 of 15853 endpoints miss
    FAIL  parasitics  78 of 34939 loaded nets have no or partial parasitics
    FAIL  electrical  slew/func/SS: 37 pins over, worst 0.3264 ns (at most 0.32)
                      port_buffers: s_axis_tvalid
    FAIL  clocks   slew/func/TT: 70.251 ps (at most 60); port_skew/func/FF/clk: 0.053275 ns (at most 0.050863)
    PASS  equiv, routing, macros

The clock tree runs a hand-built trunk from the foot to mid-height and equal
branches to each pair of rows and each row, balanced against the tile's
published insertion delay. Routing on M1 to M7 is clean. The slack misses
come from the scan inputs of the top rows, which are timed in ``func``
through the scan flops' scan pins over about 420 um of wire, and from hold at
FF between spine registers. The whole run also lists crossings without a
``[[crossing]]`` entry, the levels check (the tile's run fails on mutants)
and the record.

.. image:: img/tile_route_1.png
   :width: 45%

.. image:: img/cluster_route_1.png
   :width: 45%

3. Open after this run
======================

The cluster's open items are listed in ``signoff/pending`` with their
figures: scan-input paths in ``func``, hold at FF in the spine, the clock
slew in the row stages, the port skew at FF, 78 nets without parasitics near
the south pin row, the slew of the scan enable tree and the missing
``[[crossing]]`` entries. The foot-band logic is spread up the spine because
the cluster's placement is not timing-driven and the band has no fence.
