# ============================================================================
# abstract.tcl
# Tile abstract for the cluster, from the floorplan
# ============================================================================
# Pins, supply straps on M6 and the blocked layers are known once the grid
# is in, so the cluster can start before the tile is placed.

source flow/load.tcl

file mkdir [file dirname $flow_out]
write_abstract_lef -bloat_occupied_layers $flow_out.lef
