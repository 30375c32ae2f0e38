# Testbench runs: poppy for development and the four-state check, Verilator as sign-off builds the bench

POPPY     ?= poppy
VERILATOR ?= verilator
comma     := ,

TB_DIR      := $(BUILD)/tb
TB_TOP      := ann_engine_tb
TB_FILES    := tb/ann_model.sv tb/ann_data.sv tb/ann_engine_tb.sv
MODEL_FILES := $(sort $(wildcard models/*.v))
MODEL_INCS  := $(sort $(wildcard models/*.vh))
TB_INCS     := $(sort $(wildcard tb/*.svh))
KIT_SEQ     := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# One name a run, commas between plusargs, as design.json lists them
TB_RUNS := test=workload test=random,seed=1 test=random,seed=2 test=bloom test=short test=dram \
           test=framing test=rst test=preset test=trst test=mbist,macro_fault_ns=40000 test=apb

.PHONY: bench bench-verilator xcheck bench-signoff

$(TB_DIR)/bench.f: $(RTL_FILES) $(MODEL_FILES) $(MODEL_INCS) $(TB_FILES)
	mkdir -p $(TB_DIR)
	printf '%s\n' +incdir+$(abspath models) $(abspath $(RTL_FILES) $(MODEL_FILES) $(TB_FILES)) "-v $(KIT_SEQ)" > $@

$(TB_DIR)/xcheck.f: $(RTL_FILES) $(MODEL_FILES) $(MODEL_INCS) tb/xcheck_tb.sv $(TB_INCS)
	mkdir -p $(TB_DIR)
	printf '%s\n' +incdir+$(abspath models) +incdir+$(abspath tb) $(abspath $(RTL_FILES) $(MODEL_FILES) tb/xcheck_tb.sv) \
	  "-v $(KIT_SEQ)" > $@

# A run's log is kept whatever its verdict. The simulator's own warnings may follow the
# bench's verdict, so the last BENCH line is taken.
TB_LOGS := $(addprefix $(TB_DIR)/run.,$(addsuffix .log,$(TB_RUNS)))

$(TB_DIR)/run.%.log: $(TB_DIR)/bench.f
	-$(POPPY) sim -f $< --top $(TB_TOP) $(addprefix +,$(subst $(comma), ,$*)) > $@ 2>&1

bench: $(TB_LOGS)
	@failed=0; for log in $^; do \
	  if grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1 | grep -q PASS; then echo "pass  $$log"; \
	  else echo "FAIL  $$log"; grep -E 'MISS' $$log | head -5; failed=1; fi; \
	done; exit $$failed

xcheck: $(TB_DIR)/xcheck.f
	$(POPPY) sim -f $< --top xcheck_tb $(GATE_PLUSARGS) > $(TB_DIR)/xcheck.log 2>&1
	tail -n 1 $(TB_DIR)/xcheck.log

# The kit's clock gate model is a UDP with timing checks, so Verilator gets a plain latch instead
$(TB_DIR)/icg_model.sv:
	mkdir -p $(TB_DIR)
	printf '%s\n' 'module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
	  '  logic enable_latch;' '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' 'endmodule' > $@

bench-verilator: $(TB_DIR)/icg_model.sv
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(TB_TOP) \
	  -Mdir $(TB_DIR)/verilated --build-jobs 4 -Imodels $(RTL_FILES) $(MODEL_FILES) $(TB_FILES) $<
	for run in $(TB_RUNS); do \
	  $(TB_DIR)/verilated/V$(TB_TOP) $$(echo +$$run | sed 's/,/ +/g') > $(TB_DIR)/verilated.$$run.log 2>&1; \
	  echo "$$run: $$(tail -n 1 $(TB_DIR)/verilated.$$run.log)"; \
	done

bench-signoff:
	signoff run signoff/ann_engine.toml --only design,bench --out $(TB_DIR)/signoff_bench
