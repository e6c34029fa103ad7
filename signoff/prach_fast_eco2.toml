include = "signoff/prach_fast_eco2.limits.toml"
design = "design_fast_eco2.json"

# The patched copy's synthesis is the reference of the equivalence check. The layout is release
# 1.3.0's with spare cells connected in metal.
[files]
synth = "build/eco2/synth.v"
def = "build/eco2/6_final.def"
gds = "build/eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
lef = "build/eco2/macros/fakeram7_2048x39.lef"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
lef = "build/eco2/macros/fakeram_256x128.lef"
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

# ECO 2 in metal alone on release 1.3.0's final layout. The cells, their places and every base
# layer stay; only signal wires and vias on M2 to M7 change. V1 is drawn as a shape of M1, so M1
# is kept by the base layers and the base record, not here.
[frozen]
start = "build/prach/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "metal-only ECO 2: a window of one or two bins is a bad field, on release 1.3.0's base layers"

# the ECO's own targets (doc/plan.rst, section ECO 2): spares connected in metal, no cell added,
# removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nine nets that the edit rewires: four taps, the island's two tie nets and three new nets
[[goal]]
figure = "nets_rerouted"
max = 9
