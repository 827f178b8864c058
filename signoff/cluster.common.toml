# ============================================================================
# cluster.common.toml
# Cluster sign-off settings shared by the release and its ECOs
# ============================================================================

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

# The register ring's four-phase handshake. Request, acknowledge, the
# core's ready flag and its echo from the ring side each pass a two-stage
# synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_spine.u_handshake.req_q", "u_spine.u_handshake.ack_q", "u_spine.u_handshake.flag_q", "u_spine.u_handshake.flag_seen_q"]
reason = "handshake request, acknowledge, ready flag and flag echo, each one bit through two stages"

# The handshake's data words pass two-stage synchronizers bit by bit. The
# request word is loaded a ring_clk cycle before the request rises and held
# until the acknowledge returns. The response word is loaded two clk cycles
# before the acknowledge rises and held until the next request, and both
# paths are bounded to one clk period.
[[crossing]]
scheme = "synchroniser"
from   = ["u_spine.u_handshake.req_data_q", "u_spine.u_handshake.rsp_data_q"]
reason = "handshake data, held stable around the request and acknowledge that qualify them"

# ============================================================================
# Spare and revision cells
# ============================================================================
# The structure check reports constant outputs and unread inputs at the
# ports, and finds none for the spare groups (inputs on their tie-low cell,
# outputs open) or for the revision bits' idle tie cells. So there is no
# [[allow]] entry for them: an entry for spare_* or *g_revision* matches no
# finding, and the check fails on it.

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
gds    = "$tile_gds"
report = "$tile_report"

# ============================================================================
# Power
# ============================================================================
# The cluster is fed where the chip's M8 straps cross its M7 straps, at the
# points in the included file, which the layout gives.
[power]
mode = "func"
