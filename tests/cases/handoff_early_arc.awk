# ============================================================================
# handoff_early_arc.awk
# Tile view with one clock-to-output arc made early
# ============================================================================
# The late rising arc to code_req_addr[0] loses 1 ps at the first clock
# slew and load. The early arcs are the groups with an sdf_cond.

/^ *pin\("code_req_addr\[0\]"\) \{/ { inside = 1 }

inside && /^ *timing\(\) \{/ { early = 0 }
inside && /sdf_cond/ { early = 1 }
inside && !early && /^ *cell_rise\(/ { wanted = 1 }

wanted && /values\("/ {
    start = index($0, "\"") + 1
    first = substr($0, start)
    sub(/[,"].*/, "", first)
    $0 = substr($0, 1, start - 1) sprintf("%.2f", first - 1.0) substr($0, start + length(first))
    wanted = 0
    inside = 0
    edited = 1
}

{ print }

END { if (!edited) exit 1 }
