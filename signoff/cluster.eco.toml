# ============================================================================
# cluster.eco.toml
# Sign-off configuration of a metal-only ECO of the cluster
# ============================================================================
# The cluster's revision case of eco.mk, with the tile of the same case: its
# views, its GDS and its own whole run.
include = ["signoff/cluster.limits.toml", "signoff/cluster.power.toml", "signoff/cluster.common.toml"]
name    = "cluster"
design  = "build/eco/cluster-$case/murre_cluster.json"

[vars]
case        = "revision"
tile_views  = "build/eco/tile-$case/handoff"
tile_gds    = "build/eco/tile-$case/handoff/murre_tile.gds"
tile_report = "build/signoff-runs/tile-eco-$case/report.json"

[files]
synth = "build/eco/cluster-$case/1_synth.v"
def   = "build/eco/cluster-$case/12_final.def"
gds   = "build/eco/cluster-$case/murre_cluster.gds"

# ============================================================================
# Frozen
# ============================================================================
[frozen]
start  = "build/cluster/12_final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "outline"]
reason = "a metal-only change: the released cells, places, clock tree, pins and outline stay, and only wires and vias change"
