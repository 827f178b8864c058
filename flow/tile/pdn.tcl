# ============================================================================
# pdn.tcl
# Tile power grid
# ============================================================================

source flow/load.tcl
source flow/checks.tcl

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer

add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
    -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
    -pitch $pdn_m6_pitch -offset $pdn_m6_offset

foreach layers $pdn_connects {
    add_pdn_connect -grid core -layers $layers
}

# ============================================================================
# Macro grid
# ============================================================================
# The SRAMs' supply pins run on M4, where the M5 straps reach them.

define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $irf_master $bank_master] \
    -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies {VDD VSS}

save_stage $flow_out
