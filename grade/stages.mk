# Stages of the speed grade after routing. The grade's make passes this file to
# the patched copy's make beside its own Makefile, so the stages run with the
# copy's flow, settings and exports; the routed database comes from the copy's
# route stage.

FINAL := $(BUILD)/final
TIMING_MODES   := func shift capture mbist
TIMING_CORNERS := ss tt ff

$(FINAL)/closed.odb: $(PNR)/route.odb.sum flow/close_routed.tcl $(BACKEND_DEPS)
	mkdir -p $(FINAL)
	$(call RUN_BACKEND,close_routed,$(PNR)/route.odb,$@)

$(FINAL)/final.odb: $(FINAL)/closed.odb.sum flow/finish.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,finish,$(FINAL)/closed.odb,$@)

$(FINAL)/final.def $(FINAL)/final.v $(FINAL)/final.spef: $(FINAL)/final.odb

$(FINAL)/final.gds: $(FINAL)/final.odb.sum
	$(MAKE) --no-print-directory PNR=$(FINAL) -o $(FINAL)/final.odb $@

# Every mode at every corner, each in a session of its own, on the finished
# layout and its extracted parasitics
TIMING_SUMMARIES := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(FINAL)/timing/$(mode)_$(corner).summary))

$(FINAL)/timing/%.summary: $(FINAL)/final.odb.sum $(FINAL)/final.spef flow/time_mode.tcl
	mkdir -p $(FINAL)/timing
	export TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) SDC_DIR=constraints \
	  SPEF=$(FINAL)/final.spef TIMING_OUT=$(FINAL)/timing/$* THREADS=2; \
	  $(call RUN_BACKEND,time_mode,$(FINAL)/final.odb,$(FINAL)/timing/$*.odb) > /dev/null

$(FINAL)/timing.txt: $(TIMING_SUMMARIES)
	cat $^ > $@

.PHONY: grade-final
grade-final: $(FINAL)/final.gds $(FINAL)/timing.txt
