# ============================================================================
# estimate_spef.tcl
# Global route's estimate written as SPEF
# ============================================================================
# Run through the flow's loader on a global-routed database, with
# ESTIMATE_SPEF naming the file to write.

set ::clock_tree_built 1
source flow/load.tcl
estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
if {![file size $::env(ESTIMATE_SPEF)]} {
    error "estimate_spef: $::env(ESTIMATE_SPEF) is empty"
}
