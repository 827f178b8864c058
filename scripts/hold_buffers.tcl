# ============================================================================
# hold_buffers.tcl
# Hold buffers of a routed level, by class and region
# ============================================================================
# Run through the flow's loader with FLOW_IN at a routed database and
# HOLD_SPEF at its parasitics. HOLD_OUT receives the table.

set ::clock_tree_built 1
source flow/load.tcl

read_spef $::env(HOLD_SPEF)
read_constraints
set_propagated_clock [all_clocks]
free_test_controls

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_hold {inst} {
    string match hold* [$inst getName]
}

# Tile copies, the row stages' fences, the foot band and the rest of the
# spine at the cluster; the tile is one region.
proc region_of {inst} {
    global flow_level foot_height dbu
    if {$flow_level ne "cluster"} {
        return tile
    }
    if {[[$inst getMaster] isBlock]} {
        return tile_copy
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return [$group getName]
    }
    lassign [$inst getLocation] x y
    expr {$y < $foot_height * $dbu ? "foot" : "spine"}
}

# Sinks behind a chain of hold buffers
proc chain_sinks {inst} {
    set sinks {}
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load]} {
            lappend sinks {*}[chain_sinks $load]
        } else {
            lappend sinks [$iterm getName]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks [$bterm getName]
    }
    return $sinks
}

# ============================================================================
# Class of each sink's hold path
# ============================================================================
# Scan hops end at a scan input, or at a tile copy's or the level's scan
# port. Port paths start or end at a port of the level. Crossing paths run
# between regions. The rest are functional.

proc sink_class {sink} {
    global block
    if {[$block findBTerm $sink] ne "NULL"} {
        set class [expr {[string match scan_out* $sink] ? "scan_hop" : "port"}]
        return [list $class port]
    }
    set path [lindex [find_timing_paths -through [sta::find_pin $sink] -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
        return [list untimed [pin_region $sink]]
    }
    set start [$path startpoint]
    set end [get_full_name [$path endpoint]]
    if {[regexp {/SI$} $end] || [regexp {(^|/)scan_(in|out)\[} $end] || [string match scan_in* [get_full_name $start]]} {
        return [list scan_hop [pin_region $end]]
    }
    if {[$start is_top_level_port] || [$block findBTerm $end] ne "NULL"} {
        return [list port port]
    }
    set start_region [pin_region [get_full_name $start]]
    set end_region [pin_region $end]
    if {$start_region ne $end_region} {
        return [list crossing "$start_region>$end_region"]
    }
    return [list functional $end_region]
}

proc pin_region {name} {
    global block
    if {[$block findBTerm $name] ne "NULL"} {
        return port
    }
    region_of [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
}

# ============================================================================
# Count
# ============================================================================

set count [dict create]
set total 0
set by_region [dict create]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    dict incr by_region [region_of $inst]
    set sinks [chain_sinks $inst]
    if {![llength $sinks]} {
        dict incr count "open -"
        continue
    }
    lassign [sink_class [lindex $sinks 0]] class where
    dict incr count "$class $where"
}

set handle [open $::env(HOLD_OUT) w]
puts $handle [format "%-14s %-28s %7s" class where buffers]
foreach key [lsort [dict keys $count]] {
    puts $handle [format "%-14s %-28s %7d" {*}$key [dict get $count $key]]
}
puts $handle [format "%-14s %-28s %7d" total - $total]
puts $handle ""
puts $handle [format "%-14s %7s" "standing in" buffers]
foreach region [lsort [dict keys $by_region]] {
    puts $handle [format "%-14s %7d" $region [dict get $by_region $region]]
}
close $handle
puts [exec cat $::env(HOLD_OUT)]
