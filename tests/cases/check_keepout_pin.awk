# ============================================================================
# check_keepout_pin.awk
# Placed cluster with one port's pin inside the keep-out
# ============================================================================

/^    - m_axi_arvalid \+ NET / { found = 1 }
found && !moved && /^        \+ PLACED \( / {
    sub(/\+ PLACED \( [0-9-]+ [0-9-]+ \)/, "+ PLACED ( 210000 42 )")
    moved = 1
}
{ print }
END { if (!moved) exit 1 }
