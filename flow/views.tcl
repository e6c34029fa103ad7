source flow/settings.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set views $results_dir/views
file mkdir $views
run_hook views_start

# ONE CORNER
# Each corner's view is written in a session of its own: with both loaded, the fast view takes
# the slow clock-to-output and hides hold at the top.
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $results_dir/6_final.odb

# CONSTRAINTS
# The timing model counts the driving cell of the clock port into every arc, so the views are
# written from the SDC without its set_driving_cell lines.
set source [open $func_sdc]
set target [open $results_dir/views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $results_dir/views_$corner.sdc
# The views' own extraction (flow/views_spef.tcl), as the sign-off extracts the layout.
read_spef $results_dir/views.spef
set_propagated_clock [all_clocks]
puts [format "view %s: setup wns %.1f ps, hold wns %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# TIMING MODEL
write_timing_model -library_name prach_$corner -cell_name $top $views/prach_$corner.lib

# LAYOUT VIEWS
# The abstract, netlist, parasitics and constraints are the same at every corner.
if {$corner eq [lindex $corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views/prach.lef
  write_verilog -remove_cells $fill_cells $views/prach.v
  file copy -force $results_dir/views.spef $views/prach.spef
}
