# Timed capture simulation and test pattern views
# Included from the Makefile after checks.mk and backend.mk, whose NETLIST,
# CELL_MODELS, MACRO_MODELS, SIM_INCS, HANDOFF, LAYPNR and corner libraries it uses.

# clk launch to capture interval (ps). A speed grade's make has its clk period
# in the environment (CLK_PERIOD_PS), and the interval is that period cut to
# the whole picosecond. Without it the interval is 1.0 ns.
CLK_INTERVAL_PS ?= $(if $(CLK_PERIOD_PS),$(shell python3 -c 'import math; print(math.floor($(CLK_PERIOD_PS)))'),1000)
CLK_INTERVAL_PS := $(CLK_INTERVAL_PS)

CAPTURE_PATTERNS ?= $(BUILD)/dft/patterns.txt
CAPTURE_CHAINS   ?= $(BUILD)/dft/chains.txt
CAPTURE_TEST     ?= $(if $(filter 1000,$(CLK_INTERVAL_PS)),dft/ann_engine.test,$(BUILD)/dft/ann_engine_$(CLK_INTERVAL_PS).test)
CAPTURE          := $(CHECKS)/capture
CAPTURE_VECTORS  := $(CAPTURE)/vectors
MARGIN_VECTORS   := $(CAPTURE)/margin_vectors
STIL_VIEW        := $(HANDOFF)/$(TOP).stil
SDF_CORNERS      := ss tt ff
SDF_VIEWS        := $(foreach corner,$(SDF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).sdf)

# At most four threads. The SDF sessions take four, and each simulation takes
# one, since more did not shorten a run.
CAPTURE_THREADS := 4

# The SDF is written with the timer setting of the timing models, so each arc
# is timed input by input as sign-off's timer does. Without
# -compute_unused_arcs the timer writes 0 for the arcs that it leaves out
# (the set and reset arcs of the TAP flops and arcs from tie cells).
export SDF_TOOL_SETUP    := $(MODEL_TOOL_SETUP)
export SDF_WRITE_OPTIONS := -compute_unused_arcs

# Sample of the flush, four clk and two pclk patterns spread over the set. The
# margin sweep takes clk patterns alone.
CAPTURE_SAMPLE := --clk 4 --pclk 2
MARGIN_SAMPLE  := --clk 4 --pclk 0

# $(1) vector folder
CAPTURE_SIM = $(POPPY) sim --threads 1 $(SIM_INCS) +incdir+$(1) --top capture_gate_tb tb/capture_gate_tb.sv \
  $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS)
# $(1) min or max, $(2) corner. A timing check that fails drives its flop to X.
# -sdf_port_wires applies the wires from the drivers to the output ports too,
# which the simulator leaves out by default (218 of 222,465).
CAPTURE_SDF_OPTIONS := -sdf_port_wires -tchk_xgen
CAPTURE_SDF = -sdf $(1):capture_gate_tb.dut=$(HANDOFF)/$(TOP)_$(2).sdf $(CAPTURE_SDF_OPTIONS)

.PHONY: sdf sdf-check-bad stil stil-check stil-check-bad check-capture check-capture-bad capture-margin \
        capture-negative-limit capture-negative-limit-bad

# SDF at each corner, one session a corner
sdf: $(HANDOFF)/work/sdf_corners.log

$(HANDOFF)/$(TOP)_%.sdf: $(PNR)/final.odb.sum flow/sdf.tcl tools/capture.mk
	mkdir -p $(HANDOFF)/work
	THREADS=$(CAPTURE_THREADS) STAGE_IN=$(PNR)/final.odb SPEF=$(PNR)/final.spef SDF_CORNER=$* SDF_OUT=$@ \
	  $(LAYPNR) -exit flow/sdf.tcl 2>&1 | tee $(HANDOFF)/work/sdf_$*.log
	test -s $@

