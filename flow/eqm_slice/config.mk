# Completion slice, hardened once and placed eight times at the top

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = eqm_slice
export DESIGN_NICKNAME = eqm_slice
export PLATFORM = asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# The top's own units are left out, so that a change in them leaves the slice
TOP_ONLY_UNITS = eqm_top eqm_arb eqm_arm_dist eqm_collect eqm_eq_producer eqm_eqe_fifo eqm_eqe_out \
                 eqm_msix eqm_reset eqm_ring_node eqm_tick eqm_rf64x64_ram eqm_sp128x64_ram
export VERILOG_FILES = $(filter-out %/eqm_clock_gate.sv $(foreach unit,$(TOP_ONLY_UNITS),%/$(unit).sv), \
                         $(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
                       $(FLOW_DIR)/cells/eqm_clock_gate.v
export SDC_FILE = $(PROJECT_DIR)/constraints/eqm_slice.func.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Analysis corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan
# The core is as tall as a flank column of one timer bank and two context banks,
# and as wide as 56% of its content at the start of placement needs: 5,237 um2 of
# cells and macros at EVQ_DEPTH 32 (record 018) over 114.21 um is 81.86 um, 1,516
# sites.
export DIE_AREA = 0 0 84.024 116.370
export CORE_AREA = 1.08 1.08 82.944 115.290
export EQM_BANK_GAP = 4.32
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/slice_pins.tcl
# The event port's 35 pins at twelve M5 tracks, 19.6 um about the inner
# edge's centre. In record 017, 163 pins at 0.144 um took 23.4 um and the top's
# tap registers for them spread over about 60 um of the middle channel, so most
# of their nets ran east or west there; at twelve tracks the top's router also
# reaches each pin from either side.
export EQM_EVENT_PIN_PITCH = 0.576
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/slice_macros.tcl
export MACRO_ROWS_HALO_X = 1.8
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/slice_pdn.tcl
export EQM_M6_PITCH = 4.32
export EQM_M6_OFFSET = 1.5

# Placement
export PLACE_DENSITY = 0.62

# Repair aims 20% inside the slew and capacitance limits, because a net of 111
# loads that repair left within the limit on estimated wires read 0.41 ns once
# routed and extracted, against the kit's 0.32 ns.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/post_place.tcl
export EQM_SDC = $(SDC_FILE)
export EQM_SCAN_PLAN = clk_core 0 1 2 3
# Each scan output gets its own port buffer when the chains are stitched
export EQM_SCAN_PORT_BUFFER = BUFx4f_ASAP7_75t_R

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Clock tree. The port budgets follow the built tree, so the flow's repair after
# the tree is replaced by the project's hook, which reads the SDC again first.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export EQM_REGIONAL_GATE = u_clock.u_gate.u_icg
export EQM_REGIONAL_GATE_CELL = ICGx5_ASAP7_75t_SL
export EQM_CTS_BUFFERS = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export EQM_BRANCH_DELAY_CELL = BUFx4f_ASAP7_75t_R
# SRAM clock pins more than this off the gated flops' mean move up the tree or
# get delay buffers
export EQM_LEAF_TOLERANCE = 10
export EQM_CLOCK_RC_LAYER = M5
export EQM_CLOCK_LAYERS = M4-M6
export HOLD_SLACK_MARGIN = 15
# Hold repair launches the completion inputs 70 ps before the mean register
# (the SDC says 25), so that the slice's fast view asks the top for about 45 ps
# less hold at cpl_valid (post_cts.tcl)
export EQM_SLICE_CPL_HOLD_MIN = -70
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl

# Timing ECO on the routed database: threshold swaps ahead of fill
export PRE_FILLCELL_TCL = $(FLOW_DIR)/scripts/eco.tcl
export EQM_ECO_SETUP_MARGIN = 10
