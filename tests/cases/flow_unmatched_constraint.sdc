# ============================================================================
# flow_unmatched_constraint.sdc
# Tile constraints with an exception on a missing port
# ============================================================================

source constraints/tile.sdc

# The port does not exist, so the floorplan stage must stop here.
set_false_path -to [get_ports no_such_port]
