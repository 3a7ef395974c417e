# Pollino-EQM build
#
# Flow: slice-synth to slice-final, slice-views, then top-synth to top-final.
# handoff collects the views of both levels, signoff rebuilds both levels and runs
# the sign-off command and the project's own checks. ci-place runs the slice
# through placement and holds it to the floorplan targets. ci runs every check of
# a landing (scripts/ci.sh). adopt-stamps stamps the results of a build folder
# made before stage stamps existed.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_BUILD := $(CURDIR)/build/flow

# DFFHQx4 has no scan twin, so flops are kept off it. The platform sets
# DONT_USE_CELLS itself, so the whole list has to be given on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# Each level's flow runs at a thread count of its own, since a stage repeats
# exactly only at the same count: the slice at 6 threads and the top at 12. The
# top ran at 8 beside the slice's runs until record 022; the slice has not
# changed since, and on record 023's machine the slice's detailed route took
# twice as long as on record 022's, so the top takes most of the 15 cores.
# NUM_CORES sets the threads of the other tools.
CORES.eqm_slice := 6
CORES.eqm_top := 12
orfs_options = -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(CORES.$(1)) OR_SEED=1 'DONT_USE_CELLS=$(DONT_USE)'
orfs = $(MAKE) --no-print-directory $(call orfs_options,$(1))

SLICE_RESULTS := $(FLOW_BUILD)/eqm_slice/results/asap7/eqm_slice/base
TOP_RESULTS := $(FLOW_BUILD)/eqm_top/results/asap7/eqm_top/base
# The top's final database, netlist, SPEF and GDS come from the ECO stage, a
# flow variant of its own
TOP_ECO := $(FLOW_BUILD)/eqm_top/results/asap7/eqm_top/eco
SLICE_ABSTRACT := $(FLOW_BUILD)/eqm_slice/abstract

