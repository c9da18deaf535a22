add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, then straps up to M7, which carries the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
foreach {layer strap_width spacing pitch offset} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants the V6 cuts further apart than pdngen puts them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_v6_cut_pitch

# macro supply pins are M4 bars, joined to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
