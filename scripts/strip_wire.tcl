# Delay per mm of a signal along the strip, measured on a routed layout at SS on the views'
# parasitics (the sign-off's extraction): of the worst path into each register, those from a
# register through buffers and inverters alone (no hold delay cell) into a register (no macro), from the launching register's output to the
# capturing register's input, against the Manhattan distance between the two registers. Paths
# shorter than STRIP_MIN_UM (default 100 um) are left out. STRIP_DB, STRIP_SPEF and CLK_PERIOD_PS.
source flow/settings.tcl

set min_um [expr {[info exists ::env(STRIP_MIN_UM)] ? $::env(STRIP_MIN_UM) : 100.0}]
foreach library [corner_libraries SS] {
  read_liberty $library
}
read_db $::env(STRIP_DB)
read_spef $::env(STRIP_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Register-to-register paths whose only cells are the router's buffers and inverters.
set all {}
set hops {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} continue
  if {[get_property [get_cells -of_objects $end] ref_name] in $::macro_masters} continue
  set points [get_property $path points]
  set repeaters 1
  foreach point [lrange $points 2 end-1] {
    set master [get_property [get_cells -of_objects [get_property $point pin]] ref_name]
    if {![regexp {^(BUF|INV)} $master]} {
      set repeaters 0
      break
    }
  }
  if {!$repeaters} continue
  # The launching register's output is the second point (clock pin, then Q or QN).
  set launch [get_property [lindex $points 1] arrival]
  set capture [get_property [lindex $points end] arrival]
  lassign [centre $start] x0 y0
  lassign [centre $end] x1 y1
  set um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {([llength $points] - 3) / 2}]
  lappend all [list $um [expr {$capture - $launch}] $stages [get_full_name $end]]
  if {$um >= $min_um} {
    lappend hops [lindex $all end]
  }
}
if {![llength $all]} {
  error "strip_wire: no path of repeaters alone"
}
puts [format "strip_wire: %d register-to-register paths of repeaters alone, longest %.0f um" [llength $all] \
  [lindex [lsort -real -index 0 -decreasing $all] 0 0]]
if {![llength $hops]} {
  error "strip_wire: no such path of $min_um um or more"
}
set rates {}
foreach hop $hops {
  lassign $hop um ps stages name
  lappend rates [expr {$ps / $um * 1000.0}]
}
set rates [lsort -real $rates]
set count [llength $rates]
set longest [lindex [lsort -real -index 0 -decreasing $hops] 0]
puts [format "strip_wire: %d hops of %.0f um or more, delay per mm: median %.0f ps, worst %.0f ps" \
  $count $min_um [lindex $rates [expr {$count / 2}]] [lindex $rates end]]
puts [format "strip_wire: longest hop %.0f um in %.1f ps through %d cells, into %s" {*}$longest]
