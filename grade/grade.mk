# Release 1.3: the 1066 MHz speed grade, clk at 937.5 ps in the at-speed modes.
# The grade is laid out afresh from release 1.2's sources: the ECO's patched copy
# (build/eco/src) is copied again to build/g1066/src, the patches in grade/ are
# applied there, and the copy's own make builds the grade in build/g1066/build.
# The clk period is set once, as clk_period_ps in the grade's sign-off
# configuration; the flow passes it to every mode's constraints as CLK_PERIOD_PS.

GRADE_CONFIG    := signoff/$(TOP)_1066.toml
GRADE_PERIOD_PS := $(shell sed -n 's/^clk_period_ps *= *"\([0-9.]*\)".*/\1/p' $(GRADE_CONFIG))
GRADE_PERIOD_NS  = $(shell python3 -c 'print($(GRADE_PERIOD_PS) / 1000)')
GRADE           := $(BUILD)/g1066
GRADE_SRC       := $(GRADE)/src
GRADE_BUILD     := $(GRADE)/build
GRADE_PNR       := $(GRADE_BUILD)/pnr_grade
GRADE_PATCHES   := $(sort $(wildcard grade/*.patch))
GRADE_SETTINGS  := flow/settings_1066.tcl

# The copy's make with the grade's build folder, period and flow settings.
# Every bench run and the power measurement take the grade's period.
GRADE_MAKE = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) PIN_DEF=$(abspath $(ECO_PNR))/final.def $(MAKE) --no-print-directory -C $(GRADE_SRC) \
  BUILD=$(abspath $(GRADE_BUILD)) SETTINGS=$(GRADE_SETTINGS) $(GRADE_FLOW_VARS) \
  WORKLOAD_ARGS="+test=workload +period_ns=$(GRADE_PERIOD_NS)" GATE_PLUSARGS="+period_ns=$(GRADE_PERIOD_NS)" \
  POWER_LIMITS=signoff/$(TOP)_1066.limits.toml HANDOFF_REFERENCE_LEF=$(abspath $(RELEASE12_LEF))

# Release 1.2's abstract, whose pins the grade's LEF must equal
RELEASE12_LEF := $(ECO_BUILD)/handoff/$(TOP).lef

$(call stamp,$(GRADE)/src.stamp,$(GRADE_PATCHES) $(GRADE_CONFIG) scripts/signoff_design.py,$(GRADE_PERIOD_PS))

.PHONY: grade-src grade-synth grade-bench
grade-src: $(GRADE_SRC)/patched

$(GRADE_SRC)/patched: $(GRADE)/src.stamp $(ECO_SRC)/patched
	@test -n "$(GRADE_PERIOD_PS)" || { echo "no clk_period_ps in $(GRADE_CONFIG)"; exit 1; }
	rm -rf $(GRADE)/src.new && mkdir -p $(GRADE)
	cp -a $(ECO_SRC) $(GRADE)/src.new && rm -f $(GRADE)/src.new/patched $(GRADE)/src.new/design.signoff.json
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE)/src.new < $$patch; done
	python3 scripts/signoff_design.py $(GRADE)/src.new --as $(GRADE_SRC) --clock clk=$(GRADE_PERIOD_NS)
	# Only files whose content changed are written, and only they get a new date,
	# so a run that reads the copy goes on and make sees what changed
	rsync -rlp --delete --checksum $(GRADE)/src.new/ $(GRADE_SRC)/ && rm -rf $(GRADE)/src.new
	touch $@

grade-synth: $(GRADE_SRC)/patched
	$(GRADE_MAKE) synth

grade-bench: $(GRADE_SRC)/patched
	$(GRADE_MAKE) bench

# The grade's flow through placement, and its placed netlist against the RTL.
# Its floorplan takes the pins of release 1.2's routed DEF (PIN_DEF).
GRADE_STAGES = $(GRADE_MAKE) -f Makefile -f $(abspath grade/stages.mk)
.PHONY: grade-place grade-equiv
grade-place: $(GRADE_SRC)/patched $(ECO_PNR)/final.def
	$(GRADE_MAKE) floorplan
	$(GRADE_STAGES) $(abspath $(GRADE_PNR))/place.odb

grade-equiv: $(GRADE_SRC)/patched
	$(GRADE_MAKE) PNR=$(abspath $(GRADE_PNR)) -o $(abspath $(GRADE_PNR))/place.odb equiv

# The grade's layout to GDS, through the copy's stages with the grade's settings
.PHONY: grade-layout
grade-layout: $(GRADE_SRC)/patched $(ECO_PNR)/final.def
	$(GRADE_MAKE) floorplan
	$(GRADE_STAGES) grade-final-layout
	$(GRADE_STAGES) -j 4 grade-final-timing
include tools/grade.mk

# The grade's signed layout: the routed database after the grade's own stages,
# finished in a folder of its own. The copy's checks run on it with PNR pointed
# there, and never rebuild it from the copy's stages.
GRADE_FINAL      := $(GRADE_BUILD)/final
GRADE_LAYOUT      = $(addprefix $(abspath $(GRADE_FINAL))/,final.odb final.def final.v final.spef final.gds)
GRADE_CHECK_MAKE  = $(GRADE_MAKE) PNR=$(abspath $(GRADE_FINAL)) $(addprefix -o ,$(GRADE_LAYOUT))
GRADE_OWN_CHECKS  = $(filter-out check-floorplan,$(OWN_CHECKS))
GRADE_JOBS       ?= 3

.PHONY: grade-check-floorplan grade-own-checks grade-picture grade-handoff
grade-check-floorplan: $(GRADE_SRC)/patched
	python3 scripts/check_floorplan.py --def $(GRADE_PNR)/place.def
	python3 scripts/check_floorplan.py --def $(GRADE_FINAL)/final.def --routed --flow $(GRADE_SRC)/flow

grade-own-checks: $(GRADE_SRC)/patched release12-lef
	status=0; $(MAKE) --no-print-directory grade-check-floorplan || status=1; \
	  $(GRADE_CHECK_MAKE) -k -j $(GRADE_JOBS) $(GRADE_OWN_CHECKS) || status=1; exit $$status

grade-picture: $(GRADE_SRC)/patched
	$(GRADE_CHECK_MAKE) picture

grade-handoff: $(GRADE_SRC)/patched release12-lef
	$(GRADE_CHECK_MAKE) handoff handoff-check

.PHONY: release12-lef
release12-lef: $(ECO_PNR)/final.gds eco-src
	$(ECO_CHECK_MAKE) $(abspath $(RELEASE12_LEF))
