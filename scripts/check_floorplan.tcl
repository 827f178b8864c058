# ============================================================================
# check_floorplan.tcl
# Placed design held to its floorplan and scan targets
# ============================================================================
# Run in openroad from the repository root. CHECK_LEVEL names the level,
# CHECK_DEF the placed DEF and CHECK_REPORT the report, and CHECK_BLOCK_LEFS
# gives the abstracts of hardened blocks. CHECK_STAGE is placed (default) or
# final, for a routed DEF, which takes the routed utilization target. The
# targets come from the level's settings (section Checks). Any failure, and
# any error, exits non-zero.

set level  $::env(CHECK_LEVEL)
set report $::env(CHECK_REPORT)
set stage  [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed final}} {
    error "check_floorplan: CHECK_STAGE is $stage, not placed or final"
}

source flow/platform.tcl
source flow/$level/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists ::env(CHECK_BLOCK_LEFS)]} {
    foreach lef $::env(CHECK_BLOCK_LEFS) {
        read_lef $lef
    }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set results {}
proc result {name ok text} {
    global results
    lappend results [list $name [expr {$ok ? "PASS" : "FAIL"}] $text]
}
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ============================================================================
# Utilization
# ============================================================================
# Cells, taps and macros over the core. Fillers count as free space.

set cell_area  0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "final" && [info exists check_util_range_final]} {
    set check_util_range $check_util_range_final
}
lassign $check_util_range util_low util_high
result utilization [expr {$util >= $util_low && $util <= $util_high}] \
    [format "%.1f %% of %.0f um2 (cells %.0f, macros %.0f), allowed %.1f to %.1f when %s" \
         $util $core_area $cell_area $macro_area $util_low $util_high $stage]

set share [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0.0}]
result slvt_share [expr {$share <= $check_slvt_share}] \
    [format "%d of %d cells SLVT (%.1f %%), at most %.1f %%" $slvt_count $cell_count $share $check_slvt_share]

# ============================================================================
# Keep-out
# ============================================================================
# No cell and no shape on the named layers inside each keep-out box.

# Layers of a special wire's box: its own, or both of a via's.
proc sbox_layers {sbox} {
    set layer [$sbox getTechLayer]
    if {$layer ne "NULL"} { return [list [$layer getName]] }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
    if {$via eq "NULL"} { return {} }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

proc overlaps {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}
}

