# ============================================================================
# settings.tcl
# Tile settings by stage
# ============================================================================

set design_top murre_tile
set design_sdc constraints/tile.sdc

# Estimates at placement and global route are forecast from the kit's
# extraction rules. On the routed tile of release 1.0 they put the clock at
# every flop within 2.5 ps of sign-off's extraction, where the platform's
# figures per length read it 7 to 25 ps late.
set estimate_from_rules 1

# ============================================================================
# Synthesis
# ============================================================================

set synth_effort       medium
set synth_keep_modules {}
set synth_resets       {rst_n}

# ============================================================================
# Clock plan
# ============================================================================
# The tree will take the IRF read clock up to 150 ps early as useful skew
# for the operand loop. Until it is built, the flow models that advance.

set early_clock_master  fakeregfile_64x64
set early_clock_pins    {rclk}
set early_clock_advance 150.0

# ============================================================================
# Floorplan
# ============================================================================
# Outline. The routed tile holds 1,873 um2 of macros and about 3,550 um2 of
# cells and taps once hold is repaired with the kit's delay cells (872 hold
# buffers), which at 52 % asks for a core of 10,430 um2. The locked outline
# goals allow a die of 10,950 um2 at least, so the die is the smallest
# square within them on the row pitch, 104.76 um, whose core of 102.60 um
# holds 380 rows and 1,900 sites, about 51.5 % full.

set die_width     104.760
set die_height    104.760
set core_margin   1.080

set signal_layers {M2 M6}
set clock_layers  {M4 M6}

# Macros, placed from their masters' sizes. The IRF halves stand 6 um in
# from the spine (west) edge, mirrored so that their pins face the
# datapath. The banks stand in two stacks along the east edge, 0 and 1 next
# to the datapath and 2 and 3 beyond a channel, all with their pins to the
# west. Both the IRF pair and each bank stack are centred on the tile's
# mid-height with a gap between their macros.
set irf_master      fakeregfile_64x64
set bank_master     fakeram7_256x32
set irf_orient      MY
set bank_orient     R0
set irf_names       {*u_ram_lo *u_ram_hi}
set irf_edge_gap    6.000
set irf_stack_gap   2.000
set bank_edge_gap   6.040
set bank_channel    5.940
set bank_stack_gap  2.000
set macro_halo      {1.00 1.00}

# Ports. The spine side is the west edge, with the code fill pins beside the
# IRF and the clock at mid-height, where the row tap meets it. Links are
# centred on the north and south edges, each output pin at the same x as
# the partner input on the opposite edge.
set west_ports   {code_* samp_in_* samp_out_* reg_* clk rst_n scan_* test_mode}
set clock_port   clk
set clock_layer  M6
set west_layers  {M4 M6}
set fill_ports   {code_fill_*}
set link_layer   M5
set link_pitch   0.384
set north_order  {north_out_valid north_out_data north_out_ready north_in_valid north_in_data north_in_ready}
set south_order  {south_in_valid south_in_data south_in_ready south_out_valid south_out_data south_out_ready}

set tap_distance 25

# Spare groups (flow/spares.tcl), each within 19 um of every placeable point.
# Seeds stand on a 26 um grid, more are added where a point is out of reach,
# and every seed that the others can stand in for is then dropped. A group
# holds the gate kinds that the decode and control logic uses most (AND, OR,
# NAND, NOR, and-or, or-and, XOR), inverters, a BUFx4f for a long wire, two
# flops for a missed state and the tie-low cell for its inputs.
set spare_regions {core}
set spare_pitch   26.0
set spare_kinds   {INVx1 3 BUFx4f 1 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 AO21x1 1 OA21x2 1 AO22x1 1 XOR2x2 1 DFFHQNx1 2}

# ============================================================================
# Power grid
# ============================================================================
# M1 and M2 rails, M5 and M6 straps, pins on M6. The M6 straps span the core
# from edge to edge, so the cluster's M7 straps land on them in R0 and MY.
# An IRF macro draws 2 mW through its M4 pins alone. At a strap pitch of
# 5.4 um only one or two M5 straps of each net cross it, and its drop was
# 1.6 % against the tile's 1.0 %, so both strap layers stand at 2.7 um.

set pdn_rail_width   0.018
set pdn_m5_width     0.120
set pdn_m5_spacing   0.072
set pdn_m5_pitch     2.700
set pdn_m5_offset    0.300
set pdn_m6_width     0.288
set pdn_m6_spacing   0.096
set pdn_m6_pitch     2.700
set pdn_m6_offset    0.513
set pdn_pin_layer    M6
set pdn_connects     {{M1 M2} {M2 M5} {M5 M6}}

# ============================================================================
# Scan
# ============================================================================
# One entry a chain: clock port, scan input, scan output.

set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable        scan_en
set scan_out_gate      {}
set scan_gated_outputs {}
set scan_last_avoid    {*stage1_q*}
set scan_chains {
    {clk scan_in[0] scan_out[0]}
    {clk scan_in[1] scan_out[1]}
    {clk scan_in[2] scan_out[2]}
    {clk scan_in[3] scan_out[3]}
}

# ============================================================================
# Placement
# ============================================================================

