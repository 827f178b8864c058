..
   ============================================================================
   correlation_1.rst
   The flow's parasitics against sign-off's, release 1.0 and 1.1
   ============================================================================

=========================
Run record: correlation_1
=========================

``make correlation`` times each routed level at SS and at FF, in ``func``,
three times on the same final database (``scripts/clock_correlation.tcl``):
on the parasitics of that level's whole sign-off run, on the flow's own
final extraction, and on the global route's estimate, which steers the
balance of the clock heads and the repairs before routing. Each session
writes the propagated clock arrival at every register clock pin and the
worst setup and hold slack. ``scripts/clock_correlation.py`` then compares
each flow table with sign-off's pin by pin, and the final extraction's worst
slacks with sign-off's own figures in its report, and fails when a clock pin
is in one table only or when any difference exceeds 5 ps.

Before is the comparison on the final layouts of release 1.0 (commit
42bcdd8, route_3 and signoff_3), timed with the scripts of commit 3692fa8.
After is the comparison on the layouts of release 1.1 (route_4, run e, and
signoff_4), run again by ``make signoff`` at commit 5ab07cf, whose layouts equal
those of ffa8c03. Differences
are the flow less sign-off, in ps: a negative clock difference means the
flow reads the clock early.

1. Causes and fixes
===================

Via resistance. The kit's technology LEF gives the cut layers no
resistance, so an extraction on it counts none. Sign-off sets the via
resistances of the platform's RC script (``set_layer_rc -via`` there, in
kilohms) before it extracts. The flow's platform script now holds the same
figures per cut layer (``cut_resistance`` in ``flow/platform.tcl``, V1 to V3
17.2 ohms, V4 and V5 11.8, V6 and V7 8.2, V8 6.3), and its extraction sets
them on the cut layers first (``flow/extract.tcl``).

Wire model. Up to 1.0 the flow's ECO and final stages took the router's
own extraction, which splits a long wire into resistors of about 50 ohms
with its capacitance spread along them. Sign-off's extraction keeps each
straight wire as one resistor with its capacitance at the ends, which puts
more delay on a long wire (section 4). With the vias uncounted as well, the
router's extraction read the cluster's clock 38 to 57 ps early at SS. The ECO and
final stages now extract the routed DEF with OpenROAD's extraction, the
extraction rules of the platform and the via resistances above, as sign-off
does (``flow/extract.tcl``, ``extract_routed`` in ``flow/load.tcl``).

Layer resistance and capacitance. Both extractions read the platform's
extraction rules for every routing layer, so once the wire model and the
vias agree the final tables agree at every pin (section 3).

Clock wires on their non-default rule. The cluster's trunk is routed at
twice the width and spacing. Both extractions take the routed widths from
the DEF, so the rule adds no difference to the final extraction. The
estimates see the rule only through the per-length figures of the layer
that ``set_wire_rc -clock`` names (M5); section 4 gives what remains.

Estimates. The tile's estimates at placement and global route are now
forecast from the kit's extraction rules (``estimate_from_rules`` in
``flow/tile/settings.tcl``), in place of the platform's figures per length,
which read the tile's clock 6.7 to 24.5 ps late on the 1.0 layout. On the
cluster the same forecast read the clock 83 to 127 ps early on the 1.0
layout, against -37.4 to +4.0 ps for the platform's figures, so the cluster
keeps the platform's figures.

2. Before, release 1.0
======================

The 1.0 flow took the router's extraction in its final stage. Its setup at
FF was not compared in 1.0.

======= ====== ================ =========================== ===========================
Level   Corner Clock at flops   Worst setup, flow/sign-off  Worst hold, flow/sign-off
======= ====== ================ =========================== ===========================
tile    SS     -2.7 to -0.2     34.73 / 43.09 (-8.36)       40.43 / 40.71 (-0.28)
tile    FF     -1.1 to 0.0      not compared                13.00 / 12.28 (+0.72)
cluster SS     -57.0 to -37.9   86.94 / 88.06 (-1.12)       19.47 / 26.89 (-7.42)
cluster FF     -51.0 to -33.2   not compared                11.84 / 7.01 (+4.83)
======= ====== ================ =========================== ===========================

3. After, release 1.1
=====================

The flow's final extraction against sign-off's. The clock agrees to the
hundredth of a picosecond at every flop of both levels, at both corners::

    tile_ss final: 4647 clock pins, flow minus reference +0.0 (rst_n_q$_DFF_P_/CLK) to +0.0 (...) ps;
        setup 27.83 against 29.54 (-1.71), hold 29.34 against 29.29 (+0.05)
    tile_ff final: 4647 clock pins, flow minus reference +0.0 (...) to +0.0 (...) ps;
        setup 167.92 against 173.18 (-5.26), hold 8.22 against 8.11 (+0.11)
    tile_ff final: FAIL, 5.3 ps apart, over 5.0 ps
    cluster_ss final: 6752 clock pins, flow minus reference +0.0 (...) to +0.0 (...) ps;
        setup 25.86 against 25.82 (+0.04), hold 7.76 against 7.75 (+0.01)
    cluster_ff final: 6752 clock pins, flow minus reference +0.0 (...) to +0.0 (...) ps;
        setup 281.22 against 281.14 (+0.08), hold 6.70 against 6.66 (+0.04)

======= ====== ================ =========================== ===========================
Level   Corner Clock at flops   Worst setup, flow/sign-off  Worst hold, flow/sign-off
======= ====== ================ =========================== ===========================
tile    SS     0.0              27.83 / 29.54 (-1.71)       29.34 / 29.29 (+0.05)
tile    FF     0.0              167.92 / 173.18 (-5.26)     8.22 / 8.11 (+0.11)
cluster SS     0.0              25.86 / 25.82 (+0.04)       7.76 / 7.75 (+0.01)
cluster FF     0.0              281.22 / 281.14 (+0.08)     6.70 / 6.66 (+0.04)
======= ====== ================ =========================== ===========================

