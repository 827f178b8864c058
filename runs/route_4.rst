..
   ============================================================================
   route_4.rst
   Both levels routed for release 1.1
   ============================================================================

===================
Run record: route_4
===================

Both levels were built from synthesis to GDS with the changes of release
1.1: routed layouts extracted by OpenROAD's extraction with the platform's
via resistances, as sign-off extracts them (``runs/correlation_1.rst``),
the tile's estimates forecast from the extraction rules, hold repaired with
the kit's delay cells at margins of 3 ps, and an ECO stage that mends only
what misses on that extraction. The runs below decided the layouts. Runs a
to c ran on the working tree ahead of commit ccab8b2 with the settings
named, run d at commit 12b96e5 and run e at ffa8c03. Figures
are the flow's final reports at SS for setup and FF for hold, which equal
sign-off's within 2 ps (``runs/signoff_4.rst``).

1. Runs
=======

The table lists each run, its change and its result.

=== ======= ============================================ =========== ======== ===== ======= ============
Run Level   Change                                       Setup SS    Hold FF  Util. Cells   Hold buffers
=== ======= ============================================ =========== ======== ===== ======= ============
a   tile    1.1 flow at the 105.30 um outline            +18.3 ps    +9.3 ps  51.0% 21,178  872
b   cluster on tile a, whole repair in the ECO           -404.9 ps   +3.7 ps  81.5% 28,923  4,383
c   tile    outline 104.76 um                            +27.8 ps    +8.1 ps  51.2% 20,700  819
d   cluster on tile c, ECO mends misses only, row 1's    +34.0 ps    +3.2 ps  81.4% 29,072  4,416
            down-bus registers at the top of their stage
e   cluster rows under the pin band cut                  +23.3 ps    +6.7 ps  81.5% 30,347  4,666
=== ======= ============================================ =========== ======== ===== ======= ============

2. Causes and fixes
===================

Run a left the tile at 50.98% of its core, outside the point that the
check allows below 52%, since the delay cells took 1,465 hold buffers out.
The outline is derived again from the masters' sizes: the locked outline
goals allow 10,950 um2 at least, and the smallest square on the row pitch
within them is 104.76 um, whose core of 102.60 um holds 380 rows of 1,900
sites. Run c holds 51.2% there.

In run b the ECO stage found hold 4.7 ps short and two nets over their slew
limit (``u_tile_1/code_fill_valid`` by 10.9 ps and a gate of row stage 0 by
5.7 ps). Its whole repair then buffered 186 nets again (87 within the slew
margin, 97 long wires, 72 nets over the tile copies), and the up-bus path
to row 3 came out with 45 buffers on long detours::

    Startpoint: u_spine.u_sample_in.stage_data_q[246]$_DFF_P_
    Endpoint: u_spine.g_row[3].u_row.g_in[1].u_buffer.head_q[54]$_DFF_P_
    ...
                              -404.86   slack (VIOLATED)

Setup went from +98.4 ps to -369.9 ps in one round. The ECO now mends only
what misses: a net over a slew or load limit takes the next drive strength
of its driver's kind, setup is repaired only where it misses, and hold is
repaired with the delay cells. In run d its one round routed 1,136 nets
again and took setup from +123.2 ps to +34.0 ps, with hold from -6.0 ps to
+3.2 ps.

Run d also gave row 1's down-bus registers their place. Row 2's stage
passes its tiles' code requests, register responses and sample words on by
wire to row 1's registers, which the placer had put in the lower half of
their fence, 130 um below the row-2 tiles' code port. In flat_3
``code_req_addr`` of those tiles took 559.8 ps outside the copies against
its budget of 520 ps. After global placement the 147 registers now move to
the top of their fence (``flow/cluster/downbus.tcl``), and the group took
433.0 ps in run d and takes 516.5 ps in run e (``runs/flat_4.rst``).

The whole sign-off of run d passed, but read a static VSS drop of 1.98%
against the cluster's 2.0% at the foot's lowest rows under the ports::

    drop/VSS  1.9831 % (at most 2), 13.9 mV at hold11828 (116.181, 1.08)

The straps stop short of the pin band (1.08 um over the port span), so the
rails up to its top edge are fed along their length alone. The worst rail,
at y = 1.08 um, read 13.9 mV where the rail at 1.62 um read 1.7 mV. In run e
the five rows that touch those rails are cut over the band, and the drop is
1.06% on both rails, at the tiles (``runs/signoff_4.rst``). The port logic
then stands a few rows further up. The ECO found hold 16.5 ps short and
ran two rounds: the first routed 1,570 nets again and left setup at -1.9 ps,
and the second mended setup on 164 nets to +23.3 ps, with hold at +6.7 ps.
The spine's flops spread over 79.0 ps at SS against 57.9 ps in run d.

3. Pictures
===========

The routed tile and cluster of the release are shown below.

.. image:: img/tile_route_4.png
   :width: 300px

.. image:: img/cluster_route_4.png
   :width: 300px

4. Not checked here
===================

Every figure through an SRAM rests on the typical-only views, and is an
estimate.
