# ============================================================================
# flow_unmatched_constraint.tcl
# Tile constraints that name a missing port
# ============================================================================

set design_sdc tests/cases/flow_unmatched_constraint.sdc
