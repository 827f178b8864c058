# ============================================================================
# check_spare_reach.awk
# Placed tile with every spare group moved to one corner
# ============================================================================
# Moves each spare cell to (1.08, 1.08) um, so that the flops far from that
# corner have no group within reach.

/^    - spare_g[0-9]+_.* \+ (FIXED|PLACED) \( [0-9-]+ [0-9-]+ \) [A-Z]+ ;$/ {
    sub(/\( [0-9-]+ [0-9-]+ \)/, "( 1080 1080 )")
    moved++
}
{ print }
END { if (!moved) exit 1 }
