# Launch-off-capture test generation

DFT          := $(BUILD)/dft
DFT_BIN      := $(DFT)/atpg
DFT_SOURCES  := $(sort $(wildcard dft/src/*.cpp))
DFT_HEADERS  := $(sort $(wildcard dft/src/*.h))
DFT_CELLS    := $(DFT)/cells.txt
# Another clk interval than 1.0 ns (CLK_INTERVAL_PS, tools/capture.mk) takes a copy of the test file
DFT_TEST     := $(if $(filter 1000,$(CLK_INTERVAL_PS)),dft/ann_engine.test,$(DFT)/ann_engine_$(CLK_INTERVAL_PS).test)
DFT_NETLIST  ?= $(PNR)/final.v
DFT_THREADS  ?= 8
DFT_SEED     ?= 1
DFT_CXX      ?= g++
DFT_CXXFLAGS ?= -std=c++17 -O2 -Wall
DFT_LDLIBS   := -lz3 -lpthread
DFT_CASE     := tests/cases/loc_small
DFT_RUN       = $(DFT_BIN) $(1) --cells $(DFT_CELLS) --threads $(DFT_THREADS)

.PHONY: atpg atpg-selftest atpg-selftest-bad atpg-clock-mix atpg-clock-gate atpg-cut-chain atpg-sim check-atpg \
        check-atpg-bad

$(DFT_BIN): $(DFT_SOURCES) $(DFT_HEADERS) dft/dft.mk
	mkdir -p $(DFT)
	$(DFT_CXX) $(DFT_CXXFLAGS) -o $@ $(DFT_SOURCES) $(DFT_LDLIBS)

$(DFT)/ann_engine_%.test: dft/ann_engine.test
	mkdir -p $(DFT)
	sed 's/^clock clk 1\.0$$/clock clk '$$(python3 -c 'print($* / 1000)')'/' $< > $@.tmp
	grep -q '^clock clk [0-9.]*$$' $@.tmp && ! cmp -s $< $@.tmp
	mv $@.tmp $@

# Cell functions are the same at every corner, so the typical files serve.
$(DFT_CELLS): dft/cells.py $(call lib_set,TT) $(MACRO_LIBS)
	mkdir -p $(DFT)
	python3 dft/cells.py -o $@.tmp $(call lib_set,TT) $(addprefix --macro ,$(MACRO_LIBS))
	mv $@.tmp $@

# Search settings of the pattern set in build/dft; dft/README.rst gives those of the earlier runs.
DFT_OPTIONS  ?= --sampled-targets --expression-encoding --deterministic-faults 6144 --round-size 512 \
                --resource-limit 2000000 --fills 2

# The pattern set, its fault list and the coverage report
atpg: $(DFT)/patterns.txt

$(DFT)/patterns.txt: $(DFT_BIN) $(DFT_CELLS) $(DFT_NETLIST) $(DFT_TEST)
	@test -f $(DFT_NETLIST) || { echo "$@: no netlist $(DFT_NETLIST)"; exit 1; }
	rm -f $@
	$(call DFT_RUN,generate) --netlist $(DFT_NETLIST) --config $(DFT_TEST) --seed $(DFT_SEED) \
	  --output $(DFT) --check-encoding 200 $(DFT_OPTIONS) 2>&1 | tee $(DFT)/atpg.log
	grep -q '^Coverage curve' $(DFT)/coverage.rpt
	test -s $@

# Transition test coverage of the clk logic against the aim. The first
# "test coverage" line of the report is the transition table's.
DFT_AIM    := 85
DFT_REPORT ?= $(DFT)/coverage.rpt
check-atpg: $(DFT)/patterns.txt
	awk -v aim=$(DFT_AIM) '/^test coverage %/ && !seen { seen = 1; clk = $$4 } \
	  END { if (!seen) { print "check-atpg: no coverage line in $(DFT_REPORT)"; exit 1 } \
	        printf "transition test coverage of the clk logic %.2f%%, aim %d%%\n", clk, aim; exit !(clk >= aim) }' \
	  $(DFT_REPORT)

# Seen to fail: a copy of the report with the clk figure at 84.99%
check-atpg-bad: $(DFT)/patterns.txt
	mkdir -p $(DFT)/bad
	awk '/^test coverage %/ && !done { $$4 = "84.99"; done = 1 } { print }' $(DFT)/coverage.rpt > $(DFT)/bad/coverage.rpt
	if $(MAKE) --no-print-directory check-atpg DFT_REPORT=$(DFT)/bad/coverage.rpt; then \
	  echo "$@: the aim check passed a report below the aim"; exit 1; fi
	@echo "$@: the aim check failed on the low report, as it must"

# Hand-worked case: the unloads in its pattern file and every fault's class must match
atpg-selftest: $(DFT_BIN) $(DFT_CELLS)
	@for file in netlist.v test.cfg patterns.txt expected.txt; do \
	  test -f $(DFT_CASE)/$$file || { echo "$@: $(DFT_CASE)/$$file is missing"; exit 1; }; \
	done
	mkdir -p $(DFT)/selftest
	$(call DFT_RUN,grade) --netlist $(DFT_CASE)/netlist.v --config $(DFT_CASE)/test.cfg \
	  --patterns $(DFT_CASE)/patterns.txt --output $(DFT)/selftest | tee $(DFT)/selftest/grade.log
	grep -q '^local proof: .* 0 of them detected' $(DFT)/selftest/grade.log
	sort $(DFT_CASE)/expected.txt > $(DFT)/selftest/expected.sorted
	sort $(DFT)/selftest/faults.txt > $(DFT)/selftest/faults.sorted
	diff $(DFT)/selftest/expected.sorted $(DFT)/selftest/faults.sorted \
	  || { echo "$@: faults.txt differs from $(DFT_CASE)/expected.txt"; exit 1; }
	@echo "$@: $$(wc -l < $(DFT)/selftest/faults.sorted) faults match"

# Seen to fail: the bad copy of the case (one wrong unload bit, one wrong fault
# line) must stop the grade run, and the good case with one expected line
# changed must fail the comparison.
atpg-selftest-bad: atpg-selftest
	mkdir -p $(DFT)/selftest_bad
	if $(call DFT_RUN,grade) --netlist tests/cases/loc_small_bad/netlist.v --config tests/cases/loc_small_bad/test.cfg \
	    --patterns tests/cases/loc_small_bad/patterns.txt --output $(DFT)/selftest_bad > $(DFT)/selftest_bad/grade.log 2>&1; then \
	  echo "$@: the grade run passed the bad case"; exit 1; fi
	grep -i 'unload' $(DFT)/selftest_bad/grade.log | head -n 3
	sed 's/^b_reg\/QN str DT 4$$/b_reg\/QN str DT 1/' $(DFT_CASE)/expected.txt | sort > $(DFT)/selftest_bad/expected.sorted
	! cmp -s $(DFT)/selftest_bad/expected.sorted $(DFT)/selftest/expected.sorted
	if diff -q $(DFT)/selftest_bad/expected.sorted $(DFT)/selftest/faults.sorted > /dev/null; then \
	  echo "$@: the comparison passed a wrong fault line"; exit 1; fi
	@echo "$@: both bad inputs failed, as they must"

# Two-clock case: x_gate/Y is of the clk logic, but only a pclk capture tests it. Its
# solver test must be graded with pclk, so every test is confirmed and both of its
# transition faults are detected. The program before the fix failed here.
DFT_CLOCKS_CASE := tests/cases/loc_clocks
atpg-clock-mix: $(DFT_BIN) $(DFT_CELLS)
	mkdir -p $(DFT)/clock_mix
	$(call DFT_RUN,generate) --netlist $(DFT_CLOCKS_CASE)/netlist.v --config $(DFT_CLOCKS_CASE)/test.cfg \
	  --output $(DFT)/clock_mix --random-batches 0 $(DFT_OPTIONS) > $(DFT)/clock_mix/atpg.log 2>&1 \
	  || { cat $(DFT)/clock_mix/atpg.log; echo "$@: the run failed"; exit 1; }
	grep '^ *[0-9.]* s  deterministic' $(DFT)/clock_mix/atpg.log
	! grep -q ' [1-9][0-9]* not confirmed' $(DFT)/clock_mix/atpg.log
	test $$(grep -c '^x_gate/Y st[rf] DT ' $(DFT)/clock_mix/faults.txt) = 2
	@echo "$@: every solver test confirmed, x_gate/Y detected"

# Register clock gate case: enable_gate drives only the gate's ENA. Its faults reach the gated flops through
# the enable, so the solver must find a test for every one of them that random patterns detect, and the
# solver alone must detect seven of the eight enable transition faults and prove enable_gate/A stf
# redundant. The program before the fix called enable_gate/Y str redundant in the solver check.
DFT_GATE_CASE := tests/cases/loc_clock_gate
atpg-clock-gate: $(DFT_BIN) $(DFT_CELLS)
	mkdir -p $(DFT)/clock_gate/random $(DFT)/clock_gate/solver
	$(call DFT_RUN,generate) --netlist $(DFT_GATE_CASE)/netlist.v --config $(DFT_GATE_CASE)/test.cfg \
	  --output $(DFT)/clock_gate/random --check-encoding 200 $(DFT_OPTIONS) > $(DFT)/clock_gate/random/atpg.log 2>&1 \
	  || { cat $(DFT)/clock_gate/random/atpg.log; echo "$@: the run with the solver check failed"; exit 1; }
	grep 'solver check' $(DFT)/clock_gate/random/atpg.log
	$(call DFT_RUN,generate) --netlist $(DFT_GATE_CASE)/netlist.v --config $(DFT_GATE_CASE)/test.cfg \
	  --output $(DFT)/clock_gate/solver --random-batches 0 $(DFT_OPTIONS) > $(DFT)/clock_gate/solver/atpg.log 2>&1 \
	  || { cat $(DFT)/clock_gate/solver/atpg.log; echo "$@: the solver run failed"; exit 1; }
	! grep -q ' [1-9][0-9]* not confirmed' $(DFT)/clock_gate/solver/atpg.log
	grep -E '^(enable_gate/[ABY]|clock_gate/ENA) st[rf] ' $(DFT)/clock_gate/solver/faults.txt
	test $$(grep -cE '^(enable_gate/[ABY]|clock_gate/ENA) st[rf] DT ' $(DFT)/clock_gate/solver/faults.txt) = 7
	grep -q '^enable_gate/A stf UT-redundant ' $(DFT)/clock_gate/solver/faults.txt
	@echo "$@: solver check passed, enable faults detected by solver tests, enable_gate/A stf redundant"

# Seen to fail: the scan input of the first scan flop in the netlist is tied low in a copy, which cuts its
# chain. The run must stop on the chain check; its coverage shows what the cut costs.
DFT_CUT := $(DFT)/cut_chain
atpg-cut-chain: $(DFT_BIN) $(DFT_CELLS)
	@test -f $(DFT_NETLIST) || { echo "$@: no netlist $(DFT_NETLIST)"; exit 1; }
	mkdir -p $(DFT_CUT)
	awk '!done && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } { print }' $(DFT_NETLIST) > $(DFT_CUT)/netlist.v
	! cmp -s $(DFT_NETLIST) $(DFT_CUT)/netlist.v
	if $(call DFT_RUN,generate) --netlist $(DFT_CUT)/netlist.v --config $(DFT_TEST) --output $(DFT_CUT) \
	    --random-batches 8 --no-deterministic > $(DFT_CUT)/atpg.log 2>&1; then \
	  echo "$@: the run passed on a cut chain"; exit 1; \
	fi
	grep '^CHAIN CHECK' $(DFT_CUT)/atpg.log
	grep -E '^(test|fault) coverage' $(DFT_CUT)/coverage.rpt
	@echo "$@: the chain check failed on the cut netlist, as it must"

# Zero-delay gate-level run of a sample of build/dft/patterns.txt
DFT_SIM := $(DFT)/sim
atpg-sim: $(DFT)/patterns.txt $(DFT_BIN) $(DFT_CELLS) $(CELL_MODELS)
	mkdir -p $(DFT_SIM)
	$(call DFT_RUN,vectors) --netlist $(DFT_NETLIST) --config $(DFT_TEST) --patterns $(DFT)/patterns.txt \
	  --output $(DFT_SIM) --sample 9
	$(SIM) +incdir+$(DFT_SIM) --top pattern_sim_tb dft/tb/pattern_sim_tb.sv $(DFT_NETLIST) $(CELL_MODELS) \
	  $(MACRO_MODELS) +vectors=$(DFT_SIM)/vectors.txt 2>&1 | tee $(DFT_SIM)/sim.log
	grep -q '^PATTERN SIM PASS' $(DFT_SIM)/sim.log