$(HANDOFF)/work/sdf_corners.log: $(SDF_VIEWS) scripts/sdf_corners.py
	python3 scripts/sdf_corners.py --slow $(HANDOFF)/$(TOP)_ss.sdf --typical $(HANDOFF)/$(TOP)_tt.sdf \
	  --fast $(HANDOFF)/$(TOP)_ff.sdf | tee $@.new
	mv $@.new $@

# Seen to fail: the SS and FF files given the wrong way round
sdf-check-bad: $(SDF_VIEWS)
	mkdir -p $(HANDOFF)/work
	if python3 scripts/sdf_corners.py --slow $(HANDOFF)/$(TOP)_ff.sdf --fast $(HANDOFF)/$(TOP)_ss.sdf \
	    > $(HANDOFF)/work/sdf_corners_bad.log; then \
	  echo "$@: the corner check passed swapped files"; exit 1; \
	fi
	grep 'FAULT .* cell arcs not slower at the slower corner' $(HANDOFF)/work/sdf_corners_bad.log
	@echo "$@: the corner check failed on swapped files, as it must"

# STIL of the pattern set
stil: $(STIL_VIEW)

$(STIL_VIEW): $(CAPTURE_PATTERNS) $(CAPTURE_TEST) scripts/stil_write.py
	@$(need_netlist)
	mkdir -p $(HANDOFF)
	python3 scripts/stil_write.py --patterns $(CAPTURE_PATTERNS) --test $(CAPTURE_TEST) --netlist $(NETLIST) \
	  --top $(TOP) --out $@.tmp
	mv $@.tmp $@

# Read-back of the STIL against the netlist and the pattern file
stil-check: $(STIL_VIEW)
	mkdir -p $(CAPTURE)
	python3 scripts/stil_read.py --stil $(STIL_VIEW) --patterns $(CAPTURE_PATTERNS) --netlist $(NETLIST) \
	  --top $(TOP) --clk-interval-ps $(CLK_INTERVAL_PS) | tee $(CAPTURE)/stil_check.log
	grep -q '^STIL PASS' $(CAPTURE)/stil_check.log

# Seen to fail: one strobe of the flush unload flipped, and the clk capture
# pulse moved 200 ps later (from 1.0 to 1.2 ns after the launch at 5 ns).
# Each copy must fail on its own fault.
STIL_BAD        := $(CAPTURE)/bad
STIL_CAPTURE_NS  = $(shell python3 -c 'print(f"{(5000 + $(1)) / 1000:g}")')
stil-check-bad: $(STIL_VIEW)
	mkdir -p $(STIL_BAD)
	awk '!done && /^    "scan_out\[0\]" = [LHX]/ { at = match($$0, /[LH]/); bit = substr($$0, at, 1); \
	  $$0 = substr($$0, 1, at - 1) (bit == "L" ? "H" : "L") substr($$0, at + 1); done = 1 } { print }' \
	  $(STIL_VIEW) > $(STIL_BAD)/strobe.stil
	sed "/WaveformTable \"capture_clk\"/,/^  }/ s/'$(call STIL_CAPTURE_NS,$(CLK_INTERVAL_PS))ns' U;/'$(call STIL_CAPTURE_NS,$(CLK_INTERVAL_PS) + 200)ns' U;/" \
	  $(STIL_VIEW) > $(STIL_BAD)/interval.stil
	for fault in strobe interval; do \
	  ! cmp -s $(STIL_VIEW) $(STIL_BAD)/$$fault.stil || { echo "$@: the $$fault edit changed nothing"; exit 1; }; \
	  if python3 scripts/stil_read.py --stil $(STIL_BAD)/$$fault.stil --patterns $(CAPTURE_PATTERNS) \
	      --netlist $(NETLIST) --top $(TOP) --clk-interval-ps $(CLK_INTERVAL_PS) > $(STIL_BAD)/$$fault.log 2>&1; then \
	    echo "$@: the read-back passed the $$fault edit"; exit 1; \
	  fi; \
	done
	grep 'FAULT pattern 0: unload of chain 0' $(STIL_BAD)/strobe.log
	grep 'FAULT clk launch to capture $(shell expr $(CLK_INTERVAL_PS) + 200) ps' $(STIL_BAD)/interval.log
	@echo "$@: the read-back failed on both edits, as it must"

