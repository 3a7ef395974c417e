# Pollino-EQM top: eight placed slices, the event path to the EQE output, and the ring

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_DIR)/flow
SLICE_ABSTRACT := $(PROJECT_DIR)/build/flow/eqm_slice/abstract

export DESIGN_NAME = eqm_top
export DESIGN_NICKNAME = eqm_top
export PLATFORM = asap7

# Synthesis. The slices are hardened blocks, read through their abstract views, so
# eqm_slice.sv is left out and yosys takes the module from the slice's Liberty.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out %/eqm_clock_gate.sv %/eqm_slice.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
                       $(FLOW_DIR)/cells/eqm_clock_gate.v
export SDC_FILE = $(PROJECT_DIR)/constraints/eqm_top.func.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(SLICE_ABSTRACT)/eqm_slice.lef
# The slice's context-bank view is read as well, only so that the slice-side RAM wrapper,
# which is among the RTL files, elaborates.
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(SLICE_ABSTRACT)/eqm_slice_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
# The slices' layout, merged into the top's GDS
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/eqm_slice/results/asap7/eqm_slice/base/6_final.gds

# Analysis corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_ABSTRACT)/eqm_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_ABSTRACT)/eqm_slice_fast.lib

# Floorplan. The die follows from the slice outline in its abstract: a west end,
# four slice columns with their gaps and the east macro column across, two slice
# rows, the middle channel and the port-buffer strips up.
# The west end holds the ring node's fence, the ring and arm ports and the clock
# root. At 6.48 um, detailed routing stalled at 77 violations at the channel's
# west mouth, where its nets turn into the channel (record 018). At 10.8 um,
# shift mode's hold buffers on the arm and ring ports left 124 to 1,046 tracks
# of global-route overflow beside the ring pins (record 021).
export EQM_WEST_END = 15.12
# The ring node's fence in the west end: its height, around the ring ports, and
# the strip along the west edge that it leaves free for the ports' own cells
export EQM_RING_FENCE_HEIGHT = 80.0
export EQM_WEST_PORT_STRIP = 4.32
export EQM_SLICE_GAP = 2.16
# The east column holds its seven macros (2,361 um2) and about 2,930 um2 of the
# producer, FIFO, output and MSI-X logic, 56% of 38 um by 247.6 um. It was 40 um
# while the producer's queue and row 0 carried the completion record.
export EQM_EAST_COLUMN = 38.0
# The channel's last this many um are kept free of placement (top_floorplan.tcl,
# record 022)
export EQM_CHANNEL_EAST_KEEPOUT = 12.0
export EQM_PORT_STRIP = 2.43
export EQM_MIDDLE_CHANNEL = 9.99
export EQM_MACRO_GAP = 2.16
CORE_MARGIN_X = 0.54
CORE_MARGIN_Y = 0.27
SLICE_SIZE = $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_ABSTRACT)/eqm_slice.lef)
DIE_SIZE = $(shell echo $(SLICE_SIZE) | awk '{ \
  w = 2 * $(CORE_MARGIN_X) + $(EQM_WEST_END) + 4 * $$1 + 4 * $(EQM_SLICE_GAP) + $(EQM_EAST_COLUMN); \
  h = 2 * $(CORE_MARGIN_Y) + 2 * $(EQM_PORT_STRIP) + 2 * $$2 + $(EQM_MIDDLE_CHANNEL); \
  printf "%.3f %.3f", int(w / 0.054 + 0.999) * 0.054, int(h / 0.27 + 0.999) * 0.27 }')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
  $(shell echo $(DIE_SIZE) | awk '{printf "%.3f %.3f", $$1 - $(CORE_MARGIN_X), $$2 - $(CORE_MARGIN_Y)}')
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl
export EQM_TOP_M6_PITCH = 10.8
export EQM_TOP_M6_OFFSET = 2.7
# The M7 strap pairs stand at least 3 um from every slice edge. At an offset of
# 3.0 um, a VDD strap lay across slice 3's west edge, and the top's and the
# slice grid's V6 arrays met there, 25 V6.S.1-2-3 markers in the deck (record 022).
export EQM_TOP_M7_OFFSET = 7.86
# Straps in the gaps between the east column's stacked macros, whose rows the
# grid otherwise feeds only from the column's west side
export POST_PDN_TCL = $(FLOW_DIR)/scripts/top_column_straps.tcl
export EQM_COLUMN_GAP_MAX = 5.0
export EQM_COLUMN_STRAP_PITCH = 2.16

