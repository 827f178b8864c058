# ============================================================================
# eco.tcl
# Timing repair on the routed and extracted layout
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

set block [ord::get_db_block]

# Each corner reads the extraction on its own, or the fast corner's hold
# drifts from sign-off's by a few ps.
proc extract_corners {spef} {
    global flow_corner flow_out
    extract_routed $flow_out.def $spef
    foreach corner $flow_corner {
        read_spef -corner $corner $spef
    }
    read_constraints
    set_propagated_clock [all_clocks]
}

# Worst setup at the slow corner, worst hold at every corner with the test
# controls free, and the count of slew and load violations.
proc eco_misses {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    free_test_controls
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    hold_test_controls
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    return [list $setup $hold $limits]
}

# A driver with no stronger cell of its kind is moved beside its one load,
# so the long wire is driven by the cell ahead of it. The kit's hold buffers
# differ in delay only, and one that hold repair placed at the far end of a
# long net breaks the slew limit there.
proc move_to_load {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach member [[$iterm getNet] getITerms] {
            if {[$member isInputSignal]} {
                lappend loads [$member getInst]
            }
        }
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[llength $loads] != 1} {
        error "eco: no stronger cell for $name ($master), and [llength $loads] loads"
    }
    $inst setLocation {*}[[lindex $loads 0] getLocation]
    puts "eco: $name ($master) moved to its load [[lindex $loads 0] getName]"
}

# Each net that breaks a slew or load limit gets the next drive strength of
# its driver's kind and flavour.
proc upsize_limit_drivers {} {
    global block layout_dont_use
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $text] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} continue
        foreach member [[$iterm getNet] getITerms] {
            if {[$member isOutputSignal]} {
                dict set drivers [[$member getInst] getName] [$member getInst]
            }
        }
    }
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> kind drive fast flavour]} {
            move_to_load $inst
            continue
        }
        set stronger {}
        foreach candidate [get_lib_cells ${kind}*$flavour] {
            set cell [get_name $candidate]
            if {![regexp "^[string map {. \\.} $kind](\[0-9\]+)f?$flavour\$" $cell -> size]} continue
            if {$size <= $drive} continue
            foreach pattern $layout_dont_use {
                if {[string match $pattern $cell]} { set size 0 }
            }
            if {$size && ($stronger eq "" || $size < [lindex $stronger 0])} {
                set stronger [list $size $cell]
            }
        }
        if {$stronger eq ""} {
            move_to_load $inst
            continue
        }
        replace_cell $name [lindex $stronger 1]
        puts "eco: $name from $master to [lindex $stronger 1]"
    }
}

# The layout is saved and its markers counted ahead of every extraction,
# which reads the saved DEF.
proc save_routed {} {
    global flow_out report_dir
    save_stage $flow_out
    detailed_route -check_only -output_drc $report_dir/eco_drc_final.rpt
    set handle [open $report_dir/eco_drc_final.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
    puts "eco: $violations routing violations"
}

check_placement
check_supplies {VDD VSS}
save_routed
extract_corners $flow_out.spef
lassign [eco_misses] setup hold limits
puts [format "eco: before, setup %.2f ps, hold %.2f ps, %d limit violations" $setup $hold $limits]

# ============================================================================
# Repair
# ============================================================================
# Unchanged cells are locked while the new and resized ones are legalized.
# Nets whose pins were added, moved or joined lose their wires and are
# routed again from fresh guides.

set rounds 0
while {($setup < $eco_setup_margin || $hold < $eco_hold_margin || $limits) && $rounds < $eco_rounds} {
    incr rounds
    remove_fillers
    global_route
    global_route -start_incremental

    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }
    set pins {}
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }

    # Only what misses is repaired. A round of the whole repair on the
    # extracted cluster buffered 186 long nets again for two slew misses and
    # lost 470 ps of setup on the up-bus, so a slew or load miss takes a
    # stronger driver of the same kind instead.
    if {$limits} {
        upsize_limit_drivers
    }
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_hold $eco_hold_margin

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getMaster] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # A removed buffer joins two nets, so a net whose pins differ from before
    # is routed again too.
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set now [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
        if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne $now} {
            dict set touched [$net getName] $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $rounds, [dict size $touched] nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations \
        -droute_time_limit $route_time_limit -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement
    check_supplies {VDD VSS}
    save_routed

    extract_corners $flow_out.spef
    lassign [eco_misses] setup hold limits
    puts [format "eco: round %d, setup %.2f ps, hold %.2f ps, %d limit violations" $rounds $setup $hold $limits]
}

check_constrained $report_dir/eco_check_setup.rpt
