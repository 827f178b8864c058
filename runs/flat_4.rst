..
   ============================================================================
   flat_4.rst
   Flat timing of release 1.1 on sign-off's parasitics, budgets per placement
   ============================================================================

==================
Run record: flat_4
==================

Both levels of route_4 (run e, commit ffa8c03) were timed flat by ``make
flat-timing flat-check`` on the sign-off runs of signoff_4: each level's
layout netlist and its parasitics per corner from that level's whole run,
the tile's read into each of the eight copies by instance path. Each mode
and corner was timed in a session of its own. The figures below are those
of ``make signoff`` at commit 5ab07cf, whose layouts equal those of
ffa8c03.

Since 1.1 the flat check also compares, for every port group and every
placement, the time that the cluster uses outside the copy with the budget
that the tile's constraints give the group, and fails on any excess::

    flat-check: the cluster's parasitics are extracted by the sign-off run
    flat-check: budget: 38 port groups with a budget in constraints/tile.sdc, 248 of 304 group placements compared
    flat-check: PASS, no negative slack, every spread within 100 ps and every compared port group within its budget in 4 sessions

The 56 group placements not compared have no path: the north groups of the
top row (``u_tile_6``, ``u_tile_7``) and the south groups of the bottom row
(``u_tile_0``, ``u_tile_1``), whose links end at the cluster's edge, and
``scan_en``, ``scan_in``, ``scan_out`` and ``test_mode``, which carry no
arrival in ``func``. The check names each of them in a line of its own and
does not fail on them.

1. Worst slack by placement
===========================

The worst slack of each placement is listed below in ps, in ``func``. A path
counts for every tile copy that it starts in, ends in or passes through, and
the spine's row holds the paths that touch no copy. The crossing columns
take only the paths that cross the copy's pins.

========= =========== ======== ========= ======= ========= ======= =========
Placement Orientation SS setup SS setup  SS hold SS hold   FF hold FF hold
                      all      crossing  all     crossing  all     crossing
========= =========== ======== ========= ======= ========= ======= =========
u_tile_0  MY          29.4     311.5     29.3    107.9     8.4     40.1
u_tile_1  R0          29.4     311.7     29.3    97.1      8.4     38.0
u_tile_2  MY          29.4     311.5     29.3    88.6      8.4     41.7
u_tile_3  R0          29.4     311.7     29.3    92.3      8.4     40.0
u_tile_4  MY          29.4     211.7     29.3    69.3      8.4     27.5
u_tile_5  R0          29.4     205.4     29.3    77.0      8.4     29.9
u_tile_6  MY          29.4     337.6     29.3    86.4      8.4     33.0
u_tile_7  R0          29.4     337.7     29.3    85.4      8.4     33.5
spine     -           31.8     -         7.8     -         6.7     -
========= =========== ======== ========= ======= ========= ======= =========

The worst path of every copy lies inside it, from the multiplier's carry
register into the ORF, so the all-path columns are alike. Across the pins
the row-2 copies are the tightest, in setup on ``reg_rsp_rdata`` to row 1's
down-bus registers::

    func ss setup u_tile_4 crossing: 211.67 ps on clk, u_tile_4/u_regs.reg_rsp_rdata[5]$_DFF_P_/QN
        to u_spine.g_row[1].u_row.g_down_reg.rsp_rdata_q[5]$_DFF_P_/D

and in hold on ``samp_out_data`` to their row stage (27.5 ps at FF in
``u_tile_4``). In ``shift`` hold equals the ``func`` figures and setup
holds more than 3,500 ps in every placement. The spine's worst hold paths
are scan hops, from the foot's sample input to row 1 at SS (+7.8 ps) and
inside row 1's output buffer at FF (+6.7 ps).

2. Clock arrival
================

The clock arrival at the flops, midway between early and late, spreads as
below in ps, against the specification's 100 ps.

