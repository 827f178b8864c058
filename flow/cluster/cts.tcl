# ============================================================================
# cts.tcl
# Cluster clock trunk, row taps, trees and repair
# ============================================================================

source flow/load.tcl
source flow/checks.tcl
source flow/repair.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ============================================================================
# Trunk and taps
# ============================================================================
# The trunk is a chain of like repeaters, each driving one stage of wire no
# longer than the stage length. It runs from the foot up the spine to the
# rows' mid-height, splits there into two chains to the middle of each pair
# of rows, and each of these splits into the two rows' taps, so every row
# tap lies behind the same number of repeaters and of stages. The foot
# band's tap lies behind as many, whose stages zigzag across the band
# beside the foot.

set clock_net [[$block findBTerm $clock_port] getNet]

proc place_buffer {name master x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [um [expr {$x - 0.5}]] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive {inst net_name} {
    global block
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Spine and rows, from the tiles as placed. The tiles and the placement
# blockages are the obstacles that a repeater's point must clear.
set rows {}
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    lappend obstacles $box
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
set row_y {}
set spine_west {}
set spine_east {}
foreach y_min [lsort -integer [dict keys $rows]] {
    lassign [lsort -integer -index 0 [dict get $rows $y_min]] west east
    lappend row_y [expr {($y_min + [lindex $west 2]) / 2.0 / $dbu}]
    lappend spine_west [expr {[lindex $west 1] / double($dbu)}]
    lappend spine_east [expr {[lindex $east 0] / double($dbu)}]
}
if {[llength $row_y] != $row_stage_count} {
    error "cts: [llength $row_y] rows of tiles found, planned $row_stage_count"
}
set centre [expr {([tcl::mathfunc::max {*}$spine_west] + [tcl::mathfunc::min {*}$spine_east]) / 2.0}]
set middle [expr {([lindex $row_y 0] + [lindex $row_y end]) / 2.0}]
set lower  [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2.0}]
set upper  [expr {([lindex $row_y 2] + [lindex $row_y 3]) / 2.0}]

# A repeater's point slides back along its stage, a row at a time, until
# it lies clear of every obstacle.
proc clear_point {x y step_x step_y} {
    global obstacles
    for {set step 0} {$step < 100} {incr step} {
        set at_x [expr {$x + $step * $step_x}]
        set at_y [expr {$y + $step * $step_y}]
        set blocked 0
        foreach box $obstacles {
            if {[um $at_x] >= [$box xMin] && [um $at_x] <= [$box xMax] &&
                [um $at_y] >= [$box yMin] && [um $at_y] <= [$box yMax]} { set blocked 1 }
        }
        if {!$blocked} { return [list $at_x $at_y] }
    }
    error "cts: no clear point near ($x, $y)"
}

# Repeaters in equal stages from a net's driver at (x0, y0) to (x1, y1),
# where the last, named by the caller, stands. No stage is longer than the
# stage length, and each repeater's net is named after it.
set stage_report {}
proc repeat_to {net chain last x0 y0 x1 y1} {
    global clock_repeater clock_stage_length row_height stage_report
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil($length / $clock_stage_length - 1e-6)))}]
    set back_x [expr {$x1 == $x0 ? 0.0 : ($x1 > $x0 ? -1 : 1) * 2 * $row_height}]
    set back_y [expr {$y1 == $y0 ? 0.0 : ($y1 > $y0 ? -1 : 1) * 2 * $row_height}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set name [expr {$stage == $stages ? $last : "${chain}_$stage"}]
        set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
        set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
        lassign [clear_point $x $y $back_x $back_y] x y
        set repeater [place_buffer $name $clock_repeater $x $y]
        [$repeater findITerm A] connect $net
        lappend stage_report [format "%-22s %8.2f %8.2f %7.2f" $name $x $y [expr {$length / $stages}]]
        if {$stage < $stages} { set net [drive $repeater ${name}_out] }
    }
    return $repeater
}

# Sinks, taken off the port's net before the trunk is built
set sinks {}
foreach iterm [$clock_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
}

set foot_buffer [place_buffer clk_trunk_foot $clock_repeater $centre $trunk_foot_y]
[$foot_buffer findITerm A] connect $clock_net
set trunk_net [drive $foot_buffer clk_trunk]

set mid_buffer [repeat_to $trunk_net clk_trunk clk_trunk_mid $centre $trunk_foot_y $centre $middle]
set mid_net [drive $mid_buffer clk_trunk_split]