set wire_paths [odb::dbWirePathItr]
set wire_path  [odb::dbWirePath]
set wire_piece [odb::dbWirePathShape]
foreach keepout $check_keepouts {
    lassign $keepout box layers
    set box_dbu [lmap value $box { expr {round($value * $dbu)} }]
    set found {}
    foreach inst [$block getInsts] {
        set b [$inst getBBox]
        if {[overlaps $box_dbu [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
            lappend found "cell [$inst getName]"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set on [lmap name [sbox_layers $sbox] { expr {$name in $layers ? $name : [continue]} }]
                if {![llength $on]} continue
                if {[overlaps $box_dbu [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                    lappend found "[lindex $on 0] shape of [$net getName]"
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $wire_paths begin $wire
        while {[$wire_paths getNextPath $wire_path]} {
            while {[$wire_paths getNextShape $wire_piece]} {
                set shape [odb::dbWirePathShape_shape_get $wire_piece]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set on [expr {$via eq "NULL" ? {} : [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
                } else {
                    set on [list [[odb::dbWirePathShape_layer_get $wire_piece] getName]]
                }
                if {![llength [lmap name $on { expr {$name in $layers ? $name : [continue]} }]]} continue
                if {[overlaps $box_dbu [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    lappend found "wire of [$net getName]"
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pbox [$bpin getBoxes] {
                if {[[$pbox getTechLayer] getName] ni $layers} continue
                if {[overlaps $box_dbu [$pbox xMin] [$pbox yMin] [$pbox xMax] [$pbox yMax]]} {
                    lappend found "pin [$bterm getName]"
                }
            }
        }
    }
    foreach row [$block getRows] {
        set b [$row getBBox]
        if {[overlaps $box_dbu [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
            lappend found "row [$row getName]"
        }
    }
    set found [lsort -unique $found]
    result keepout [expr {![llength $found]}] \
        "box {$box} on [llength $layers] layers: [llength $found] objects inside[expr {[llength $found] ? ", such as [lrange $found 0 4]" : ""}]"
}

# ============================================================================
# Pin sides
# ============================================================================
# Each port lies on the edge of the first entry whose pattern it matches.

set die [$block getDieArea]
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    set gaps [list \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set side ""
    set least ""
    foreach {name gap} $gaps {
        if {$least eq "" || $gap < $least} { set least $gap; set side $name }
    }
    return $side
}
proc pin_centre {bterm} {
    set box [$bterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set wrong {}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        lappend unplaced $name
        continue
    }
    set planned ""
    foreach {side patterns} $check_pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set planned $side; break }
        }
        if {$planned ne ""} break
    }
    set actual [pin_side $bterm]
    if {$planned eq "" || $actual ne $planned} {
        lappend wrong "$name on $actual, planned [expr {$planned eq "" ? "none" : $planned}]"
    }
}
result pin_sides [expr {![llength $wrong] && ![llength $unplaced]}] \
    "[llength $wrong] ports on the wrong edge, [llength $unplaced] unplaced[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

# Ports that must stand in line with each other: pairs of patterns whose bits
# match in name order.
foreach {first second tolerance} $check_pin_pairs {
    set lefts  [lsort -dictionary [lmap b [$block getBTerms] { expr {[string match $first [$b getName]] ? [$b getName] : [continue]} }]]
    set rights [lsort -dictionary [lmap b [$block getBTerms] { expr {[string match $second [$b getName]] ? [$b getName] : [continue]} }]]
    set bad {}
    if {[llength $lefts] != [llength $rights] || ![llength $lefts]} {
        lappend bad "[llength $lefts] against [llength $rights] ports"
    } else {
        foreach a $lefts b $rights {
            set xa [lindex [pin_centre [$block findBTerm $a]] 0]
            set xb [lindex [pin_centre [$block findBTerm $b]] 0]
            if {abs($xa - $xb) > $tolerance} { lappend bad "$a at $xa, $b at $xb" }
        }
    }
    result pin_pairs [expr {![llength $bad]}] "$first against $second: [llength $bad] apart[expr {[llength $bad] ? ": [lrange $bad 0 2]" : ""}]"
}

# Ports placed at a given point along their edge.
foreach {name x tolerance} $check_pin_points {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        result pin_point 0 "$name is not placed"
        continue
    }
    set at [lindex [pin_centre $bterm] 0]
    result pin_point [expr {abs($at - $x) <= $tolerance}] [format "%s at x = %.2f, planned %.2f +- %.2f" $name $at $x $tolerance]
}

# ============================================================================
# Macros
# ============================================================================
# Orientation and place of each macro, matched by master or instance name,
# within 0.5 um of the planned box.

set bad {}
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set planned ""
    foreach {pattern orient x0 x1 y0 y1} $check_macros {
        if {[string match $pattern [$master getName]] || [string match $pattern [$inst getName]]} {
            set planned [list $orient $x0 $x1 $y0 $y1]
            break
        }
    }
    incr counted
    if {$planned eq ""} {
        lappend bad "[$inst getName] is not planned"
        continue
    }
    lassign $planned orient x0 x1 y0 y1
    set b [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        lappend bad "[$inst getName] is [$inst getOrient], planned $orient"
    }
    if {[um [$b xMin]] < $x0 - 0.5 || [um [$b xMax]] > $x1 + 0.5 || [um [$b yMin]] < $y0 - 0.5 || [um [$b yMax]] > $y1 + 0.5} {
        lappend bad [format "%s spans (%.2f %.2f) to (%.2f %.2f), planned within (%.2f %.2f) to (%.2f %.2f)" \
            [$inst getName] [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]] $x0 $y0 $x1 $y1]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[$inst getName] is not fixed"
    }
}
result macros [expr {![llength $bad] && $counted == $check_macro_count}] \
    "$counted macros, planned $check_macro_count; [llength $bad] misplaced[expr {[llength $bad] ? ": [lrange $bad 0 3]" : ""}]"

# ============================================================================
# Scan chains
# ============================================================================
# Each chain is traced from its input port through buffers and inverters to
# the SI pins, flop by flop from QN, to its output port or a block's scan
# input. Every scan flop lies on exactly one chain, and no chain mixes clocks.

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)[a-z0-9]*x} [[$inst getMaster] getName]
}

# An AND of the scan enable that holds a scan port at 0 in functional mode,
# at a scan output or at a tile's scan input.
proc is_enable_gate {inst} {
    global enable_tree
    if {![string match AND2* [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $enable_tree [[$iterm getNet] getName]]} { return 1 }
    }
    return 0
}

# Loads of a net behind repeaters: SI pins and chain ends (output ports or
# scan inputs of blocks).
set chain_ends [lmap chain $check_chains { lindex $chain 2 }]
proc chain_loads {net} {
    global chain_ends
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $chain_ends} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[$iterm getName] in $chain_ends} {
                lappend found [list block [$iterm getName]]
            } elseif {[is_repeater $inst] || [is_enable_gate $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next ""
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$other getInst] findITerm $pin]
                if {$input ne "NULL"} { set next $input; break }
            }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Nets of the scan enable's buffer tree.
set enable_net  [[$block findBTerm $scan_enable] getNet]
set enable_tree {}
set pending [list $enable_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $enable_tree [$net getName]]} continue
    dict set enable_tree [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]} { incr plain }
}

