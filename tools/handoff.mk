# Hand-off views for chip integration, and their read-back
# Included from backend.mk, after the layout rules whose databases it takes.

STA ?= sta

# HANDOFF_PNR is the layout that the views are taken from, the release layout
# by default (an ECO layout, for example, with HANDOFF_PNR=build/eco/build/pnr).
HANDOFF         := $(BUILD)/handoff
HANDOFF_PNR     ?= $(PNR)
HANDOFF_THREADS ?= 4
HANDOFF_MODES   := func shift capture mbist
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODELS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_VIEWS   := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _pg.v .spef .stil \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).sdf)) $(HANDOFF_MODELS)
HANDOFF_LAYOUT  := $(HANDOFF_PNR)/final.odb.sum

export TT_LIBS := $(call lib_set,TT)

# The models time the block as sign-off does. By default laypnr times the
# inputs of a gate that carry one signal as switching together, which made the
# models up to 15 ps more pessimistic than sign-off's timer at SS.
export MODEL_TOOL_SETUP := set_joint_inputs 0

# $(1) step and its settings, $(2) log name
RUN_HANDOFF = mkdir -p $(HANDOFF)/work && HANDOFF_DIR=$(HANDOFF) THREADS=$(HANDOFF_THREADS) \
  STAGE_IN=$(HANDOFF_PNR)/final.odb SPEF=$(HANDOFF_PNR)/final.spef HANDOFF_STEP=$(1) \
  $(LAYPNR) -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF)/work/$(2).log

.PHONY: handoff handoff-check handoff-check-bad handoff-sdc-check-bad handoff-lef-pins-bad
handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/$(TOP).gds: $(HANDOFF_PNR)/final.gds
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/$(TOP).spef: $(HANDOFF_LAYOUT)
	mkdir -p $(HANDOFF) && cp $(HANDOFF_PNR)/final.spef $@

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v &: $(HANDOFF_LAYOUT) flow/handoff.tcl
	$(call RUN_HANDOFF,views,views)

$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_LAYOUT) flow/handoff.tcl $(wildcard constraints/*.sdc)
	$(call RUN_HANDOFF,sdc HANDOFF_MODE=$*,sdc_$*)

# One model a mode and corner, each in a session of its own
define handoff_model_rule
$(HANDOFF)/$(TOP)_$(1)_%.lib: $(HANDOFF)/$(TOP)_$(1).sdc $(HANDOFF_LAYOUT) flow/handoff.tcl tools/handoff.mk
	$$(call RUN_HANDOFF,model HANDOFF_MODE=$(1) HANDOFF_CORNER=$$*,model_$(1)_$$*)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_model_rule,$(mode))))

# Read-back: the GDS as sign-off judged it, the abstract against the layout in
# openroad, and each model in a wrapper timed in OpenSTA against the netlist
# with its SPEF, one session a mode and corner. The OpenSTA sessions take
# HANDOFF_CHECK_THREADS each, so make -j 8 keeps to eight threads.
HANDOFF_CHECK         := $(HANDOFF)/check
HANDOFF_CHECK_THREADS ?= 1
HANDOFF_SUMMARIES     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/summary_$(mode)_$(corner).txt))
READBACK = mkdir -p $(HANDOFF_CHECK) && HANDOFF_DIR=$(HANDOFF) THREADS=$(HANDOFF_CHECK_THREADS)

$(HANDOFF_CHECK)/lef.log: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF_LAYOUT) flow/handoff_readback.tcl
	$(READBACK) READBACK_STEP=lef LAYOUT_DEF=$(HANDOFF_PNR)/final.def \
	  $(OPENROAD) -exit -no_splash flow/handoff_readback.tcl 2>&1 | tee $@.new
	mv $@.new $@

define handoff_check_rule
$(HANDOFF_CHECK)/flat_$(1)_%.txt: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v $(HANDOFF)/$(TOP).spef \
    $(HANDOFF)/$(TOP)_$(1).sdc flow/handoff_readback.tcl
	$$(READBACK) READBACK_STEP=flat MODE=$(1) CORNER=$$* \
	  $$(STA) -no_splash -exit flow/handoff_readback.tcl 2>&1 | tee $(HANDOFF_CHECK)/flat_$(1)_$$*.log

$(HANDOFF_CHECK)/summary_$(1)_%.txt: $(HANDOFF_CHECK)/flat_$(1)_%.txt $(HANDOFF)/$(TOP)_$(1)_%.lib
	$$(READBACK) READBACK_STEP=model MODE=$(1) CORNER=$$* \
	  $$(STA) -no_splash -exit flow/handoff_readback.tcl 2>&1 | tee $(HANDOFF_CHECK)/model_$(1)_$$*.log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_check_rule,$(mode))))

# Each mode's SDC as handed off, read strictly at each corner in a session of
# its own, where a warning fails as an error does. The clk period must be the
# mode file's own, or CLK_PERIOD_PS from the environment outside shift.
HANDOFF_SDC_READS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/sdc_$(mode)_$(corner).log))
handoff_clk_period = $(or $(if $(filter shift,$(1)),,$(CLK_PERIOD_PS)),$(shell sed -n 's/^set clk_period *//p' constraints/$(1).sdc))

define handoff_sdc_rule
$(HANDOFF_CHECK)/sdc_$(1)_%.log: $(HANDOFF)/$(TOP)_$(1).sdc $(HANDOFF)/$(TOP).v flow/handoff_readback.tcl
	$$(READBACK) READBACK_STEP=sdc MODE=$(1) CORNER=$$* CLK_PERIOD=$(call handoff_clk_period,$(1)) \
	  $$(STA) -no_splash -exit flow/handoff_readback.tcl 2>&1 | tee $$@.new
	mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

# Pins against a reference abstract, such as the release whose footprint a
# new layout keeps. Empty by default, which leaves the comparison out.
HANDOFF_REFERENCE_LEF ?=
HANDOFF_PIN_CHECK     := $(if $(HANDOFF_REFERENCE_LEF),$(HANDOFF_CHECK)/lef_pins.log)

$(HANDOFF_CHECK)/lef_pins.log: $(HANDOFF)/$(TOP).lef $(HANDOFF_REFERENCE_LEF) scripts/lef_pins.py
	mkdir -p $(HANDOFF_CHECK)
	python3 scripts/lef_pins.py --reference $(HANDOFF_REFERENCE_LEF) $(HANDOFF)/$(TOP).lef | tee $@.new
	mv $@.new $@

handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_CHECK)/lef.log $(HANDOFF_SDC_READS) $(HANDOFF_PIN_CHECK) $(HANDOFF_SUMMARIES)
	cmp $(HANDOFF_PNR)/final.gds $(HANDOFF)/$(TOP).gds
	@grep -h '^readback: .* reads at ' $(HANDOFF_SDC_READS)
	@$(if $(HANDOFF_PIN_CHECK),grep -h '^LEF PINS' $(HANDOFF_PIN_CHECK),echo "handoff-check: no reference LEF, pins not compared")
	@printf '%-8s %-6s %5s %6s %4s %7s  %s\n' mode corner ports arcs caps 'worst' 'worst arc, worst capacitance (fF)'
	@cat $(HANDOFF_SUMMARIES)

