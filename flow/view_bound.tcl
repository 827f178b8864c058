# ============================================================================
# view_bound.tcl
# Timing view tables bounded by the full timer
# ============================================================================
# Sourced by each level's handoff.tcl, which calls bound_timing_view on the
# view that write_timing_model has just written. The timing model leaves
# out arcs between two outputs of one cell (a full adder's CON into its
# SN), and it counts the clock's latency into the check of a path under
# set_max_delay -ignore_clock_latency, so a view can give a check smaller
# or an arc earlier than the layout. Each port's checks and clock-to-output
# arcs are timed again at the tables' first entries, and a table on the
# optimistic side is moved as a whole by the difference, rounded up to the
# view's 0.01 ps.

# Written figures carry two decimals
set bound_step 0.01

# ============================================================================
# Liberty text
# ============================================================================

# Timing groups that the bound covers, and those it leaves as written
set bound_types {
    setup_rising  {check setup rise}
    hold_rising   {check hold  rise}
    setup_falling {check setup fall}
    hold_falling  {check hold  fall}
    rising_edge   {arc   late  rise}
    falling_edge  {arc   late  fall}
}
set bound_skipped {min_pulse_width minimum_period max_clock_tree_path min_clock_tree_path}

# The view's lines and its tables. Each table is keyed by port, kind,
# clock pin, clock edge and data edge, and holds the numbers of its value
# lines and its template. Pins map to their capacitance, and each template
# to the first figure of its load index.
proc read_view {lines} {
    global bound_types bound_skipped
    set tables {}
    set pins {}
    set loads {}
    set pin ""
    set table ""
    set count [llength $lines]
    for {set number 0} {$number < $count} {incr number} {
        set line [lindex $lines $number]

        if {$table ne ""} {
            dict set tables $table lines [concat [dict get $tables $table lines] $number]
            if {[string match "*);*" $line]} {
                set table ""
            }
            continue
        }

        if {[regexp {^\s*lu_table_template\((\w+)\) \{} $line -> template]} {
            set variables {}
            continue
        }
        if {[regexp {^\s*variable_(\d) : (\w+);} $line -> index variable]} {
            dict set variables $index $variable
            continue
        }
        if {[regexp {^\s*index_(\d)\("([^"]*)"\);} $line -> index figures]} {
            if {[dict exists $variables $index] && [dict get $variables $index] eq "total_output_net_capacitance"} {
                dict set loads $template [lindex [split $figures ,] 0]
            }
            continue
        }

        # A bus group's own attributes follow the last pin of the bus before
        if {[regexp {^\s*bus\(} $line]} {
            set pin ""
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
            dict set pins $pin {}
            continue
        }
        if {$pin eq ""} continue
        if {[regexp {^\s*capacitance : ([-0-9.e+]+);} $line -> capacitance]} {
            dict set pins $pin $capacitance
            continue
        }
        if {[regexp {^\s*timing\(\) \{} $line]} {
            set related ""
            set type ""
            set early 0
            continue
        }
        regexp {^\s*related_pin : "([^"]+)";} $line -> related
        regexp {^\s*timing_type : (\w+);} $line -> type
        if {[regexp {^\s*sdf_cond : } $line]} {
            set early 1
        }

        if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\) \{} $line -> name template]} {
            if {$type in $bound_skipped} continue
            if {![dict exists $bound_types $type]} {
                error "view-bound: $pin has a timing group of type $type, which the bound does not cover"
            }
            lassign [dict get $bound_types $type] - kind clock_edge
            if {$early} {
                set kind early
            }
            set data_edge [expr {[string match *rise* $name] ? "rise" : "fall"}]
            set table [list $pin $kind $related $clock_edge $data_edge]
            if {[dict exists $tables $table]} {
                error "view-bound: $pin has two $kind tables against $clock_edge $related for $data_edge"
            }
            dict set tables $table template $template
            dict set tables $table lines {}
        }
    }
    list $tables $pins $loads
}

# The first figure of a table
proc first_figure {lines table} {
    set line [lindex $lines [lindex [dict get $table lines] 0]]
    if {![regexp {"\s*([-0-9.e+]+)} $line -> figure]} {
        error "view-bound: no figure in '$line'"
    }
    return $figure
}

# Every figure of a table moved by delta, written as the view writes them
proc move_table {linesName table delta} {
    upvar $linesName lines
    foreach number [dict get $table lines] {
        set line [lindex $lines $number]
        if {![regexp {^([^"]*")([^"]*)(".*)$} $line -> head figures tail]} {
            error "view-bound: cannot read the figures of '$line'"
        }
        set moved [lmap figure [split $figures ,] {
            set text [format %.2f [expr {$figure + $delta}]]
            set text [string trimright [string trimright $text 0] .]
            expr {$text eq "-0" ? "0" : $text}
        }]
        lset lines $number "$head[join $moved ,]$tail"
    }
}

# ============================================================================
# Full timer
# ============================================================================

proc clock_of_pin {name} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $name} {
                return $clock
            }
        }
    }
    error "view-bound: no clock has its source at $name"
}

proc is_port {pin} {
    expr {[get_ports -quiet [get_full_name $pin]] ne ""}
}

# A port's check against one clock edge, measured from the port's own edge
# to the clock's edge there, or "none" where no register checks it
proc timed_check {port kind clock clock_edge data_edge} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -${data_edge}_from [get_ports $port] -${clock_edge}_to $clock -path_delay $delay \
                   -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        if {[is_port [get_property $path endpoint]]} continue
        set start    [get_property [lindex [get_property $path points] 0] arrival]
        set data     [expr {[get_property $path arrival] - $start}]
        set required [get_property $path required]
        if {$kind eq "setup"} {
            return [expr {$data - ($required - [get_property $clock period])}]
        }
        return [expr {$required - $data}]
    }
    if {[llength $paths] >= 100} {
        error "view-bound: the first 100 paths from $port end at ports, and its $kind check is not found"
    }
    return none
}

