..
   ===========================================================================
   integration.rst
   Notes for placing Murre-KPC in the chip
   ===========================================================================

===========================
Murre-KPC Integration Notes
===========================

Murre-KPC is delivered as one hard cluster, ``murre_cluster``, which the chip
places four times. It holds the shared logic of the spine, ``murre_spine``,
laid out flat down the cluster's vertical centre line, and eight copies of
the hardened tile ``murre_tile``, four mirrored pairs that face the spine.
Every signal pin lies on the south edge at the spine's foot. The ports,
registers and their behaviour are given in the Murre-KPC Interface, and the
floorplan, clocking and budgets in the Murre-KPC Plan. This note lists what
the chip must provide and respect. The figures come from the routed layouts
of run route_8, the tile built at commit c7a9081 and the cluster at commit
9baee90, from their sign-off runs and flat timing of record signoff_8, and
from the hand-off views built on them.

1. Outline and pins
===================

The cluster's outline and pins are listed below. Coordinates are in um from
the cluster's south-west corner, in its own orientation (R0).

=================== ===================================================================
Item                Value
=================== ===================================================================
Outline             236.52 x 479.25 um (113,352 um2), one block on M1 to M7
Signal pins         537, all on the south edge, on M5 and M7, from x = 43.3 to 193.2 um
``clk`` pin         x = 118.3 um on M7, the centre of the spine's foot
Keep-out            x 206.52 to 236.52 um, y 0 to 30 um, no cell or shape on M1 to M7
Supply pins         VDD and VSS on M7, straps running north to south
Routing above       M8 and up are free for the chip, apart from the feed vias below
=================== ===================================================================

The keep-out holds the chip's process and thermal monitor. The cluster's LEF
carries it as an obstruction on M1 to M7 besides the obstruction of the whole
outline. Along the pins (x 41.3 to 195.3 um) the cluster's straps stop 1.08
um short of the south edge, and no cell stands below y = 1.35 um there.

2. Power
========

The cluster is fed where the chip's M8 straps cross its M7 straps. The chip's
M8 straps must run east to west, each net's straps 20 um apart, VDD at y = 10
+ 20k um and VSS 10 um above each VDD strap, which gives 380 VDD and 366 VSS
feed points. The M7 straps over the east column stop above the keep-out and
have no feed there. With these feeds the static drop inside the cluster is
0.53% on both VDD and VSS, within the cluster's share of 2.0% of the 3%
allowed for each rail, and each tile's own drop (at most 0.34%) comes on
top.

The power below is that of the bench's sustained workload at TT, with the
SRAM powers that the specification assumes (3 mW a data bank, 2 mW an IRF
macro), so it is an estimate.

============================= ========
Part                          Power mW
============================= ========
One tile, macros included     21.1
Cluster, eight tiles included 174.2
============================= ========

3. Clocks
=========

The clocks are listed below. Both run in the two modes that are timed.

============ ============================= ==================================
Clock        ``func``                      ``shift``
============ ============================= ==================================
``clk``      983.04 MHz (1017.25 ps)       100 MHz
``ring_clk`` 100 MHz, asynchronous to clk  100 MHz
============ ============================= ==================================

``clk`` enters at its pin on the south edge. The cluster's repeated trunk
runs up the spine to the rows' mid-height, splits into equal branches to
the rows, and drives the tiles' clock pins and the spine's own trees from
taps at each row's mid-height. The insertion delay from the ``clk`` pin to
the registers is listed below, as the mean arrival at the spine's registers
and the range of the tile copies' registers.

============ ============== ============= =============== ===============
Corner       Spine mean, ps Tile, ps      Spread at flops Port registers
============ ============== ============= =============== ===============
SS           444.2          455 to 476    55.6 ps         9.3 ps
FF           276.1          282 to 302    39.0 ps         1.8 ps
============ ============== ============= =============== ===============

The spread is that of every flop of the cluster, tiles included, and the
port registers' column gives their largest distance from the mean, which
the port budgets count from (section 5). ``ring_clk`` drives only the ring
node and its side of the crossing, through a tree of about 64 ps at SS. The
chip balances its own trees against these delays, which the cluster's
timing views give. Every crossing between the two clocks lies inside the
spine and passes a two-stage synchronizer.

