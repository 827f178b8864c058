# ============================================================================
# report.tcl
# Timing, area and threshold mix after placement
# ============================================================================
# Ideal clocks with the flow's clock plan, SS libraries, placement parasitics.
# Derates and uncertainty come from the constraints.

source flow/load.tcl

estimate_parasitics -placement

set report $report_dir/timing_place.rpt
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

proc section {title} {
    global report
    set handle [open $report a]
    puts $handle "\n[string repeat = 78]\n$title\n[string repeat = 78]"
    close $handle
}

close [open $report w]

# ============================================================================
# Summary
# ============================================================================

section "Summary (SS, func, placement parasitics)"
report_wns              >> $report
report_tns              >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

set cells 0
set by_vt {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
        if {[string match TAPCELL* [$master getName]]} continue
        dict incr by_vt $vt
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set handle [open $report a]
puts $handle [format "%-22s %10.1f um2" "core" $core_area]
puts $handle [format "%-22s %10.1f um2" "cells and taps" $cell_area]
puts $handle [format "%-22s %10.1f um2" "macros" $macro_area]
puts $handle [format "%-22s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $handle [format "%-22s %10d" "cells without taps" $cells]
dict for {vt count} $by_vt {
    puts $handle [format "%-22s %10d %6.1f %%" "  flavour $vt" $count [expr {100.0 * $count / $cells}]]
}
close $handle

# ============================================================================
# Worst paths
# ============================================================================

section "Worst setup paths"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
section "Worst hold paths (ideal clocks, for reference)"
report_checks -path_delay min -group_path_count 5 >> $report

# ============================================================================
# Structural paths
# ============================================================================
# Each entry of report_paths names a group, its start pins and its end pins.
# A pin pattern is INSTANCE/PIN, or @MASTER/PIN for every instance of a
# master. An empty list takes every start or every end.

proc match_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        set cut [string last / $pattern]
        set owner [string range $pattern 0 [expr {$cut - 1}]]
        set pin_pattern [string range $pattern [expr {$cut + 1}] end]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string index $owner 0] eq "@"} {
                if {![string match [string range $owner 1 end] [[$inst getMaster] getName]]} continue
            } elseif {![string match $owner [$inst getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[string match $pin_pattern [[$iterm getMTerm] getName]]} {
                    lappend pins [sta::find_pin [$iterm getName]]
                }
            }
        }
    }
    return $pins
}

foreach {group from to} $report_paths {
    set args {}
    set ends 20
    foreach {option patterns} [list -from $from -to $to] {
        if {![llength $patterns]} continue
        set pins [match_pins $patterns]
        if {![llength $pins]} {
            error "report: $group matches no pin of $patterns"
        }
        lappend args $option $pins
        if {$option eq "-to"} { set ends [llength $pins] }
    }
    if {![llength $args]} {
        error "report: $group names neither start nor end pins"
    }
    section "$group: worst path to each end (up to $ends ends)"
    report_checks -path_delay max {*}$args -group_path_count $ends \
        -endpoint_path_count 1 -format end >> $report
    section "$group: worst paths in full"
    report_checks -path_delay max {*}$args -group_path_count 2 \
        -endpoint_path_count 1 -fields {slew cap fanout} >> $report
}
