# ASAP7 libraries, cells and macros shared by synthesis and layout

set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM

# LVT for everything, SLVT where timing needs it
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Standard cell Liberty of one corner (SS, TT or FF), LVT first.
proc cell_libs {corner} {
    global lib_dir
    set files {}
    foreach vt {LVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# The RAM macros have one typical view, which every corner reads.
set macro_names {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
    lappend macro_lefs $platform_dir/lef/$macro.lef
    lappend macro_libs $lib_dir/$macro.lib
}

# The kit bars the smallest cells to ease routing. Flops and latches without a scan twin are
# barred too, since every flop but a synchronizer's is swapped for a scan flop after the
# floorplan (DFFHQNxN becomes SDFHxN).
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* SDFL*_ASAP7*
}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# hold delay cells, in both Vts, for the hold repair after the clock tree
set hold_cells {}
foreach vt {L SL} {
    foreach size {1 2 3 4} {
        lappend hold_cells HB${size}xp67_ASAP7_75t_$vt
    }
}

# rows, taps and tracks
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set track_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# fillers after routing, both Vts, without decaps
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
