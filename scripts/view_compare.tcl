# ============================================================================
# view_compare.tcl
# Hand-off views read against their own layout
# ============================================================================
# Run from the repository root. COMPARE_PART picks the part: layout (in
# openroad, with the final DEF), timing and sdc (one session each) write
# records to COMPARE_OUT, and table (in tclsh) prints those of
# COMPARE_RECORDS.

set part $::env(COMPARE_PART)
if {$part ni {layout timing sdc table}} {
    error "compare: unknown part $part"
}

proc record {args} {
    global data
    puts $data [join $args \t]
}

proc open_records {} {
    global data
    set out $::env(COMPARE_OUT)
    file mkdir [file dirname $out]
    set data [open $out.part w]
}

proc close_records {} {
    global data
    close $data
    file rename -force $::env(COMPARE_OUT).part $::env(COMPARE_OUT)
}

# The ports compared, an input and an output of each interface
set interfaces(tile) {
    code     code_fill_data[0] code_req_addr[0]
    sample   samp_in_data[0]   samp_out_data[0]
    register reg_req_wdata[0]  reg_rsp_rdata[0]
    north    north_in_data[0]  north_out_data[0]
    south    south_in_data[0]  south_out_data[0]
}
set interfaces(cluster) {
    axi      m_axi_rdata[0]    m_axi_arvalid
    s_axis   s_axis_tdata[0]   s_axis_tready
    m_axis   m_axis_tready     m_axis_tdata[0]
    ring     ring_in_data[0]   ring_out_data[0]
}

# ============================================================================
# Abstract against the final DEF and the GDS
# ============================================================================

proc um {value} {
    global dbu
    format %g [expr {double($value) / $dbu}]
}

proc box_text {box} {
    join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }]
}

# Edges that a pin shape lies on
proc sides_of {x0 y0 x1 y1 width height} {
    set sides {}
    if {$y0 == 0} { lappend sides south }
    if {$y1 == $height} { lappend sides north }
    if {$x0 == 0} { lappend sides west }
    if {$x1 == $width} { lappend sides east }
    expr {[llength $sides] ? [join $sides +] : "inside"}
}

proc tally {sides} {
    set counts {}
    foreach side $sides {
        dict incr counts $side
    }
    join [lmap side [lsort [dict keys $counts]] { string cat $side " " [dict get $counts $side] }] ", "
}