4. Resets
=========

The three resets are asynchronous inputs, active low, each synchronized
inside the spine. Each must be held for at least 8 cycles of its clock. At
power-up all three are asserted, and ``rst_n`` is released only after
``ring_rst_n`` has taken effect (4 ``ring_clk`` edges). After power-up each
can be asserted alone, in any order, and the effect of each at the ports is
given in the Murre-KPC Interface, section 2. ``m_axi_aresetn`` is shared with
the NoC router's port, so the router and the cluster's AXI side are reset
together. Each reset has the input budget of its row in section 5, and its
path from the pin to its synchronizer is bounded by two ``clk`` periods for
``rst_n`` and ``m_axi_aresetn`` and by one ``ring_clk`` period for
``ring_rst_n``.

5. Port budgets
===============

The port budgets of the specification in ``func`` are listed below with the
drivers and loads. Each is counted from the mean arrival of the port's clock
at the cluster's registers.

========================================== ============ =========== ============ ===============
Ports                                      Clock        Input delay Output delay Driver and load
========================================== ============ =========== ============ ===============
``m_axi_``, ``m_axi_aresetn`` included     ``clk``      510 ps      510 ps       BUFx4, 8 fF
``s_axis_``                                ``clk``      360 ps      360 ps       BUFx4, 4 fF
``m_axis_``                                ``clk``      360 ps      360 ps       BUFx4, 4 fF
``rst_n``                                  ``clk``      510 ps      none         BUFx4
``scan_en``, ``test_mode``, chains 0 to 34 ``clk``      510 ps      510 ps       BUFx4, 4 fF
``ring_in_``, ``ring_out_``                ``ring_clk`` 5.0 ns      5.0 ns       BUFx4, 4 fF
``ring_rst_n``, ``ring_node_id``, chain 35 ``ring_clk`` 510 ps      510 ps       BUFx4, 4 fF
========================================== ============ =========== ============ ===============

In ``shift`` every port has a budget of 5.0 ns in and out.
``ring_node_id`` must be static while ``ring_rst_n`` is released. The tile's
own port budgets, revised once from the first flat run, are those of the
plan, section 7.3, and stand in the tile's SDC view.

6. AXI and the register ring
============================

The AXI4 port carries only the read channels. Bursts are INCR with 16-byte
beats and never cross 4 KB. ``m_axi_arid`` is the requesting tile, so the
NoC must keep the order of beats within one ID only. The cluster has no
ARCACHE, ARPROT, ARLOCK or ARQOS outputs, and the interconnect takes its
defaults for them.

A ring master must leave at least 6 ``ring_clk`` cycles between the cycle in
which a response leaves the cluster and the next request to the same
cluster. A request that arrives earlier may be answered with an error, and
then has no effect, or may be performed if the node is already idle.

7. Test
=======

Scan is full, with 36 chains that never mix clock domains (Murre-KPC
Interface, section 1.5). They are listed below.

======== ======== ===== ============== =============================
Chains   Clock    Count Flops each     Part
======== ======== ===== ============== =============================
0 to 31  clk      32    1,161 or 1,162 tile ``k`` holds 4k to 4k + 3
32 to 34 clk      3     2,179 or 2,180 spine
35       ring_clk 1     225            ring node and its crossing
======== ======== ===== ============== =============================

In ``func``, ``scan_en`` and ``test_mode`` must be held at 0. ``scan_out`` is
forced to 0 while ``scan_en`` is 0, and the tiles' chains do not see
``scan_in`` (bits 0 to 31) while it is 0, so that the long paths between the
foot and the top tiles' chains do not bound the functional budget of those
pins.

8. Views
========

``make handoff`` builds the views below for both levels, ``murre_tile`` and
``murre_cluster``, under ``build/tile/handoff`` and ``build/cluster/handoff``.