# Placement. Timing-driven global placement diverged here (wirelength from 0.38 to
# 13 m after its first repair at iteration 256, overflow held at 0.95), because the
# top's cells live in narrow strips between fixed slices. The top's long paths are
# channel wires, which the repair after global placement buffers anyway.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 0

# Routability-driven placement inflated the cells by 19% in these strips and then
# diverged (GPL-0305). Congestion in the middle channel is read from global routing.
export GPL_ROUTABILITY_DRIVEN = 0

# Repair aims 20% inside the slew and capacitance limits, as in the slice
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Signal nets longer than this (um) are split by repair after the tree
# (top_post_cts.tcl): sign-off read 370 to 430 ps of slew at the far end of
# 170 to 190 um nets on record 023's top
export EQM_MAX_WIRE_LENGTH = 100

# Scan stitch and the placement gate
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/top_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/post_place.tcl
export EQM_SDC = $(SDC_FILE)
export EQM_SCAN_PLAN = clk_core 32 33 clk_dma 34 clk_ring 35
# Each scan output gets its own port buffer when the chains are stitched
export EQM_SCAN_PORT_BUFFER = BUFx4f_ASAP7_75t_R

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree. The tree builder clocks the top's own registers with the slice clock
# pins taken off the net, then the project's hook adds the clk_core trunk to the
# four taps and delays the top's branch to the slices' flops.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/top_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export EQM_CLOCK_RC_LAYER = M6
export EQM_CLOCK_LAYERS = M5-M7
# The top's registers sit in the 10 um middle channel, where record 015's tree
# of BUFx24 at ten or so registers a leaf took 8.5% of the cell area. Smaller
# buffers and leaves of up to 30 registers leave that area to the logic.
export EQM_CTS_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
export EQM_CTS_CLUSTER_SIZE = 30
export EQM_CTS_CLUSTER_DIAMETER = 60
export EQM_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export EQM_TRUNK_STEP = 50
# Delay stages ahead of the trunk's root stage bring the mean arrival at the
# slices' clock pins to this (ps, slow corner), inside the 220 to 280 ps that
# the requirements give from the root to each regional gate. Record 018's
# trunk, balanced on the placement estimate, arrived at 204.6 to 206.8 ps once
# routed on its wide rule and extracted. The trunk's wire is estimated with
# half of M6's resistance (twice the width) and 0.140 fF/um (twice the
# spacing): on record 018's second top this gives the extracted mean, where
# M6's own figures give 29 ps more.
# Record 019's third top took three stages at a target of 245 ps (254.7 ps on
# the estimate) and came to 284.5 to 287.2 ps at the regional gates, 31 ps over
# its estimate; at 215 ps one stage is taken (about 222 ps on the estimate),
# which puts the gates near 253 ps, the middle of the 220 to 280 ps.
# The estimate's resistance and capacitance are those of the trunk as routed at
# the technology's minimum width (top_trunk_route.tcl): sign-off's extraction
# of commit 9103430's top gives its feed nets 16.3 to 17.8 ohm and 0.155 fF
# per um and the root's net 14.4 ohm and 0.160 fF per um, against the 12.2
# ohm and 0.140 fF that tree was estimated with (M6's and M7's own
# resistance). Routed, the trunk's stages took 1.5 to 2.2 times their delay on
# the global route's estimate, and the register that the port budgets count
# from, behind the trunk, came 64.5 ps later than there, so the arm inputs'
# hold delay, sized against it, made their setup miss by 51.7 ps in sign-off.
export EQM_TRUNK_TAP_TARGET = 215
export EQM_TRUNK_WIRE_RC = 0.0160 0.158
# Delay buffers in the top's tree have the tree's threshold voltage: in record
# 015, chains of BUFx4f_R that met the slices' mean at the slow corner arrived
# 59 ps before the tree's SLVT leaves at the fast corner, and the paths from
# them took hold buffers
export EQM_BRANCH_DELAY_CELL = BUFx4f_ASAP7_75t_SL
# The routed slice's mean clk_core latency at its flops, slow corner, with the
# SDC's derates and routed parasitics: 184.3 ps (173.3 to 195.1 ps) on the slice
# built from commit 537a10a with its SRAMs on leaves of their own (record 019)
export EQM_SLICE_FLOP_LATENCY = 184
# Leaves of the top's tree more than this below the slices' mean flop latency get
# delay buffers
export EQM_LEAF_TOLERANCE = 15
# Heads of groups moved onto the trunk that drive more sinks than this take
# the tree's middle buffer
export EQM_HEAD_MAX_SINKS = 12
# A group moved onto the trunk takes the nearest trunk net whose arrival leaves
# room for the chain's first stage, its tap and its driver (this, in ps: 24,
# 25 and 18 to 31 ps at SS on record 023's top) and the group's own delay
# (clock_util.tcl)
export EQM_REHOME_PATH_DELAY = 80
# Clock nets whose sinks see more than this at the slow corner on the placement
# estimate get a larger driver (top_post_cts.tcl). At 60 ps, the worst leaf
# (u_msix.member_pointer, clk_dma) read 60.2 ps here and 66.4 ps at TT in
# sign-off once routed (record 022), against sign-off's 60 ps.
export EQM_CLOCK_SLEW_MAX = 50
# Sizes by family, smallest first; a driver keeps its threshold voltage
export EQM_CLOCK_SLEW_FAMILIES = BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24 \
  | ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 | INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
