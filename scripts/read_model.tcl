# The timing model of one corner (VIEW_CORNER) in a fresh session, inside the wrapper that
# scripts/read_views.tcl writes, under the hand-off SDC of one mode (VIEW_MODE) and grade
# (VIEW_GRADE) applied as the integration notes say: the clock propagated to the block's clk pin,
# and each port delay counted from the reference register's arrival that the hand-off SDC states
# for this corner (its late arrival for a max delay, its early arrival for a min delay, as the
# sign-off's timer takes them), added to an input's delay and taken from an output's. Prints the
# worst setup and hold slack of each port interface.
source flow/settings.tcl
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set grade $::env(VIEW_GRADE)
set handoff ${grade}_$mode.sdc
set corner $::env(VIEW_CORNER)

foreach library [concat $::env(LIB_$corner) $views/prach_$corner.lib] {
  read_liberty $library
}
read_verilog $views/readback_wrapper.v
link_design chip
set pins [llength [get_pins u_block/*]]
set ports [llength [get_ports *]]
if {$pins != $ports} {
  error "read_model: the wrapper joins $pins pins of the model to $ports ports"
}

# MODEL SDC
set source [open $views/$handoff]
set lines [split [read $source] \n]
close $source
set arrival {}
foreach line $lines {
  if {[regexp {^# reference (\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) } $line -> name mean early late]} {
    dict set arrival $name [dict create min $early max $late]
  }
}
if {![dict exists $arrival $corner]} {
  error "read_model: $handoff states no reference arrival at $corner"
}
set converted 0
set out {}
foreach line $lines {
  if {[string first -reference_pin $line] >= 0} {
    if {![regexp {^(set_input_delay|set_output_delay) -clock clk -reference_pin \[get_pins \{[^\}]+\}\] -(max|min) ([-0-9.]+) (\[(?:get_ports |all_inputs|all_outputs).*\])$} \
        $line -> command side delay targets]} {
      error "read_model: unparsed line in $handoff: $line"
    }
    set shift [dict get $arrival $corner $side]
    set delay [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
    set line [format "%s -clock clk -%s %.1f %s" $command $side $delay $targets]
    incr converted
  }
  lappend out $line
}
if {!$converted} {
  error "read_model: $handoff has no port delay against a reference pin"
}
set model_sdc $views/readback_model_${grade}_${mode}_$corner.sdc
set target [open $model_sdc w]
puts $target [join $out \n]
close $target
read_sdc $model_sdc
set_propagated_clock [all_clocks]
puts [format "views: %s %s model, %d port delays moved by the reference arrival (early %.1f, late %.1f ps)" \
  $mode $corner $converted [dict get $arrival $corner min] [dict get $arrival $corner max]]

foreach {interface inputs outputs} {
  west {s_axis_tdata[*] s_axis_tvalid s_axis_tlast} {s_axis_tready}
  east {m_axis_tready} {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
  test {rst_n scan_en scan_in[*]} {scan_out[*]}
} {
  foreach {direction names} [list in $inputs out $outputs] {
    set selection [expr {$direction eq "in" ? [list -from [get_ports $names]] : [list -to [get_ports $names]]}]
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths {*}$selection -path_delay $side]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts [format "ports: %s %s model %s %s setup %s hold %s" $mode $corner $interface $direction {*}$slacks]
  }
}
