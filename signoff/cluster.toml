# ============================================================================
# cluster.toml
# Sign-off configuration of the cluster top
# ============================================================================
include = ["signoff/cluster.limits.toml", "signoff/cluster.power.toml", "signoff/cluster.common.toml"]
design  = "designs/murre_cluster.json"

# The tile's views: the routed hand-off, or the placed tile's for an early
# run (-D tile_views=build/tile/views), its GDS and its own whole run
[vars]
tile_views  = "build/tile/handoff"
tile_gds    = "build/tile/handoff/murre_tile.gds"
tile_report = "build/signoff-runs/tile-full/report.json"

[files]
synth = "build/cluster/1_synth.v"
def   = "build/cluster/12_final.def"
gds   = "build/cluster/murre_cluster.gds"
