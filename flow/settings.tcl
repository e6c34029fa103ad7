# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set macro_masters {fakeram7_2048x39 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set turned_masters {fakeram7_2048x39 fakeram_256x128}
set macro_lefs [lmap master $macro_masters {
  expr {$master in $turned_masters ? "$::env(RESULTS)/macros/$master.lef" : "$platform_dir/lef/$master.lef"}
}]
set liberty_files [concat $::env(LIB_SS) $::env(LIB_MACROS)]
set results_dir $::env(RESULTS)
set top prach
set func_sdc constraints/func.sdc

# FLOORPLAN
set site asap7sc7p5t
set utilization 0.53           ;# standard cells and macros over the core, from synthesis
set aspect_ratio 6.0           ;# die width over height
set core_margin 2.16           ;# die edge to core, 8 rows
set macro_halo 2.16            ;# kept free of rows around every macro
set min_row_width 14.0         ;# shorter row pieces get no tap, so they are removed
set rail_end_keepout 4.32      ;# um kept free of cells where rows end at an upright register file
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25            ;# taps every 25 um keep every cell within 30 um of one

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pins {clk rst_n s_axis_* scan_en scan_in*}
set east_pins {m_axis_* scan_out*}

# ROUTING
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set supply_pin_layer M9

# POWER GRID
set supply_net VDD
set ground_net VSS
set rail_width 0.018
set m5_width 0.12
set m5_pitch 10.8
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 21.6
set m8_width 1.6
set m8_pitch 14.4
set m9_width 1.6
set m9_pitch 21.6
set macro_m7_pitch 4.0           ;# two pairs of M7 straps over an 8.36 um register file
set macro_m6_pitch 2.7           ;# M6 straps over an upright register file, crossing its M5 straps
set macro_grid_halo 0.5         ;# inside the row halo, so that the rails beside a macro keep their vias

# SCAN
set scan_chains 8

# PLACEMENT
set place_density 0.62

# SPARE CELLS
# Islands of spare cells for metal-only changes, placed after global placement (doc/plan.rst,
# section Spare cells). Each island has the mix below, its own TIEHI and TIELO, and every spare
# input tied: those of spare_tied_high high, all others low. The flip-flops are clocked and stitched.
set spare_mix {
  inv    INVx1_ASAP7_75t_R    4
  nand2  NAND2x1_ASAP7_75t_R  4
  nor2   NOR2x1_ASAP7_75t_R   3
  aoi21  AOI21x1_ASAP7_75t_R  2
  oai21  OAI21x1_ASAP7_75t_R  2
  aoi22  AOI22x1_ASAP7_75t_R  2
  oai22  OAI22x1_ASAP7_75t_R  1
  xor2   XOR2x1_ASAP7_75t_R   2
  xnor2  XNOR2x1_ASAP7_75t_R  4
  buf    BUFx4_ASAP7_75t_R    1
  sdfh   SDFHx1_ASAP7_75t_R   2
}
# The change that the spares within reach of every logic cell must take: a 4-bit equality, an
# enable term and two state bits with load and hold (doc/plan.rst, section Spare cells).
set spare_change {
  xnor2 4 nand2 4 nor2 2 inv 3 aoi21 1 aoi22 2 oai21 2 xor2 1 buf 1 sdfh 2
}
set spare_tied_high {nand2 aoi21 aoi22 xnor2}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_reach 35.0           ;# um, Manhattan, from every logic cell to an island's centre
set spare_cover 34.0           ;# um, the reach that places islands; the rest allows for legalization
set spare_spread 5.0           ;# um, Manhattan, from every spare to its island's centre
set setup_margin 0.0
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# STAGE FILES
proc read_libraries {} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach library $::liberty_files {
    read_liberty $library
  }
}

proc load_stage {name} {
  foreach library $::liberty_files {
    read_liberty $library
  }
  read_db $::results_dir/$name.odb
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# HOOKS
# Where the build names a folder of hooks, a stage sources the file of each point there.
proc run_hook {point} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$point.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$point.tcl]
  }
}

