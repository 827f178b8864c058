# ============================================================================
# cts.tcl
# Tile clock tree, early IRF read clock and repair
# ============================================================================

source flow/load.tcl
source flow/checks.tcl
source flow/repair.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM clock gates off the tree
# ============================================================================
# Every SRAM clock pin is driven by a clock gate of its own. The tree
# builder would give the gates a macro tree of their own, clocked well ahead
# of the flops, so their clock pins wait outside until the register tree
# stands.

unset_clock_latency $early_clock_sinks

set macro_sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {sink_master pin} $cts_macro_pins {
        if {$master ne $sink_master} continue
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts: [$inst getName]/$pin has no clock"
        }
        set gate {}
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { set gate [$driver getInst] }
        }
        if {$gate eq {} || [$gate findITerm CLK] eq "NULL" || [llength [$net getITerms]] != 2} {
            error "cts: [$inst getName]/$pin is not driven by a clock gate of its own"
        }
        set gate_clock [$gate findITerm CLK]
        lappend macro_sinks [list $iterm $gate]
        $gate_clock disconnect
    }
}
puts "cts: [llength $macro_sinks] SRAM clock gates taken off"

# ============================================================================
# Tree
# ============================================================================

if {$cts_wire_layer ne ""} {
    set_wire_rc -clock -layer $cts_wire_layer
}
estimate_parasitics -placement

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# The spare flops are sinks of the tree; from here on they keep their size.
source flow/spares.tcl
puts "cts: [hold_spare_flops] spare flops held"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# SRAM clock gates on the register tree
# ============================================================================
# Each SRAM clock pin loads 25 fF, so its gate is sized up and placed beside
# the pin. The gate hangs on a net of the register tree that arrives early
# enough for the pin's aim (the registers' mean arrival, less the planned
# advance for the IRF read clock), the nearest such net among the latest,
# and delay buffers in front of the gate trim it to within 15 ps below and
# 10 ps above that aim. Only nets that the port's own net reaches through
# the tree's buffers take a gate, never one behind another clock gate.
# Arrivals are the mean of early and late at SS.

set timing_scene [lindex $repair_corners 0]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return [list $x $y]
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_tree {root} {
    set nets [list $root]
    set seen [list [$root getName]]
    for {set at 0} {$at < [llength $nets]} {incr at} {
        foreach iterm [[lindex $nets $at] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                if {[[$out getNet] getName] in $seen} continue
                lappend seen [[$out getNet] getName]
                lappend nets [$out getNet]
            }
        }
    }
    return $nets
}

# The registers' mean arrival counts flops alone, as the port budgets do.
set ::clock_tree_built 1
set register_arrival [mean_clock_arrival clk $timing_scene]

set clock_root [[$block findBTerm $clock_port] getNet]
set tree_nets {}
foreach net [buffer_tree $clock_root] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        lappend tree_nets [list $net 0.0 [[$block findBTerm $clock_port] getBBox]]
    } else {
        lappend tree_nets [list $net [pin_arrival [$driver getName]] [[$driver getInst] getBBox]]
    }
}

set gate_master [[ord::get_db] findMaster $macro_clock_gate]
if {$gate_master eq "NULL"} {
    error "cts: no master $macro_clock_gate"
}

# The nearest net, weighed by distance, that arrives by the given time
proc hang_gate {iterm gate latest} {
    global tree_nets dbu macro_clock_ps_per_um
    lassign [iterm_location $iterm] x y
    set best {}
    foreach tree $tree_nets {
        lassign $tree net at box
        if {$at eq {} || $at > $latest} continue
        set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set score [expr {$latest - $at + $gap / double($dbu) * $macro_clock_ps_per_um}]
        if {$best eq {} || $score < [lindex $best 1]} { set best [list $net $score $at] }
    }
    if {$best eq {}} {
        error "cts: no tree net arrives early enough for [$iterm getName]"
    }
    set clock [$gate findITerm CLK]
    if {[$clock getNet] ne "NULL"} { $clock disconnect }
    $clock connect [lindex $best 0]
    puts [format "cts: %s on %s (%.1f ps)" [$iterm getName] [[lindex $best 0] getName] [lindex $best 2]]
    return [lindex $best 2]
}

# A pin's aim is the registers' mean arrival, less the advance of an early
# pin. The port's own net is the earliest point of the tree, so the
# advance can be no more than a gate's delay short of the registers.
proc pin_aim {pin} {
    global sink_aims register_arrival early_clock_aim macro_clock_gate_delay
    if {![dict get $sink_aims $pin]} {
        return $register_arrival
    }
    return [expr {$register_arrival - min($early_clock_aim, $register_arrival - $macro_clock_gate_delay)}]
}

