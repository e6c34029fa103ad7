source flow/settings.tcl
set ::clock_tree_built 1
load_corners eco1_edit
run_hook eco1_start
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# EXTRACTED TIMING
# The incremental route as the sign-off extracts it (flow/views_spef.tcl on eco1_edit.def).
foreach corner $corners {
  read_spef -corner $corner $results_dir/eco1_edit_rcx.spef
}
report_corners eco1

# REPAIR ON THE NEW CELLS
# Only the cells that the ECO added may change. One on a path that misses setup at SS, or comes
# within setup_margin of it, takes the next faster threshold voltage. Those cells share outline and
# pins, so no cell moves and no wire changes. Hold is only checked: the new paths are longer than
# the ones that they join.
set block [ord::get_db_block]
set new_cells [lmap inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]]} continue
  set inst
}]
if {![llength $new_cells]} {
  error "no ECO cell in eco1_edit.odb"
}
proc worst_through {inst side} {
  set paths [find_timing_paths -path_delay $side -through [get_pins [$inst getName]/Y] -group_path_count 1]
  if {![llength $paths]} {
    error "no path through [$inst getName]"
  }
  get_property [lindex $paths 0] slack
}
set faster {_R _L _L _SL}
set swapped {}
for {set round 0} {$round < 2} {incr round} {
  set changed 0
  foreach inst $new_cells {
    if {[worst_through $inst max] >= $setup_margin} continue
    set master [[$inst getMaster] getName]
    set flavour [lindex [regexp -inline {_(R|L|SL)$} $master] 0]
    if {$flavour eq "_SL"} continue
    set next [[ord::get_db] findMaster [regsub {_(R|L)$} $master [string map $faster $flavour]]]
    if {$next eq "NULL"} {
      error "no faster flavour of $master"
    }
    $inst swapMaster $next
    lappend swapped [$inst getName]
    incr changed
  }
  if {!$changed} break
}
foreach inst $new_cells {
  set setup [worst_through $inst max]
  set hold [worst_through $inst min]
  puts [format "eco1 repair: %s %s setup %+.1f ps, hold %+.1f ps" [$inst getName] [[$inst getMaster] getName] $setup $hold]
  if {$setup < 0.0 || $hold < 0.0} {
    error "[$inst getName] misses timing after the repair on the new cells"
  }
}
puts "eco1 repair: [llength [lsort -unique $swapped]] new cells took a faster threshold voltage"
report_corners eco1
run_hook eco1_end

save_stage eco1
