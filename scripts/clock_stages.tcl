# ============================================================================
# clock_stages.tcl
# Delay and slew of each repeater of the cluster's clock trunk
# ============================================================================
# Run through the flow's loader with one corner. STAGES_PARASITICS is a
# SPEF file, or "estimate" for the global route's estimate on FLOW_IN.
# STAGES_OUT receives one line a repeater, in ps at the late derate:
# arrival and slew at its input, delay to its output and slew there.

source scripts/timing_session.tcl

set source $::env(STAGES_PARASITICS)
read_parasitics $source

set block [ord::get_db_block]
set pattern {^clk_(trunk|branch|row_tap|tile_tap|foot_chain|foot_tap)}
set repeaters [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[regexp $pattern [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $repeaters]} {
    error "clock_stages: no repeater matches $pattern"
}

set handle [open $::env(STAGES_OUT) w]
puts $handle "# parasitics $source"
puts $handle [format "%-20s %8s %8s %8s %8s %8s %8s" repeater "x um" "y um" arrival "in slew" delay "out slew"]
foreach name $repeaters {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set in  [get_pins $name/A]
    set out [get_pins $name/Y]
    set at_in  [get_property $in arrival_max_rise]
    set at_out [get_property $out arrival_max_rise]
    if {$at_in eq "" || $at_out eq ""} {
        error "clock_stages: $name has no clock arrival"
    }
    puts $handle [format "%-20s %8.2f %8.2f %8.1f %8.1f %8.1f %8.1f" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        $at_in [get_property $in slew_max_rise] [expr {$at_out - $at_in}] [get_property $out slew_max_rise]]
}
puts $handle "# end [llength $repeaters]"
close $handle
