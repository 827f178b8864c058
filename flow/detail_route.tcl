# ============================================================================
# detail_route.tcl
# Detailed routing, fill and wiring checks
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl

set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# The saved database holds no guides, so the global route is made again,
# exactly as in the stage before.
global_route -congestion_report_file $report_dir/congestion_route.rpt

# A run that stalls stops at the time limit with its violations left, and
# the count below stops the stage.
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations \
    -droute_time_limit $route_time_limit -verbose 1

set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "detail_route: $antennas antenna violations"

# ============================================================================
# Fill
# ============================================================================
# Every gap in every row gets a filler. The taps stay where they are.

filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}

detailed_route -check_only -output_drc $report_dir/route_drc_filled.rpt
set handle [open $report_dir/route_drc_filled.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "detail_route: $violations routing violations after fill"

save_stage $flow_out
