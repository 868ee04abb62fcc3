# ============================================================================
# platform.tcl : ASAP7 libraries, cells and layers for both levels
# ============================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# The first flavour gives the flip-flops, the clock buffers and the taps.
set vt_list       {L R}
set vt_primary    [lindex $vt_list 0]

proc vt_name {tag} {
    return [dict get {L LVT R RVT SL SLVT} $tag]
}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

proc corner_libs {corner} {
    global vt_list lib_dir
    set libs {}
    foreach tag $vt_list {
        set vt [vt_name $tag]
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
    }
    return $libs
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [lmap tag $vt_list {string cat $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef}]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Flip-flops without a scan twin, latches, and small-pin cells that crowd M1
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQx4_*
    DFFLQN*
    DFFASRHQN*
    DHLx*
    DLLx*
    SDFL*
}

# Sequential cells of the other flavours
foreach tag [lrange $vt_list 1 end] {
    lappend dont_use_cells DFF*_ASAP7_75t_$tag SDF*_ASAP7_75t_$tag ICG*_ASAP7_75t_$tag
}

# Synthesis leaves out the scan flops too, which are put in after the floorplan
set synth_dont_use [concat $dont_use_cells SDFH*]

set site_name     asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_$vt_primary
set tie_high      TIEHIx1_ASAP7_75t_$vt_primary
set tie_low       TIELOx1_ASAP7_75t_$vt_primary
set scan_buffer   BUFx2_ASAP7_75t_$vt_primary

# Plain flip-flop and its scan twin, by pattern with the drive and flavour
set scan_plain    {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$}
set scan_twin     {SDFHx\1_ASAP7_75t_\2}
set scan_twin_master {^SDFHx[0-9]_ASAP7_75t_[A-Z]+$}

# ----------------------------------------------------------------------------
# Layers and tracks
# ----------------------------------------------------------------------------

set row_height    0.270
set site_width    0.054

proc make_platform_tracks {top_layer} {
    make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036

    # M2 carries seven tracks per row, the last one on the rail
    foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
        make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
    }

    make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
    make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
    make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
    if {$top_layer in {M6 M7}} {
        make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
    }
    if {$top_layer eq "M7"} {
        make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
    }
}