# The latest or earliest arrival at an output from a register on one clock
# edge, or "none" where no register reaches it. Reconvergence pessimism
# differs by register, so the order by slack need not be that of arrival.
proc timed_arc {port kind clock clock_edge data_edge} {
    set delay [expr {$kind eq "late" ? "max" : "min"}]
    set paths [find_timing_paths -${clock_edge}_from $clock -${data_edge}_to [get_ports $port] -path_delay $delay \
                   -group_path_count 100 -endpoint_path_count 100 -sort_by_slack]
    set found none
    foreach path $paths {
        if {[is_port [get_property $path startpoint]]} continue
        set arrival [get_property $path arrival]
        if {$found eq "none" || ($kind eq "late" ? $arrival > $found : $arrival < $found)} {
            set found $arrival
        }
    }
    if {$found eq "none" && [llength $paths] >= 100} {
        error "view-bound: the first 100 paths to $port start at ports, and its $kind arc is not found"
    }
    return $found
}

# ============================================================================
# Bound
# ============================================================================

# Each kind and edge pair of one port against every clock, by the proc given
proc time_port {timedName port clocks kinds timer} {
    upvar $timedName timed
    dict for {name clock} $clocks {
        foreach kind $kinds {
            foreach clock_edge {rise fall} {
                foreach data_edge {rise fall} {
                    dict set timed [list $port $kind $name $clock_edge $data_edge] \
                        [$timer $port $kind $clock $clock_edge $data_edge]
                }
            }
        }
    }
}

proc table_name {key} {
    lassign $key port kind clock clock_edge data_edge
    if {$kind in {setup hold}} {
        return "$port $kind, $data_edge against $clock_edge $clock"
    }
    return "$port $kind, $clock_edge $clock to $data_edge"
}

# One table against its timed figure: the move in ps, 0 where it holds
proc needed_move {kind view timed} {
    global bound_step
    set short [expr {$kind eq "early" ? $view - $timed : $timed - $view}]
    if {$short <= $bound_step / 2.0} {
        return 0
    }
    set steps [expr {int(ceil($short / $bound_step - 1e-6))}]
    expr {($kind eq "early" ? -$steps : $steps) * $bound_step}
}

proc bound_timing_view {lib} {
    set handle [open $lib]
    set lines [split [read $handle] \n]
    close $handle
    lassign [read_view $lines] tables pins loads

    if {![dict size $tables]} {
        error "view-bound: no check or arc tables in $lib"
    }
    set clock_pins [lsort -unique [lmap key [dict keys $tables] { lindex $key 2 }]]
    set clocks {}
    foreach name $clock_pins {
        dict set clocks $name [clock_of_pin $name]
    }
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $clock_pins} {
            lappend inputs $name
        }
    }
    set outputs [lmap port [all_outputs] { get_full_name $port }]
    foreach port [concat $inputs $outputs] {
        if {![dict exists $pins $port]} {
            error "view-bound: the view has no pin $port"
        }
    }

    # Checks carry the derates, but no clock uncertainty
    set_clock_uncertainty -setup 0.0 [all_clocks]
    set_clock_uncertainty -hold  0.0 [all_clocks]
    set timed {}
    foreach port $inputs {
        time_port timed $port $clocks {setup hold} timed_check
    }

    # Arcs to the outputs take the next level's derates, so none here. Each
    # output carries the load of its tables' first entry, less the port's
    # own net, which the parasitics hold and the view gives as the pin's
    # capacitance.
    unset_timing_derate
    foreach port $outputs {
        set template ""
        dict for {key table} $tables {
            if {[lindex $key 0] eq $port} {
                set template [dict get $table template]
                break
            }
        }
        if {$template ne ""} {
            if {![dict exists $loads $template]} {
                error "view-bound: template $template of $port has no load index"
            }
            set capacitance [dict get $pins $port]
            if {$capacitance eq ""} {
                error "view-bound: the view gives $port no capacitance"
            }
            set external [expr {[dict get $loads $template] - $capacitance}]
            if {$external < -0.001} {
                error "view-bound: the first load of $port lies below its pin capacitance"
            }
            set_load [expr {max($external, 0.0)}] [get_ports $port]
        }
        time_port timed $port $clocks {late early} timed_arc
    }

    # Tables moved, and figures that the view lacks
    set moved 0
    set largest 0.0
    dict for {key figure} $timed {
        set kind [lindex $key 1]
        if {![dict exists $tables $key]} {
            if {$figure ne "none"} {
                error "view-bound: [table_name $key] is timed at [format %.2f $figure] ps, but the view has no table"
            }
            continue
        }
        if {$figure eq "none"} continue
        set table [dict get $tables $key]
        set view  [first_figure $lines $table]
        set delta [needed_move $kind $view $figure]
        if {$delta == 0} continue
        move_table lines $table $delta
        incr moved
        set largest [expr {max($largest, abs($delta))}]
        puts [format "view-bound: %s: view %.2f ps, timer %.2f ps, table moved %+.2f ps" \
            [table_name $key] $view $figure $delta]
    }
    puts [format "view-bound: tables %d, timed %d, moved %d, largest move %.2f ps" [dict size $tables] \
        [dict size [dict filter $timed script {key figure} { expr {$figure ne "none"} }]] $moved $largest]

    set handle [open $lib.part w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    file rename -force $lib.part $lib
}
