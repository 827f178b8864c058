# ============================================================================
# extract.tcl
# Extraction of a routed DEF as sign-off extracts it
# ============================================================================
# Run in openroad. EXTRACT_DEF is the layout, EXTRACT_BLOCK_LEFS the
# abstracts of its hardened blocks and EXTRACT_SPEF the product.

source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRACT_BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
foreach {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
