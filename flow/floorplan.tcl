source flow/settings.tcl

# MACRO ROLES
# Each role names its master, a pattern on the instance name, the edge it sits on, its
# orientation and where its west side stands along the core, as a share of the core width.
# Turned by R90 a macro has its pins on the south side, by R270 on the north side.
#   role          master              instance         edge   orient  x
set macro_roles {
  bank_a        fakeram7_2048x39    *bank_a*         north  R90     0.0
  bank_b        fakeram7_2048x39    *bank_b*         south  R270    0.0
  fft_delay128  fakeregfile_128x64  *fft*            north  R0      0.47
  fft_delay64   fakeregfile_64x64   *fft*            north  R0      after_fft_delay128
  root_store    fakeram_256x128     *root*           south  R270    0.62
  profile       fakeregfile_128x64  *profile*        north  R0      0.80
}

# DESIGN
read_libraries
read_verilog $results_dir/synth.v
link_design $top
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site] ne "NULL"} {
    set row_site [$library findSite $site]
  }
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

# OUTLINE
# The core is sized from the synthesized area at the planned utilization, with a 6:1 die.
# Once the outline is frozen, flow/outline.tcl holds it and wins.
if {[file exists flow/outline.tcl]} {
  source flow/outline.tcl
} else {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_goal [expr {($cell_area + $macro_area) / $utilization}]

  # (ratio h - 2 m) (h - 2 m) = core area, solved for the die height h
  set a $aspect_ratio
  set m $core_margin
  set b [expr {-2.0 * $m * ($a + 1.0)}]
  set c [expr {4.0 * $m * $m - $core_goal}]
  set die_height_goal [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

  set rows [expr {int(round(($die_height_goal - 2.0 * $m) / $row_height))}]
  set die_height [expr {$rows * $row_height + 2.0 * $m}]
  set sites [expr {int(floor(($aspect_ratio * $die_height - 2.0 * $m) / $site_width))}]
  set die_width [expr {$sites * $site_width + 2.0 * $m}]
  set die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
  set core_area [list $m $m [format %.3f [expr {$die_width - $m}]] [format %.3f [expr {$die_height - $m}]]]

  set outline [open $results_dir/outline.tcl w]
  puts $outline "# Written by flow/floorplan.tcl from the synthesized netlist; copy to flow/outline.tcl to freeze."
  puts $outline [format "# standard cells %.1f um2, macros %.1f um2, utilization %.3f" $cell_area $macro_area \
    [expr {($cell_area + $macro_area) / (($die_width - 2.0 * $m) * ($die_height - 2.0 * $m))}]]
  puts $outline "set die_area {$die_area}"
  puts $outline "set core_area {$core_area}"
  close $outline
}
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
lassign $core_area core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]

# MACRO PLACEMENT
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set placed {}
foreach {role master pattern edge orient share} $macro_roles {
  set found [find_macro $master $pattern]
  if {[llength $found] != 1} {
    error "macro role $role: [llength $found] instances of $master match $pattern, expected one"
  }
  set inst [lindex $found 0]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$orient in {R90 R270}} {
    lassign [list $height $width] width height
  }
  if {[string match after_* $share]} {
    lassign [dict get $placed [string range $share 6 end]] neighbour_right
    set x [expr {$neighbour_right + 2.0 * $macro_halo}]
  } else {
    set x [expr {$core_left + $share * $core_width}]
  }
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$edge eq "north" ? $core_top - $height : $core_bottom}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

  # Pins on tracks. A turned macro has its pins on M5 (see scripts/turned_macro_lef.py), facing
  # north or south, so it moves east by under a track until they sit on M5 tracks. An upright
  # one's M4 pins face west, and it moves into the core by under a track until they sit on M4
  # tracks and midway between M5 tracks. They are then reached along M4 from the west: a via
  # from M5 needs a patch of M4, which the router put against the supply bars behind the pins.
  foreach term [$inst getITerms] {
    if {[$term getSigType] eq "SIGNAL"} break
  }
  set pin [$term getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] x_origin x_count x_step
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] y_origin y_count y_step
  if {$orient in {R90 R270}} {
    set dx [expr {($x_origin - $pin_x) % $x_step}]
    set dy 0
  } else {
    set dx [expr {($x_origin - $x_step / 2 - $pin_x) % $x_step}]
    set dy [expr {($y_origin - $pin_y) % $y_step}]
    if {$edge eq "north" && $dy > 0} {
      set dy [expr {$dy - $y_step}]
    }
  }
  lassign [$inst getLocation] left bottom
  $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
  set x [expr {($left + $dx) / double($dbu)}]
  set y [expr {($bottom + $dy) / double($dbu)}]
  $inst setPlacementStatus FIRM
  dict set placed $role [list [expr {$x + $width}] $inst]
  puts [format "macro %-13s %-40s %-5s at %.3f %.3f" $role [$inst getName] $orient $x $y]
}

# ROWS AND TAPS
# Row pieces shorter than the minimum are dropped, since they would get no tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# RAIL ENDS BESIDE THE REGISTER FILES
# The rows that end at an upright register file's halo run past the last M5 strap, so their
# rails are fed from one end. No cell goes into the last rail_end_keepout um before the halo on
# either side, where the first 800 ps layout of release 1.3.0 put macro clock and tree buffers
# and dropped 2.34% on VSS (runs r17 and r18). The blockages are cut per row around the taps and
# end caps already placed there.
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set keepout [expr {round($rail_end_keepout * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
  set box [$inst getBBox]
  set bottom [expr {max([$box yMin] - $halo, [$core yMin])}]
  set top [expr {min([$box yMax] + $halo, [$core yMax])}]
  lappend strips [list [expr {[$box xMin] - $halo - $keepout}] [expr {[$box xMin] - $halo}] $bottom $top]
  lappend strips [list [expr {[$box xMax] + $halo}] [expr {[$box xMax] + $halo + $keepout}] $bottom $top]
}
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}
set blockages 0
foreach site_row [$block getRows] {
  set row [$site_row getBBox]
  foreach strip $strips {
    lassign $strip left right bottom top
    if {[$row yMin] < $bottom || [$row yMax] > $top} continue
    set left [expr {max($left, [$row xMin])}]
    set right [expr {min($right, [$row xMax])}]
    if {$left >= $right} continue
    set cells [expr {[dict exists $fixed [$row yMin]] ? [dict get $fixed [$row yMin]] : {}}]
    set start $left
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell cell_left cell_right
      if {$cell_right <= $start || $cell_left >= $right} continue
      if {$cell_left > $start} {
        odb::dbBlockage_create $block $start [$row yMin] $cell_left [$row yMax]
        incr blockages
      }
      set start [expr {max($start, $cell_right)}]
    }
    if {$start < $right} {
      odb::dbBlockage_create $block $start [$row yMin] $right [$row yMax]
      incr blockages
    }
  }
}
puts [format "rail ends: %d placement blockages keep %.2f um free beside %d upright register file sides" \
  $blockages $rail_end_keepout [llength $strips]]

# PINS
# Every signal pin keeps the shape and place that it has in release 1.2.0, to which the chip's
# top level routes. Release 1.2.0 placed them with place_pins: inputs and scan on the west edge
# between the two banks, the clock in the middle of that edge, outputs on the east edge.
source flow/pins.tcl
foreach {name layer x y width height} $pin_table {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

report_design_area
save_stage floorplan
