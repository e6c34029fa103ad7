source flow/settings.tcl

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power: $name is not given"
  }
  return $::env($name)
}
proc readable {path} {
  if {![file readable $path]} {
    error "power: cannot read $path"
  }
  return $path
}

# DESIGN
# With a SPEF the netlist is timed on its extracted parasitics, otherwise the placed database
# gives estimated ones.
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library $liberty_files {
  read_liberty $library
}
set output_dir [required POWER_OUT]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  read_verilog [readable [required POWER_NETLIST]]
  link_design $top
  read_sdc [readable [required POWER_SDC]]
  read_spef [readable $spef]
  set parasitics "extracted from $spef"
} else {
  read_def [readable [required POWER_DEF]]
  read_sdc [readable [required POWER_SDC]]
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement in $::env(POWER_DEF)"
}
puts "power: parasitics $parasitics"
set summary [open $output_dir/parasitics.txt w]
puts $summary $parasitics
close $summary

# RUNS
# Every file annotates every connected pin, so each run replaces the activity of the one before.
foreach run [required POWER_RUNS] {
  lassign [split $run =] name saif
  read_saif -scope [required POWER_SCOPE] [readable $saif]
  report_activity_annotation > $output_dir/$name.annotation.txt
  report_power -format json > $output_dir/$name.json
}