if {$part eq "layout"} {
    set level $::env(COMPARE_LEVEL)
    source flow/platform.tcl
    source flow/$level/settings.tcl

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs $::env(COMPARE_BLOCK_LEFS)] {
        read_lef $lef
    }
    read_lef $::env(COMPARE_LEF)
    read_def $::env(COMPARE_DEF)

    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $design_top]
    if {$master eq "NULL"} {
        error "compare: $::env(COMPARE_LEF) has no macro $design_top"
    }
    set die [$block getDieArea]
    set width  [$master getWidth]
    set height [$master getHeight]

    set gds_box {}
    set gds_layers {}
    set handle [open $::env(COMPARE_GDS_BOX)]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] kind name box
        if {$kind eq "gds"} { set gds_box $box }
        if {$kind eq "gds_layer"} { dict set gds_layers $name $box }
    }
    close $handle

    open_records
    record size $level "[um $width] x [um $height]" "die [um [$die dx]] x [um [$die dy]] at [um [$die xMin]] [um [$die yMin]]" \
        [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == $width && [$die dy] == $height ? "same" : "differs"}]
    lassign $gds_box gx0 gy0 gx1 gy1
    set past [expr {max(-$gx0, -$gy0, $gx1 - [um $width], $gy1 - [um $height])}]
    record gds $level "SIZE 0 0 [um $width] [um $height]" "GDS top $gds_box" \
        [expr {$past <= 0 ? "within" : [format "%.3f um past the edge" $past]}]

    # Pins: every shape by layer and box, in database units
    set view_pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set view_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
    }
    set layout_pins {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
                    [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
            }
        }
        dict set layout_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
    }

    foreach side {view layout} {
        set signals($side) {}
        set sides($side) {}
        dict for {name pin} [set ${side}_pins] {
            lassign $pin type direction shapes
            if {$type ni {POWER GROUND}} {
                lappend signals($side) $name
                set edges [lmap shape $shapes { sides_of {*}[lrange $shape 1 4] $width $height }]
                lappend sides($side) [join [lsort -unique $edges] /]
            }
        }
    }
    set differing {}
    foreach name [lsort -unique [concat $signals(view) $signals(layout)]] {
        if {![dict exists $view_pins $name] || ![dict exists $layout_pins $name]
                || [dict get $view_pins $name] ne [dict get $layout_pins $name]} {
            lappend differing $name
        }
    }
    record pins $level "[llength $signals(view)] signal" "[llength $signals(layout)] signal" \
        [expr {[llength $differing] ? "[llength $differing] differ, first [lindex $differing 0]" : "same names, directions and shapes"}]
    record sides $level [tally $sides(view)] [tally $sides(layout)] \
        [expr {[tally $sides(view)] eq [tally $sides(layout)] ? "same" : "differs"}]

    # A few positions: the clock, and the first and last pin along each edge
    set chosen [list $clock_port]
    foreach side {south north west east} {
        set along {}
        foreach name $signals(layout) {
            set shape [lindex [dict get $layout_pins $name] 2 0]
            if {[sides_of {*}[lrange $shape 1 4] $width $height] eq $side} {
                lappend along [list $name [lindex $shape [expr {$side in {south north} ? 1 : 2}]]]
            }
        }
        set along [lsort -integer -index 1 $along]
        if {[llength $along]} {
            lappend chosen [lindex $along 0 0] [lindex $along end 0]
        }
    }
    foreach name [lsort -unique $chosen] {
        set texts {}
        foreach side {view layout} {
            set pins [set ${side}_pins]
            if {[dict exists $pins $name]} {
                set shape [lindex [dict get $pins $name] 2 0]
                lappend texts "[lindex $shape 0] [join [lmap value [lrange $shape 1 4] { um $value }]]"
            } else {
                lappend texts none
            }
        }
        record position $level "pin $name" {*}$texts [expr {[lindex $texts 0] eq [lindex $texts 1] ? "same" : "differs"}]
    }

    foreach name [lsort [dict keys $view_pins]] {
        lassign [dict get $view_pins $name] type direction shapes
        if {$type ni {POWER GROUND}} continue
        set layout_shapes [expr {[dict exists $layout_pins $name] ? [lindex [dict get $layout_pins $name] 2] : {}}]
        set texts {}
        foreach list [list $shapes $layout_shapes] {
            set layers {}
            foreach shape $list { dict incr layers [lindex $shape 0] }
            lappend texts [join [lmap layer [lsort [dict keys $layers]] { string cat $layer " " [dict get $layers $layer] }] ", "]
        }
        record power $level "pin $name" {*}$texts [expr {$shapes eq $layout_shapes ? "same shapes" : "differs"}]
    }

    # Obstructions: each layer's OBS against the GDS shapes of that layer,
    # and the DEF's layer blockages, which must stand in the OBS as they are
    set obstructions {}
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] [box_text $box]
    }
    set blockages {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict lappend blockages [[$box getTechLayer] getName] [box_text $box]
    }
    foreach layer [lsort [dict keys $gds_layers]] {
        if {![dict exists $obstructions $layer]} {
            record obs $level "OBS $layer" none "GDS [dict get $gds_layers $layer]" "layer not blocked"
            continue
        }
        lassign [dict get $gds_layers $layer] lx0 ly0 lx1 ly1
        set covered 0
        foreach rect [dict get $obstructions $layer] {
            lassign $rect ox0 oy0 ox1 oy1
            if {$ox0 <= $lx0 && $oy0 <= $ly0 && $ox1 >= $lx1 && $oy1 >= $ly1} { set covered 1 }
        }
        record obs $level "OBS $layer" [join [dict get $obstructions $layer] ", "] "GDS [dict get $gds_layers $layer]" \
            [expr {$covered ? "covers" : "leaves shapes out"}]
    }
    set layers {}
    set missing {}
    set rects {}
    dict for {layer boxes} $blockages {
        foreach box $boxes {
            lappend layers $layer
            lappend rects $box
            if {![dict exists $obstructions $layer] || $box ni [dict get $obstructions $layer]} {
                lappend missing $layer
            }
        }
    }
    if {[llength $layers]} {
        set text "[join [lsort -unique $rects] {, }] on [join $layers { }]"
        record keepout $level "OBS rects" $text "DEF blockage $text" \
            [expr {[llength $missing] ? "not in the OBS on [join $missing { }]" : "same, on every layer"}]
    }
    close_records
}

