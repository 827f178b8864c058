# ============================================================================
# settings.tcl
# Cluster settings by stage
# ============================================================================

set design_top murre_cluster
set design_sdc constraints/cluster.sdc

# ============================================================================
# Synthesis
# ============================================================================
# The tile is a black box given by its abstract and timing view. The row
# stages keep their module, so that their cells carry its path.

set synth_effort       medium
set synth_keep_modules {spine_row}
set synth_resets       {rst_n m_axi_aresetn ring_rst_n}

# ============================================================================
# Floorplan
# ============================================================================
# Two tiles and the spine wide, the foot band, four rows of tiles and the
# north band tall. The tile's outline is the plan's, and the floorplan
# stops if the tile's abstract differs from it.

set tile_master   murre_tile
set tile_size     {104.760 104.760}
set tile_pattern  u_tile_%d
set tile_count    8
set spine_width   27.000
set foot_height   36.000
set row_gap       6.000
set north_band    6.000

set signal_layers {M2 M7}
set clock_layers  {M4 M7}

# Keep-out at the southeast corner, free of cells and of M1 to M7.
set keepout_size   {30.000 30.000}
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Row stages, fenced in the spine beside their row of tiles.
set row_stage_pattern {u_spine.g_row\[%d\].u_row.*}
set row_stage_count   4

# Ports all on the south edge, centred on the spine with clk in the middle.
set port_span   150.000
set port_layers {M5 M7}
set clock_port  clk
set clock_layer M7

# Straps keep out of a band along the south edge over the ports, so that
# no strap or via stack stands beside a pin. The rails of the rows under
# that band reach no strap, so those rows are cut away.
set pin_band_layers {M5 M6 M7}
set pin_band_height 1.080
set pin_band_margin 2.000

set tap_distance 25
set macro_halo   {1.00 1.00}

# Spare groups (flow/spares.tcl), each within 19 um of every placeable point.
# Seeds stand on a 26 um grid, more are added where a point is out of reach,
# and every seed that the others can stand in for is then dropped. A group
# holds the gate kinds that the spine's decode and control logic uses most (AND, OR,
# NAND, NOR, and-or, or-and, XOR), inverters, a BUFx4f for a long wire, two
# flops for a missed state and the tie-low cell for its inputs.
set spare_regions {fences foot}
set spare_pitch   26.0
set spare_kinds   {INVx1 3 BUFx4f 1 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 AO21x1 1 OA21x2 1 AO22x1 1 XOR2x2 1 DFFHQNx1 2}

# ============================================================================
# Power grid
# ============================================================================
# M1 and M2 rails, M5 and M6 straps over the spine and the foot band, and M7
# straps north to south. Over each tile the M7 pairs stand over the IRF and
# each bank stack, at these distances from the tile's edges (6 um of edge
# gap and half a macro for the IRF and the far stack, and the channel and a
# macro more for the near stack), and at their mirror images, so R0 and MY
# tiles are fed alike. One more pair stands at the tile's centre and one
# midway between it and each near-stack pair. Over the spine they follow a
# regular pitch.

set pdn_rail_width       0.018
set pdn_m5_width         0.120
set pdn_m5_spacing       0.072
set pdn_m5_pitch         5.400
set pdn_m5_offset        0.300
set pdn_m6_width         0.288
set pdn_m6_spacing       0.096
set pdn_m6_pitch         5.400
set pdn_m6_offset        0.513
set pdn_m7_width         0.544
set pdn_m7_spacing       0.160
set pdn_m7_edge_offsets  {10.2 24.5}
set pdn_m7_spine_offsets {6.75 20.25}
set pdn_pin_layer        M7
set pdn_connects         {{M1 M2} {M2 M5} {M5 M6} {M6 M7}}

# Vias between M6 and M7 stand apart by this pitch, as the deck's V6
# spacing asks.
set pdn_m7_cut_pitch     {0.34 0.08}

# The chip's M8 straps run east to west, each net's 20 um apart, VDD at
# y = 10 + 20k um and VSS 10 um above it. The cluster is fed where they
# cross its M7 straps.
set chip_m8_pitch        20.0
set chip_m8_vdd_offset   10.0
set chip_m8_vss_offset   20.0

# ============================================================================
# Scan
# ============================================================================
# The spine's own chains. Each tile's four chains pass through its ports.
# A chain never ends on the first stage of a synchronizer. Every scan output
# passes an AND with the scan enable, as its path from the far tiles is
# longer than the functional budget allows. The tiles' scan inputs have
# theirs in the RTL.

