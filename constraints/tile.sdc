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
# Every port is on clk, with half the period outside on each side, counted
# from the registers' mean clock arrival.

set budget  [expr {$clk_period / 2.0}]
set outside [at_mean_arrival clk]

# Code port
set_input_delay  {*}$outside -max $budget [get_ports {code_req_ready code_fill_*}]
set_input_delay  {*}$outside -min 0.0     [get_ports {code_req_ready code_fill_*}]
set_output_delay {*}$outside -max $budget [get_ports {code_req_valid code_req_addr* code_req_len*}]
set_output_delay {*}$outside -min 0.0     [get_ports {code_req_valid code_req_addr* code_req_len*}]

# Sample ports
set_input_delay  {*}$outside -max $budget [get_ports {samp_in_valid samp_in_data* samp_out_credit}]
set_input_delay  {*}$outside -min 0.0     [get_ports {samp_in_valid samp_in_data* samp_out_credit}]
set_output_delay {*}$outside -max $budget [get_ports {samp_in_credit samp_out_valid samp_out_data*}]
set_output_delay {*}$outside -min 0.0     [get_ports {samp_in_credit samp_out_valid samp_out_data*}]

# Register port
set_input_delay  {*}$outside -max $budget [get_ports {reg_req_*}]
set_input_delay  {*}$outside -min 0.0     [get_ports {reg_req_*}]
set_output_delay {*}$outside -max $budget [get_ports {reg_rsp_*}]
set_output_delay {*}$outside -min 0.0     [get_ports {reg_rsp_*}]

# Neighbour links
set_input_delay  {*}$outside -max $budget [get_ports {north_in_valid north_in_data* north_out_ready}]
set_input_delay  {*}$outside -min 0.0     [get_ports {north_in_valid north_in_data* north_out_ready}]
set_input_delay  {*}$outside -max $budget [get_ports {south_in_valid south_in_data* south_out_ready}]
set_input_delay  {*}$outside -min 0.0     [get_ports {south_in_valid south_in_data* south_out_ready}]
set_output_delay {*}$outside -max $budget [get_ports {north_in_ready north_out_valid north_out_data*}]
set_output_delay {*}$outside -min 0.0     [get_ports {north_in_ready north_out_valid north_out_data*}]
set_output_delay {*}$outside -max $budget [get_ports {south_in_ready south_out_valid south_out_data*}]
set_output_delay {*}$outside -min 0.0     [get_ports {south_in_ready south_out_valid south_out_data*}]

# Reset and test
set_input_delay  {*}$outside -max $budget [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -min 0.0     [get_ports {rst_n scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0     [get_ports {scan_out*}]
