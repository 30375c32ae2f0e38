# Project checks beside sign-off: scan flush, MBIST through the TAP, SLVT share, power

POPPY   ?= poppy
NETLIST ?= $(PNR)/final.v
CHECKS  := $(BUILD)/checks

SIM := $(POPPY) sim -nospecify --threads 4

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
	  2>&1 | tee $(CHECKS)/mbist/mbist.log
	grep -q '^MBIST PASS' $(CHECKS)/mbist/mbist.log

check-slvt:
	@$(need_netlist)
	python3 scripts/vt_share.py $(NETLIST)

# Power: the bench's workload and a random-fill shift, each dumped at the netlist's top
POWER_DIR      := $(CHECKS)/power
POWER_DEF      ?= $(NETLIST:.v=.def)
BENCH_FILES    ?= tb/ann_data.sv tb/ann_model.sv tb/ann_engine_tb.sv
WORKLOAD_ARGS  ?= +test=workload +period_ns=1
TYPICAL_LIBS    = $(call lib_set,TT) $(foreach m,$(MACROS),$(VIEWS)/$(m).lib)

$(POWER_DIR)/workload_dump.sv:
	mkdir -p $(dir $@)
	printf '%s\n' 'module workload_dump;' '  initial begin' \
	  '    $$dumpfile("$(POWER_DIR)/workload.vcd");' '    $$dumpvars(1, ann_engine_tb.dut);' \
	  '  end' 'endmodule' > $@

check-power: $(CELL_MODELS) $(POWER_DIR)/workload_dump.sv $(foreach m,$(MACROS),$(VIEWS)/$(m).lib)
	@$(need_netlist)
	@test -z "$(POWER_DEF)" || test -f $(POWER_DEF) || { echo "$@: no layout $(POWER_DEF) (POWER_DEF= for none)"; exit 1; }
	$(SIM) --top ann_engine_tb --top workload_dump $(BENCH_FILES) $(POWER_DIR)/workload_dump.sv \
	  $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS) $(WORKLOAD_ARGS) 2>&1 | tee $(POWER_DIR)/workload.log
	flops=$$(grep -cE '^\s*SDFH\w+\s' $(NETLIST) || true); \
	$(SIM) --top scan_shift_tb tb/scan_shift_tb.sv $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS) \
	  +scan_flops=$$flops +vcd=$(POWER_DIR)/shift.vcd 2>&1 | tee $(POWER_DIR)/shift.log
	python3 scripts/power_check.py --netlist $(NETLIST) --def "$(POWER_DEF)" \
	  --workload-log $(POWER_DIR)/workload.log --workload-vcd $(POWER_DIR)/workload.vcd \
	  --shift-log $(POWER_DIR)/shift.log --shift-vcd $(POWER_DIR)/shift.vcd \
	  --func-sdc constraints/func.sdc --shift-sdc constraints/shift.sdc \
	  --limits signoff/ann_engine.limits.toml --libs $(TYPICAL_LIBS) \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --rc $(PLATFORM_DIR)/setRC.tcl \
	  --work $(POWER_DIR) 2>&1 | tee $(POWER_DIR)/power.log
