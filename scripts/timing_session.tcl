# ============================================================================
# timing_session.tcl
# Timing session of a saved stage with chosen parasitics
# ============================================================================
# Sourced by a report script, which then calls read_parasitics with a SPEF
# file, or "estimate" for the global route's estimate on FLOW_IN.

set ::clock_tree_built 1
source flow/load.tcl

proc read_parasitics {source} {
    if {$source eq "estimate"} {
        estimate_parasitics -global_routing
    } else {
        read_spef $source
    }
    read_constraints
    set_propagated_clock [all_clocks]
}
