..
   ===========================================================================
   integration.rst
   Notes for placing Murre-KPC in the chip
   ===========================================================================

===========================
Murre-KPC Integration Notes
===========================

Murre-KPC is delivered as one hard cluster, ``murre_cluster``, about 227 um
wide and 460 um tall, that the chip places four times. Every signal pin lies
on the south edge, centred on the spine's foot, with ``clk`` at the centre.
The ports, registers and their behaviour are given in the Murre-KPC
Interface, and the floorplan, clocking and budgets in the Murre-KPC Plan.
This note lists what the chip must provide and respect.

1. Placement
============

The cluster's southeast corner holds a keep-out of 30 x 30 um for the chip's
process and thermal monitor. It contains no cell and no shape on M1 to M7.
The cluster routes on M1 to M7. The chip feeds it from its M8 straps where
they cross the cluster's M7 straps, which run north to south and stand
symmetrically about each tile's vertical centre. The chip's M8 straps must
run east to west at a pitch of 20 um, as the plan states, so that the static
drop inside the cluster stays within its share of 2.0% per rail.

2. Clocks
=========

The clocks are listed below. Both run in the two modes that are timed.

============ ============================= ==================================
Clock        ``func``                      ``shift``
============ ============================= ==================================
``clk``      983.04 MHz (1017.25 ps)       100 MHz
``ring_clk`` 100 MHz, asynchronous to clk  100 MHz
============ ============================= ==================================

Every crossing between the two clocks lies inside the spine and passes a
two-stage synchronizer. The cluster's clock tree starts at the ``clk`` pin,
so the chip balances its own tree against the cluster's insertion delay,
which the cluster's timing view gives.

3. Resets
=========

The three resets are asynchronous inputs, active low, each synchronized
inside the cluster. Each must be held for at least 8 cycles of its clock. At
power-up all three are asserted, and ``rst_n`` is released only after
``ring_rst_n`` has taken effect (4 ``ring_clk`` edges). After power-up each
can be asserted alone, and the effect of each at the ports is given in the
Murre-KPC Interface, section 2. ``m_axi_aresetn`` is shared with the NoC
router's port, so the router and the cluster's AXI side are reset together.

4. Ports
========

The port budgets of the specification are counted from the mean clock
arrival at the cluster's registers, with the drivers and loads below.

================= =================== =================== =====================
Interface         Input delay (func)  Output delay (func) Driver and load
================= =================== =================== =====================
``m_axi_``        510 ps              510 ps              BUFx4, 8 fF
``s_axis_``       360 ps              360 ps              BUFx4, 4 fF
``m_axis_``       360 ps              360 ps              BUFx4, 4 fF
``ring_in_``,     5.0 ns              5.0 ns              BUFx4, 4 fF
``ring_out_``
other ports       510 ps              510 ps              BUFx4, 4 fF
================= =================== =================== =====================

In ``shift`` every port has a budget of 5.0 ns in and out.
``ring_node_id`` must be static while ``ring_rst_n`` is released.

5. AXI and the register ring
============================

The AXI4 port carries only the read channels. Bursts are INCR with 16-byte
beats and never cross 4 KB. ``m_axi_arid`` is the requesting tile, so the
NoC must keep the order of beats within one ID only. The cluster has no
ARCACHE, ARPROT, ARLOCK or ARQOS outputs, and the interconnect takes its
defaults for them.

A ring master must leave at least 6 ``ring_clk`` cycles between the response
to one request and the next request to the same cluster. A request that
arrives earlier is answered with an error and has no effect.

6. Test
=======

Scan is full, with 36 chains that never mix clock domains (Murre-KPC
Interface, section 1.5). In ``func``, ``scan_en`` and ``test_mode`` must be
held at 0. ``scan_out`` is forced to 0 while ``scan_en`` is 0, and the tiles'
chains do not see ``scan_in`` (bits 0 to 31) while it is 0, so that the long
paths between the foot and the top tiles' chains do not bound the
functional budget of those pins.
