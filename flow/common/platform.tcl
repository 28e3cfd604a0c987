# ============================================================================
# platform.tcl    ASAP7 libraries, layers and cell choices
# ============================================================================

# Kit locations
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

# Threshold flavours. The first one gives the flops, tie cells and buffers.
if {[info exists ::env(VT_LIST)]} {
  set vt_list $::env(VT_LIST)
} else {
  set vt_list {L R}
}
set primary_vt [lindex $vt_list 0]

# Corner names of the kit and of sign-off
set corner_tags   {slow SS typical TT fast FF}

# Liberty files of one corner (SS, TT or FF) for the flavours in use
proc corner_libs {tag} {
  global lib_dir vt_list
  set vt_names {L LVT R RVT SL SLVT}
  set files {}
  foreach vt $vt_list {
    set name [dict get $vt_names $vt]
    lappend files $lib_dir/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  return $files
}

# The register file has one typical view, used at every corner
set macro_names   {fakeregfile_64x64}
set macro_libs    [list $lib_dir/fakeregfile_64x64.lib]
set macro_lefs    [list $lef_dir/fakeregfile_64x64.lef]

# Physical views
set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     {}
foreach vt $vt_list {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set place_site    asap7sc7p5t

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin. Scan
# flops and clock gates enter only by their own steps.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Named cells
set tie_hi_cell   TIEHIx1_ASAP7_75t_$primary_vt
set tie_lo_cell   TIELOx1_ASAP7_75t_$primary_vt
set tap_cell      TAPCELL_ASAP7_75t_$primary_vt
set buffer_cell   BUFx2_ASAP7_75t_$primary_vt
set port_cell     BUFx4_ASAP7_75t_$primary_vt
set scan_cell     SDFHx1_ASAP7_75t_$primary_vt

# Routing layers
set min_route_layer   M2
set max_route_layer   M6
set min_clock_layer   M4
