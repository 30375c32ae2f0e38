# ann_engine implementation flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

TOP        := ann_engine
THREADS    := 8
CAND_DEPTH ?=

BUILD := build
SYN   := $(BUILD)/synth
PNR   := $(BUILD)/pnr
VIEWS := $(BUILD)/views

# Kit
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VTS          := R L SL
lib_set       = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
MACROS       := fakeram7_256x32 fakeregfile_128x64 fakeram_256x64

export TOP THREADS CAND_DEPTH PLATFORM_DIR
export SLOW_LIBS  := $(call lib_set,SS)
export MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS  := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
# The full adder's pins draw V1 cuts closer corner to corner than the kit's
# deck allows (V1.S.2), which the router's rules do not see, so it is barred.
export DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7*
export SYNTH_LEAK_PRICE ?= 0.04

# Sources
export RTL_FILES := $(sort $(wildcard rtl/*.sv))
export FUNC_SDC  := $(firstword $(wildcard constraints/func.sdc) $(SYN)/scratch_func.sdc)
export EXTRA_SDC ?=
export SETTINGS  := flow/settings.tcl
export SIGNOFF_SDC_DIR ?= /opt/signoff
export SYNTH_DIR := $(SYN)
export PNR_DIR   := $(PNR)

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/backend.mk
include tools/bench.mk
include tools/checks.mk
include tools/capture.mk
include dft/dft.mk

# Content stamps: each stage reruns when the content of its inputs changes,
# not their dates. A stamp file is rewritten only when its hash moves.
stamp = $(shell mkdir -p $(dir $(1)); \
  { for f in $(2); do echo "$$f"; cat "$$f" 2>/dev/null || echo missing; done; echo '$(3)'; } \
  | sha1sum | cut -d' ' -f1 > $(1).new; cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1))
keep_sum = sha1sum < $(1) > $(1).sum.new; cmp -s $(1).sum.new $(1).sum && rm -f $(1).sum.new || mv $(1).sum.new $(1).sum

SDC_FILES := $(sort $(wildcard constraints/*.sdc)) $(FUNC_SDC) $(EXTRA_SDC)

$(call stamp,$(SYN)/inputs.stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(CAND_DEPTH) $(THREADS) $(SYNTH_LEAK_PRICE) $(DONT_USE))
$(call stamp,$(PNR)/floorplan.stamp,flow/floorplan.tcl flow/common.tcl $(SETTINGS) $(SDC_FILES) tools/tools.mk,$(THREADS))
$(call stamp,$(PNR)/pdn.stamp,flow/pdn.tcl flow/common.tcl $(SETTINGS) tools/tools.mk,$(THREADS))
$(call stamp,$(PNR)/scan.stamp,flow/scan_swap.tcl flow/common.tcl $(SETTINGS) tools/tools.mk,$(THREADS))
$(call stamp,$(PNR)/place.stamp,flow/place.tcl flow/common.tcl $(SETTINGS) $(SDC_FILES) tools/tools.mk,$(THREADS))

include eco/eco.mk
include tools/eco.mk
include tools/eco_unit.mk
# The speed grade; the patched copies that it builds in leave it out
-include grade/grade.mk
-include lp/lp.mk

.PHONY: all synth floorplan pdn scan place views place-picture clean check-floorplan ci
all: place views

synth: $(SYN)/$(TOP).v.sum
floorplan: $(PNR)/floorplan.odb.sum
pdn: $(PNR)/pdn.odb.sum
scan: $(PNR)/scan.odb.sum
place: $(PNR)/place.odb.sum
views: $(foreach m,$(MACROS),$(VIEWS)/$(m).lib)

$(SYN)/$(TOP).v: $(SYN)/inputs.stamp
	$(RUN_SYNTH) 2>&1 | tee $(SYN)/synth.log

$(PNR)/floorplan.odb: $(PNR)/floorplan.stamp $(SYN)/$(TOP).v.sum
	$(call RUN_PNR,floorplan,$(SYN)/$(TOP).v,$@)

$(PNR)/pdn.odb: $(PNR)/pdn.stamp $(PNR)/floorplan.odb.sum
	$(call RUN_PNR,pdn,$(PNR)/floorplan.odb,$@)

$(PNR)/scan.odb: $(PNR)/scan.stamp $(PNR)/pdn.odb.sum
	$(call RUN_PNR,scan_swap,$(PNR)/pdn.odb,$@)

$(PNR)/place.odb: $(PNR)/place.stamp $(PNR)/scan.odb.sum
	$(call RUN_PNR,place,$(PNR)/scan.odb,$@)

%.sum: %
	$(call keep_sum,$<)

# Macro Liberty without power tables, so sign-off counts each macro at its stated figure
$(VIEWS)/%.lib: $(LIB_DIR)/%.lib Makefile
	mkdir -p $(VIEWS)
	awk 'skip { depth += gsub(/{/, "{") - gsub(/}/, "}"); if (depth <= 0) skip = 0; next } \
	     /^[ \t]*(internal_power|leakage_power)[ \t]*\(/ { skip = 1; depth = gsub(/{/, "{") - gsub(/}/, "}"); if (depth <= 0) skip = 0; next } \
	     /^[ \t]*cell_leakage_power[ \t]*:/ { next } \
	     { print }' $< > $@

# Placement picture
place-picture: $(PNR)/place.png
$(PNR)/place.png: $(PNR)/place.odb.sum flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl 2>&1 | tee $(PNR)/picture.log

# Floorplan and scan targets held on the placed design
check-floorplan: $(PNR)/place.odb.sum
	python3 scripts/check_floorplan.py --def $(PNR)/place.def

# Whole sign-off from a clean checkout. The release 1.1 layout and the release
# 1.2 ECO on it are rebuilt and must match their recorded sums. The 1066 MHz
# grade is laid out, signed off with the release bars, and its own checks run
# beside that sign-off, three at a time, every one even when another fails. The
# sign-offs of release 1.1 and of the ECO run again only if a file they judge
# changed since their recorded pass (runs/signoff_inputs.txt). Only SIGNOFF PASS
# of every run made and a pass of every own check pass the target.
OWN_CHECKS := check-atpg check-power check-floorplan check-scan check-mbist check-slvt xcheck check-xprop clock_report \
              atpg-selftest atpg-clock-mix atpg-clock-gate atpg-sim check-capture capture-margin handoff-check

SIGNOFF_LOGS   := $(BUILD)/signoff_logs
RELEASE_SUMS   := runs/release_sums.txt
SIGNOFF_INPUTS := runs/signoff_inputs.txt

# $(1) configuration name, $(2) options: runs it unless its inputs match the record
signoff_if_changed = \
  recorded=$$(awk '$$2 == "signoff/$(1).toml" { print $$1 }' $(SIGNOFF_INPUTS)); \
  current=$$(python3 scripts/signoff_inputs.py signoff/$(1).toml | cut -d' ' -f1); \
  if [ -n "$$recorded" ] && [ "$$recorded" = "$$current" ]; then \
    echo "$(1): every input as at its recorded pass ($$current), sign-off not run again" | tee $(SIGNOFF_LOGS)/$(1).log; \
  else \
    echo "$(1): inputs $$current, recorded $${recorded:-none}: sign-off runs again"; \
    signoff run signoff/$(1).toml -j 8 $(2) --out $(BUILD)/signoff/$(1) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; \
    tail -n 1 $(SIGNOFF_LOGS)/$(1).log | grep -q '^SIGNOFF PASS' || status=1; \
  fi

# $(1) layout sums: each equals its line in the record
check_sums = for sum in $(1); do \
	  recorded=$$(awk -v file=$$sum '$$2 == file { print $$1 }' $(RELEASE_SUMS)); \
	  current=$$(cut -d' ' -f1 $$sum); \
	  test "$$recorded" = "$$current" || { echo "$$sum: $$current, recorded $${recorded:-none}"; exit 1; }; \
	  echo "$$sum: $$current as recorded"; \
	done

.PHONY: signoff own-checks release-sums grade-sum
release-sums: final $(ECO_PNR)/final.gds
	@$(call check_sums,$(PNR)/final.odb.sum $(ECO_PNR)/final.odb.sum)

grade-sum: grade-layout
	@$(call check_sums,$(GRADE_FINAL)/final.odb.sum)

# Release 1.5 with the release bars and its own checks beside it; the earlier
# releases' sign-offs run again only where an input changed
signoff: release-sums grade-sum views lp-layout eco-src
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	  { make --no-print-directory lp-own-checks lp-picture > $(SIGNOFF_LOGS)/own_checks.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/own_checks.status; } & \
	  signoff run $(LP_CONFIG) -j 8 --release --out $(BUILD)/signoff/$(TOP)_1066_lp 2>&1 | tee $(SIGNOFF_LOGS)/release_1_5.log; \
	  tail -n 1 $(SIGNOFF_LOGS)/release_1_5.log | grep -q '^SIGNOFF PASS' || status=1; \
	  $(call signoff_if_changed,$(TOP)_1066,--release); \
	  $(call signoff_if_changed,$(TOP),--record); \
	  $(call signoff_if_changed,$(TOP)_eco,--release); \
	  wait; grep -E '^(make|FAIL|pass|fail|[a-z-]+:)' $(SIGNOFF_LOGS)/own_checks.log | tail -n 40; \
	  test "$$(cat $(SIGNOFF_LOGS)/own_checks.status)" = 0 || { echo "own checks failed, see $(SIGNOFF_LOGS)/own_checks.log"; status=1; }; \
	  exit $$status

own-checks: $(OWN_CHECKS)

# Landing checks, as CI runs them
ci:
	scripts/ci_checks.sh

clean:
	rm -rf $(SYN)/$(TOP).v* $(PNR) $(VIEWS)