# Vectors for the bench, taken from the STIL
$(CAPTURE_VECTORS)/capture_vectors.svh: $(STIL_VIEW) scripts/stil_read.py tools/capture.mk
	python3 scripts/stil_read.py --stil $(STIL_VIEW) --vectors $(CAPTURE_VECTORS) $(CAPTURE_SAMPLE) --top $(TOP)

$(MARGIN_VECTORS)/capture_vectors.svh: $(STIL_VIEW) scripts/stil_read.py tools/capture.mk
	python3 scripts/stil_read.py --stil $(STIL_VIEW) --vectors $(MARGIN_VECTORS) $(MARGIN_SAMPLE) --top $(TOP)

# Capture on the routed netlist: zero delay with the kit's models, SS delays
# with the clk interval of the STIL from launch to capture, FF delays for the
# holds. The three run side by side, and each must compare every bit without
# a mismatch or a timing check violation.
CAPTURE_RUNS := zero ss ff
CAPTURE_ARGS_zero := -nospecify
CAPTURE_ARGS_ss   := $(call CAPTURE_SDF,max,ss) -tchk_report $(CAPTURE)/ss_violations.txt
CAPTURE_ARGS_ff   := $(call CAPTURE_SDF,min,ff) -tchk_report $(CAPTURE)/ff_violations.txt

check-capture: $(CELL_MODELS) $(CAPTURE_VECTORS)/capture_vectors.svh $(HANDOFF)/$(TOP)_ss.sdf $(HANDOFF)/$(TOP)_ff.sdf
	@$(need_netlist)
	mkdir -p $(CAPTURE)
	rm -f $(CAPTURE)/{zero,ss,ff}.{log,seconds} $(CAPTURE)/zero_cells.txt
	for run in $(CAPTURE_RUNS); do \
	  case $$run in zero) args="$(CAPTURE_ARGS_zero)" ;; ss) args="$(CAPTURE_ARGS_ss)" ;; ff) args="$(CAPTURE_ARGS_ff)" ;; esac; \
	  ( start=$$(date +%s); $(call CAPTURE_SIM,$(CAPTURE_VECTORS)) $$args > $(CAPTURE)/$$run.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(CAPTURE)/$$run.seconds ) & \
	done; \
	wait
	@status=0; \
	printf '%-6s %-6s %10s %11s %11s %8s\n' run result compared mismatched violations seconds | tee $(CAPTURE)/summary.txt; \
	for run in $(CAPTURE_RUNS); do \
	  log=$(CAPTURE)/$$run.log; read code seconds < $(CAPTURE)/$$run.seconds; \
	  result=$$(sed -n 's/^CAPTURE \(PASS\|FAIL\) .*/\1/p' $$log); \
	  compared=$$(sed -n 's/^FIGURE capture_bits_compared //p' $$log); \
	  mismatched=$$(sed -n 's/^FIGURE capture_bits_mismatched //p' $$log); \
	  violations=$$(sed -n 's/^\[tchk\] timing checks .*: \([0-9]*\) violation(s).*/\1/p' $$log); \
	  if [ $$run = zero ]; then violations=off; fi; \
	  printf '%-6s %-6s %10s %11s %11s %8s\n' $$run "$${result:-none}" "$${compared:--}" "$${mismatched:--}" \
	    "$${violations:-none}" $$seconds | tee -a $(CAPTURE)/summary.txt; \
	  if [ "$$result" != PASS ] || [ $$code != 0 ]; then status=1; fi; \
	  if [ $$run != zero ] && [ "$$violations" != 0 ]; then status=1; fi; \
	  if [ $$run != zero ] && ! grep -q '^\[sdf\] .*(0 not found, 0 CELLTYPE mismatch).*0 unresolved.*parse errors 0' $$log; then \
	    echo "$$run: the SDF was not read whole, see $$log"; status=1; fi; \
	done; \
	for run in $(filter-out zero,$(CAPTURE_RUNS)); do \
	  grep -h '^\[sdf\]\|^\[tchk\]' $(CAPTURE)/$$run.log | cut -c1-400 >> $(CAPTURE)/summary.txt; \
	done; \
	if grep -q '^MISMATCH' $(CAPTURE)/zero.log; then \
	  python3 scripts/stil_read.py --mismatches $(CAPTURE)/zero.log --netlist $(NETLIST) --top $(TOP) \
	    $(if $(wildcard $(CAPTURE_CHAINS)),--chains $(CAPTURE_CHAINS)) | tee $(CAPTURE)/zero_cells.txt; \
	fi; \
	if [ $$status = 0 ]; then echo "CAPTURE CHECKS PASS"; else echo "CAPTURE CHECKS FAIL"; fi; \
	exit $$status

