# ============================================================================
# rc_layers.tcl
# Global route and estimate length by layer of every net
# ============================================================================
# Run in the layout tool on a global-routed database (RC_DB). RC_OUT gets a
# line for each signal and clock net with its pins, its global route length
# on each routing layer and the estimate's own length there, for
# scripts/rc_layers.py.

read_db $::env(RC_DB)
set block [ord::get_db_block]
set out $::env(RC_OUT)
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}

# ============================================================================
# Nets, pins and guides
# ============================================================================
# A guide of a wire spans the gcells from its start to its end, so the wire
# runs between their centres, one gcell short of the guide. Guides of one
# gcell are vias and pin access. The tool's own report by net counts the
# whole guide, which reads the tile's global route 31 % long.

set names {}
set guided 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set pins {}
    set macro_pins 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            incr macro_pins
        }
    }
    foreach bterm [$net getBTerms] {
        lappend pins PIN/[$bterm getName]
    }
    set net_type($name)  $type
    set net_macro($name) $macro_pins
    set net_pins($name)  [join [lsort $pins] ,]
    lappend names $name

    foreach layer $layers {
        set route($name,$layer) 0
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set route($name,$layer) [expr {$route($name,$layer) + abs([$box dx] - [$box dy])}]
    }
    if {[llength [$net getGuides]]} {
        incr guided
    }
}
if {!$guided} {
    error "rc_layers: no net has a global route in $::env(RC_DB)"
}

# ============================================================================
# The estimate's own length by layer
# ============================================================================
# The estimate leads its wires from the pins along the guides, so its
# length differs from theirs. At 1 fF/um on one layer and none on the
# others, each net's estimated capacitance is its length on that layer.

set_cmd_units -capacitance fF -distance um -resistance kOhm
set spef $out.spef
foreach unit $layers {
    foreach layer $layers {
        set_layer_rc -layer $layer -resistance 0 -capacitance [expr {$layer eq $unit ? 1.0 : 0.0}]
    }
    file delete $spef
    estimate_parasitics -global_routing -spef_file $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\*C_UNIT 1 (PF|FF)$} $text -> cap_unit]} {
        error "rc_layers: no C_UNIT of PF or FF in $spef"
    }
    set scale [expr {$cap_unit eq "PF" ? 1000.0 : 1.0}]
    array unset spef_names
    foreach {-> index spef_name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
        set spef_names(*$index) $spef_name
    }
    foreach {-> key cap} [regexp -all -inline -line {^\*D_NET (\S+) (\S+)$} $text] {
        if {[info exists spef_names($key)]} {
            set key $spef_names($key)
        }
        set estimate([string map {\\ {}} $key],$unit) [expr {$cap * $scale}]
    }
}
file delete $spef

# ============================================================================
# Table
# ============================================================================

set handle [open $out w]
puts $handle [join [concat net type macro_pins [lmap layer $layers { string cat route_$layer }] \
    [lmap layer $layers { string cat estimate_$layer }] pins] \t]
foreach name $names {
    set key [string map {\\ {}} $name]
    set row [list $name $net_type($name) $net_macro($name)]
    foreach layer $layers {
        lappend row [format %.3f [expr {$route($name,$layer) / $dbu}]]
    }
    foreach layer $layers {
        lappend row [format %.3f [expr {[info exists estimate($key,$layer)] ? $estimate($key,$layer) : 0.0}]]
    }
    lappend row $net_pins($name)
    puts $handle [join $row \t]
}
close $handle
puts "rc_layers: [llength $names] nets, $guided with a global route, in $out"