set chain_bad {}
set lengths {}
foreach chain $check_chains {
    lassign $chain clock scan_in scan_out
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_bad "$scan_in drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_bad "$scan_in: [llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port" || $kind eq "block"} {
            if {$object ne $scan_out} {
                lappend chain_bad "$scan_in ends at $object, planned $scan_out"
            }
            break
        }
        set name [$object getName]
        if {[dict get $flops $name]} {
            lappend chain_bad "$name lies on two chains"
            break
        }
        dict set flops $name 1
        dict set clocks [clock_port_of [$object findITerm CLK]] 1
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_bad "$scan_in breaks at $name"
            break
        }
    }
    if {[dict size $clocks] > 1 || ($length && [lindex [dict keys $clocks] 0] ne $clock)} {
        lappend chain_bad "$scan_in mixes or misses its clock: [dict keys $clocks], planned $clock"
    }
    dict lappend lengths $clock $length
}

set off [lmap {name used} $flops { expr {$used ? [continue] : $name} }]
result chains [expr {![llength $chain_bad] && ![llength $off] && !$plain}] \
    "[llength $check_chains] chains, [dict size $flops] scan flops, [llength $off] off every chain, $plain plain flops; [llength $chain_bad] faults[expr {[llength $chain_bad] ? ": [lrange $chain_bad 0 3]" : ""}]"

set spread {}
dict for {clock counts} $lengths {
    lappend spread "$clock [join $counts /]"
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > $check_chain_spread} {
        set unbalanced 1
    }
}
result chain_balance [expr {![info exists unbalanced]}] "lengths [join $spread {, }], spread at most $check_chain_spread"

