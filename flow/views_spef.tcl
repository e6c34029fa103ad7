# Parasitics extracted by OpenROAD's OpenRCX from a routed DEF with the platform's extraction
# rules and via resistances, as the sign-off extracts them: SPEF_DEF in, SPEF_OUT out. They serve
# the ECO stage's repair (from route.def) and the hand-off views (from 6_final.def). The layout's
# own extraction keeps fewer couplings and reads long nets about a tenth lighter, which made the
# release 1.0.1 flow up to 15 ps kinder than the sign-off.
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SPEF_DEF)
# The slow Liberty sets the units in which the platform gives its via resistances.
foreach library [corner_libraries SS] {
  read_liberty $library
}
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(SPEF_OUT)
