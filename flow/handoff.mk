# Hand-off views of both levels, from the routed databases

HANDOFF := build/handoff
HANDOFF_LOGS := build/handoff_logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_COMMIT := $(shell git describe --always --dirty 2>/dev/null)
ASAP7 := $(FLOW_HOME)/platforms/asap7
TOP_MACRO_LIBS := $(ASAP7)/lib/NLDM/fakeram7_128x64.lib $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib \
	$(ASAP7)/lib/NLDM/fakeram_256x64.lib

handoff_openroad = PLATFORM_DIR=$(ASAP7) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# One SDC copy: level, mode, corner, database, SPEF and the macro views
handoff_sdc = EQM_HANDOFF_CORNER=$(3) EQM_HANDOFF_ODB=$(4) EQM_HANDOFF_SPEF=$(5) \
	EQM_HANDOFF_SDC=constraints/$(1).$(2).sdc EQM_HANDOFF_OUT=$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc \
	EQM_HANDOFF_COMMIT='$(HANDOFF_COMMIT)' EQM_HANDOFF_LIBS="$(strip $(6))" \
	$(handoff_openroad) scripts/handoff/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1).$(2).$(3).log 2>&1

# The views follow the databases by date, and the SDCs, the scripts and the
# commit by content, as the flow's stages do
HANDOFF_INPUTS := constraints/eqm_slice.func.sdc constraints/eqm_slice.shift.sdc \
	constraints/eqm_top.func.sdc constraints/eqm_top.shift.sdc \
	scripts/handoff/handoff_sdc.tcl flow/scripts/write_view.tcl
HANDOFF_KEY := $(shell { echo '$(HANDOFF_COMMIT)'; cat $(HANDOFF_INPUTS); } | sha256sum | cut -c1-16)
SLICE_HANDOFF := $(HANDOFF_LOGS)/eqm_slice.$(HANDOFF_KEY).done
TOP_HANDOFF := $(HANDOFF_LOGS)/eqm_top.$(HANDOFF_KEY).done

.PHONY: handoff handoff-check
handoff: $(SLICE_HANDOFF) $(TOP_HANDOFF)

# Slice: the views that the top was built against, the layout, and SDC copies
# with the slice's own mean arrivals. The kit has one set of extraction rules,
# so every corner gets the same SPEF.
$(SLICE_HANDOFF): $(SLICE_ABSTRACT)/eqm_slice.lef $(SLICE_RESULTS)/6_final.gds
	rm -rf $(HANDOFF)/eqm_slice
	mkdir -p $(HANDOFF)/eqm_slice $(HANDOFF_LOGS)
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/eqm_slice/eqm_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/eqm_slice/eqm_slice.v
	cp $(SLICE_ABSTRACT)/eqm_slice.lef $(HANDOFF)/eqm_slice/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(SLICE_ABSTRACT)/eqm_slice_$$corner.lib $(HANDOFF)/eqm_slice/ || exit 1; \
	  cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/eqm_slice/eqm_slice_$$corner.spef || exit 1; \
	done
	for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_sdc,eqm_slice,$$mode,$$corner,$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.spef,\
	    $(SLICE_MACRO_LIBS)) \
	    || { echo "SDC copy failed, see $(HANDOFF_LOGS)"; exit 1; }; \
	done; done
	rm -f $(HANDOFF_LOGS)/eqm_slice.*.done
	touch $@

# Top: the merged layout, its abstract, and SDC copies timed against the
# slice's views above
$(TOP_HANDOFF): $(SLICE_HANDOFF) $(TOP_RESULTS)/6_final.gds
	rm -rf $(HANDOFF)/eqm_top
	mkdir -p $(HANDOFF)/eqm_top
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/eqm_top/eqm_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/eqm_top/eqm_top.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/eqm_top/eqm_top_$$corner.spef || exit 1; \
	done
	EQM_VIEW_KIND=lef EQM_VIEW_CORNER=typical EQM_VIEW_ODB=$(TOP_RESULTS)/6_final.odb \
	  EQM_VIEW_OUT=$(HANDOFF)/eqm_top/eqm_top.lef \
	  EQM_VIEW_MACRO_LIBS='$(TOP_MACRO_LIBS) $(HANDOFF)/eqm_slice/eqm_slice_typical.lib' \
	  $(handoff_openroad) flow/scripts/write_view.tcl > $(HANDOFF_LOGS)/eqm_top.lef.log 2>&1
	for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_sdc,eqm_top,$$mode,$$corner,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,\
	    $(TOP_MACRO_LIBS) $(HANDOFF)/eqm_slice/eqm_slice_$$corner.lib) \
	    || { echo "SDC copy failed, see $(HANDOFF_LOGS)"; exit 1; }; \
	done; done
	rm -f $(HANDOFF_LOGS)/eqm_top.*.done
	touch $@

# Both levels timed from build/handoff alone
handoff-check:
	bash scripts/handoff/check.sh $(HANDOFF) $(NUM_CORES)
