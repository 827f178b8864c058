# ============================================================================
# foot_registers.tcl
# Port registers drawn into the foot band
# ============================================================================
# The placer drew the sample input's credit counters to 143 um and the
# output's permit register to 224 um, toward the row stages that they also
# serve. Their clock then came from the foot's tap through a 200 um branch
# of its tree, and the permit register was clocked 49.6 ps after the port
# registers' mean, against 50.9 ps allowed. Every port register above the
# foot band is moved to the band's top at its own x and legalized with the
# rest, so the foot's tap clocks them all within the band.

source flow/cluster/port_registers.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set top   [expr {$foot_height - $foot_register_margin}]

set moved 0
dict for {name found} [port_registers] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {$y < round($top * $dbu)} continue
    $inst setLocation $x [expr {round(($top - ($moved % 4) * 2 * $row_height) * $dbu)}]
    incr moved
}
puts "foot_registers: $moved port registers moved below y = [format %.1f $top] um"
