..
   ============================================================================
   signoff_7.rst
   Whole sign-off of the tile with gated macro clocks
   ============================================================================

=====================
Run record: signoff_7
=====================

The tile of run route_7c (commit aefefe5, with the hand-off views of the
working tree that became commit 716c58a) was signed off whole with
``signoff run signoff/tile.toml --record``. It gave SIGNOFF PASS with 28
checks passed, and wrote its figures to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 308 s
    PASS  clocks       10 of 10 items passed, 784 s
    PASS  power        3 of 3 items passed, 1228 s
    PASS  gatesim      24 of 24 items passed, 1427 s
    PASS  mutants      2 of 2 items passed, 1704 s
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

1. Figures
==========

The table compares the run's figures with those of release 1.3 (run
signoff_5, whose tile layout 1.3 kept).

============================== =============== ===============
Figure                         1.3             1.4 (this run)
============================== =============== ===============
Setup at SS                    +26.6 ps        +29.5 ps
Hold at FF                     +8.3 ps         +7.1 ps
Power at TT, workload          42.05 mW        21.42 mW
Clock slew at TT               not recorded    34.9 ps
Port register skew at SS       not recorded    6.9 ps
Cells after synthesis          18,014          18,116
Cell area                      3,471.5 um2     3,514.2 um2
============================== =============== ===============

The power divides by component as follows, from the run's report.

============================== =============== ===============
Component                      1.3 (mW)        1.4 (mW)
============================== =============== ===============
Clock                          1.86            2.01
Sequential                     2.24            2.26
Combinational                  0.03            0.03
Leakage                        0.80            0.79
Macros                         37.91           17.12
Total                          42.05           21.42
============================== =============== ===============

The macro figure holds 16 mW that the sign-off configuration adds for the
macros' own draw (3 mW a data bank and 2 mW an IRF macro, the figures of
the specification's IR-drop target) beside the power that the kit's views
give. That second part fell from 21.91 mW to 1.12 mW: each bank from
2.77 to 0.14 mW and each IRF macro from 5.41 to 0.29 mW. The eight gates
draw 0.4 to 1.3 uW each. The bank's 0.14 mW is its leakage (0.13 mW) and
the edges that the reset lets through.

2. Macro clock activity
=======================

``make macro-clocks`` read the run's activity (the tile's copy at
``u_tile_7`` on the bench's workload) and passed::

    # reset high in 0.0027 of the time, every gate open
    pin                         toggles/s  edges/cycle   enable   access
    u_bank_0.u_ram.clk          5.305e+06       0.0027   0.0027   0.0000
    u_irf.u_ram_lo.wclk         5.976e+06       0.0030   0.0030   0.0003
    u_irf.u_ram_lo.rclk         1.118e+08       0.0569   0.0569      run
    macro-clocks: 8 macro clock pins pass no edge beyond their enables

The four banks read the same as bank 0 and the high halves the same as the
low ones. The banks pass an edge only in reset, the IRF write clocks in
reset and in the 0.03 % of cycles that write a fill word, and the read
clocks in the 5.7 % of cycles in which the tile runs. The read clocks are
the exception of plan section 10.3.

3. Gate enables
===============

Each gate's enable was timed on the flow's final extraction at SS. The
worst setup is +92.3 ps at ``u_bank_1.u_cg_ram.u_icg``, from
``u_lsu_1.load1_xwa[0]`` through the wait decision, and the worst hold is
+301.7 ps. The write gates keep +443.7 ps of setup and the read gates
+286.6 ps.

4. Not run
==========

This run covers the tile alone. The cluster of this release was not
built (run route_7e), so its whole sign-off, flat timing and the view
comparison on the gated layouts were not run.
