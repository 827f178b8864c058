# ============================================================================
# final.tcl
# Extraction, netlist and final reports
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# An inner net may carry the name of a port that it does not reach, which a
# flat reading of the DEF takes for the port itself. The new name has no
# brackets, which parasitics readers take for a bus.
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
    set new [string trim [regsub -all {[^A-Za-z0-9]+} [$net getName] _] _]_inner
    while {[$block findNet $new] ne "NULL"} {
        append new _
    }
    puts "final: net [$net getName] renamed $new, the port's net is [[$bterm getNet] getName]"
    $net rename $new
}

# The database and DEF are written ahead of the extraction.
save_stage $flow_out
write_verilog $flow_out.v

extract_routed $flow_out.def $flow_out.spef
foreach corner $flow_corner {
    read_spef -corner $corner $flow_out.spef
}
read_constraints
set_propagated_clock [all_clocks]

set report $report_dir/final.rpt
set handle [open $report w]

proc line {name value} {
    global handle
    puts $handle [format "%-34s %s" $name $value]
}

# ============================================================================
# Timing
# ============================================================================

foreach corner $flow_corner {
    line "setup WNS $corner" [format "%.2f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
    line "setup TNS $corner" [format "%.2f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]]
    line "hold worst $corner" [format "%.2f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
free_test_controls
foreach corner $flow_corner {
    line "hold worst $corner, scan free" [format "%.2f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
hold_test_controls
line "slew violations" [sta::max_slew_violation_count]
line "capacitance violations" [sta::max_capacitance_violation_count]
line "fanout violations" [sta::max_fanout_violation_count]

# ============================================================================
# Clock tree
# ============================================================================
# Flops alone, as the port budgets count them. The next level balances
# against the mean arrival behind the clock pin's loads. The arrival there
# holds the delay of the port's driving cell, about 30 ps at SS, which the
# next level's own tap replaces.

proc load_arrival {port corner} {
    global block
    set times {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins [$iterm getName]]]
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "final: no rising arrival at [$iterm getName] in $corner"
        }
        lappend times [expr {($early + $late) / 2}]
    }
    if {![llength $times]} { error "final: port $port drives no load" }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set published [open $report_dir/clock_insertion.tcl w]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times {}
        dict for {pin time} $pins {
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { lappend times $time }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        line "$clock insertion $corner" [format "%.1f ps (%.1f to %.1f)" $mean $low $high]
        line "$clock skew at flops $corner" [format "%.1f ps" [expr {$high - $low}]]
        if {$clock eq $clock_port} {
            set behind [expr {$mean - [load_arrival $clock_port $corner]}]
            line "$clock insertion behind the pin $corner" [format "%.1f ps" $behind]
            puts $published [format "set clock_insertion(%s) %.1f" $corner $behind]
        }
    }
}
close $published

# ============================================================================
# Area and routing
# ============================================================================

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
line "core area" [format "%.1f um2" $core_area]
line "cell area (taps in, fill out)" [format "%.1f um2" $cell_area]
line "macro area" [format "%.1f um2" $macro_area]
line "utilization" [format "%.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
line "cells (no taps or fill)" $cells
line "SLVT share" [format "%.1f %%" [expr {100.0 * $slvt / $cells}]]

detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set drc [open $report_dir/final_drc.rpt]
line "routing violations" [regexp -all -line {^violation type} [read $drc]]
close $drc
line "antenna violations" [check_antennas -report_file $report_dir/final_antennas.rpt]
close $handle
puts [exec cat $report]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $report_dir/final_hold.rpt
report_clock_skew > $report_dir/final_skew.rpt
