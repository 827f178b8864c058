# ============================================================================
# spares.tcl
# Spare cell groups, placed by query at the floorplan
# ============================================================================
# Sourced by each level's floorplan after the taps. The level's settings give
# spare_kinds (master stem and count of each kind in a group), spare_pitch
# (the grid that seeds the groups), spare_reach (the distance from any
# placeable point to its nearest group) and spare_regions (the parts of the
# core that may hold logic: "core", "fences" or "foot").
#
# The script finds the placeable area by query: the rows, less the macros
# with their halos, the placement blockages and the row gaps that the
# floorplan cut away. It samples that area, seeds one group at the sample
# nearest each grid point, drops every group that the others can stand in
# for, and stops if any sample lies beyond spare_reach of the nearest group.
# Each group is a run of cells on legal sites, one tie-low cell included,
# which ties every input of the group but the flops' clocks. The flops'
# clocks join the clock net, so that the tree reaches them and a later change
# in metal keeps its sinks. Every spare is FIXED; the gates, ties and tie
# nets are marked do-not-touch here, the flops once the tree is built
# (hold_spare_flops), since the tree builder refuses do-not-touch sinks.

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

proc spare_um {value} {
    expr {double($value) / $::spare_dbu}
}

# Boxes in microns that no spare may touch: macros with their halos, and the
# placement blockages.
proc spare_blocked_boxes {} {
    global spare_block macro_halo
    lassign $macro_halo hx hy
    set boxes {}
    foreach inst [$spare_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set b [$inst getBBox]
        lappend boxes [list [expr {[spare_um [$b xMin]] - $hx}] [expr {[spare_um [$b yMin]] - $hy}] \
                           [expr {[spare_um [$b xMax]] + $hx}] [expr {[spare_um [$b yMax]] + $hy}]]
    }
    foreach blockage [$spare_block getBlockages] {
        set b [$blockage getBBox]
        lappend boxes [list [spare_um [$b xMin]] [spare_um [$b yMin]] [spare_um [$b xMax]] [spare_um [$b yMax]]]
    }
    return $boxes
}

# The boxes of the regions that the level names, in microns
proc spare_region_boxes {} {
    global spare_block spare_regions
    set boxes {}
    foreach region $spare_regions {
        switch -- $region {
            core {
                set b [$spare_block getCoreArea]
                lappend boxes [list [spare_um [$b xMin]] [spare_um [$b yMin]] [spare_um [$b xMax]] [spare_um [$b yMax]]]
            }
            fences {
                foreach fence [$spare_block getRegions] {
                    foreach b [$fence getBoundaries] {
                        lappend boxes [list [spare_um [$b xMin]] [spare_um [$b yMin]] [spare_um [$b xMax]] [spare_um [$b yMax]]]
                    }
                }
            }
            foot {
                set b [$spare_block getCoreArea]
                lappend boxes [list [spare_um [$b xMin]] [spare_um [$b yMin]] [spare_um [$b xMax]] $::foot_height]
            }
            default {
                error "spares: unknown region $region"
            }
        }
    }
    if {![llength $boxes]} {
        error "spares: the regions $spare_regions hold no box"
    }
    return $boxes
}

proc spare_inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Placeable samples: the middle of every spare_sample_rows-th row, each
# micron along it, inside the regions and outside the blocked boxes. The
# samples stand 1 um apart along a row and spare_sample_rows rows apart, so
# the reach is met by any point within half that spacing of a sample.
proc spare_samples {regions blocked} {
    global spare_block spare_sample_rows
    set samples {}
    foreach row [$spare_block getRows] {
        set b [$row getBBox]
        if {round([spare_um [$b yMin]] / $::row_height) % $spare_sample_rows} continue
        set y [expr {([spare_um [$b yMin]] + [spare_um [$b yMax]]) / 2.0}]
        for {set x [expr {[spare_um [$b xMin]] + 0.5}]} {$x < [spare_um [$b xMax]]} {set x [expr {$x + 1.0}]} {
            if {[spare_inside $x $y $regions] && ![spare_inside $x $y $blocked]} {
                lappend samples [list $x $y]
            }
        }
    }
    return $samples
}

