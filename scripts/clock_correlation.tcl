# ============================================================================
# clock_correlation.tcl
# Clock arrival at every flop and worst slack, one parasitics source
# ============================================================================
# Run through the flow's loader with one corner. CORR_PARASITICS is a SPEF
# file, or "estimate" for the global route's estimate on FLOW_IN. CORR_OUT
# receives the worst slacks and one line for each register clock pin.

source scripts/timing_session.tcl

set source $::env(CORR_PARASITICS)
read_parasitics $source

set block [ord::get_db_block]
set handle [open $::env(CORR_OUT) w]
puts $handle "# parasitics $source"
puts $handle [format "# setup %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "# hold %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set pins 0
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    dict for {corner sinks} [::clock_arrival::sinks $clock] {
        dict for {pin time} $sinks {
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            puts $handle [format "%s\t%s\t%.2f" $clock [get_full_name $pin] $time]
            incr pins
        }
    }
}
puts $handle "# end $pins"
close $handle
