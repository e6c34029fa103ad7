# Timing of the scan_en network on the routed layout: its buffer tree to the scan flip-flops' SE
# pins and to the clock gates' test enables. Both sign-off modes hold scan_en by case analysis,
# so the sign-off never times this network; here it is timed as the flow times it, free, with
# the multicycle of free_scan_enable (flow/settings.tcl) at the functional period, at both
# corners, on the views' parasitics (the sign-off's extraction). SCAN_EN_SETUP_CYCLES and
# SCAN_EN_HOLD_CYCLES replace the multicycle, to see the check fail without it. Fails on a
# negative slack or on a class of SE pins that no path from scan_en reaches.
source flow/settings.tcl

define_corners {*}$corners
foreach corner $corners {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $results_dir/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $results_dir/views.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
if {[info exists ::env(SCAN_EN_SETUP_CYCLES)]} {
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path -setup $::env(SCAN_EN_SETUP_CYCLES) -from [get_ports scan_en]
  set_multicycle_path -hold $::env(SCAN_EN_HOLD_CYCLES) -from [get_ports scan_en]
  puts "scan_en: multicycle $::env(SCAN_EN_SETUP_CYCLES) for setup and $::env(SCAN_EN_HOLD_CYCLES) for hold"
} else {
  free_scan_enable
  puts "scan_en: multicycle of the flow, 11 for setup and 10 for hold"
}
set_propagated_clock [all_clocks]

# SE pins by the kind of cell: scan flip-flops and clock gates.
set classes [dict create]
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set class [expr {[string match ICG* $cell] ? "clock-gate" : [string match SDF* $cell] ? "flip-flop" : "other"}]
  dict lappend classes $class $pin
}
set failed 0
foreach class {flip-flop clock-gate other} {
  if {![dict exists $classes $class]} {
    if {$class ne "other"} {
      puts "scan_en: FAIL no $class pin is reached from scan_en"
      set failed 1
    }
    continue
  }
  set pins [dict get $classes $class]
  foreach corner $corners {
    set figures {}
    foreach side {max min} {
      set paths [find_timing_paths -from [get_ports scan_en] -to $pins -corner $corner -path_delay $side]
      if {![llength $paths]} {
        puts "scan_en: FAIL no $side path from scan_en to the $class pins at $corner"
        set failed 1
        lappend figures none -
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {$slack < 0} {
        set failed 1
      }
      lappend figures [format %.1f $slack] [get_full_name [get_property $path endpoint]]
    }
    lassign $figures setup setup_end hold hold_end
    puts [format "scan_en: %s %d %s pins: setup %s ps at %s, hold %s ps at %s" \
      $corner [llength $pins] $class $setup $setup_end $hold $hold_end]
  }
}
puts "scan_en: [expr {$failed ? "FAIL" : "pass"}]"
if {$failed} {
  exit 1
}