# Each row has two taps side by side, one for the row stage's trees and one
# for the two tiles' clock pins alone. With the pins on the stage's tap, the
# router joined the east tile's pin through the 55 um branch to a delay
# buffer at the row's foot, and that tile's flops came 22 ps after the west
# tile's.
set tap_nets {}
set tile_nets {}
set row 0
foreach {name y} [list clk_branch_lower $lower clk_branch_upper $upper] {
    set branch [repeat_to $mid_net $name $name $centre $middle $centre $y]
    set branch_net [drive $branch ${name}_out]
    foreach tap_y [lrange $row_y $row [expr {$row + 1}]] {
        set tap [repeat_to $branch_net clk_row_tap_$row clk_row_tap_$row $centre $y $centre $tap_y]
        lappend tap_nets [drive $tap clk_row_$row] $tap_y
        set tile_tap [repeat_to $branch_net clk_tile_tap_$row clk_tile_tap_$row $centre $y $centre $tap_y]
        lappend tile_nets [drive $tile_tap clk_tiles_$row] $tap_y
        incr row
    }
}

# The foot's chain leaves the trunk's foot buffer and takes as many
# repeaters as a row tap has behind that buffer. Its stages cross the band
# between two points either side of the spine's centre, so its clock passes
# through wire as well as cells and follows the rows from SS to FF, though
# its tap is reached 47 ps before theirs at SS and its heads take delay
# buffers. Fed from the foot by buffers alone, the foot's flops came 69 ps
# before the first row's at FF when balanced at SS.
set row_repeaters [llength [lsearch -all -regexp $stage_report {^clk_(trunk|branch_lower|row_tap_0)}]]
set net $trunk_net
set x0 $centre
set y0 $trunk_foot_y
for {set stage 1} {$stage < $row_repeaters} {incr stage} {
    set x [expr {$centre + ($stage % 2 ? -1 : 1) * $foot_chain_reach}]
    set repeater [repeat_to $net clk_foot_chain_$stage clk_foot_chain_$stage $x0 $y0 $x $foot_tap_y]
    set net [drive $repeater clk_foot_chain_${stage}_out]
    set x0 $x
    set y0 $foot_tap_y
}
set foot_tap [repeat_to $net clk_foot_tap clk_foot_tap $x0 $y0 $centre $foot_tap_y]
set foot_net [drive $foot_tap clk_foot]

set handle [open $report_dir/clock_stages.rpt w]
puts $handle [format "%-22s %8s %8s %7s" repeater "x um" "y um" "wire um"]
puts $handle [join $stage_report \n]
close $handle
puts "cts: [llength $stage_report] repeaters, $row_repeaters behind the foot buffer to each tap"

source flow/cluster/port_registers.tcl

set registers [port_registers]
puts "cts: [dict size $registers] port registers join the foot's tap"

# Each sink joins the tap of its row: the tiles by their row, the rest by
# height. The foot band's flops and every free port register, wherever it
# stands, join the foot's own tap, so that the port budgets count from one
# tree.
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    set y [expr {double($y) / $dbu}]
    if {[[$inst getMaster] isBlock]} {
        set best {}
        foreach {net tap_y} $tile_nets {
            if {$best eq {} || abs($y - $tap_y) < [lindex $best 1]} { set best [list $net [expr {abs($y - $tap_y)}]] }
        }
        $iterm connect [lindex $best 0]
        continue
    }
    if {![[$inst getMaster] isBlock] && ($y < $foot_height || [dict exists $registers [$inst getName]])} {
        $iterm connect $foot_net
        continue
    }
    set best {}
    foreach {net tap_y} $tap_nets {
        if {$best eq {} || abs($y - $tap_y) < [lindex $best 1]} { set best [list $net [expr {abs($y - $tap_y)}]] }
    }
    $iterm connect [lindex $best 0]
}
puts "cts: [llength $sinks] sinks on [expr {[llength $tap_nets] / 2}] row taps and the foot tap"

# The clock gates of each tap hang on a driver of their own, so that the
# gated branches and the free ones can be delayed apart.
proc gate_driver {tap_net name} {
    global block gate_buffer dbu
    set gates {}
    foreach iterm [$tap_net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend gates $iterm }
    }
    if {![llength $gates]} { return {} }
    set sum_x 0
    set sum_y 0
    foreach iterm $gates {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set driver [place_buffer $name $gate_buffer [expr {$sum_x / [llength $gates] / double($dbu)}] \
        [expr {$sum_y / [llength $gates] / double($dbu)}]]
    [$driver findITerm A] connect $tap_net
    set net [drive $driver ${name}_out]
    foreach iterm $gates {
        $iterm disconnect
        $iterm connect $net
    }
    return $driver
}

