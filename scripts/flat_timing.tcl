# ============================================================================
# flat_timing.tcl
# Cluster and tile copies timed flat, one corner and mode
# ============================================================================
# A session holds one corner, so that no view or latency mixes corners. Its
# results go to FLAT_OUT as tab-separated lines, which flat_tables.py reads.

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set out    $::env(FLAT_OUT)

if {$corner ni {ss ff}} {
    error "flat: unknown corner $corner"
}

set inputs [list \
    tile_netlist    $::env(FLAT_TILE_NETLIST) \
    tile_spef       $::env(FLAT_TILE_SPEF) \
    cluster_netlist $::env(FLAT_CLUSTER_NETLIST) \
    cluster_spef    $::env(FLAT_CLUSTER_SPEF)]
foreach {role file} $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        error "flat: $role $file is missing or empty"
    }
}
set tile_netlist    [dict get $inputs tile_netlist]
set tile_spef       [dict get $inputs tile_spef]
set cluster_netlist [dict get $inputs cluster_netlist]
set cluster_spef    [dict get $inputs cluster_spef]

source flow/platform.tcl
source flow/cluster/settings.tcl

file mkdir [file dirname $out]
set data [open $out.part w]
proc record {args} {
    global data
    puts $data [join $args \t]
}

record session $corner $mode
foreach {role file} $inputs {
    record input $role $file
}
if {[info exists ::env(FLAT_CLUSTER_SOURCE)]} {
    record source cluster_spef $::env(FLAT_CLUSTER_SOURCE)
}

# ============================================================================
# Libraries and netlists
# ============================================================================
# Liberty alone, with no LEF, links the design for timing. The tile's netlist
# is read first, so that every copy links to its module and not to a view.

foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $cluster_netlist

# ============================================================================
# Tile port budgets
# ============================================================================
# In func at SS the tile's own constraints are read on the tile alone, and
# each port's -max input or output delay, as the tool holds it, is its
# budget. The smallest counts where a port has several. Linking the cluster
# deletes these constraints, and the globals and procs that the file leaves
# are removed, so that the cluster's constraints read as before.

proc budget_entry {direction args} {
    global budget_values
    set words {}
    set clock ""
    set max 1
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-clock -reference_pin}} {
            incr index
            if {$word eq "-clock"} { set clock [lindex $args $index] }
        } elseif {$word eq "-min"} {
            set max 0
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            continue
        } else {
            lappend words $word
        }
    }
    if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
        error "flat: cannot read the tile's budgets from set_${direction}_delay $args"
    }
    if {!$max || $clock eq ""} return
    foreach port [lindex $words 1] {
        set value [lindex $words 0]
        if {[dict exists $budget_values $port]} {
            lassign [dict get $budget_values $port] held_direction held
            if {$held_direction ne $direction} {
                error "flat: the tile's constraints give $port both an input and an output delay"
            }
            set value [expr {min($held, $value)}]
        }
        dict set budget_values $port [list $direction $value]
    }
}

if {$corner eq "ss" && $mode eq "func"} {
    if {![info exists ::env(FLAT_TILE_SDC)]} {
        error "flat: FLAT_TILE_SDC names no file of the tile's constraints"
    }
    set tile_sdc $::env(FLAT_TILE_SDC)
    if {![file isfile $tile_sdc] || [file size $tile_sdc] == 0} {
        error "flat: tile_sdc $tile_sdc is missing or empty"
    }
    record input tile_sdc $tile_sdc
    link_design $tile_master
    set ::SIGNOFF_MODE      func
    set ::env(SIGNOFF_MODE) func
    set budget_file [file dirname $out]/tile_budgets.sdc
    set tile_sdc_messages {}
    set own_globals [info globals]
    set own_procs   [info procs ::*]
    with_output_to_variable tile_sdc_messages [list read_sdc $tile_sdc]
    write_sdc $budget_file
    foreach name [info globals] {
        if {$name ni $own_globals && $name ni {own_globals own_procs}} { unset ::$name }
    }
    foreach name [info procs ::*] {
        if {$name ni $own_procs} { rename $name {} }
    }
    unset own_globals own_procs
    puts -nonewline $tile_sdc_messages
    if {[regexp -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing).*$} $tile_sdc_messages line]} {
        error "flat: tile constraints: $line"
    }
    set budget_values {}
    set reader [interp create -safe]
    interp eval $reader {
        proc unknown {args} {}
        proc get_ports {args} { lindex $args end }
        proc get_clocks {args} { lindex $args end }
    }
    interp alias $reader set_input_delay  {} budget_entry input
    interp alias $reader set_output_delay {} budget_entry output
    set handle [open $budget_file]
    interp eval $reader [read $handle]
    close $handle
    interp delete $reader
    if {![dict size $budget_values]} {
        error "flat: $tile_sdc gives no port of $tile_master a budget"
    }
    foreach port [lsort -dictionary [dict keys $budget_values]] {
        lassign [dict get $budget_values $port] direction value
        record budget $port $direction [format %.4f $value]
    }
}

