..
   ============================================================================
   route_8.rst
   Layouts of the mended crossing, prefetch and fetch logic
   ============================================================================

===================
Run record: route_8
===================

Both levels were built again from synthesis on the mended RTL: the ring
crossing's ready flag waits for its echo from the ring side (commit
7e8d21e), PF_GO is refused in both cycles of a word that holds a PREFETCH
(5edab80), an R beat is judged against the bursts outstanding in the cycle
in which it completed (8192c6f), and the ring response's acknowledge rises
two ``clk`` cycles after its data (c7a9081). The ECO stage moves a hold
buffer that breaks a slew limit to its load (938da54). Run b's cluster
failed sign-off on clock slew, and runs d and e move the row stages' clock
leaves into their fences (9baee90). Setup and hold are the flow's final
reports at SS and FF. The sign-off of runs a and e is run signoff_8.

1. Runs
=======

The table lists each run, its change and its result.

=== =============================================== ======= ========= ========= ============
Run Change                                          Level   Setup SS  Hold FF   Clock slew
                                                                                TT, sign-off
=== =============================================== ======= ========= ========= ============
a   mended RTL                                      tile    +29.2 ps  +8.4 ps   passed
b   mended RTL, on run a's views                    cluster +58.5 ps  +6.1 ps   133 ps
c   run e of route_7 again, with the ECO's move     cluster +10.9 ps  +6.1 ps   not run
d   run b, tree buffers joined to their fences      cluster +4.1 ps   +7.8 ps   48.9 ps
e   run d, the ECO repairs setup up to +20 ps       cluster +14.9 ps  +7.8 ps   see signoff_8
=== =============================================== ======= ========= ========= ============

Every run ended with no routing violation, no antenna violation and no
slew, load or fanout miss in the flow's own reports. The tile's ECO stage
had nothing to repair (+29.17 ps setup, +8.36 ps hold). Run b's ECO began
at -8.84 ps of hold and ended in one round::

    eco: before, setup 58.55 ps, hold -8.84 ps, 0 limit violations
    eco: round 1, 441 nets routed again
    eco: round 1, setup 58.52 ps, hold 6.11 ps, 0 limit violations

2. ECO stop of route_7
======================

Run e of route_7 stopped in the ECO on a slew miss at ``hold15774``, an
``HB1xp67`` that hold repair had placed at the foot (x = 107.0 um,
y = 33.5 um). It drives one load, a fill data register of row 0 at
y = 99.9 um, through 66 um of wire::

    Pin hold15774/Y ^ (corner ss)
    max slew  320.00
    slew      356.28
    Slack     -36.28 (VIOLATED)

The ECO's limit rule takes the next drive strength of the driver's kind,
and the kit's hold buffers differ only in delay. A driver with no stronger
cell is now moved to its single load and legalized, so the stronger buffer
ahead of it drives the long wire. Run c rebuilt route_7's cluster from the
same commit with this rule alone and completed::

    eco: before, setup 10.92 ps, hold -10.20 ps, 2 limit violations
    eco: hold15774 (HB1xp67_ASAP7_75t_R) moved to its load u_spine.g_row\[0\].u_row.fill_data_q\[108\]$_DFF_P_
    eco: round 1, setup 10.93 ps, hold 6.08 ps, 0 limit violations

Run b did not need the move. Run c's worst setup path is the port path
from ``s_axis_tdest[2]`` to the sample input's credit register
``free_q[23]`` (+10.93 ps), followed by the up-bus to row 3's input
buffers (+17.45 ps). In run b the same port path is the worst at
+58.52 ps, so the low margin of route_7 was that placement's and not the
gated tile's.

3. Tile
=======

