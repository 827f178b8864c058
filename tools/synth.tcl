# ============================================================================
# synth.tcl
# Synthesis of one level to gates
# ============================================================================
# Run from the repository root. The make include passes the level and paths
# in the environment.

set level      $::env(SYNTH_LEVEL)
set report_dir $::env(SYNTH_REPORTS)
file mkdir $report_dir

source flow/platform.tcl
source flow/$level/settings.tcl

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================
# Standard cells first, so that their ps and fF set the units.

read_liberty [cell_libs ss]
read_liberty $macro_libs
foreach view [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : {}}] {
    read_liberty $view
}
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs
foreach view [expr {[info exists ::env(SYNTH_BLOCK_LEFS)] ? $::env(SYNTH_BLOCK_LEFS) : {}}] {
    read_lef $view
}

set_dont_use $synth_dont_use

# ============================================================================
# Sources
# ============================================================================

read_rtl -top $design_top {*}$::env(SYNTH_FILES)

# Kept modules give their cells names under the module's path, which the
# placement groups use. The netlist is written flat.
if {[llength $synth_keep_modules]} {
    set_keep_hierarchy $synth_keep_modules
}

# Registers pair by name with the RTL and store its polarity, so that the
# equivalence and sign-off RTL checks follow every bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high $tie_high -low $tie_low
set_reset_inputs $synth_resets

# ============================================================================
# Constraints and build
# ============================================================================

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $design_sdc

synthesize -effort $synth_effort -stages $::env(SYNTH_STAGES)

# ============================================================================
# Results
# ============================================================================

report_results                > $report_dir/synth_results.rpt
report_cell_usage             > $report_dir/synth_cells.rpt
report_design_area            > $report_dir/synth_area.rpt
report_checks -path_count 20  > $report_dir/synth_timing.rpt

write_netlist -flat -paths $::env(SYNTH_NETLIST)
