# ============================================================================
# tile.eco.toml
# Sign-off configuration of a metal-only ECO of the tile
# ============================================================================
# A case of eco.mk (-D case=revision or case=spare): the changed RTL's copy,
# its synthesized netlist for equiv, and the layout that the metal stage
# made from the released one. It takes the level's name, so that the record
# check holds its main figures within 2% of the release's.
include = ["signoff/tile.limits.toml", "signoff/tile.$placement.toml", "signoff/tile.common.toml"]
name    = "tile"
design  = "build/eco/tile-$case/murre_tile.json"

[vars]
placement = "r0"
case      = "revision"

[files]
synth = "build/eco/tile-$case/1_synth.v"
def   = "build/eco/tile-$case/12_final.def"
gds   = "build/eco/tile-$case/handoff/murre_tile.gds"

# ============================================================================
# Frozen
# ============================================================================
[frozen]
start  = "build/tile/12_final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "outline"]
reason = "a metal-only change: the released cells, places, clock tree, pins and outline stay, and only wires and vias change"
