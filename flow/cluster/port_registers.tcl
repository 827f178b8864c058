# ============================================================================
# port_registers.tcl
# Registers that the cluster's ports reach through logic
# ============================================================================
# A port register is a flop that a port reaches, or that reaches a port,
# through logic alone. Clock, scan and test ports start none.

proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

proc port_registers {} {
    global block port_register_skip
    set found {}
    set seen {}
    set nets {}
    foreach bterm [$block getBTerms] {
        set skip 0
        foreach pattern $port_register_skip {
            if {[string match $pattern [$bterm getName]]} { set skip 1 }
        }
        if {$skip || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
        lappend nets [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
    }
    while {[llength $nets]} {
        lassign [lindex $nets end] net way
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen "$way [$net getName]"]} continue
        dict set seen "$way [$net getName]" 1
        foreach iterm [$net getITerms] {
            if {$way eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                dict set found [$inst getName] 1
                continue
            }
            if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
                if {$way eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend nets [list [$other getNet] $way]
                }
            }
        }
    }
    return $found
}
