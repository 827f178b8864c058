..
   ============================================================================
   handoff_2.rst
   Clock-to-output arcs of the hand-off views read again
   ============================================================================

=====================
Run record: handoff_2
=====================

handoff_1 found the Liberty views' clock-to-output arcs up to 2.8 ps (tile,
``code_req_addr[0]``) and 1.8 ps (cluster, ``m_axi_arvalid``) earlier than a
timing session of the same layout. The views were right and the comparison
was not. Each table of an output is indexed by the whole load on its
driver, and the port's own net inside the level stands in the view as the
pin's capacitance (0.744 fF at ``code_req_addr[0]``), which the next level
adds to its load. The comparison put the table's first load on the port of
a session whose parasitics already hold that net, so the net counted
twice::

    set_load 0:       0.744  11.537  32.577  286.358 v output2368/Y (BUFx2_ASAP7_75t_R)
                                             286.433   data arrival time
    set_load 0.7441:  1.488  15.265  34.933  288.714 v output2368/Y (BUFx2_ASAP7_75t_R)
                                             288.899   data arrival time

With the first load less the pin's capacitance, the session gives the
view's own figures. Writing the views with the derates or the uncertainty
at 0 gave the same arc tables, the clock's slew at the port is 0 ps in both
sessions, and no output path passes through an SRAM, so none of these moved
the arcs.

The views were not changed. The comparison (``make handoff-compare``) now
loads each output in this way, reads every output at each corner, and fails
when an arc is earlier than the layout by more than 0.1 ps, when a check is
smaller or an early arc later, or when one side has no counterpart. On a
copy of the tile's SS view with the late rising arc to ``code_req_addr[0]``
1 ps earlier, ``make handoff-compare-fails`` gives::

    handoff_early_arc: failed as expected (handoff-compare: tile ss code_req_addr[0] late rise:
    view 282.12 ps, layout 282.66 ps, 0.54 ps early)

1. Figures
==========

The table gives the view less the layout at the tables' first entries,
least to most over both edges, in ps. Before is the comparison of handoff_1
on the layouts of release 1.0, over the interface outputs. After is the new
comparison on the layouts of release 1.1 (route_4), over every output.

======= ====== ============== ============== ============== ==============
Level   Corner Late, before   Early, before  Late, after    Early, after
======= ====== ============== ============== ============== ==============
tile    SS     -2.33 to +0.15 -2.80 to -0.33 +0.32 to +0.63 -0.05 to 0.00
tile    TT     -1.56 to +0.18 -1.77 to -0.22 +0.14 to +0.52 -0.01 to 0.00
tile    FF     -0.94 to +0.13 -1.26 to -0.17 +0.19 to +0.32 0.00
cluster SS     -0.99 to +0.54 -1.82 to -0.70 +0.09 to +1.31 -0.01 to 0.00
cluster TT     -0.83 to +0.01 -1.22 to -0.51 +0.14 to +0.62 0.00
cluster FF     -0.41 to +0.27 -0.82 to -0.35 +0.12 to +0.73 0.00
======= ====== ============== ============== ============== ==============

The tile has 206 timed outputs. The cluster has 172, and 48 more are held
constant or gated in func in the view and in the layout alike. The input
checks agree within 0.01 ps. In ``func`` the cluster's SDC view gives +25.9
ps of setup and +7.8 ps of hold at SS against the final report's +23.3 ps
and +7.8 ps, since the final stage picks each clock's reference register
before its extraction with both corners loaded, and the view from the
extracted arrivals at SS. The netlist check passed (32,372 nets join the
same 101,267 pins in both netlists).

2. Not compared
===============

Only the tables' first entries are compared. Between the table's load
points, linear interpolation puts early arcs up to 0.39 ps earlier than the
layout (``m_axi_arvalid`` at 2 fF on the 1.0 layouts), which is pessimistic
for hold. The late arcs carry an offset of 0.1 to 1.3 ps that the view
generation adds and that the derates, the uncertainty and the port load do
not explain. It is on the safe side for setup. handoff_1 named the view's
setup at ``reg_req_wdata[0]`` optimistic, where it was 0.07 ps larger than
the layout's, which is pessimistic.
