# ============================================================================
# cluster.sdc
# Cluster clocks, crossings, port budgets and test modes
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
    error "cluster.sdc: unknown mode $sdc_mode"
}

# ============================================================================
# Clocks
# ============================================================================

if {$sdc_mode eq "func"} {
    set clk_period 1017.25
} else {
    set clk_period 10000.0
}
set ring_period 10000.0

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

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

# ============================================================================
# Drivers and loads
# ============================================================================
# Timing views of the cluster are written without the drivers
# (SDC_NO_DRIVERS), so that the chip's own drivers are not counted twice.

set port_driver BUFx4_ASAP7_75t_R

if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 8.0 [get_ports {m_axi_*}]
set_load 4.0 [get_ports {s_axis_* m_axis_* ring_out_* scan_out*}]

# ============================================================================
# Port budgets, clk
# ============================================================================
# Counted from the registers' mean clock arrival.

if {$sdc_mode eq "func"} {
    set axi_budget    510.0
    set stream_budget 360.0
    set other_budget  510.0
} else {
    set axi_budget    5000.0
    set stream_budget 5000.0
    set other_budget  5000.0
}
set outside [at_mean_arrival clk]

# AXI4 read master, with its reset
set axi_inputs  [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rid* m_axi_aresetn}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arid* m_axi_rready}]
set_input_delay  {*}$outside -max $axi_budget $axi_inputs
set_input_delay  {*}$outside -min 0.0         $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0.0         $axi_outputs

# Sample streams
set stream_inputs  [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tdest* m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tdest*}]
set_input_delay  {*}$outside -max $stream_budget $stream_inputs
set_input_delay  {*}$outside -min 0.0            $stream_inputs
set_output_delay {*}$outside -max $stream_budget $stream_outputs
set_output_delay {*}$outside -min 0.0            $stream_outputs

# Core reset and test. Scan chains 0 to 34 shift on clk, chain 35 on
# ring_clk.
set core_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_chains $chain
}
set core_inputs  [get_ports [concat {rst_n scan_en test_mode} [lmap chain $core_chains { string cat scan_in\[ $chain \] }]]]
set core_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[ $chain \] }]]
set_input_delay  {*}$outside -max $other_budget $core_inputs
set_input_delay  {*}$outside -min 0.0           $core_inputs
set_output_delay {*}$outside -max $other_budget $core_outputs
set_output_delay {*}$outside -min 0.0           $core_outputs

# ============================================================================
# Port budgets, ring_clk
# ============================================================================

set ring_budget  5000.0
set ring_outside [at_mean_arrival ring_clk]

# Register ring
set_input_delay  {*}$ring_outside -max $ring_budget [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring_outside -min 0.0          [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0.0          [get_ports {ring_out_valid ring_out_data*}]

# Ring reset, node address and scan chain 35
set ring_inputs  [get_ports {ring_rst_n ring_node_id* scan_in[35]}]
set ring_outputs [get_ports {scan_out[35]}]
set_input_delay  {*}$ring_outside -max $other_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0           $ring_inputs
set_output_delay {*}$ring_outside -max $other_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0           $ring_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================
# Each reset is asynchronous at its port and enters a two-stage synchronizer
# in the spine. The path to the first stage is bounded to about one period
# of the synchronizer's clock, and its hold check is dropped because the
# port's edge bears no relation to that clock.

# Core and AXI resets, into synchronizers on clk. Their budget of 510 ps
# counts from the registers' mean clock arrival, over 400 ps behind the
# port, so the bound of two periods leaves about one period inside.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports {rst_n m_axi_aresetn}]
# No hold check: the core and AXI resets are asynchronous at the port
set_false_path -hold -from [get_ports {rst_n m_axi_aresetn}]
# Ring reset, into its synchronizer on ring_clk
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check: the ring reset is asynchronous at the port
set_false_path -hold -from [get_ports ring_rst_n]

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================
# The clocks are asynchronous. The handshake's request, acknowledge and
# ready flag pass two synchronizer stages, and its data are held stable from
# before the request until the acknowledge, so every crossing path has no
# hold check and is bounded by one clk period. The request word leads the
# request by a ring_clk period. The response word leads the acknowledge by
# two clk periods, so under this bound it reaches its first stage at least
# one clk period, less the skew between the two launching flops, before the
# acknowledge can.

# Core to ring: acknowledge and response data, within one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check across the asynchronous core to ring crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core: request, request data and the flag's echo, within one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check across the asynchronous ring to core crossing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
