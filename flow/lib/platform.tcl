# ASAP7 platform files

set platform(dir)      $::env(FLOW_HOME)/platforms/asap7
set platform(lib_dir)  $platform(dir)/lib/NLDM
set platform(lef_dir)  $platform(dir)/lef

set platform(site)     asap7sc7p5t
set platform(site_width) 0.054
set platform(row_height) 0.27
set platform(tap)      TAPCELL_ASAP7_75t_L
set platform(tie_low)  {TIELOx1_ASAP7_75t_L L}
set platform(tie_high) {TIEHIx1_ASAP7_75t_L H}
set platform(inverter) INVx1_ASAP7_75t_L
set platform(tracks)   $platform(dir)/openRoad/make_tracks.tcl
set platform(rc)       $platform(dir)/setRC.tcl
set platform(rcx)      $platform(dir)/rcx_patterns.rules
set platform(tech_lef) $platform(lef_dir)/asap7_tech_1x_201209.lef
set platform(layers)   $platform(dir)/KLayout/asap7.lyt

# Macro origins on this grid put the SRAMs' M4 pins on M4 tracks and their edges in step with the rows.
set platform(macro_grid_x) 0.432
set platform(macro_grid_y) 2.16

# Cell LEF and Liberty by threshold flavour
set platform(suffix,LVT)  L
set platform(suffix,RVT)  R
set platform(suffix,SLVT) SL
set platform(lef,LVT)     $platform(lef_dir)/asap7sc7p5t_28_L_1x_220121a.lef
set platform(lef,RVT)     $platform(lef_dir)/asap7sc7p5t_28_R_1x_220121a.lef
set platform(lef,SLVT)    $platform(lef_dir)/asap7sc7p5t_28_SL_1x_220121a.lef
set platform(gds,LVT)     $platform(dir)/gds/asap7sc7p5t_28_L_220121a.gds
set platform(gds,RVT)     $platform(dir)/gds/asap7sc7p5t_28_R_220121a.gds
set platform(gds,SLVT)    $platform(dir)/gds/asap7sc7p5t_28_SL_220121a.gds

# Liberty files of one flavour at one corner (SS, TT or FF)
proc platform_libs {corner vt} {
    set dir $::platform(lib_dir)
    list \
        $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}

# Kit SRAMs, typical view only, whatever the corner
proc platform_macro_lib {name {corner SS}} { return $::platform(lib_dir)/$name.lib }
proc platform_macro_lef {name} { return $::platform(lef_dir)/$name.lef }