# Leaves more than this above it move onto the trunk. The management bus stages
# in the port strips reached 607 ps on the stock tree. Clock gates whose
# registers are late by more than the tolerance move as well: the arm queues'
# and the event collection's gated entries came 76 ps late in record 015, and
# the scan and data paths between them and the slices took most of its 4,008
# hold buffers, 1,987 of them in the middle channel.
export EQM_LEAF_LATE_MARGIN = 20
# The slices keep 15 ps for what flat timing adds inside them. The top's own
# paths are timed whole here, and every picosecond of margin costs hold buffers
# on its scan chains.
export HOLD_SLACK_MARGIN = 5
# top_post_cts.tcl repairs once more after the shared hook, with more hold
# margin at the SRAM pins and shift mode's input budgets (shift_hold.tcl)
export EQM_MACRO_HOLD_MARGIN = 20
export EQM_SHIFT_HOLD_CORNER = slow
# Shift mode's inputs are launched for hold at the slow corner this much
# (ps) before sign-off's shift register (shift_hold.tcl)
export EQM_SHIFT_HOLD_EARLY = 10
# Every input is also launched at the fast corner from the register that
# sign-off's shift SDC takes, earlier by this margin (ps), for
# the extraction's difference from the estimate (shift_hold.tcl)
export EQM_SHIFT_FAST_MARGIN = 10
# clk_core registers whose slow-corner arrival is more than the window above
# the top registers' mean get this much more hold margin (ps) in the last
# repair (top_post_cts.tcl). On record 024's tree, 40 ps above the mean (452.3
# ps on the estimate) takes the 425 registers behind the producer's gated
# branches and no other; 20 ps took 727.
export EQM_LATE_HOLD_WINDOW = 40
export EQM_LATE_HOLD_MARGIN = 15
# Shift mode's output hold at the outputs that the clk_ring registers drive
# (shift_hold.tcl)
export EQM_SHIFT_HOLD_OUTPUTS = ring_out_data* ring_out_frame scan_out[35]
export EQM_SHIFT_OUTPUT_MARGIN = 20
# The clk_ring registers' mean arrival at the slow corner after the root delay
# (top_post_cts.tcl), near the scan clock's mean, so that shift mode's ring
# inputs and outputs both need little hold delay
export EQM_RING_LATENCY = 300
# Hold repair after the tree may use the kit's delay cells, which the platform's
# list of unused cells bars (*xp*). With buffers alone it put 2,433 BUFx2 in,
# 1,546 of them in the middle channel; with the delay cells it put 1,187
# HB4xp67 in, 718 in the channel (record 017).
export EQM_HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl
# Global route derates M4 to M7 by 10% rather than 25%: on the placed top this
# took the overflow from 49,610 to 28,761 tracks (record 014)
export EQM_UPPER_LAYER_ADJUSTMENT = 0.10
export EQM_CLOCK_NDR_OFF = 1

