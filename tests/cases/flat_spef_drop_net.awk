# ============================================================================
# flat_spef_drop_net.awk
# Tile SPEF without its first net
# ============================================================================
# The net's couplings in other nets go too, so that only the annotation
# check can see the loss.

BEGIN { dropped = "" }
/^\*D_NET / && dropped == "" {
    dropped = $2
    skipping = 1
}
skipping {
    if ($1 == "*END") skipping = 0
    next
}
dropped != "" && NF == 4 && $1 ~ /^[0-9]+$/ {
    split($2, first, ":")
    split($3, second, ":")
    if (first[1] == dropped || second[1] == dropped) next
}
{ print }
END { if (dropped == "") exit 1 }
