include = "signoff/kolda_slice.limits.toml"
design = "designs/kolda_slice.json"

[files]
synth = "build/flow/kolda_slice/results/asap7/kolda_slice/base/1_2_yosys.v"
odb = "build/flow/kolda_slice/results/asap7/kolda_slice/base/6_final.odb"
gds = "build/flow/kolda_slice/results/asap7/kolda_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kolda_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kolda_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched into chains after it"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.8232]
output_ns = [0.0, 0.8232]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass; test_mode is a port so that every slice and the top share one scan interface, and the top drives it"

# The top's flow and sign-off read the slice's committed views (views/kolda_slice, written
# by make -f flow/Makefile slice-views); each equals the view that this run's
# database gives (make -f flow/Makefile slice-abstract).
[[rebuilt]]
committed = "views/kolda_slice/kolda_slice.lef"
built = "build/flow/kolda_slice/views/kolda_slice.lef"

[[rebuilt]]
committed = "views/kolda_slice/kolda_slice_*.lib"
built = "build/flow/kolda_slice/views/kolda_slice_*.lib"

[[rebuilt]]
committed = "views/kolda_slice/kolda_slice_*.insertion"
built = "build/flow/kolda_slice/views/kolda_slice_*.insertion"
