source flow/settings.tcl
load_stage scan

# SUPPLY NETS
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# CORE GRID
# Rails on M1 and M2, a fine mesh on M5 to M7 and the main mesh on M8 and M9, whose
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.08
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 1.08
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.096 -pitch $m7_pitch -offset 2.16
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.2 -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.2 -pitch $m9_pitch -offset 4.0 -extend_to_boundary

# Via pitches that pdngen would pack too tightly for the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins are M4 bars across their width. On a turned macro they run north
# to south and are crossed by M6 straps of its own; on an upright one M5 straps cross them.
# Either set reaches the core mesh above.
define_pdn_grid -name macros_turned -macro -default -orient {R90 R270 MXR90 MYR90} \
  -halo $macro_grid_halo -voltage_domains CORE
add_pdn_stripe -grid macros_turned -layer M6 -width $m6_width -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros_turned -layers {M4 M6}
add_pdn_connect -grid macros_turned -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name macros_upright -macro -default -orient {R0 R180 MX MY} \
  -halo $macro_grid_halo -voltage_domains CORE
add_pdn_stripe -grid macros_upright -layer M5 -width $m5_width -spacing 0.072 -pitch 2.4 -offset 0.6
# At 800 ps a register file draws 1.71 mW, and the few crossings of its M5 straps with the core's M6
# (10.8 um apart) were the worst drop of the block: M6 straps of its own cross them every 2.7 um.
add_pdn_stripe -grid macros_upright -layer M6 -width $m6_width -spacing 0.096 -pitch $macro_m6_pitch -offset 1.0
add_pdn_connect -grid macros_upright -layers {M4 M5}
add_pdn_connect -grid macros_upright -layers {M5 M6}

# A register file draws its 1.5 mW on a footprint narrower than the core's M7 pitch, so each
# macro grid carries M7 straps of its own down to its M6 and up to the M8 mesh.
foreach grid {macros_turned macros_upright} {
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing 0.096 -pitch $macro_m7_pitch -offset 1.0
  add_pdn_connect -grid $grid -layers {M7 M8}
}
add_pdn_connect -grid macros_upright -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECKS
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$term getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply pins are not connected"
}

save_stage pdn
