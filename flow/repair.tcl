# ============================================================================
# repair.tcl
# Repair sequence shared by the stages behind the tree
# ============================================================================

# Slew and load, setup, hold with the test controls free, so that the shift
# paths get their hold buffers, and setup again.
proc repair_stage {setup_margin hold_margin} {
    repair_design -slew_margin $::repair_slew_margin
    repair_timing -setup -setup_margin $setup_margin
    free_test_controls
    repair_timing -hold -hold_margin $hold_margin
    hold_test_controls
    repair_timing -setup -setup_margin $setup_margin
}
