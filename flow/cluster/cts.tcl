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
# The trunk runs from the foot up the spine to mid-height, splits into two
# equal branches to the middle of each pair of rows, and each of these into
# two equal branches to the row taps. Every tap is reached through the same
# buffers and the same length of wire. The foot band's flops hang on a tap
# of their own, fed from the trunk at the foot.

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

set tile_lib    [$db findMaster $tile_master]
set tile_width  [expr {double([$tile_lib getWidth]) / $dbu}]
set tile_height [expr {double([$tile_lib getHeight]) / $dbu}]

set row_y {}
for {set row 0} {$row < $row_stage_count} {incr row} {
    lappend row_y [expr {$foot_height + $row * ($tile_height + $row_gap) + $tile_height / 2.0}]
}
set centre [expr {$tile_width + $spine_width / 2.0}]
set middle [expr {([lindex $row_y 0] + [lindex $row_y end]) / 2.0}]
set lower  [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2.0}]
set upper  [expr {([lindex $row_y 2] + [lindex $row_y 3]) / 2.0}]

# Sinks, taken off the port's net before the trunk is built
set sinks {}
foreach iterm [$clock_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
}

set foot_buffer [place_buffer clk_trunk_foot $trunk_buffer $centre $trunk_foot_y]
[$foot_buffer findITerm A] connect $clock_net
set trunk_net [drive $foot_buffer clk_trunk]

set mid_buffer [place_buffer clk_trunk_mid $trunk_buffer $centre $middle]
[$mid_buffer findITerm A] connect $trunk_net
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
    set branch [place_buffer $name $trunk_buffer $centre $y]
    [$branch findITerm A] connect $mid_net
    set branch_net [drive $branch ${name}_out]
    foreach tap_y [lrange $row_y $row [expr {$row + 1}]] {
        set tap [place_buffer clk_row_tap_$row $tap_buffer $centre $tap_y]
        [$tap findITerm A] connect $branch_net
        lappend tap_nets [drive $tap clk_row_$row] $tap_y
        set tile_tap [place_buffer clk_tile_tap_$row $tap_buffer $centre $tap_y]
        [$tile_tap findITerm A] connect $branch_net
        lappend tile_nets [drive $tile_tap clk_tiles_$row] $tap_y
        incr row
    }
}

# The foot's tap hangs on the trunk's split at mid-height, like the rows'
# branches, and not on the trunk's foot. Its clock then runs through as
# much wire as theirs, so it follows them from SS to FF. Fed from the foot
# and delayed by buffers alone, it came 69 ps before the first row at FF
# when balanced at SS. A buffer of its own at the split drives the long
# wire down, because hung on the split's net that wire loaded the lower
# branch alone, and the lower rows' taps came 45 ps after the upper ones.
set foot_branch [place_buffer clk_branch_foot $trunk_buffer $centre $middle]
[$foot_branch findITerm A] connect $mid_net
set foot_branch_net [drive $foot_branch clk_branch_foot_out]
set foot_tap [place_buffer clk_foot_tap $tap_buffer $centre $foot_tap_y]
[$foot_tap findITerm A] connect $foot_branch_net
set foot_net [drive $foot_tap clk_foot]

# Port registers: the flops that a port reaches, or that reach a port,
# through logic alone. Clock, scan and test ports start none.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

proc port_registers {} {
    global block port_register_skip
    set found {}
    set seen {}
    set nets {}
    foreach bterm [$block getBTerms] {
        set skip 0
        foreach pattern $port_register_skip {
            if {[string match $pattern [$bterm getName]]} { set skip 1 }
        }
        if {$skip || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
        lappend nets [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
    }
    while {[llength $nets]} {
        lassign [lindex $nets end] net way
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen "$way [$net getName]"]} continue
        dict set seen "$way [$net getName]" 1
        foreach iterm [$net getITerms] {
            if {$way eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                dict set found [$inst getName] 1
                continue
            }
            if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
                if {$way eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend nets [list [$other getNet] $way]
                }
            }
        }
    }
    return $found
}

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
# Trunk and branches get double width and spacing.
create_ndr -name clock_trunk -spacing $trunk_ndr_spacing -width $trunk_ndr_width
foreach name {clk_trunk clk_trunk_split clk_branch_lower_out clk_branch_upper_out clk_branch_foot_out} {
    assign_ndr -ndr clock_trunk -net $name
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
# tiles' mean by delay buffers at the head of their tree. Global routing
# balances all heads again on its own parasitics.

source flow/cluster/balance.tcl

set tile_means [lmap head [clock_heads 1] { expr {[lindex $head 0] eq "tiles" ? [head_mean $head] : [continue]} }]
balance_heads cts [clock_heads 0] [expr {[tcl::mathop::+ {*}$tile_means] / [llength $tile_means]}] \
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
