# Pollino-EQM build
#
# Flow targets: slice-synth, slice-floorplan, slice-place, slice-abstract,
# top-synth, top-floorplan, top-place, ci-place (slice through placement with
# the CI checks), flow-checks (utilization and floorplan targets on both levels).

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
SCAN_SCRIPTS := flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/scripts/flow_checks.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-abstract
.PHONY: top-synth top-floorplan top-place ci-place flow-checks

# Slice

slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-abstract: $(SLICE_ABSTRACT)/eqm_slice.lef

$(SLICE_RESULTS)/1_synth.odb: $(RTL) flow/eqm_slice/config.mk
	$(call orfs,eqm_slice) clean_synth synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SCAN_SCRIPTS) \
		flow/scripts/slice_pins.tcl flow/scripts/slice_macros.tcl flow/scripts/slice_pdn.tcl
	$(call orfs,eqm_slice) clean_floorplan floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb
	$(call orfs,eqm_slice) clean_place place

# The top reads the placed slice through one Liberty view per corner, each
# written in a session of its own so the fast view keeps fast clock-to-output.
$(SLICE_ABSTRACT)/eqm_slice.lef: $(SLICE_RESULTS)/3_place.odb
	mkdir -p $(SLICE_ABSTRACT)
	$(call orfs,eqm_slice) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	cp $(SLICE_RESULTS)/eqm_slice_slow.lib $(SLICE_ABSTRACT)/
	$(call orfs,eqm_slice) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract
	cp $(SLICE_RESULTS)/eqm_slice_fast.lib $(SLICE_RESULTS)/eqm_slice.lef $(SLICE_ABSTRACT)/

# Top

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/1_synth.odb: $(RTL) flow/eqm_top/config.mk $(SLICE_ABSTRACT)/eqm_slice.lef
	$(call orfs,eqm_top) clean_synth synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(SCAN_SCRIPTS) \
		flow/scripts/top_pins.tcl flow/scripts/top_macros.tcl flow/scripts/top_pdn.tcl
	$(call orfs,eqm_top) clean_floorplan floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(call orfs,eqm_top) clean_place place

# CI: the slice through placement, then its floorplan targets

ci-place: slice-place
	openroad -no_init -exit scripts/check_floorplan.tcl -slice-only

flow-checks: slice-place top-place
	openroad -no_init -exit scripts/utilization.tcl
	openroad -no_init -exit scripts/check_floorplan.tcl
