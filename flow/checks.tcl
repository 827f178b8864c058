# ============================================================================
# checks.tcl
# Stage checks that stop the flow, and saving
# ============================================================================

# Every endpoint is timed. Unclocked registers and ports without delays
# stop the stage too.
proc check_constrained {report} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
    }
    set handle [open $report w]
    puts -nonewline $handle $text
    close $handle
    # Notes of the timer's own (bracketed codes) are kept in the report only.
    set findings [lsearch -all -inline -not -regexp [split $text \n] {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]|^\s*$}]
    # Behind the tree an input that drives nothing counts as an endpoint of
    # its own delay, which times no path, so it is no finding.
    set unloaded 0
    set kept {}
    foreach line $findings {
        set name [string trim $line]
        set bterm [[ord::get_db_block] findBTerm $name]
        if {[string match "  *" $line] && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
                && ([$bterm getNet] eq "NULL" || [[$bterm getNet] getITermCount] == 0)} {
            incr unloaded
            continue
        }
        lappend kept $line
    }
    if {$unloaded} {
        set findings [lsearch -all -inline -not -regexp $kept {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$}]
        if {[llength $findings] != [llength $kept] - 1} {
            set findings $kept
        }
    }
    if {[llength $findings]} {
        puts $text
        error "check_setup: the design has untimed parts (see $report)"
    }
}

# Macros lie inside the core, on the manufacturing grid, in the planned
# orientation, and apart from each other.
proc check_macros {planned} {
    set block [ord::get_db_block]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] ox oy
        if {$ox % $grid || $oy % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        if {[dict exists $planned $name] && [$inst getOrient] ne [dict get $planned $name]} {
            error "macro $name is [$inst getOrient], planned [dict get $planned $name]"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
}

# Every supply pin is on a net, and each supply net forms one grid. Cells
# reach the rails only once they are legal, so the grid alone is checked
# before that.
proc check_supplies {nets {legal 1}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
    foreach net $nets {
        set mode [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$mode} message]} {
            error "supply: the grid of $net is broken ($message)"
        }
    }
}

# Database and DEF of a stage.
proc save_stage {stem} {
    write_db  $stem.odb
    write_def $stem.def
}
