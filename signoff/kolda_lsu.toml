include = "signoff/kolda_lsu.limits.toml"
design = "designs/kolda_lsu.json"
patience = 4

[files]
synth = "build/flow/kolda_lsu/results/asap7/kolda_lsu/base/1_2_yosys.v"
odb = "build/flow/kolda_lsu/results/asap7/kolda_lsu/base/6_final.odb"
gds = "build/flow/kolda_lsu/results/asap7/kolda_lsu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kolda_lsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kolda_lsu.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "kolda_slice"
lef = "build/flow/kolda_slice/views/kolda_slice.lef"
gds = "build/flow/kolda_slice/results/asap7/kolda_slice/base/6_final.gds"
lib = { slow = "build/flow/kolda_slice/views/kolda_slice_slow.lib", fast = "build/flow/kolda_slice/views/kolda_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched into chains after it"