set sink_aims {}
set driver_inputs {}
set hung_at {}
foreach sink $macro_sinks {
    lassign $sink iterm gate
    set pin [[$iterm getMTerm] getName]
    set early [expr {[[[$iterm getInst] getMaster] getName] eq $early_clock_master && $pin in $early_clock_pins}]
    lappend sink_aims [$iterm getName] $early
    set aim [pin_aim [$iterm getName]]
    lassign [iterm_location $iterm] x y
    $gate swapMaster $gate_master
    $gate setLocation [expr {$x + $dbu}] $y
    $gate setPlacementStatus PLACED
    dict set hung_at [$iterm getName] [hang_gate $iterm $gate [expr {$aim - $macro_clock_gate_delay}]]
    dict set driver_inputs [$iterm getName] [[$gate findITerm CLK] getName]
}
detailed_placement
estimate_parasitics -placement

# A gate with its wire can take longer than planned. A pin that then comes
# late is hung again by its own measured delay, with 5 ps in hand.
set register_arrival [mean_clock_arrival clk $timing_scene]
set rehung 0
foreach sink $macro_sinks {
    lassign $sink iterm gate
    set name [$iterm getName]
    set aim [pin_aim $name]
    set at [pin_arrival $name]
    if {$at <= $aim + 5.0} continue
    set delay [expr {$at - [dict get $hung_at $name]}]
    dict set hung_at $name [hang_gate $iterm $gate [expr {$aim - $delay - 5.0}]]
    incr rehung
}
if {$rehung} {
    detailed_placement
    estimate_parasitics -placement
}

# The gates load the upper nets, so the registers' arrival is read again
# in every round.
for {set round 0} {$round < 12} {incr round} {
    set register_arrival [mean_clock_arrival clk $timing_scene]
    set trimmed 0
    foreach pin [dict keys $sink_aims] {
        set at [pin_arrival $pin]
        set aim [pin_aim $pin]
        puts [format "cts: round %d, %s at %.1f ps, aim %.1f ps" $round $pin $at $aim]
        if {$at >= $aim - 15.0} continue
        insert_buffer -buffer_cell $macro_clock_buffer -load_pins [sta::find_pin [dict get $driver_inputs $pin]] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay
        incr trimmed
    }
    if {!$trimmed} break
    detailed_placement
    estimate_parasitics -placement
}
set register_arrival [mean_clock_arrival clk $timing_scene]
foreach pin [dict keys $sink_aims] {
    set at [pin_arrival $pin]
    set aim [pin_aim $pin]
    if {$at < $aim - 15.0 || $at > $aim + 10.0} {
        report_checks -scene $timing_scene -path_delay max -through [sta::find_pin $pin] \
            -format full_clock_expanded -fields {cap slew}
        error [format "cts: %s arrives at %.1f ps, aim %.1f ps" $pin $at $aim]
    }
}

# ============================================================================
# Constraints behind the tree
# ============================================================================
# Port budgets now count from the registers' mean arrival.

read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================
# Every port that switches gets a buffer of its own, which the repairs
# keep. Hold is repaired with the test controls free, so that the shift
# paths into the scan inputs get their buffers too.

free_test_controls
buffer_ports
hold_test_controls
repair_stage $repair_post_setup $repair_post_hold

detailed_placement
check_placement
global_connect
check_supplies {VDD VSS}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report $report_dir/cts.rpt
set handle [open $report w]
set register_arrival [mean_clock_arrival clk $timing_scene]
puts $handle [format "%-32s %8.1f ps" "register mean arrival (SS)" $register_arrival]
foreach pin [dict keys $sink_aims] {
    puts $handle [format "%-32s %8.1f ps, %.1f ps ahead" $pin [pin_arrival $pin] \
        [expr {$register_arrival - [pin_arrival $pin]}]]
}
close $handle
foreach corner $repair_corners {
    report_clock_skew -corner $corner >> $report
    report_clock_latency -corner $corner >> $report
    report_checks -path_delay max -scene $corner -format end -group_path_count 1 >> $report
    report_checks -path_delay min -scene $corner -format end -group_path_count 1 >> $report
}
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $report_dir/cts_hold.rpt

check_constrained $report_dir/cts_check_setup.rpt
save_stage $flow_out
