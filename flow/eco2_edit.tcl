source flow/settings.tcl
set ::clock_tree_built 1
define_corners {*}$corners
run_hook load_corners
foreach corner $corners {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_START)
read_sdc $func_sdc
free_scan_enable
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
run_hook eco2_edit_start
set_propagated_clock [all_clocks]
# The changed nets are routed on the signal layers, M2 to M7. With a lower top layer the detailed
# router rips up the neighbours that it meets there, which changes more masks, not fewer (run r19).
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
source flow/eco2_nets.tcl
set start_cells [llength [$block getInsts]]

# SPARES
# One island within reach of the term, and only kinds of which it holds more than the reference
# change: NOR2, AOI21 and INV (doc/plan.rst, section ECO 2).
proc spare {kind} {
  set name spare_${::eco2_island}_${kind}_1
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "$name is in use: its output drives [[$iterm getNet] getName]"
    }
  }
  return $inst
}
set low_nor [spare nor2]
set range_aoi [spare aoi21]
set bad_inv [spare inv]
set spares [list $low_nor $range_aoi $bad_inv]

# TAPS
set above_8 $window_net
set bit3 [bit_net 3 true]
set bit1 [bit_net 1 true]
set bit2_n [bit_net 2 inverted]
foreach {name net} [list "bit 3" $bit3 "bit 1" $bit1 "bit 2 inverted" $bit2_n "above 8" $above_8] {
  lassign [centre [driver_of $net]] x y
  puts [format "eco2: window_log2 %s from %s, %.1f um from island %d" $name [$net getName] \
    [expr {(abs($x - $island_x) + abs($y - $island_y)) / double($dbu)}] $eco2_island]
}

# NEW TERM
# window_log2 below 2 or above 8: the NOR2 and AOI21 give "2 to 8", whose inverse takes the
# compare's place at the AO32. The compare keeps its cell and feeds the AOI21.
global_route -start_incremental
set touched [list $bit3 $bit1 $bit2_n $above_8]
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_${::eco2_island}_tie* [$tie getName]]} {
    error "[$inst getName]/$pin is not tied in its island"
  }
  if {$tie ni $::touched} {
    lappend ::touched $tie
  }
  $tie setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
}
foreach inst $spares {
  $inst setDoNotTouch 0
}
set below_2_high [new_net eco2_window_below_2_high]
connect $low_nor A $bit3
connect $low_nor B $bit1
[$low_nor findITerm Y] connect $below_2_high
set in_range [new_net eco2_window_in_range]
connect $range_aoi A1 $below_2_high
connect $range_aoi A2 $bit2_n
connect $range_aoi B $above_8
[$range_aoi findITerm Y] connect $in_range
set out_of_range [new_net eco2_window_out_of_range]
connect $bad_inv A $in_range
[$bad_inv findITerm Y] connect $out_of_range
$window_pin disconnect
$window_pin connect $out_of_range
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $touched {
  if {[string match spare_*_tie* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ROUTING
# Every net that gained or lost a pin loses its wires and is routed again. No other net may be
# listed.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results_dir/eco2_edit_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1
run_hook eco2_edit_end

if {[llength [$block getInsts]] != $start_cells} {
  error "the edit changed the cell count from $start_cells to [llength [$block getInsts]]"
}
foreach net $touched {
  puts "eco2: net [$net getName] rewired"
}
if {[llength $touched] != 9} {
  error "[llength $touched] nets rewired, where the change touches 4 taps, 2 tie nets and 3 new nets"
}
puts "eco2: [llength $touched] nets rewired, spares [join [lmap inst $spares { $inst getName }]] used,\
  [llength [$block getInsts]] cells as at the start"

save_stage eco2_edit
