# ============================================================================
# flow_unconstrained_endpoint.tcl
# Tile constraints that leave one output untimed
# ============================================================================

set design_sdc tests/cases/flow_unconstrained_endpoint.sdc
