# Releases 1.4 and 1.5: the low-power revision of the 1066 MHz grade, with the
# repairs of release 1.5. It is built from release 1.3's sources as make makes
# them: the grade's copy (build/g1066/src) is copied again to build/lp/src, the
# patches in lp/, the repairs in repair/ and the synthesis and simulation
# patches in tools/ are applied there, and the copy's own make builds the
# revision in build/lp/build. The clk period is set once, as clk_period_ps
# in the revision's sign-off configuration.

LP_CONFIG    := signoff/$(TOP)_1066_lp.toml
LP_PERIOD_PS := $(shell sed -n 's/^clk_period_ps *= *"\([0-9.]*\)".*/\1/p' $(LP_CONFIG))
LP_PERIOD_NS  = $(shell python3 -c 'print($(LP_PERIOD_PS) / 1000)')
LP           := $(BUILD)/lp
LP_SRC       := $(LP)/src
LP_BUILD     := $(LP)/build
LP_PNR       := $(LP_BUILD)/pnr_lp
LP_FINAL     := $(LP_BUILD)/final
LP_PATCHES   := $(sort $(wildcard lp/*.patch)) $(sort $(wildcard repair/*.patch)) $(sort $(wildcard tools/lp_*.patch))
LP_SETTINGS  := flow/settings_lp.tcl

# The copy's make with the revision's build folder, period and flow settings
LP_MAKE = CLK_PERIOD_PS=$(LP_PERIOD_PS) PIN_DEF=$(abspath $(ECO_PNR))/final.def $(MAKE) --no-print-directory -C $(LP_SRC) \
  BUILD=$(abspath $(LP_BUILD)) SETTINGS=$(LP_SETTINGS) \
  WORKLOAD_ARGS="+test=workload +period_ns=$(LP_PERIOD_NS)" GATE_PLUSARGS="+period_ns=$(LP_PERIOD_NS)" \
  POWER_LIMITS=signoff/$(TOP)_1066_lp.limits.toml HANDOFF_REFERENCE_LEF=$(abspath $(RELEASE12_LEF))

$(call stamp,$(LP)/src.stamp,$(LP_PATCHES) $(LP_CONFIG) scripts/signoff_design.py,$(LP_PERIOD_PS))

.PHONY: lp-src lp-synth lp-bench
lp-src: $(LP_SRC)/patched

$(LP_SRC)/patched: $(LP)/src.stamp $(GRADE_SRC)/patched
	@test -n "$(LP_PERIOD_PS)" || { echo "no clk_period_ps in $(LP_CONFIG)"; exit 1; }
	rm -rf $(LP)/src.new && mkdir -p $(LP)
	cp -a $(GRADE_SRC) $(LP)/src.new && rm -f $(LP)/src.new/patched $(LP)/src.new/design.signoff.json
	for patch in $(LP_PATCHES); do patch -p1 -s -d $(LP)/src.new < $$patch; done
	python3 scripts/signoff_design.py $(LP)/src.new --as $(LP_SRC) --clock clk=$(LP_PERIOD_NS)
	# Only files whose content changed are written, and only they get a new date
	rsync -rlp --delete --checksum $(LP)/src.new/ $(LP_SRC)/ && rm -rf $(LP)/src.new
	touch $@

lp-synth: $(LP_SRC)/patched
	$(LP_MAKE) synth

lp-bench: $(LP_SRC)/patched
	$(LP_MAKE) bench

# The revision's flow through placement, and its placed netlist against the RTL.
# Its floorplan takes the pins of release 1.2's routed DEF (PIN_DEF).
LP_STAGES = $(LP_MAKE) -f Makefile -f $(abspath lp/stages.mk)
.PHONY: lp-place lp-equiv lp-layout
lp-place: $(LP_SRC)/patched $(ECO_PNR)/final.def
	$(LP_MAKE) floorplan
	$(LP_STAGES) $(abspath $(LP_PNR))/place.odb

lp-equiv: $(LP_SRC)/patched
	$(LP_MAKE) PNR=$(abspath $(LP_PNR)) -o $(abspath $(LP_PNR))/place.odb equiv

lp-layout: $(LP_SRC)/patched $(ECO_PNR)/final.def
	$(LP_MAKE) floorplan
	$(LP_STAGES) lp-final-layout
	$(LP_STAGES) -j 4 lp-final-timing

# The revision's signed layout and the copy's checks on it
LP_LAYOUT     = $(addprefix $(abspath $(LP_FINAL))/,final.odb final.def final.v final.spef final.gds)
LP_CHECK_MAKE = $(LP_MAKE) PNR=$(abspath $(LP_FINAL)) $(addprefix -o ,$(LP_LAYOUT))
LP_OWN_CHECKS = $(filter-out check-floorplan clock_report check-xprop,$(OWN_CHECKS)) lp-clock-report lp-check-xprop
LP_JOBS      ?= 3

.PHONY: lp-check-floorplan lp-own-checks lp-picture lp-handoff
lp-check-floorplan: $(LP_SRC)/patched
	python3 scripts/check_floorplan.py --def $(LP_PNR)/place.def --pending signoff/pending --open-prefix floorplan-lp-
	python3 scripts/check_floorplan.py --def $(LP_FINAL)/final.def --routed --flow $(LP_SRC)/flow

lp-own-checks: $(LP_SRC)/patched release12-lef
	status=0; $(MAKE) --no-print-directory lp-check-floorplan lp-clock-report repair-checks-unrepaired || status=1; \
	  $(LP_CHECK_MAKE) -k -j $(LP_JOBS) $(filter-out lp-clock-report lp-check-xprop,$(LP_OWN_CHECKS)) || status=1; \
	  $(MAKE) --no-print-directory lp-check-xprop || status=1; exit $$status

# The clock report over every sink, gated or not, with the clocks alone. Every
# mode holds test_mode, and the observe registers' gates take it as their
# enable, so under any mode's constraints their 640 sinks see no edge.
.PHONY: lp-clock-report
lp-clock-report: $(LP_SRC)/patched
	$(LP_CHECK_MAKE) FUNC_SDC=constraints/tree.sdc $(abspath $(LP_FINAL))/clock_report.log

lp-picture: $(LP_SRC)/patched
	$(LP_CHECK_MAKE) picture

lp-handoff: $(LP_SRC)/patched release12-lef
	$(LP_CHECK_MAKE) handoff handoff-check

include tools/lp.mk tools/lp_unit.mk tools/lp_reset.mk tools/lp_power.mk tools/repair.mk

# Timing of the placement with its gates placed, every mode at SS and FF
.PHONY: lp-place-timing
lp-place-timing: $(LP_SRC)/patched
	$(LP_STAGES) -j 4 lp-place-timing

# The four-state netlist check on the revision. Its bench (release 1.2's, as the
# lock keeps it) forces the mirrors' request registers by release 1.3's
# synthesized names, u_config_tx.request$_DFFE_PP_ and u_status_tx.request$_DFFE_PP_.
# The revision's synthesis tags the same two registers $_SDFFE_PP0P_, since their
# reset now comes from the reset multiplexer's cells. The check runs the bench
# unchanged on a copy of the routed netlist in which only the instance names
# that the bench uses and the netlist lacks are mapped, each to the one register
# with the same name before the tag (scripts/bench_names.py).
LP_XPROP_NAMES   = $(abspath $(LP_FINAL))/xprop_names
LP_XPROP_NETLIST = $(LP_XPROP_NAMES)/$(TOP).v
.PHONY: lp-check-xprop lp-bench-names-bad
$(LP_XPROP_NETLIST): $(LP_FINAL)/final.v $(LP_SRC)/patched scripts/bench_names.py
	mkdir -p $(@D)
	python3 scripts/bench_names.py --bench $(LP_SRC)/tb/xprop_gate_tb.sv --netlist $< --out $@.new | tee $(@D)/names.log
	mv $@.new $@

lp-check-xprop: $(LP_SRC)/patched $(LP_XPROP_NETLIST)
	$(LP_CHECK_MAKE) NETLIST=$(LP_XPROP_NETLIST) check-xprop

# Seen to fail: the bench with one forced name that no register of the netlist
# has before its tag
lp-bench-names-bad: $(LP_SRC)/patched
	mkdir -p $(LP_XPROP_NAMES)/bad
	sed 's/u_config_tx\.request\$$_DFFE_PP_/u_config_tx.requested$$_DFFE_PP_/g' $(LP_SRC)/tb/xprop_gate_tb.sv > $(LP_XPROP_NAMES)/bad/xprop_gate_tb.sv
	! cmp -s $(LP_SRC)/tb/xprop_gate_tb.sv $(LP_XPROP_NAMES)/bad/xprop_gate_tb.sv
	if python3 scripts/bench_names.py --bench $(LP_XPROP_NAMES)/bad/xprop_gate_tb.sv --netlist $(LP_BUILD)/synth/$(TOP).v \
	    --out $(LP_XPROP_NAMES)/bad/$(TOP).v > $(LP_XPROP_NAMES)/bad/names.log 2>&1; then \
	  echo "$@: the name map passed a bench name that no register has"; exit 1; \
	fi
	grep -F 'bench_names FAULT u_config_tx.requested$$_DFFE_PP_: 0 registers named u_config_tx.requested' $(LP_XPROP_NAMES)/bad/names.log
	@echo "$@: the name map failed on the unknown name, as it must"
