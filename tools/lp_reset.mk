# Port edges around rst_n on the revision's top, in the simulator and in Verilator

LP_RESET_TOP   := reset_edges_tb
LP_RESET_BENCH := $(abspath lp/reset_edges_tb.sv)
LP_RESET_KIT   := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
LP_RESET_SEEDS := 1 2 3 4
LP_RESET_LOGS   = $(foreach seed,$(LP_RESET_SEEDS),$(1)/sim.$(seed).log $(1)/verilator.$(seed).log)

# $(1) sources, $(2) folder of the run. Each seed draws the design's start state,
# two-state in the simulator and by Verilator's own random reset, and the bench's
# stimulus. Logs are kept whatever their verdict, and a build that fails leaves
# logs with no verdict line.
lp_reset_run = rm -rf $(2) && mkdir -p $(2) && \
  printf '%s\n' +incdir+$(1)/models $(1)/rtl/*.sv $(1)/models/*.v $(LP_RESET_BENCH) \
    "-v $(KIT_SEQ)" $(addprefix "-v ",$(LP_RESET_KIT)) > $(2)/bench.f && \
  for seed in $(LP_RESET_SEEDS); do \
    $(POPPY) sim --threads 4 -f $(2)/bench.f --top $(LP_RESET_TOP) --two-state=random:$$seed --two-state-module $(TOP) \
      +seed=$$seed +period_ns=$(LP_PERIOD_NS) > $(2)/sim.$$seed.log 2>&1 || true; \
  done && \
  { $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      --top-module $(LP_RESET_TOP) -Mdir $(2)/verilated --build-jobs 4 -I$(1)/models $(1)/rtl/*.sv $(1)/models/*.v \
      $(LP_RESET_BENCH) $(abspath $(TB_DIR)/icg_model.sv) $(addprefix -v ,$(LP_RESET_KIT)) > $(2)/verilator.build.log 2>&1 || true; } && \
  for seed in $(LP_RESET_SEEDS); do \
    $(2)/verilated/V$(LP_RESET_TOP) +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed +period_ns=$(LP_PERIOD_NS) \
      > $(2)/verilator.$$seed.log 2>&1 || true; \
  done

# The simulator's own messages may follow the verdict, so the last BENCH line is taken
lp_reset_verdict = grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1

# Every log of the folder $(1) passes
lp_reset_passed = status=0; for log in $(call LP_RESET_LOGS,$(1)); do \
    if $(call lp_reset_verdict,$$log) | grep -q PASS; then \
      echo "pass  $$log: $$(grep -h -E '^valids still' $$log)"; \
    else grep -h -m 5 -E '^MISS|[Ee]rror' $$log $(1)/verilator.build.log || true; echo "FAIL  $$log"; status=1; fi; \
  done; exit $$status

.PHONY: lp-reset-edges lp-reset-edges-mutant lp-reset-edges-grade
lp-reset-edges: $(LP_SRC)/patched $(TB_DIR)/icg_model.sv
	$(call lp_reset_run,$(abspath $(LP_SRC)),$(LP)/reset-edges)
	@$(call lp_reset_passed,$(LP)/reset-edges)

# Release 1.3's RTL meets the same edges, since the revision keeps every port
# cycle. It has no reset_mux, and the kit's logic models then go unused.
lp-reset-edges-grade: $(GRADE_SRC)/patched $(TB_DIR)/icg_model.sv
	$(call lp_reset_run,$(abspath $(GRADE_SRC)),$(LP)/reset-edges-grade)
	@$(call lp_reset_passed,$(LP)/reset-edges-grade)

# Mutant 2 of the sign-off draw on the revision's RTL: core_stage_rst_n stuck at 1
# in port_func_rst_n, so the port handshake flops leave reset an edge ahead of the
# core. The copy must differ from the revision in that line alone, and the bench
# must fail on early readies alone, with its own verdict. A failed build is no pass.
LP_RESET_MUTANT := $(LP)/reset-mutant
LP_RESET_STUCK  := assign port_func_rst_n = clk_sync_rst_n && 1'b1;
LP_RESET_MUTANT_SED = "s/^\(  assign port_func_rst_n = clk_sync_rst_n && \)core_stage_rst_n;$$/\11'b1;/"

lp-reset-edges-mutant: $(LP_SRC)/patched $(TB_DIR)/icg_model.sv
	$(call lp_mutant_copy,$(LP_RESET_MUTANT),ann_engine.sv,$(LP_RESET_MUTANT_SED),-F "$(LP_RESET_STUCK)")
	$(call lp_reset_run,$(abspath $(LP_RESET_MUTANT)/src),$(LP_RESET_MUTANT)/run)
	@status=0; for log in $(call LP_RESET_LOGS,$(LP_RESET_MUTANT)/run); do \
	  misses=$$(grep -c '^MISS' $$log || true); \
	  early=$$(grep -c -E '^MISS .* after rst_n rises: (flash_rsp_ready|query_tready) .*must be 0 before edge' $$log || true); \
	  if $(call lp_reset_verdict,$$log) | grep -q FAIL && [ $$early -gt 0 ] && [ $$early -eq $$misses ]; then \
	    echo "failed as it must, $$early early readies  $$log"; \
	  else grep -h -m 5 -E '^MISS|[Ee]rror' $$log $(LP_RESET_MUTANT)/run/verilator.build.log || true; \
	    echo "NOT FAILED ON THE READY EDGES  $$log"; status=1; fi; \
	done; exit $$status
