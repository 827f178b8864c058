# ============================================================================
# handoff.tcl
# Cluster timing view of the routed layout, one corner
# ============================================================================
# One corner a session, or the fast view takes the slow delays. The ports'
# driving cells are left out, so that the chip's own drivers are not
# counted twice. Each tile is its timing view of the same corner.

set ::clock_tree_built 1
set ::env(SDC_NO_DRIVERS) 1
source flow/load.tcl

set_propagated_clock [all_clocks]
read_spef [file rootname $flow_in].spef

file mkdir [file dirname $flow_out]
write_timing_model -library_name murre_cluster_$flow_corner -cell_name $design_top $flow_out.lib

# Tables held to the full timer
source flow/view_bound.tcl
bound_timing_view $flow_out.lib
