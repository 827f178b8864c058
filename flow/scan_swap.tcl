# ============================================================================
# scan_swap.tcl
# Swaps every DFFHQN for its SDFH scan twin
# ============================================================================
# SDFH has the pins of DFFHQN plus SI and SE, so the flop is rebuilt under
# its own name, in its placement group. Until the chains are stitched, SI reads the flop's own QN,
# which keeps the pin timed and leaves the function unchanged while SE is 0.

source flow/load.tcl
source flow/checks.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
    error "scan_swap: port $scan_enable drives no net"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> base vt]} continue
    # Spare flops stay plain and off the chains
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    if {![dict exists $scan_flop_map $base]} {
        lappend kept $master_name
        continue
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no master [dict get $scan_flop_map $base]_ASAP7_75t_$vt"
    }

    set name   [$inst getName]
    set nets   {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group  [$inst getGroup]

    set twin [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach pin {D CLK QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$twin findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$twin findITerm SE] connect $enable_net
    [$twin findITerm SI] connect [dict get $nets QN]
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    if {$status ne "NONE"} {
        $twin setOrigin {*}$origin
        $twin setOrient $orient
        $twin setPlacementStatus $status
    }

    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

if {[llength $kept]} {
    error "scan_swap: flops without a scan twin: [lsort -unique $kept]"
}
puts "scan_swap: $swapped flops swapped"

# Flops that remain plain would be missed by the chains.
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]} { incr plain }
}
if {$plain} {
    error "scan_swap: $plain flops have no scan twin"
}

global_connect
check_supplies {VDD VSS}
check_constrained $report_dir/scan_swap_check_setup.rpt

set handle [open $report_dir/scan_swap.rpt w]
puts $handle "swapped $swapped"
close $handle

save_stage $flow_out
