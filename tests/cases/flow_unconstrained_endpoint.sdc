# ============================================================================
# flow_unconstrained_endpoint.sdc
# Tile constraints without the register response's output delay
# ============================================================================

source constraints/tile.sdc

unset_output_delay -clock clk [get_ports reg_rsp_valid]
