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
set_dont_use $dont_use_cells
run_hook eco1_edit_start
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# PEAK SEARCH REGISTERS
# Found by name (the RTL's registers keep theirs) and sorted by bit.
proc register_bits {name} {
  set bits {}
  foreach inst [$::block getInsts] {
    if {[regexp "^u_peak\\.$name\\\\?\\\[(\[0-9\]+)\\\\?\\\]" [$inst getName] -> bit] && [[$inst getMaster] isSequential]} {
      dict set bits $bit $inst
    }
  }
  if {[dict size $bits] != 8} {
    error "u_peak.$name has [dict size $bits] registers, not 8"
  }
  lmap bit {0 1 2 3 4 5 6 7} { dict get $bits $bit }
}
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no QN net"
  }
  $iterm getNet
}
set in_bin_n [lmap inst [register_bits in_bin] { output_net $inst }]
set peak_bin_n [lmap inst [register_bits peak_bin] { output_net $inst }]
set window_start_n [lmap inst [register_bits window_start] { output_net $inst }]

# TIE TERM
# The clock gates of peak_bin, and in their enable's fan-in the net whose registers are exactly
# in_bin and peak_bin: the bin compare of the old tie-break.
proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  while 1 {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on the clock of [$inst getName]"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
}
proc support {net} {
  set name [$net getName]
  if {[dict exists $::support_of $name]} {
    return [dict get $::support_of $name]
  }
  dict set ::support_of $name {}
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      set result [list [$inst getName]]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend result {*}[support [$input getNet]]
      }
    }
  }
  set result [lsort -unique $result]
  dict set ::support_of $name $result
  return $result
}
set support_of [dict create]
set bin_registers [lsort [lmap inst [concat [register_bits in_bin] [register_bits peak_bin]] { $inst getName }]]
set gates [lsort -unique [lmap inst [register_bits peak_bin] { [clock_gate_of $inst] getName }]]
set queue [lmap gate $gates { [[$block findInst $gate] findITerm ENA] getNet }]
set seen {}
set tie_nets {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[$net getName] in $seen} continue
  lappend seen [$net getName]
  if {[support $net] eq $bin_registers} {
    lappend tie_nets $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isSequential]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
if {[llength $tie_nets] != 1} {
  error "[llength $tie_nets] nets in the enable's fan-in depend on in_bin and peak_bin alone, not one"
}
set tie_net [lindex $tie_nets 0]
set tie_loads [lmap iterm [$tie_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
puts "eco1: clock gates [join $gates {, }], tie net [$tie_net getName] with [llength $tie_loads] load(s)"

# NEW LOGIC
# Window order differs from bin order exactly where one of the two bins lies below window_start
# and the other does not, so the tie term is inverted by lt(in_bin, window_start) xor
# lt(peak_bin, window_start). The registers give their outputs inverted (QN): each comparator
# takes the inverted bin and the true window_start, through a lookahead tree of three levels.
# A bin pair merges as MAJ (a < w at the upper bit, or equal there and less below) and OA22
# (a <= w at both bits).
set new_cells {}
set new_nets {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}
proc add_cell {name master connections} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

foreach bit {0 1 2 3 4 5 6 7} {
  set window_start($bit) [new_net eco1_window_start_$bit]
  add_cell eco1_window_start_inv$bit INVx1_ASAP7_75t_R [list A [lindex $window_start_n $bit] Y $window_start($bit)]
}

proc less_than {prefix inverted} {
  # bit pairs (7,6), (5,4), (3,2), (1,0)
  foreach high {7 5 3 1} {
    set low [expr {$high - 1}]
    set less_low [new_net ${prefix}_less$low]
    add_cell ${prefix}_and$low AND2x2_ASAP7_75t_R [list A [lindex $inverted $low] B $::window_start($low) Y $less_low]
    set less($high) [new_net ${prefix}_less$high$low]
    add_cell ${prefix}_maj$high$low MAJx2_ASAP7_75t_R [list A [lindex $inverted $high] B $::window_start($high) C $less_low Y $less($high)]
    if {$low > 0} {
      set not_greater($high) [new_net ${prefix}_not_greater$high$low]
      add_cell ${prefix}_oa$high$low OA22x2_ASAP7_75t_R [list A1 [lindex $inverted $high] A2 $::window_start($high) \
        B1 [lindex $inverted $low] B2 $::window_start($low) Y $not_greater($high)]
    }
  }
  # quads and the byte
  set less74 [new_net ${prefix}_less74]
  add_cell ${prefix}_ao74 AO21x1_ASAP7_75t_R [list A1 $not_greater(7) A2 $less(5) B $less(7) Y $less74]
  set not_greater74 [new_net ${prefix}_not_greater74]
  add_cell ${prefix}_and74 AND2x2_ASAP7_75t_R [list A $not_greater(7) B $not_greater(5) Y $not_greater74]
  set less30 [new_net ${prefix}_less30]
  add_cell ${prefix}_ao30 AO21x1_ASAP7_75t_R [list A1 $not_greater(3) A2 $less(1) B $less(3) Y $less30]
  set result [new_net ${prefix}_less]
  add_cell ${prefix}_ao70 AO21x1_ASAP7_75t_R [list A1 $not_greater74 A2 $less30 B $less74 Y $result]
  return $result
}
set in_below [less_than eco1_in $in_bin_n]
set peak_below [less_than eco1_peak $peak_bin_n]

set wrap [new_net eco1_wrap]
add_cell eco1_wrap_xor XOR2x1_ASAP7_75t_R [list A $in_below B $peak_below Y $wrap]
set tie [new_net eco1_tie]
foreach iterm $tie_loads {
  $iterm disconnect
  $iterm connect $tie
}
add_cell eco1_tie_xor XOR2x1_ASAP7_75t_R [list A $tie_net B $wrap Y $tie]
global_connect

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to, and only the new cells are
# legalized: every start cell is locked meanwhile.
set dbu [$block getDbUnitsPerMicron]
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set positioned {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ($neighbour in $new_cells && $neighbour ni $positioned)} continue
        lassign [centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    if {$inst ni $positioned} {
      lappend positioned $inst
    }
  }
}
if {[llength $positioned] != [llength $new_cells]} {
  error "[expr {[llength $new_cells] - [llength $positioned]}] new cells have no placed neighbour"
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
  lassign [centre $inst] x y
  puts [format "eco1: %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ROUTING
# The nets that gained or lost a pin lose their wires, and are routed again with the new ones.
set touched [concat $in_bin_n $peak_bin_n $window_start_n [list $tie_net]]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results_dir/eco1_edit_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1
puts "eco1: [llength $new_cells] cells added to $start_cells, [llength $new_nets] nets added, [llength $touched] nets rewired"
run_hook eco1_edit_end

save_stage eco1_edit
