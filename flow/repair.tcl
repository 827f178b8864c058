# ============================================================================
# repair.tcl
# Repair sequence shared by the stages behind the tree
# ============================================================================

# Hold with the test controls free, so that the shift paths get their hold
# buffers, and with the kit's delay cells
proc repair_hold {margin} {
    set delay_cells [get_lib_cells $::hold_delay_cells]
    free_test_controls
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
    hold_test_controls
}

# Slew and load, setup, hold, and setup again
proc repair_stage {setup_margin hold_margin {setup_options {}}} {
    repair_design -slew_margin $::repair_slew_margin
    repair_timing -setup -setup_margin $setup_margin {*}$setup_options
    repair_hold $hold_margin
    repair_timing -setup -setup_margin $setup_margin {*}$setup_options
}
