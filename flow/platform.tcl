# ============================================================================
# platform.tcl
# ASAP7 libraries, views and layers
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ============================================================================
# Threshold flavours
# ============================================================================
# The first flavour gives the flops and the clock buffers.

set vt_flavours {L R SL}
if {[info exists ::env(FLOW_VT)]} {
    set vt_flavours $::env(FLOW_VT)
}

# ============================================================================
# Liberty by corner
# ============================================================================

set corner_tag(ss) SS
set corner_tag(tt) TT
set corner_tag(ff) FF

proc cell_libs {corner} {
    global lib_dir vt_flavours corner_tag
    set tag $corner_tag($corner)
    set files {}
    foreach vt $vt_flavours {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    }
    return $files
}

# The SRAM macros have a typical view only, which serves every corner.
set macro_masters {fakeram7_256x32 fakeregfile_64x64}
set macro_libs    [lmap name $macro_masters { string cat $lib_dir/$name.lib }]

# ============================================================================
# LEF
# ============================================================================

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [lmap vt $vt_flavours { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [lmap name $macro_masters { string cat $lef_dir/$name.lef }]

# ============================================================================
# Rows, tracks and parasitics
# ============================================================================

set place_site    asap7sc7p5t
set site_width    0.054
set row_height    0.270
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script     $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/rcx_patterns.rules

# Ohms per via cut, from the platform's RC script (set_layer_rc -via, in
# kilohms there). The technology LEF gives the cut layers no resistance, so
# the extraction counts vias only once these are set on its layers.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

set tap_master    TAPCELL_ASAP7_75t_[lindex $vt_flavours 0]
set tie_high      [list TIEHIx1_ASAP7_75t_[lindex $vt_flavours 0] H]
set tie_low       [list TIELOx1_ASAP7_75t_[lindex $vt_flavours 0] L]

# ============================================================================
# Spare cells
# ============================================================================
# Spare groups (flow/spares.tcl) take the first flavour, as the flops do. A
# group's inputs hang on its own tie-low cell. The sampled reach is held 1 um
# under the 20 um goal from every flip-flop to its nearest group, since the
# samples stand up to 1.08 um apart.

set spare_prefix      spare_
set spare_vt          [lindex $vt_flavours 0]
set spare_tie         [list TIELOx1_ASAP7_75t_[lindex $vt_flavours 0] L]
set spare_reach       19.0
set spare_reach_goal  20.0
set spare_sample_rows 4

# ============================================================================
# Cells kept out of synthesis and repair
# ============================================================================
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH
# after the floorplan. The x1p and xp cells are the platform's own bar. Scan
# flops and clock gates come only from the scan swap and the RTL.

set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set synth_dont_use  [concat $layout_dont_use {SDF* ICG*}]

# The kit's delay cells fall under that bar too. Hold repair takes them, as
# one gives two to three times a small buffer's delay for the same area.
set hold_delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# Flops of the first flavour only, so that every scan flop shares one view.
foreach vt [lrange $vt_flavours 1 end] {
    lappend synth_dont_use DFFHQN*_ASAP7_75t_$vt
}
