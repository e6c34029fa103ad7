# Spare-cell islands, sourced by place.tcl between global placement and scan stitching.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set rows [lmap site_row [$block getRows] { $site_row getBBox }]
set cover [expr {round($spare_cover * $dbu)}]

# Lowest and highest row edge over the columns from x to x + width.
proc row_extent {x width} {
  set low {}
  set high {}
  foreach box $::rows {
    if {[$box xMax] < $x || [$box xMin] > $x + $width} continue
    if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
    if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
  }
  list $low $high
}

# The point on a row nearest to (x, y), moving up or down only.
proc nearest_row_point {x y} {
  set best {}
  foreach box $::rows {
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set row_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
    if {$best eq "" || abs($row_y - $y) < abs([lindex $best 1] - $y)} {
      set best [list $x $row_y]
    }
  }
  return $best
}

# ISLAND CENTRES
# The core is cut from west to east into slabs. A slab whose rows span no more than the cover's
# half-height gets one island in the middle of its rows, and a taller one two, at a quarter and
# three quarters of the span. The slab is as wide as the cover then allows, so every point on a
# row lies within spare_cover (Manhattan) of an island centre.
proc slab_levels {x width} {
  lassign [row_extent $x $width] low high
  if {$low eq ""} {
    return {}
  }
  set span [expr {$high - $low}]
  set levels [expr {$span <= $::cover ? 1 : 2}]
  set reach_y [expr {$levels == 1 ? $span / 2 : $span / 4}]
  list $levels [expr {2 * ($::cover - $reach_y)}] $low $span
}
set slabs {}
set x [$core xMin]
while {$x < [$core xMax]} {
  set width [expr {2 * $cover}]
  set shape {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set shape [slab_levels $x $width]
    if {$shape eq ""} break
    set width [lindex $shape 1]
  }
  if {$shape ne ""} {
    lappend slabs [list $x $width [lindex $shape 0]]
  }
  incr x $width
}

# Runs of slabs with the same number of island rows are then spread evenly over their length,
# with as few slabs as the narrowest allows, so that no slab is left over at a run's end.
set centres {}
set run {}
foreach slab [concat $slabs [list {{} {} {}}]] {
  if {[llength $run] && [lindex $slab 2] eq [lindex $run end 2]} {
    lappend run $slab
    continue
  }
  if {[llength $run]} {
    set start [lindex $run 0 0]
    set end [expr {min([lindex $run end 0] + [lindex $run end 1], [$core xMax])}]
    set narrowest [tcl::mathfunc::min {*}[lmap item $run { lindex $item 1 }]]
    set count [expr {int(ceil(double($end - $start) / $narrowest))}]
    set width [expr {($end - $start) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$start + $index * $width}]
      lassign [slab_levels $x $width] levels - low span
      set middle [expr {$x + $width / 2}]
      set heights [expr {$levels == 1 ? [list [expr {$low + $span / 2}]] : [list [expr {$low + $span / 4}] [expr {$low + 3 * $span / 4}]]}]
      foreach y $heights {
        set point [nearest_row_point $middle $y]
        if {$point ne ""} {
          lappend centres $point
        }
      }
    }
  }
  set run [list $slab]
}

# ROW POINTS
# Points on the rows every 1.35 um, and the islands that reach each.
set step [expr {round(1.35 * $dbu)}]
set points {}
foreach box $rows {
  for {set px [$box xMin]} {$px <= [$box xMax]} {incr px $step} {
    for {set py [$box yMin]} {$py <= [$box yMax]} {incr py $step} {
      lappend points [list $px $py]
    }
  }
}
proc reaching {point centres} {
  lassign $point px py
  set found {}
  set index 0
  foreach centre $centres {
    if {abs($px - [lindex $centre 0]) + abs($py - [lindex $centre 1]) <= $::cover} {
      lappend found $index
    }
    incr index
  }
  return $found
}

# A centre moved off a macro can leave row area out of reach. The first such point, west to east,
# then gets an island of its own, until no point on a row is left out.
set added 0
while 1 {
  set missed {}
  foreach point $points {
    if {![llength [reaching $point $centres]]} {
      set missed $point
      break
    }
  }
  if {$missed eq ""} break
  lappend centres $missed
  incr added
}

# An island whose every point another island also reaches is dropped, the last placed first.
set dropped 0
for {set island [expr {[llength $centres] - 1}]} {$island >= 0} {incr island -1} {
  set others [lreplace $centres $island $island]
  set needed 0
  foreach point $points {
    set centre [lindex $centres $island]
    if {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]) > $cover} continue
    if {![llength [reaching $point $others]]} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    set centres $others
    incr dropped
  }
}
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]
puts "spares: [llength $centres] islands, $added placed for row area that the slabs left out, $dropped dropped as covered by others"

# Every standard cell's centre against the nearest island centre. Global placement may leave a
# cell off the rows, so this is for the log; the census judges the legalized layout.
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set cell_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set cell_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach centre $centres {
    set distance [expr {abs($cell_x - [lindex $centre 0]) + abs($cell_y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
puts [format "spares: every cell within %.1f um of an island centre after global placement (worst %s)" \
  [expr {$worst / double($dbu)}] $worst_name]

# ISLANDS
# The cells of an island start in three rows around its centre and are legalized with the rest.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
set row_height [expr {round(0.27 * $dbu)}]
set island 0
set spares 0
foreach centre $centres {
  incr island
  lassign $centre centre_x centre_y

  set ties {}
  foreach {level kind master_name} [list high tiehi $spare_tie_high low tielo $spare_tie_low] {
    set tie [odb::dbInst_create $block [$db findMaster $master_name] spare_${island}_${kind}_1]
    set net [odb::dbNet_create $block spare_${island}_${kind}]
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        $iterm connect $net
      }
    }
    dict set ties $level [list $tie $net]
  }

  set cells [list [lindex [dict get $ties high] 0] [lindex [dict get $ties low] 0]]
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set number 1} {$number <= $count} {incr number} {
      set inst [odb::dbInst_create $block $master spare_${island}_${kind}_${number}]
      set tie_net [lindex [dict get $ties [expr {$kind in $spare_tied_high ? "high" : "low"}]] 1]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {$kind ne "sdfh"} {
          $iterm connect $tie_net
          continue
        }
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          D { $iterm connect $tie_net }
        }
      }

      # A spare flip-flop's SI loops to its QN until the chains are stitched, as every flop's does.
      if {$kind eq "sdfh"} {
        set output_net [odb::dbNet_create $block spare_${island}_${kind}_${number}_qn]
        [$inst findITerm QN] connect $output_net
        [$inst findITerm SI] connect $output_net
      }
      lappend cells $inst
    }
  }

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3 + 2 * $row_height}]
  set x [expr {$centre_x - $row_width / 2}]
  set y [expr {$centre_y - $row_height * 3 / 2}]
  foreach inst $cells {
    if {$x + [[$inst getMaster] getWidth] > $centre_x + $row_width / 2} {
      set x [expr {$centre_x - $row_width / 2}]
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  incr spares [llength $cells]
  puts [format "spares: island %d at (%.1f, %.1f) um, %d cells" $island \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $cells]]
}
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
puts "spares: $spares cells in $island islands"

# Repair must neither buffer the tie nets nor touch the spares. The flip-flops follow once the
# chains are stitched (flow/place.tcl).
set_dont_touch [get_cells -quiet {spare_*_tie* spare_*_inv_* spare_*_nand2_* spare_*_nor2_* spare_*_aoi* spare_*_oai* spare_*_xor2_* spare_*_xnor2_* spare_*_buf_*}]
set_dont_touch [get_nets spare_*_tie*]
