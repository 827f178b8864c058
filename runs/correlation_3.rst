..
   ============================================================================
   correlation_3.rst
   Global-route estimates against sign-off's extraction, release 1.3
   ============================================================================

=========================
Run record: correlation_3
=========================

The global route's estimate of each level was compared with sign-off's
extraction of the routed layout: the clock at every flop for the cluster,
whose trunk is now repeated (``runs/route_6.rst``), and the wire length and
resistance and capacitance by layer for both levels, to find why the
tile's estimate reads capacitance high (``runs/correlation_2.rst``). The
tables by layer are printed by ``make rc-layers`` (``scripts/rc_layers.tcl``
and ``scripts/rc_layers.py``); the clock at each flop by ``make
correlation``. The layer tables were made on the 1.2 layouts (route_5,
signoff_5), the cluster's clock trials on route_6's layout against its
final extraction, which equals sign-off's at every flop.

1. The tile: why the estimate reads capacitance high
====================================================

Per layer, the length of the routed wire, of the global route's guides
(from gcell centre to gcell centre) and of the estimate's own wires is
listed below in um, with the capacitance per um that a least-squares fit
gives to sign-off's extraction over the routed length ("fit"), the
estimate's own per-um figure, and the platform's figure in fF/um.

====== ======= ======== ======== ============ ============== ========== ========
Layer  Guides  Estimate Routed   Estimate/    C fit, routed  C own      C flow
                                 routed       length         length     
====== ======= ======== ======== ============ ============== ========== ========
M2     18,550  24,471   24,675   0.99         0.1838         0.1613     0.1845
M3     55,283  62,639   53,180   1.18         0.1538         0.1392     0.1540
M4     38,166  40,482   35,162   1.15         0.1742         0.1608     0.1894
M5     32,418  35,785   35,200   1.02         0.1650         0.1497     0.1716
M6     20,574  22,275   20,531   1.08         0.1712         0.1562     0.1761
Total  164,990 185,651  168,749  1.10
====== ======= ======== ======== ============ ============== ========== ========

The tile's estimate is forecast from the extraction rules
(``estimate_from_rules``), and its capacitance per um lies within 3% of
the extraction's on M2 to M5 and 7% below on M6. The excess is in length:
the estimate leads each net from its pins along the guides, and its wires
come out 10% longer than the routed ones, 18% on M3 and 15% on M4, most on
short nets (12% under 10 um, 7% at 50 um and over). The global route's
guides themselves run 2% short. Clock nets read 4% long and 7% high per
um. So the 7.8% of capacitance comes from the estimate's own wire length.

Three mends were tried in scratch sessions on the tile's global route,
against sign-off's worst setup at SS of +26.36 ps:

================================================== ======== =========== ===============
Estimate                                           C est/   Setup SS    Clock at flops,
                                                   extract  (gap)       est less extract
================================================== ======== =========== ===============
Rules forecast, as the flow runs                   1.078    +14.81      -2.0 to +4.5
                                                            (-11.55)
Per-layer figures fitted on the routed length      1.102    +11.08      +10.1 to +16.9
Per-layer figures fitted on the estimate's length  0.999    +21.43      +4.7 to +11.0
                                                            (-4.93)
Rules with capacitance scaled by 0.928             1.000    +18.74      -5.7 to +0.3
================================================== ======== =========== ===============

Figures fitted on the estimate's own length bring the total capacitance and
the worst setup within 5 ps, but read the clock up to 11 ps late, since one
figure per layer cannot give the clock nets' wider spacing. No single mend
brings both within 5 ps, and each would change the repairs and so every
stage of the tile after placement. The flow keeps the rules forecast, and
``signoff/pending`` keeps the tile's row with this cause.

2. The cluster's clock
======================

With the trunk repeated every 84 um the row taps' estimate lies within 13
ps of the extraction (``make clock-stages``), against 33 ps on the 1.2
trunk. The trees below the taps read later on the estimate than extracted,
so the clock at the spine's flops reads late, where in 1.2 it read up to
57 ps early. Three estimates were compared at SS on route_6's global route,
each against the final extraction, flops of the estimate less the
extraction:

=============================================== ============== ========= ==================
Estimate                                        clk flops      Median    Flops within 5 ps
=============================================== ============== ========= ==================
Platform figures per length, as the flow runs   +11.5 to +32.9 +19.5     none of 6,598
Forecast from the extraction rules, as the tile -53.1 to -14.6 -39.9     none
Per-layer figures fitted on the estimate's      -0.4 to +19.9  +9.9      1,011
length (1.2 cluster)
=============================================== ============== ========= ==================

The 224 flops of ``ring_clk`` lie within 5 ps on all three.

The rules forecast reads the wire of each trunk and branch stage 4 to 7
ps short of the extraction, and the trees below with it. The fitted
figures bring the foot's tree within 2 ps at the median, but the rows'
trees still read 10 to 14 ps late at the median. On the 1.2 cluster the
estimate's own wire length ran 1.65 times the routed length on M3 and
0.84 times on M5, and a single figure per layer cannot follow a length
error that differs so by layer and, as the rows show, by region. At FF the
fitted figures read -9.4 to +3.5 ps.

A fourth estimate took the extraction rules' forecast with the non-default
rule taken off every clock net, since the router draws that rule's width
nowhere and the forecast reads it. It reads -26.2 to +2.5 ps at SS and
-22.7 to +2.1 ps at FF. The trees below the taps then follow the
extraction within about 3 ps of their tap, and what remains is the trunk:
the row taps read 12.9 to 15.7 ps early, about 2.5 ps a stage, which is
the far-end coupling of each 84 um run that sign-off's extraction keeps
and no forecast spreads that way. Brought under 5 ps by shorter stages,
the trunk would need stages of about 35 um, twice the repeaters and about
100 ps more insertion, against the release's bar of 437 ps.

The cluster keeps the platform's figures, on which the tree was balanced,
and ``signoff/pending`` keeps its row with the best figure and this
cause. Run notes: the trials read the estimate in sessions of
their own, with the hooks that set the figures, and did not rebuild the
layout with them.
