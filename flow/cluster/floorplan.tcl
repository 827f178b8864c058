# ============================================================================
# floorplan.tcl
# Cluster outline, tiles, keep-out, row stages and pins
# ============================================================================

source flow/load.tcl
source flow/checks.tcl

check_constrained $report_dir/floorplan_check_setup.rpt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
# Two tiles and the spine wide, and the foot band, four rows of tiles with
# their gaps and the north band tall.

set tile_lib    [[ord::get_db] findMaster $tile_master]
set tile_width  [expr {double([$tile_lib getWidth]) / $dbu}]
set tile_height [expr {double([$tile_lib getHeight]) / $dbu}]
set rows        [expr {$tile_count / 2}]
lassign $tile_size planned_width planned_height
if {abs($tile_width - $planned_width) > 0.001 || abs($tile_height - $planned_height) > 0.001} {
    error "floorplan: the tile's abstract is $tile_width x $tile_height um, planned $planned_width x $planned_height"
}

# Rounded up to whole sites and rows, so that the core is the die.
set die_width  [expr {2 * $tile_width + $spine_width}]
set die_height [expr {$foot_height + $rows * $tile_height + ($rows - 1) * $row_gap + $north_band}]
set die_width  [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
set spine_x0   $tile_width
set spine_x1   [expr {$tile_width + $spine_width}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $place_site
source $tracks_script

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Tiles
# ============================================================================
# Tile k stands in row k / 2 from the south and column k % 2 from the west.
# The west tile is mirrored, so both face the spine. place_macro puts each
# on the routing grid.

set planned {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
    set name   [format $tile_pattern $tile]
    set row    [expr {$tile / 2}]
    set column [expr {$tile % 2}]
    set x      [expr {$column ? $spine_x1 : 0.0}]
    set y      [expr {$foot_height + $row * ($tile_height + $row_gap)}]
    set orient [expr {$column ? "R0" : "MY"}]
    if {[$block findInst $name] eq "NULL"} {
        error "floorplan: no tile instance $name"
    }
    if {[catch {place_macro -macro_name $name -location [list $x $y] -orientation $orient} message]} {
        error "floorplan: cannot place $name at $x $y ($message)"
    }
    dict set planned $name $orient
}
check_macros $planned

# ============================================================================
# Keep-out and row gaps
# ============================================================================
# Rows are cut away under the keep-out and in the gaps between rows of
# tiles, which hold wires and straps only. The spine between the columns
# keeps its rows. Placement and routing blockages on M1 to M7 cover the
# keep-out.

proc cut_rows_under {box} {
    global dbu
    set block [ord::get_db_block]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    foreach row [$block getRows] {
        set b [$row getBBox]
        if {[$b yMin] >= $y1 || [$b yMax] <= $y0 || [$b xMax] <= $x0 || [$b xMin] >= $x1} continue
        set site    [$row getSite]
        set spacing [$row getSpacing]
        lassign [$row getOrigin] ox oy
        set sites   [$row getSiteCount]
        set name    [$row getName]
        set orient  [$row getOrient]
        odb::dbRow_destroy $row
        set left [expr {($x0 - $ox) / $spacing}]
        if {$left > 0} {
            odb::dbRow_create $block ${name}_w $site $ox $oy $orient HORIZONTAL $left $spacing
        }
        set start [expr {$ox + (($x1 - $ox + $spacing - 1) / $spacing) * $spacing}]
        set right [expr {$sites - ($start - $ox) / $spacing}]
        if {$right > 0} {
            odb::dbRow_create $block ${name}_e $site $start $oy $orient HORIZONTAL $right $spacing
        }
    }
}

lassign $keepout_size keepout_width keepout_height
set keepout [list [expr {$die_width - $keepout_width}] 0.0 $die_width $keepout_height]
cut_rows_under $keepout
lassign [lmap value $keepout { expr {round($value * $dbu)} }] kx0 ky0 kx1 ky1
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach name $keepout_layers {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $name] $kx0 $ky0 $kx1 $ky1
}

# The straps stop short of the pin band, so the rails up to its top edge are
# fed along their length alone. Cells on them read 13.9 mV of VSS drop at
# sign-off, 1.98 % against the cluster's 2.0 %, where the rows above read
# 1.7 mV. The rows that touch those rails are cut over the band.
set band_centre [expr {$tile_width + $spine_width / 2.0}]
cut_rows_under [list [expr {$band_centre - $port_span / 2.0 - $pin_band_margin}] 0.0 \
    [expr {$band_centre + $port_span / 2.0 + $pin_band_margin}] [expr {$pin_band_height + $row_height}]]

for {set row 0} {$row < $rows - 1} {incr row} {
    set y0 [expr {$foot_height + ($row + 1) * $tile_height + $row * $row_gap}]
    set y1 [expr {$y0 + $row_gap}]
    cut_rows_under [list 0.0 $y0 $spine_x0 $y1]
    cut_rows_under [list $spine_x1 $y0 $die_width $y1]
}

# ============================================================================
# Rows and taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# ============================================================================
# Row stages
# ============================================================================
# Each row stage is fenced in the spine beside its row of tiles.

for {set row 0} {$row < $row_stage_count} {incr row} {
    set pattern [format $row_stage_pattern $row]
    set y0 [expr {$foot_height + $row * ($tile_height + $row_gap)}]
    set y1 [expr {$y0 + $tile_height}]
    set region [odb::dbRegion_create $block row_stage_$row]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($spine_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($spine_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region row_stage_$row]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "floorplan: no cell matches $pattern"
    }
    puts "floorplan: row stage $row holds $members cells"
}

# ============================================================================
# Spare groups
# ============================================================================
# In each row stage's fence and in the foot band, outside the keep-out, the
# tiles' halos and the rows cut under the pin band (flow/spares.tcl)

source flow/spares.tcl
place_spare_groups $report_dir/spares.rpt

# ============================================================================
# Links between tiles
# ============================================================================
# A net from one tile's pin to the next tile's pin crosses the row gap
# alone. Repair buffers can stand only in the spine, and in the first
# routed layout such a detour cost a link 205 ps, so these nets stay as
# drawn.

set links 0
foreach net [$block getNets] {
    set pins [$net getITerms]
    if {[llength $pins] < 2 || [llength [$net getBTerms]]} continue
    set tiles_only 1
    foreach iterm $pins {
        if {![[[$iterm getInst] getMaster] isBlock]} { set tiles_only 0; break }
    }
    if {$tiles_only} {
        $net setDoNotTouch 1
        incr links
    }
}
puts "floorplan: $links nets between tiles kept as drawn"

# ============================================================================
# Pins
# ============================================================================
# Every port on the south edge, centred on the spine, with the clock in the
# middle.

set centre [expr {($spine_x0 + $spine_x1) / 2.0}]
place_pin -pin_name $clock_port -layer $clock_layer -location [list $centre 0.0] -force_to_die_boundary

set span [format "%.3f-%.3f" [expr {$centre - $port_span / 2}] [expr {$centre + $port_span / 2}]]
set_io_pin_constraint -direction input  -region bottom:$span
set_io_pin_constraint -direction output -region bottom:$span
place_pins -hor_layers M4 -ver_layers $port_layers -corner_avoidance 2.0

save_stage $flow_out
