# The nets of ECO 2, found by query on release 1.3.0's layout and on the ECO's (flow/eco2_edit.tcl,
# scripts/eco2_paths.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES
proc plain {name} {
  string map {\\ ""} $name
}
proc driver_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] has [llength $found] drivers"
  }
  lindex $found 0
}
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp "^[string map {. \\. [ \\[ ] \\]} $name]\\$" [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  lindex $found 0
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The registers in the fan-in of a net, through logic only.
proc support {net} {
  set name [$net getName]
  if {[dict exists $::support_of $name]} {
    return [dict get $::support_of $name]
  }
  dict set ::support_of $name {}
  set inst [driver_of $net]
  if {[[$inst getMaster] isSequential]} {
    set result [list [plain [$inst getName]]]
  } else {
    set result {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend result {*}[support [$input getNet]]
      }
    }
  }
  set result [lsort -unique $result]
  dict set ::support_of $name $result
  return $result
}
set support_of [dict create]

# BAD-FIELD TERM
# field_bad samples the bad-field term of the first payload beat. Synthesis built it as one AO32
# whose B pair is the detection packet's term: the packet type's decode and window_log2 above 8.
set field_bad [register u_stream_in.field_bad]
set term [[$field_bad findITerm D] getNet]
set term_cell [driver_of $term]
if {![string match AO32x* [[$term_cell getMaster] getName]]} {
  error "the bad-field term [$term getName] comes from [$term_cell getName], not an AO32"
}
set window_bits [lmap bit {0 1 2 3} { string cat "u_stream_in.beat_data\[$bit\]" }]
set type_bits [lmap bit {0 1 2 3} { string cat "u_stream_in.packet_type\[$bit\]" }]
set window_pin ""
foreach pin {B1 B2} {
  set reached [lmap name [support [[$term_cell findITerm $pin] getNet]] { regsub {\$.*} $name {} }]
  if {$reached eq [lsort $window_bits]} {
    set window_pin [$term_cell findITerm $pin]
  } elseif {$reached ne [lsort $type_bits]} {
    error "pin $pin of [$term_cell getName] reaches $reached"
  }
}
if {$window_pin eq ""} {
  error "no input of [$term_cell getName] reaches window_log2 alone"
}
set window_net [$window_pin getNet]
if {[llength [$window_net getITerms]] != 2} {
  error "the window term [$window_net getName] has [llength [$window_net getITerms]] pins, not a driver and one load"
}
puts "eco2: bad-field term [$term getName] from [$term_cell getName] ([[$term_cell getMaster] getName]),\
  window term [$window_net getName] at pin [[$window_pin getMTerm] getName]"

# WINDOW BITS
# Each register gives its bit inverted (QN). The true bit is taken from an inverter on QN, the
# inverted one from QN or a buffer on it, whichever driver lies nearest to the island.
set eco2_island 19
set island_spare [$block findInst spare_${eco2_island}_nor2_1]
if {$island_spare eq "NULL"} {
  error "no spare spare_${eco2_island}_nor2_1"
}
lassign [centre $island_spare] island_x island_y
proc bit_net {bit polarity} {
  set qn [[[register u_stream_in.beat_data\[$bit\]] findITerm QN] getNet]
  set candidates {}
  if {$polarity eq "inverted"} {
    lappend candidates $qn
  }
  set kind [expr {$polarity eq "true" ? "INVx*" : "BUFx*"}]
  foreach iterm [$qn getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match $kind [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm Y] getNet] ne "NULL"} {
      lappend candidates [[$inst findITerm Y] getNet]
    }
  }
  if {![llength $candidates]} {
    error "no $polarity net of window_log2 bit $bit"
  }
  set best ""
  foreach net $candidates {
    lassign [centre [driver_of $net]] x y
    set distance [expr {abs($x - $::island_x) + abs($y - $::island_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
