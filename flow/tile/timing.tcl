# ============================================================================
# timing.tcl
# Flow-only clock plan on top of the tile constraints
# ============================================================================
# The clock tree will take the IRF read clock early as planned useful skew.
# Until the tree is built, an ideal latency on those pins stands for it, so
# that placement and repair see the same budget as the built tree will give.
# Sign-off reads the built tree and never this file.

set early_clock_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $early_clock_master} {
        foreach pin $early_clock_pins {
            set iterm [$inst findITerm $pin]
            lappend early_clock_sinks [sta::find_pin [$iterm getName]]

            # The macro's clock gate sees the same advance at its own clock pin
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [[$driver getInst] findITerm CLK] ne "NULL"} {
                    lappend early_clock_sinks [sta::find_pin [[[$driver getInst] findITerm CLK] getName]]
                }
            }
        }
    }
}
if {![llength $early_clock_sinks]} {
    error "timing: no $early_clock_master clock pin found for the clock plan"
}
# Behind the tree the advance is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency $early_clock_sinks
} else {
    set_clock_latency [expr {-$early_clock_advance}] $early_clock_sinks
}
