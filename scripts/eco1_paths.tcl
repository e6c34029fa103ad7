# The paths that ECO 1 changes, timed on a routed layout at one corner and one period: setup at
# SS and hold at FF, each in a session of its own, on the sign-off's extraction (OpenRCX), with a
# propagated clock, as scripts/endpoint_paths.tcl times them.
# PATHS_DB, PATHS_SPEF, PATHS_CORNER (SS or FF) and CLK_PERIOD_PS.
#
# The paths are found by query, not by net names, so that the same script reads the start layout
# and the ECO's:
# - peak search: the registers u_peak.in_bin, peak_bin, window_start, in_value and peak;
# - the clock gates of peak and peak_bin: the gates whose output clocks those registers, and the
#   enable pin (ENA) of each, which `take` drives;
# - the tie term: on the start layout, the net in the enable's fan-in whose registers are exactly
#   in_bin and peak_bin (the bin compare); on the ECO's, the output of each cell named eco1_*.
# Each line gives the worst slack of one group, its start and its end:
#   eco1_paths: CORNER PERIOD GROUP SLACK START END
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
set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

proc fail {message} {
  puts "eco1_paths: FAIL, $message"
  exit 1
}

# REGISTERS
proc registers {pattern} {
  set found [lsort [lmap inst [$::block getInsts] {
    if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
    if {![[$inst getMaster] isSequential]} continue
    $inst getName
  }]]
  if {![llength $found]} {
    fail "no register matches $pattern"
  }
  return $found
}
set in_bin [registers {u_peak.in_bin\[*}]
set peak_bin [registers {u_peak.peak_bin\[*}]
set window_start [registers {u_peak.window_start\[*}]
set peak [registers {u_peak.peak\[*}]
set in_value [registers {u_peak.in_value\[*}]
foreach {name list width} [list in_bin $in_bin 8 peak_bin $peak_bin 8 window_start $window_start 8 peak $peak 32 in_value $in_value 32] {
  if {[llength $list] != $width} {
    fail "$name has [llength $list] registers, not $width"
  }
}

# CLOCK GATES
# Walk from each register's clock pin up through buffers and inverters to the gate.
proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 20} {incr step} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      fail "no driver on the clock of [$inst getName]"
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return $source
    }
    set iterm [$source findITerm A]
    if {$iterm eq "NULL"} {
      fail "the clock of [$inst getName] comes from [$source getName], neither a buffer nor a clock gate"
    }
  }
  fail "no clock gate within 20 cells of [$inst getName]"
}
set gates {}
foreach name [concat $peak $peak_bin] {
  lappend gates [[clock_gate_of [$block findInst $name]] getName]
}
set gates [lsort -unique $gates]
set enables [lmap gate $gates { string cat $gate /ENA }]
puts "eco1_paths: clock gates of peak and peak_bin: [join $gates {, }]"

# TIE TERM
# The registers behind each net of the enable's fan-in, cell by cell towards the registers.
proc support {net} {
  if {[dict exists $::support_of [$net getName]]} {
    return [dict get $::support_of [$net getName]]
  }
  dict set ::support_of [$net getName] {}
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      set result [list [$inst getName]]
      break
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set result [concat $result [support [$input getNet]]]
      }
    }
    set result [lsort -unique $result]
  }
  dict set ::support_of [$net getName] $result
  return $result
}
set support_of [dict create]
set bin_registers [lsort [concat $in_bin $peak_bin]]
set tie_nets {}
set new_cells [lsort [lmap inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]]} continue
  set inst
}]]
if {[llength $new_cells]} {
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tie_nets [[$iterm getNet] getName]
      }
    }
  }
  set kind "ECO cells ([llength $new_cells])"
} else {
  set queue [lmap gate $gates { [[$block findInst $gate] findITerm ENA] getNet }]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[$net getName] in $seen} continue
    lappend seen [$net getName]
    if {[support $net] eq $bin_registers} {
      lappend tie_nets [$net getName]
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  set kind "bin compare net"
}
if {![llength $tie_nets]} {
  fail "no tie-term net found"
}
puts "eco1_paths: tie term: $kind, nets [join [lrange $tie_nets 0 5] {, }][expr {[llength $tie_nets] > 6 ? ", ..." : ""}]"

# SLACKS
proc pins_of {insts pin} {
  lmap inst $insts { string cat $inst / $pin }
}
proc worst {label args} {
  set paths [find_timing_paths -path_delay $::side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    fail "no path for $label"
  }
  set path [lindex $paths 0]
  puts [format "eco1_paths: %s %.0f %s %+.1f %s %s" $::corner $::period $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
worst take_enable -to [get_pins $enables]
worst take_enable_from_bins -from [get_pins [pins_of [concat $in_bin $peak_bin] CLK]] -to [get_pins $enables]
worst take_enable_from_values -from [get_pins [pins_of [concat $in_value $peak] CLK]] -to [get_pins $enables]
if {[llength $new_cells]} {
  worst take_enable_from_window_start -from [get_pins [pins_of $window_start CLK]] -to [get_pins $enables]
}
worst tie_term -through [get_nets $tie_nets]
worst peak_and_bin_registers -to [get_pins [pins_of [concat $peak $peak_bin] D]]
worst whole_design
puts "eco1_paths: done"
