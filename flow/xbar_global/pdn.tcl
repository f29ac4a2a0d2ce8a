# Global power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2 follow the rows. M5 straps carry the rails to M6, which runs across the whole
# partition and is where the top connects (block pins on M6). Their pitches are in the settings.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch \
  -offset [expr {$rail_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pin_strap_pitch -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# The macro's supply pins are horizontal M4 stripes. The core grid's M5 straps cross them, and this
# grid drops the vias between the two.
define_pdn_grid -name macros -macro -cells $macro_master -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
