# The paths that ECO 2 joins, timed on a layout at one corner and one period: setup at SS and hold
# at FF, on the sign-off's extraction (OpenRCX), with a propagated clock.
# PATHS_DB, PATHS_SPEF, PATHS_CORNER (SS or FF) and CLK_PERIOD_PS.
#
# The nets are found by query (flow/eco2_nets.tcl), so the same script reads release 1.3.0's layout
# and the ECO's. Each line gives the worst slack through one group, its start and its end:
#   eco2_paths: CORNER PERIOD GROUP SLACK START END
# term: through the bad-field term's window input; bit3, bit1, bit2_n: through the driver of each
# tapped window_log2 net and one of the logic cells that it drove before the change;
# above_8: through the compare of window_log2 above 8; whole_design: the worst path of the block.
source flow/settings.tcl

set corner $::env(PATHS_CORNER)
set side [expr {$corner eq "SS" ? "max" : "min"}]
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

proc fail {message} {
  puts "eco2_paths: FAIL, $message"
  exit 1
}
if {[catch {source flow/eco2_nets.tcl} message]} {
  fail $message
}

# The compare of window_log2 above 8 is the window term itself on release 1.3.0's layout, and the
# AOI21's input B on the ECO's.
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [plain [$inst getName]]/[[$iterm getMTerm] getName]]
    }
  }
  fail "[$inst getName] has no output"
}
set compare [driver_of $window_net]
if {[string match spare_* [$compare getName]]} {
  set compare [driver_of [[[driver_of [[$compare findITerm A] getNet]] findITerm B] getNet]]
}

# The tapped nets' paths that do not pass a spare: through the driver and one of its other loads.
proc other_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      lappend pins [get_pins [plain [$inst getName]]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}
set groups [list term [list [get_pins [plain [$term_cell getName]]/[[$window_pin getMTerm] getName]]]]
foreach {name bit polarity} {bit3 3 true bit1 1 true bit2_n 2 inverted} {
  set net [bit_net $bit $polarity]
  lappend groups $name [list [output_pin [driver_of $net]] [other_loads $net]]
}
lappend groups above_8 [list [output_pin $compare]]

proc report_group {name throughs} {
  set options {}
  foreach through $throughs {
    lappend options -through $through
  }
  set paths [find_timing_paths -path_delay $::side {*}$options -group_path_count 1]
  if {![llength $paths]} {
    fail "no path through $name"
  }
  set path [lindex $paths 0]
  puts [format "eco2_paths: %s %d %s %.1f %s %s" $::corner [expr {round($::period)}] $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach {name pin} $groups {
  report_group $name $pin
}
report_group whole_design ""
report_checks -path_delay $side -through [lindex [dict get $groups term] 0] -format full_clock_expanded -fields {cap slew fanout} -digits 1
puts "eco2_paths: done $corner [expr {round($period)}]"
