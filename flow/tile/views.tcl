# ============================================================================
# views.tcl
# Tile timing view for one corner
# ============================================================================
# One corner a session, or the view takes the slow clock-to-output. The
# ports' driving cells are left out of the view, which would otherwise count
# the driver of the clock port into every arc.

set ::env(SDC_NO_DRIVERS) 1
source flow/load.tcl

estimate_parasitics -placement

file mkdir [file dirname $flow_out]
write_timing_model -library_name murre_tile_$flow_corner -cell_name $design_top $flow_out.lib
