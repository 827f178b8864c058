# ============================================================================
# eq_netlist.tcl
# Placed netlist without scan outputs, for equivalence
# ============================================================================
# The reference has no scan outputs, so they are taken off a copy of the
# placed design before its netlist is written.

read_db $::env(EQ_DB)

set block [ord::get_db_block]
foreach name $::env(EQ_REMOVE_PORTS) {
    set found 0
    foreach bterm [$block getBTerms] {
        if {[string match $name [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr found
        }
    }
    if {!$found} {
        error "eq_netlist: no port matches $name"
    }
}

write_verilog $::env(EQ_NETLIST)
