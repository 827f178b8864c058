# ============================================================================
# load.tcl
# Opens a stage's design with views and constraints
# ============================================================================
# The make include passes FLOW_LEVEL, FLOW_IN (netlist or database) and
# FLOW_OUT (path stem of the saved database and DEF).

set flow_level $::env(FLOW_LEVEL)
set flow_in    $::env(FLOW_IN)
set flow_out   $::env(FLOW_OUT)
set report_dir [file dirname $flow_out]/reports
file mkdir $report_dir

source flow/platform.tcl
source flow/$flow_level/settings.tcl

# Trials and the flow's own failure cases change settings here.
if {[info exists ::env(FLOW_OVERRIDES)]} {
    source $::env(FLOW_OVERRIDES)
}

set block_lefs [expr {[info exists ::env(FLOW_BLOCK_LEFS)] ? $::env(FLOW_BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(FLOW_BLOCK_LIBS)] ? $::env(FLOW_BLOCK_LIBS) : {}}]

# ============================================================================
# Design
# ============================================================================

if {[file extension $flow_in] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
        read_lef $lef
    }
} else {
    read_db $flow_in
}

# One corner, or several (such as "ss ff") for repair behind the tree. A
# block's views are then named by corner, murre_tile_ss.lib and so on.
set flow_corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "ss"}]
if {[llength $flow_corner] == 1} {
    foreach lib [concat [cell_libs $flow_corner] $macro_libs $block_libs] {
        read_liberty $lib
    }
} else {
    define_corners {*}$flow_corner
    foreach corner $flow_corner {
        set views [lmap lib $block_libs { regsub {_[a-z]+\.lib$} $lib "_$corner.lib" }]
        foreach lib [concat [cell_libs $corner] $macro_libs $views] {
            read_liberty -corner $corner $lib
        }
    }
}

if {[file extension $flow_in] eq ".v"} {
    read_verilog $flow_in
    link_design $design_top
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

# A constraint that names nothing stops the stage. The port budgets count
# from the register nearest the mean clock arrival, which the constraints
# pick when they are read, so a stage reads them again once it has the
# extracted parasitics.
set ::env(SIGNOFF_MODE) func
proc read_constraints {} {
    uplevel #0 {
        with_output_to_variable sdc_messages { read_sdc $design_sdc }
        puts -nonewline $sdc_messages
        if {[regexp -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing).*$} $sdc_messages line]} {
            error "constraints: $line"
        }
        if {[file exists flow/$flow_level/timing.tcl]} {
            source flow/$flow_level/timing.tcl
        }
    }
}
read_constraints
source $rc_script
set_dont_use $layout_dont_use

# The test controls, held at 0 by the constraints, set free and held again
proc free_test_controls {} {
    foreach port $::case_held_ports {
        unset_case_analysis [get_ports $port]
    }
}

proc hold_test_controls {} {
    foreach port $::case_held_ports {
        set_case_analysis 0 [get_ports $port]
    }
}

# Routed layouts are extracted by OpenROAD's extraction from their DEF, as
# sign-off extracts them. The router's own extraction splits a long wire
# into resistors of 50 ohms with its capacitance spread along them, where
# sign-off's keeps each straight wire as one resistor with its capacitance
# at the ends, and read the cluster's clock trunk up to 30 ps earlier.
proc extract_routed {def spef} {
    global block_lefs
    file delete $spef
    set ::env(EXTRACT_DEF)        $def
    set ::env(EXTRACT_SPEF)       $spef
    set ::env(EXTRACT_BLOCK_LEFS) $block_lefs
    exec openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl > $spef.log 2>@1
    if {![file exists $spef] || [file size $spef] == 0} {
        error "extraction: no parasitics in $spef, see $spef.log"
    }
}

# Mean of the early and late rising arrival of clk at a pin, in the scene
# that timing_scene names
proc pin_arrival {pin_name} {
    global timing_scene
    with_output_to_variable text { report_arrival -scene $timing_scene -digits 3 [sta::find_pin $pin_name] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

# The legalizer keeps every cell outside a group out of its region, so
# cells that the tree and the repairs add inside a fence join its group
# first. Left out, the row taps and the row stages' clock and repair
# buffers were pushed 53 um out into the gaps between the rows.
proc legalize {} {
    set block [ord::get_db_block]
    set regions [$block getRegions]
    foreach inst [expr {[llength $regions] ? [$block getInsts] : {}}] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach region $regions {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    [lindex [$region getGroups] 0] addInst $inst
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} break
        }
    }
    detailed_placement
}

# Settings of the tool itself, kept apart from the flow
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