# ============================================================================
# Timing view against a timing session
# ============================================================================
# The views are written with no driver on the ports, and their checks
# leave the clock uncertainty out, so this session takes neither and its
# ideal edges meet the tables' first entries. A view's checks carry the
# derates, but its arcs to the outputs do not, since the next level's
# derate applies to them, so those arcs are timed with the derates at 1.
#
# An output's tables are indexed by the whole load on its driver, and the
# port's own net inside the level stands in the view as the pin's
# capacitance, which the next level adds to its load. The session already
# holds that net in its parasitics, so each output is loaded with the
# table's first capacitance less the pin's.

# One timing group's first entries: {rise fall}
proc first_entries {group names} {
    set values {}
    foreach name $names {
        set pattern [string map [list NAME $name] {NAME\([^)]*\) \{\s*values\("([-0-9.e+]+)}]
        if {![regexp $pattern $group -> value]} {
            return {}
        }
        lappend values $value
    }
    return $values
}

# {kind clock} -> {rise fall} of the view's pin, the table's first load
# and the pin's capacitance
proc view_arcs {text port} {
    set start [string first "pin(\"$port\") \{" $text]
    if {$start < 0} {
        error "compare: the view has no pin $port"
    }
    set depth 0
    for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
        set char [string index $text $at]
        if {$char eq "\{"} { incr depth }
        if {$char eq "\}" && [incr depth -1] == 0} break
    }
    set body [string range $text $start $at]

    set arcs {}
    set load {}
    set capacitance 0.0
    regexp -line {^\s*capacitance : ([-0-9.e+]+);} $body -> capacitance
    foreach group [lrange [split [string map [list "timing() \{" \x01] $body] \x01] 1 end] {
        regexp {related_pin : "([^"]+)"} $group -> clock
        regexp {timing_type : (\w+)} $group -> type
        switch $type {
            setup_rising { dict set arcs [list setup $clock] [first_entries $group {rise_constraint fall_constraint}] }
            hold_rising  { dict set arcs [list hold $clock] [first_entries $group {rise_constraint fall_constraint}] }
            rising_edge {
                set side [expr {[string match "*sdf_cond*" $group] ? "early" : "late"}]
                dict set arcs [list $side $clock] [first_entries $group {cell_rise cell_fall}]
                regexp {cell_rise\((\w+)\)} $group -> template
                set load [table_load $text $template]
            }
        }
    }
    list $arcs $load $capacitance
}

# The first capacitance of a table template
proc table_load {text template} {
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{([^\}]*)\}}]
    if {![regexp $pattern $text -> body]} {
        error "compare: no template $template in the view"
    }
    set variables [regexp -all -inline {variable_\d : (\w+)} $body]
    set indices [regexp -all -inline {index_\d\("([^"]+)"\)} $body]
    foreach {- variable} $variables {- index} $indices {
        if {$variable eq "total_output_net_capacitance"} {
            return [lindex [split $index ,] 0]
        }
    }
    error "compare: template $template has no load index"
}

# The worst path that ends at a timing check, from the port's edge
proc check_path {port edge delay} {
    foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                      -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        if {[get_ports -quiet [get_full_name [get_property $path endpoint]]] eq ""} {
            return $path
        }
    }
    return ""
}

# The latest or earliest path from a register to the port's edge
proc output_path {port edge delay} {
    foreach path [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay \
                      -group_path_count 20 -endpoint_path_count 20 -sort_by_slack] {
        if {[get_ports -quiet [get_full_name [get_property $path startpoint]]] eq ""} {
            return $path
        }
    }
    return ""
}