# A seed needs room for its group, which stacks in four rows: the row clear
# from 0.5 um before it to 2.5 um after it.
proc spare_roomy {sample regions blocked} {
    lassign $sample x y
    for {set dx -0.5} {$dx <= 2.5} {set dx [expr {$dx + 0.5}]} {
        if {![spare_inside [expr {$x + $dx}] $y $regions] || [spare_inside [expr {$x + $dx}] $y $blocked]} { return 0 }
    }
    return 1
}

proc spare_distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# One seed for each grid cell that holds a sample with room for a group: of
# those, the one nearest the cell's centre.
proc spare_seeds {samples pitch regions blocked} {
    set best {}
    foreach sample $samples {
        if {![spare_roomy $sample $regions $blocked]} continue
        lassign $sample x y
        set gx [expr {int(floor($x / $pitch))}]
        set gy [expr {int(floor($y / $pitch))}]
        set point [list [expr {($gx + 0.5) * $pitch}] [expr {($gy + 0.5) * $pitch}]]
        set d [spare_distance $sample $point]
        if {![dict exists $best "$gx $gy"] || $d < [lindex [dict get $best "$gx $gy"] 0]} {
            dict set best "$gx $gy" [list $d $sample]
        }
    }
    set seeds {}
    foreach key [lsort -dictionary [dict keys $best]] {
        lappend seeds [lindex [dict get $best $key] 1]
    }
    return $seeds
}

# Nearest seed distance of each sample, over the seeds whose flag is set
proc spare_cover {samples seeds} {
    set worst 0.0
    foreach sample $samples {
        set near 1e9
        foreach seed $seeds {
            set d [spare_distance $sample $seed]
            if {$d < $near} { set near $d }
        }
        if {$near > $worst} { set worst $near }
    }
    return $worst
}

# Adds seeds until every sample is within reach: each time, the sample with
# room that lies nearest the farthest sample.
proc spare_fill {samples seeds reach regions blocked} {
    while 1 {
        lassign [spare_farthest $samples $seeds] far point
        if {$far <= $reach} { return $seeds }
        set best {}
        set near 1e9
        foreach sample $samples {
            set d [spare_distance $sample $point]
            if {$d < $near && [spare_roomy $sample $regions $blocked]} { set near $d; set best $sample }
        }
        if {$best eq {} || $near > $reach} {
            error [format "spares: no room for a group within %.2f um of %.2f, %.2f" $reach {*}$point]
        }
        lappend seeds $best
    }
}

proc spare_farthest {samples seeds} {
    set worst -1.0
    set point {}
    foreach sample $samples {
        set near 1e9
        foreach seed $seeds {
            set d [spare_distance $sample $seed]
            if {$d < $near} { set near $d }
        }
        if {$near > $worst} { set worst $near; set point $sample }
    }
    return [list $worst $point]
}

# The sample farthest from its nearest seed
proc spare_worst_point {samples seeds} {
    set worst -1.0
    set point {}
    foreach sample $samples {
        set near 1e9
        foreach seed $seeds {
            set d [spare_distance $sample $seed]
            if {$d < $near} { set near $d }
        }
        if {$near > $worst} { set worst $near; set point $sample }
    }
    return [format "%.2f, %.2f" {*}$point]
}

# Drops, one at a time, the seed that the others stand in for and that is
# nearest for the fewest samples, until none can go.
proc spare_prune {samples seeds reach} {
    set table {}
    foreach sample $samples {
        lappend table [lmap seed $seeds { spare_distance $sample $seed }]
    }
    set active [lmap seed $seeds { expr 1 }]
    while 1 {
        set owned [lmap seed $seeds { expr 0 }]
        set needed [lmap seed $seeds { expr 0 }]
        foreach row $table {
            set first 1e9; set second 1e9; set owner -1
            set index 0
            foreach d $row on $active {
                if {$on} {
                    if {$d < $first} {
                        set second $first; set first $d; set owner $index
                    } elseif {$d < $second} {
                        set second $d
                    }
                }
                incr index
            }
            lset owned $owner [expr {[lindex $owned $owner] + 1}]
            if {$second > $reach} { lset needed $owner 1 }
        }
        set drop -1
        set index 0
        foreach on $active need $needed count $owned {
            if {$on && !$need && ($drop < 0 || $count < [lindex $owned $drop])} { set drop $index }
            incr index
        }
        if {$drop < 0} break
        lset active $drop 0
    }
    set kept {}
    foreach seed $seeds on $active { if {$on} { lappend kept $seed } }
    return $kept
}

