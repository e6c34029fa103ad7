include = "signoff/prach.limits.toml"
name = "prach_abstract"
design = "design.json"

[files]
synth = "build/prach/synth.v"
def = "build/prach/6_final.def"
gds = "build/prach/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
lef = "build/prach/macros/fakeram7_2048x39.lef"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
lef = "build/prach/macros/fakeram_256x128.lef"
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

# The chip's top level routes to release 1.2.0's pins, so the new layout must keep its abstract.
# Only this part of the frozen check applies: the logic, cells and wires are new.
[frozen]
start = "build/release-1.2.0/build/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3.0 is a new base layout that must drop in where release 1.2.0 stood"
