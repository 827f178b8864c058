# ============================================================================
# corr_late_flop.awk
# Flow's clock table with one flop 6 ps late
# ============================================================================
# The first flop of the table takes its arrival 6 ps later, one picosecond
# past the 5 ps that the comparison allows.

BEGIN { FS = OFS = "\t" }
!moved && $0 !~ /^# / {
    $3 = sprintf("%.2f", $3 + 6.0)
    moved = 1
}
{ print }
END { if (!moved) exit 1 }
