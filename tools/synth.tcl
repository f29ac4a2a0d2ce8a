# Synthesis of one level: gatesyn tools/synth.tcl LEVEL SDC OUT_DIR BLACKBOXES FILES...
lassign $argv level sdc out_dir blackboxes
set sources [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# Libraries, slow corner
# LVT comes first so that it sets the units and is the default flavour. SLVT twins are offered
# at a leakage price high enough that they are taken only on paths that need them.
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
# The schedule macro: release 1.0's unless make names another (MACRO, the wide-macro derivative's)
set macro [expr {[info exists ::env(MACRO)] ? $::env(MACRO) : "fakeram_256x128"}]
read_liberty $lib_dir/$macro.lib

# Cells kept out
# Every flop must have a scan twin with the same clock edge, because the layout swaps each one for
# SDFH. DFFHQx4 (Q output) and the set/reset flop have none; the scan flops themselves come later.
# The AXI ports' reset synchronizer instantiates the set/reset flop in its RTL, and stays off the chains.
# SLVT flops and clock gates would leak on every register, so they stay LVT.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* \
  DFFHQN*_ASAP7_75t_SL DFFLQN*_ASAP7_75t_SL]
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port
set_layout_estimate -figures {leak_price 0.3}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackbox_options {}
foreach box $blackboxes {
  lappend blackbox_options -blackbox $box
}
read_rtl -top $level {*}$blackbox_options $sources
read_sdc -read_dir /opt/signoff -read_dir [file normalize [file dirname [file dirname $sdc]]] $sdc

synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -digits 1 > $out_dir/paths.rpt
report_cell_usage > $out_dir/cells.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$level.v
