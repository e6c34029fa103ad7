source flow/settings.tcl
load_stage pdn
run_hook place_start
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# CONSTRAINTS
# Every endpoint must be timed and every register clocked before anything is placed.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# SPARE CELLS
source flow/spares.tcl

# SCAN CHAINS
# The chains are stitched here, by location from scan_in on the west edge to scan_out on
# the east edge, once the first global placement has put the flip-flops in their regions.
# The flops are cut into scan_chains bands of equal count from south to north, and each
# band is walked from west to east, so every hop is short.
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y]
  }
}
set scan_flops [lsort -integer -index 2 $scan_flops]
set flop_count [llength $scan_flops]
set chain_length [expr {($flop_count + $scan_chains - 1) / $scan_chains}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $scan_flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set band [lsort -integer -index 1 $band]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous_net
  }

  foreach flop $band {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }

  # scan_out was tied low until now; the last flop of the chain drives it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [$tie_net getITermCount] + [$tie_net getBTermCount] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  $scan_out connect $previous_net
  puts "scan: chain $chain has [llength $band] flip-flops"
}

# A spare flip-flop that ends a chain was upsized for scan_out unless it is dont_touch.
# flow/cts.tcl frees the spare flip-flops until the tree is built, because the port buffers and
# the tree builder rewire them.
set_dont_touch [get_cells spare_*_sdfh_*]

# TIMING REPAIR
# scan_en is held by case analysis in functional mode, and still needs its buffer tree.
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# The spares keep their cells and places from here on.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement

# REPORTS
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
run_hook place_end

save_stage place
write_verilog $results_dir/place.v
