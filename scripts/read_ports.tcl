# Port timing of the hand-off netlist and parasitics in a fresh session, under one SDC of one grade
# (VIEW_GRADE, prach or prach_fast): the hand-off SDC (PORT_SDC=handoff, which must read alone) or
# the layout's own constraints at that grade's period (PORT_SDC=layout, with CLK_PERIOD_PS, which
# find their reference register once the tree is built). VIEW_CORNERS
# names the corners loaded: both, as the flow and the hand-off SDC's writer load them, or one,
# as the sign-off loads them. Prints the worst setup and hold slack of each port interface at
# each corner.
source flow/settings.tcl
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set grade $::env(VIEW_GRADE)
set session_corners $::env(VIEW_CORNERS)
set kind $::env(PORT_SDC)
set session [expr {[llength $session_corners] > 1 ? "both" : "alone"}]

define_corners {*}$session_corners
foreach corner $session_corners {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_verilog $views/prach.v
link_design $top
foreach corner $session_corners {
  read_spef -corner $corner $views/prach.spef
}

switch $kind {
  handoff {
    read_sdc $views/${grade}_$mode.sdc
    foreach command {at_mean_arrival mean_clock_arrival} {
      if {[llength [info commands $command]]} {
        error "read_ports: the hand-off SDC loaded $command"
      }
    }
  }
  layout {
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    puts "ports: $mode $session layout reference [get_full_name [lindex $outside end]]"
  }
  default {
    error "read_ports: PORT_SDC is handoff or layout, not $kind"
  }
}
set_propagated_clock [all_clocks]

foreach corner $session_corners {
  foreach {interface inputs outputs} {
    west {s_axis_tdata[*] s_axis_tvalid s_axis_tlast} {s_axis_tready}
    east {m_axis_tready} {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
    test {rst_n scan_en scan_in[*]} {scan_out[*]}
  } {
    foreach {direction ports} [list in $inputs out $outputs] {
      set selection [expr {$direction eq "in" ? [list -from [get_ports $ports]] : [list -to [get_ports $ports]]}]
      set slacks {}
      foreach side {max min} {
        set paths [find_timing_paths {*}$selection -corner $corner -path_delay $side]
        lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      }
      puts [format "ports: %s %s %s-%s %s %s setup %s hold %s" $mode $corner $kind $session $interface $direction {*}$slacks]
    }
  }
}
