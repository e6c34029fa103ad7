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
# Found by name (the RTL's registers keep theirs), a bus sorted by bit. Each gives its output
# inverted (QN).
proc register_bits {name width} {
  set bits {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set plain [string map {\\ ""} [$inst getName]]
    if {$width == 1 && [regexp "^u_peak\\.$name\\$" $plain]} {
      dict set bits 0 $inst
    } elseif {$width > 1 && [regexp "^u_peak\\.$name\\\[(\[0-9\]+)\\\]" $plain -> bit]} {
      dict set bits $bit $inst
    }
  }
  if {[dict size $bits] != $width} {
    error "u_peak.$name has [dict size $bits] registers, not $width"
  }
  set nets {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ::register_names($name) [[dict get $bits $bit] getName]
    set iterm [[dict get $bits $bit] findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "u_peak.$name\[$bit\] has no QN net"
    }
    lappend nets [$iterm getNet]
  }
  return $nets
}
set in_bin_n [register_bits in_bin 8]
set peak_bin_n [register_bits peak_bin 8]
set window_start_n [register_bits window_start 8]
set in_value_n [register_bits in_value 32]
set peak_n [register_bits peak 32]
set in_valid_n [register_bits in_valid 1]
set in_window_n [register_bits in_window 1]
set found_n [register_bits found 1]
set in_first_n [register_bits in_first 1]

# ENABLE
# The clock gates of peak and peak_bin, and the one net that drives all their enables
# (in_valid && take).
proc clock_gate_of {iterm} {
  while 1 {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_peak\.(peak|peak_bin)\\?\[} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend gates [clock_gate_of [$inst findITerm CLK]]
  }
}
set gates [lsort -unique $gates]
set enables [lsort -unique [lmap gate $gates { [[$gate findITerm ENA] getNet] getName }]]
if {[llength $enables] != 1} {
  error "the clock gates of peak and peak_bin have [llength $enables] enable nets, not one"
}
set enable [$block findNet [lindex $enables 0]]

# TIE TERM
# The enable's driver ANDs in_valid and the window test with an OR of three branches: the first
# value or nothing found, the 32-bit greater-than, and the tie of values and bins. The tie branch
# is the driver's one input whose fan-in reaches the bin registers.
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
set drivers [lmap iterm [$enable getITerms] {
  if {![$iterm isOutputSignal]} continue
  $iterm getInst
}]
if {[llength $drivers] != 1} {
  error "the enable net [$enable getName] has [llength $drivers] drivers"
}
set driver [lindex $drivers 0]
set bins [concat $register_names(in_bin) $register_names(peak_bin)]
set tie_pins {}
foreach iterm [$driver getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set reached [support [$iterm getNet]]
  if {[llength [lmap name $bins { expr {$name in $reached ? $name : [continue]} }]]} {
    lappend tie_pins $iterm
  }
}
if {[llength $tie_pins] != 1} {
  error "[llength $tie_pins] inputs of [$driver getName] reach the bin registers, not one"
}
set tie_pin [lindex $tie_pins 0]
set tie_net [$tie_pin getNet]
puts "eco1: clock gates [join [lmap gate $gates { $gate getName }] {, }], enable net [$enable getName] from\
  [$driver getName] ([[$driver getMaster] getName]), tie branch [$tie_net getName] at pin [[$tie_pin getMTerm] getName]"

# NEW LOGIC
# The rules differ only on a tie of the values (found, not the first value, in the window) where
# exactly one of in_bin and peak_bin lies below window_start. The old rule then takes the value
# exactly where in_bin is the one below, and the new rule where peak_bin is. So the tie branch is
# cleared in the first case and set in the second, and the greater-than branch is left as it is.
# Synthesis split the old bin compare between the tie branch and a term shared with the value
# equality, so no smaller net holds the old rule alone.
global_route -start_incremental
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

# lt(bin, window_start), from the inverted bin and the true window_start: a lookahead tree of
# three levels. A pair of bits merges as MAJ (less at the upper bit, or equal there and less
# below) and OA22 (not greater at either bit).
proc less_than {prefix inverted} {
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

# in_value == peak, bit by bit from both inverted outputs, then two levels of AND4
for {set bit 0} {$bit < 32} {incr bit} {
  set same($bit) [new_net eco1_same$bit]
  add_cell eco1_same_xnor$bit XNOR2x1_ASAP7_75t_R [list A [lindex $in_value_n $bit] B [lindex $peak_n $bit] Y $same($bit)]
}
for {set group 0} {$group < 8} {incr group} {
  set base [expr {4 * $group}]
  set equal($group) [new_net eco1_equal$group]
  add_cell eco1_equal_and$group AND4x1_ASAP7_75t_R [list A $same($base) B $same([expr {$base + 1}]) \
    C $same([expr {$base + 2}]) D $same([expr {$base + 3}]) Y $equal($group)]
}
set equal_low [new_net eco1_equal_low]
add_cell eco1_equal_and_low AND4x1_ASAP7_75t_R [list A $equal(0) B $equal(1) C $equal(2) D $equal(3) Y $equal_low]
set equal_high [new_net eco1_equal_high]
add_cell eco1_equal_and_high AND4x1_ASAP7_75t_R [list A $equal(4) B $equal(5) C $equal(6) D $equal(7) Y $equal_high]

# in_valid, in_window and found high (their QN low), in_first low (its QN high)
set taken [new_net eco1_taken]
add_cell eco1_taken_nor NOR3x1_ASAP7_75t_R [list A $in_valid_n B $in_window_n C $found_n Y $taken]
set tie [new_net eco1_tie]
add_cell eco1_tie_and AND4x1_ASAP7_75t_R [list A $equal_low B $equal_high C $taken D $in_first_n Y $tie]
set keep [new_net eco1_keep]
add_cell eco1_keep_nand NAND3x1_ASAP7_75t_R [list A $tie B $wrap C $in_below Y $keep]
set set_new [new_net eco1_set]
add_cell eco1_set_and AND3x1_ASAP7_75t_R [list A $tie B $wrap C $peak_below Y $set_new]

# The tie branch's pin moves to the new branch, which the old one drives.
set new_branch [new_net eco1_branch]
$tie_pin disconnect
$tie_pin connect $new_branch
add_cell eco1_branch_ao AO21x1_ASAP7_75t_R [list A1 $tie_net A2 $keep B $set_new Y $new_branch]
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
set touched [concat $in_bin_n $peak_bin_n $window_start_n $in_value_n $peak_n $in_valid_n $in_window_n $found_n \
  $in_first_n [list $tie_net]]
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
