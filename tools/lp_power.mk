# Power by unit and register bank over the search window, with each bank's
# enable duty: the revision's synthesized netlist without wires, and release
# 1.3's routed layout with its extraction. Included from lp/lp.mk.

BANKS_LIBS   = $(call lib_set,TT) $(foreach m,$(MACROS),$(VIEWS)/$(m).lib)
BANKS_MACROS = $(foreach m,$(MACROS),$(VIEWS)/$(m).lib)
BANKS_BENCH  = tb/ann_model.sv tb/ann_data.sv tb/ann_engine_tb.sv
BANKS_THREADS ?= 4

# A synthesized netlist has no clock tree. Its clock gates' nets take 28 ps, the
# mean slew at the registers' clock pins of release 1.3's routed layout at TT.
BANKS_CLOCK_SLEW_PS := 28

# The workload on a gate netlist in the simulator's compiled two-state mode, every
# net recorded, as check-power does. The netlist is copied first, so that a synthesis
# run during the measurement cannot mix two netlists. The bench and the macro models
# come from the netlist's own source copy, since the locked bench differs from the
# dev tree's. $(1) netlist, $(2) folder, $(3) source copy, $(4) clk period in ns
define banks_workload
rm -rf $(2)/obj $(2)/workload.vcd $(2)/workload.log && mkdir -p $(2)/obj
cp $(1) $(2)/netlist.v
python3 scripts/vcd_to_saif.py $(2)/workload.vcd --netlist $(2)/netlist.v --scope ann_engine_tb.dut --recorder $(2)/recorder.sv
cd $(3) && $(POWER_VERILATE) -Mdir $(2)/obj -o workload $(BANKS_BENCH) $(2)/recorder.sv \
  -v $(2)/netlist.v -v $(abspath $(POWER_CELLS)) $(addprefix -v ,$(MACRO_MODELS)) > $(2)/build.log 2>&1
cd $(3) && $(2)/obj/workload +test=workload +period_ns=$(4) > $(2)/workload.log.tmp 2>&1
grep -q '^BENCH PASS' $(2)/workload.log.tmp || { echo "$@: workload failed, see $(2)/workload.log.tmp"; exit 1; }
mv $(2)/workload.log.tmp $(2)/workload.log
endef

# $(1) folder, $(2) source copy, $(3) clk period in ps, $(4) SPEF or empty,
# $(5) limits with the macros' stated power, $(6) title, $(7) more options
define banks_report
cd $(2) && CLK_PERIOD_PS=$(3) python3 $(CURDIR)/scripts/power_banks.py --netlist $(1)/netlist.v --spef "$(4)" \
  --vcd $(1)/workload.vcd --workload-log $(1)/workload.log --sdc constraints/func.sdc --period-ps $(3) \
  --libs $(abspath $(BANKS_LIBS)) --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  --macro-limits $(5) --title "$(6)" --threads $(BANKS_THREADS) $(7) \
  --work $(1) 2>&1 | tee $(1)/banks.log
endef

# Revision: synthesized netlist, no wires (pin loads only)
LP_BANKS         := $(abspath $(LP_BUILD))/power_banks
LP_BANKS_NETLIST ?= $(abspath $(LP_BUILD))/synth/$(TOP).v

$(LP_BANKS)/workload.log: $(LP_BANKS_NETLIST) $(POWER_CELLS)
	$(call banks_workload,$(LP_BANKS_NETLIST),$(LP_BANKS),$(abspath $(LP_SRC)),$(LP_PERIOD_NS))

.PHONY: lp-power-banks
lp-power-banks: $(LP_BANKS)/workload.log $(BANKS_MACROS)
	$(call banks_report,$(LP_BANKS),$(abspath $(LP_SRC)),$(LP_PERIOD_PS),,$(CURDIR)/$(LP_CONFIG:.toml=.limits.toml),Release 1.4 synthesized netlist,\
	  --clock-slew $(BANKS_CLOCK_SLEW_PS))

# Release 1.3: the grade's routed layout with its extracted SPEF. GRADE_BANKS_LAYOUT
# may name the folder of another build of the same layout.
GRADE_BANKS        := $(abspath $(GRADE))/power_banks
GRADE_BANKS_LAYOUT ?= $(abspath $(GRADE_FINAL))

$(GRADE_BANKS)/workload.log: $(GRADE_BANKS_LAYOUT)/final.v $(POWER_CELLS)
	$(call banks_workload,$(GRADE_BANKS_LAYOUT)/final.v,$(GRADE_BANKS),$(abspath $(GRADE_SRC)),$(GRADE_PERIOD_NS))

.PHONY: grade-power-banks
grade-power-banks: $(GRADE_BANKS)/workload.log $(BANKS_MACROS)
	@test -f $(GRADE_BANKS_LAYOUT)/final.spef || { echo "$@: no parasitics $(GRADE_BANKS_LAYOUT)/final.spef"; exit 1; }
	$(call banks_report,$(GRADE_BANKS),$(abspath $(GRADE_SRC)),$(GRADE_PERIOD_PS),$(GRADE_BANKS_LAYOUT)/final.spef,$(CURDIR)/$(GRADE_CONFIG:.toml=.limits.toml),Release 1.3 routed layout)

# Release 1.3's synthesized netlist without wires: the like-for-like reference for
# the revision's synthesized netlist
GRADE_SYNTH_BANKS         := $(abspath $(GRADE))/power_banks_synth
GRADE_SYNTH_BANKS_NETLIST ?= $(abspath $(GRADE_BUILD))/synth/$(TOP).v

$(GRADE_SYNTH_BANKS)/workload.log: $(GRADE_SYNTH_BANKS_NETLIST) $(POWER_CELLS)
	$(call banks_workload,$(GRADE_SYNTH_BANKS_NETLIST),$(GRADE_SYNTH_BANKS),$(abspath $(GRADE_SRC)),$(GRADE_PERIOD_NS))

.PHONY: grade-synth-power-banks
grade-synth-power-banks: $(GRADE_SYNTH_BANKS)/workload.log $(BANKS_MACROS)
	$(call banks_report,$(GRADE_SYNTH_BANKS),$(abspath $(GRADE_SRC)),$(GRADE_PERIOD_PS),,$(CURDIR)/$(GRADE_CONFIG:.toml=.limits.toml),Release 1.3 synthesized netlist,\
	  --clock-slew $(BANKS_CLOCK_SLEW_PS))
