source flow/settings.tcl
load_corners place
run_hook cts_start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
estimate_parasitics -placement

# The port buffers and the tree builder rewire the spare flip-flops' clock and scan enable, so
# they are free until the tree is built.
unset_dont_touch [get_cells spare_*_sdfh_*]

# OUTPUT BUFFERS
# An output port that shares its net with logic, or is driven by a cell other than a buffer, gets
# a buffer of its own. The scan chains end on flip-flops whose outputs also feed logic, and the
# output stage's select drives m_axis_tdata and m_axis_tlast.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set driver [$net getFirstOutput]
  set buffered [expr {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
  if {[$net getITermCount] < 2 && $buffered} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name output_buffer -net_name output
  puts "output buffer: [$bterm getName]"
}

# INPUT BUFFERS
# An input port whose net reaches a cell other than a buffer gets a buffer in front of all its
# loads. m_axis_tready now meets the output stage's logic directly.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "clk"} continue
  set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set buffered 1
  foreach pin $loads {
    if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set buffered 0
    }
  }
  if {$buffered || ![llength $loads]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -buffer_cell $port_buffer -load_pins $loads \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name input_buffer -net_name input
  puts "input buffer: [$bterm getName]"
}

# MACRO CLOCKS
# Every macro clock pin sits behind a clock gate of its own. A buffer beside the pin drives its
# 25 fF, and the gate is taken off the clock while the tree is built, so that the builder makes
# no separate tree for the macros. The gates are hung on the register tree afterwards.
set held_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $macro_clock_pins {
    set term [$inst findITerm $name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set gate [[[$term getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/$name is driven by [$gate getName], not by a clock gate"
    }
    lassign [$term getAvgXY] found x y
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$inst getName]/$name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_clock_buffer -net_name macro_clock
    set clock_input [$gate findITerm CLK]
    lappend held_gates $gate [$clock_input getNet] $term
    $clock_input disconnect
  }
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
set_dont_touch [get_cells spare_*_sdfh_*]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCKS ON THE REGISTER TREE
# Each gate is fed by a buffer of its own from a buffer of the tree below its old clock net, so
# that the region gates stay in front of it and the long wire to a far macro loads no branch of
# the tree. Of the nearest tree buffers and those that feed other buffers, the one that brings the
# macro pin closest to the mean register arrival is kept, each tried with the feed beside it.
proc tree_drivers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    lappend found $output
    lappend found {*}[tree_drivers [$output getNet]]
  }
  return $found
}
proc distance {inst term} {
  set box [$inst getBBox]
  lassign [$term getAvgXY] found x y
  expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2))
    / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set ::clock_tree_built 1
set mean [mean_clock_arrival clk SS]
set target [expr {$mean - $macro_clock_lead}]
foreach {gate root term} $held_gates {
  set macro_pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  set candidates {}
  set trunks {}
  foreach driver [concat [list [$root getFirstOutput]] [tree_drivers $root]] {
    lappend candidates [list [distance $gate $driver] $driver]
    if {[llength [tree_drivers [$driver getNet]]]} {
      lappend trunks $driver
    }
  }
  set tried [lmap candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$macro_taps - 1}]] { lindex $candidate 1 }]

  [$gate findITerm CLK] connect $root
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins "[$gate getName]/CLK"] \
    -buffer_name macro_clock_feed -net_name macro_clock_feed
  set feed [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
  set feed_input [$feed findITerm A]
  set best ""
  foreach driver [lsort -unique [concat $tried $trunks]] {
    $feed_input disconnect
    $feed setLocation {*}[[$driver getInst] getLocation]
    $feed_input connect [$driver getNet]
    estimate_parasitics -placement
    set error [expr {abs([clock_arrival_at $macro_pin SS] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $driver
      set best_error $error
    }
  }
  $feed_input disconnect
  $feed setLocation {*}[[$best getInst] getLocation]
  $feed_input connect [$best getNet]
}
estimate_parasitics -placement
foreach {gate root term} $held_gates {
  set macro_pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  puts [format "macro clock %s: %.1f ps at SS, register mean %.1f ps" [get_full_name $macro_pin] \
    [clock_arrival_at $macro_pin SS] $mean]
}

# PORT BUDGETS
# The SDC is read again now that the tree exists, so that port delays count from the mean arrival.
read_sdc $func_sdc
free_scan_enable
estimate_parasitics -placement
report_port_registers tree
report_corners tree

# TIMING REPAIR
# Setup first, then hold with a margin for extraction, both corners at once.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
report_clock_latency
report_port_registers cts
report_corners cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded
run_hook cts_end

save_stage cts