if {$part eq "timing"} {
    set level  $::env(COMPARE_LEVEL)
    set corner $::env(COMPARE_CORNER)
    source flow/platform.tcl
    source flow/$level/settings.tcl

    foreach lib [concat [cell_libs $corner] $macro_libs] {
        read_liberty $lib
    }
    foreach netlist $::env(COMPARE_NETLISTS) {
        read_verilog $netlist
    }
    link_design $design_top
    read_spef $::env(COMPARE_SPEF)
    if {$level eq "cluster"} {
        for {set index 0} {$index < $tile_count} {incr index} {
            read_spef -path [format $tile_pattern $index] $::env(COMPARE_TILE_SPEF)
        }
    }

    set ::env(SDC_NO_DRIVERS) 1
    set ::env(SIGNOFF_MODE)   func
    set ::clock_tree_built    1
    read_sdc $design_sdc
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 0.0 [all_clocks]
    set_clock_uncertainty -hold  0.0 [all_clocks]

    # The tiles' SRAMs keep the tile's own wider derate, as in flat timing
    set sram_cells [get_lib_cells [lmap name $macro_masters { string cat */ $name }]]
    if {$level eq "cluster"} {
        set_timing_derate -early 0.90 -cell_delay $sram_cells
        set_timing_derate -late  1.10 -cell_delay $sram_cells
    }

    set handle [open $::env(COMPARE_LIB)]
    set text [read $handle]
    close $handle

    open_records
    set interface_of {}
    set interface_arcs {}
    foreach {interface input output} $interfaces($level) {
        lassign [view_arcs $text $input] arcs
        foreach {kind delay} {setup max hold min} {
            set measured {}
            set clock ""
            foreach edge {rise fall} {
                set path [check_path $input $edge $delay]
                if {$path eq ""} {
                    error "compare: no $kind check from $input"
                }
                set clock  [get_full_name [get_property $path endpoint_clock]]
                set start  [get_property [lindex [get_property $path points] 0] arrival]
                set slack  [get_property $path slack]
                if {$kind eq "setup"} {
                    lappend measured [expr {[get_property [get_clocks $clock] period] - $slack - $start}]
                } else {
                    lappend measured [expr {$start - $slack}]
                }
            }
            set view [expr {[dict exists $arcs [list $kind $clock]] ? [dict get $arcs [list $kind $clock]] : {}}]
            record arc $level $corner $interface $input $kind $clock {*}[expr {[llength $view] ? $view : {none none}}] \
                {*}[lmap value $measured { format %.2f $value }]
        }
        dict set interface_of $output $interface
    }

    # Every output, the interface ports among them. An output that neither
    # the view nor the session times is held constant or gated in func.
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
    set_timing_derate -early 1.0 -cell_delay $sram_cells
    set_timing_derate -late  1.0 -cell_delay $sram_cells
    set ports [lsort [lmap port [all_outputs] { get_full_name $port }]]
    foreach name [dict keys $interface_of] {
        if {$name ni $ports} {
            error "compare: $level has no output $name"
        }
    }
    foreach output $ports {
        lassign [view_arcs $text $output] arcs load capacitance
        set external 0.0
        if {$load ne ""} {
            set external [expr {$load - $capacitance}]
            if {$external < -0.001} {
                error "compare: the first load of $output, $load fF, lies below its pin capacitance of $capacitance fF"
            }
        }
        set_load [expr {max($external, 0.0)}] [get_ports $output]
        foreach {kind delay} {late max early min} {
            set measured {}
            set clock ""
            foreach edge {rise fall} {
                set path [output_path $output $edge $delay]
                if {$path eq ""} {
                    lappend measured none
                    continue
                }
                set clock [get_full_name [get_property $path startpoint_clock]]
                lappend measured [format %.2f [get_property $path arrival]]
            }
            if {$clock eq ""} {
                set clock [lindex [lsearch -inline -index 0 [dict keys $arcs] $kind] 1]
            }
            set view [expr {[dict exists $arcs [list $kind $clock]] ? [dict get $arcs [list $kind $clock]] : {none none}}]
            if {[dict exists $interface_of $output]} {
                if {"none" in $measured} {
                    error "compare: no register reaches $output"
                }
                dict lappend interface_arcs $output [list $kind $clock {*}$view {*}$measured]
            }
            record output $level $corner $output $kind [expr {$clock eq "" ? "-" : $clock}] {*}$view {*}$measured
        }
    }
    foreach {interface input output} $interfaces($level) {
        foreach arc [dict get $interface_arcs $output] {
            record arc $level $corner $interface $output {*}$arc
        }
    }
    close_records
}

