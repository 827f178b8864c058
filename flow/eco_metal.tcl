# ============================================================================
# eco_metal.tcl
# Metal-only ECO on the spare cells of a released layout
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl

set started [clock seconds]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set changes_file $::env(ECO_CHANGES)
set released     [expr {[info exists ::env(ECO_RELEASED)] ? $::env(ECO_RELEASED) : [file rootname $flow_in]}]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
    set box [$bterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# ============================================================================
# Placement of the release
# ============================================================================
# Every cell keeps its master, place and orientation. The reference is the
# released DEF, so that a database that differs from the release is caught
# as well as any move made here.

proc read_placement {def} {
    set placed {}
    set handle [open $def]
    set inside 0
    while {[gets $handle line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
        if {[string match "END COMPONENTS*" $line]} break
        if {!$inside} continue
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $line -> name master rest]} {
            set place {}
            regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} $rest -> x y orient
            if {[info exists x]} {
                set place [list $x $y $orient]
                unset x y orient
            }
            dict set placed $name [list $master $place]
        }
    }
    close $handle
    if {![dict size $placed]} { error "eco_metal: no components in $def" }
    return $placed
}

set orient_names {R0 N R90 W R180 S R270 E MY FN MX FS MYR90 FE MXR90 FW}

proc placement_faults {reference} {
    global block orient_names
    set faults {}
    set seen {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set seen $name 1
        if {![dict exists $reference $name]} {
            lappend faults "cell $name ([[$inst getMaster] getName]) was added"
            continue
        }
        lassign [dict get $reference $name] master place
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "cell $name was resized from $master to [[$inst getMaster] getName]"
        }
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            set now {}
        } else {
            lassign [$inst getLocation] x y
            set now [list $x $y [dict get $orient_names [$inst getOrient]]]
        }
        if {$now ne $place} {
            lappend faults "cell $name moved from ($place) to ($now)"
        }
    }
    dict for {name entry} $reference {
        if {![dict exists $seen $name]} { lappend faults "cell $name was removed" }
    }
    return $faults
}

proc check_placement_kept {reference when} {
    set faults [placement_faults $reference]
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 9] { puts "eco_metal: $fault" }
        error "eco_metal: [llength $faults] cells differ from the release $when, first: [lindex $faults 0]"
    }
}

set reference [read_placement $released.def]
check_placement_kept $reference "as read"

# ============================================================================
# Timing of the release
# ============================================================================

proc worst_slacks {} {
    global flow_corner
    set slacks {}
    foreach corner $flow_corner {
        set scene [sta::find_scene $corner]
        dict set slacks $corner setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        dict set slacks $corner hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    return $slacks
}

foreach corner $flow_corner {
    read_spef -corner $corner $released.spef
}
read_constraints
set_propagated_clock [all_clocks]
set before [worst_slacks]

# ============================================================================
# Change list
# ============================================================================

set new_nets {}
set gates    {}
set actions  {}
set handle [open $changes_file]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -- [lindex $line 0] {
        net     { lappend new_nets [lindex $line 1] }
        gate    { lappend gates [lrange $line 1 end] }
        connect { lappend actions [lrange $line 0 end] }
        port    { lappend actions [lrange $line 0 end] }
        default { error "eco_metal: $changes_file:$number: unknown action '[lindex $line 0]'" }
    }
}
close $handle
puts "eco_metal: [llength $gates] gates, [llength $new_nets] new nets, [llength $actions] reconnections"

# ============================================================================
# Routing set-up
# ============================================================================
# As at detailed routing. The saved database holds no guides, so the global
# route is made again before the incremental session opens.

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route
global_route -start_incremental

# ============================================================================
# Spares
# ============================================================================
# A spare is free while its inputs hang on its group's tie net and its
# output drives nothing.

set spare_pattern "^[string map {. \\.} $spare_prefix](g\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$"

proc tie_net_of {group} {
    global block spare_prefix
    set net [$block findNet ${spare_prefix}${group}_tie]
    if {$net eq "NULL"} { error "eco_metal: spare group $group has no tie net" }
    return $net
}

proc spare_is_free {inst group} {
    set tie [tie_net_of $group]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { return 0 }
        } elseif {$pin ne "CLK" && $net ne $tie} {
            return 0
        }
    }
    return 1
}

set free_spares {}
set tie_cells   {}
foreach inst [$block getInsts] {
    if {![regexp $spare_pattern [$inst getName] -> group kind]} continue
    if {$kind eq "tie"} {
        dict set tie_cells $group [inst_centre $inst]
        continue
    }
    if {[spare_is_free $inst $group]} {
        dict lappend free_spares $kind [list $inst $group [inst_centre $inst]]
    }
}
dict for {kind spares} $free_spares {
    puts "eco_metal: [llength $spares] free spares of kind $kind"
}

