# ASAP7 views for layout
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_site asap7sc7p5t
set kit_tap TAPCELL_ASAP7_75t_L
set kit_macro [expr {[info exists ::env(MACRO)] ? $::env(MACRO) : "fakeram_256x128"}]
set kit_corner_codes {slow SS typical TT fast FF}
set kit_cell_layouts [list $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# Same bar as in synthesis, plus SLVT sequential cells, which repair would otherwise pick for
# clock-to-output and leak on every register.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICG*
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}

# Hold repair with the kit's delay cells
# An HB4xp67 gives about 28 ps at FF for the area of a BUFx4, against 11 ps from a BUFx2, so hold
# repair takes about half the area with them. The bar above keeps them out of every other repair,
# where their weak drive would only slow the paths.
set kit_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# A delay cell that hold repair puts at the far end of a long net can miss the transition limit. Where
# the settings ask for it (repair_slew_after_hold), repair_design then rebuffers those nets.
proc repair_hold {args} {
  global kit_hold_cells
  unset_dont_use [get_lib_cells $kit_hold_cells]
  repair_timing -hold {*}$args
  set_dont_use [get_lib_cells $kit_hold_cells]
  if {[info exists ::repair_slew_after_hold] && $::repair_slew_after_hold} {
    repair_design
  }
}

proc read_physical_views {} {
  global kit_dir kit_macro
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  read_lef $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $kit_dir/lef/$kit_macro.lef
}

# Libraries of one corner, for the corner given or for the only one
proc read_corner_libraries {corner {scene ""}} {
  global kit_dir kit_macro kit_corner_codes
  set lib_dir $kit_dir/lib/NLDM
  set code [dict get $kit_corner_codes $corner]
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  }
  lappend files $lib_dir/$kit_macro.lib
  foreach file $files {
    read_corner_library $corner $file $scene
  }
}

# One library of a corner, kept in the corner's list for the scenes of further modes
proc read_corner_library {corner file {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$options $file
  lappend ::corner_libraries($corner) $file
}

# Slow corner only: placement times setup. The macro has a typical view alone, which the
# constraints derate.
proc read_timing_views {} {
  global kit_dont_use
  define_corners slow
  set ::loaded_corners slow
  read_corner_libraries slow slow
  set_dont_use [get_lib_cells $kit_dont_use]
}

# Slow and fast corners in one session, for the clock tree and every repair after it
proc read_corner_views {corners} {
  global kit_dont_use
  define_corners {*}$corners
  set ::loaded_corners $corners
  foreach corner $corners {
    read_corner_libraries $corner $corner
  }
  set_dont_use [get_lib_cells $kit_dont_use]
}

proc set_wire_values {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}
