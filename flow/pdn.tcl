# Power grid: M1 and M2 rails, M5 and M6 straps, M7 only beside the reserved bands, M8 and M9 mesh with M9 pins

source $::env(PGD_ROOT)/flow/bands.tcl

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# One M7 pair in the middle of each free gap between two bands
set core_x1 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set die_x1 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMin]]
set m7_pair [expr {2 * 0.544 + 0.096}]
set m7_offset [expr {fmod($die_x1 + $::pgd_band_pitch - $core_x1 - $m7_pair / 2, $::pgd_band_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $::pgd_band_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0

# Vias between M6 and M9 are spread out, because the default arrays break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Check-node macros
# These are accessed in most cycles, so their M4 rails get twice the M5 straps.
set block [ord::get_db_block]
set check_node_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_cn[01][./]u_macro$} [$inst getName]]} {
    lappend check_node_macros [$inst getName]
  }
}
define_pdn_grid -name check_node -macro -instances $check_node_macros -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid check_node -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid check_node -layers {M4 M5}
add_pdn_connect -grid check_node -layers {M5 M6}

# Other macros
define_pdn_grid -name macro -macro -default -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid macro -layers {M4 M5}
