# ============================================================================
# global_place.tcl
# Global placement
# ============================================================================

source flow/load.tcl
source flow/checks.tcl

# Timing-driven placement adds buffers, which join no placement group and
# are kept out of fenced regions. Levels with fences therefore place by wire
# length alone and repair in the detailed placement stage.
set driven [expr {$place_timing_driven ? {-timing_driven} : {}}]
global_placement {*}$driven -density $place_density -random_seed $place_seed

# Moves of the level's own, ahead of chain stitching and legalization
# The revision bits' tie cells stand beside their loads (flow/spares.tcl)
source flow/spares.tcl
place_revision_cells $report_dir/revision_cells.rpt

foreach script $global_place_scripts {
    source $script
}

global_connect
check_supplies {VDD VSS} 0
check_constrained $report_dir/global_place_check_setup.rpt

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > $report_dir/global_place_timing.rpt
report_wns > $report_dir/global_place_wns.rpt
report_tns >> $report_dir/global_place_wns.rpt

save_stage $flow_out
