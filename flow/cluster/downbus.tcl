# ============================================================================
# downbus.tcl
# Down-bus registers of the odd rows at the top of their stage
# ============================================================================
# An odd row's down-bus registers also end the code requests, register
# responses and sample words of the row above, whose stage passes them on
# by wire. Left to the placer, row 1's registers stood in the lower half of
# its stage, 130 um below the row-2 tiles' code port, and code_req_addr of
# those tiles took 559.8 ps outside the copies against its budget of 520
# ps. The registers of every odd row below the top are moved to the top of
# their fence after global placement and legalized with the rest.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tile_master_db [[ord::get_db] findMaster $tile_master]
set tile_width     [expr {double([$tile_master_db getWidth]) / $dbu}]
set tile_height    [expr {double([$tile_master_db getHeight]) / $dbu}]
set x0             [expr {$tile_width + $downbus_margin}]
set x1             [expr {$tile_width + $spine_width - $downbus_margin}]
set top_row        [expr {$tile_count / 2 - 1}]

set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $downbus_pattern $name -> row]} continue
    if {$row == $top_row || ![string match *_q* $name]} continue
    dict lappend registers $row $inst
}
if {![dict size $registers]} {
    error "downbus: no down-bus register found below the top row"
}

# From the fence's top edge down, a few rows of flops
set per_row [expr {max(1, int(($x1 - $x0) / 1.5))}]
dict for {row members} $registers {
    set top [expr {$foot_height + ($row + 1) * $tile_height + $row * $row_gap - $downbus_margin}]
    set count 0
    foreach inst $members {
        set x [expr {$x0 + ($count % $per_row) * ($x1 - $x0) / $per_row}]
        set y [expr {$top - ($count / $per_row) * 2 * $row_height}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        incr count
    }
    puts "downbus: $count registers of row $row moved below y = [format %.1f $top] um"
}