# The clk_core trunk, from the port to the slices' clock pins, is routed ahead
# of the signal nets on M5 to M7, at the minimum width and twice the minimum
# spacing on M6 and M7 and twice the minimum spacing on M4 and M5
# (top_trunk_route.tcl gives the reasons). The router stops early once the
# trunk is clean.
export EQM_TRUNK_LAYERS = M5-M7
export EQM_TRUNK_WIDE_LAYERS = M6:M7
export EQM_TRUNK_WIDE_WIDTH = 0.032
export EQM_TRUNK_WIDE_SPACING = 0.064
export EQM_TRUNK_SPACED_LAYERS = M4:M5

# The gaps between the slices carry no cells, so a net that ran down a gap on
# M3 from the middle channel to a port strip (118 um) could not be buffered:
# on record 024's top those nets (121 to 177 um) gave all 18 of sign-off's slew
# misses at SS, up to 366.6 ps against 320 ps. M2 to M4 are blocked in the
# gaps over the slices' height while the top is routed, so such nets run down
# a gap on M5 or over the slices on M7, which have a half and a third of M3's
# resistance per um. With M5 blocked too, global routing left 12 nets over
# the north slices with no track (2,563 tracks of overflow). The slices' ring
# pins, on M6 at their flanks, stay reachable. The blockages are removed again
# before fill (top_pre_fill.tcl), so that no layout view holds them.
export EQM_GAP_BLOCK_LAYERS = M2 M3 M4
# East of the last column, the blockage ends at the east column's rows
export EQM_EAST_GAP_BLOCK = $(MACRO_ROWS_HALO_X)
# A net across a slice row whose repeaters stand further from a gap than this
# (um, to the gap and back) has them moved beside the gap (top_gap_cross.tcl)
export EQM_CROSS_LATERAL_MAX = 10
export EQM_TRUNK_ROUTE_ITERATIONS = 10

# A trial global route of the top still had overflow after 20 of its 30 rounds,
# 35 minutes in, and ten rounds left 19,290 tracks in 5.5 minutes (record 015).
# Ten rounds are run, and the congestion map is kept for the record.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 10 \
  -allow_congestion -verbose
# The platform has no diode cell, and antenna repair on the congested route
# dropped the routes that parasitic estimation needs (EST-0005)
export SKIP_ANTENNA_REPAIR = 1

# The flow's repair after global routing runs on the global route's parasitics.
# It was skipped while the channel overflowed (record 016: each incremental
# reroute over 15 minutes). Record 019's third top routed globally with no
# overflow, and then missed the slew limit on 70 pins at SS on long routed nets
# that placement's estimate read within it (461 ps worst), and setup by 9.0 ps
# at arm_data[30]: both are repaired here on the routed lengths.
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_LAST_GASP = 1
# After that repair, the drivers of nets over this slew on the global route's
# parasitics (ps, any corner) go one size up, for up to this many rounds
# (top_post_grt.tcl): record 025's routed nets across the slice rows read at
# least 1.43 times the estimate there, so 320 ps / 1.43 less about 10%
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_post_grt.tcl
export EQM_GRT_SLEW_MAX = 200
export EQM_GRT_SLEW_ROUNDS = 6

# Timing ECO on the routed database: threshold swaps ahead of fill. On record
# 025's top the swaps took setup from -30.1 to -0.8 ps on the flow's
# extraction, and sign-off read -16.5 ps on the same path (the producer's step
# into the EQE FIFO's RAM): the swaps and the flow's repairs after the tree
# and after global routing (SETUP_SLACK_MARGIN) aim 20 ps inside.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/scripts/top_pre_fill.tcl
export EQM_ECO_SETUP_MARGIN = 20
# Hold by threshold swaps on the routed database, to this margin (ps) on the
# ECO's own extraction, among the last cells (EQM_ECO_HOLD_DEPTH) before each
# endpoint (top_pre_fill.tcl)
export EQM_ECO_HOLD_MARGIN = 3
export EQM_ECO_HOLD_DEPTH = 8
export SETUP_SLACK_MARGIN = 20