# Both levels read cells/eqm_clock_gate.v in place of rtl/eqm_clock_gate.sv, and
# the top reads the slice through its abstract instead of eqm_slice.sv
RTL := $(filter-out rtl/eqm_clock_gate.sv,$(wildcard rtl/*.sv)) flow/cells/eqm_clock_gate.v
# Units that only the top instantiates, so that a change in them leaves the slice
TOP_ONLY_RTL := $(addprefix rtl/,eqm_top.sv eqm_arb.sv eqm_arm_dist.sv eqm_collect.sv \
	eqm_eq_producer.sv eqm_eqe_fifo.sv eqm_eqe_out.sv eqm_msix.sv eqm_reset.sv eqm_ring_node.sv \
	eqm_tick.sv eqm_rf64x64_ram.sv eqm_sp128x64_ram.sv)
SLICE_RTL := $(filter-out $(TOP_ONLY_RTL),$(RTL))
TOP_RTL := $(filter-out rtl/eqm_slice.sv,$(RTL))
FLOORPLAN_SCRIPTS := flow/scripts/floorplan_util.tcl flow/scripts/supply_connect.tcl \
	flow/scripts/post_floorplan.tcl flow/scripts/flow_constraints.tcl \
	flow/scripts/scan_util.tcl flow/scripts/scan_swap.tcl
PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl flow/scripts/post_place.tcl \
	flow/scripts/flow_checks.tcl flow/scripts/placed_timing.tcl
CTS_SCRIPTS := flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/flow_constraints.tcl \
	flow/scripts/clock_util.tcl flow/scripts/scan_order.tcl flow/scripts/scan_util.tcl
ROUTE_SCRIPTS := flow/scripts/pre_global_route.tcl flow/scripts/eco.tcl flow/scripts/extract_spef.tcl

SLICE_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
view = EQM_VIEW_KIND=$(1) EQM_VIEW_CORNER=$(2) EQM_VIEW_NAME=$(3) EQM_VIEW_ODB=$(strip $(4)) \
	EQM_VIEW_SPEF=$(strip $(5)) EQM_VIEW_SDC=$(strip $(6)) EQM_VIEW_OUT=$(strip $(7)) \
	EQM_VIEW_MACRO_LIBS='$(strip $(8))' \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -exit flow/scripts/write_view.tcl

# Stages, their results and inputs

SLICE_STAGES := slice-synth slice-floorplan slice-place slice-cts slice-route slice-final
TOP_STAGES := top-synth top-floorplan top-place top-cts top-route top-final top-eco
STAGES := $(SLICE_STAGES) slice-views $(TOP_STAGES)

RESULT.slice-synth := $(SLICE_RESULTS)/1_synth.odb
RESULT.slice-floorplan := $(SLICE_RESULTS)/2_floorplan.odb
RESULT.slice-place := $(SLICE_RESULTS)/3_place.odb
RESULT.slice-cts := $(SLICE_RESULTS)/4_cts.odb
RESULT.slice-route := $(SLICE_RESULTS)/5_route.odb
RESULT.slice-final := $(SLICE_RESULTS)/6_final.gds
RESULT.slice-views := $(SLICE_ABSTRACT)/eqm_slice.lef
RESULT.top-synth := $(TOP_RESULTS)/1_synth.odb
RESULT.top-floorplan := $(TOP_RESULTS)/2_floorplan.odb
RESULT.top-place := $(TOP_RESULTS)/3_place.odb
RESULT.top-cts := $(TOP_RESULTS)/4_cts.odb
RESULT.top-route := $(TOP_RESULTS)/5_route.odb
RESULT.top-final := $(TOP_RESULTS)/6_final.gds
RESULT.top-eco := $(TOP_ECO)/6_final.gds

# ORFS copies the SDC into the synthesis results and every later stage reads that
# copy, so the SDC is an input of synthesis.
INPUTS.slice-synth := $(SLICE_RTL) flow/eqm_slice/config.mk constraints/eqm_slice.func.sdc
INPUTS.slice-floorplan := $(FLOORPLAN_SCRIPTS) flow/scripts/slice_pins.tcl \
	flow/scripts/slice_macros.tcl flow/scripts/slice_pdn.tcl
INPUTS.slice-place := $(PLACE_SCRIPTS)
INPUTS.slice-cts := $(CTS_SCRIPTS)
INPUTS.slice-route := $(ROUTE_SCRIPTS)
INPUTS.slice-views := flow/scripts/write_view.tcl constraints/eqm_slice.func.sdc
INPUTS.top-synth := $(TOP_RTL) flow/eqm_top/config.mk constraints/eqm_top.func.sdc
INPUTS.top-floorplan := $(FLOORPLAN_SCRIPTS) flow/scripts/top_floorplan.tcl \
	flow/scripts/top_pins.tcl flow/scripts/top_pdn.tcl flow/scripts/top_column_straps.tcl
INPUTS.top-place := $(PLACE_SCRIPTS) flow/scripts/top_global_place.tcl flow/scripts/top_bus_strips.tcl
INPUTS.top-cts := $(CTS_SCRIPTS) flow/scripts/top_trunk.tcl flow/scripts/top_post_cts.tcl flow/scripts/shift_hold.tcl \
	flow/scripts/buffer_split.tcl
INPUTS.top-route := $(ROUTE_SCRIPTS) flow/scripts/top_trunk_route.tcl flow/scripts/top_gap_block.tcl \
	flow/scripts/top_pre_fill.tcl flow/scripts/top_post_grt.tcl flow/scripts/buffer_split.tcl \
	flow/scripts/top_gap_cross.tcl
INPUTS.top-eco := flow/scripts/top_eco.tcl flow/scripts/extract_spef.tcl flow/scripts/flow_constraints.tcl flow/scripts/clock_util.tcl \
	flow/scripts/buffer_split.tcl \
	flow/scripts/shift_hold.tcl

# Tool options of each stage. The checkout's own path is taken out, so that
# another checkout of the same content keeps the stamps. Variables set on make's
# command line reach ORFS and the view script as well, and so do EQM_* variables
# in the environment. FLOW_HOME and NUM_CORES are left out of those: the ORFS
# options hold FLOW_HOME and each level's own thread count, and NUM_CORES does
# not reach the flow, so that any NUM_CORES keeps a stamp.
OPTIONS.slice := $(subst $(CURDIR)/,,$(call orfs_options,eqm_slice))
OPTIONS.top := $(subst $(CURDIR)/,,$(call orfs_options,eqm_top))
OPTIONS.slice-views := $(call view,,,eqm_slice,,,,,$(SLICE_MACRO_LIBS))
OVERRIDES := $(strip $(foreach name,$(filter-out FLOW_HOME NUM_CORES,$(sort $(.VARIABLES))), \
	$(if $(or $(filter command,$(firstword $(origin $(name)))), \
	$(and $(filter EQM_%,$(name)),$(filter environment,$(firstword $(origin $(name)))))),$(name)=$($(name)))))
$(foreach stage,$(SLICE_STAGES),$(eval OPTIONS.$(stage) := $$(OPTIONS.slice)))
$(foreach stage,$(TOP_STAGES),$(eval OPTIONS.$(stage) := $$(OPTIONS.top)))

# Stage stamps
#
# A stage's result depends on its stamp and on the result before it, never on the
# dates of its sources. The stamp holds a hash of the stage's inputs and options
# and is rewritten only when that hash changes, so a new checkout of the same
# content reruns nothing. A missing stamp counts as changed.
STAMPS := build/stamps

quote = '$(subst ','\'',$(1))'
content_hash = $(firstword $(shell { printf '%s\n' $(call quote,$(2)); \
	$(if $(1),sha256sum $(sort $(1));) } | sha256sum))
missing = $(filter-out $(wildcard $(INPUTS.$(1))),$(INPUTS.$(1)))

$(foreach stage,$(STAGES),$(eval HASH.$(stage) := \
	$(call content_hash,$(wildcard $(INPUTS.$(stage))),$(OPTIONS.$(stage)) $(OVERRIDES))))
CHANGED := $(foreach stage,$(STAGES),$(if $(filter $(HASH.$(stage)),$(file <$(STAMPS)/$(stage))),,$(stage)))

$(addprefix $(STAMPS)/,$(CHANGED)): FORCE
	@$(if $(call missing,$(@F)),echo "$(@F): missing input $(call missing,$(@F))" >&2 && exit 1)
	@echo "$(@F): inputs changed, new stamp"
	@mkdir -p $(STAMPS)
	@printf '%s\n' $(HASH.$(@F)) > $@

FORCE:

# A build folder made before stamps existed keeps its results when each is given
# a stamp of the current inputs, dated as the result
.PHONY: adopt-stamps
adopt-stamps:
	@mkdir -p $(STAMPS)
	@$(foreach stage,$(STAGES),$(if $(wildcard $(RESULT.$(stage))), \
		printf '%s\n' $(HASH.$(stage)) > $(STAMPS)/$(stage) && \
		touch -r $(RESULT.$(stage)) $(STAMPS)/$(stage) && \
		echo "adopt-stamps: stamped $(stage) for $(subst $(CURDIR)/,,$(RESULT.$(stage)))",\
		echo "adopt-stamps: no result for $(stage) so no stamp") &&) true

.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-cts slice-route slice-final slice-views
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco
.PHONY: ci-place flow-checks flow-pictures

# Slice

slice-synth: $(RESULT.slice-synth)
slice-floorplan: $(RESULT.slice-floorplan)
slice-place: $(RESULT.slice-place)
slice-abstract: $(RESULT.slice-views)

$(RESULT.slice-synth): $(STAMPS)/slice-synth
	$(call orfs,eqm_slice) clean_synth synth

$(RESULT.slice-floorplan): $(RESULT.slice-synth) $(STAMPS)/slice-floorplan
	$(call orfs,eqm_slice) clean_floorplan floorplan

$(RESULT.slice-place): $(RESULT.slice-floorplan) $(STAMPS)/slice-place
	$(call orfs,eqm_slice) clean_place place

slice-cts: $(RESULT.slice-cts)
slice-route: $(RESULT.slice-route)
slice-final: $(RESULT.slice-final)

$(RESULT.slice-cts): $(RESULT.slice-place) $(STAMPS)/slice-cts
	$(call orfs,eqm_slice) clean_cts cts

$(RESULT.slice-route): $(RESULT.slice-cts) $(STAMPS)/slice-route
	$(call orfs,eqm_slice) clean_route route

$(RESULT.slice-final): $(RESULT.slice-route) $(STAMPS)/slice-final
	$(call orfs,eqm_slice) clean_finish finish

# Views of the routed slice for the top: the abstract LEF and one Liberty view
# per corner, each corner in a session of its own
slice-views: $(RESULT.slice-views)

$(RESULT.slice-views): $(RESULT.slice-final) $(STAMPS)/slice-views
	mkdir -p $(SLICE_ABSTRACT)
	$(foreach corner,slow typical fast,$(call view,lib,$(corner),eqm_slice,$(SLICE_RESULTS)/6_final.odb,\
		$(SLICE_RESULTS)/6_final.spef,constraints/eqm_slice.func.sdc,$(SLICE_ABSTRACT)/eqm_slice_$(corner).lib,\
		$(SLICE_MACRO_LIBS)) &&) true
	$(call view,lef,typical,eqm_slice,$(SLICE_RESULTS)/6_final.odb,,,$@,$(SLICE_MACRO_LIBS))

# Top

top-synth: $(RESULT.top-synth)
top-floorplan: $(RESULT.top-floorplan)
top-place: $(RESULT.top-place)

$(RESULT.top-synth): $(RESULT.slice-views) $(STAMPS)/top-synth
	$(call orfs,eqm_top) clean_synth synth

$(RESULT.top-floorplan): $(RESULT.top-synth) $(STAMPS)/top-floorplan
	$(call orfs,eqm_top) clean_floorplan floorplan

$(RESULT.top-place): $(RESULT.top-floorplan) $(STAMPS)/top-place
	$(call orfs,eqm_top) clean_place place

top-cts: $(RESULT.top-cts)
top-route: $(RESULT.top-route)
top-final: $(RESULT.top-final)

$(RESULT.top-cts): $(RESULT.top-place) $(STAMPS)/top-cts
	$(call orfs,eqm_top) clean_cts cts

$(RESULT.top-route): $(RESULT.top-cts) $(STAMPS)/top-route
	$(call orfs,eqm_top) clean_route route

$(RESULT.top-final): $(RESULT.top-route) $(STAMPS)/top-final
	$(call orfs,eqm_top) clean_finish finish

# ECO on the finished top (flow/scripts/top_eco.tcl): it writes the eco
# variant's 6_1_fill.odb and .sdc, from which ORFS writes the final views
top-eco: $(RESULT.top-eco)

$(RESULT.top-eco): $(RESULT.top-final) $(STAMPS)/top-eco
	rm -rf $(foreach kind,results logs objects reports,$(FLOW_BUILD)/eqm_top/$(kind)/asap7/eqm_top/eco)
	$(call orfs,eqm_top) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  EQM_ECO_IN_ODB=../base/6_final.odb EQM_ECO_IN_SDC=../base/6_final.sdc \
	  EQM_ECO_OUT_ODB=$(TOP_ECO)/6_1_fill.odb EQM_ECO_OUT_SDC=$(TOP_ECO)/6_1_fill.sdc run
	test -f $(TOP_ECO)/6_1_fill.odb
	$(call orfs,eqm_top) FLOW_VARIANT=eco do-6_report do-gds

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and
# stand-alone SDC copies of both modes
include flow/handoff.mk

.PHONY: signoff
signoff: handoff
	SIGNOFF_CORES=$(NUM_CORES) bash scripts/signoff.sh

# CI routes nothing, so it synthesizes the top against views of the placed slice,
# written where the routed slice's views would be. The stamps of slice-views and
# top-synth are removed first, so that both rebuild from the routed slice later.
.PHONY: ci-top-synth
ci-top-synth: slice-place
	rm -f $(STAMPS)/slice-views $(STAMPS)/top-synth
	mkdir -p $(SLICE_ABSTRACT)
	for corner in slow typical fast; do \
	  $(call orfs,eqm_slice) ABSTRACT_SOURCE=3_place CORNERS=$$corner do-generate_abstract && \
	  cp $(SLICE_RESULTS)/eqm_slice_$$corner.lib $(SLICE_ABSTRACT)/ || exit 1; \
	done
	cp $(SLICE_RESULTS)/eqm_slice.lef $(SLICE_ABSTRACT)/
	$(call orfs,eqm_top) clean_synth synth

# Checks and pictures of the placed levels

ci-place: slice-place
	EQM_LEVELS=slice openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

flow-checks: slice-place top-place
	openroad -no_init -no_splash -exit scripts/utilization.tcl
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

flow-pictures: slice-place top-place
	EQM_ODB=$(SLICE_RESULTS)/3_place.odb EQM_PNG=runs/eqm_slice_placed.png \
		openroad -python -exit flow/scripts/layout_image.py
	EQM_ODB=$(TOP_RESULTS)/3_place.odb EQM_PNG=runs/eqm_top_placed.png \
		openroad -python -exit flow/scripts/layout_image.py

# Checks of every landing

.PHONY: ci
ci:
	bash scripts/ci.sh
