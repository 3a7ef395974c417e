include = "signoff/eqm_top.limits.toml"
design = "designs/eqm_top.json"
patience = 4

[files]
synth = "build/flow/eqm_top/results/asap7/eqm_top/base/1_2_yosys.v"
odb = "build/flow/eqm_top/results/asap7/eqm_top/base/6_final.odb"
gds = "build/flow/eqm_top/results/asap7/eqm_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eqm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eqm_top.shift.sdc"]

# Macros

[[macro]]
name = "eqm_slice"
lef = "build/flow/eqm_slice/abstract/eqm_slice.lef"
gds = "build/flow/eqm_slice/results/asap7/eqm_slice/base/6_final.gds"
lib = { slow = "build/flow/eqm_slice/abstract/eqm_slice_slow.lib", fast = "build/flow/eqm_slice/abstract/eqm_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/models/fakeregfile_64x64.v"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to their scan twins after the floorplan and the chains are stitched after global placement"

# Scan chain ends in functional mode, which the specification leaves free

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.400]