=============== ======================================================================
View            Contents
=============== ======================================================================
GDS             the routed layout, the tile's copies included in the cluster's
LEF             outline, pins and obstructions
Liberty         one view each at SS, TT and FF, each written with its corner alone, from
                constraints without driving cells
Netlist         the cluster's with ``murre_spine`` as a module of its own and the eight
                ``murre_tile`` copies by name
SPEF            one file a corner (the kit's extraction rules hold one RC corner, so
                the three carry the same values)
SDC             one file each for ``func`` and ``shift``
=============== ======================================================================

Each Liberty view is written by the layout tool's timing model writer in a
session of the routed layout with its extracted parasitics. The writer
leaves out arcs between two outputs of one cell (a full adder's CON into its
SN), and it counts the clock latency into the check of a reset path that is
bounded with ``-ignore_clock_latency``, so its tables can be optimistic.

In the same session every input check and clock-to-output arc is therefore
timed again by the full timer at the tables' first entries, with no clock
uncertainty and, for the arcs, no derate. A table that is optimistic by more
than 0.005 ps is moved as a whole by the difference, rounded up to 0.01 ps,
and a check or arc that the layout times but the view lacks stops the stage.
This raises the setup check of ``ring_rst_n`` by 29.17 ps at FF, 35.33 ps
at TT and up to 46.60 ps at SS. Every other table moves by 0.01 ps at most.

9. Metal-only changes
=====================

Both levels carry spare cell groups and a metal revision field, so that a
logic fix after tape-out can be made in metal alone (Murre-KPC Plan,
section 9.4). The spare inventory is given below by region.
Each group holds 19 cells: three inverters, two each of NAND2, NOR2, AND2
and OR2, one each of AO21, OA21, AO22, XOR2 and BUFx4f, two flip-flops
clocked by ``clk`` and a tie-low cell.

======== ===================================== ====== ===== =============
Level    Region                                Groups Cells Flip-flops
======== ===================================== ====== ===== =============
Tile     core, outside the macros' halos       22     418   44
Cluster  spine, row stages 0 to 3 (fences)     19     361   38
Cluster  foot band, outside the keep-out       16     304   32
======== ===================================== ====== ===== =============

9.1 Procedure
-------------

A change is made from a patch of the RTL, kept in ``tests/cases/``, and the
released layout of the level. The flow synthesizes a patched copy of the
RTL, derives the change list from that netlist against the released
layout's netlist, and the metal stage wires the list into the released
database on the nearest fitting spares. Cells, their places, the clock tree,
the pins and the outline are kept. Only the wires of the touched nets are
routed again, and the stage stops with the gate's name if the list needs a
cell that no spare offers. The stage then extracts and times the layout,
and writes the database, the netlist, the parasitics, the GDS and, for the
tile, the hand-off views, as for a release.

================================ ============================================================
Make target                      Result (under ``build/eco/``)
================================ ============================================================
``tile-eco-revision``            the tile at metal revision 1, with its views
``cluster-eco-revision``         the cluster at metal revision 1, with the tile at revision 1
``tile-eco-spare``               the tile with the patch ``eco_spare_logic.patch``
``eco-fails``                    the stage stops on a change no spare can take, and on a
                                 moved cell
``signoff-eco-revision``         whole sign-off of both revision cases, tile first
``signoff-eco-spare``            frozen, equiv, routing and layout checks and slack of the
                                 spare case
``flat-eco-revision``            flat timing of the changed cluster, every placement
``eco-pictures``                 pictures of the changed regions
================================ ============================================================

Each changed level is signed off whole with ``signoff/tile.eco.toml`` or
``signoff/cluster.eco.toml`` (``-D case=revision``), whose ``frozen``
check holds the base layers, placement, clock tree, pins and outline to the
released layout and whose ``equiv`` check compares the layout with the
changed RTL's netlist. The cluster's run takes the changed tile's views and
GDS, so the tile is signed off first, and the changed cluster is then
timed flat with the changed tile in all eight placements.

A change of the tile changes every placement of it. The chip must then merge
the tile's new GDS into all four clusters, take its new views for timing,
and time the cluster flat again in all eight placements. A change of the
spine alone leaves the tile's views and GDS as released.