# A gate of the smallest size drives its branch's root with a slow edge, so
# every gate of the clock takes the stronger size.
set gate_master [$db findMaster $gate_cell]
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

set gate_drivers {}
foreach {net tap_y} $tap_nets {
    dict set gate_drivers [$net getName] [gate_driver $net [$net getName]_gates]
}
dict set gate_drivers [$foot_net getName] [gate_driver $foot_net clk_foot_gates]

legalize
# The repeaters' stages get double width and spacing.
create_ndr -name clock_trunk -spacing $trunk_ndr_spacing -width $trunk_ndr_width
foreach net [$block getNets] {
    if {[regexp {^clk_(trunk|branch_|foot_chain_)} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
foreach {net tap_y} $tap_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# The tiles' taps keep the default rule. Their pins lie on M6 at the rows'
# mid-height, and where a spine strap on M6 runs within half a micron of
# that height, the doubled spacing kept the wire off the straight path to
# the east pin, which then took a 100 um detour over M7 and came 29 ps late.

# ============================================================================
# Trees below the taps
# ============================================================================
# The trunk stands as built. Trees grow on the tap nets alone, and on the
# ring clock's own net.

set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

# The gate drivers wait off their taps, so that no tree buffer stands
# between a tap and a driver.
set held_drivers {}
dict for {name driver} $gate_drivers {
    if {$driver eq {}} continue
    set iterm [$driver findITerm A]
    lappend held_drivers $iterm [$iterm getNet]
    $iterm disconnect
}

# Nets behind clock gates get a tree only if they are named too.
set tree_nets [lmap {net tap_y} $tap_nets { $net getName }]
lappend tree_nets [$foot_net getName] [[[$block findBTerm $ring_clock_port] getNet] getName]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
set_max_transition -clock_path $cts_max_slew [all_clocks]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew

# The tree builder keeps its buffers out of the row stages' fences, so it
# stood the row stages' leaves in the gaps between the rows, about 50 um
# from their flops, and one such leaf routed on M3 to M5 reached 133 ps of
# slew at TT. A tree buffer whose loads all lie in one fence joins that
# fence at its loads' centre, leaves first and then the buffers above them.
proc fence_of {inst} {
    set group [$inst getGroup]
    return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

set joined 1
set fence_buffers 0
while {$joined} {
    set joined 0
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set driver {}
        set fences {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            dict set fences [fence_of $inst] 1
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$driver eq {} || [fence_of $driver] ne "" || ![string match clkbuf_* [$driver getName]]} continue
        if {[dict size $fences] != 1 || [lindex [dict keys $fences] 0] eq ""} continue
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        $driver setLocation $x $y
        [$block findGroup [lindex [dict keys $fences] 0]] addInst $driver
        incr fence_buffers
        set joined 1
    }
}
puts "cts: $fence_buffers tree buffers joined their loads' fence"
legalize

# The spare flops are sinks of the tree; from here on they keep their size.
source flow/spares.tcl
puts "cts: [hold_spare_flops] spare flops held"

foreach {iterm net} $held_drivers {
    $iterm connect $net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Balance against the tiles
# ============================================================================
# The spine's flops of each tap, and those of the foot, are brought to the
# tiles' mean, less a lead, by delay buffers at the head of their tree.
# Global routing balances all heads again on its own parasitics, and can
# only delay a head, so the lead keeps the spine's heads from passing the
# tiles' there.

source flow/cluster/balance.tcl

set tile_means [lmap head [clock_heads 1] { expr {[lindex $head 0] eq "tiles" ? [head_mean $head] : [continue]} }]
balance_heads cts [clock_heads 0] [expr {[tcl::mathop::+ {*}$tile_means] / [llength $tile_means] - $balance_cts_lead}] \
    {estimate_parasitics -placement}

# ============================================================================
# Constraints behind the tree and repair
# ============================================================================

read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every port that switches gets a buffer of its own, which the repairs keep.
free_test_controls
buffer_ports
hold_test_controls
repair_stage $repair_post_setup $repair_post_hold

legalize
check_placement
global_connect
check_supplies {VDD VSS}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report $report_dir/cts.rpt
set handle [open $report w]
report_heads $handle
close $handle
foreach corner $flow_corner {
    report_clock_skew -corner $corner >> $report
    report_checks -path_delay max -scene $corner -format end -group_path_count 1 >> $report
    report_checks -path_delay min -scene $corner -format end -group_path_count 1 >> $report
}
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $report_dir/cts_hold.rpt

check_constrained $report_dir/cts_check_setup.rpt
save_stage $flow_out