link_design $design_top

set tiles {}
for {set index 0} {$index < $tile_count} {incr index} {
    set name [format $tile_pattern $index]
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] ne $tile_master || ![get_property $cell is_hierarchical]} {
        error "flat: $name is not a linked copy of $tile_master in $cluster_netlist"
    }
    lappend tiles $name
}
set other [llength [get_cells -quiet -filter "ref_name == $tile_master" *]]
if {$other != $tile_count} {
    error "flat: the netlist holds $other copies of $tile_master, not $tile_count"
}
foreach tile $tiles {
    record tile $tile
}

# The tile copy that holds a pin or port, or cluster.
proc part_of {name} {
    global tiles
    if {[regexp {^([^/]+)/.+/} $name -> top] && $top in $tiles} {
        return $top
    }
    return cluster
}

# Untimed pins read INF or -INF.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e30}
}

# ============================================================================
# Parasitics
# ============================================================================
# ASAP7 has one RC set, so the corner's SPEF serves both late and early
# timing. Nets that the reader finds by their pins (STA-3499) are annotated
# all the same, and loads that a net's resistors miss (STA-3192) are judged
# by the annotation check below. Any other message of the reader stops the
# run, since a net whose name points at another net takes that net's
# parasitics unseen.

proc read_parasitics {file args} {
    with_output_to_variable messages [list read_spef {*}$args $file]
    puts -nonewline $messages
    set refused {}
    foreach line [split $messages \n] {
        if {[regexp {^\[(WARNING|ERROR) (STA-[0-9]+)\]} $line -> level code] && $code ni {STA-3499 STA-3192}} {
            lappend refused $line
        }
    }
    if {[llength $refused]} {
        error "flat: $file does not fit the netlist ([llength $refused] messages, first: [lindex $refused 0])"
    }
}

read_parasitics $cluster_spef
foreach tile $tiles {
    read_parasitics $tile_spef -path $tile
}

# ============================================================================
# Constraints
# ============================================================================
# The cluster's constraints pick the mode from SIGNOFF_MODE and take the
# routed tree's latencies once clock_tree_built is set. A constraint that
# names nothing stops the run.

set ::SIGNOFF_MODE      $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built  1
with_output_to_variable sdc_messages [list read_sdc $design_sdc]
puts -nonewline $sdc_messages
if {[regexp -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing).*$} $sdc_messages line]} {
    error "flat: constraints: $line"
}
if {![llength [all_clocks]]} {
    error "flat: $design_sdc defines no clock"
}
set_propagated_clock [all_clocks]

# The tiles' SRAMs keep the wider derate that the tile's own constraints
# give them, because they have a typical view only. The cluster's
# constraints leave it out, as the tile is a view there.
set sram_cells [get_lib_cells [lmap name $macro_masters { string cat */ $name }]]
if {[llength $sram_cells] != [llength $macro_masters]} {
    error "flat: not every SRAM of the platform has a view"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Annotation
# ============================================================================
# Every driver of each part either has parasitics that reach all its loads,
# or drives no load, or carries no arrival in this mode (ties, and the
# buffers behind them, which the placement estimate leaves out). The last
# two cannot move any result and are counted apart.

with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set section ""
set listed {}
set expected {}
foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        set section $kind
        dict set expected $kind $count
        continue
    }
    if {$section eq "" || ![regexp {^ +(\S+)$} $line -> name]} {
        error "flat: cannot read this line of report_parasitic_annotation: $line"
    }
    dict lappend listed $section $name
}
foreach kind {unannotated {partially unannotated}} {
    set count [expr {[dict exists $listed $kind] ? [llength [dict get $listed $kind]] : 0}]
    if {![dict exists $expected $kind] || [dict get $expected $kind] != $count} {
        error "flat: report_parasitic_annotation lists $count $kind drivers against its own count"
    }
}

