source flow/settings.tcl
set ::clock_tree_built 1
load_corners route
run_hook eco_start
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# EXTRACTED TIMING
# The routed wires as the sign-off extracts them (flow/views_spef.tcl on route.def).
foreach corner $corners {
  read_spef -corner $corner $results_dir/route_rcx.spef
}
report_corners before
report_port_registers before

# REPAIR
# Only new and resized cells may move: the others are locked around the legalization.
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [$inst getName]
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
proc set_status {names from to} {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq $from} {
      $inst setPlacementStatus $to
    }
  }
}
set_status $placed PLACED LOCKED
detailed_placement
set_status $placed LOCKED PLACED
check_placement -verbose
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $results_dir/eco_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1
run_hook eco_end

save_stage eco
