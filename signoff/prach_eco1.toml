include = "signoff/prach_eco1.limits.toml"
design = "design_eco1.json"

# The patched copy's synthesis is the reference of the equivalence check; the layout is release
# 1.1.0's with the ECO's cells added.
[files]
synth = "build/eco1/synth.v"
def = "build/eco1/6_final.def"
gds = "build/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
lef = "build/eco1/macros/fakeram7_2048x39.lef"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
lef = "build/eco1/macros/fakeram_256x128.lef"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

[power]
workload = "test=workload"

# ECO 1 on release 1.1.0's routed database before fill. Adding gates changes logic, netlist and
# base layers, so those are not kept. The grid above the signal layers is compared wire by wire.
[frozen]
start = "build/prach/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9", "V7", "V8", "V9"]
reason = "functional ECO 1: the peak's tie-break in window order, on release 1.1.0's layout"

# the ECO's own targets (doc/plan.rst, section ECO 1): 86 cells of the new tie-break logic, no
# start cell removed, resized or moved, and 93 start nets with new pins plus the 86 new nets,
# with a tenth more for neighbours that the router moves
[[goal]]
figure = "cells_added"
max = 86

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 197
