# ============================================================================
# floorplan.tcl
# Tile outline, macros, taps and pins
# ============================================================================

source flow/load.tcl
source flow/checks.tcl

check_constrained $report_dir/floorplan_check_setup.rpt

# ============================================================================
# Outline
# ============================================================================

set core_box [list $core_margin $core_margin \
                  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $place_site
source $tracks_script

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Macros
# ============================================================================
# Found by master, each group in name order

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc insts_of_master {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set irf_insts  [insts_of_master $irf_master]
set bank_insts [insts_of_master $bank_master]
if {[llength $irf_insts] != [llength $irf_names]} {
    error "floorplan: [llength $irf_insts] instances of $irf_master, planned [llength $irf_names]"
}
if {[llength $bank_insts] != 4} {
    error "floorplan: [llength $bank_insts] instances of $bank_master, planned 4"
}

proc master_size {name} {
    global dbu
    set master [[ord::get_db] findMaster $name]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_fixed_macro {name x y orient} {
    if {[catch {place_macro -macro_name $name -location [list $x $y] -orientation $orient} message]} {
        error "floorplan: cannot place $name at $x $y ($message)"
    }
}

set middle [expr {$die_height / 2.0}]

# IRF pair, low half below the middle
lassign [master_size $irf_master] irf_width irf_height
set irf_y0 [expr {$middle - $irf_stack_gap / 2.0 - $irf_height}]
set irf_y1 [expr {$middle + $irf_stack_gap / 2.0}]
set planned {}
foreach pattern $irf_names y [list $irf_y0 $irf_y1] {
    set name [lsearch -all -inline -glob $irf_insts $pattern]
    if {[llength $name] != 1} {
        error "floorplan: $pattern names [llength $name] instances of $irf_master"
    }
    place_fixed_macro $name $irf_edge_gap $y $irf_orient
    dict set planned $name $irf_orient
}

# Banks 0 and 1 stand in the stack next to the datapath, 2 and 3 beyond the
# channel.
lassign [master_size $bank_master] bank_width bank_height
set far_x  [expr {$die_width - $bank_edge_gap - $bank_width}]
set near_x [expr {$far_x - $bank_channel - $bank_width}]
set bank_y [list [expr {$middle - $bank_stack_gap / 2.0 - $bank_height}] [expr {$middle + $bank_stack_gap / 2.0}]]
set index 0
foreach x [list $near_x $far_x] {
    foreach y $bank_y {
        set name [lindex $bank_insts $index]
        place_fixed_macro $name $x $y $bank_orient
        dict set planned $name $bank_orient
        incr index
    }
}
puts [format "floorplan: IRF at x %.2f, y %.2f and %.2f; banks at x %.2f and %.2f, y %.2f and %.2f" \
    $irf_edge_gap $irf_y0 $irf_y1 $near_x $far_x {*}$bank_y]

check_macros $planned

# ============================================================================
# Rows and taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# ============================================================================
# Spare groups
# ============================================================================
# Across the core, outside the macros' halos (flow/spares.tcl)

source flow/spares.tcl
place_spare_groups $report_dir/spares.rpt

# ============================================================================
# Pins
# ============================================================================
# Link pins are placed one by one, each north pin straight above its partner
# on the south edge, so that stacked tiles join with straight wires.

proc port_bits {name} {
    set ports [get_ports $name]
    if {![llength $ports]} {
        set ports [get_ports "${name}\[*\]"]
    }
    if {![llength $ports]} {
        error "floorplan: no port $name"
    }
    set names [lmap port $ports { get_name $port }]
    return [lsort -dictionary $names]
}

proc place_link_pins {order y} {
    global link_layer link_pitch die_width
    set pins {}
    foreach name $order {
        lappend pins {*}[port_bits $name]
    }
    set first [expr {$die_width / 2.0 - ([llength $pins] - 1) * $link_pitch / 2.0}]
    set index 0
    foreach pin $pins {
        place_pin -pin_name $pin -layer $link_layer -force_to_die_boundary \
            -location [list [expr {$first + $index * $link_pitch}] $y]
        incr index
    }
}

place_link_pins $north_order $die_height
place_link_pins $south_order 0

place_pin -pin_name $clock_port -layer $clock_layer -location [list 0.0 $middle] -force_to_die_boundary

set west_pins {}
foreach pattern $west_ports {
    foreach port [get_ports $pattern] {
        if {[get_name $port] ne $clock_port} {
            lappend west_pins [get_name $port]
        }
    }
}
set fill_pins {}
foreach pattern $fill_ports {
    foreach port [get_ports $pattern] {
        lappend fill_pins [get_name $port]
    }
}
set other_pins [lmap pin $west_pins { expr {$pin in $fill_pins ? [continue] : $pin} }]
set_io_pin_constraint -pin_names $fill_pins -region left:[format %.3f-%.3f $irf_y0 [expr {$irf_y1 + $irf_height}]]
set_io_pin_constraint -pin_names $other_pins -region left:*
place_pins -hor_layers $west_layers -ver_layers $link_layer -corner_avoidance 2.0

# ============================================================================
# Utilization
# ============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set handle [open $report_dir/floorplan_area.rpt w]
puts $handle [format "%-16s %10.1f um2" core $core_area]
puts $handle [format "%-16s %10.1f um2" cells $cell_area]
puts $handle [format "%-16s %10.1f um2" macros $macro_area]
puts $handle [format "%-16s %10.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle

save_stage $flow_out