# ============================================================================
# Edits
# ============================================================================
# Spares, revision cells and tie nets are do-not-touch, which also bars
# their pins from a new connection. The mark is lifted for the edit alone.

set touched {}

proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_metal: no net $name" }
    return $net
}

proc nearest_tie {point} {
    global tie_cells
    set best {}
    dict for {group centre} $tie_cells {
        set d [distance $point $centre]
        if {$best eq {} || $d < [lindex $best 1]} { set best [list $group $d] }
    }
    return [tie_net_of [lindex $best 0]]
}

proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        touch $net
    }
    foreach object $held { $object setDoNotTouch 1 }
}

foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} { error "eco_metal: net $name exists already" }
    odb::dbNet_create $block $name
}

# Where each net's present pins lie: its driver, and the sinks that the
# change list moves onto it.
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [inst_centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        return [bterm_centre $bterm]
    }
    return {}
}

set sink_points {}
foreach action $actions {
    lassign $action verb owner pin from to
    if {$verb eq "port"} {
        lassign $action verb port from to
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "eco_metal: no port $port" }
        dict lappend sink_points $to [bterm_centre $bterm]
        continue
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} { error "eco_metal: no cell $owner" }
    dict lappend sink_points $to [inst_centre $inst]
}

# Each gate goes to the free spare of its kind nearest the pins that it
# will join. Gates are taken in the order of how many of those pins are
# known, since a gate between two new ones learns its place from them.
set placed_at {}
set chosen    {}
set pending   [lmap gate $gates { lindex $gate 0 }]
array set gate_of {}
foreach gate $gates { set gate_of([lindex $gate 0]) $gate }

proc gate_points {gate} {
    global placed_at sink_points gate_of block
    lassign $gate id kind inputs outputs
    set points {}
    foreach {pin net} $inputs {
        if {$net eq "@tie"} continue
        if {[dict exists $placed_at $net]} {
            lappend points [dict get $placed_at $net]
        } elseif {[set object [$block findNet $net]] ne "NULL" && [set point [driver_point $object]] ne {}} {
            lappend points $point
        }
    }
    foreach {pin net} $outputs {
        if {[dict exists $sink_points $net]} { lappend points {*}[dict get $sink_points $net] }
        foreach other [array names gate_of] {
            lassign $gate_of($other) other_id other_kind other_inputs
            if {[dict exists $placed_at "gate:$other_id"] && [lsearch -exact $other_inputs $net] >= 0} {
                lappend points [dict get $placed_at "gate:$other_id"]
            }
        }
    }
    return $points
}

while {[llength $pending]} {
    set pick {}
    foreach id $pending {
        set points [gate_points $gate_of($id)]
        if {$pick eq {} || [llength $points] > [llength [lindex $pick 1]]} { set pick [list $id $points] }
    }
    lassign $pick id points
    if {![llength $points]} { error "eco_metal: gates [join $pending {, }] join no pin of the layout" }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set centroid [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    set kind [lindex $gate_of($id) 1]
    if {![dict exists $free_spares $kind] || ![llength [dict get $free_spares $kind]]} {
        error "eco_metal: no free spare of kind $kind for gate $id"
    }
    set best -1
    set index 0
    foreach spare [dict get $free_spares $kind] {
        set d [distance $centroid [lindex $spare 2]]
        if {$best < 0 || $d < $best_distance} { set best $index; set best_distance $d }
        incr index
    }
    set spare [lindex [dict get $free_spares $kind] $best]
    dict set free_spares $kind [lreplace [dict get $free_spares $kind] $best $best]
    dict set chosen $id [list [lindex $spare 0] [lindex $spare 1] $centroid $best_distance [llength $points]]
    dict set placed_at "gate:$id" [lindex $spare 2]
    foreach {pin net} [lindex $gate_of($id) 3] { dict set placed_at $net [lindex $spare 2] }
    set pending [lsearch -all -inline -not -exact $pending $id]
}

foreach gate $gates {
    lassign $gate id kind inputs outputs
    lassign [dict get $chosen $id] inst group
    set tie [tie_net_of $group]
    foreach {pin net} [concat $inputs $outputs] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco_metal: spare [$inst getName] has no pin $pin" }
        if {$net eq "@tie"} {
            if {[$iterm getNet] ne $tie} { error "eco_metal: [$inst getName]/$pin is off its tie net" }
            continue
        }
        reconnect $iterm [find_net $net]
    }
    touch $tie
}

