# Parasitics of the hand-off views, extracted by OpenROAD's OpenRCX from the final DEF with the
# platform's extraction rules and via resistances, as the sign-off extracts them. The layout's own
# extraction (flow/finish.tcl) keeps fewer couplings and reads long nets about a tenth lighter,
# which made the views up to 15 ps kinder than the sign-off at the west inputs.
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results_dir/6_final.def
# The slow Liberty sets the units in which the platform gives its via resistances.
foreach library [corner_libraries SS] {
  read_liberty $library
}
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/views.spef
