..
   ============================================================================
   xrf_depth.rst
   Choice of XRF_DEPTH from the first synthesis
   ============================================================================

====================================
Run record: XRF_DEPTH from synthesis
====================================

The tile's size follows mostly from ``XRF_DEPTH``, the depth of each of the
two indexed register files. The plan starts at 16 and accepts 8 to 32, with
the depth to be chosen to bring the tile nearest 24,000 cells. The tile was
synthesized at the three depths below with the project's synthesis script
(the ``tile`` settings, SS libraries, registers kept by name) from the RTL
of commit 495a45e, changing only the parameter's default.

========= ======== ============ ================= ===========================
XRF_DEPTH Cells    Area (um2)   Flops and gates   Worst slack before repair
========= ======== ============ ================= ===========================
8         15,391   4,066        3,169             -111 ps
16        16,523   4,280        3,697             -110 ps
32        18,102   4,669        4,753             -109 ps
========= ======== ============ ================= ===========================

The slack is the synthesis estimate with ideal clocks and fan-out wires,
before any repair, and is the same at every depth because the worst path
does not pass the XRF. Each doubling of the depth adds about 1,100 to 1,600
cells, almost all of them XRF flip-flops and their read multiplexers.

``XRF_DEPTH`` is set to 32, the largest accepted value and the nearest to
24,000 cells. The tile is still about 6,000 cells (25%) below its estimate at
first synthesis. Scan, the clock tree and repair will add to this, but the
logic itself is smaller than the plan assumed. No logic was added and none
was removed to reach the estimate. The outline is derived from the measured
area at RTL freeze, as the plan states.

The spine's first synthesis is recorded with the cluster's placement run.
