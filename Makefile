# Pollino-EQM build
#
# Flow: slice-synth to slice-final, slice-views, then top-synth to top-final.
# handoff collects the views of both levels, signoff rebuilds both levels and runs
# the sign-off command and the project's own checks. ci-place runs the slice
# through placement and holds it to the floorplan targets. ci runs every check of
# a landing (scripts/ci.sh).

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_BUILD := $(CURDIR)/build/flow

# DFFHQx4 has no scan twin, so flops are kept off it. The platform sets
# DONT_USE_CELLS itself, so the whole list has to be given on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) OR_SEED=1 'DONT_USE_CELLS=$(DONT_USE)'

SLICE_RESULTS := $(FLOW_BUILD)/eqm_slice/results/asap7/eqm_slice/base
TOP_RESULTS := $(FLOW_BUILD)/eqm_top/results/asap7/eqm_top/base
SLICE_ABSTRACT := $(FLOW_BUILD)/eqm_slice/abstract

RTL := $(wildcard rtl/*.sv) flow/cells/eqm_clock_gate.v
# Units that only the top instantiates, so that a change in them leaves the slice
TOP_ONLY_RTL := $(addprefix rtl/,eqm_top.sv eqm_arb.sv eqm_arm_dist.sv eqm_collect.sv \
	eqm_eq_producer.sv eqm_eqe_fifo.sv eqm_eqe_out.sv eqm_msix.sv eqm_reset.sv eqm_ring_node.sv \
	eqm_tick.sv eqm_rf64x64_ram.sv eqm_sp128x64_ram.sv)
SLICE_RTL := $(filter-out $(TOP_ONLY_RTL),$(RTL))
FLOORPLAN_SCRIPTS := flow/scripts/floorplan_util.tcl flow/scripts/supply_connect.tcl \
	flow/scripts/post_floorplan.tcl flow/scripts/flow_constraints.tcl \
	flow/scripts/scan_util.tcl flow/scripts/scan_swap.tcl
PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl flow/scripts/post_place.tcl \
	flow/scripts/flow_checks.tcl flow/scripts/placed_timing.tcl
CTS_SCRIPTS := flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/flow_constraints.tcl \
	flow/scripts/clock_util.tcl
ROUTE_SCRIPTS := flow/scripts/pre_global_route.tcl flow/scripts/eco.tcl flow/scripts/extract_spef.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-abstract
.PHONY: top-synth top-floorplan top-place ci-place flow-checks flow-pictures

# Slice

slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-abstract: $(SLICE_ABSTRACT)/eqm_slice.lef

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_RTL) flow/eqm_slice/config.mk
	$(call orfs,eqm_slice) clean_synth synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) \
		flow/scripts/slice_pins.tcl flow/scripts/slice_macros.tcl flow/scripts/slice_pdn.tcl
	$(call orfs,eqm_slice) clean_floorplan floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(call orfs,eqm_slice) clean_place place

slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(CTS_SCRIPTS) constraints/eqm_slice.func.sdc
	$(call orfs,eqm_slice) clean_cts cts

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	$(call orfs,eqm_slice) clean_route route

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb
	$(call orfs,eqm_slice) clean_finish finish

# Views of the routed slice for the top: the abstract LEF and one Liberty view
# per corner, each corner in a session of its own
slice-views: $(SLICE_ABSTRACT)/eqm_slice.lef

SLICE_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
view = EQM_VIEW_KIND=$(1) EQM_VIEW_CORNER=$(2) EQM_VIEW_NAME=$(3) EQM_VIEW_ODB=$(strip $(4)) \
	EQM_VIEW_SPEF=$(strip $(5)) EQM_VIEW_SDC=$(strip $(6)) EQM_VIEW_OUT=$(strip $(7)) \
	EQM_VIEW_MACRO_LIBS='$(strip $(8))' \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -exit flow/scripts/write_view.tcl

$(SLICE_ABSTRACT)/eqm_slice.lef: $(SLICE_RESULTS)/6_final.gds flow/scripts/write_view.tcl \
		constraints/eqm_slice.func.sdc
	mkdir -p $(SLICE_ABSTRACT)
	$(foreach corner,slow typical fast,$(call view,lib,$(corner),eqm_slice,$(SLICE_RESULTS)/6_final.odb,\
		$(SLICE_RESULTS)/6_final.spef,constraints/eqm_slice.func.sdc,$(SLICE_ABSTRACT)/eqm_slice_$(corner).lib,\
		$(SLICE_MACRO_LIBS)) &&) true
	$(call view,lef,typical,eqm_slice,$(SLICE_RESULTS)/6_final.odb,,,$@,$(SLICE_MACRO_LIBS))

# Top

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/1_synth.odb: $(RTL) flow/eqm_top/config.mk $(SLICE_ABSTRACT)/eqm_slice.lef
	$(call orfs,eqm_top) clean_synth synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) \
		flow/scripts/top_floorplan.tcl flow/scripts/top_pins.tcl flow/scripts/top_pdn.tcl
	$(call orfs,eqm_top) clean_floorplan floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) \
		flow/scripts/top_global_place.tcl flow/scripts/top_bus_strips.tcl
	$(call orfs,eqm_top) clean_place place

top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(CTS_SCRIPTS) flow/scripts/top_trunk.tcl \
		constraints/eqm_top.func.sdc
	$(call orfs,eqm_top) clean_cts cts

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	$(call orfs,eqm_top) clean_route route

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb
	$(call orfs,eqm_top) clean_finish finish

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and
# the SDC of both modes
HANDOFF := build/handoff
TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: handoff
handoff: $(SLICE_ABSTRACT)/eqm_slice.lef $(TOP_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)/eqm_slice $(HANDOFF)/eqm_top
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/eqm_slice/eqm_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/eqm_slice/eqm_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/eqm_slice/eqm_slice.spef
	cp $(SLICE_ABSTRACT)/eqm_slice.lef $(SLICE_ABSTRACT)/eqm_slice_*.lib $(HANDOFF)/eqm_slice/
	cp constraints/eqm_slice.func.sdc constraints/eqm_slice.shift.sdc $(HANDOFF)/eqm_slice/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/eqm_top/eqm_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/eqm_top/eqm_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/eqm_top/eqm_top.spef
	cp constraints/eqm_top.func.sdc constraints/eqm_top.shift.sdc $(HANDOFF)/eqm_top/
	$(foreach corner,slow typical fast,$(call view,lib,$(corner),eqm_top,$(TOP_RESULTS)/6_final.odb,\
		$(TOP_RESULTS)/6_final.spef,constraints/eqm_top.func.sdc,$(HANDOFF)/eqm_top/eqm_top_$(corner).lib,\
		$(TOP_MACRO_LIBS) $(SLICE_ABSTRACT)/eqm_slice_$(corner).lib) &&) true
	$(call view,lef,typical,eqm_top,$(TOP_RESULTS)/6_final.odb,,,$(HANDOFF)/eqm_top/eqm_top.lef,\
		$(TOP_MACRO_LIBS) $(SLICE_ABSTRACT)/eqm_slice_typical.lib)

# Sign-off of both levels from the routed databases, then the project's own checks
.PHONY: signoff
signoff: handoff
	bash scripts/signoff.sh

# CI routes nothing, so it synthesizes the top against views of the placed slice,
# written where the routed slice's views would be
.PHONY: ci-top-synth
ci-top-synth: slice-place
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
