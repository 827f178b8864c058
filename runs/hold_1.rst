..
   ============================================================================
   hold_1.rst
   Hold buffers by class, release 1.0 against 1.1
   ============================================================================

==================
Run record: hold_1
==================

The hold buffers of both routed levels were counted by ``make hold-count``
(``scripts/hold_buffers.tcl``) on the final layouts of release 1.0 (commit
42bcdd8, route_3) and of release 1.1 (route_4). A hold buffer is a cell that
the repair named ``hold``. Each is put in the class of the worst hold path
through the first cell that its chain of hold buffers feeds, timed at FF with
the test controls free: a scan hop ends at a scan input or at a scan port, a
port path starts or ends at a port of the level, a crossing runs between the
foot band, a row stage's fence, the rest of the spine and the tile copies,
and the rest are functional.

1. Count
========

The counts below are hold buffers by level and class. The cluster's figures
are the spine's own, and its total with the eight copies adds eight times the
tile's.

========================= ======== ======== ========= =========
Class                     Tile 1.0 Tile 1.1 Spine 1.0 Spine 1.1
========================= ======== ======== ========= =========
Scan hop                  1,048    146      7,395     1,640
Port path                 721      535      1,780     2,015
Crossing between regions  -        -        1,819     899
Functional                568      138      638       112
Total                     2,337    819      11,632    4,666
Cluster with eight copies                   30,328    11,218
========================= ======== ======== ========= =========

In 1.0 the crossings were mostly paths from the tile copies into the row
stages (1,677), and in 1.1 these are 826 of the 899. The spine's hold
buffers stood as follows, by where they are placed.

=============== ===== =====
Region          1.0   1.1
=============== ===== =====
Foot band       2,769 2,092
Row stage 0     2,235 610
Row stage 1     2,398 509
Row stage 2     1,886 754
Row stage 3     2,162 589
Rest of spine   182   112
=============== ===== =====

2. Causes and fixes
===================

Release 1.0 repaired hold with BUFx2 and BUFx4, one to three on each scan
hop, since the platform bars every cell named ``xp``, the kit's delay cells
(HB1xp67 to HB4xp67) among them. The repair now frees the delay cells for
hold alone (``hold_delay_cells`` in ``flow/platform.tcl``). It mostly takes
HB1xp67, whose 0.058 um2 is 20% less than a BUFx2 for about the same delay.
In 1.1 the tile holds 561 HB1xp67, 130 HB2xp67, 124 HB3xp67 and 4 BUFx2,
and the spine 3,690, 650, 239, 6 HB4xp67 and 81 buffers.

The margins came from the gap between the flow's parasitics and sign-off's
(``runs/correlation_1.rst``). The cluster kept 30 ps of hold in hand at
every end and the tile 10 ps, with 38 ps of hold uncertainty at the IRF's
write clock, which had been estimated before any layout. Once the routed
layouts are extracted as sign-off extracts them, the ECO stage mends the
last misses on that extraction, and the repairs behind the tree and at
global route keep 3 ps at both levels. The extra uncertainty at the IRF
write clock is gone. Flat timing shows the IRF write pins met in every copy
(``runs/flat_4.rst``).

The down-bus registers of row 1 moved to the top of their fence
(``runs/route_4.rst``), which moved hold buffers from row stage 1 to row
stage 2, where the paths from the row-2 tiles now end near their stage.
Cutting the rows under the pin band (route_4, run e) put the port logic a
few rows further from the pins and raised the spine's port-path hold
buffers from 1,561 (run d) to 2,015.

3. What stays
=============

The port paths are the largest class left at both levels. The cluster's
inputs are timed from the registers' mean clock arrival with no outside
delay (the minimum of the budget), and the foot band's flops take the clock
about 25 ps after that mean, so every input path needs that much delay. The
tile's inputs are in the same case against the copy's own mean. Moving the
foot's clock head earlier would take those buffers out at the cost of the
input ports' setup, which is within 30 ps of closing at SS. It was not
tried.