set place_timing_driven 1
set place_density       0.62
set place_seed          1
set repair_setup_margin 0.0
set repair_slew_margin  0
set keep_enable_trees   {}
set global_place_scripts {}
set case_held_ports    {scan_en test_mode}

# ============================================================================
# Clock tree
# ============================================================================
# The tree is built from LVT buffers on the register sinks alone. Each
# SRAM clock pin has a clock gate of its own in the RTL. The gates' clock
# pins are taken off first, and each gate is then sized up, placed beside
# its macro's pin and hung on the tree net that leaves time for the gate's
# delay and is nearest (distance weighed at 1 ps an um). The IRF read clock
# aims 100 ps ahead of the registers. A gate fed from the port's own net
# arrives about that much ahead, which is the most that the tree gives
# without slowing every register, so 100 ps is aimed for rather than the
# 150 ps that the placement modelled. Clock wires are estimated from the extraction rules
# like the rest. The skew bound is the tile's share of the cluster's budget.

set cts_buffers              {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer          BUFx12f_ASAP7_75t_L
set cts_max_skew             40.0
set cts_wire_layer           {}
set cts_macro_pins           {fakeram7_256x32 clk fakeregfile_64x64 wclk fakeregfile_64x64 rclk}
set early_clock_aim          100.0
set macro_clock_gate         ICGx5_ASAP7_75t_L
set macro_clock_gate_delay   85.0
set macro_clock_ps_per_um    1.0
set macro_clock_buffer       BUFx2_ASAP7_75t_L

# Repair behind the tree: setup at SS, hold at both corners with scan free.
# The estimates put the clock within 2.5 ps of sign-off's extraction at
# every flop, and hold inside the copies reads the same in flat timing as in
# the tile alone, so hold keeps 3 ps in hand. The ECO stage mends what
# still misses on sign-off's extraction.
set repair_corners      {ss ff}
set repair_post_setup   10.0
set repair_post_hold    3.0

# ============================================================================
# Routing
# ============================================================================
# Signal and clock routing keep to the floorplan's layers, M2 to M6 with M1
# for pin access. With a quarter of each layer held back for detailed
# routing, two gcell edges at the datapath's centre, where the slots meet
# the north link's wires, kept an overflow of one track each. With 15 %
# held back the route ends without overflow. The margins at global route
# are the tree's. Rows take a filler of the flavour of the cells beside a
# gap, so fillers of every flavour are given, and no decap, which could
# break spacing to wires once they are routed.

set route_adjustments  {M2-M6 0.15}
set global_route_scripts {}
set repair_route_setup 10.0
set repair_route_hold  3.0
set route_iterations   64
set route_time_limit   1800
set fill_cells         {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

# ============================================================================
# ECO
# ============================================================================
# Rounds on the extracted layout run only while an end misses these.

set eco_setup_margin 0.0
set eco_hold_margin  3.0
set eco_rounds       2

# ============================================================================
# Timing report
# ============================================================================
# DR7 is the operand loop from the IRF through each slot's ORF, and DR8
# ends at the bank and IRF address pins. The patterns are those of the
# report script.

set report_paths {
    DR7_slot0 {@fakeregfile_64x64/rclk} {u_alu_0.orf*/D}
    DR7_slot1 {@fakeregfile_64x64/rclk} {u_alu_1.orf*/D}
    DR8_banks {} {@fakeram7_256x32/addr_in* @fakeram7_256x32/we_in @fakeram7_256x32/ce_in}
    DR8_irf   {} {@fakeregfile_64x64/raddr_in*}
}

# ============================================================================
# Equivalence
# ============================================================================
# Scan is compared in functional mode, with the chain outputs left out.

set eq_clocks        {clk}
set eq_constants     {scan_en 0}
set eq_removed_ports {scan_out}

# ============================================================================
# Checks
# ============================================================================
# Targets of the floorplan and scan check. Utilization is held to the
# specification's 52 % within a point on the routed tile. The tree and
# repair added 2.9 to 3.5 points from placement to routing, so the placed
# tile must lie between 47 % and 50.5 %.

set check_util_range       {47.0 50.5}
set check_util_range_final {51.0 53.0}
set check_slvt_share       25.0
set check_keepouts         {}
set check_pin_points       {}
set check_pin_sides {
    west  {code_* samp_in_* samp_out_* reg_* clk rst_n scan_* test_mode}
    north {north_*}
    south {south_*}
}
set check_pin_pairs {
    north_out_* south_in_*  0.05
    north_in_*  south_out_* 0.05
}

# IRF 5 to 16 um from the spine edge, banks within 36 um of the east edge,
# both clear of the north and south edges by 5 um
set check_macros [list \
    fakeregfile_64x64 MY  5.0 16.0 5.0 [expr {$die_height - 5.0}] \
    fakeram7_256x32   R0  [expr {$die_width - 36.0}] [expr {$die_width - 5.0}] 5.0 [expr {$die_height - 5.0}]]
set check_macro_count   6
set check_block_chains  {}
set check_chains        $scan_chains
set check_chain_spread  2
set check_enable_fanout 40
set check_layers        {M1 M6}
set check_channel_max   {}
