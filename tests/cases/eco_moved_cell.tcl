# ============================================================================
# eco_moved_cell.tcl
# Released tile with one flop moved by one site
# ============================================================================

source flow/load.tcl
source flow/checks.tcl

set inst [[ord::get_db_block] findInst {u_regs.request_q$_SDFF_PP0_}]
if {$inst eq "NULL"} { error "eco_moved_cell: no flop u_regs.request_q" }
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + round($site_width * [[ord::get_db_block] getDbUnitsPerMicron])}] $y
save_stage $flow_out
