# ============================================================================
# detail_place.tcl
# Repair and legal placement
# ============================================================================

source flow/load.tcl
source flow/checks.tcl

estimate_parasitics -placement

# Repair leaves the nets of ports under case analysis unbuffered, so the
# test controls are set free while the design is repaired, and the scan
# enable gets its buffer tree.
free_test_controls
repair_design -slew_margin $repair_slew_margin
hold_test_controls

# Where the level asks for it, the scan enable's buffer tree stands as built
# here. Later setup repairs take buffers out of nets that case analysis holds
# constant, and in the cluster that left 21 scan enable pins at twice the
# slew limit.
set kept 0
foreach port $keep_enable_trees {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    for {set at 0} {$at < [llength $nets]} {incr at} {
        foreach iterm [[lindex $nets $at] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            $inst setDoNotTouch 1
            incr kept
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
}
puts "detail_place: $kept buffers of enable trees kept"

repair_timing -setup -setup_margin $repair_setup_margin

# Cells that the repairs added inside a fenced region join its group, so
# that legalization keeps them where the repair put them.
set block  [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} continue
    foreach box [$region getBoundaries] {
        lappend fences [list [lindex $groups 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set adopted 0
foreach inst [$block getInsts] {
    if {![llength $fences] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach fence $fences {
        lassign $fence group x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            incr adopted
            break
        }
    }
}
puts "detail_place: $adopted new cells joined a fenced group"

detailed_placement
improve_placement
check_placement

global_connect
check_supplies {VDD VSS}
check_constrained $report_dir/detail_place_check_setup.rpt

save_stage $flow_out
write_verilog $flow_out.v
