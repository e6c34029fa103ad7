source flow/settings.tcl

# Expected places by role: master, instance pattern, edge, orientation, and rank from west to east.
#   role          master              instance     edge   orient  rank
set roles {
  bank_a        fakeram7_2048x39    *bank_a*     north  R90     0
  bank_b        fakeram7_2048x39    *bank_b*     south  R270    0
  fft_delay128  fakeregfile_128x64  *fft*        north  R0      1
  fft_delay64   fakeregfile_64x64   *fft*        north  R0      2
  root_store    fakeram_256x128     *root*       south  R270    3
  profile       fakeregfile_128x64  *profile*    north  R0      4
}
set max_placed_utilization 0.75
set max_slvt_share 0.32

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc result {rule ok text} {
  puts [format "%-4s %-14s %s" [expr {$ok ? "ok" : "FAIL"}] $rule $text]
  if {!$ok} {
    incr ::failures
  }
}
proc um {value} {
  expr {$value / $::dbu}
}

# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
result outline [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
  [format "die %.3f x %.3f um, %.3f:1 against %.1f:1" $die_width $die_height $ratio $aspect_ratio]

# The die and core must be the frozen outline's, to the database unit.
if {[file exists flow/outline.tcl]} {
  namespace eval frozen {
    source flow/outline.tcl
  }
  set placed_die [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set placed_core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set same 1
  foreach placed [concat $placed_die $placed_core] frozen [concat $frozen::die_area $frozen::core_area] {
    if {round($placed * $dbu) != round($frozen * $dbu)} {
      set same 0
    }
  }
  result frozen $same [format "die {%s} and core {%s} against flow/outline.tcl" $placed_die $placed_core]
} else {
  result frozen 0 "flow/outline.tcl is missing, so the outline is not frozen"
}

# UTILIZATION
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
# Fillers, which a final layout carries, do not count.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {$placed_utilization >= $utilization && $placed_utilization <= $max_placed_utilization}] \
  [format "%.1f%% of the core, %.0f um2 of cells and %.0f um2 of macros, within %.0f%% to %.0f%%" \
    [expr {100 * $placed_utilization}] $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $max_placed_utilization}]]

# MACROS BY ROLE
set ranks {}
set role_boxes {}
# A macro moves by under one routing pitch from its edge so that its pins sit on tracks.
set pin_reach [expr {round(0.048 * $dbu)}]
foreach {role master pattern edge orient rank} $roles {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result macro_$role 0 "[llength $found] instances of $master match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set inside [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  set flush [expr {$inside >= 0 && $inside < $pin_reach}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result macro_$role [expr {[$inst getOrient] eq $orient && $flush && $fixed}] \
    [format "%s %s at %.3f %.3f, %s on the %s edge" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
      [expr {$flush ? "flush" : "not flush"}] $edge]
  dict set ranks $role [list $rank [$box xMin]]
  dict set role_boxes $role $box
}
set order [lsort -integer -index 1 [lmap {role place} $ranks { list $role [lindex $place 1] }]]
set ranked [lmap pair $order { lindex [dict get $ranks [lindex $pair 0]] 0 }]
result macro_order [expr {$ranked eq [lsort -integer $ranked]}] "west to east: [lmap pair $order { lindex $pair 0 }]"
set banks_west [expr {[dict exists $ranks bank_a] && [dict exists $ranks bank_b]}]
foreach bank {bank_a bank_b} {
  if {$banks_west} {
    set inside [expr {[lindex [dict get $ranks $bank] 1] - [$core xMin]}]
    set banks_west [expr {$inside >= 0 && $inside < $pin_reach}]
  }
}
result macro_west $banks_west "both banks start at the west side of the core"

# KEEP-OUTS
# No cell and no row may come within the halo of a macro.
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      lappend intruders [$inst getName]
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $left && [$row_box xMin] < $right && [$row_box yMax] > $bottom && [$row_box yMin] < $top} {
      lappend intruders [$row getName]
    }
  }
}
result keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells or rows within $macro_halo um of a macro [lrange $intruders 0 4]"

