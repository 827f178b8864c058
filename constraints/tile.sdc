# ============================================================================
# tile.sdc
# Tile clock, port budgets and test modes
# ============================================================================
# Units are ps and fF. SIGNOFF_MODE names the mode: func or shift.

source /opt/signoff/sdc.tcl

if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "tile.sdc: unknown mode $sdc_mode"
}

# ============================================================================
# Clock
# ============================================================================

if {$sdc_mode eq "func"} {
    set clk_period 1017.25
} else {
    set clk_period 10000.0
}

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# ============================================================================
# Test mode
# ============================================================================

if {$sdc_mode eq "func"} {
    # Functional mode: no shift, and every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Shift mode: every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take a wider derate.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Drivers and loads
# ============================================================================
# Timing views of the tile are written without the drivers (SDC_NO_DRIVERS),
# so that the cluster's own drivers are not counted twice.

set port_driver BUFx4_ASAP7_75t_R
set port_load   4.0

if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load $port_load [all_outputs]

# ============================================================================
# Port budgets, clk
# ============================================================================
# Counted from the registers' mean clock arrival. In func each group's
# budget outside the tile is its worst time outside the eight copies in the
# first flat timing run, plus a tenth of the period, rounded up to 10 ps,
# and at least half the period, which sign-off asks of every port. The
# scan and test controls and every port in shift keep half the period.

set half [expr {$clk_period / 2.0}]
set outside [at_mean_arrival clk]

proc budget {value} {
    global sdc_mode half
    expr {$sdc_mode eq "func" ? $value : $half}
}

proc port_budget {direction ports value} {
    global outside
    set ports [get_ports $ports]
    if {$direction eq "in"} {
        set_input_delay  {*}$outside -max [budget $value] $ports
        set_input_delay  {*}$outside -min 0.0             $ports
    } else {
        set_output_delay {*}$outside -max [budget $value] $ports
        set_output_delay {*}$outside -min 0.0             $ports
    }
}

# Code port
port_budget in  code_req_ready   $half
port_budget in  code_fill_valid  $half
port_budget in  code_fill_last   $half
port_budget in  code_fill_err    $half
port_budget in  code_fill_data*  $half
port_budget out code_req_valid   $half
port_budget out code_req_addr*   520.0
port_budget out code_req_len*    $half

# Sample ports
port_budget in  samp_in_valid    $half
port_budget in  samp_in_data*    $half
port_budget in  samp_out_credit  $half
port_budget out samp_in_credit   $half
port_budget out samp_out_valid   $half
port_budget out samp_out_data*   $half

# Register port
port_budget in  reg_req_valid    $half
port_budget in  reg_req_write    $half
port_budget in  reg_req_addr*    $half
port_budget in  reg_req_wdata*   $half
port_budget out reg_rsp_valid    $half
port_budget out reg_rsp_err      510.0
port_budget out reg_rsp_rdata*   570.0

# Neighbour links
port_budget in  north_in_valid   650.0
port_budget in  north_in_data*   590.0
port_budget in  north_out_ready  $half
port_budget in  south_in_valid   $half
port_budget in  south_in_data*   $half
port_budget in  south_out_ready  $half
port_budget out north_in_ready   $half
port_budget out north_out_valid  510.0
port_budget out north_out_data*  $half
port_budget out south_in_ready   630.0
port_budget out south_out_valid  710.0
port_budget out south_out_data*  550.0

# Reset and test
port_budget in  rst_n            $half
port_budget in  {scan_en test_mode scan_in*} $half
port_budget out scan_out*        $half
