# Project checks beside sign-off: scan flush, MBIST through the TAP, SLVT share, power

POPPY   ?= poppy
NETLIST ?= $(PNR)/final.v
CHECKS  := $(BUILD)/checks

SIM_INCS := +incdir+tb +incdir+models
SIM      := $(POPPY) sim -nospecify --threads 4 $(SIM_INCS)

# Plusargs of the runs on clk (MBIST, four-state workload, RTL xcheck). A speed
# grade passes its clk period here (+period_ns). The scan flush keeps its own
# 100 MHz tester clock, the shift clock of every grade.
GATE_PLUSARGS ?=

# Kit cell models. The kit ships RVT models only, so the LVT and SLVT names are
# copies with the suffix changed and the shared primitives left out. Tap and
# fill cells come from the kit's empty models.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS   ?= $(foreach m,$(MACROS),models/$(m).v)

$(CELL_MODELS): $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v
	mkdir -p $(dir $@)
	cat $^ > $@.tmp
	for vt in L SL; do \
	  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $^ \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" >> $@.tmp; \
	done
	mv $@.tmp $@

need_netlist = test -f $(NETLIST) || { echo "$@: no netlist $(NETLIST)"; exit 1; }

.PHONY: check-scan check-mbist check-slvt check-power checks
checks: check-scan check-mbist check-slvt check-power

# Scan shift at 100 MHz through all 16 chains
check-scan: $(CELL_MODELS)
	@$(need_netlist)
	mkdir -p $(CHECKS)/scan
	flops=$$(grep -cE '^\s*SDFH\w+\s' $(NETLIST) || true); \
	test "$$flops" -gt 0 || { echo "$@: no scan flops in $(NETLIST)"; exit 1; }; \
	$(SIM) --top scan_shift_tb tb/scan_shift_tb.sv $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS) \
	  +scan_flops=$$flops 2>&1 | tee $(CHECKS)/scan/scan.log
	grep -q '^SCAN PASS' $(CHECKS)/scan/scan.log

# March C- started and read through the TAP
check-mbist: $(CELL_MODELS)
	@$(need_netlist)
	mkdir -p $(CHECKS)/mbist
	$(SIM) --top mbist_gate_tb tb/mbist_gate_tb.sv $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS) \
	  $(GATE_PLUSARGS) 2>&1 | tee $(CHECKS)/mbist/mbist.log
	grep -q '^MBIST PASS' $(CHECKS)/mbist/mbist.log

check-slvt:
	@$(need_netlist)
	python3 scripts/vt_share.py $(NETLIST)