Every figure meets the 5 ps target but the tile's setup at FF (section 5).

4. Estimates
============

The global route's estimate against sign-off's extraction, clock at flops,
in ps. The estimates steer the balance and the repairs before routing; the
last hold misses are mended by the ECO stage on the final extraction, which
agrees with sign-off's.

======= ====== =========================== ===========================
Level   Corner Release 1.0                 Release 1.1
======= ====== =========================== ===========================
tile    SS     +6.7 to +24.5 (per length)  -5.2 to +2.5 (rules)
tile    FF     not compared                -4.2 to +2.0 (rules)
cluster SS     -37.4 to +4.0 (per length)  -56.0 to +4.9 (per length)
cluster FF     not compared                -58.1 to +3.0 (per length)
======= ====== =========================== ===========================

The tile's estimate now lies within 5.21 ps of sign-off's at every flop,
0.21 ps over the target at two ORF registers of ALU 0 at SS. The
estimate's worst slacks are printed beside them, but they are read on the
global route's database, before the ECO stage, so they differ from
sign-off's by the ECO's repairs as well as by the parasitics. The cluster's estimate is far off, and the early end is the foot band's flops behind the two longest
clock wires. The worst flop at SS, ``u_spine.u_sample_out.g_entry[2].
word_q[20]``, takes the clock 52.5 ps later on sign-off's parasitics than
on the estimate on its setup path, and 30.0 ps and 37.8 ps lie in two
stages::

    stage                         sign-off   estimate
    clk_trunk_foot/Y  37.65 fF    23.66 ps   29.21 ps (48.27 fF)
    clk_trunk_mid/Y   39.16 fF   113.29 ps   83.27 ps (52.72 fF)
    clk_foot_tap/Y     0.55 fF   109.33 ps   71.56 ps

These are the trunk's 221 um run on M7 from the foot to mid-height and the
wire that feeds the foot's tap back down from there. In sign-off's
parasitics the trunk is one resistor of 2,760 ohms (12.5 ohms per um, the
platform's M7 figure), with 7.6 fF of ground capacitance at each end and
about 17 fF of coupling capacitance, the wire's whole coupling to its
neighbours, at its far end. The estimate spreads the same wire's
capacitance along it. Both agree on the resistance per length; the lumped
coupling at the far end is what delays the wire in sign-off's reading,
although its total capacitance is lower. The router also drew every
segment of the trunk at the layer's default width (``TAPER`` in the routed
DEF), so the trunk's non-default rule lowers neither reading's resistance.
No figure per length gives a lumped end capacitance, and the forecast from
the extraction rules read the cluster's clock 83 to 127 ps early on the
1.0 layout, so the cluster keeps the platform's figures.

5. Residuals
============

Tile, setup at FF, final extraction: 5.26 ps. The clock agrees at every
flop. The worst path is an output-port path, from
``u_link_south.u_out_queue.valid0_q`` to ``south_out_valid``, whose
budget the constraints measure from a reference register that stands for
the registers' mean clock arrival (``at_mean_arrival``). Timed in the
flow's own session on sign-off's parasitics, the path gives 167.92 ps, the
same as on the flow's extraction, with the budget measured from
``u_link_south.u_in_queue.entry0_q[23]``; sign-off's session gives 173.18
ps. The gap is therefore not in the parasitics but in the reference
register that each session takes at FF: on the same parasitics the flow's
session takes ``u_link_south.u_in_queue.entry0_q[23]`` (clock at 86.7 ps
on the capture side) and sign-off's ``u_xrf_0.g_row[22].row_q[15]`` (105.0
ps). The two sessions' mean arrivals differ by 0.04 ps (95.70 against
95.74 ps), and the register nearest the mean is a close choice among many;
why the two sessions rank them apart was not found. Setup closes at SS, where the gap
is 1.71 ps. ``make correlation`` fails on this line, and
``signoff/pending`` lists it.

Tile, estimates: 5.21 ps early at two ORF registers of ALU 0 at SS, 0.21
ps over the target; every other flop lies within 5 ps. The cause of these
two was not traced. ``signoff/pending`` lists it.

Cluster, estimates: up to 56.0 ps at SS and 58.1 ps at FF, from the lumped
coupling of the long trunk wires (section 4). What the estimates steer
carries its own allowance, from this residual and not from a blanket
margin: the tiles' heads aim 26 ps after the latest head at the global
route's balance, which is the measured difference between the global
route and sign-off's extraction at the tiles' heads, and the repair before
routing keeps 30 ps of setup in hand for the up-bus paths that sign-off
reads up to 47 ps slower. Hold keeps 3 ps at both levels, and the ECO
stage mends the last misses on the final extraction, which agrees with
sign-off's. ``signoff/pending`` lists the residual.

6. The check seen to fail
=========================

``make correlation-fails`` edits the sign-off table of the tile at SS
and compares it with the original::

    corr_late_flop: failed as expected (corr_late_flop: FAIL, 6.0 ps apart, over 5.0 ps)
    corr_drop_flop: failed as expected (corr_drop_flop: FAIL, 1 clock pins in one table only)

7. Not checked here
===================

The comparison reads ``func`` only, and the clock at register clock pins
only: the SRAMs' and the tile copies' clock pins are left out of both
tables alike. TT is not compared, since the flow times SS and FF only.
