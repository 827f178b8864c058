# ============================================================================
# global_route.tcl
# Global routing and repair on its parasitics
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl
source flow/repair.tcl

set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# A route that ends with overflow stops the stage.
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing

# ============================================================================
# Repair
# ============================================================================
# As behind the tree, hold is repaired with the test controls free.

global_route -start_incremental
foreach script $global_route_scripts {
    source $script
}
repair_stage $repair_route_setup $repair_route_hold [expr {[info exists repair_route_options] ? $repair_route_options : {}}]
legalize
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

global_connect
check_supplies {VDD VSS}

# ============================================================================
# Reports
# ============================================================================

set report $report_dir/global_route.rpt
close [open $report w]
foreach corner $flow_corner {
    puts "global_route: $corner"
    report_checks -path_delay max -scene $corner -format end -group_path_count 1 >> $report
    report_checks -path_delay min -scene $corner -format end -group_path_count 1 >> $report
}
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $report_dir/global_route_hold.rpt

check_constrained $report_dir/global_route_check_setup.rpt
save_stage $flow_out
