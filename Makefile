# Pollino-EQM build
#
# Flow: slice-synth, slice-floorplan, slice-place, slice-abstract, top-synth,
# top-floorplan, top-place; ci-place runs the slice through placement and holds it
# to the floorplan targets; flow-checks and flow-pictures cover both placed levels.
# ci runs every check of a landing (scripts/ci.sh).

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
FLOORPLAN_SCRIPTS := flow/scripts/floorplan_util.tcl flow/scripts/supply_connect.tcl \
	flow/scripts/post_floorplan.tcl flow/scripts/flow_constraints.tcl \
	flow/scripts/scan_util.tcl flow/scripts/scan_swap.tcl
PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl flow/scripts/post_place.tcl \
	flow/scripts/flow_checks.tcl flow/scripts/placed_timing.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-abstract
.PHONY: top-synth top-floorplan top-place ci-place flow-checks flow-pictures

# Slice

slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-abstract: $(SLICE_ABSTRACT)/eqm_slice.lef

$(SLICE_RESULTS)/1_synth.odb: $(RTL) flow/eqm_slice/config.mk
	$(call orfs,eqm_slice) clean_synth synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) \
		flow/scripts/slice_pins.tcl flow/scripts/slice_macros.tcl flow/scripts/slice_pdn.tcl
	$(call orfs,eqm_slice) clean_floorplan floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(call orfs,eqm_slice) clean_place place

# The top reads the placed slice through one Liberty view per corner, each
# written in a session of its own so the fast view keeps fast clock-to-output.
$(SLICE_ABSTRACT)/eqm_slice.lef: $(SLICE_RESULTS)/3_place.odb
	mkdir -p $(SLICE_ABSTRACT)
	$(call orfs,eqm_slice) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	cp $(SLICE_RESULTS)/eqm_slice_slow.lib $(SLICE_ABSTRACT)/
	$(call orfs,eqm_slice) ABSTRACT_SOURCE=3_place CORNERS=typical do-generate_abstract
	cp $(SLICE_RESULTS)/eqm_slice_typical.lib $(SLICE_ABSTRACT)/
	$(call orfs,eqm_slice) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract
	cp $(SLICE_RESULTS)/eqm_slice_fast.lib $(SLICE_RESULTS)/eqm_slice.lef $(SLICE_ABSTRACT)/

# Top

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/1_synth.odb: $(RTL) flow/eqm_top/config.mk $(SLICE_ABSTRACT)/eqm_slice.lef
	$(call orfs,eqm_top) clean_synth synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) \
		flow/scripts/top_floorplan.tcl flow/scripts/top_pins.tcl flow/scripts/top_pdn.tcl
	$(call orfs,eqm_top) clean_floorplan floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(call orfs,eqm_top) clean_place place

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