foreach part [concat $tiles cluster] {
    dict set missing $part {}
    dict set idle $part 0
    dict set untimed $part 0
}
dict for {kind names} $listed {
    foreach name $names {
        set part [part_of $name]
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set pin [get_ports -quiet $name]
            set net [get_nets -quiet $name]
        }
        if {$pin eq ""} {
            error "flat: report_parasitic_annotation names $name, which is neither pin nor port"
        }
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
            dict incr idle $part
        } elseif {![finite [get_property $pin arrival_max]]} {
            dict incr untimed $part
        } else {
            dict lappend missing $part "$name ($kind)"
        }
    }
}

set failures {}
foreach part [concat $tiles cluster] {
    set nets [expr {$part eq "cluster" ? [llength [get_nets -quiet *]] : [llength [get_nets -quiet $part/*]]}]
    set absent [llength [dict get $missing $part]]
    record annotation $part $nets $absent [dict get $idle $part] [dict get $untimed $part]
    if {$absent} {
        lappend failures "$part: $absent timed drivers without full parasitics, first [lindex [dict get $missing $part] 0]"
    }
}
if {[llength $failures]} {
    error "flat: parasitics incomplete: [join $failures {; }]"
}

# ============================================================================
# Worst slack of each placement
# ============================================================================
# A path counts for every tile copy that it starts in, ends in or passes
# through. Those that end inside a copy are found from its cells, and the
# others leave it through one of its outputs. The cluster's own paths
# start and end outside the copies and touch none of their pins.

proc worst_path {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc touches_tile {path} {
    foreach point [get_property $path points] {
        if {[part_of [get_full_name [get_property $point pin]]] ne "cluster"} {
            return 1
        }
    }
    return 0
}

proc record_path {part check path {keyword slack}} {
    if {$path eq ""} {
        record $keyword $part $check none
        return
    }
    set clock [get_property $path endpoint_clock]
    record $keyword $part $check [format %.2f [get_property $path slack]] \
        [expr {$clock eq "" ? "-" : [get_full_name $clock]}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set checks [expr {$corner eq "ss" ? {setup max hold min} : {hold min}}]

foreach {check delay} $checks {
    foreach tile $tiles {
        set inward  [worst_path $delay -to [get_cells $tile/*]]
        set outward [worst_path $delay -through [get_pins $tile/* -filter "direction == output"]]
        set worst $inward
        if {$worst eq "" || ($outward ne "" && [get_property $outward slack] < [get_property $worst slack])} {
            set worst $outward
        }
        record_path $tile $check $worst
    }
}

# Paths through the copy's pins, clock aside

foreach {check delay} $checks {
    foreach tile $tiles {
        set crossed [lmap pin [get_pins $tile/*] {
            if {[get_full_name $pin] eq "$tile/$clock_port"} continue
            set pin
        }]
        record_path $tile $check [worst_path $delay -through $crossed] crossing
    }
}

set own_cells [get_cells -filter "is_hierarchical == 0" *]
set own_from  [concat $own_cells [all_inputs]]
set own_to    [concat $own_cells [all_outputs]]
foreach {check delay} $checks {
    set found ""
    set paths [find_timing_paths -path_delay $delay -from $own_from -to $own_to \
                   -group_path_count 50 -endpoint_path_count 4 -sort_by_slack]
    foreach path $paths {
        if {![touches_tile $path]} {
            set found $path
            break
        }
    }
    if {$found eq "" && [llength $paths]} {
        error "flat: the worst [llength $paths] $check paths of the cluster's own logic all pass through a tile"
    }
    record_path cluster $check $found
}

# ============================================================================
# Clock arrival at the flops
# ============================================================================
# Midway between early and late arrival at the clock pin, from the clock's
# active edge. SRAMs, clock gates and flops that drive a clock are no flops
# of the tree.

proc is_tree_flop {cell} {
    global macro_masters
    if {[get_property $cell ref_name] in $macro_masters || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
        return 0
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 0
        }
    }
    return 1
}

set clocked {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    lassign [$clock waveform] rise_edge fall_edge
    foreach {edge time} [list rise [sta::time_sta_ui $rise_edge] fall [sta::time_sta_ui $fall_edge]] {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set pin_name [get_full_name $pin]
            dict set clocked $pin_name 1
            if {![is_tree_flop [get_cells -of_objects $pin]]} continue
            set early [get_property $pin arrival_min_$edge]
            set late  [get_property $pin arrival_max_$edge]
            if {![finite $early] || ![finite $late]} {
                error "flat: no $edge arrival of $name at $pin_name"
            }
            record arrival $name [part_of $pin_name] $pin_name \
                [format %.2f [expr {$early - $time}]] [format %.2f [expr {$late - $time}]]
        }
    }
}

# ============================================================================
# Time used outside each tile copy
# ============================================================================
# For the tile's port budgets, in func at SS. An input's figure is its latest
# arrival at the copy's first cells, and an output's is the time that the
# cluster takes behind the copy's driver, setup uncertainty included. Both
# count from the copy's mean clock arrival at its flops, as the tile's own
# constraints do. The setup uncertainty is the specification's, which the
# tile's constraints take off an output's time as well.

if {$corner eq "ss" && $mode eq "func"} {
    set clock        [get_clocks $clock_port]
    set period       [get_property $clock period]
    set setup_margin 30.0
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set part [part_of [get_full_name $pin]]
        if {$part eq "cluster" || ![is_tree_flop [get_cells -of_objects $pin]]} continue
        dict lappend times $part [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    foreach tile $tiles {
        if {![dict exists $times $tile]} {
            error "flat: no flop of $tile on $clock_port"
        }
        set mean [expr {[tcl::mathop::+ {*}[dict get $times $tile]] / [llength [dict get $times $tile]]}]
        record tile_clock $tile [format %.2f $mean]

        foreach port [get_pins $tile/* -filter "direction == input"] {
            set name [string range [get_full_name $port] [string length $tile/] end]
            if {$name eq $clock_port} continue
            set latest {}
            foreach load [get_pins -quiet -of_objects [get_nets -quiet $tile/$name] -filter "direction == input"] {
                if {[part_of [get_full_name $load]] ne $tile} continue
                foreach edge {rise fall} {
                    set time [get_property $load arrival_max_$edge]
                    if {[finite $time] && ($latest eq {} || $time > $latest)} { set latest $time }
                }
            }
            if {$latest eq {}} {
                record boundary $tile $name input untimed
            } else {
                record boundary $tile $name input [format %.2f [expr {$latest - $mean}]]
            }
        }
        foreach port [get_pins $tile/* -filter "direction == output"] {
            set name [string range [get_full_name $port] [string length $tile/] end]
            set required {}
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet $tile/$name] -filter "direction == output"] {
                if {[part_of [get_full_name $driver]] ne $tile} continue
                foreach edge {rise fall} {
                    set time  [get_property $driver arrival_max_$edge]
                    set slack [get_property $driver slack_max_$edge]
                    if {[finite $time] && [finite $slack] && ($required eq {} || $time + $slack < $required)} {
                        set required [expr {$time + $slack}]
                    }
                }
            }
            if {$required eq {}} {
                record boundary $tile $name output untimed
            } else {
                record boundary $tile $name output [format %.2f [expr {$period + $mean - $setup_margin - $required}]]
            }
        }
    }
}

set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]] && [is_tree_flop [get_cells -of_objects $pin]]} {
        incr unclocked
    }
}
record unclocked $unclocked

record end
close $data
file rename -force $out.part $out
puts "flat: $corner $mode written to $out"