======== ======== ===== =========== ========= ========= ========= ========= =========
Clock    Part     Flops SS earliest SS latest SS spread FF earl.  FF latest FF spread
======== ======== ===== =========== ========= ========= ========= ========= =========
clk      u_tile_0 4647  494.9       519.6     24.7      325.0     338.1     13.1
clk      u_tile_2 4647  470.2       494.9     24.6      310.7     323.8     13.1
clk      u_tile_4 4647  466.2       490.8     24.7      307.1     320.2     13.1
clk      u_tile_6 4647  466.1       490.7     24.6      307.1     320.2     13.1
clk      spine    6528  455.5       534.5     79.0      296.7     364.0     67.3
clk      cluster  43704 455.5       534.5     79.0      296.7     364.0     67.3
ring_clk cluster  224   62.8        65.7      2.9       36.0      39.1      3.1
======== ======== ===== =========== ========= ========= ========= ========= =========

Each R0 copy lies within 0.5 ps of its MY partner. The copies' flops
average 480.3 ps at SS against the spine's 488.3 ps. The spine's flops set
both ends of the spread: row 1's down-bus registers take the clock earliest
(455.5 ps at SS) and the foot's sample output registers latest (534.5 ps). In flat_3 the spread was 64.5 ps at
SS and 62.8 ps at FF; cutting the foot's rows under the pin band (route_4,
run e) moved the port logic further up and widened it to 79.0 ps.

3. Time outside the copies
==========================

The cluster uses the times below outside the copies, for the groups whose
budgets the revision moved, in ps at SS, as the worst over the compared
placements, against their revised budgets.

=============== ========= ====== ====== ====== ============== ======
Port group      Direction flat_1 flat_2 flat_3 flat_4         Budget
=============== ========= ====== ====== ====== ============== ======
north_in_valid  input     545.3  230.8  219.8  227.7 u_tile_4 650
north_in_data   input     481.7  251.6  232.8  257.8 u_tile_4 590
south_out_valid output    602.8  292.8  259.8  287.5 u_tile_4 710
south_in_ready  output    519.3  349.8  340.2  376.9 u_tile_4 630
south_out_data  output    444.3  208.5  212.3  214.7 u_tile_4 550
reg_rsp_rdata   output    459.7  454.0  503.6  505.2 u_tile_4 570
reg_rsp_err     output    398.6  370.7  458.8  369.7 u_tile_4 510
north_out_valid output    399.0  380.6  344.1  398.8 u_tile_0 510
code_req_addr   output    413.9  402.2  559.8  516.5 u_tile_4 520
=============== ========= ====== ====== ====== ============== ======

Every other group keeps within its budget of 508.6 ps, the nearest being
``code_req_valid`` at 435.7 ps. ``code_req_addr`` of the row-2 tiles took
559.8 ps in flat_3, because row 2's stage passes the code requests by wire
to row 1's down-bus registers, which the placer had put 130 um below the
copies' port. Those registers now stand at the top of their fence
(``flow/cluster/downbus.tcl``, route_4), and the group takes 516.5 ps, 3.5
ps within its budget. The budget is as revised once from flat_1.

4. The check seen to fail
=========================

``make flat-check-fails flat-timing-fails`` gives, on edited copies of the
session files and of the tile's parasitics::

    flat_negative_slack: failed as expected (flat-check: slack: u_tile_3 shift ss hold -1.25 ps)
    flat_late_flop: failed as expected (flat-check: spread: clk func ff 603.3 ps, over the limit of 100 ps ...)
    flat_bad_line: failed as expected (flat: build/flat/cases/flat_bad_line/ss_func/flat.txt:546: '29.45 ps' is not a number)
    flat_budget_excess: failed as expected (flat-check: budget: u_tile_1 north_in_data input 612.34 ps,
        over its budget of 590.00 ps (north_in_data[5]))
    flat_spef_drop_net: stopped as expected (flat: parasitics incomplete: u_tile_0: 1 timed drivers without full parasitics ...)

5. Not checked here
===================

The figures rest on the SRAMs' typical-only views, so every path through a
macro is an estimate. The budgets are compared at SS in ``func``, where
they are set; the groups without a path are listed, not compared.
