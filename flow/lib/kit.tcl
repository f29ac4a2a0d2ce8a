# ASAP7 views for layout
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_site asap7sc7p5t
set kit_tap TAPCELL_ASAP7_75t_L
set kit_macro fakeram_256x128

proc read_physical_views {} {
  global kit_dir kit_macro
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  read_lef $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $kit_dir/lef/$kit_macro.lef
}

# Slow corner only: placement times setup. The macro has a typical view alone, which the
# constraints derate.
proc read_timing_views {} {
  global kit_dir kit_macro
  set lib_dir $kit_dir/lib/NLDM
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/$kit_macro.lib

  # Same bar as in synthesis, plus SLVT sequential cells, which repair would otherwise pick
  # for clock-to-output and leak on every register.
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICG*
    DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}]
}

proc set_wire_values {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}
