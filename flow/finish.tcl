source flow/settings.tcl
set ::clock_tree_built 1
load_corners $::env(ROUTED)
run_hook finish_start
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL
# Plain fillers only, since decap cells added after routing can break spacing to the wires.
filler_placement $fill_cells
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# CHECKS
set_routing_layers -signal $signal_layer_min-$signal_layer_max
# The kit's technology LEF has no antenna rules, so there is no antenna check.
drt::check_drc -output_file $results_dir/6_final_drc.rpt
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net
}

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells $fill_cells $results_dir/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $results_dir/6_final.spef
}

# REPORTS
report_design_area
report_wire_length -summary -detailed_route
report_clock_latency
report_port_registers final
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded
run_hook finish_end
