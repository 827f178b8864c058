# ============================================================================
# cluster.toml
# Sign-off configuration of the cluster top
# ============================================================================
include = "signoff/cluster.limits.toml"
design  = "designs/murre_cluster.json"

[files]
synth = "build/cluster/1_synth.v"
def   = "build/cluster/7_place.def"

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
# Hardened tile
# ============================================================================
[[macro]]
name = "murre_tile"
lef  = "build/tile/views/murre_tile.lef"
lib  = { slow = "build/tile/views/murre_tile_ss.lib", typical = "build/tile/views/murre_tile_tt.lib", fast = "build/tile/views/murre_tile_ff.lib" }
