# ============================================================================
# cluster.toml
# Sign-off configuration of the cluster top
# ============================================================================
include = "signoff/cluster.limits.toml"
design  = "designs/murre_cluster.json"

# The tile's views: the routed hand-off, or the placed tile's for an early
# run (-D tile_views=build/tile/views)
[vars]
tile_views = "build/tile/handoff"

[files]
synth = "build/cluster/1_synth.v"
def   = "build/cluster/12_final.def"
gds   = "build/cluster/murre_cluster.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/cluster.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cluster.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# ============================================================================
# Crossings
# ============================================================================
# Each reset is asynchronous at its port and enters a two-stage
# synchronizer of its own domain in the spine.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_spine.u_core_reset.u_sync.stage1_q"]
reason = "core reset, synchronized to clk in two stages"

[[crossing]]
scheme = "reset"
from   = ["m_axi_aresetn"]
to     = ["u_spine.u_axi_reset.u_sync.stage1_q"]
reason = "AXI reset, synchronized to clk in two stages"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_spine.u_ring_reset.u_sync.stage1_q"]
reason = "ring reset, synchronized to ring_clk in two stages"

# The register ring's four-phase handshake. Request, acknowledge and the
# core's ready flag each pass a two-stage synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_spine.u_handshake.req_q", "u_spine.u_handshake.ack_q", "u_spine.u_handshake.flag_q"]
reason = "handshake request, acknowledge and ready flag, each one bit through two stages"

# The handshake's data words pass two-stage synchronizers bit by bit. The
# request word is loaded a ring_clk cycle before the request rises and held
# until the acknowledge returns. The response word is loaded a clk cycle
# before the acknowledge rises and held until the next request, and both
# paths are bounded to one clk period.
[[crossing]]
scheme = "synchroniser"
from   = ["u_spine.u_handshake.req_data_q", "u_spine.u_handshake.rsp_data_q"]
reason = "handshake data, held stable around the request and acknowledge that qualify them"

# ============================================================================
# Code port
# ============================================================================
# The interface fixes these bits: every burst is INCR with 16-byte beats,
# starts on a 16-byte boundary and has at most 32 beats.
[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
          "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
          "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]",
          "m_axi_arburst[0]", "m_axi_arburst[1]"]
reason = "m_axi_araddr bits 3:0 are 0, arlen is at most 31, arsize is 3'b100 and arburst 2'b01 (INCR) for every burst"

# Only rresp[1] tells an error beat (2'b10 and 2'b11) from a good one.
[[allow]]
what   = "unread_input"
names  = ["m_axi_rresp[0]"]
reason = "a beat is in error when rresp[1] is set, whatever rresp[0] holds"

# ============================================================================
# Hardened tile
# ============================================================================
# The routed tile's hand-off views. Its power comes from its own whole run.
[[macro]]
name   = "murre_tile"
lef    = "$tile_views/murre_tile.lef"
lib    = { slow = "$tile_views/murre_tile_ss.lib", typical = "$tile_views/murre_tile_tt.lib", fast = "$tile_views/murre_tile_ff.lib" }
gds    = "build/tile/handoff/murre_tile.gds"
report = "build/signoff-runs/tile-full/report.json"