# ============================================================================
# Constraints with the hand-off netlist and parasitics
# ============================================================================
# The mode's view is read alone, and its worst slacks at SS are held
# against the flow's final report, which times the functional mode.

proc worst {delay} {
    with_output_to_variable text { report_worst_slack -$delay -digits 2 }
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> value]} {
        error "compare: cannot read the worst $delay slack: $text"
    }
    return $value
}

if {$part eq "sdc"} {
    set level $::env(COMPARE_LEVEL)
    set mode  $::env(COMPARE_MODE)
    source flow/platform.tcl
    source flow/$level/settings.tcl

    foreach lib [concat [cell_libs ss] $macro_libs $::env(COMPARE_BLOCK_LIBS)] {
        read_liberty $lib
    }
    read_verilog $::env(COMPARE_NETLIST)
    link_design $design_top
    read_spef $::env(COMPARE_SPEF)

    with_output_to_variable messages [list read_sdc $::env(COMPARE_SDC)]
    puts -nonewline $messages
    set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $messages]
    set setup [worst max]
    set hold  [worst min]

    set flow_setup none
    set flow_hold  none
    if {$mode eq "func"} {
        set handle [open $::env(COMPARE_REPORT)]
        set report [read $handle]
        close $handle
        regexp -line {^setup WNS ss +(-?[0-9.]+) ps} $report -> flow_setup
        regexp -line {^hold worst ss +(-?[0-9.]+) ps} $report -> flow_hold
    }

    open_records
    record sdc $level $mode [file tail $::env(COMPARE_SDC)] $warnings $setup $hold $flow_setup $flow_hold
    close_records
}

# ============================================================================
# Table
# ============================================================================

proc read_records {files} {
    set records {}
    foreach file $files {
        set handle [open $file]
        foreach line [split [string trimright [read $handle] \n] \n] {
            lappend records [split $line \t]
        }
        close $handle
    }
    return $records
}

proc print_table {widths rows} {
    set rule [join [lmap width $widths { string repeat = $width }] " "]
    puts $rule
    set first 1
    foreach row $rows {
        set cells {}
        foreach width $widths cell $row {
            lappend cells [format "%-${width}s" $cell]
        }
        puts [string trimright [join $cells " "]]
        if {$first} {
            puts $rule
            set first 0
        }
    }
    puts $rule
    puts ""
}

proc column_widths {rows} {
    set widths {}
    foreach row $rows {
        for {set column 0} {$column < [llength $row]} {incr column} {
            set length [string length [lindex $row $column]]
            if {$column >= [llength $widths]} {
                lappend widths $length
            } elseif {$length > [lindex $widths $column]} {
                lset widths $column $length
            }
        }
    }
    return $widths
}

# "least to most" of a list of differences, after an optional name
proc range_text {name diffs} {
    if {![llength $diffs]} {
        return [string trim "$name -"]
    }
    set text "[format %+.2f [tcl::mathfunc::min {*}$diffs]] to [format %+.2f [tcl::mathfunc::max {*}$diffs]] ps"
    string trim "$name $text"
}

# A view's figure against the layout's on one edge: what is wrong, or ""
proc judge {kind view layout tolerance} {
    foreach value [list $view $layout] {
        if {$value ne "none" && ![string is double -strict $value]} {
            error "compare: '$value' is not a figure"
        }
    }
    if {$view eq "none" && $layout eq "none"} {
        return [expr {$kind in {setup hold} ? "no check in the view or the layout" : ""}]
    }
    if {$view eq "none"} {
        return "the layout times it at $layout ps, but the view has no [expr {$kind in {setup hold} ? "check" : "arc"}]"
    }
    if {$layout eq "none"} {
        return "the view gives $view ps, but no register reaches it in the layout"
    }
    set diff [expr {$view - $layout}]
    if {$diff < -$tolerance} {
        set side [expr {$kind in {setup hold} ? "smaller" : "early"}]
        return [format "view %.2f ps, layout %.2f ps, %.2f ps %s" $view $layout [expr {-$diff}] $side]
    }
    if {$kind eq "early" && $diff > $tolerance} {
        return [format "view %.2f ps, layout %.2f ps, %.2f ps late, optimistic for hold" $view $layout $diff]
    }
    return ""
}

