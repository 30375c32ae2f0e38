# Unit bench of the SRAM wrappers' observe register, in the simulator and in Verilator

LP_UNIT_TOP   := sram_observe_tb
LP_UNIT_BENCH := $(abspath lp/sram_observe_tb.sv)
LP_UNIT_FILES := rtl/sram_test_logic.sv rtl/sram_256x32.sv rtl/sram_256x64.sv rtl/sram_128x64_1r1w.sv \
                 models/fakeram7_256x32.v models/fakeram_256x64.v models/fakeregfile_128x64.v
LP_UNIT_LOGS   = $(addprefix $(1)/,sim.log verilator.log)

# A mutant of the revision's RTL for a must-fail run: $(1)/src holds a copy of
# the revision's rtl and models in which sed expression $(3) has changed
# rtl/$(2). The copy must differ from the revision in one line alone, and the
# new line must match grep's arguments $(4). Also used by tools/lp_reset.mk.
lp_mutant_copy = rm -rf $(1) && mkdir -p $(1)/src && \
  cp -a $(LP_SRC)/rtl $(LP_SRC)/models $(1)/src/ && \
  sed -i $(3) $(1)/src/rtl/$(2) && \
  { diff $(LP_SRC)/rtl/$(2) $(1)/src/rtl/$(2) > $(1)/mutant.diff || true; } && \
  cat $(1)/mutant.diff && \
  test "$$(grep -c '^[<>]' $(1)/mutant.diff)" = 2 && \
  grep -q $(4) $(1)/mutant.diff

# $(1) sources, $(2) folder of the run. Both logs are kept whatever their verdict,
# and a build that fails leaves a log with no verdict line.
lp_unit_run = rm -rf $(2) && mkdir -p $(2) && \
  printf '%s\n' +incdir+$(1)/models $(addprefix $(1)/,$(LP_UNIT_FILES)) $(LP_UNIT_BENCH) > $(2)/unit.f && \
  { $(POPPY) sim --threads 4 -f $(2)/unit.f --top $(LP_UNIT_TOP) > $(2)/sim.log 2>&1 || true; } && \
  { $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module $(LP_UNIT_TOP) \
      -Mdir $(2)/verilated --build-jobs 4 -I$(1)/models $(addprefix $(1)/,$(LP_UNIT_FILES)) $(LP_UNIT_BENCH) \
      > $(2)/verilator.log 2>&1 && $(2)/verilated/V$(LP_UNIT_TOP) >> $(2)/verilator.log 2>&1 || true; }

# The simulator's own messages may follow the verdict, so the last BENCH line is taken
lp_unit_verdict = grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1

.PHONY: lp-unit lp-unit-unpatched
lp-unit: $(LP_SRC)/patched
	$(call lp_unit_run,$(abspath $(LP_SRC)),$(LP)/unit)
	@status=0; for log in $(call LP_UNIT_LOGS,$(LP)/unit); do \
	  if $(call lp_unit_verdict,$$log) | grep -q PASS; then \
	    grep -E '^sram_|cycles' $$log || true; echo "pass  $$log"; \
	  else grep -m 5 -E '^MISS|[Ee]rror' $$log || true; echo "FAIL  $$log"; status=1; fi; \
	done; exit $$status

# Release 1.3's wrappers load the register at every access. The bench must fail
# there on holding alone, with its own verdict, and a failed build is no pass.
lp-unit-unpatched: $(GRADE_SRC)/patched
	$(call lp_unit_run,$(abspath $(GRADE_SRC)),$(LP)/unit-unpatched)
	@status=0; for log in $(call LP_UNIT_LOGS,$(LP)/unit-unpatched); do \
	  misses=$$(grep -c '^MISS' $$log || true); held=$$(grep -c '^MISS.*did not hold' $$log || true); \
	  if $(call lp_unit_verdict,$$log) | grep -q FAIL && [ $$held -gt 0 ] && [ $$held -eq $$misses ]; then \
	    echo "failed as it must, $$held readbacks did not hold  $$log"; \
	  else grep -m 5 -E '^MISS|[Ee]rror' $$log || true; echo "NOT FAILED ON HOLDING  $$log"; status=1; fi; \
	done; exit $$status

# Mutant 11 of the sign-off draw on the revision's RTL: the macro enable inverted
# in the observe register's test-mode load of sram_256x32. The locked testbench
# runs in functional mode only, where the load is off either way. The copy must
# differ from the revision in that line alone, and the unit bench must fail on
# test-mode loads of that wrapper, every miss in it, with its own verdict (its
# stimulus check then misses too). A failed build is no pass.
LP_UNIT_MUTANT      := $(LP)/unit-mutant
LP_UNIT_MUTANT_SED   = 's/^\(    \.observe_load (\)macro_ce && test_mode),$$/\1!macro_ce \&\& test_mode),/'
LP_UNIT_MUTANT_GREP  = -E '^> +\.observe_load \(!macro_ce && test_mode\),$$'
.PHONY: lp-unit-observe-mutant
lp-unit-observe-mutant: $(LP_SRC)/patched
	$(call lp_mutant_copy,$(LP_UNIT_MUTANT),sram_256x32.sv,$(LP_UNIT_MUTANT_SED),$(LP_UNIT_MUTANT_GREP))
	$(call lp_unit_run,$(abspath $(LP_UNIT_MUTANT)/src),$(LP_UNIT_MUTANT)/run)
	@status=0; for log in $(call LP_UNIT_LOGS,$(LP_UNIT_MUTANT)/run); do \
	  misses=$$(grep -c '^MISS' $$log || true); \
	  loads=$$(grep -c '^MISS .* sram_256x32: test mode read data .*, observe should hold' $$log || true); \
	  wrapper=$$(grep -c '^MISS ([0-9. ns]*) sram_256x32: ' $$log || true); \
	  if $(call lp_unit_verdict,$$log) | grep -q FAIL && [ $$loads -gt 0 ] && [ $$wrapper -eq $$misses ]; then \
	    echo "failed as it must, $$loads test-mode loads of sram_256x32 missed, $$misses misses all in sram_256x32  $$log"; \
	  else grep -m 5 -E '^MISS|[Ee]rror' $$log || true; echo "NOT FAILED ON THE TEST-MODE LOAD  $$log"; status=1; fi; \
	done; exit $$status
