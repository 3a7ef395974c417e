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
# The top grid carries the slices' current as well as its own cells'. A slice
# is a macro here, so its power is its own sign-off's figure at the same
# workload (runs/signoff.csv, eqm_slice power_mw).
macro_mw.eqm_slice = 26.22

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

[[allow]]
what = "unread_input"
names = [
  "cpl*_data[14]", "cpl*_data[15]", "cpl*_data[16]", "cpl*_data[17]", "cpl*_data[18]",
  "cpl*_data[19]", "cpl*_data[20]", "cpl*_data[21]", "cpl*_data[22]", "cpl*_data[23]",
  "cpl*_data[24]", "cpl*_data[25]", "cpl*_data[26]", "cpl*_data[27]", "cpl*_data[28]",
  "cpl*_data[29]", "cpl*_data[30]", "cpl*_data[31]", "cpl*_data[32]", "cpl*_data[33]",
  "cpl*_data[34]", "cpl*_data[35]", "cpl*_data[36]", "cpl*_data[37]", "cpl*_data[38]",
  "cpl*_data[39]", "cpl*_data[40]", "cpl*_data[41]", "cpl*_data[42]", "cpl*_data[43]",
  "cpl*_data[44]", "cpl*_data[45]", "cpl*_data[46]", "cpl*_data[47]", "cpl*_data[48]",
  "cpl*_data[49]", "cpl*_data[50]", "cpl*_data[51]", "cpl*_data[52]", "cpl*_data[53]",
  "cpl*_data[54]", "cpl*_data[55]", "cpl*_data[56]", "cpl*_data[57]", "cpl*_data[58]",
  "cpl*_data[59]", "cpl*_data[60]", "cpl*_data[61]", "cpl*_data[62]", "cpl*_data[63]",
  "cpl*_data[64]", "cpl*_data[65]", "cpl*_data[66]", "cpl*_data[67]", "cpl*_data[68]",
  "cpl*_data[69]", "cpl*_data[70]", "cpl*_data[71]", "cpl*_data[72]", "cpl*_data[73]",
  "cpl*_data[74]", "cpl*_data[75]", "cpl*_data[76]", "cpl*_data[77]", "cpl*_data[78]",
  "cpl*_data[79]", "cpl*_data[80]", "cpl*_data[81]", "cpl*_data[82]", "cpl*_data[83]",
  "cpl*_data[84]", "cpl*_data[85]", "cpl*_data[86]", "cpl*_data[87]", "cpl*_data[88]",
  "cpl*_data[89]", "cpl*_data[90]", "cpl*_data[91]", "cpl*_data[92]", "cpl*_data[93]",
  "cpl*_data[94]", "cpl*_data[95]", "cpl*_data[96]", "cpl*_data[97]", "cpl*_data[98]",
  "cpl*_data[99]", "cpl*_data[100]", "cpl*_data[101]", "cpl*_data[102]", "cpl*_data[103]",
  "cpl*_data[104]", "cpl*_data[105]", "cpl*_data[106]", "cpl*_data[107]", "cpl*_data[108]",
  "cpl*_data[109]", "cpl*_data[110]", "cpl*_data[111]", "cpl*_data[112]", "cpl*_data[113]",
  "cpl*_data[114]", "cpl*_data[115]", "cpl*_data[116]", "cpl*_data[117]", "cpl*_data[118]",
  "cpl*_data[119]", "cpl*_data[120]", "cpl*_data[121]", "cpl*_data[122]", "cpl*_data[123]",
  "cpl*_data[124]", "cpl*_data[125]", "cpl*_data[126]", "cpl*_data[127]"
]
reason = "the EQE names the CQ and its producer index, and the host reads the completion from its CQ, so only the record's bits 13:0 go to the slice"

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
