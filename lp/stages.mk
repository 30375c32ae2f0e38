# Stages of the low-power revision from the floorplan on. The revision's make
# passes this file to the patched copy's make beside its own Makefile, so the
# stages run with the copy's flow, settings and exports.

LP_PNR := $(BUILD)/pnr_lp
FINAL  := $(BUILD)/final
TIMING_MODES   := func shift capture mbist
TIMING_CORNERS := ss tt ff

# The copy's floorplan with the released pins and every gate's test enable on
# scan_en, then the copy's grid, scan and placement stages
$(LP_PNR)/floorplan.odb: $(PNR)/floorplan.odb.sum flow/lp_floorplan.tcl $(PIN_DEF) $(BACKEND_DEPS)
	mkdir -p $(LP_PNR)
	$(call RUN_BACKEND,lp_floorplan,$(PNR)/floorplan.odb,$@)

$(LP_PNR)/pdn.odb: $(LP_PNR)/floorplan.odb.sum flow/pdn.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,pdn,$(LP_PNR)/floorplan.odb,$@)

$(LP_PNR)/scan.odb: $(LP_PNR)/pdn.odb.sum flow/scan_swap.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,scan_swap,$(LP_PNR)/pdn.odb,$@)

$(LP_PNR)/place.odb: $(LP_PNR)/scan.odb.sum flow/place.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,place,$(LP_PNR)/scan.odb,$@)

# Chain ends off synchronizer first stages, gates by their registers, then
# setup repaired in every mode
$(LP_PNR)/chains.odb: $(LP_PNR)/place.odb.sum flow/chain_ends.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,chain_ends,$(LP_PNR)/place.odb,$@)

$(LP_PNR)/gates.odb: $(LP_PNR)/chains.odb.sum flow/lp_gates.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,lp_gates,$(LP_PNR)/chains.odb,$@)

$(LP_PNR)/modes.odb: $(LP_PNR)/gates.odb.sum flow/repair_modes.tcl flow/scenes.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,repair_modes,$(LP_PNR)/gates.odb,$@)

$(LP_PNR)/cts.odb: $(LP_PNR)/modes.odb.sum flow/cts.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,cts,$(LP_PNR)/modes.odb,$@)

# The tree repaired in every mode at SS and FF before routing
$(LP_PNR)/tree.odb: $(LP_PNR)/cts.odb.sum flow/lp_tree_modes.tcl flow/scenes.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,lp_tree_modes,$(LP_PNR)/cts.odb,$@)

$(LP_PNR)/route.odb: $(LP_PNR)/tree.odb.sum flow/route.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,route,$(LP_PNR)/tree.odb,$@)

$(FINAL)/closed.odb: $(LP_PNR)/route.odb.sum flow/close_routed.tcl flow/scenes.tcl $(BACKEND_DEPS)
	mkdir -p $(FINAL)
	$(call RUN_BACKEND,close_routed,$(LP_PNR)/route.odb,$@)

# Slew repaired with margin on the routed layout
$(FINAL)/limits.odb: $(FINAL)/closed.odb.sum flow/lp_limits.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,lp_limits,$(FINAL)/closed.odb,$@)

$(FINAL)/final.odb: $(FINAL)/limits.odb.sum flow/finish.tcl $(BACKEND_DEPS)
	$(call RUN_BACKEND,finish,$(FINAL)/limits.odb,$@)

$(FINAL)/final.def $(FINAL)/final.v $(FINAL)/final.spef: $(FINAL)/final.odb

$(FINAL)/final.gds: $(FINAL)/final.odb.sum
	$(MAKE) --no-print-directory PNR=$(FINAL) -o $(FINAL)/final.odb $@

# Every mode at every corner, each in a session of its own, on the finished
# layout and its extracted parasitics: all paths, then the clock-gating checks
TIMING_SESSIONS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))

$(FINAL)/timing/%.summary: private PNR = $(FINAL)/timing/$*
$(FINAL)/timing/%.summary: $(FINAL)/final.odb.sum $(FINAL)/final.spef flow/time_mode.tcl flow/lp_gate_timing.tcl
	mkdir -p $(FINAL)/timing
	export TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) SDC_DIR=constraints \
	  SPEF=$(FINAL)/final.spef THREADS=2; \
	  export TIMING_OUT=$(FINAL)/timing/$*; $(call RUN_BACKEND,time_mode,$(FINAL)/final.odb,$(FINAL)/timing/$*/time_mode.odb) > /dev/null; \
	  export TIMING_OUT=$(FINAL)/timing/gating_$*; $(call RUN_BACKEND,lp_gate_timing,$(FINAL)/final.odb,$(FINAL)/timing/$*/gate_timing.odb) > /dev/null
	cat $(FINAL)/timing/gating_$*.summary >> $@

$(FINAL)/timing.txt: $(foreach session,$(TIMING_SESSIONS),$(FINAL)/timing/$(session).summary)
	cat $^ > $@

# The placement with its gates placed, at the slow and fast corners in every
# mode, on estimated wires, before the repair in every mode
$(LP_PNR)/place_timing/%.summary: private PNR = $(LP_PNR)/place_timing/$*
$(LP_PNR)/place_timing/%.summary: $(LP_PNR)/gates.odb.sum flow/time_mode.tcl flow/lp_gate_timing.tcl
	export TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) SDC_DIR=constraints \
	  SPEF= THREADS=2; \
	  export TIMING_OUT=$(LP_PNR)/place_timing/$*; $(call RUN_BACKEND,time_mode,$(LP_PNR)/gates.odb,$(LP_PNR)/place_timing/$*/time_mode.odb) > /dev/null; \
	  export TIMING_OUT=$(LP_PNR)/place_timing/gating_$*; $(call RUN_BACKEND,lp_gate_timing,$(LP_PNR)/gates.odb,$(LP_PNR)/place_timing/$*/gate_timing.odb) > /dev/null
	cat $(LP_PNR)/place_timing/gating_$*.summary >> $@

$(LP_PNR)/place_timing.txt: $(foreach mode,$(TIMING_MODES),$(foreach corner,ss ff,$(LP_PNR)/place_timing/$(mode)_$(corner).summary))
	cat $^ > $@

.PHONY: lp-final-layout lp-final-timing lp-place-timing
lp-final-layout: $(FINAL)/final.gds
lp-final-timing: $(FINAL)/timing.txt $(LP_PNR)/place_timing.txt
lp-place-timing: $(LP_PNR)/place_timing.txt