The tile synthesized to 18,078 cells by the sign-off command's count
(18,116 for route_7's tile), and its flops are unchanged. The tree stage placed every SRAM pin
within its band, as its report gives::

    register mean arrival (SS)          189.8 ps
    u_bank_0.u_ram/clk                  180.5 ps, 9.3 ps ahead
    u_irf.u_ram_hi/wclk                 185.8 ps, 3.9 ps ahead
    u_irf.u_ram_hi/rclk                  90.4 ps, 99.3 ps ahead
    u_irf.u_ram_lo/rclk                  88.7 ps, 101.1 ps ahead

The insertion behind the clock pin is 160.5 ps at SS and 93.2 ps at FF
(155.6 and 91.7 ps in route_7).

.. image:: img/tile_route_8.png
   :width: 300px

4. Clock slew in the row stages
===============================

The whole sign-off of run b failed one check, the clock slew at TT::

    FAIL  clocks       14 of 16 items passed, 339 s
            fail slew/func/TT: 133 ps (at most 60), u_spine.g_row[0].u_row.g_in[0].u_buffer.g_entry[1].word_q[31]$_DFF_P_/CLK; 30 of 6834 pins over

The 30 pins are the loads of one leaf of the gated tree behind an input
buffer entry's clock gate in row 0. The gate stands at y = 88.6 um among
its flops (y = 82.1 to 91.8 um), but the tree's root and both leaves stood
at y = 35.1 to 35.4 um, at the top of the foot band. The tree builder keeps
its buffers out of the row stages' fences, so in run b 328 of the 538 tree
nets were driven from 20 um or more away, most from the gaps between the
rows about 50 um off. The failing leaf's net is 100 um long, 38 um of it on
M5 and 25 um on M3, where its sibling (83 um, mostly on M7) stayed under
the limit. Release 1.3 had the same placement of leaves, and its worst
slew of 57.9 ps lay on such a leaf.

Run d moves each tree buffer whose loads all lie in one fence to the
centre of its loads and adds it to the fence's group, leaves first and then
the buffers above them (402 buffers), before the tree is balanced against
the tiles. Letting the tree builder itself place into the fences, by
making them advisory while it runs, gave a byte-identical database, since
it places its buffers apart from the fences. Sign-off's clock checks on
run d passed::

    PASS  clocks       16 of 16 items passed, 218 s
    slew/func/TT: 48.855 ps (at most 60), u_spine.g_row[1].u_row.fill_valid_q[2]$_SDFF_PP0_/CLK; 0 of 6834 pins over

The placed cluster's skew at flops fell from 84.3 to 41.5 ps at SS and
from 70.8 to 38.6 ps at FF. Setup fell, and the ECO began at -4.41 ps.
With the ECO's margin at 0 it ended at +4.13 ps on the port path from
``s_axis_tdest[0]`` to the sample input's ``ready_q``. That path's logic
was restructured in run b's repairs and not in run d's, and the up-bus
from the foot to row 3 stands behind 33 buffers where run b had 19
(arrival 1377.9 ps against 1225.8 ps on bit 192). Run e repairs setup in
the ECO up to the goal of +20 ps. It ended at +14.88 ps after its first
round, and the second gained nothing on the up-bus to row 3::

    eco: before, setup -4.41 ps, hold 5.08 ps, 0 limit violations
    eco: round 1, setup 14.88 ps, hold 7.78 ps, 0 limit violations
    eco: round 2, setup 14.89 ps, hold 7.78 ps, 0 limit violations

5. Cluster
==========

The spine holds 11 more flops on ``clk`` (the flag's echo synchronizer,
the acknowledge's extra stage and the eight-bit mask of IDs issued at the
last edge) and one more on ``ring_clk`` (the flag as the ring side acts on
it). Its scan chains hold 2,179 to 2,180 flops and the ``ring_clk`` chain
225. In run e the clock heads stood at 444.3 to 473.2 ps on the global
route, and the routed insertion at the flops is 444.2 ps at SS (420.2 to
461.7 ps), 7.2 ps over the 437 ps goal (439.0 ps in run b). In the flow's
final timing the response data's crossing into ``ring_clk`` meets its
bound of one ``clk`` period with 839.3 ps to spare, and the request data's
with 809.6 ps. The picture is run e's.

.. image:: img/cluster_route_8.png
   :width: 200px

6. Not run
==========

The ECO's move has no failure case of its own. It ran on the one hold
buffer of run c and was not needed in runs a, b, d and e. The fence join
was tried on run b's placement alone, and its cost in setup on the up-bus
to row 3 was not mended.