set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable        scan_en
set scan_out_gate      {AND2x2_ASAP7_75t_R A B Y}
set scan_gated_outputs scan_out*
set scan_last_avoid    {*stage1_q*}
set scan_chains {
    {clk      scan_in[32] scan_out[32]}
    {clk      scan_in[33] scan_out[33]}
    {clk      scan_in[34] scan_out[34]}
    {ring_clk scan_in[35] scan_out[35]}
}

# ============================================================================
# Placement
# ============================================================================

set place_timing_driven 0
set place_density       0.55
set place_seed          1
set repair_setup_margin 0.0
set case_held_ports    {scan_en test_mode}

# Sign-off's extraction gave the scan enable tree 6 ps more slew than the
# limit where the flow's own met it, so repairs keep a tenth in hand.
set repair_slew_margin  10
set keep_enable_trees   {scan_en}

# The up-bus's four stages are moved after global placement: the port
# register into the foot band at the height below, the last stage to the
# rows' mid-height and the two between evenly. Their registers are the flattened bits of the
# four stages, a field's width apart.
set global_place_scripts {flow/cluster/upbus.tcl flow/cluster/downbus.tcl flow/cluster/foot_registers.tcl}
set upbus_stage_pattern  {^u_spine\.u_sample_in\.stage_(data|dest|valid)_q\[([0-9]+)\]}
set upbus_stage_widths   {data 64 dest 3 valid 1}
set upbus_stage_count    4
set upbus_foot_y         20.0
set upbus_margin         2.0

# The down-bus registers of an odd row also end the paths from the tiles of
# the row above, and stand at the top of their stage.
set downbus_pattern {^u_spine\.g_row\[([0-9]+)\]\.u_row\.g_down_reg\.}
set downbus_margin  2.0

# Port registers, the flops that a port reaches or that reach a port through
# logic alone, are moved into the foot band, this far below its top.
set port_register_skip   {clk ring_clk scan_en test_mode scan_in* scan_out*}
set foot_register_margin 3.0

# ============================================================================
# Clock tree
# ============================================================================
# The trunk is built by hand from the foot at the port up the spine to
# mid-height, then in two equal branches to the middle of each pair of rows
# and in two more to the row taps, each of these a repeater at the row's
# mid-height between the tiles' clock pins. Each stage of the trunk is one
# repeater and at most a stage length of wire. The foot band's tap is
# reached through as many repeaters, across the band. The clock gates of
# each tap share a driver on it. Trees are built below the taps and the
# gates only, since gated branches are not balanced against free ones, and
# each tap's free and gated flops and the foot's are then delayed apart to
# the tiles' flops, which see the tile's published insertion delay behind
# the pin.

# BUFx12f drives a load about a third faster than BUFx16f at SS, for the
# same input capacitance. The stage length is derived in the plan (section
# 10) from the routed M7's resistance and capacitance in sign-off's
# extraction. The foot's chain crosses the band between points 35 um
# either side of the centre line, 365 um of wire against the rows' 418 um.
set clock_repeater     BUFx12f_ASAP7_75t_L
set clock_stage_length 84.0
set foot_chain_reach   35.0
set gate_buffer        BUFx12f_ASAP7_75t_L
set gate_cell          ICGx4_ASAP7_75t_R
set trunk_foot_y       3.0
set foot_tap_y         18.0
set trunk_ndr_width    *2
set trunk_ndr_spacing  *2
set ring_clock_port    ring_clk
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer    BUFx12f_ASAP7_75t_L
set cts_max_skew       30.0
set cts_wire_layer     M5

# The trees aim at 40 ps of slew at the clock pins at SS. With the
# libraries' limit, sign-off's extraction read 70 ps at TT in the row
# stages, over the 60 ps that it allows.
set cts_max_slew      40.0

# BUFx2 delay cells left a 115 ps edge at the head of a tap's tree, and 61
# clock pins over the 60 ps slew limit at TT, so the delay cells are BUFx4.
# Beside its tap a BUFx4 adds 23 to 35 ps at SS, so a head takes one for
# each 25 ps that it lies early.
set balance_buffer    BUFx4_ASAP7_75t_L
set balance_window    10.0
set balance_step      25.0