# Seen to fail: one expected bit of the sample flipped in a copy of the
# vectors, run without delays in a folder of its own
CAPTURE_BAD := $(CAPTURE)/bad_capture
check-capture-bad: $(CAPTURE_VECTORS)/capture_vectors.svh
	rm -rf $(CAPTURE_BAD)
	mkdir -p $(CAPTURE_BAD)
	cp -r $(CAPTURE_VECTORS) $(CAPTURE_BAD)/vectors
	sed -i 's|"$(CAPTURE_VECTORS)/|"$(CAPTURE_BAD)/vectors/|' $(CAPTURE_BAD)/vectors/capture_vectors.svh
	shift=$$(sed -n 's/^localparam int SHIFT_CYCLES = \([0-9]*\);/\1/p' $(CAPTURE_VECTORS)/capture_vectors.svh); \
	awk -v line=$$((shift + 2)) 'NR == line { at = match($$0, /[01]/); bit = substr($$0, at, 1); \
	  $$0 = substr($$0, 1, at - 1) (bit == "0" ? "1" : "0") substr($$0, at + 1) } { print }' \
	  $(CAPTURE_VECTORS)/unload.mem > $(CAPTURE_BAD)/vectors/unload.mem
	! cmp -s $(CAPTURE_VECTORS)/unload.mem $(CAPTURE_BAD)/vectors/unload.mem
	if $(MAKE) --no-print-directory check-capture CAPTURE=$(CAPTURE_BAD) CAPTURE_RUNS=zero \
	    > $(CAPTURE_BAD)/run.log 2>&1; then \
	  echo "$@: the capture check passed a flipped bit"; exit 1; \
	fi
	grep '^pattern .* flop .* from scan_in' $(CAPTURE_BAD)/run.log
	grep '^CAPTURE CHECKS FAIL' $(CAPTURE_BAD)/run.log
	@echo "$@: the capture check failed on the flipped bit, as it must"

# Launch to capture interval at SS cut until bits mismatch. Four runs go side
# by side, 100 ps steps down from the clk interval, then 10 ps steps.
capture-margin: $(CELL_MODELS) $(MARGIN_VECTORS)/capture_vectors.svh $(HANDOFF)/$(TOP)_ss.sdf
	@$(need_netlist)
	rm -rf $(CAPTURE)/margin
	mkdir -p $(CAPTURE)/margin
	python3 scripts/capture_margin.py --jobs $(CAPTURE_THREADS) --start $(CLK_INTERVAL_PS) --step 100 --resolution 10 \
	  --work $(CAPTURE)/margin \
	  --run '$(call CAPTURE_SIM,$(MARGIN_VECTORS)) $(call CAPTURE_SDF,max,ss) +clk_interval_ps={interval}' \
	  | tee $(CAPTURE)/margin.txt
	grep -q '^MARGIN FOUND' $(CAPTURE)/margin.txt