# Seen to fail: the func model at SS with one setup arc moved by 20 ps, and
# with one hold arc taken out. Passes only when the read-back fails on each.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
handoff-check-bad: $(HANDOFF_CHECK)/flat_func_ss.txt $(HANDOFF)/$(TOP)_func_ss.lib
	mkdir -p $(HANDOFF_BAD)
	for fault in shift remove; do \
	  READBACK_STEP=plant PLANT=$$fault MODEL_LIB=$(HANDOFF)/$(TOP)_func_ss.lib PLANTED=$(HANDOFF_BAD)/$(TOP)_func_ss_$$fault.lib \
	    HANDOFF_DIR=$(HANDOFF) $(STA) -no_splash -exit flow/handoff_readback.tcl; \
	  if $(READBACK) READBACK_STEP=model MODE=func CORNER=ss LABEL=bad_$$fault MODEL_LIB=$(HANDOFF_BAD)/$(TOP)_func_ss_$$fault.lib \
	      $(STA) -no_splash -exit flow/handoff_readback.tcl > $(HANDOFF_BAD)/$$fault.log 2>&1; then \
	    echo "$@: the read-back passed the model with the $$fault fault"; exit 1; \
	  fi; \
	done
	grep -E '^flash_rsp_data\[0\] setup (rise|fall) from clk rise: model' $(HANDOFF_BAD)/shift.log
	grep -E '^code_req_ready hold (rise|fall) from clk rise: no arc in the model' $(HANDOFF_BAD)/remove.log
	@echo "$@: the read-back failed on the moved arc and on the missing arc, as it must"

# Seen to fail: the func SDC with its drivers naming the SS library again,
# read at TT
handoff-sdc-check-bad: $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP).v
	mkdir -p $(HANDOFF_BAD)
	library=$$(zcat -f $(foreach lib,$(SLOW_LIBS),$(if $(findstring _INVBUF_RVT_SS_,$(lib)),$(lib))) | sed -n 's/^library *( *\([^ )]*\) *).*/\1/p' | head -n 1); \
	  test -n "$$library"; \
	  sed "s/^set_driving_cell /&-library $$library /" $< > $(HANDOFF_BAD)/$(TOP)_func_ss_library.sdc
	if $(READBACK) READBACK_STEP=sdc MODE=func CORNER=tt CLK_PERIOD=$(call handoff_clk_period,func) \
	    SDC_FILE=$(HANDOFF_BAD)/$(TOP)_func_ss_library.sdc $(STA) -no_splash -exit flow/handoff_readback.tcl \
	    > $(HANDOFF_BAD)/sdc_library.log 2>&1; then \
	  echo "$@: the read at TT passed drivers that name the SS library"; exit 1; \
	fi
	grep -E "^(read stopped: )?Error.* library '[^']*_SS_[^']*' not found" $(HANDOFF_BAD)/sdc_library.log
	@echo "$@: the SDC read failed on the SS library, as it must"

# Seen to fail: the abstract against a copy of itself with apb_paddr[0] moved
# by four tracks
handoff-lef-pins-bad: $(HANDOFF)/$(TOP).lef scripts/lef_pins.py
	mkdir -p $(HANDOFF_BAD)
	awk '/^  PIN apb_paddr\[0\]$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 0.864; $$4 += 0.864; pin = 0} {print}' \
	  $< > $(HANDOFF_BAD)/$(TOP)_moved.lef
	! cmp -s $< $(HANDOFF_BAD)/$(TOP)_moved.lef
	if python3 scripts/lef_pins.py --reference $< $(HANDOFF_BAD)/$(TOP)_moved.lef > $(HANDOFF_BAD)/lef_pins.log; then \
	  echo "$@: the comparison passed a moved pin"; exit 1; \
	fi
	grep 'FAULT pin apb_paddr\[0\]: .* reference only M5' $(HANDOFF_BAD)/lef_pins.log
	@echo "$@: the pin comparison failed on the moved pin, as it must"