foreach action $actions {
    if {[lindex $action 0] eq "port"} {
        lassign $action verb port from to
        set bterm [$block findBTerm $port]
        set old [$bterm getNet]
        if {$old eq "NULL" || [$old getName] ne $from} {
            error "eco_metal: port $port is not on $from"
        }
        set net [expr {$to eq "@tie" ? [nearest_tie [bterm_centre $bterm]] : [find_net $to]}]
        $bterm disconnect
        $bterm connect $net
        touch $old
        touch $net
        continue
    }
    lassign $action verb owner pin from to
    set inst [$block findInst $owner]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_metal: cell $owner has no pin $pin" }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$old_name ne $from} {
        error "eco_metal: $owner/$pin is on $old_name, the change list expects $from"
    }
    if {$to eq "-"} {
        reconnect $iterm NULL
    } elseif {$to eq "@tie"} {
        reconnect $iterm [nearest_tie [inst_centre $inst]]
    } else {
        reconnect $iterm [find_net $to]
    }
}

foreach name $new_nets {
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        error "eco_metal: new net $name joins fewer than two pins"
    }
}
check_placement_kept $reference "after the edits"

# ============================================================================
# Route
# ============================================================================
# The touched nets lose their wires and are routed again from fresh guides.
# The router loads the other wires as they are. detailed_route can stop on
# DRT-1231 with a pin of an untouched net that it cannot reach: that net
# loses its wires too and the route is run again. Antennas are cured by
# bridges alone, since a diode would be a new cell.

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_metal: [dict size $touched] nets routed again"
global_route -end_incremental

set rerouted [dict keys $touched]
set access_retries {}
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $report_dir/eco_metal_drc.rpt -droute_end_iter $route_iterations \
            -droute_time_limit $route_time_limit -bridge_antennas -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* "$message $log"] || ![llength $pins] || $attempt > 3} {
        error "eco_metal: detailed_route failed: $message"
    }
    global_route -start_incremental
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco_metal: DRT-1231 names $pin, which is on no net"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend access_retries [$net getName]
        lappend rerouted [$net getName]
    }
    puts "eco_metal: DRT-1231 on [llength $pins] pins, their nets routed again"
    global_route -end_incremental
}

detailed_route -check_only -output_drc $report_dir/eco_metal_drc_final.rpt
set handle [open $report_dir/eco_metal_drc_final.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $report_dir/eco_metal_antennas.rpt]
check_supplies {VDD VSS}
check_placement_kept $reference "after routing"
if {$violations} {
    error "eco_metal: $violations routing violations after the route (see $report_dir/eco_metal_drc_final.rpt)"
}

save_stage $flow_out

# ============================================================================
# Wires, extraction and timing
# ============================================================================

set wires_report $report_dir/eco_metal_wires.rpt
exec python3 scripts/eco_changes.py wires $released.def $flow_out.def --out $wires_report

extract_routed $flow_out.def $flow_out.spef
foreach corner $flow_corner {
    read_spef -corner $corner $flow_out.spef
}
read_constraints
set_propagated_clock [all_clocks]
set after [worst_slacks]

# ============================================================================
# Report
# ============================================================================

set report [open $report_dir/eco_metal.rpt w]
puts $report "change list $changes_file"
puts $report "release     $released"
puts $report ""
set handle [open $changes_file]
puts -nonewline $report [read $handle]
close $handle
puts $report ""
puts $report [format "%-6s %-8s %-28s %-18s %10s %6s" gate kind spare "centroid (um)" "distance" pins]
foreach gate $gates {
    lassign $gate id kind
    lassign [dict get $chosen $id] inst group centroid spread count
    puts $report [format "%-6s %-8s %-28s %-18s %7.2f um %6d" $id $kind [$inst getName] \
        [format "%.2f %.2f" {*}$centroid] $spread $count]
}
puts $report ""
puts $report "nets routed again [llength [lsort -unique $rerouted]]"
foreach name [lsort -unique $rerouted] {
    puts $report "  $name"
}
if {[llength $access_retries]} {
    puts $report "nets routed again after DRT-1231: [join [lsort -unique $access_retries] { }]"
}
puts $report "routing violations $violations"
puts $report "antenna violations $antennas"
puts $report ""
set handle [open $wires_report]
puts -nonewline $report [read $handle]
close $handle
puts $report ""
puts $report [format "%-8s %-6s %10s %10s %10s" corner check before after change]
foreach corner $flow_corner {
    foreach check {setup hold} {
        set old [dict get $before $corner $check]
        set new [dict get $after $corner $check]
        puts $report [format "%-8s %-6s %7.2f ps %7.2f ps %7.2f ps" $corner $check $old $new [expr {$new - $old}]]
    }
}
puts $report ""
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
puts [exec cat $report_dir/eco_metal.rpt]
