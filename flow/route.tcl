source flow/settings.tcl
set ::clock_tree_built 1
load_corners cts
run_hook route_start
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $routing_adjustment
global_route -congestion_report_file $results_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners groute

# TIMING REPAIR
# Repairs on global routes are followed by an incremental route of the nets they touched.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_repair_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_port_registers groute
report_corners groute
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded
report_wire_length -summary -global_route
save_stage groute

# DETAILED ROUTE
detailed_route -output_drc $results_dir/route_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1
report_wire_length -summary -detailed_route
run_hook route_end

save_stage route
