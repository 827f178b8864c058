# ============================================================================
# handoff.tcl
# Tile timing view of the routed layout, one corner
# ============================================================================
# One corner a session, or the view takes the slow clock-to-output. The
# ports' driving cells are left out, which would otherwise count the clock
# port's driver into every arc.

set ::clock_tree_built 1
set ::env(SDC_NO_DRIVERS) 1
source flow/load.tcl

set_propagated_clock [all_clocks]

read_spef [file rootname $flow_in].spef

file mkdir [file dirname $flow_out]
write_timing_model -library_name murre_tile_$flow_corner -cell_name $design_top $flow_out.lib

# Tables held to the full timer
source flow/view_bound.tcl
bound_timing_view $flow_out.lib
