# A standard cell pushed against the pin edge of a macro
# expect: keepout
set macro [$block findInst {u_schedule_store.g_macro\[1\].u_ram.u_macro}]
set box [$macro getBBox]
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] || [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth]}] [expr {[$box yMin] + 40 * $dbu}]
    break
  }
}
