# Stages of the speed grade from placement on. The grade's make passes this file
# to the patched copy's make beside its own Makefile, so the stages run with the
# copy's flow, settings and exports; the placed database comes from the copy's
# place stage.

GRADE_PNR := $(BUILD)/pnr_grade
FINAL     := $(BUILD)/final
TIMING_MODES   := func shift capture mbist
TIMING_CORNERS := ss tt ff

# The copy's placement, repaired in every mode, then its clock tree and routing
$(GRADE_PNR)/place.odb: $(PNR)/place.odb.sum flow/repair_modes.tcl flow/scenes.tcl $(BACKEND_DEPS)
	mkdir -p $(GRADE_PNR)
	$(call RUN_BACKEND,repair_modes,$(PNR)/place.odb,$@)

$(GRADE_PNR)/cts.odb: $(GRADE_PNR)/place.odb.sum flow/cts.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,cts,$(GRADE_PNR)/place.odb,$@)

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

# The copy's placement at the slow corner in every mode, on estimated wires,
# before the repair in every mode
$(PNR)/place_timing/%.summary: private PNR = $(BUILD)/pnr/place_timing/$*
$(PNR)/place_timing/%.summary: $(PNR)/place.odb.sum flow/time_mode.tcl
	export TIMING_MODE=$* TIMING_CORNER=ss SDC_DIR=constraints SPEF= \
	  TIMING_OUT=$(BUILD)/pnr/place_timing/$* THREADS=2; \
	  $(call RUN_BACKEND,time_mode,$(BUILD)/pnr/place.odb,$(BUILD)/pnr/place_timing/$*/time_mode.odb) > /dev/null

$(PNR)/place_timing.txt: $(foreach mode,$(TIMING_MODES),$(PNR)/place_timing/$(mode).summary)
	cat $^ > $@

.PHONY: grade-final-layout grade-final-timing
grade-final-layout: $(FINAL)/final.gds
grade-final-timing: $(FINAL)/timing.txt $(PNR)/place_timing.txt