# ============================================================================
# Power
# ============================================================================
# The cluster is fed where the chip's M8 straps cross its M7 straps. Each
# net's M8 straps run east to west 20 um apart, VDD at y = 10 + 20k um and
# VSS 10 um above them. The M7 straps over the east column stop above the
# keep-out and have no crossing below it.
[power]
mode = "func"
sources.VDD = [
    ["M7", 10.552, 10.0], ["M7", 10.552, 30.0], ["M7", 10.552, 50.0], ["M7", 10.552, 70.0],
    ["M7", 10.552, 90.0], ["M7", 10.552, 110.0], ["M7", 10.552, 130.0], ["M7", 10.552, 150.0],
    ["M7", 10.552, 170.0], ["M7", 10.552, 190.0], ["M7", 10.552, 210.0], ["M7", 10.552, 230.0],
    ["M7", 10.552, 250.0], ["M7", 10.552, 270.0], ["M7", 10.552, 290.0], ["M7", 10.552, 310.0],
    ["M7", 10.552, 330.0], ["M7", 10.552, 350.0], ["M7", 10.552, 370.0], ["M7", 10.552, 390.0],
    ["M7", 10.552, 410.0], ["M7", 10.552, 430.0], ["M7", 10.552, 450.0], ["M7", 24.852, 10.0],
    ["M7", 24.852, 30.0], ["M7", 24.852, 50.0], ["M7", 24.852, 70.0], ["M7", 24.852, 90.0],
    ["M7", 24.852, 110.0], ["M7", 24.852, 130.0], ["M7", 24.852, 150.0], ["M7", 24.852, 170.0],
    ["M7", 24.852, 190.0], ["M7", 24.852, 210.0], ["M7", 24.852, 230.0], ["M7", 24.852, 250.0],
    ["M7", 24.852, 270.0], ["M7", 24.852, 290.0], ["M7", 24.852, 310.0], ["M7", 24.852, 330.0],
    ["M7", 24.852, 350.0], ["M7", 24.852, 370.0], ["M7", 24.852, 390.0], ["M7", 24.852, 410.0],
    ["M7", 24.852, 430.0], ["M7", 24.852, 450.0], ["M7", 38.352, 10.0], ["M7", 38.352, 30.0],
    ["M7", 38.352, 50.0], ["M7", 38.352, 70.0], ["M7", 38.352, 90.0], ["M7", 38.352, 110.0],
    ["M7", 38.352, 130.0], ["M7", 38.352, 150.0], ["M7", 38.352, 170.0], ["M7", 38.352, 190.0],
    ["M7", 38.352, 210.0], ["M7", 38.352, 230.0], ["M7", 38.352, 250.0], ["M7", 38.352, 270.0],
    ["M7", 38.352, 290.0], ["M7", 38.352, 310.0], ["M7", 38.352, 330.0], ["M7", 38.352, 350.0],
    ["M7", 38.352, 370.0], ["M7", 38.352, 390.0], ["M7", 38.352, 410.0], ["M7", 38.352, 430.0],
    ["M7", 38.352, 450.0], ["M7", 50.352, 10.0], ["M7", 50.352, 30.0], ["M7", 50.352, 50.0],
    ["M7", 50.352, 70.0], ["M7", 50.352, 90.0], ["M7", 50.352, 110.0], ["M7", 50.352, 130.0],
    ["M7", 50.352, 150.0], ["M7", 50.352, 170.0], ["M7", 50.352, 190.0], ["M7", 50.352, 210.0],
    ["M7", 50.352, 230.0], ["M7", 50.352, 250.0], ["M7", 50.352, 270.0], ["M7", 50.352, 290.0],
    ["M7", 50.352, 310.0], ["M7", 50.352, 330.0], ["M7", 50.352, 350.0], ["M7", 50.352, 370.0],
    ["M7", 50.352, 390.0], ["M7", 50.352, 410.0], ["M7", 50.352, 430.0], ["M7", 50.352, 450.0],
    ["M7", 62.352, 10.0], ["M7", 62.352, 30.0], ["M7", 62.352, 50.0], ["M7", 62.352, 70.0],
    ["M7", 62.352, 90.0], ["M7", 62.352, 110.0], ["M7", 62.352, 130.0], ["M7", 62.352, 150.0],
    ["M7", 62.352, 170.0], ["M7", 62.352, 190.0], ["M7", 62.352, 210.0], ["M7", 62.352, 230.0],
    ["M7", 62.352, 250.0], ["M7", 62.352, 270.0], ["M7", 62.352, 290.0], ["M7", 62.352, 310.0],
    ["M7", 62.352, 330.0], ["M7", 62.352, 350.0], ["M7", 62.352, 370.0], ["M7", 62.352, 390.0],
    ["M7", 62.352, 410.0], ["M7", 62.352, 430.0], ["M7", 62.352, 450.0], ["M7", 75.852, 10.0],
    ["M7", 75.852, 30.0], ["M7", 75.852, 50.0], ["M7", 75.852, 70.0], ["M7", 75.852, 90.0],
    ["M7", 75.852, 110.0], ["M7", 75.852, 130.0], ["M7", 75.852, 150.0], ["M7", 75.852, 170.0],
    ["M7", 75.852, 190.0], ["M7", 75.852, 210.0], ["M7", 75.852, 230.0], ["M7", 75.852, 250.0],
    ["M7", 75.852, 270.0], ["M7", 75.852, 290.0], ["M7", 75.852, 310.0], ["M7", 75.852, 330.0],
    ["M7", 75.852, 350.0], ["M7", 75.852, 370.0], ["M7", 75.852, 390.0], ["M7", 75.852, 410.0],
    ["M7", 75.852, 430.0], ["M7", 75.852, 450.0], ["M7", 90.152, 10.0], ["M7", 90.152, 30.0],
    ["M7", 90.152, 50.0], ["M7", 90.152, 70.0], ["M7", 90.152, 90.0], ["M7", 90.152, 110.0],
    ["M7", 90.152, 130.0], ["M7", 90.152, 150.0], ["M7", 90.152, 170.0], ["M7", 90.152, 190.0],
    ["M7", 90.152, 210.0], ["M7", 90.152, 230.0], ["M7", 90.152, 250.0], ["M7", 90.152, 270.0],
    ["M7", 90.152, 290.0], ["M7", 90.152, 310.0], ["M7", 90.152, 330.0], ["M7", 90.152, 350.0],
    ["M7", 90.152, 370.0], ["M7", 90.152, 390.0], ["M7", 90.152, 410.0], ["M7", 90.152, 430.0],
    ["M7", 90.152, 450.0], ["M7", 107.102, 10.0], ["M7", 107.102, 30.0], ["M7", 107.102, 50.0],
    ["M7", 107.102, 70.0], ["M7", 107.102, 90.0], ["M7", 107.102, 110.0], ["M7", 107.102, 130.0],
    ["M7", 107.102, 150.0], ["M7", 107.102, 170.0], ["M7", 107.102, 190.0], ["M7", 107.102, 210.0],
    ["M7", 107.102, 230.0], ["M7", 107.102, 250.0], ["M7", 107.102, 270.0], ["M7", 107.102, 290.0],
    ["M7", 107.102, 310.0], ["M7", 107.102, 330.0], ["M7", 107.102, 350.0], ["M7", 107.102, 370.0],
    ["M7", 107.102, 390.0], ["M7", 107.102, 410.0], ["M7", 107.102, 430.0], ["M7", 107.102, 450.0],
    ["M7", 120.602, 10.0], ["M7", 120.602, 30.0], ["M7", 120.602, 50.0], ["M7", 120.602, 70.0],
    ["M7", 120.602, 90.0], ["M7", 120.602, 110.0], ["M7", 120.602, 130.0], ["M7", 120.602, 150.0],
    ["M7", 120.602, 170.0], ["M7", 120.602, 190.0], ["M7", 120.602, 210.0], ["M7", 120.602, 230.0],
    ["M7", 120.602, 250.0], ["M7", 120.602, 270.0], ["M7", 120.602, 290.0], ["M7", 120.602, 310.0],
    ["M7", 120.602, 330.0], ["M7", 120.602, 350.0], ["M7", 120.602, 370.0], ["M7", 120.602, 390.0],
    ["M7", 120.602, 410.0], ["M7", 120.602, 430.0], ["M7", 120.602, 450.0], ["M7", 137.552, 10.0],
    ["M7", 137.552, 30.0], ["M7", 137.552, 50.0], ["M7", 137.552, 70.0], ["M7", 137.552, 90.0],
    ["M7", 137.552, 110.0], ["M7", 137.552, 130.0], ["M7", 137.552, 150.0], ["M7", 137.552, 170.0],
    ["M7", 137.552, 190.0], ["M7", 137.552, 210.0], ["M7", 137.552, 230.0], ["M7", 137.552, 250.0],
    ["M7", 137.552, 270.0], ["M7", 137.552, 290.0], ["M7", 137.552, 310.0], ["M7", 137.552, 330.0],
    ["M7", 137.552, 350.0], ["M7", 137.552, 370.0], ["M7", 137.552, 390.0], ["M7", 137.552, 410.0],
    ["M7", 137.552, 430.0], ["M7", 137.552, 450.0], ["M7", 151.852, 10.0], ["M7", 151.852, 30.0],
    ["M7", 151.852, 50.0], ["M7", 151.852, 70.0], ["M7", 151.852, 90.0], ["M7", 151.852, 110.0],
    ["M7", 151.852, 130.0], ["M7", 151.852, 150.0], ["M7", 151.852, 170.0], ["M7", 151.852, 190.0],
    ["M7", 151.852, 210.0], ["M7", 151.852, 230.0], ["M7", 151.852, 250.0], ["M7", 151.852, 270.0],
    ["M7", 151.852, 290.0], ["M7", 151.852, 310.0], ["M7", 151.852, 330.0], ["M7", 151.852, 350.0],
    ["M7", 151.852, 370.0], ["M7", 151.852, 390.0], ["M7", 151.852, 410.0], ["M7", 151.852, 430.0],
    ["M7", 151.852, 450.0], ["M7", 165.352, 10.0], ["M7", 165.352, 30.0], ["M7", 165.352, 50.0],
    ["M7", 165.352, 70.0], ["M7", 165.352, 90.0], ["M7", 165.352, 110.0], ["M7", 165.352, 130.0],
    ["M7", 165.352, 150.0], ["M7", 165.352, 170.0], ["M7", 165.352, 190.0], ["M7", 165.352, 210.0],
    ["M7", 165.352, 230.0], ["M7", 165.352, 250.0], ["M7", 165.352, 270.0], ["M7", 165.352, 290.0],
    ["M7", 165.352, 310.0], ["M7", 165.352, 330.0], ["M7", 165.352, 350.0], ["M7", 165.352, 370.0],
    ["M7", 165.352, 390.0], ["M7", 165.352, 410.0], ["M7", 165.352, 430.0], ["M7", 165.352, 450.0],
    ["M7", 177.352, 10.0], ["M7", 177.352, 30.0], ["M7", 177.352, 50.0], ["M7", 177.352, 70.0],
    ["M7", 177.352, 90.0], ["M7", 177.352, 110.0], ["M7", 177.352, 130.0], ["M7", 177.352, 150.0],
    ["M7", 177.352, 170.0], ["M7", 177.352, 190.0], ["M7", 177.352, 210.0], ["M7", 177.352, 230.0],
    ["M7", 177.352, 250.0], ["M7", 177.352, 270.0], ["M7", 177.352, 290.0], ["M7", 177.352, 310.0],
    ["M7", 177.352, 330.0], ["M7", 177.352, 350.0], ["M7", 177.352, 370.0], ["M7", 177.352, 390.0],
    ["M7", 177.352, 410.0], ["M7", 177.352, 430.0], ["M7", 177.352, 450.0], ["M7", 189.352, 10.0],
    ["M7", 189.352, 30.0], ["M7", 189.352, 50.0], ["M7", 189.352, 70.0], ["M7", 189.352, 90.0],
    ["M7", 189.352, 110.0], ["M7", 189.352, 130.0], ["M7", 189.352, 150.0], ["M7", 189.352, 170.0],
    ["M7", 189.352, 190.0], ["M7", 189.352, 210.0], ["M7", 189.352, 230.0], ["M7", 189.352, 250.0],
    ["M7", 189.352, 270.0], ["M7", 189.352, 290.0], ["M7", 189.352, 310.0], ["M7", 189.352, 330.0],
    ["M7", 189.352, 350.0], ["M7", 189.352, 370.0], ["M7", 189.352, 390.0], ["M7", 189.352, 410.0],
    ["M7", 189.352, 430.0], ["M7", 189.352, 450.0], ["M7", 202.852, 50.0], ["M7", 202.852, 70.0],
    ["M7", 202.852, 90.0], ["M7", 202.852, 110.0], ["M7", 202.852, 130.0], ["M7", 202.852, 150.0],
    ["M7", 202.852, 170.0], ["M7", 202.852, 190.0], ["M7", 202.852, 210.0], ["M7", 202.852, 230.0],
    ["M7", 202.852, 250.0], ["M7", 202.852, 270.0], ["M7", 202.852, 290.0], ["M7", 202.852, 310.0],
    ["M7", 202.852, 330.0], ["M7", 202.852, 350.0], ["M7", 202.852, 370.0], ["M7", 202.852, 390.0],
    ["M7", 202.852, 410.0], ["M7", 202.852, 430.0], ["M7", 202.852, 450.0], ["M7", 217.152, 50.0],
    ["M7", 217.152, 70.0], ["M7", 217.152, 90.0], ["M7", 217.152, 110.0], ["M7", 217.152, 130.0],
    ["M7", 217.152, 150.0], ["M7", 217.152, 170.0], ["M7", 217.152, 190.0], ["M7", 217.152, 210.0],
    ["M7", 217.152, 230.0], ["M7", 217.152, 250.0], ["M7", 217.152, 270.0], ["M7", 217.152, 290.0],
    ["M7", 217.152, 310.0], ["M7", 217.152, 330.0], ["M7", 217.152, 350.0], ["M7", 217.152, 370.0],
    ["M7", 217.152, 390.0], ["M7", 217.152, 410.0], ["M7", 217.152, 430.0], ["M7", 217.152, 450.0],
]
sources.VSS = [
    ["M7", 9.848, 20.0], ["M7", 9.848, 40.0], ["M7", 9.848, 60.0], ["M7", 9.848, 80.0],
    ["M7", 9.848, 100.0], ["M7", 9.848, 120.0], ["M7", 9.848, 140.0], ["M7", 9.848, 160.0],
    ["M7", 9.848, 180.0], ["M7", 9.848, 200.0], ["M7", 9.848, 220.0], ["M7", 9.848, 240.0],
    ["M7", 9.848, 260.0], ["M7", 9.848, 280.0], ["M7", 9.848, 300.0], ["M7", 9.848, 320.0],
    ["M7", 9.848, 340.0], ["M7", 9.848, 360.0], ["M7", 9.848, 380.0], ["M7", 9.848, 400.0],
    ["M7", 9.848, 420.0], ["M7", 9.848, 440.0], ["M7", 24.148, 20.0], ["M7", 24.148, 40.0],
    ["M7", 24.148, 60.0], ["M7", 24.148, 80.0], ["M7", 24.148, 100.0], ["M7", 24.148, 120.0],
    ["M7", 24.148, 140.0], ["M7", 24.148, 160.0], ["M7", 24.148, 180.0], ["M7", 24.148, 200.0],
    ["M7", 24.148, 220.0], ["M7", 24.148, 240.0], ["M7", 24.148, 260.0], ["M7", 24.148, 280.0],
    ["M7", 24.148, 300.0], ["M7", 24.148, 320.0], ["M7", 24.148, 340.0], ["M7", 24.148, 360.0],
    ["M7", 24.148, 380.0], ["M7", 24.148, 400.0], ["M7", 24.148, 420.0], ["M7", 24.148, 440.0],
    ["M7", 37.648, 20.0], ["M7", 37.648, 40.0], ["M7", 37.648, 60.0], ["M7", 37.648, 80.0],
    ["M7", 37.648, 100.0], ["M7", 37.648, 120.0], ["M7", 37.648, 140.0], ["M7", 37.648, 160.0],
    ["M7", 37.648, 180.0], ["M7", 37.648, 200.0], ["M7", 37.648, 220.0], ["M7", 37.648, 240.0],
    ["M7", 37.648, 260.0], ["M7", 37.648, 280.0], ["M7", 37.648, 300.0], ["M7", 37.648, 320.0],
    ["M7", 37.648, 340.0], ["M7", 37.648, 360.0], ["M7", 37.648, 380.0], ["M7", 37.648, 400.0],
    ["M7", 37.648, 420.0], ["M7", 37.648, 440.0], ["M7", 49.648, 20.0], ["M7", 49.648, 40.0],
    ["M7", 49.648, 60.0], ["M7", 49.648, 80.0], ["M7", 49.648, 100.0], ["M7", 49.648, 120.0],
    ["M7", 49.648, 140.0], ["M7", 49.648, 160.0], ["M7", 49.648, 180.0], ["M7", 49.648, 200.0],
    ["M7", 49.648, 220.0], ["M7", 49.648, 240.0], ["M7", 49.648, 260.0], ["M7", 49.648, 280.0],
    ["M7", 49.648, 300.0], ["M7", 49.648, 320.0], ["M7", 49.648, 340.0], ["M7", 49.648, 360.0],
    ["M7", 49.648, 380.0], ["M7", 49.648, 400.0], ["M7", 49.648, 420.0], ["M7", 49.648, 440.0],
    ["M7", 61.648, 20.0], ["M7", 61.648, 40.0], ["M7", 61.648, 60.0], ["M7", 61.648, 80.0],
    ["M7", 61.648, 100.0], ["M7", 61.648, 120.0], ["M7", 61.648, 140.0], ["M7", 61.648, 160.0],
    ["M7", 61.648, 180.0], ["M7", 61.648, 200.0], ["M7", 61.648, 220.0], ["M7", 61.648, 240.0],
    ["M7", 61.648, 260.0], ["M7", 61.648, 280.0], ["M7", 61.648, 300.0], ["M7", 61.648, 320.0],
    ["M7", 61.648, 340.0], ["M7", 61.648, 360.0], ["M7", 61.648, 380.0], ["M7", 61.648, 400.0],
    ["M7", 61.648, 420.0], ["M7", 61.648, 440.0], ["M7", 75.148, 20.0], ["M7", 75.148, 40.0],
    ["M7", 75.148, 60.0], ["M7", 75.148, 80.0], ["M7", 75.148, 100.0], ["M7", 75.148, 120.0],
    ["M7", 75.148, 140.0], ["M7", 75.148, 160.0], ["M7", 75.148, 180.0], ["M7", 75.148, 200.0],
    ["M7", 75.148, 220.0], ["M7", 75.148, 240.0], ["M7", 75.148, 260.0], ["M7", 75.148, 280.0],
    ["M7", 75.148, 300.0], ["M7", 75.148, 320.0], ["M7", 75.148, 340.0], ["M7", 75.148, 360.0],
    ["M7", 75.148, 380.0], ["M7", 75.148, 400.0], ["M7", 75.148, 420.0], ["M7", 75.148, 440.0],
    ["M7", 89.448, 20.0], ["M7", 89.448, 40.0], ["M7", 89.448, 60.0], ["M7", 89.448, 80.0],
    ["M7", 89.448, 100.0], ["M7", 89.448, 120.0], ["M7", 89.448, 140.0], ["M7", 89.448, 160.0],
    ["M7", 89.448, 180.0], ["M7", 89.448, 200.0], ["M7", 89.448, 220.0], ["M7", 89.448, 240.0],
    ["M7", 89.448, 260.0], ["M7", 89.448, 280.0], ["M7", 89.448, 300.0], ["M7", 89.448, 320.0],
    ["M7", 89.448, 340.0], ["M7", 89.448, 360.0], ["M7", 89.448, 380.0], ["M7", 89.448, 400.0],
    ["M7", 89.448, 420.0], ["M7", 89.448, 440.0], ["M7", 106.398, 20.0], ["M7", 106.398, 40.0],
    ["M7", 106.398, 60.0], ["M7", 106.398, 80.0], ["M7", 106.398, 100.0], ["M7", 106.398, 120.0],
    ["M7", 106.398, 140.0], ["M7", 106.398, 160.0], ["M7", 106.398, 180.0], ["M7", 106.398, 200.0],
    ["M7", 106.398, 220.0], ["M7", 106.398, 240.0], ["M7", 106.398, 260.0], ["M7", 106.398, 280.0],
    ["M7", 106.398, 300.0], ["M7", 106.398, 320.0], ["M7", 106.398, 340.0], ["M7", 106.398, 360.0],
    ["M7", 106.398, 380.0], ["M7", 106.398, 400.0], ["M7", 106.398, 420.0], ["M7", 106.398, 440.0],
    ["M7", 119.898, 20.0], ["M7", 119.898, 40.0], ["M7", 119.898, 60.0], ["M7", 119.898, 80.0],
    ["M7", 119.898, 100.0], ["M7", 119.898, 120.0], ["M7", 119.898, 140.0], ["M7", 119.898, 160.0],
    ["M7", 119.898, 180.0], ["M7", 119.898, 200.0], ["M7", 119.898, 220.0], ["M7", 119.898, 240.0],
    ["M7", 119.898, 260.0], ["M7", 119.898, 280.0], ["M7", 119.898, 300.0], ["M7", 119.898, 320.0],
    ["M7", 119.898, 340.0], ["M7", 119.898, 360.0], ["M7", 119.898, 380.0], ["M7", 119.898, 400.0],
    ["M7", 119.898, 420.0], ["M7", 119.898, 440.0], ["M7", 136.848, 20.0], ["M7", 136.848, 40.0],
    ["M7", 136.848, 60.0], ["M7", 136.848, 80.0], ["M7", 136.848, 100.0], ["M7", 136.848, 120.0],
    ["M7", 136.848, 140.0], ["M7", 136.848, 160.0], ["M7", 136.848, 180.0], ["M7", 136.848, 200.0],
    ["M7", 136.848, 220.0], ["M7", 136.848, 240.0], ["M7", 136.848, 260.0], ["M7", 136.848, 280.0],
    ["M7", 136.848, 300.0], ["M7", 136.848, 320.0], ["M7", 136.848, 340.0], ["M7", 136.848, 360.0],
    ["M7", 136.848, 380.0], ["M7", 136.848, 400.0], ["M7", 136.848, 420.0], ["M7", 136.848, 440.0],
    ["M7", 151.148, 20.0], ["M7", 151.148, 40.0], ["M7", 151.148, 60.0], ["M7", 151.148, 80.0],
    ["M7", 151.148, 100.0], ["M7", 151.148, 120.0], ["M7", 151.148, 140.0], ["M7", 151.148, 160.0],
    ["M7", 151.148, 180.0], ["M7", 151.148, 200.0], ["M7", 151.148, 220.0], ["M7", 151.148, 240.0],
    ["M7", 151.148, 260.0], ["M7", 151.148, 280.0], ["M7", 151.148, 300.0], ["M7", 151.148, 320.0],
    ["M7", 151.148, 340.0], ["M7", 151.148, 360.0], ["M7", 151.148, 380.0], ["M7", 151.148, 400.0],
    ["M7", 151.148, 420.0], ["M7", 151.148, 440.0], ["M7", 164.648, 20.0], ["M7", 164.648, 40.0],
    ["M7", 164.648, 60.0], ["M7", 164.648, 80.0], ["M7", 164.648, 100.0], ["M7", 164.648, 120.0],
    ["M7", 164.648, 140.0], ["M7", 164.648, 160.0], ["M7", 164.648, 180.0], ["M7", 164.648, 200.0],
    ["M7", 164.648, 220.0], ["M7", 164.648, 240.0], ["M7", 164.648, 260.0], ["M7", 164.648, 280.0],
    ["M7", 164.648, 300.0], ["M7", 164.648, 320.0], ["M7", 164.648, 340.0], ["M7", 164.648, 360.0],
    ["M7", 164.648, 380.0], ["M7", 164.648, 400.0], ["M7", 164.648, 420.0], ["M7", 164.648, 440.0],
    ["M7", 176.648, 20.0], ["M7", 176.648, 40.0], ["M7", 176.648, 60.0], ["M7", 176.648, 80.0],
    ["M7", 176.648, 100.0], ["M7", 176.648, 120.0], ["M7", 176.648, 140.0], ["M7", 176.648, 160.0],
    ["M7", 176.648, 180.0], ["M7", 176.648, 200.0], ["M7", 176.648, 220.0], ["M7", 176.648, 240.0],
    ["M7", 176.648, 260.0], ["M7", 176.648, 280.0], ["M7", 176.648, 300.0], ["M7", 176.648, 320.0],
    ["M7", 176.648, 340.0], ["M7", 176.648, 360.0], ["M7", 176.648, 380.0], ["M7", 176.648, 400.0],
    ["M7", 176.648, 420.0], ["M7", 176.648, 440.0], ["M7", 188.648, 20.0], ["M7", 188.648, 40.0],
    ["M7", 188.648, 60.0], ["M7", 188.648, 80.0], ["M7", 188.648, 100.0], ["M7", 188.648, 120.0],
    ["M7", 188.648, 140.0], ["M7", 188.648, 160.0], ["M7", 188.648, 180.0], ["M7", 188.648, 200.0],
    ["M7", 188.648, 220.0], ["M7", 188.648, 240.0], ["M7", 188.648, 260.0], ["M7", 188.648, 280.0],
    ["M7", 188.648, 300.0], ["M7", 188.648, 320.0], ["M7", 188.648, 340.0], ["M7", 188.648, 360.0],
    ["M7", 188.648, 380.0], ["M7", 188.648, 400.0], ["M7", 188.648, 420.0], ["M7", 188.648, 440.0],
    ["M7", 202.148, 40.0], ["M7", 202.148, 60.0], ["M7", 202.148, 80.0], ["M7", 202.148, 100.0],
    ["M7", 202.148, 120.0], ["M7", 202.148, 140.0], ["M7", 202.148, 160.0], ["M7", 202.148, 180.0],
    ["M7", 202.148, 200.0], ["M7", 202.148, 220.0], ["M7", 202.148, 240.0], ["M7", 202.148, 260.0],
    ["M7", 202.148, 280.0], ["M7", 202.148, 300.0], ["M7", 202.148, 320.0], ["M7", 202.148, 340.0],
    ["M7", 202.148, 360.0], ["M7", 202.148, 380.0], ["M7", 202.148, 400.0], ["M7", 202.148, 420.0],
    ["M7", 202.148, 440.0], ["M7", 216.448, 40.0], ["M7", 216.448, 60.0], ["M7", 216.448, 80.0],
    ["M7", 216.448, 100.0], ["M7", 216.448, 120.0], ["M7", 216.448, 140.0], ["M7", 216.448, 160.0],
    ["M7", 216.448, 180.0], ["M7", 216.448, 200.0], ["M7", 216.448, 220.0], ["M7", 216.448, 240.0],
    ["M7", 216.448, 260.0], ["M7", 216.448, 280.0], ["M7", 216.448, 300.0], ["M7", 216.448, 320.0],
    ["M7", 216.448, 340.0], ["M7", 216.448, 360.0], ["M7", 216.448, 380.0], ["M7", 216.448, 400.0],
    ["M7", 216.448, 420.0], ["M7", 216.448, 440.0],
]
