..
   ============================================================================
   correlation_2.rst
   Why the tile's global-route estimate reads setup worse
   ============================================================================

=========================
Run record: correlation_2
=========================

``make correlation`` on the 1.2 layouts (signoff_5, and again in the release
clone of release_3) puts the tile's clock from the global route's estimate
within -2.0 to +4.5 ps of sign-off's extraction at every flop, but its
worst setup slack reads 11.55 ps worse at SS (14.81 against 26.36 ps) and
10.72 ps worse at FF. This record finds where the gap comes from. It was
run by hand on the route_5 tile at commit a2804eb, and no layout or flow
file changed.

1. Method
=========

Two timing sessions were opened on the tile through ``flow/load.tcl`` at
SS, as ``scripts/clock_correlation.tcl`` opens them. One read
``9_groute.odb`` with the global route's estimate and reported its worst
setup path. The other read ``12_final.odb`` with the whole sign-off run's
``parasitics/SS.spef`` and reported the same endpoint. The netlist is the
same in both, since the timing ECO stage found nothing to repair in the
tile. The estimate was also written out as SPEF
(``estimate_parasitics -global_routing -spef_file``) and compared with
sign-off's net by net by ``scripts/spef_compare.py``.

2. Result
=========

The estimate's worst path runs from the IRF macro ``u_irf.u_ram_lo``
through the link's send decode to
``u_link_north.u_out_queue.entry0_q[23]``. Its clock arrives within 1.6 ps
of the extracted one at both ends, but its data arrives 54.2 ps later, so
the path has 14.81 ps of slack on the estimate and 67.22 ps on sign-off's
extraction. Sign-off's worst path is another one. Each net of the path
carries more capacitance on the estimate, and the gates along it are
slower for it. The report lines of the two largest stages are given below,
with the estimate first:

::

    Cap    Slew   Delay    Time
    19.07  69.34  83.47    577.28 v _20730_/Y (OR3x4_ASAP7_75t_L)       estimate
    16.61  62.50  80.78    566.14 v _20730_/Y (OR3x4_ASAP7_75t_L)       extraction
    20.57 113.64  65.11    925.91 ^ rebuffer1210/Y (BUFx3_ASAP7_75t_R)  estimate
    17.69  99.49  57.88    885.77 ^ rebuffer1210/Y (BUFx3_ASAP7_75t_R)  extraction

The wire capacitance of every net, estimate against extraction, is given
by the table below:

================================== ==================================
Nets                               Estimate over extraction
================================== ==================================
All 21,546, total                  30.21 pF against 28.03 pF, 1.078
3,884 nets of 2 fF or more         median 1.064, tenth 0.921,
                                   ninth tenth 1.228
The 14 nets of the estimate's      1.12 to 1.62
worst path
================================== ==================================

The total resistance reads 6% lower on the estimate (ratio 0.940), so the
gap is not one of wire length alone.

3. Conclusion
=============

The estimate reads the wire capacitance 8% high on average and over 20% high
on a tenth of the larger nets. The worst estimated path collects nets from
that tenth and takes 54 ps more than on the layout. The slack gap is on the
safe side. Why the global route's capacitance runs high, whether
from the routes' shape or from the capacitance per unit length that the
flow gives each layer, was not traced. A change of the per-layer
figures would change the repairs and so every later stage of both levels,
and was not made at 1.2. ``signoff/pending`` keeps the tile's row with
these figures.