# One scan flop with the fast corner's limits, run with the options of the FF
# capture run. Each input edge is swept across the clock edge in 1 ps steps,
# and what the flop stores and which checks fire must match the recorded outcome.
NEGATIVE_CASE  := tests/cases/negative_limit
NEGATIVE_LIMIT ?= $(CAPTURE)/negative_limit
NEGATIVE_SDF   ?= $(NEGATIVE_CASE)/flop_ff.sdf
capture-negative-limit: $(CELL_MODELS)
	@for file in netlist.v flop_ff.sdf negative_limit_tb.sv outcome.awk expected.txt; do \
	  test -f $(NEGATIVE_CASE)/$$file || { echo "$@: $(NEGATIVE_CASE)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(NEGATIVE_LIMIT)
	mkdir -p $(NEGATIVE_LIMIT)
	$(POPPY) sim --threads 1 $(SIM_INCS) --top negative_limit_tb $(NEGATIVE_CASE)/negative_limit_tb.sv \
	  $(NEGATIVE_CASE)/netlist.v $(CELL_MODELS) -sdf min:negative_limit_tb.dut=$(NEGATIVE_SDF) $(CAPTURE_SDF_OPTIONS) \
	  -tchk_report $(NEGATIVE_LIMIT)/violations.txt > $(NEGATIVE_LIMIT)/sim.log 2>&1
	grep '^\[sdf\]\|^\[tchk\]' $(NEGATIVE_LIMIT)/sim.log | cut -c1-400
	grep -q '^\[sdf\] .*cells 1/1 matched (0 not found, 0 CELLTYPE mismatch).*parse errors 0' $(NEGATIVE_LIMIT)/sim.log
	grep -q '^NEGATIVE LIMIT DONE' $(NEGATIVE_LIMIT)/sim.log
	sed -n 's/^\[sdf\] .*NTC.*, \([0-9]*\) infeasible.*/infeasible \1/p' $(NEGATIVE_LIMIT)/sim.log > $(NEGATIVE_LIMIT)/outcome.txt
	awk -f $(NEGATIVE_CASE)/outcome.awk $(NEGATIVE_LIMIT)/sim.log $(NEGATIVE_LIMIT)/violations.txt \
	  >> $(NEGATIVE_LIMIT)/outcome.txt
	diff $(NEGATIVE_CASE)/expected.txt $(NEGATIVE_LIMIT)/outcome.txt \
	  || { echo "$@: the outcome differs from $(NEGATIVE_CASE)/expected.txt"; exit 1; }
	@echo "$@: $$(wc -l < $(NEGATIVE_LIMIT)/outcome.txt) outcome lines match"

# Seen to fail: a copy of the SDF with every hold limit of the flop set to 0
capture-negative-limit-bad: $(CELL_MODELS)
	mkdir -p $(NEGATIVE_LIMIT)_bad
	sed -E '/\(HOLD /s/\(-?[0-9.]+::-?[0-9.]+\)\)$$/(0::0))/' $(NEGATIVE_CASE)/flop_ff.sdf > $(NEGATIVE_LIMIT)_bad/flop_ff.sdf
	! cmp -s $(NEGATIVE_CASE)/flop_ff.sdf $(NEGATIVE_LIMIT)_bad/flop_ff.sdf
	if $(MAKE) --no-print-directory capture-negative-limit NEGATIVE_LIMIT=$(NEGATIVE_LIMIT)_bad/run \
	    NEGATIVE_SDF=$(NEGATIVE_LIMIT)_bad/flop_ff.sdf > $(NEGATIVE_LIMIT)_bad/run.log 2>&1; then \
	  echo "$@: the case passed with its hold limits changed"; exit 1; \
	fi
	grep '^[<>]' $(NEGATIVE_LIMIT)_bad/run.log | head -n 6
	grep '^capture-negative-limit: the outcome differs' $(NEGATIVE_LIMIT)_bad/run.log
	@echo "$@: the case failed on the changed limits, as it must"

# The hand-off read-back covers the pattern view and the SDF files too
handoff-check: stil-check $(HANDOFF)/work/sdf_corners.log
