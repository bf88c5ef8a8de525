# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, light straps on M5 to M7, and a dense mesh on M8 and M9 that carries the current from the
# bumps. VDD and VSS alternate in every strap layer, so each 16 um bump covers straps of both nets.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer $strap_layers {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap_width $layer] \
    -pitch [dict get $strap_pitch $layer] -offset [expr {[dict get $strap_pitch $layer] / 4}]
}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default cut arrays between M6 and M7 and between M8 and M9 break the via spacing rules of the deck, so these
# two connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Every macro stands upright and takes its supply on horizontal M4 rails. M5 straps cross the rails and join the
# core grid's M6. The macros' supply pins were the worst points of the virus drop, so their straps are dense.
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 R180 MX MY} -halo $macro_halo \
  -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
