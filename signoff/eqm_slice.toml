include = "signoff/eqm_slice.limits.toml"
design = "designs/eqm_slice.json"

[files]
synth = "build/flow/eqm_slice/results/asap7/eqm_slice/base/1_2_yosys.v"
odb = "build/flow/eqm_slice/results/asap7/eqm_slice/base/6_final.odb"
gds = "build/flow/eqm_slice/results/asap7/eqm_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eqm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eqm_slice.shift.sdc"]

# Macros

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/models/fakeram_256x64.v"]

# Ports that the specification leaves unread (doc/interface.rst)

[[allow]]
what = "unread_input"
names = ["cpl_data[9]", "cpl_data[10]", "cpl_data[11]"]
reason = "bits 11:9 of the CQ number should equal the slice's number and are not read: the slice takes bits 8:0 as its local CQ number"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to their scan twins after the floorplan and the chains are stitched after global placement"

# Port budgets of the slice, derived from the top's in the constraints document

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cpl_valid", "cpl_data"]
modes = ["func"]
input_ns = [-0.025, 0.475]

[[timing.port]]
name = ["cpl_wake"]
modes = ["func"]
input_ns = [-0.025, 0.625]

[[timing.port]]
name = ["cpl_ready"]
modes = ["func"]
output_ns = [-0.025, 0.500]

[[timing.port]]
name = ["evq_valid", "evq_data", "arm_ready"]
modes = ["func"]
output_ns = [-0.025, 0.500]

[[timing.port]]
name = ["evq_ready", "arm_valid", "arm_data", "rst_n", "tick", "slice_id"]
modes = ["func"]
input_ns = [-0.025, 0.500]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data", "ring_in_frame", "ring_out_ready"]
modes = ["func"]
input_ns = [-0.025, 0.600]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data", "ring_out_frame", "ring_in_ready"]
modes = ["func"]
output_ns = [-0.025, 0.500]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [-0.025, 0.500]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [-0.025, 0.500]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.025, 5.1]
output_ns = [-0.025, 5.1]
