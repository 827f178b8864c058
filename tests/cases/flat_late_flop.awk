# ============================================================================
# flat_late_flop.awk
# FF session with a late flop in tile 5
# ============================================================================
# The first clk flop of tile 5 takes an arrival of 900 ps, early and late.

BEGIN { FS = OFS = "\t" }
!moved && $1 == "arrival" && $2 == "clk" && $3 == "u_tile_5" {
    $5 = "900.00"
    $6 = "900.00"
    moved = 1
}
{ print }
END { if (!moved) exit 1 }
