source flow/settings.tcl

# Registers on the functional port paths at each end; port_share and macro_clock_pins are the flow's.
set west_ports {rst_n s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready}
set east_ports {m_axis_*}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_tree: $name is not given"
  }
  if {![file readable $::env($name)]} {
    error "clock_tree: cannot read $::env($name)"
  }
  return $::env($name)
}
proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# DESIGN
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library $liberty_files {
  read_liberty $library
}
read_def [required CLOCK_DEF]
read_sdc [required CLOCK_SDC]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef [required CLOCK_SPEF]
  set parasitics "extracted"

  # Parasitics of another layout leave nets of this one bare, and the arrivals then read wrong.
  # Open outputs (spares, unused carry and macro outputs) drive no load, and so have no parasitics.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "clock_tree: no parasitic annotation report"
  }
  set bare 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net]])} {
      incr bare
    }
  }
  if {$bare > 0} {
    error "clock_tree: $bare connected drivers have no parasitics in $::env(CLOCK_SPEF)"
  }
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# UTILIZATION
# Cells, taps and macros over the core, and the cells alone over the core that macros leave free.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "clock_tree: utilization %.1f%% of the core (%.0f um2 of cells and %.0f um2 of macros in %.0f um2), cells %.1f%% of the core left by macros" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $free_utilization}]]
puts [format "clock_tree: without the spares' %.1f um2, utilization %.1f%% of the core, cells %.1f%% of the core left by macros" \
  $spare_area [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area - $spare_area) / ($core_area - $macro_area)}]]

# CLOCK TREE
# A tree is built when the clock port drives only buffers or inverters.
set clock [lindex [all_clocks] 0]
if {$clock eq ""} {
  error "clock_tree: the SDC creates no clock"
}
set clock_name [get_name $clock]
set period [get_property $clock period]
set clock_port [lindex [get_property $clock sources] 0]
set root [[$block findBTerm [get_full_name $clock_port]] getNet]
set root_sinks {}
set root_buffers 0
foreach term [$root getITerms] {
  set master [[$term getInst] getMaster]
  if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
    incr root_buffers
  } else {
    lappend root_sinks "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
}
set tree_built [expr {$root_buffers > 0 && [llength $root_sinks] == 0}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set clocking "propagated, parasitics $parasitics"
} else {
  set clocking "ideal, since $clock_name drives [llength $root_sinks] clock pins directly such as [lrange $root_sinks 0 1]"
}
puts [format "clock_tree: clock %s, period %g ps, clocks %s" $clock_name $period $clocking]

# ARRIVALS
# Flip-flops and macro clock pins, grouped by the unit at the top of their name. An ideal clock
# reaches every pin at 0, and the timer's arrival at a clock pin would then hold only the
# delay of the port's driving cell into the unbuffered net.
proc clock_arrival {pin} {
  if {!$::tree_built} {
    return 0.0
  }
  get_property $pin arrival_max_rise
}
set arrival {}
set groups {}
foreach pin [all_registers -clock_pins] {
  set inst [get_property $pin full_name]
  set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $macro_masters || [string match ICG* $master]} continue
  dict set arrival $inst [clock_arrival $pin]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $macro_clock_pins {
    set term [$inst findITerm $name]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      set pin [get_pins "[$inst getName]/$name"]
      dict set arrival "[$inst getName]/$name" [clock_arrival $pin]
    }
  }
}
if {[dict size $arrival] == 0} {
  error "clock_tree: no register clock pins found"
}
dict for {inst value} $arrival {
  if {[string match */clk $inst] || [string match */wclk $inst] || [string match */rclk $inst]} {
    set group macros
  } elseif {[regexp {^(u_[^.]+)\.} $inst -> unit]} {
    set group $unit
  } else {
    set group top
  }
  dict lappend groups $group $value
}
set flops [dict values [dict filter $arrival script {inst value} { expr {![string match */*clk $inst]} }]]
set mean_arrival [mean $flops]

puts [format "clock_tree: %-18s %9s %9s %9s %9s %9s" group registers "min ps" "mean ps" "max ps" "skew ps"]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "clock_tree: %-18s %9d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $low [mean $values] $high [expr {$high - $low}]]
}
set low [tcl::mathfunc::min {*}$flops]
set high [tcl::mathfunc::max {*}$flops]
puts [format "clock_tree: insertion delay of %d flip-flops %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  [llength $flops] $low $high $mean_arrival [expr {$high - $low}]]

# PORT REGISTERS
# Registers that capture an input port or launch an output port, at either end of the strip.
set limit [expr {$port_share * $period}]
set failures {}
foreach {side patterns} [list west $west_ports east $east_ports] {
  set registers {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $arrival $name]} {
        dict set registers $name [dict get $arrival $name]
      }
    }
  }
  if {[dict size $registers] == 0} {
    lappend failures "no $side port registers found"
    continue
  }
  set worst ""
  set worst_offset 0.0
  dict for {name value} $registers {
    if {$worst eq "" || abs($value - $mean_arrival) > abs($worst_offset)} {
      set worst $name
      set worst_offset [expr {$value - $mean_arrival}]
    }
  }
  set values [dict values $registers]
  puts [format "clock_tree: %s port registers %d, arrival %.1f to %.1f ps, worst %+.1f ps from the mean (%s), limit %.1f ps" \
    $side [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst_offset $worst $limit]
  if {abs($worst_offset) > $limit} {
    lappend failures [format "%s port register %s %+.1f ps from the mean" $side $worst $worst_offset]
  }
}
if {!$tree_built} {
  lappend failures "no clock tree built"
}

# RESULT
if {[llength $failures]} {
  puts "clock_tree: FAIL, [join $failures {, }]"
  exit 1
}
puts [format "clock_tree: pass, utilization %.1f%%, insertion delay mean %.1f ps, skew %.1f ps, port registers within %.1f ps" \
  [expr {100 * $utilization}] $mean_arrival [expr {$high - $low}] $limit]
