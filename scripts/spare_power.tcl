source flow/settings.tcl

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq "" || ![file readable $::env($name)]} {
    error "spare_power: $name is not given or cannot be read"
  }
  return $::env($name)
}

# DESIGN
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library $liberty_files {
  read_liberty $library
}
read_def [required POWER_DEF]
read_sdc [required POWER_SDC]
read_spef [required POWER_SPEF]
set_propagated_clock [all_clocks]

# SPARES AND THEIR CLOCK
# The spares' inputs are tied and their outputs open, so only leakage and the spare flip-flops'
# clock pins draw power. A clock buffer counts as the spares' when every sink below it is a spare
# flip-flop.
set spares [get_cells spare_*]
if {![llength $spares]} {
  error "spare_power: no spare cell"
}
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[sinks_below $output]
      }
    } else {
      lappend found [$inst getName]
    }
  }
  return $found
}
set clock_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match clknet* [[$output getNet] getName]]} continue
  set sinks [sinks_below [$output getNet]]
  if {[llength $sinks] && ![llength [lsearch -all -inline -not -glob $sinks spare_*_sdfh_*]]} {
    lappend clock_buffers [get_cells [$inst getName]]
  }
}

proc power_of {cells} {
  with_output_to_variable text {report_power -instances $cells -digits 6}
  set internal 0.0
  set switching 0.0
  set leakage 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\S+} $line -> a b c d]} {
      set internal [expr {$internal + $a}]
      set switching [expr {$switching + $b}]
      set leakage [expr {$leakage + $c}]
    }
  }
  list $internal $switching $leakage
}

set period [get_property [get_clocks clk] period]
lassign [power_of $spares] internal switching leakage
puts [format "spare_power: %d spare cells at %.0f ps: leakage %.4f mW, internal %.4f mW, switching %.4f mW" \
  [llength $spares] $period [expr {$leakage * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
if {[llength $clock_buffers]} {
  lassign [power_of $clock_buffers] internal switching leakage
  puts [format "spare_power: %d clock buffers that clock spare flip-flops alone: internal %.4f mW, switching %.4f mW, leakage %.4f mW" \
    [llength $clock_buffers] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
} else {
  puts "spare_power: no clock buffer clocks spare flip-flops alone"
}