# CLOCK TREE
set corners {SS FF}
set clock_wire_layer M5
set port_buffer BUFx4_ASAP7_75t_R      ;# the drive that the SDC gives every input
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L  ;# 25 fF of macro clock pin gives a lone ICGx1 300 ps of slew
set macro_clock_lead 0         ;# ps by which the macro clock pins aim ahead of the mean register arrival
set macro_taps 24              ;# nearest tree buffers tried for each macro clock gate
set port_share 0.05            ;# port registers within this share of the period from the mean arrival
set west_ports {rst_n s_axis_* scan_in*}
set east_ports {m_axis_* scan_out*}
set hold_margin 10             ;# ps above zero hold slack, for the FF corner after extraction

# Both corners with the macros' typical views in each, so that repairs see setup and hold at once.
# The fast corner reads a copy of each macro view under a library name of its own. The SDC's port
# budgets follow the tree once clock_tree_built is set.
proc corner_libraries {corner} {
  if {$corner eq "FF"} {
    return [concat $::env(LIB_FF) $::env(LIB_MACROS_FF)]
  }
  return [concat $::env(LIB_SS) $::env(LIB_MACROS)]
}

proc load_corners {name} {
  define_corners {*}$::corners
  run_hook load_corners
  foreach corner $::corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $::results_dir/$name.odb
  read_sdc $::func_sdc
  free_scan_enable
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

# The functional SDC holds scan_en low. Here it is left free, so that the shift paths from QN to SI
# are timed in the same session and get their hold repair. Its own paths get eleven functional
# cycles for setup and ten for hold, because the tester holds scan_en steady for at least ten clk
# cycles on each side of every change, which the scan shift simulation asserts.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold 10 -from [get_ports scan_en]
}

# Midway between the early and late arrival of the rising clock at a pin, at one corner.
proc clock_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc report_corners {stage} {
  foreach corner $::corners {
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Insertion delay of every register against the registers that capture or launch a port, at each corner.
proc report_port_registers {stage} {
  set limit [expr {$::port_share * [get_property [get_clocks clk] period]}]
  set arrivals [::clock_arrival::sinks clk]
  set worst 0.0
  dict for {corner pins} $arrivals {
    set pins [dict filter $pins script {pin time} { expr {[get_property [get_cells -of_objects $pin] ref_name] ni $::macro_masters} }]
    set values [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" \
      $stage $corner [llength $values] $low $high $mean [expr {$high - $low}]]
    set by_name {}
    dict for {pin time} $pins {
      dict set by_name [get_full_name [get_cells -of_objects $pin]] $time
    }
    foreach {side patterns} [list west $::west_ports east $::east_ports] {
      set times {}
      foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
          set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
          set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
          set name [get_full_name $cell]
          if {[dict exists $by_name $name]} {
            dict set times $name [dict get $by_name $name]
          }
        }
      }
      set values [dict values $times]
      if {![llength $values]} continue
      set early [expr {[tcl::mathfunc::min {*}$values] - $mean}]
      set late [expr {[tcl::mathfunc::max {*}$values] - $mean}]
      set worst [expr {max($worst, abs($early), abs($late))}]
      puts [format "%s %s: %s port registers %d, %+.1f to %+.1f ps from the mean, limit %.1f" \
        $stage $corner $side [llength $values] $early $late $limit]
    }
  }
  return $worst
}

# ROUTING STAGES
set routing_adjustment 0.3     ;# share of every layer's tracks kept from the global router
set groute_repair_margin 5     ;# ps of setup kept in hand by repairs on global routes
set extraction_rules $platform_dir/rcx_patterns.rules
set eco_hold_margin 2          ;# ps, on extracted wires
set fill_cells [concat {*}[lmap flavour {R L SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]  ;# each threshold voltage fills its own implant
