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

# Power: the workload's measured window. The bench's runs set up their queues
# over the ring with clk_ring at 1.1 ns to keep them short; for power the
# workload sets them up at the specified 10 ns, which takes about 400 us more,
# and streams events with every clock at its specified period between the two
# figures that it prints.
[power]
workload = "test=workload +ring_setup_ns=10 +watchdog_us=1200"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Macros

[[macro]]
name = "eqm_slice"
lef = "build/flow/eqm_slice/abstract/eqm_slice.lef"
gds = "build/flow/eqm_slice/results/asap7/eqm_slice/base/6_final.gds"
lib = { slow = "build/flow/eqm_slice/abstract/eqm_slice_slow.lib", typical = "build/flow/eqm_slice/abstract/eqm_slice_typical.lib", fast = "build/flow/eqm_slice/abstract/eqm_slice_fast.lib" }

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

# Ports that the specification leaves constant or unread (doc/interface.rst)

[[allow]]
what = "constant_output"
names = ["eqe_addr[0]", "eqe_addr[1]", "eqe_addr[2]", "eqe_addr[3]", "eqe_addr[4]"]
reason = "each EQE beat is 32 bytes at base + 64 * index, plus 32 for beat 1, so the address's bits 4:0 are always 0"

[[allow]]
what = "unread_input"
names = ["arm_data[13]", "arm_data[14]", "arm_data[15]"]
reason = "bits 15:13 of the arm doorbell are reserved and ignored"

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

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dma_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin is synchronized by two flops in its own domain and in every domain that shares a crossing with it"

[[crossing]]
scheme = "synchroniser"
from = ["u_eqe_fifo.*"]
to = ["u_eqe_fifo.u_wr_pointer_sync.stage1", "u_eqe_fifo.u_rd_pointer_sync.stage1"]
reason = "Gray write and read pointers of the EQE FIFO, counted in whole EQEs, so one bit changes per published EQE"

[[crossing]]
scheme = "reset"
from = ["u_*"]
to = ["*_clear_sync.stage1"]
reason = "a side that enters reset tells the other side to clear its end of the crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_msix.request_toggle", "u_msix.acknowledge_toggle", "u_ring_node.request_toggle", "u_ring_node.acknowledge_toggle", "u_ring_node.drop_toggle"]
reason = "request and acknowledge toggles of the ring node and the MSI-X table access, and the ring node's drop count"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_word"]
to = ["u_ring_node.mgmt_*", "u_ring_node.core_word"]
reason = "frame words held on clk_ring from the request toggle until the acknowledge returns, taken on clk_core once the request has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.mgmt_*", "u_ring_node.core_word"]
to = ["u_ring_node.ring_word"]
reason = "the answered frame is held on clk_core and taken on clk_ring once the acknowledge toggle has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_msix.request_addr", "u_msix.request_wdata", "u_msix.request_write"]
to = ["u_msix.ring_*"]
reason = "MSI-X table access held on clk_core with the request toggle, taken on clk_dma once the toggle has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_msix.ring_rdata"]
to = ["u_msix.mgmt_rdata_msix"]
reason = "MSI-X table read data held on clk_dma with the acknowledge toggle, taken on clk_core once the toggle has crossed"
