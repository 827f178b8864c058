# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================
# Flops are grouped by the clock port that reaches them, so no chain mixes
# domains. A domain's flops are cut into bands that run away from the edge
# of the scan ports, one band a chain, and each chain runs out along one
# half of its band and back along the other, so that both ends lie near the
# scan ports. SDFH has only
# QN, so every stage inverts.

source flow/load.tcl
source flow/checks.tcl

set block [ord::get_db_block]

# ============================================================================
# Clock domain of each scan flop
# ============================================================================

proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port_of [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan_stitch: no clock port reaches [$inst getName]"
    }
    dict lappend domains $port $inst
}

# ============================================================================
# Chain order
# ============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders a band's flops out along one half and back along the other,
# starting at the end nearer the scan input.
proc band_order {insts axis start} {
    set across [expr {1 - $axis}]
    set points [lmap inst $insts { list $inst {*}[centre $inst] }]
    set sorted [lsort -integer -index [expr {1 + $across}] $points]
    set half   [expr {[llength $sorted] / 2}]
    set out    [lsort -integer -index [expr {1 + $axis}] [lrange $sorted 0 [expr {$half - 1}]]]
    set back   [lsort -integer -decreasing -index [expr {1 + $axis}] [lrange $sorted $half end]]
    set ends   [list [lindex $out 0 [expr {1 + $axis}]] [lindex $out end [expr {1 + $axis}]]]
    if {abs([lindex $ends 1] - $start) < abs([lindex $ends 0] - $start)} {
        set out  [lreverse $out]
        set back [lreverse $back]
    }
    lmap point [concat $out $back] { lindex $point 0 }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc port_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The scan output leaves its tie cell for the chain's last QN.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {!$loads} {
                foreach iterm [$old getITerms] {
                    set inst [$iterm getInst]
                    if {[string match TIE* [[$inst getMaster] getName]]} {
                        odb::dbInst_destroy $inst
                    }
                }
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect $net
}

set report {}
dict for {clock insts} $domains {
    set chains [lsearch -all -inline -index 0 $scan_chains $clock]
    if {![llength $chains]} {
        error "scan_stitch: [llength $insts] flops on $clock, but no chain is planned for it"
    }

    # Chains run away from the edge that holds the scan ports.
    set die [$block getDieArea]
    lassign [port_centre [lindex $chains 0 1]] port_x port_y
    set to_side   [expr {min($port_x - [$die xMin], [$die xMax] - $port_x)}]
    set to_bottom [expr {min($port_y - [$die yMin], [$die yMax] - $port_y)}]
    set axis      [expr {$to_side <= $to_bottom ? 0 : 1}]
    set across    [expr {1 - $axis}]

    set sorted [lsort -integer -index [expr {1 + $across}] \
                    [lmap inst $insts { list $inst {*}[centre $inst] }]]
    set count  [llength $chains]
    set total  [llength $sorted]

    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $chains $index] chain_clock scan_in scan_out
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        set band  [lmap point [lrange $sorted $first $last] { lindex $point 0 }]
        set order [band_order $band $axis [lindex [port_centre $scan_in] $axis]]

        # The chain must not end on a synchronizer's first stage, whose
        # output would then reach a port.
        set tail_flop [lindex $order end]
        if {[string match $scan_last_avoid [string map {\\ {}} [$tail_flop getName]]]} {
            for {set at [expr {[llength $order] - 2}]} {$at >= 0} {incr at -1} {
                set other [lindex $order $at]
                if {![string match $scan_last_avoid [string map {\\ {}} [$other getName]]]} {
                    set order [concat [lreplace $order $at $at] [list $other]]
                    break
                }
            }
        }

        set previous [port_net $scan_in]
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        drive_port $scan_out $previous
        lappend report [list $scan_in $scan_out $clock [llength $order]]
    }
}

# ============================================================================
# Gated scan outputs
# ============================================================================
# Where the level asks for it, each scan output passes an AND with the scan
# enable, so that it stays at 0 in functional mode as the RTL has it and no
# functional path runs to it. Names of the new gates and nets carry no
# brackets, which parasitics readers take for a bus.

proc plain_name {name} {
    string trim [regsub -all {[^A-Za-z0-9]+} $name _] _
}

if {[llength $scan_out_gate]} {
    lassign $scan_out_gate gate_master enable_pin data_pin out_pin
    set master [[ord::get_db] findMaster $gate_master]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set gated 0
    foreach bterm [$block getBTerms] {
        if {![string match $scan_gated_outputs [$bterm getName]]} continue
        set chain_net [$bterm getNet]
        set port_net  [odb::dbNet_create $block [plain_name [$bterm getName]]_gated]
        $bterm disconnect
        $bterm connect $port_net
        set gate [odb::dbInst_create $block $master [plain_name [$bterm getName]]_gate]
        [$gate findITerm $enable_pin] connect $enable_net
        [$gate findITerm $data_pin] connect $chain_net
        [$gate findITerm $out_pin] connect $port_net
        set box [$bterm getBBox]
        $gate setLocation [$box xMin] [$box yMin]
        $gate setPlacementStatus PLACED
        incr gated
    }
    puts "scan_stitch: $gated scan outputs gated by $scan_enable"
}

global_connect
check_supplies {VDD VSS} 0
check_constrained $report_dir/scan_stitch_check_setup.rpt

set handle [open $report_dir/scan_chains.rpt w]
puts $handle [format "%-14s %-14s %-10s %s" input output clock flops]
foreach row $report {
    puts $handle [format "%-14s %-14s %-10s %d" {*}$row]
}
close $handle

save_stage $flow_out
