# ============================================================================
# layout_picture.tcl
# PNG picture of a placed or routed DEF
# ============================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen, and PICTURE_DEF,
# PICTURE_PNG and, for the cluster, PICTURE_BLOCK_LEF in the environment.

source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists ::env(PICTURE_BLOCK_LEF)]} {
    read_lef $::env(PICTURE_BLOCK_LEF)
}
read_def $::env(PICTURE_DEF)

# About 500 pixels across the die
set block [ord::get_db_block]
set die_um [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$die_um / 500.0}] $::env(PICTURE_PNG)
