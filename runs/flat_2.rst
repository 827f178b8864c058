..
   ============================================================================
   flat_2.rst
   Flat timing after the revision of the tile's port budgets
   ============================================================================

=========================
Run record: flat_2
=========================

Both levels of route_2 were timed flat (``make flat-timing flat-check
FLAT_CLUSTER_STAGE=12_final``), with the tile's extracted parasitics read into
each of the eight copies by instance path and the cluster's own parasitics
extracted again from its final database. Each mode and corner was timed in a
session of its own. The flat check passes::

    flat-check: PASS, no negative slack and every spread within 100 ps in 4 sessions

1. Budget revision
==================

The tile's port budgets were revised exactly once, from the layouts of
flat_1 (plan, section 7.3). To derive them, the flat timing script gained a
record of the time that the cluster uses outside each copy, and was run again
on those layouts, unchanged, which reproduced flat_1's slack table. The
revised tile was routed and signed off in route_2. The layouts of this run
also carry the cluster's fixes of route_2, so the figures after the revision
show both.

2. Worst slack by placement
===========================

The worst slack of each placement is listed below in ps, before the revision
(flat_1) and after it (flat_2), in ``func``. A path counts for every tile copy
that it touches, and the spine's row holds the paths that touch no copy.

========= =========== ============ ============ ============ ============ ============ ============
Placement Orientation SS setup,    SS setup,    SS hold,     SS hold,     FF hold,     FF hold,
                      before       after        before       after        before       after
========= =========== ============ ============ ============ ============ ============ ============
u_tile_0  MY          22.6         31.9         41.7         36.3         10.1         13.2
u_tile_1  R0          22.4         31.6         41.7         36.3         10.1         13.2
u_tile_2  MY          22.5         32.0         41.7         36.3         10.1         13.2
u_tile_3  R0          22.4         31.8         41.7         36.3         10.1         13.2
u_tile_4  MY          -12.2        31.7         41.7         36.3         10.1         13.2
u_tile_5  R0          -23.9        31.8         41.7         36.3         10.1         13.2
u_tile_6  MY          -27.2        32.3         41.7         36.3         10.1         13.2
u_tile_7  R0          -14.3        32.4         41.7         36.3         10.1         13.2
spine     -           9.2          72.6         27.8         22.5         1.3          10.2
========= =========== ============ ============ ============ ============ ============ ============

In ``shift`` hold equals the ``func`` figures, and setup holds more than
3,900 ps in every placement. The misses of flat_1 ran from the cluster's
scan inputs to the top rows' first scan flops and are gone with the gate on
those inputs. The worst path of each copy is now the tile's own operand loop
or a path from the IRF, with the same slack in the MY and R0 copies.

3. Clock arrival
================

The clock arrival at every flop of the cluster spreads as follows, within
the 100 ps of the specification.

======== ====== ================ ================ ================ ================
Clock    Flops  SS spread before SS spread after  FF spread before FF spread after
======== ====== ================ ================ ================ ================
clk      43,704 62.8 ps          77.8 ps          73.2 ps          57.7 ps
ring_clk 224    2.3 ps           2.5 ps           2.5 ps           3.0 ps
======== ====== ================ ================ ================ ================

The spine's flops set both ends of the spread, from 379.4 to 457.1 ps at SS,
and the tile copies lie between 385.8 and 437.1 ps, so the SS figure keeps
22 ps of margin. The FF spread fell because the foot's tap now follows the
rows' trunk.

4. Time outside the copies
==========================

After the revision the cluster uses the times below outside the copies, for
the groups that the revision moved, against their revised budgets.

=============== ========= ============= ============= ======
Port group      Direction flat_1        flat_2        Budget
=============== ========= ============= ============= ======
north_in_valid  input     545.3         230.8         650
north_in_data   input     481.7         251.6         590
south_out_valid output    602.8         292.8         710
south_in_ready  output    519.3         349.8         630
south_out_data  output    444.3         208.5         550
reg_rsp_rdata   output    459.7         454.0         570
reg_rsp_err     output    398.6         370.7         510
north_out_valid output    399.0         380.6         510
code_req_addr   output    413.9         402.2         520
=============== ========= ============= ============= ======

The links between rows fell by 230 to 310 ps, because their nets no longer
run into the spine and back. Every other group stays within half the period,
its budget. The figures of this run rest on the flow's own extraction, and
the SRAMs' typical-only views make every path through them an estimate.

The cluster timed here is that of route_2.

.. image:: img/cluster_route_2.png
   :width: 30%
