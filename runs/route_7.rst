..
   ============================================================================
   route_7.rst
   Macro clock gates in the tile, first layouts
   ============================================================================

===================
Run record: route_7
===================

The tile was built again from synthesis with a clock gate on each of its
eight SRAM clock pins (commit c7b254f, plan section 10.3). The tree stage
hangs each gate on the tile's tree beside its macro (commit aefefe5). The
cluster was then built from its floorplan on the new tile's views, and did
not complete. A trial of section 4 of the release plan, moving the
cluster's leaf clock buffers to their registers, ran on the layouts of
release 1.3. Setup and hold are the flow's final reports at SS and FF.

1. Runs
=======

The table lists each run, its change and its result. A run that stopped
ended in the stage that the text below names.

=== ================================================= ============= ============ ===========
Run Change                                            Level         Setup SS     Hold FF
=== ================================================= ============= ============ ===========
a   gates hung with 70 ps allowed for the gate        tile          stopped      -
b   late pins hung again by their measured delay      tile          stopped      -
c   85 ps allowed, read clock's advance follows the   tile          +26.7 ps     +6.5 ps
    registers' arrival
d   run c's tile, leaf buffers moved to registers     cluster       -204.0 ps    stopped in
                                                                                 the ECO
e   run c's tile, tree as in release 1.3              cluster       +10.9 ps     stopped in
                                                                                 the ECO
f   leaf buffers moved, release 1.3's layouts         cluster       -25.4 ps at  not routed
                                                                    global route
=== ================================================= ============= ============ ===========

2. Causes and fixes
===================

Run a allowed 70 ps for a gate and its wire. Each bank gate was hung on a
tree net at 78.8 ps and its pin came 8 to 18 ps past the aim of 174.5 ps.
The trim only adds delay, so the stage stopped::

    cts: round 0, u_bank_1.u_ram/clk at 191.8 ps, aim 174.5 ps
    Error: cts.tcl, 198 cts: u_bank_1.u_ram/clk arrives at 191.8 ps, aim 174.5 ps

Run b hung a late pin again by its measured delay, but the read clock's
advance was still set from the registers' arrival before the gates loaded
the tree (155.6 ps, later 184.4 ps). A delay buffer then took the read pin
past its band (105.2 ps against an aim of 93.4 ps). Run c allows 85 ps, the
measured delay of a read gate on the port's own net, and reads the advance
again in every round. Every macro pin then lies within its band, as the
tree stage's report gives::

    register mean arrival (SS)          184.4 ps
    u_bank_0.u_ram/clk                  172.3 ps, 12.2 ps ahead
    u_irf.u_ram_hi/wclk                 182.6 ps, 1.8 ps ahead
    u_irf.u_ram_hi/rclk                  87.1 ps, 97.4 ps ahead
    u_irf.u_ram_lo/rclk                  85.3 ps, 99.1 ps ahead

The read clock stands 97 to 99 ps ahead of the registers, against 104 to
106 ps in release 1.3, because a gate is slower than the BUFx16f driver
that it replaces. The tile's whole sign-off of this layout is run
signoff_7. Its gates are marked in red and their delay buffers in blue
below (``make gate-picture``).

.. image:: img/tile_gates_7.png
   :width: 300px

Run e built the cluster on run c's tile. The tile's insertion behind its
pin rose from 146.5 to 155.6 ps at SS, and the heads on the global route
stood at 439 to 466 ps (417 to 443 ps in route_6). The global route's
repair left an overflow of 126 in its incremental pass, which the reroute
that follows cleared to one gcell edge one track over its adjusted
capacity, with free tracks. The ECO stage began at +10.9 ps of setup and
-10.2 ps of hold with two limit violations, and stopped on a hold buffer
that its limit repair could not size up::

    eco: before, setup 10.92 ps, hold -10.20 ps, 2 limit violations
    Error: eco.tcl, 188 eco: no stronger cell for hold15774 (HB1xp67_ASAP7_75t_R)

The ECO's limit repair takes the next drive strength of a driver's kind,
and the kit's hold buffers (``HB1xp67`` to ``HB4xp67``) differ in delay,
not in drive, so a limit broken behind a hold buffer has no mend in that
rule. The cause of the two late tile heads (clk_tiles_2 and clk_tiles_3 at
465 to 466 ps) and of the lower setup margin was not found in this run.

Runs d and f moved each leaf buffer of the cluster's trees to its
registers. The tree builder keeps its buffers out of the row stages'
fences, so it stood many leaves in the gaps between the rows, up to 50 um
from their registers, and the worst clock slew at TT in release 1.3 (57.9
ps, against the limit of 60) is on such a leaf. With 339 to 377 leaves
moved and joined to their fences, the placement's estimate at TT fell from
84.5 ps to 53.4 ps at the worst clock pin, and from 604 to 16 pins over 50
ps. But run f, on release 1.3's layouts, missed setup by 25.4 ps on the
global route in row 3, and run d by 204 ps through a 1 ns chain of buffers
on the up-bus, so the move was taken out again. It is the first attempt at
the slew margin, and it failed.

3. Not run
==========

No cluster of this release reached routing, so the cluster's sign-off, flat
timing, clock skew, hold count, correlation and the view comparison on the
gated layouts were not run. The trials of runs d and f are not committed.
