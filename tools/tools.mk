# Tool commands of the flow

GATESYN := gatesyn
LAYPNR  := laypnr
EQCHECK := eqcheck

RUN_SYNTH = mkdir -p $(SYN) && $(GATESYN) tools/synth.tcl

# $(1) stage script, $(2) input netlist or database, $(3) output database
RUN_PNR = mkdir -p $(PNR) && STAGE=$(1) STAGE_IN=$(2) STAGE_OUT=$(3) \
  $(LAYPNR) -exit flow/$(1).tcl 2>&1 | tee $(PNR)/$(1).log

# Equivalence of the placed netlist against the RTL, with scan held off
EQ_DIR := $(realpath $(BUILD))/equiv
EQ_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

.PHONY: equiv
equiv: $(PNR)/place.odb.sum
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  $(if $(CAND_DEPTH),-G CAND_DEPTH=$(CAND_DEPTH)) --findings $(EQ_DIR)/in/findings.txt \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	awk -f tools/drop_port.awk -v port=scan_out $(PNR)/place.v > $(EQ_DIR)/in/net.v
	cp -r $(SYN)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach l,$(EQ_LIBS),'$(realpath $(l))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, pclk, tck]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

comma := ,

# Every tool that the flow, the bench and the checks call
.PHONY: check-tools
check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) poppy verilator openroad sta strm2gds signoff python3; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools found"
