# Failing endpoints of a routed layout at the configured period, for grouping by unit and cause
# (scripts/endpoint_groups.py). Setup at SS and hold at FF, each corner in a session of its own,
# on the views' parasitics (the sign-off's extraction), with a propagated clock. For each failing
# endpoint the worst path gives a row: slack, start and end pins, the cells on the path, the
# delay in cells and in wires, and the placed distance between its first and last cell.
# ENDPOINT_DB, ENDPOINT_SPEF, ENDPOINT_CORNER (SS or FF), ENDPOINT_OUT (TSV) and CLK_PERIOD_PS.
source flow/settings.tcl

set corner $::env(ENDPOINT_CORNER)
set side [expr {$corner eq "SS" ? "max" : "min"}]
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(ENDPOINT_DB)
read_spef $::env(ENDPOINT_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc location {pin} {
  if {[get_property $pin is_port]} {
    set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $::macro_masters} {
    return macro
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return register
}

set out [open $::env(ENDPOINT_OUT) w]
puts $out [join {slack start start_kind end end_kind cells cell_ps wire_ps dx_um dy_um masters} "\t"]
set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
foreach path $paths {
  set points [get_property $path points]
  set cells 0
  set cell_ps 0.0
  set wire_ps 0.0
  set masters {}
  set previous_arrival ""
  set previous_cell ""
  set started 0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      set this_cell [expr {[get_property $pin is_port] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
      if {$this_cell ne "" && $this_cell eq $previous_cell} {
        set cell_ps [expr {$cell_ps + $step}]
        incr cells
        lappend masters [get_property [get_cells -of_objects $pin] ref_name]
      } else {
        set wire_ps [expr {$wire_ps + $step}]
      }
    }
    set previous_arrival $arrival
    set previous_cell [expr {[get_property $pin is_port] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [location $start] x0 y0
  lassign [location $end] x1 y1
  puts $out [join [list [format %.1f [get_property $path slack]] [get_full_name $start] [kind $start] \
    [get_full_name $end] [kind $end] $cells [format %.1f $cell_ps] [format %.1f $wire_ps] \
    [format %.1f [expr {abs($x1 - $x0)}]] [format %.1f [expr {abs($y1 - $y0)}]] [join [lsort -unique $masters] ,]] "\t"]
}
close $out
puts "endpoint_paths: $corner [llength $paths] failing endpoints at [get_property [get_clocks clk] period] ps"