if {$part eq "table"} {
    set records [read_records $::env(COMPARE_RECORDS)]
    set tolerance $::env(COMPARE_TOLERANCE)
    if {![string is double -strict $tolerance] || $tolerance < 0} {
        error "compare: the tolerance '$tolerance' is no figure in ps"
    }
    set problems {}

    puts "1. Abstracts against the final DEF and the GDS"
    puts ""
    set rows {{Level Item View Layout Result}}
    foreach item {size gds pins sides position power obs keepout} {
        foreach record $records {
            if {[lindex $record 0] ne $item} continue
            if {$item in {size gds pins sides}} {
                lassign $record kind level view layout result
                set name [dict get {size size gds "GDS box" pins pins sides "pin sides"} $item]
                lappend rows [list $level $name [expr {$item eq "size" ? "SIZE $view" : $view}] $layout $result]
            } else {
                lassign $record kind level name view layout result
                lappend rows [list $level $name $view $layout $result]
            }
        }
    }
    print_table [column_widths $rows] $rows

    puts "2. Timing views against a timing session of the layout, ps"
    puts ""
    puts "Each figure is the worse of the rising and falling edge at the tables'"
    puts "first entries. The difference is the view's figure less the layout's,"
    puts "on the edge where it is least, so a negative one is an arc that the view"
    puts "gives early or a check that it gives too small."
    puts ""
    set arcs {}
    set order {}
    foreach record $records {
        if {[lindex $record 0] ne "arc"} continue
        lassign $record - level corner interface port kind clock view_rise view_fall layout_rise layout_fall
        set key [list $level $interface $port $kind $clock]
        if {$key ni $order} { lappend order $key }
        dict set arcs $key $corner [list $view_rise $view_fall $layout_rise $layout_fall]
    }
    set header {Level Interface Port Arc Clock}
    foreach corner {ss tt ff} {
        lappend header "[string toupper $corner] view" "[string toupper $corner] layout" "Diff"
    }
    set rows [list $header]
    set spread {}
    foreach key $order {
        set row $key
        foreach corner {ss tt ff} {
            if {![dict exists $arcs $key $corner]} {
                lappend row - - -
                continue
            }
            lassign [dict get $arcs $key $corner] view_rise view_fall layout_rise layout_fall
            if {"none" in [list $view_rise $view_fall]} {
                lappend row none [format %.2f [expr {max($layout_rise, $layout_fall)}]] -
                continue
            }
            set diffs [list [expr {$view_rise - $layout_rise}] [expr {$view_fall - $layout_fall}]]
            lappend row [format %.2f [expr {max($view_rise, $view_fall)}]] \
                [format %.2f [expr {max($layout_rise, $layout_fall)}]] [format %+.2f [tcl::mathfunc::min {*}$diffs]]
            set name [lindex $key 0]/[lindex $key 3]
            foreach diff $diffs {
                dict lappend spread $name $diff
            }
        }
        lappend rows $row
    }
    print_table [column_widths $rows] $rows
    puts "Least and most difference by level and arc: [join [lmap {name diffs} $spread { range_text $name $diffs }] {, }]."
    puts ""

    # Every output of each level and corner
    puts "Every output of each view was read in the same way at its tables' first"
    puts "entries. Untimed outputs are held constant or gated in func, in the view"
    puts "and in the layout alike."
    puts ""
    set outputs {}
    foreach record $records {
        if {[lindex $record 0] ne "output"} continue
        lassign $record - level corner port kind clock view_rise view_fall layout_rise layout_fall
        dict lappend outputs [list $level $corner] [list $port $kind $view_rise $view_fall $layout_rise $layout_fall]
    }
    set rows {{Level Corner Outputs Untimed {Late arcs} {Early arcs} {Earliest edge}}}
    foreach level {tile cluster} {
        foreach corner {ss tt ff} {
            if {![dict exists $outputs [list $level $corner]]} {
                lappend problems "$level $corner: no records of its outputs"
                continue
            }
            set timed {}
            set all {}
            set diffs {late {} early {}}
            set earliest {}
            foreach entry [dict get $outputs [list $level $corner]] {
                lassign $entry port kind view_rise view_fall layout_rise layout_fall
                dict set all $port 1
                foreach edge {rise fall} view [list $view_rise $view_fall] layout [list $layout_rise $layout_fall] {
                    if {$view ne "none" || $layout ne "none"} {
                        dict set timed $port 1
                    }
                    if {"none" in [list $view $layout]} continue
                    set diff [expr {$view - $layout}]
                    dict lappend diffs $kind $diff
                    if {$earliest eq "" || $diff < [lindex $earliest 0]} {
                        set earliest [list $diff "$port $kind $edge"]
                    }
                }
            }
            lappend rows [list $level [string toupper $corner] [dict size $timed] [expr {[dict size $all] - [dict size $timed]}] \
                [range_text "" [dict get $diffs late]] [range_text "" [dict get $diffs early]] \
                [expr {$earliest eq "" ? "-" : "[lindex $earliest 1] [format %+.2f [lindex $earliest 0]]"}]]
        }
    }
    print_table [column_widths $rows] $rows

    # Judged on every edge of every record
    foreach record $records {
        switch [lindex $record 0] {
            arc {
                lassign $record - level corner - port kind clock view_rise view_fall layout_rise layout_fall
            }
            output {
                lassign $record - level corner port kind clock view_rise view_fall layout_rise layout_fall
            }
            default continue
        }
        foreach edge {rise fall} view [list $view_rise $view_fall] layout [list $layout_rise $layout_fall] {
            set problem [judge $kind $view $layout $tolerance]
            if {$problem ne ""} {
                lappend problems "$level $corner $port $kind $edge: $problem"
            }
        }
    }
    set problems [lsort -unique $problems]
    if {[llength $problems]} {
        puts "Result: FAIL, [llength $problems] figures of the views lie on the optimistic side of the layout"
        puts "by more than $tolerance ps, or have no counterpart."
    } else {
        puts "Result: PASS. No arc of a view is earlier than the layout by more than"
        puts "$tolerance ps at any corner, no check is smaller, no early arc is later, and"
        puts "every output that the layout times has its arcs."
    }
    puts ""

    puts "3. Constraints read with the hand-off netlist and parasitics at SS, ps"
    puts ""
    puts "The final stage picks each clock's reference register before its"
    puts "extraction, with SS and FF loaded, whereas the views pick it from the"
    puts "extracted arrivals at SS, so the port budgets of the two can lie apart."
    puts ""
    set rows {{Level Mode View Warnings {Setup WNS} {Hold worst} {Final setup} {Final hold}}}
    foreach record $records {
        if {[lindex $record 0] eq "sdc"} {
            lappend rows [lrange $record 1 end]
        }
    }
    print_table [column_widths $rows] $rows
}


if {$part eq "table"} {
    puts "4. What was compared"
    puts ""
    puts "Compared: each abstract's size, every signal pin by name, direction,"
    puts "layer and box, the pin sides and the supply pins against the final DEF,"
    puts "its obstructions against each metal's extent in the GDS and the DEF's"
    puts "blockages, and the GDS top cell's box against the die. For each timing"
    puts "view, the setup and hold checks of the inputs above and the early and"
    puts "late clock-to-output arcs of every output, at the tables' first entries,"
    puts "each output loaded with the first capacitance less the pin's own. Each"
    puts "mode's constraints by the worst slacks of a session with the hand-off"
    puts "netlist and parasitics, and in func against the final report."
    puts ""
    puts "Not compared: the other inputs and table entries, pin capacitances,"
    puts "limits, the minimum period and clock tree arcs of the timing views, the"
    puts "shift constraints against any reference (the flow times func alone), the"
    puts "parasitics apart from their use in these sessions, and the GDS beyond its"
    puts "boxes. The netlist is compared by make handoff-netlist-check."

    if {[llength $problems]} {
        puts ""
        foreach problem $problems {
            puts "handoff-compare: $problem"
        }
        exit 1
    }
}