# The row segment that holds the point
proc spare_row_at {x y} {
    global spare_block
    foreach row [$spare_block getRows] {
        set b [$row getBBox]
        if {$y < [spare_um [$b yMin]] || $y >= [spare_um [$b yMax]]} continue
        if {$x >= [spare_um [$b xMin]] && $x <= [spare_um [$b xMax]]} { return $row }
    }
    return NULL
}

# Placed cells as DBU boxes, gathered once and grown as spares are placed
proc spare_gather_placed {{fixed_only 0}} {
    global spare_block spare_placed
    set spare_placed {}
    foreach inst [$spare_block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        if {$fixed_only && [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
        set b [$inst getBBox]
        lappend spare_placed [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
}

proc spare_row_busy {row} {
    global spare_placed
    set rb [$row getBBox]
    set busy {}
    foreach box $spare_placed {
        lassign $box x0 y0 x1 y1
        if {$y1 <= [$rb yMin] || $y0 >= [$rb yMax] || $x1 <= [$rb xMin] || $x0 >= [$rb xMax]} continue
        lappend busy [list $x0 $x1]
    }
    return $busy
}

# The free site nearest x (DBU) in the row for a cell width w (DBU), or {}
proc spare_free_site {row x w blocked} {
    set rb      [$row getBBox]
    set spacing [$row getSpacing]
    set x0      [$rb xMin]
    set busy    [spare_row_busy $row]
    set y       [expr {([spare_um [$rb yMin]] + [spare_um [$rb yMax]]) / 2.0}]
    set start   [expr {$x0 + (($x - $x0) / $spacing) * $spacing}]
    for {set step 0} {$step < 400} {incr step} {
        foreach sx [list [expr {$start + $step * $spacing}] [expr {$start - $step * $spacing}]] {
            if {$sx < $x0 || $sx + $w > [$rb xMax]} continue
            set clear 1
            foreach span $busy {
                if {$sx < [lindex $span 1] && $sx + $w > [lindex $span 0]} { set clear 0; break }
            }
            if {!$clear} continue
            if {[spare_inside [spare_um $sx] $y $blocked] || [spare_inside [spare_um [expr {$sx + $w}]] $y $blocked]} continue
            return $sx
        }
    }
    return {}
}

proc spare_place {inst row x} {
    set rb [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$rb yMin]
    $inst setPlacementStatus FIRM
    set b [$inst getBBox]
    lappend ::spare_placed [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}

# Places one group at seed: its cells in turn over four rows, the nearest
# to the seed that hold its x (the seed's, above, below, and so on), each
# cell as near the seed as a free site lies.
proc spare_group {index seed blocked} {
    global spare_block spare_kinds spare_prefix spare_vt clock_port spare_tie row_height
    set db [ord::get_db]
    lassign $seed x y
    set rows {}
    foreach dy {0 1 -1 2 -2 3 -3 4 -4} {
        set row [spare_row_at $x [expr {$y + $dy * $row_height}]]
        if {$row ne "NULL" && [llength $rows] < 4} { lappend rows $row }
    }
    if {[llength $rows] < 4} {
        error "spares: no four rows at group $index ($x, $y)"
    }
    set group [format "%sg%02d" $spare_prefix $index]
    lassign $spare_tie tie_master tie_pin
    set tie_net [odb::dbNet_create $spare_block ${group}_tie]
    set cells [list [list $tie_master tie 1]]
    foreach {stem count} $spare_kinds {
        lappend cells [list ${stem}_ASAP7_75t_$spare_vt [string tolower [regsub {x[0-9a-z]+$} $stem {}]] $count]
    }
    set clock_net [[$spare_block findBTerm $clock_port] getNet]
    set placed {}
    set turn 0
    foreach cell $cells {
        lassign $cell master_name kind count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        for {set k 0} {$k < $count} {incr k} {
            set name ${group}_${kind}_$k
            set inst [odb::dbInst_create $spare_block $master $name]
            set row [lindex $rows [expr {$turn % 4}]]
            incr turn
            set sx [spare_free_site $row [expr {round($x * $::spare_dbu)}] [$master getWidth] $blocked]
            if {$sx eq {}} { error "spares: no free site for $name near ($x, $y)" }
            spare_place $inst $row $sx
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$kind eq "tie"} {
                    if {[$mterm getName] eq $tie_pin} { $iterm connect $tie_net }
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    if {[$mterm getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $tie_net
                    }
                }
            }
            if {![string match DFF* $master_name]} { $inst setDoNotTouch 1 }
            lappend placed $inst
        }
    }
    $tie_net setDoNotTouch 1
    return $placed
}

proc place_spare_groups {report} {
    global spare_pitch spare_reach spare_block
    set regions [spare_region_boxes]
    set blocked [spare_blocked_boxes]
    set samples [spare_samples $regions $blocked]
    spare_gather_placed
    if {![llength $samples]} { error "spares: no placeable sample in the regions" }
    set seeds [spare_fill $samples [spare_seeds $samples $spare_pitch $regions $blocked] $spare_reach $regions $blocked]
    set seeds [spare_prune $samples $seeds $spare_reach]
    set worst [spare_cover $samples $seeds]
    if {$worst > $spare_reach} {
        error [format "spares: a placeable point (%s) lies %.2f um from the nearest group, over %.2f" [spare_worst_point $samples $seeds] $worst $spare_reach]
    }
    set handle [open $report w]
    puts $handle [format "groups %d" [llength $seeds]]
    puts $handle [format "samples %d" [llength $samples]]
    puts $handle [format "reach %.2f um (limit %.2f)" $worst $spare_reach]
    set index 0
    set area 0.0
    set count 0
    foreach seed $seeds {
        set cells [spare_group $index $seed $blocked]
        foreach inst $cells {
            set m [$inst getMaster]
            set area [expr {$area + double([$m getWidth]) * [$m getHeight] / ($::spare_dbu * $::spare_dbu)}]
            incr count
        }
        puts $handle [format "group %02d at %.2f %.2f, %d cells" $index {*}$seed [llength $cells]]
        incr index
    }
    puts $handle [format "cells %d" $count]
    puts $handle [format "area %.2f um2" $area]
    close $handle
    puts [format "spares: %d groups, %d cells, %.2f um2, every placeable point within %.2f um" \
        [llength $seeds] $count $area $worst]
}

# Once the tree is built: the spare flops keep their places and sizes too
proc hold_spare_flops {} {
    global spare_prefix
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${spare_prefix}* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    if {!$held} { error "spares: no spare flop to hold" }
    return $held
}

# ============================================================================
# Revision cells
# ============================================================================
# After global placement: each revision bit's tie-high and tie-low cell go
# side by side, FIXED, at the first free sites next to where the placer put
# the one that drives the bit, so that a change of revision is one short
# wire. Cells, their nets and places are then kept from repair.

proc place_revision_cells {report} {
    global spare_block
    set pairs {}
    foreach inst [$spare_block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(.*g_revision\[[0-9]+\]\.u_bit)\.u_(high|low)$} $name -> stem side]} {
            dict set pairs $stem $side $inst
        }
    }
    if {![dict size $pairs]} { error "revision: no revision cells" }
    spare_gather_placed 1
    set blocked [spare_blocked_boxes]
    set handle [open $report w]
    dict for {stem cells} $pairs {
        if {![dict exists $cells high] || ![dict exists $cells low]} {
            error "revision: $stem lacks a tie cell"
        }
        set driver {}
        foreach side {high low} {
            set inst [dict get $cells $side]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                    if {$driver ne {}} { error "revision: both cells of $stem drive loads" }
                    set driver $side
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
        if {$driver eq {}} { error "revision: neither cell of $stem drives a load" }
        set low  [dict get $cells low]
        set high [dict get $cells high]
        lassign [[dict get $cells $driver] getLocation] x y
        set row [spare_row_at [spare_um $x] [spare_um $y]]
        if {$row eq "NULL"} { error "revision: no row under $stem" }
        set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
        set sx [spare_free_site $row $x $width $blocked]
        if {$sx eq {}} { error "revision: no free sites for $stem" }
        spare_place $low $row $sx
        spare_place $high $row [expr {$sx + [[$low getMaster] getWidth]}]
        foreach inst [list $low $high] { $inst setDoNotTouch 1 }
        puts $handle [format "%s %s at %.3f %.3f" $stem $driver [spare_um $sx] [spare_um [[$row getBBox] yMin]]]
    }
    close $handle
    puts "revision: [dict size $pairs] bits placed"
}