# Chains that pass through hardened blocks: each pair joins the first pin to
# the second through repeaters and the output gate alone.
proc net_of {name} {
    set block [ord::get_db_block]
    if {[string first / $name] >= 0} {
        set iterm [$block findITerm $name]
        return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    set bterm [$block findBTerm $name]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

set block_bad {}
foreach {from to} $check_block_chains {
    set net [net_of $from]
    if {$net eq "NULL"} {
        lappend block_bad "$from drives nothing"
        continue
    }
    set saved $chain_ends
    set chain_ends [list $to]
    set loads [chain_loads $net]
    set chain_ends $saved
    if {[llength $loads] != 1 || [lindex $loads 0 1] ne $to} {
        lappend block_bad "$from reaches [llength $loads] scan pins, not $to alone"
    }
}
if {[llength $check_block_chains]} {
    result block_chains [expr {![llength $block_bad]}] \
        "[expr {[llength $check_block_chains] / 2}] links into and out of blocks; [llength $block_bad] faults[expr {[llength $block_bad] ? ": [lrange $block_bad 0 3]" : ""}]"
}

# The scan enable reaches its flops through a buffer tree.
set direct [llength [lmap iterm [$enable_net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
result scan_enable_tree [expr {$direct <= $check_enable_fanout}] "$scan_enable drives $direct pins directly, at most $check_enable_fanout"

# ============================================================================
# Channels and row stages
# ============================================================================
# Plain channels between blocks of one column are at most the limit wide.
# Each row stage sits in the spine beside its row, its centroid within reach
# of both tiles' spine edges.

if {$check_channel_max ne ""} {
    set boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [list [$inst getName] [$inst getBBox]] : [continue]} }]
    set widest 0.0
    set pairs 0
    foreach a $boxes {
        lassign $a name_a box_a
        set nearest ""
        foreach b $boxes {
            lassign $b name_b box_b
            if {$name_a eq $name_b || [$box_b yMin] < [$box_a yMax]} continue
            if {[$box_b xMin] >= [$box_a xMax] || [$box_a xMin] >= [$box_b xMax]} continue
            set gap [um [expr {[$box_b yMin] - [$box_a yMax]}]]
            if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
        }
        if {$nearest ne ""} {
            incr pairs
            set widest [expr {max($widest, $nearest)}]
        }
    }
    result channels [expr {$pairs > 0 && $widest <= $check_channel_max}] \
        [format "%d channels between rows of blocks, widest %.2f um, at most %.2f" $pairs $widest $check_channel_max]

    set stage_bad {}
    for {set row 0} {$row < $row_stage_count} {incr row} {
        set pattern [format $row_stage_pattern $row]
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        foreach inst [$block getInsts] {
            if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {!$count} {
            lappend stage_bad "row stage $row has no cells"
            continue
        }
        set cx [um [expr {$sum_x / $count}]]
        set cy [um [expr {$sum_y / $count}]]
        set west [[$block findInst [format $tile_pattern [expr {2 * $row}]]] getBBox]
        set east [[$block findInst [format $tile_pattern [expr {2 * $row + 1}]]] getBBox]
        set reach_west [expr {$cx - [um [$west xMax]]}]
        set reach_east [expr {[um [$east xMin]] - $cx}]
        set inside [expr {$cy >= [um [$west yMin]] && $cy <= [um [$west yMax]]}]
        lappend stage_report [format "%d at (%.1f, %.1f)" $row $cx $cy]
        if {$reach_west < 0 || $reach_east < 0 || $reach_west > $check_row_stage_reach || $reach_east > $check_row_stage_reach || !$inside} {
            lappend stage_bad [format "row stage %d at (%.1f, %.1f), %.1f and %.1f um from the tiles" $row $cx $cy $reach_west $reach_east]
        }
    }
    result row_stages [expr {![llength $stage_bad]}] \
        "centroids [join $stage_report {, }]; reach at most $check_row_stage_reach um[expr {[llength $stage_bad] ? "; [lrange $stage_bad 0 3]" : ""}]"
}

# ============================================================================
# Routing layers
# ============================================================================
# Every pin, strap and wire lies on the allowed layers, and the flow's layer
# settings stay within them.

lassign $check_layers low high
set allowed {}
set inside 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $low} { set inside 1 }
    if {$inside} { lappend allowed [$layer getName] }
    if {[$layer getName] eq $high} { set inside 0 }
}
set outside {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pbox [$bpin getBoxes] {
            if {[[$pbox getTechLayer] getName] ni $allowed} { lappend outside "pin [$bterm getName] on [[$pbox getTechLayer] getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            foreach name [sbox_layers $sbox] {
                if {$name ni $allowed} { lappend outside "[$net getName] strap on $name" }
            }
        }
    }
}
foreach name [concat $signal_layers $clock_layers] {
    if {$name ni $allowed} { lappend outside "flow setting names $name" }
}
set outside [lsort -unique $outside]
result routing_layers [expr {![llength $outside]}] "allowed $low to $high; [llength $outside] outside[expr {[llength $outside] ? ": [lrange $outside 0 3]" : ""}]"

# ============================================================================
# Spare reach
# ============================================================================
# Every flip-flop of the level, spares aside, within spare_reach_goal of the
# centre of a spare group.

set group_sums {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(g\[0-9\]+)_" [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend group_sums $group [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set centres {}
dict for {group points} $group_sums {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    lappend centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set flops 0
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master] || [string match ${spare_prefix}* [$inst getName]]} continue
    incr flops
    set box [$inst getBBox]
    set fx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set fy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set near 1e9
    foreach centre $centres {
        set near [expr {min($near, hypot($fx - [lindex $centre 0], $fy - [lindex $centre 1]))}]
    }
    if {$near > $farthest} {
        set farthest $near
        set farthest_name [$inst getName]
    }
}
result spare_reach [expr {[llength $centres] > 0 && $flops > 0 && $farthest <= $spare_reach_goal}] \
    [format "%d groups, %d flops, farthest %.2f um from a group (%s), at most %.2f" \
        [llength $centres] $flops $farthest $farthest_name $spare_reach_goal]

# ============================================================================
# Report
# ============================================================================

set failed 0
set handle [open $report w]
puts $handle [format "%-18s %-5s %s" check state detail]
foreach row $results {
    puts $handle [format "%-18s %-5s %s" {*}$row]
    if {[lindex $row 1] ne "PASS"} { incr failed }
}
close $handle
puts [read [set handle [open $report]]]
close $handle

if {$failed} {
    puts "check_floorplan: $failed of [llength $results] checks failed"
    exit 1
}
puts "check_floorplan: all [llength $results] checks passed"
