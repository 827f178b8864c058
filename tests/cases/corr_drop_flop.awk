# ============================================================================
# corr_drop_flop.awk
# Flow's clock table with one flop left out
# ============================================================================
# The last flop of the table is dropped and the end line counts one fewer,
# so the table reads as whole but lacks a clock pin that sign-off times.

/^# end / {
    if (held == "") exit 1
    split($0, words, " ")
    print "# end " (words[3] - 1)
    dropped = 1
    next
}
/^# / { if (held != "") { print held; held = "" } print; next }
{ if (held != "") print held; held = $0 }
END { if (!dropped) exit 1 }
