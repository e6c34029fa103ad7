# Written by flow/floorplan.tcl from the first synthesized netlist (60,099 cells) and frozen at
# the RTL freeze: standard cells 9002.3 um2, macros 8974.3 um2, utilization 0.530.
set die_area {0 0 466.560 77.760}
set core_area {2.16 2.16 464.400 75.600}
