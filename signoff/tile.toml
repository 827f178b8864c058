# ============================================================================
# tile.toml
# Sign-off configuration of the hardened tile
# ============================================================================
include = ["signoff/tile.limits.toml", "signoff/tile.$placement.toml", "signoff/tile.common.toml"]
design  = "designs/murre_tile.json"

# The tile is fed where the cluster's M7 straps cross its M6 straps, which
# differs between the R0 and the mirrored MY placement (-D placement=my).
[vars]
placement = "r0"

[files]
synth = "build/tile/1_synth.v"
def   = "build/tile/12_final.def"
gds   = "build/tile/handoff/murre_tile.gds"
