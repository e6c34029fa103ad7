source flow/settings.tcl
set views $::env(VIEWS)

# ABSTRACT
read_lef $tech_lef
read_lef $views/prach.lef
set master [[ord::get_db] findMaster $top]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
puts [format "views: LEF %s, %.3f x %.3f um, %.0f um2" $top $width $height [expr {$width * $height}]]

set sides [dict create]
foreach term [$master getMTerms] {
  set type [$term getSigType]
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$type in {POWER GROUND}} {
        set side supply
      } elseif {$x < 1.0} {
        set side west
      } elseif {$x > $width - 1.0} {
        set side east
      } else {
        set side other
      }
      dict incr sides "$side $type $layer"
    }
  }
}
dict for {key count} $sides {
  puts "views: LEF shapes $key: $count"
}

set blockages [dict create]
foreach obstruction [$master getObstructions] {
  dict incr blockages [[$obstruction getTechLayer] getName]
}
puts "views: LEF blockages by layer: $blockages"

# TIMING MODELS
# A wrapper with the block's ports takes the timing model as its only cell, so that the
# mode's SDC applies to the wrapper's ports as it would at the chip. The kit's cells are
# loaded for the SDC's driving cells.
set wrapper [file join $views readback_wrapper.v]
define_corners SS FF
foreach corner {SS FF} {
  foreach library [concat $::env(LIB_$corner) $views/prach_$corner.lib] {
    read_liberty -corner $corner $library
  }
}
set buses [dict create]
set scalars {}
foreach pin [get_lib_pins prach_SS/$top/*] {
  set name [get_full_name $pin]
  set name [lindex [split $name /] end]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict set buses $bus direction $direction
    dict lappend buses $bus bits $bit
  } else {
    lappend scalars [list $name $direction]
  }
}
set file [open $wrapper w]
set names {}
set declarations {}
set connections {}
foreach scalar $scalars {
  lassign $scalar name direction
  lappend names $name
  lappend declarations "  $direction $name;"
  lappend connections "    .$name ($name)"
}
dict for {bus fields} $buses {
  set high [tcl::mathfunc::max {*}[dict get $fields bits]]
  lappend names $bus
  lappend declarations "  [dict get $fields direction] \[$high:0\] $bus;"
  lappend connections "    .$bus ($bus)"
}
puts $file "module chip ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $top u_block ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file
puts "views: Liberty $top, [llength $scalars] scalar ports and [dict size $buses] buses"

read_verilog $wrapper
link_design chip

# PORTS
set mode $::env(VIEW_MODE)
read_sdc $views/prach_$mode.sdc
foreach {interface inputs outputs} {
  west {s_axis_tdata[*] s_axis_tvalid s_axis_tlast} {s_axis_tready}
  east {m_axis_tready} {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
  test {rst_n scan_en scan_in[*]} {scan_out[*]}
} {
  foreach {direction ports} [list in $inputs out $outputs] {
    set selection [expr {$direction eq "in" ? [list -from [get_ports $ports]] : [list -to [get_ports $ports]]}]
    set setup [get_property [lindex [find_timing_paths {*}$selection -corner SS -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths {*}$selection -corner FF -path_delay min] 0] slack]
    puts [format "views: %s %s %-3s setup at SS %8.1f ps, hold at FF %8.1f ps" $mode $interface $direction $setup $hold]
  }
}
