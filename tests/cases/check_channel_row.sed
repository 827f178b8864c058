# ============================================================================
# check_channel_row.sed
# Placed cluster with the lowest row of tiles 7 um further down
# ============================================================================
s/^\(    - u_tile_[01] murre_tile + FIXED ( [0-9]* \)36096 )/\129096 )/
