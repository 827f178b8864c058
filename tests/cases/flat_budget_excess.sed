# ============================================================================
# flat_budget_excess.sed
# SS func session with tile 1's north link input late outside the copy
# ============================================================================
# Bit 5 of north_in_data in u_tile_1 takes 612.34 ps outside the copy,
# over the tile's budget of 590 ps for the group; row 0 is not the row whose
# code_req_addr goes over, so the finding is this edit's own.
s/^\(boundary	u_tile_1	north_in_data\[5\]	input	\)[^	]*$/\1612.34/
