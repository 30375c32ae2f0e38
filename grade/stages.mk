# Stages of the speed grade from the floorplan on. The grade's make passes this
# file to the patched copy's make beside its own Makefile, so the stages run with
# the copy's flow, settings and exports; the floorplan comes from the copy's own
# stage, and the pins from the released layout (PIN_DEF).

GRADE_PNR := $(BUILD)/pnr_grade
FINAL     := $(BUILD)/final
TIMING_MODES   := func shift capture mbist
TIMING_CORNERS := ss tt ff

# The copy's floorplan with the released pins and reset multiplexers without
# their consensus term, then the copy's grid, scan and placement stages
$(GRADE_PNR)/floorplan.odb: $(PNR)/floorplan.odb.sum flow/grade_floorplan.tcl $(PIN_DEF) $(BACKEND_DEPS)
	mkdir -p $(GRADE_PNR)
	$(call RUN_BACKEND,grade_floorplan,$(PNR)/floorplan.odb,$@)

$(GRADE_PNR)/pdn.odb: $(GRADE_PNR)/floorplan.odb.sum flow/pdn.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,pdn,$(GRADE_PNR)/floorplan.odb,$@)

$(GRADE_PNR)/scan.odb: $(GRADE_PNR)/pdn.odb.sum flow/scan_swap.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,scan_swap,$(GRADE_PNR)/pdn.odb,$@)

$(GRADE_PNR)/place.odb: $(GRADE_PNR)/scan.odb.sum flow/place.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,place,$(GRADE_PNR)/scan.odb,$@)

# Chain ends off synchronizer first stages, then setup repaired in every mode
$(GRADE_PNR)/chains.odb: $(GRADE_PNR)/place.odb.sum flow/chain_ends.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,chain_ends,$(GRADE_PNR)/place.odb,$@)

$(GRADE_PNR)/modes.odb: $(GRADE_PNR)/chains.odb.sum flow/repair_modes.tcl flow/scenes.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,repair_modes,$(GRADE_PNR)/chains.odb,$@)

$(GRADE_PNR)/cts.odb: $(GRADE_PNR)/modes.odb.sum flow/cts.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,cts,$(GRADE_PNR)/modes.odb,$@)

$(GRADE_PNR)/route.odb: $(GRADE_PNR)/cts.odb.sum flow/route.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,route,$(GRADE_PNR)/cts.odb,$@)

$(FINAL)/closed.odb: $(GRADE_PNR)/route.odb.sum flow/close_routed.tcl flow/scenes.tcl $(BACKEND_DEPS)
	mkdir -p $(FINAL)
	$(call RUN_BACKEND,close_routed,$(GRADE_PNR)/route.odb,$@)

$(FINAL)/final.odb: $(FINAL)/closed.odb.sum flow/finish.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,finish,$(FINAL)/closed.odb,$@)

$(FINAL)/final.def $(FINAL)/final.v $(FINAL)/final.spef: $(FINAL)/final.odb

$(FINAL)/final.gds: $(FINAL)/final.odb.sum
	$(MAKE) --no-print-directory PNR=$(FINAL) -o $(FINAL)/final.odb $@

# Every mode at every corner, each in a session of its own, on the finished
# layout and its extracted parasitics
TIMING_SUMMARIES := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(FINAL)/timing/$(mode)_$(corner).summary))

# Each session logs to a folder of its own, so they can run side by side
$(FINAL)/timing/%.summary: private PNR = $(FINAL)/timing/$*
$(FINAL)/timing/%.summary: $(FINAL)/final.odb.sum $(FINAL)/final.spef flow/time_mode.tcl
	mkdir -p $(FINAL)/timing
	export TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) SDC_DIR=constraints \
	  SPEF=$(FINAL)/final.spef TIMING_OUT=$(FINAL)/timing/$* THREADS=2; \
	  $(call RUN_BACKEND,time_mode,$(FINAL)/final.odb,$(FINAL)/timing/$*/time_mode.odb) > /dev/null

$(FINAL)/timing.txt: $(TIMING_SUMMARIES)
	cat $^ > $@

# The placement at the slow corner in every mode, on estimated wires, before
# the repair in every mode
$(GRADE_PNR)/place_timing/%.summary: private PNR = $(GRADE_PNR)/place_timing/$*
$(GRADE_PNR)/place_timing/%.summary: $(GRADE_PNR)/place.odb.sum flow/time_mode.tcl
	export TIMING_MODE=$* TIMING_CORNER=ss SDC_DIR=constraints SPEF= \
	  TIMING_OUT=$(GRADE_PNR)/place_timing/$* THREADS=2; \
	  $(call RUN_BACKEND,time_mode,$(GRADE_PNR)/place.odb,$(GRADE_PNR)/place_timing/$*/time_mode.odb) > /dev/null

$(GRADE_PNR)/place_timing.txt: $(foreach mode,$(TIMING_MODES),$(GRADE_PNR)/place_timing/$(mode).summary)
	cat $^ > $@

.PHONY: grade-final-layout grade-final-timing
grade-final-layout: $(FINAL)/final.gds
grade-final-timing: $(FINAL)/timing.txt $(GRADE_PNR)/place_timing.txt
