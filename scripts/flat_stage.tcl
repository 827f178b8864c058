# ============================================================================
# flat_stage.tcl
# Cluster netlist and parasitics written from a saved stage
# ============================================================================

set stage_db    $::env(FLAT_STAGE_DB)
set stage_out   $::env(FLAT_STAGE_OUT)
set parasitics  $::env(FLAT_STAGE_PARASITICS)
set block_libs  $::env(FLAT_BLOCK_LIBS)

if {$parasitics ni {placement extraction}} {
    error "flat: unknown kind of parasitics $parasitics"
}
foreach file [concat $stage_db $block_libs] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "flat: $file is missing or empty"
    }
}

source flow/platform.tcl
source flow/cluster/settings.tcl

foreach lib [concat [cell_libs ss] $macro_libs $block_libs] {
    read_liberty $lib
}
read_db $stage_db
set block [ord::get_db_block]

# ============================================================================
# Net names
# ============================================================================
# A net that bears a port's name but is not the port's net is renamed in
# the netlist and kept in the SPEF, which then annotates the port's net
# with the wrong parasitics. Such nets are renamed here ahead of both.

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    set new net_[regsub -all {[^A-Za-z0-9]} $name _]
    while {[$block findNet $new] ne "NULL"} {
        append new _
    }
    $net rename $new
    puts "flat: net $name renamed $new"
}

# ============================================================================
# Parasitics and netlist
# ============================================================================
# A placed stage is estimated as the flow's own repairs estimate it, and a
# routed one is extracted with the platform's rules.

file mkdir [file dirname $stage_out]
if {$parasitics eq "placement"} {
    source $rc_script
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement -spef_file $stage_out.spef.part
} else {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $stage_out.spef.part
}

with_output_to_variable messages [list write_verilog $stage_out.v.part]
puts -nonewline $messages
if {[regexp -line {^\[WARNING STA-3592\].*$} $messages line]} {
    error "flat: the netlist and SPEF name a net differently: $line"
}

file rename -force $stage_out.spef.part $stage_out.spef
file rename -force $stage_out.v.part $stage_out.v