# Power: the workload's activity comes from poppy verilate, which runs two-state like the
# sign-off's gate simulation. In poppy sim the unknown start of the mirrors' handshake flops
# reaches the search control at the first flash request through the gate models' pessimism,
# and the bench then waits out its watchdog. The random-fill shift loads every scan flop, so
# poppy sim and the bench's own dump serve there. poppy verilate records that run far slower.
POWER_DIR      := $(CHECKS)/power
POWER_SPEF     ?= $(NETLIST:.v=.spef)
POWER_CELLS    := $(POWER_DIR)/cells.v
POWER_FILES     = -v $(NETLIST) -v $(POWER_CELLS) $(addprefix -v ,$(MACRO_MODELS))
BENCH_FILES    ?= tb/ann_model.sv tb/ann_data.sv tb/ann_engine_tb.sv
WORKLOAD_ARGS  ?= +test=workload +period_ns=1
POWER_LIMITS   ?= signoff/ann_engine.limits.toml
TYPICAL_LIBS    = $(call lib_set,TT) $(foreach m,$(MACROS),$(VIEWS)/$(m).lib)
POWER_VERILATE := $(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
                  --x-initial unique --x-assign unique --build-jobs 2 -Imodels

# Clock gates carry no function in Liberty, so they get a latch and an AND
$(POWER_CELLS): $(call lib_set,TT)
	mkdir -p $(dir $@)
	yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	for cell in $$(zcat -f $^ | sed -n 's/^\s*cell\s*(\s*\(ICG\w*\)\s*).*/\1/p' | sort -u); do \
	  printf '%s\n' "module $$cell (input CLK, input ENA, input SE, output GCLK);" '  reg enable;' \
	    '  always_latch if (!CLK) enable = ENA | SE;' '  assign GCLK = CLK & enable;' 'endmodule'; \
	done >> $@.tmp
	sed -n '/^module TAPCELL/,/^endmodule/p' $(CELL_MODEL_DIR)/empty.v >> $@.tmp
	mv $@.tmp $@

check-power: $(POWER_CELLS) $(CELL_MODELS) $(foreach m,$(MACROS),$(VIEWS)/$(m).lib)
	@$(need_netlist)
	@test -z "$(POWER_SPEF)" || test -f $(POWER_SPEF) || { echo "$@: no parasitics $(POWER_SPEF) (POWER_SPEF= for placement estimates)"; exit 1; }
	rm -rf $(POWER_DIR)/workload $(POWER_DIR)/workload.* $(POWER_DIR)/shift.*
	mkdir -p $(POWER_DIR)/workload
	python3 scripts/vcd_to_saif.py $(POWER_DIR)/workload.vcd --netlist $(NETLIST) --scope ann_engine_tb.dut \
	  --recorder $(POWER_DIR)/workload/recorder.sv
	flops=$$(grep -cE '^\s*SDFH\w+\s' $(NETLIST) || true); \
	( $(POWER_VERILATE) -Mdir $(POWER_DIR)/workload/obj -o workload $(BENCH_FILES) \
	    $(POWER_DIR)/workload/recorder.sv $(POWER_FILES) > $(POWER_DIR)/workload/build.log 2>&1 \
	  && $(POWER_DIR)/workload/obj/workload $(WORKLOAD_ARGS) > $(POWER_DIR)/workload.log 2>&1 ) & workload=$$!; \
	( $(POPPY) sim -nospecify --threads 2 $(SIM_INCS) --top scan_shift_tb tb/scan_shift_tb.sv \
	    $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS) +scan_flops=$$flops +vcd=$(POWER_DIR)/shift.vcd \
	    > $(POWER_DIR)/shift.log 2>&1 ) & shift=$$!; \
	wait $$workload || { echo "$@: workload run failed, see $(POWER_DIR)/workload"; exit 1; }; \
	wait $$shift || { echo "$@: shift run failed, see $(POWER_DIR)/shift.log"; exit 1; }
	grep -q '^BENCH PASS' $(POWER_DIR)/workload.log
	python3 scripts/power_check.py --netlist $(NETLIST) --spef "$(POWER_SPEF)" --def $(NETLIST:.v=.def) \
	  --workload-log $(POWER_DIR)/workload.log --workload-vcd $(POWER_DIR)/workload.vcd \
	  --shift-log $(POWER_DIR)/shift.log --shift-vcd $(POWER_DIR)/shift.vcd \
	  --func-sdc constraints/func.sdc --shift-sdc constraints/shift.sdc \
	  --limits $(POWER_LIMITS) --libs $(TYPICAL_LIBS) \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --rc $(PLATFORM_DIR)/setRC.tcl \
	  --work $(POWER_DIR) 2>&1 | tee $(POWER_DIR)/power.log

# Four-state workload on the netlist with the mirrors' handshake flops started at 0 and at 1.
# Every control output must stay known. From an all-unknown start the gate models lose the
# mirrors' value, which xprop-unknown traces back.
XPROP_DIR := $(CHECKS)/xprop
XPROP_SIM  = $(SIM) --top xprop_gate_tb $(BENCH_FILES) tb/xprop_gate_tb.sv $(NETLIST) $(CELL_MODELS) \
             $(MACRO_MODELS) +test=workload $(GATE_PLUSARGS)

.PHONY: check-xprop xprop-unknown

check-xprop: $(CELL_MODELS)
	@$(need_netlist)
	mkdir -p $(XPROP_DIR)
	for start in 0 1; do \
	  $(XPROP_SIM) +mirror_start=$$start > $(XPROP_DIR)/mirror$$start.log 2>&1; \
	  grep -q '^XPROP PASS' $(XPROP_DIR)/mirror$$start.log \
	    || { echo "$@: unknown control output, see $(XPROP_DIR)/mirror$$start.log"; exit 1; }; \
	done

xprop-unknown: $(CELL_MODELS)
	@$(need_netlist)
	mkdir -p $(XPROP_DIR)
	-$(XPROP_SIM) +stop_on_x +vcd=$(XPROP_DIR)/unknown.vcd > $(XPROP_DIR)/unknown.log 2>&1
	at=$$(sed -n 's/^XPROP \w* unknown at \([0-9.]*\) ns/\1/p' $(XPROP_DIR)/unknown.log | head -n 1); \
	net=$$(sed -n 's/^XPROP \(\w*\) unknown at.*/\1/p' $(XPROP_DIR)/unknown.log | head -n 1); \
	test -n "$$at" || { echo "$@: no unknown control output"; exit 1; }; \
	python3 scripts/xprop_trace.py --netlist $(NETLIST) --cells $(CELL_MODELS) $(MACRO_MODELS) \
	  --vcd $(XPROP_DIR)/unknown.vcd --net $$net --at-ns $$at | tee $(XPROP_DIR)/trace.txt
