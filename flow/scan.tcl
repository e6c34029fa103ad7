source flow/settings.tcl
load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# SCAN FLIP-FLOPS
# Every DFFHQNxN becomes the SDFHxN of its flavour, keeping its name and nets. Both have QN
# only, so the data path is unchanged. Each SI is looped to the flop's own QN until the
# chains are stitched by location after placement; scan_en holds SE.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      error "scan: $master ([$inst getName]) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates it infers low. scan_en takes them over, so
# that shift mode opens every gate.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "scan: test enable of [$inst getName] is driven by [[$driver getInst] getName]"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "scan: $gates clock gates joined to scan_en"

# Tie cells left without a load go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

save_stage scan
