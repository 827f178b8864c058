# ============================================================================
# balance.tcl
# Delay buffers that balance the clock taps' heads
# ============================================================================
# A head is a tap with its free loads, its gate driver, or the two tiles'
# pins of a row. A tile's flops see its pin's arrival plus the tile's
# published insertion delay. Heads are found by the tree's net names, so
# that a later stage can balance again.

set insertion_file [file rootname [regsub {_[a-z]+\.lib$} [lindex $block_libs 0] {}]]_insertion.tcl
source $insertion_file

set ::clock_tree_built 1
set timing_scene [lindex $flow_corner 0]

# Flops, or with blocks set the blocks' clock pins, below a net, found
# through the tree's buffers
proc flops_below {net {blocks 0}} {
    set found {}
    set nets [list $net]
    for {set at 0} {$at < [llength $nets]} {incr at} {
        foreach iterm [[lindex $nets $at] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            } elseif {$blocks ? [$master isBlock] : [string match *DF* [$master getName]]} {
                lappend found [$iterm getName]
            }
        }
    }
    return $found
}

# Gated flops, through a gate driver and its clock gates
proc gated_flops {driver} {
    set flops {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend flops {*}[flops_below $gated] }
    }
    return $flops
}

proc mean_of {pins} {
    set times {}
    foreach pin $pins {
        set at [pin_arrival $pin]
        if {$at ne {}} { lappend times $at }
    }
    if {![llength $times]} { return {} }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Heads of the row stages' taps and the foot's tap, each free and gated,
# and with tiles set the rows' tile taps too
proc clock_heads {with_tiles} {
    set block [ord::get_db_block]
    set heads {}
    set names [lsort -dictionary [lmap net [$block getNets] {
        expr {[regexp {^clk_(row_[0-9]+|foot)$} [$net getName]] ? [$net getName] : [continue]}
    }]]
    foreach name $names {
        set net [$block findNet $name]
        set driver [$block findInst ${name}_gates]
        lappend heads [list free $net $driver]
        if {$driver ne "NULL"} { lappend heads [list gated $net $driver] }
    }
    if {$with_tiles} {
        foreach net [$block getNets] {
            if {[regexp {^clk_tiles_[0-9]+$} [$net getName]]} { lappend heads [list tiles $net NULL] }
        }
    }
    return $heads
}

proc head_mean {head} {
    global clock_insertion timing_scene
    lassign $head kind net driver
    switch $kind {
        free  { return [mean_of [flops_below $net]] }
        gated { return [mean_of [gated_flops $driver]] }
        tiles {
            set mean [mean_of [flops_below $net 1]]
            return [expr {$mean eq {} ? {} : $mean + $clock_insertion($timing_scene)}]
        }
    }
}

# A chain of delay buffers in front of a gate driver
proc feeds_driver {inst driver} {
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} { return 0 }
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[$iterm getInst] eq $driver} { return 1 }
            lappend next [$iterm getInst]
        }
        if {[llength $next] != 1} { return 0 }
        set inst [lindex $next 0]
    }
    return 0
}

# Loads that a delay buffer goes in front of: the free loads of a tap, the
# gate driver, or the input of a tiles' tap. A buffer after a tiles' tap
# would drive both tiles' pins and added 53 ps where 25 were asked. The
# delay buffers of a gated head are no free loads: taken as such, a later
# round delayed both heads, and the gated heads came 100 ps late.
proc head_loads {head} {
    lassign $head kind net driver
    if {$kind eq "gated"} {
        return [list [sta::find_pin [[$driver findITerm A] getName]]]
    }
    if {$kind eq "tiles"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return [list [sta::find_pin [[[$iterm getInst] findITerm A] getName]]] }
        }
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$kind eq "free" && [[$inst getMaster] isBlock]} continue
        if {$kind eq "free" && $driver ne "NULL" && ($inst eq $driver || [feeds_driver $inst $driver])} continue
        lappend loads [sta::find_pin [$iterm getName]]
    }
    return $loads
}

# A delay buffer stands beside its one load, or beside the tap when it
# takes several, so that the strong tap keeps driving the long wire. Left
# where the insertion put it, one stood 55 um away at the foot of its row,
# and its routed wire made the row's flops 40 ps later than the estimate
# that the balance aimed with.
proc delay_head {head} {
    global balance_buffer
    lassign $head kind net driver
    set block [ord::get_db_block]
    set loads [head_loads $head]
    if {[llength $loads] == 1} {
        set anchor [[$block findITerm [get_full_name [lindex $loads 0]]] getInst]
    } else {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set anchor [$iterm getInst] }
        }
    }
    insert_buffer -buffer_cell $balance_buffer -load_pins $loads -buffer_name clk_balance -net_name clk_balance
    foreach iterm [[[$block findITerm [get_full_name [lindex $loads 0]]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setLocation {*}[$anchor getLocation] }
    }
}

# Heads earlier than the aim by more than the window take delay buffers,
# round by round, with the parasitics estimated again by the given command.
proc balance_heads {label heads aim estimate} {
    global balance_window balance_step
    for {set round 0} {$round < 24} {incr round} {
        set trimmed 0
        foreach head $heads {
            set mean [head_mean $head]
            if {$mean eq {}} continue
            puts [format "%s: round %d, %s head of %s at %.1f ps, aim %.1f ps" $label $round \
                [lindex $head 0] [[lindex $head 1] getName] $mean $aim]
            if {$mean >= $aim - $balance_window} continue
            set count [expr {min(4, max(1, int(($aim - $mean) / $balance_step)))}]
            for {set buffer 0} {$buffer < $count} {incr buffer} {
                delay_head $head
            }
            incr trimmed
        }
        if {!$trimmed} break
        legalize
        {*}$estimate
    }
}

proc report_heads {handle} {
    foreach head [clock_heads 1] {
        set mean [head_mean $head]
        if {$mean eq {}} continue
        puts $handle [format "%-28s %8.1f ps" "[[lindex $head 1] getName], [lindex $head 0]" $mean]
    }
}