# The placement's estimate read the spine's trees up to 60 ps early against
# the global route's, and the trunk to the tiles 45 ps early. Balanced
# level with the tiles on the placement, the spine's gated heads came 25 ps
# after them on the global route, which can only add delay, so the tree
# stage aims this far before the tiles.
set balance_cts_lead  20.0

# Balanced again on the global route, the tiles' heads aim at the latest
# head. Up to release 1.2 they aimed 26 ps after it, because the routed
# trunk, one unrepeated stage of 221 um, gained more in sign-off's
# extraction than the spine's trees did.
set balance_tile_offset 0.0

# Repair behind the tree, setup at SS and hold at both corners with scan
# free, as in the tile. Sign-off's extraction keeps each long wire as one
# resistor and read the up-bus paths to the top row up to 47 ps slower than
# the estimates, so setup keeps 30 ps in hand. Hold keeps 3 ps, and the ECO
# stage mends on sign-off's extraction the ends that still miss. A hold
# margin of 30 ps, which covered the estimates' error on every end, put
# 11,600 hold buffers into the spine.
set repair_post_setup 30.0
set repair_post_hold  3.0

# ============================================================================
# Routing
# ============================================================================
# The cluster routes on M2 to M7, with M1 for pin access. The clock heads
# are balanced again on the global route, ahead of its repair.

set route_adjustments  {M2-M7 0.15}
set global_route_scripts {flow/cluster/rebalance.tcl}
set repair_route_setup 30.0
set repair_route_hold  3.0

# On the global route of release 1.3 the setup repair took 546 buffers out
# of the up-bus's long nets and then, timed in full, read those paths 154
# ps short, which no later stage won back. It keeps every buffer here.
set repair_route_options {-skip_buffer_removal}
set route_iterations   64
set route_time_limit   1800
set fill_cells         {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

# ============================================================================
# ECO
# ============================================================================
# A round mends the hold misses that routing leaves, on sign-off's
# extraction, and a second runs only if an end still misses. Each round
# routes about 1,100 nets again and costs setup (123 to 34 ps at SS in the
# first round of release 1.1). Setup is repaired up to the goal of +20 ps,
# since the row stages' leaves in their fences left the routed cluster at
# -4.4 ps.

set eco_setup_margin 20.0

# Hold at FF is held to +5 ps at sign-off. With 3 ps in hand the routed
# cluster of release 1.3 ended at +4.5 ps in the flow's extraction.
set eco_hold_margin  6.0
set eco_rounds       2

# ============================================================================
# Timing report
# ============================================================================
# Paths of the cluster's own logic into and out of the tiles' views.

set report_paths {
    tile_inputs  {} {@murre_tile/*}
    tile_outputs {@murre_tile/*} {}
}

# ============================================================================
# Checks
# ============================================================================
# Targets of the floorplan and scan check on the placed cluster.

set check_util_range      {70.0 95.0}
set check_slvt_share      25.0
lassign $tile_size tile_width tile_height
set check_die_width [expr {2 * $tile_width + $spine_width}]
set check_keepouts [list \
    [list [list [expr {$check_die_width - [lindex $keepout_size 0]}] 0.0 $check_die_width [lindex $keepout_size 1]] $keepout_layers]]
set check_pin_sides       {south {*}}
set check_pin_pairs       {}
set check_pin_points      [list clk [expr {$tile_width + $spine_width / 2.0}] 0.5]
set check_macros {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
    set x0 [expr {$tile % 2 ? $tile_width + $spine_width : 0.0}]
    set y0 [expr {$foot_height + $tile / 2 * ($tile_height + $row_gap)}]
    lappend check_macros [format $tile_pattern $tile] [expr {$tile % 2 ? "R0" : "MY"}] \
        $x0 [expr {$x0 + $tile_width}] $y0 [expr {$y0 + $tile_height}]
}
set check_macro_count     8
set check_block_chains    {}
for {set tile 0} {$tile < 8} {incr tile} {
    for {set chain 0} {$chain < 4} {incr chain} {
        set bit [expr {4 * $tile + $chain}]
        lappend check_block_chains "scan_in\[$bit\]" "u_tile_$tile/scan_in\[$chain\]"
        lappend check_block_chains "u_tile_$tile/scan_out\[$chain\]" "scan_out\[$bit\]"
    }
}
set check_chains          $scan_chains
set check_chain_spread    2
set check_enable_fanout   40
set check_layers          {M1 M7}
set check_channel_max     12.0
set check_row_stage_reach 15.0