# PINS
# Signal pins only on the west and east edges, each on its own side, the clock between the banks.
set wrong {}
set west_count 0
set east_count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set box [$term getBBox]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : "other")}]
  set wanted none
  foreach pattern $west_pins {
    if {[string match $pattern $name]} {
      set wanted west
    }
  }
  foreach pattern $east_pins {
    if {[string match $pattern $name]} {
      set wanted east
    }
  }
  if {$side ne $wanted} {
    lappend wrong "$name:$side"
  } elseif {$side eq "west"} {
    incr west_count
  } else {
    incr east_count
  }
}
result pin_sides [expr {[llength $wrong] == 0 && $west_count > 0 && $east_count > 0}] \
  "$west_count west, $east_count east, [llength $wrong] misplaced [lrange $wrong 0 4]"
set clock [$block findBTerm clk]
set clock_ok 0
if {$clock ne "NULL" && [dict exists $role_boxes bank_a] && [dict exists $role_boxes bank_b]} {
  set clock_y [[$clock getBBox] yCenter]
  set bank_a_box [dict get $role_boxes bank_a]
  set bank_b_box [dict get $role_boxes bank_b]
  set clock_ok [expr {[[$clock getBBox] xMin] == [$die xMin] && $clock_y > [$bank_b_box yMax] && $clock_y < [$bank_a_box yMin]}]
}
result clock_pin $clock_ok "clk on the west edge between the banks"

# LAYERS
# Signals stop at M7 in the settings, and M8 and M9 carry nothing but the supply, whose pins are on M9.
result signal_layers [expr {$signal_layer_max eq "M7" && $supply_pin_layer eq "M9"}] \
  "signals $signal_layer_min to $signal_layer_max, supply pins on $supply_pin_layer"
set upper_signals {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} {
    lappend upper_signals [$net getName]
  }
}
set def [open $::env(CHECK_DEF)]
set text [read $def]
close $def
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_start >= 0 && [regexp {\m(M8|M9|V7|V8)\M} [string range $text $nets_start $nets_end]]} {
  lappend upper_signals "routed wires"
}
set supply_layers {}
foreach name [list $supply_net $ground_net] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend supply_layers "$name:none"
    continue
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers "$name:[[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result supply_layers [expr {[llength $upper_signals] == 0 && $supply_layers eq [lsort [list "$ground_net:M9" "$supply_net:M9"]]}] \
  "supply pins [join $supply_layers {, }], signal wires on M8 or M9: [llength $upper_signals]"

# SCAN
# Every flip-flop is a scan flip-flop whose SE, like every clock gate's, is reached from scan_en.
proc source_port {term} {
  set net [$term getNet]
  set inverted 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [[$driver getInst] getMaster]
    if {[string match INV* [$cell getName]]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* [$cell getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set plain {}
set scan 0
set unreached {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^(SDF|ICG)} $master]} {
    if {[string match SDF* $master]} {
      incr scan
    }
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      lappend unreached [$inst getName]
    }
  }
}
result scan_flops [expr {$scan > 0 && [llength $plain] == 0}] "$scan scan flip-flops, [llength $plain] plain [lrange $plain 0 4]"
result scan_enable [expr {[llength $unreached] == 0}] "[llength $unreached] scan or gate cells whose SE is not scan_en [lrange $unreached 0 4]"

# THRESHOLD VOLTAGES
set slvt 0
set slvt_state {}
set logic 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  incr logic
  if {[string match *_SL $master]} {
    incr slvt
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
      lappend slvt_state [$inst getName]
    }
  }
}
set share [expr {$logic ? double($slvt) / $logic : 0.0}]
result threshold [expr {$share <= $max_slvt_share && [llength $slvt_state] == 0}] \
  [format "SLVT %.1f%% of %d cells, %d SLVT flip-flops or gates" [expr {100 * $share}] $logic [llength $slvt_state]]

if {$failures} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules hold"
