# ============================================================================
# flat_spef_drop_net.awk
# Tile SPEF without its first inner net
# ============================================================================
# The first net that no port of the tile reaches is dropped, since a port's
# net is driven from the cluster in the flat session. The net's couplings in
# other nets go too, so that only the annotation check can see the loss.

BEGIN {
    dropped = ""
    while (dropped == "" && (getline line < ARGV[1]) > 0) {
        split(line, word, " ")
        if (word[1] == "*D_NET") {
            net = word[2]
            port = 0
        } else if (word[1] == "*P") {
            port = 1
        } else if (word[1] == "*END" && net != "" && !port) {
            dropped = net
        }
    }
    close(ARGV[1])
    if (dropped == "") exit 1
}
/^\*D_NET / && $2 == dropped {
    skipping = 1
}
skipping {
    if ($1 == "*END") skipping = 0
    next
}
NF == 4 && $1 ~ /^[0-9]+$/ {
    split($2, first, ":")
    split($3, second, ":")
    if (first[1] == dropped || second[1] == dropped) next
}
{ print }
