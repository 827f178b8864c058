# ============================================================================
# check_keepout_cell.awk
# Placed cluster with one cell in the keep-out
# ============================================================================
# Moves the first placed standard cell to (210, 10) um, inside the keep-out.

!moved && /^    - .* \+ PLACED \( [0-9-]+ [0-9-]+ \) [A-Z]+ ;$/ {
    sub(/\+ PLACED \( [0-9-]+ [0-9-]+ \)/, "+ PLACED ( 210000 10000 )")
    moved = 1
}
{ print }
END { if (!moved) exit 1 }
