..
   ============================================================================
   place_1.rst
   First placement of tile and cluster
   ============================================================================

==================================
Run record: place_1, both levels
==================================

Both levels were taken through synthesis, floorplan, power grid, scan flop
swap, global placement, chain stitching and detailed placement at the
specification's clock of 1017.25 ps, from commit f0b312a (``make
tile-place tile-views cluster-place``, 6 threads). The tile holds
``XRF_DEPTH`` = 32. The cluster reads the tile's abstract from its power-grid
stage and a timing view of the placed tile.

1. Results
==========

The figures below come from ``reports/timing_place.rpt`` and
``reports/check_floorplan.rpt`` of each level.

============================== ============== ==============
Figure                         Tile           Cluster
============================== ============== ==============
Cells at synthesis             18,102         2,940 (top),
                                              15,624 (spine)
Placed cells, without taps     19,515         18,994
Core area                      9,558 um2      104,446 um2
Utilization                    54.9 %         80.2 %
SLVT share                     9.0 %          1.7 %
WNS, TNS at SS                 0, 0           0, 0
Worst setup slack              +63.8 ps       +70.9 ps
Worst hold slack (ideal clock) -6.6 ps        +0.7 ps
Scan chains                    4 (1,161 to    by domain
                               1,162 flops)
============================== ============== ==============

The timing target of this stage (WNS no worse than -51 ps with scan flops,
clock gates, OCV and uncertainty in) is met on the tile and on the cluster's
own logic. The tile's utilization of 54.9% lies above the target of 52%,
because the 100 x 100 um outline was kept while ``XRF_DEPTH`` moved from 16
to 32. The measured area asks for a square of about 102 um at 52%. The
outline is set from measured area at RTL freeze.

2. Operand loop and bank address (DR7, DR8)
===========================================

The IRF read clock is modelled 150 ps early, as the clock tree will build
it. The worst paths to each group of endpoints are as follows.

============================================== =========== ===============================
Group                                          Worst slack Endpoint
============================================== =========== ===============================
IRF to slot 0's ORF (DR7)                      +115.8 ps   ``u_alu_0.orf[5][30]``
IRF to slot 1's ORF (DR7)                      +63.8 ps    ``u_alu_1.orf[7][8]``
Bank ``addr_in``, ``we_in``, ``ce_in`` (DR8)   +163.1 ps   ``u_bank_3.u_ram/addr_in[6]``
IRF ``raddr_in`` (DR8)                         +140.2 ps   ``u_irf.u_ram_hi/raddr_in[1]``
============================================== =========== ===============================

Without the early read clock, the slot 1 loop would miss by about 86 ps, so
the clock tree must deliver the planned advance. The slot 1 path below runs
from the IRF through the operand select, the adder's carry chain (two full
adder cells) and the result select into the ORF.

::

    -150.00 -150.00   clock network delay (ideal)
     239.80   89.80 v u_irf.u_ram_hi/rdata_out[39] (fakeregfile_64x64)
      ...
      39.31  624.45 ^ _25536_/CON (FAx1_ASAP7_75t_R)
      ...
      27.82  882.02 ^ _28566_/Y (AO32x1_ASAP7_75t_L)
             882.04   data arrival time
             945.80   data required time
              63.76   slack (MET)

The SRAM figures rest on the typical-only views with a 10% derate (the
IRF's 218 ps clock-to-output becomes 239.8 ps), so every path through a
macro is an estimate.

3. Floorplan and scan
=====================

The floorplan check passed all its items on both levels: pin sides, macro
orientation (IRF MY, banks R0, tiles MY in the west column and R0 in the
east), the keep-out, routing layers, chains and the scan enable's tree.

.. image:: img/tile_place_1.png
   :width: 45%

.. image:: img/cluster_place_1.png
   :width: 30%

4. Open after this run
======================

Hold is only indicative before the clock tree. The 100 to 200 um wires of
the spine's single-cycle paths between row stages are timed here with
placement parasitics only. The tile's timing view was written before its
clock tree, with ideal clocks, and in ``func`` only.
